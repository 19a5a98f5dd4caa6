#!/bin/bash
# Usage: tests/fourstate/run.sh [RTL_DIR] [OUT_DIR]
set -euo pipefail
cd "$(dirname "$0")/../.."

rtl_dir=${1:-rtl}
out_dir=${2:-build/checks/fourstate}
mkdir -p "$out_dir"
rm -f "$out_dir/fourstate.vvp"

rtl=$(python3 -c 'import json, sys; print(" ".join(f.replace("rtl/", sys.argv[1] + "/", 1) for f in json.load(open("design.json"))["files"]))' "$rtl_dir")

# Icarus reports its partial support of constant selects in always_comb as "sorry" lines. They
# only widen the sensitivity lists, so they are left out of what is shown.
if ! iverilog -g2012 -o "$out_dir/fourstate.vvp" -s fourstate_tb \
  $rtl models/fakeregfile_64x64.v \
  tests/fourstate/fakeram_256x128.v tests/fourstate/ICGx1_ASAP7_75t_R.v tests/fourstate/fourstate_tb.sv \
  > "$out_dir/compile.log" 2>&1; then
  grep -v -e "sorry: constant selects" -e "cannot be synthesized in an always_ff" "$out_dir/compile.log" | head -n 20
  echo "fourstate: compilation failed"
  exit 1
fi

vvp -n "$out_dir/fourstate.vvp" > "$out_dir/run.log" 2>&1 || true
grep -e "^fourstate" -e "^FOURSTATE" "$out_dir/run.log" || true
grep -q "^FOURSTATE PASS" "$out_dir/run.log" && ! grep -q "^FOURSTATE FAIL" "$out_dir/run.log"
