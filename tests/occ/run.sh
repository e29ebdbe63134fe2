#!/bin/sh
# ============================================================================
# run.sh: clock controller pulse check at the cclk and lclk periods
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
occ_rtl=${OCC_RTL:-$root/rtl/pac_occ.sv}
out=${OCC_BUILD:-$root/build/occ}
mkdir -p "$out"

for tool in iverilog vvp; do
  if ! command -v "$tool" > /dev/null 2>&1; then
    echo "occ: $tool not found, FAIL"
    exit 1
  fi
done

status=0
for run in "cclk 943.0" "lclk 1000.0"; do
  set -- $run
  name=$1
  period=$2
  log=$out/occ_$name.log

  if ! iverilog -g2012 -o "$out/occ_$name.vvp" \
      -Pocc_tb.FAST_PERIOD="$period" -Pocc_tb.CLOCK_NAME="\"$name\"" \
      "$root/tests/occ/occ_tb.sv" "$occ_rtl" \
      "$root/rtl/pac_sync.sv" "$root/rtl/pac_clock_gate.sv" \
      "$root/tb/cells/ICGx2_ASAP7_75t_R.sv" "$root/tb/cells/OR2x2_ASAP7_75t_R.sv" \
      > "$log" 2>&1; then
    cat "$log"
    echo "occ $name: compile failed, FAIL"
    status=1
    continue
  fi

  vvp -n "$out/occ_$name.vvp" >> "$log" 2>&1
  grep "^occ \|^  pulse" "$log"
  if ! grep -q "^occ $name: PASS$" "$log" || grep -q "FAIL" "$log"; then
    status=1
  fi
done

if [ "$status" -eq 0 ]; then
  echo "occ: PASS"
else
  echo "occ: FAIL"
fi
exit $status
