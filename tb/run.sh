#!/usr/bin/env bash
# ============================================================================
# run.sh: build the testbench with Verilator and run every test
# ============================================================================

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

variant=rtl
extra=
if [ "${1:-}" = "--model" ]; then
  variant=model
  extra=+model
  shift
fi
build=${TB_BUILD:-build/tb}/$variant
mkdir -p "$build"

# Sources
bench=(tb/pac_tb_pkg.sv tb/pac_link_model.sv tb/pac_scoreboard.sv tb/berwick_pac_tb.sv)
if [ "$variant" = model ]; then
  design=(model/pac_ref_model.sv model/berwick_pac_ref.sv)
else
  design=(tb/macros/*.sv tb/cells/*.sv $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
fi

# Build
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module berwick_pac_tb \
  -Mdir "$build/obj" -o simv "${bench[@]}" "${design[@]}" > "$build/build.log" 2>&1
if [ ! -x "$build/obj/simv" ] || grep -q '^%Error' "$build/build.log"; then
  grep '^%Error' "$build/build.log" | head -20
  echo "build failed, see $build/build.log"
  exit 1
fi

# Runs
runs=(
  "+test=workload"
  "+test=merge"
  "+test=sets"
  "+test=stress"
  "+test=apb"
  "+test=core_reset"
  "+test=link_reset"
  "+test=reset_sweep"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=random +seed=3"
  "+test=random +seed=4"
)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

status=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/+//g; s/ /,/g')
  log="$build/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/simv" $run $extra +period_ns=0.943 > "$log" 2>&1
  code=$?
  stop=$(date +%s.%N)
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '^%Error' -e '^ERROR' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    status=1
  fi
  printf '%-28s %s %6.2f s\n' "$name" "$verdict" "$(echo "$stop - $start" | bc)"
  if [ "$verdict" = FAIL ]; then
    grep -m 5 -e '^ERROR' "$log"
  fi
  grep '^FIGURE' "$log" | grep -v 'FIGURE cycles'
done
total_stop=$(date +%s.%N)
printf 'all runs %.2f s\n' "$(echo "$total_stop - $total_start" | bc)"
exit $status
