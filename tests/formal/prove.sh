#!/usr/bin/env bash
# Proofs of the top's surviving mutants with SymbiYosys: prove.sh [work folder]
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
work="${1:-$root/build/formal}"
status=0

# mutant NAME FILE FIND REPLACE [RTL...]: the module of FILE against a copy with one line changed,
# renamed *_mutant, in the miter NAME.sv with the other RTL files given
mutant() {
  local name="$1" file="$2" find="$3" replace="$4"
  shift 4
  local module
  module="$(basename "$file" .sv)"
  rm -rf "$work/$name"
  mkdir -p "$work/$name"
  cp "$root/$file" "$root/rtl/rae_clock_gate.sv" "$root/tb/models/asap7_cells.sv" \
    "$root/tests/formal/$name.sv" "$root/tests/formal/$name.sby" "$work/$name/"
  for extra in "$@"; do
    cp "$root/$extra" "$work/$name/"
  done
  python3 - "$root/$file" "$work/$name/${module}_mutant.sv" "$module" "$find" "$replace" <<'PY'
import sys
source, target, module, find, replace = sys.argv[1:]
text = open(source).read()
if text.count(find) != 1:
    sys.exit(f"{source}: the mutated line is not found exactly once")
text = text.replace(find, replace).replace(f"module {module} ", f"module {module}_mutant ", 1)
open(target, "w").write(text)
PY
  if (cd "$work/$name" && sby -f "$name.sby") > "$work/$name.log" 2>&1; then
    echo "$name: proved"
  else
    echo "$name: not proved (see $work/$name.log)"
    tail -3 "$work/$name.log"
    status=1
  fi
}

# check NAME RTL...: the check NAME.sv on the RTL files given, unchanged
check() {
  local name="$1"
  shift
  rm -rf "$work/$name"
  mkdir -p "$work/$name"
  cp "$root/rtl/rae_clock_gate.sv" "$root/tb/models/asap7_cells.sv" \
    "$root/tests/formal/$name.sv" "$root/tests/formal/$name.sby" "$work/$name/"
  for extra in "$@"; do
    cp "$root/$extra" "$work/$name/"
  done
  if (cd "$work/$name" && sby -f "$name.sby") > "$work/$name.log" 2>&1; then
    echo "$name: proved"
  else
    echo "$name: not proved (see $work/$name.log)"
    tail -3 "$work/$name.log"
    status=1
  fi
}

mutant fanout_tap_load rtl/rae_est_fanout.sv \
  "assign load = strip_valid[column] | strip_valid[column + 4];" \
  "assign load = strip_valid[column] | ((column == 2) ? 1'b1 : strip_valid[column + 4]);"

mutant map_data_gate rtl/rae_mi_map.sv \
  ".en      (busy | lookup_valid)," \
  ".en      (1'b1)," \
  rtl/rae_mi_rom.sv rtl/rae_hyp_accum.sv

check cvt_plus_sign rtl/rae_solver_frame16.sv rtl/rae_solver_fmul.sv rtl/rae_solver_fadd.sv \
  rtl/rae_recip.sv rtl/rae_recip_seed.sv rtl/rae_solver_code.sv rtl/rae_solver_cvt.sv \
  rtl/rae_solver_icode.sv rtl/rae_solver_det.sv rtl/rae_solver_csa.sv

exit $status
