#!/usr/bin/env bash
# Clock arrival at the port registers, at the slow and the fast corner
#
#   scripts/port_skew.sh DATABASE SDC LIMIT_PS OUT_DIR [SPEF]
#
# DATABASE is taken after clock tree synthesis (4_cts.odb or later). LIMIT_PS bounds the spread
# of the arrivals (latest less earliest). Without SPEF, parasitics are estimated from placement.
set -euo pipefail

if [ $# -lt 4 ] || [ $# -gt 5 ]; then
  echo "usage: $0 DATABASE SDC LIMIT_PS OUT_DIR [SPEF]" >&2
  exit 2
fi
root="$(cd "$(dirname "$0")/.." && pwd)"
platform="${PLATFORM_DIR:-$root/build/platform/asap7_rl}"
threads="${THREADS:-2}"
mkdir -p "$4"

# Liberty of one corner, as the flow's corner lists name them
libraries() {
  local corner="$1" vt
  for vt in RVT LVT; do
    echo "$platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz"
    echo "$platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz"
    echo "$platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz"
    echo "$platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib"
    echo "$platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz"
  done
  echo "$platform/lib/NLDM/fakeram_256x128.lib"
}

status=0
for corner in slow fast; do
  case "$corner" in
    slow) tag=SS ;;
    fast) tag=FF ;;
  esac
  report="$4/port_skew_$corner.rpt"
  rm -f "$report"
  set +e
  SKEW_DB="$1" SKEW_SDC="$2" SKEW_LIMIT_PS="$3" SKEW_SPEF="${5:-none}" SKEW_CORNER="$corner" \
    SKEW_REPORT="$report" SKEW_PLATFORM_RC="$platform/setRC.tcl" \
    SKEW_LIBERTY="$(libraries "$tag" | tr '\n' ' ')" \
    openroad -no_init -no_splash -threads "$threads" -exit "$root/scripts/port_skew.tcl" \
    > "$4/port_skew_$corner.log" 2>&1
  code=$?
  set -e
  if [ "$code" -ne 0 ] && [ "$code" -ne 1 ]; then
    echo "port_skew: $corner: could not measure (exit $code), see $4/port_skew_$corner.log"
    grep -h "SKEW ERROR" "$4/port_skew_$corner.log" || true
    status=2
    continue
  fi
  for key in registers min_ps mean_ps max_ps spread_ps; do
    if ! grep -q "^result $key " "$report"; then
      echo "port_skew: $corner: no $key in $report"
      status=2
    fi
  done
  if ! grep -q "^== end ==" "$report"; then
    echo "port_skew: $corner: $report is incomplete"
    status=2
  fi
  summary="$(awk '/^result/ {printf "%s %s  ", $2, $3}' "$report")"
  if [ "$code" -eq 1 ]; then
    echo "port_skew: $corner: FAIL, spread over $3 ps: $summary"
    [ "$status" -eq 0 ] && status=1
  else
    echo "port_skew: $corner: pass: $summary"
  fi
done
exit "$status"
