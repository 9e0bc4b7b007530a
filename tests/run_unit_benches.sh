#!/usr/bin/env bash
# Unit benches of the solver, the partition and the top level, built with Verilator.
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
work="$root/build/unit/ci"
jobs="${JOBS:-4}"
mkdir -p "$work"
passed=0
failed=0

run() {
  local name="$1"
  shift
  if "$@" > "$work/$name.log" 2>&1 && grep -q "^BENCH PASS" "$work/$name.log"; then
    passed=$((passed + 1))
    echo "$name: pass"
  else
    failed=$((failed + 1))
    echo "$name: FAIL (see $work/$name.log)"
    tail -5 "$work/$name.log"
  fi
}

# Solver at the built frame length and at the shortest one
for cycles in 16 11; do
  verilator --binary --timing --assert -j "$jobs" -Wno-fatal -GCYCLES="$cycles" \
    --top-module rae_solver_tb -Mdir "$work/solver_$cycles" -o tb \
    "$root/tb/unit/rae_solver_tb.sv" "$root"/rtl/rae_solver*.sv "$root"/rtl/rae_recip*.sv \
    "$root/rtl/rae_clock_gate.sv" "$root/tb/models/asap7_cells.sv" > "$work/solver_$cycles.build.log" 2>&1
  run "solver_cycles_$cycles" bash -c "cd '$root' && '$work/solver_$cycles/tb'"
done

# Partition at the built GRAM_MULTS and at the planned one
for mults in 8 10; do
  verilator --binary --timing --assert -j "$jobs" --x-assign unique --x-initial unique -Wno-fatal \
    --top-module rae_part_tb -GGRAM_MULTS="$mults" -Mdir "$work/part_$mults" -o tb \
    "$root/tb/unit/rae_part_tb.sv" "$root/rtl/rae_part.sv" "$root"/rtl/rae_gram*.sv \
    "$root/rtl/rae_grid_store.sv" "$root/rtl/rae_sram_256x128.sv" "$root/rtl/rae_walk_ctrl.sv" \
    "$root"/rtl/rae_mi_*.sv "$root/rtl/rae_hyp_accum.sv" "$root/rtl/rae_clock_gate.sv" \
    "$root"/rtl/rae_solver*.sv "$root"/rtl/rae_recip*.sv "$root"/tb/models/*.sv \
    > "$work/part_$mults.build.log" 2>&1
  run "part_mults_$mults" bash -c "cd '$root' && '$work/part_$mults/tb' +cases=tests/cases/part/part_cases.txt"
done

# Top level on a partition stand-in, checked against the top model
if (cd "$root" && python3 tb/unit/run_top_unit.py) > "$work/top_unit.log" 2>&1; then
  passed=$((passed + 1))
  echo "top_unit: pass"
else
  failed=$((failed + 1))
  echo "top_unit: FAIL (see $work/top_unit.log)"
  tail -5 "$work/top_unit.log"
fi

echo "benches: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
