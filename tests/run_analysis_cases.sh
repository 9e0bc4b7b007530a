#!/usr/bin/env bash
# Bad inputs of the analysis scripts: each run must fail, and for the stated reason.
#
# PART_PLACED_DB and PART_CTS_DB name the partition's databases after placement and after clock
# tree synthesis; a case whose database is missing is counted as failed, not skipped. WORK names
# the folder for logs and reports.
set -uo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
cases="$root/tests/cases"
work="${WORK:-$root/build/analysis_cases}"
part_results="$root/build/rae_part/results/asap7/rae_part/base"
placed_db="${PART_PLACED_DB:-$part_results/3_6_place_repair.odb}"
cts_db="${PART_CTS_DB:-$part_results/4_cts.odb}"
threads="${THREADS:-2}"
mkdir -p "$work"
passed=0
failed=0

# expect NAME CODE PATTERN -- COMMAND...: exit code CODE and PATTERN in the output
expect() {
  local name="$1" code="$2" pattern="$3"
  shift 4
  "$@" > "$work/$name.log" 2>&1
  local got=$?
  if [ "$got" -eq "$code" ] && grep -Eq "$pattern" "$work/$name.log"; then
    passed=$((passed + 1))
    echo "$name: as expected (exit $got)"
  else
    failed=$((failed + 1))
    echo "$name: FAIL, exit $got, expected $code and /$pattern/ (see $work/$name.log)"
    tail -5 "$work/$name.log"
  fi
}

need() {
  if [ ! -f "$2" ]; then
    failed=$((failed + 1))
    echo "$1: FAIL, not run: $2 is missing"
    return 1
  fi
}

# Flat timing: a module that no netlist defines, then the same netlist with it replaced
flat=(python3 "$root/scripts/flat_timing.py" --estimate --ideal-clocks --modes func --corners slow
  --threads "$threads" --top-netlist "$cases/flat/rae_top_chain.v" --sdc-dir "$cases/flat")
expect flat_missing_module 1 "no timing: u_part_0/u_missing \(rae_missing\)" -- \
  "${flat[@]}" --part-netlist "$cases/flat/rae_part_missing.v" --out "$work/flat_missing"
expect flat_good 0 "func slow: ESTIMATE" -- \
  "${flat[@]}" --part-netlist "$cases/flat/rae_part_good.v" --out "$work/flat_good"

# Flat timing with the port reference of a sign-off run: one pin passes; two pins for one clock, a
# pin that the netlist lacks and a run without constraints fail
reference=("${flat[@]}" --part-netlist "$cases/flat/rae_part_good.v" --sdc-dir "$cases/flat/mean")
expect flat_reference_good 0 "port reference clk u_part_3/pin_d/CLK" -- \
  "${reference[@]}" --reference-run "$cases/flat/reference/good" --out "$work/flat_reference_good"
expect flat_reference_two_pins 1 "clock clk has 2 reference pins" -- \
  "${reference[@]}" --reference-run "$cases/flat/reference/two_pins" --out "$work/flat_reference_two_pins"
expect flat_reference_bad_pin 1 "func slow: FAIL" -- \
  "${reference[@]}" --reference-run "$cases/flat/reference/bad_pin" --out "$work/flat_reference_bad_pin"
expect flat_reference_empty 1 "no effective constraints" -- \
  "${reference[@]}" --reference-run "$cases/flat/reference/empty" --out "$work/flat_reference_empty"

# Port skew: a limit of 0 ps
if need skew_limit_zero "$cts_db"; then
  expect skew_limit_zero 1 "slow: FAIL, spread over 0 ps" -- \
    env THREADS="$threads" "$root/scripts/port_skew.sh" "$cts_db" "$root/constraints/rae_part.func.sdc" \
    "$(cat "$cases/skew/limit_zero.args")" "$work/skew_limit_zero"
fi

# Port skew: a database without a tree
if need skew_no_tree "$placed_db"; then
  expect skew_no_tree 2 "no clock tree buffers" -- \
    env THREADS="$threads" "$root/scripts/port_skew.sh" "$placed_db" "$root/constraints/rae_part.func.sdc" \
    100 "$work/skew_no_tree"
fi

# IR split: a share of 0.01%
if need ir_share_tiny "$placed_db"; then
  read -r -a share < "$cases/ir/share_tiny.args"
  expect ir_share_tiny 1 "VSS drops .* over the 0.01% share" -- \
    python3 "$root/scripts/ir_split.py" --level part --db "$placed_db" "${share[@]}" \
    --threads "$threads" --out "$work/ir_share_tiny"
fi

echo "analysis cases: $passed as expected, $failed not"
[ "$failed" -eq 0 ]
