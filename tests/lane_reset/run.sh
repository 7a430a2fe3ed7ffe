#!/bin/bash
# Core reset test of one lane at its own ports: builds with Verilator and runs once.
# MLP_LANE_RTL names another folder of lane RTL, for a trial copy of it.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${MLP_LANE_RESET_BUILD:-$root/build/lane_reset}
lane_rtl=${MLP_LANE_RTL:-$root/rtl/lane}
mkdir -p "$build"
cd "$root"

sources=(rtl/mlp_pkg.sv "$lane_rtl"/lane_pkg.sv rtl/lib/*.sv $(ls "$lane_rtl"/*.sv | grep -v lane_pkg.sv)
         tb/cells/*.sv tb/mlp_ref_pkg.sv tests/lane_reset/lane_reset_tb.sv)
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module lane_reset_tb \
    --Mdir "$build/obj" -o lane_reset_tb "${sources[@]}" > "$build/build.log" 2>&1; then
  tail -30 "$build/build.log"
  echo "lane reset test: build failed"
  exit 1
fi

"$build/obj/lane_reset_tb" +period_ns=1.0 "$@" > "$build/run.log" 2>&1
grep -v '^- ' "$build/run.log" | head -40
last=$(grep -v '^- ' "$build/run.log" | grep -v '^\s*$' | tail -1)
if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$build/run.log"; then
  exit 0
fi
echo "lane reset test failed"
exit 1
