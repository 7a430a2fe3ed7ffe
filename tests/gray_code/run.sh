#!/bin/bash
# Pointer codes of the lane's crossing FIFOs: builds with Verilator, runs the lane, then
# runs the checker on two bad inputs, each of which one of its checks must refuse.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${MLP_GRAY_BUILD:-$root/build/gray_code}
mkdir -p "$build"
cd "$root"

sources=(rtl/mlp_pkg.sv rtl/lane/lane_pkg.sv rtl/lib/*.sv $(ls rtl/lane/*.sv | grep -v lane_pkg.sv)
         tb/cells/*.sv tb/mlp_ref_pkg.sv tests/gray_code/gray_code_tb.sv)
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module gray_code_tb \
    --Mdir "$build/obj" -o gray_code_tb "${sources[@]}" > "$build/build.log" 2>&1; then
  tail -30 "$build/build.log"
  echo "gray code test: build failed"
  exit 1
fi

passed() {
  local last
  last=$(grep -v '^- ' "$1" | grep -v '^\s*$' | tail -1)
  [ "$last" = "TEST PASS" ] && ! grep -q "TEST FAIL" "$1"
}

"$build/obj/gray_code_tb" > "$build/run.log" 2>&1
grep -v '^- ' "$build/run.log"
if ! passed "$build/run.log"; then
  echo "gray code test failed"
  exit 1
fi

"$build/obj/gray_code_tb" +plain_gray > "$build/plain_gray.log" 2>&1
if passed "$build/plain_gray.log"; then
  echo "gray code test: the checker took a plain Gray count"
  exit 1
fi
grep "plain Gray" "$build/plain_gray.log" | head -3
echo "gray code test: plain Gray count refused as expected"

# A ten-state cyclic Gray code steps one bit at a time, so only the code count may refuse it
"$build/obj/gray_code_tb" +codes=tests/cases/gray_ten_states.mem > "$build/ten_states.log" 2>&1
if passed "$build/ten_states.log"; then
  echo "gray code test: the checker took a ten-state Gray cycle"
  exit 1
fi
if ! grep -q "short Gray cycle used 10 codes, expected 12" "$build/ten_states.log" || \
   ! grep -q "TEST FAIL 1 errors" "$build/ten_states.log"; then
  grep "TEST FAIL" "$build/ten_states.log" | head -3
  echo "gray code test: the ten-state Gray cycle was not refused by the code count"
  exit 1
fi
grep "short Gray cycle used" "$build/ten_states.log"
echo "gray code test: ten-state Gray cycle refused by the code count as expected"
