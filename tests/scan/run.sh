#!/bin/bash
# Usage: tests/scan/run.sh ODB CHAIN_FILE [OUT_DIR] [CUT_CHAIN]
set -euo pipefail
cd "$(dirname "$0")/../.."

odb=$1
chain_file=$2
out_dir=${3:-build/checks/scan}
cut=${4:-}
mkdir -p "$out_dir"
rm -f "$out_dir/scan.vvp" "$out_dir/run.log"

ODB=$odb NETLIST=$out_dir/written.v openroad -exit -no_init -no_splash -threads 4 tests/scan/write_netlist.tcl \
  > "$out_dir/write_netlist.log" 2>&1 || { tail -n 5 "$out_dir/write_netlist.log"; echo "scan: no netlist from $odb"; exit 1; }

stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
python3 tests/scan/prepare.py --chains "$chain_file" --netlist "$out_dir/written.v" \
  --cells "$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" --out "$out_dir" ${cut:+--cut "$cut"}

top=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$out_dir/written.v" | head -n 1)
if [[ -z "$top" ]]; then
  echo "scan: no module in $out_dir/written.v"
  exit 1
fi

# The kit's flop models use edge-sensitive paths and timing checks that Icarus skips with a
# "sorry" line each; the functions are unaffected.
if ! iverilog -g2012 -DSCAN_TOP="$top" -o "$out_dir/scan.vvp" -s scan_tb \
  "$out_dir/netlist.v" "$out_dir/sequential_cells.v" \
  "$stdcell"/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA}_RVT_TT_201020.v "$stdcell/empty.v" \
  tests/fourstate/fakeram_256x128.v models/fakeregfile_64x64.v \
  tests/scan/scan_tb.sv > "$out_dir/compile.log" 2>&1; then
  grep -v "sorry" "$out_dir/compile.log" | head -n 20
  echo "scan: compilation failed"
  exit 1
fi

vvp -n "$out_dir/scan.vvp" +lengths="$out_dir/lengths.hex" > "$out_dir/run.log" 2>&1 || true
grep -e "^scan" -e "^SCAN" "$out_dir/run.log" || true
grep -q "^SCAN PASS" "$out_dir/run.log"
