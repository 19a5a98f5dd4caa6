#!/bin/bash
# Usage: tests/clock_gating/run.sh [RTL_DIR] [OUT_DIR]
set -euo pipefail
cd "$(dirname "$0")/../.."

rtl_dir=${1:-rtl}
out_dir=${2:-build/checks/gating}
mkdir -p "$out_dir"
rm -f "$out_dir/run.log"

rtl=$(python3 -c 'import json, sys; print(" ".join(f.replace("rtl/", sys.argv[1] + "/", 1) for f in json.load(open("design.json"))["files"]))' "$rtl_dir")

if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --Mdir "$out_dir/obj" --top-module clock_gating_tb -o clock_gating_tb \
  $rtl models/fakeregfile_64x64.v tests/fourstate/fakeram_256x128.v tests/fourstate/ICGx1_ASAP7_75t_R.v \
  tests/clock_gating/clock_gating_tb.sv > "$out_dir/build.log" 2>&1; then
  grep "%Error" "$out_dir/build.log" | head -n 20
  echo "gating: build failed"
  exit 1
fi

"$out_dir/obj/clock_gating_tb" +test=idle > "$out_dir/run.log" 2>&1 || true
grep -e "^gating" -e "^BENCH" "$out_dir/run.log" | head -n 40
[ "$(grep -v '^- ' "$out_dir/run.log" | grep -v '^$' | tail -n 1)" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" "$out_dir/run.log"
