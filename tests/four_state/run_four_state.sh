#!/usr/bin/env bash
# Four-state reset check of rae_top under Icarus: run_four_state.sh [work folder], RTL_DIR=other rtl/
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
work="${1:-$root/build/four_state}"
rtl="${RTL_DIR:-$root/rtl}"
mkdir -p "$work"

# The bench comes first so that its timescale covers the RTL, which has none
iverilog -g2012 -s rae_top_four_state_tb -o "$work/tb.vvp" \
  "$root/tests/four_state/rae_top_four_state_tb.sv" "$rtl"/*.sv \
  "$root/tb/models/asap7_cells.sv" "$root/tb/models/fakeram_256x128.sv" > "$work/build.log" 2>&1 || {
  grep -v "sorry: constant selects" "$work/build.log" | tail -20
  echo "four_state: FAIL (build, see $work/build.log)"
  exit 1
}

status=0
(cd "$work" && vvp -n tb.vvp) > "$work/run.log" 2>&1 || status=$?
grep -E "FOUR-STATE|^\[|^ERROR|warning:" "$work/run.log" | tail -30

# An RTL assertion (ERROR) or an SRAM model warning about an unknown request fails the run too
if [ "$status" -ne 0 ] || ! grep -q "^FOUR-STATE PASS" "$work/run.log" \
  || grep -qE "^ERROR|warning:" "$work/run.log"; then
  echo "four_state: FAIL (see $work/run.log)"
  exit 1
fi
echo "four_state: pass"
