#!/bin/bash
# Builds the top-level testbench with Verilator and runs every bench run, or the tests named
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
build=${MLP_BENCH_BUILD:-$root/build/tb}
mkdir -p "$build"
cd "$root"

runs=(
  "+test=workload +seed=1"
  "+test=lane_lo +seed=2"
  "+test=rate_switch +seed=3"
  "+test=reset_core +seed=4"
  "+test=reset_cfg +seed=5"
  "+test=reset_lane +seed=6"
  "+test=errors +seed=7"
  "+test=backpressure +seed=8"
  "+test=ordering +seed=9"
  "+test=registers +seed=10"
  "+test=protocol +seed=11"
  "+test=limits +seed=12"

)

# MLP_TOP_SOURCES replaces the lane and top RTL, for a trial copy of it
if [ -n "${MLP_TOP_SOURCES:-}" ]; then
  design=(rtl/mlp_pkg.sv rtl/lib/*.sv $MLP_TOP_SOURCES)
else
  design=(rtl/mlp_pkg.sv rtl/lib/*.sv rtl/lane/*.sv rtl/top/*.sv models/*.sv)
fi

# build
start=$(date +%s)
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module mlp_tb --Mdir "$build/obj" -o mlp_tb \
    tb/mlp_ref_pkg.sv "${design[@]}" tb/cells/*.sv tb/mlp_tb.sv > "$build/build.log" 2>&1; then
  tail -30 "$build/build.log"
  echo "bench build failed"
  exit 1
fi
echo "build: $(( $(date +%s) - start )) s"

# runs
passed=0
failed=0
total_start=$(date +%s.%N)
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | sed 's/+//g; s/ /,/g')
  if [ $# -gt 0 ]; then
    selected=0
    for want in "$@"; do
      case "$entry" in *"test=$want "*|*"test=$want") selected=1 ;; esac
    done
    [ $selected -eq 1 ] || continue
  fi
  log=$build/$name.log
  run_start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/mlp_tb" $entry +period_ns=1.0 > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    printf '%-28s PASS %6.2f s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    reason=$(grep -m1 "BENCH FAIL" "$log" || tail -1 "$log")
    printf '%-28s FAIL %6.2f s  %s\n' "$name" "$seconds" "$reason"
  fi
done
printf 'runs: %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
