#!/bin/bash
# Rate switch test of one lane: builds with Verilator and runs once.
# Extra arguments go to the simulation (+bad_clock cuts one lane_lo pulse, and must fail).
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${MLP_RATE_SWITCH_BUILD:-$root/build/rate_switch}
mkdir -p "$build"
cd "$root"

sources=(rtl/mlp_pkg.sv rtl/lane/lane_pkg.sv rtl/lib/*.sv $(ls rtl/lane/*.sv | grep -v lane_pkg.sv)
         tb/cells/*.sv tb/mlp_ref_pkg.sv tests/rate_switch/rate_switch_tb.sv)
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module rate_switch_tb \
    --Mdir "$build/obj" -o rate_switch_tb "${sources[@]}" > "$build/build.log" 2>&1; then
  tail -30 "$build/build.log"
  echo "rate switch test: build failed"
  exit 1
fi

"$build/obj/rate_switch_tb" "$@" > "$build/run.log" 2>&1
grep -v '^- ' "$build/run.log" | head -40
last=$(grep -v '^- ' "$build/run.log" | grep -v '^\s*$' | tail -1)
if [ "$last" = "TEST PASS" ] && ! grep -q "TEST FAIL" "$build/run.log"; then
  exit 0
fi
echo "rate switch test failed"
exit 1
