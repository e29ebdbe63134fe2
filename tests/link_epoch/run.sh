#!/bin/sh
# ============================================================================
# run.sh: link epoch check of a request waiting at a cclk reset
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
link_rtl=${LINK_RTL:-$root/rtl/pac_link.sv}
out=${LINK_EPOCH_BUILD:-$root/build/link_epoch}
log=$out/link_epoch.log
mkdir -p "$out"

for tool in iverilog vvp timeout; do
  if ! command -v "$tool" > /dev/null 2>&1; then
    echo "link_epoch: $tool not found, FAIL"
    exit 1
  fi
done

# Build
if ! iverilog -g2012 -o "$out/link_epoch.vvp" \
    "$root/tests/link_epoch/link_epoch_tb.sv" "$link_rtl" \
    "$root/rtl/pac_sync.sv" "$root/rtl/pac_clock_gate.sv" "$root/rtl/pac_rf_64x64.sv" \
    "$root/tb/macros/fakeregfile_64x64.sv" "$root/tb/cells/ICGx2_ASAP7_75t_R.sv" \
    > "$log" 2>&1; then
  cat "$log"
  echo "link_epoch: compile failed, FAIL"
  exit 1
fi

# Run
timeout 120 vvp -n "$out/link_epoch.vvp" >> "$log" 2>&1
code=$?
grep "^link_epoch\|^  [0-9]" "$log"
if [ "$code" -ne 0 ] || ! grep -q "^link_epoch: PASS" "$log" || grep -q "FAIL" "$log"; then
  [ "$code" -ne 0 ] && echo "link_epoch: simulator exit code $code, FAIL"
  exit 1
fi
exit 0
