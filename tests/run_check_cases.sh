#!/usr/bin/env bash
# Bad inputs of the project's own checks, each of which must fail for its own reason, and one
# passing control for each check.
set -uo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
python="${PYTHON_EXE:-python3}"
work="$(mktemp -d)"
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# expect fail|pass PATTERN NAME COMMAND...: the exit code and a line of the output must both agree
expect() {
  local want="$1" pattern="$2" name="$3"
  shift 3
  local code=0
  (cd "$root" && "$@") > "$work/$name.log" 2>&1 || code=$?
  local ok=0
  if [[ "$want" == fail && "$code" -ne 0 ]] || [[ "$want" == pass && "$code" -eq 0 ]]; then
    grep -Eq -- "$pattern" "$work/$name.log" && ok=1
  fi
  if ((ok)); then
    passed=$((passed + 1))
    echo "$name: $want, as expected"
  else
    failed=$((failed + 1))
    echo "$name: UNEXPECTED (exit $code, wanted $want and /$pattern/)"
    tail -8 "$work/$name.log"
  fi
}

vt=tests/cases/vt
outline=tests/cases/outline
lef=$outline/outline_cases.lef

# Generated cases match their generators
for generator in $vt/gen_vt_gds.py $outline/gen_outline_cases.py; do
  folder="$work/$(basename "$(dirname "$generator")")"
  if ! "$python" "$root/$generator" --out "$folder" > "$work/generate.log" 2>&1; then
    failed=$((failed + 1))
    echo "$generator: stopped"
    tail -5 "$work/generate.log"
  fi
done
for file in "$work"/vt/* "$work"/outline/*; do
  case_dir="$vt"
  [[ "$file" == "$work/outline/"* ]] && case_dir="$outline"
  if cmp -s "$file" "$root/$case_dir/$(basename "$file")"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "$case_dir/$(basename "$file"): differs from its generator's output"
  fi
done

# check_vt
expect fail "FAIL .*2 SLVT cells \(INVx1_ASAP7_75t_SL x2\)" vt_slvt_cell "$python" scripts/check_vt.py $vt/slvt_cell.v
expect fail "FAIL .*RVT is 20\.0% of logic cells" vt_low_rvt "$python" scripts/check_vt.py $vt/low_rvt.v
expect fail "FAIL .*holds no standard logic cell" vt_macros_only "$python" scripts/check_vt.py $vt/macros_only.v
expect fail "FAIL .*:3: cannot read the statement" vt_unreadable "$python" scripts/check_vt.py $vt/unreadable.v
expect fail "FAIL cannot read .*no_such_netlist\.v" vt_missing "$python" scripts/check_vt.py $vt/no_such_netlist.v
expect fail "FAIL .*SLVT cells defined \(INVx1_ASAP7_75t_SL\)" vt_slvt_gds "$python" scripts/check_vt.py $vt/slvt_ref.gds
expect fail "FAIL .*\(vt_case_part\): RVT is 20\.0%" vt_low_rvt_gds "$python" scripts/check_vt.py $vt/low_rvt_part.gds
expect pass "check_vt: PASS" vt_clean "$python" scripts/check_vt.py $vt/clean.v $vt/clean.gds

# check_outline
expect fail "FAIL interface channel: 14\.000 um" outline_channel14 \
  "$python" scripts/check_outline.py --top $outline/top_channel14.def --lef $lef --top-cell-area 2680.2
expect fail "FAIL partition utilization: 70\.0%" outline_dense \
  "$python" scripts/check_outline.py --part $outline/part_dense.def --lef $lef
expect fail "FAIL openroad stopped" outline_not_a_database \
  "$python" scripts/check_outline.py --part $outline/not_a_database.odb
expect fail "FAIL top: cannot read .*1_synth\.odb" outline_no_synthesis \
  "$python" scripts/check_outline.py --top $outline/top_ok.def --lef $lef
expect fail "FAIL partition abstract: the top was placed on 122\.256 x 152\.280 um" outline_stale_abstract \
  "$python" scripts/check_outline.py --part $outline/part_ok.def --top $outline/top_ok.def --lef $lef \
  --top-cell-area 2680.2
expect pass "check_outline: PASS, 0 failed" outline_clean_part \
  "$python" scripts/check_outline.py --part $outline/part_ok.def --lef $lef
expect pass "check_outline: PASS, 0 failed" outline_clean_top \
  "$python" scripts/check_outline.py --top $outline/top_ok.def --lef $lef --top-cell-area 2680.2

# ir_split: the activity of sign-off's power window, read before any analysis
ir=tests/cases/ir
ir_split=("$python" scripts/ir_split.py --level part --db build/rae_part/results/asap7/rae_part/base/6_final.odb
  --config $ir/walk.toml --out "$work/ir")
expect fail "ir_split: .*empty/activity/activity\.tcl holds no pin activity" ir_empty_activity \
  "${ir_split[@]}" --signoff $ir/empty
expect fail "ir_split: the window of .*idle/activity/activity\.tcl holds no activity" ir_idle_window \
  "${ir_split[@]}" --signoff $ir/idle
expect fail "ir_split: cannot read the activity .*no_such_run/activity/activity\.tcl" ir_missing_activity \
  "${ir_split[@]}" --signoff $ir/no_such_run
expect fail "ir_split: .*whole_run/report\.json counts activity over the whole run" ir_whole_run \
  "${ir_split[@]}" --signoff $ir/whole_run
expect pass "ir_split: activity of 3 pins \(2 toggling\) over 8425\.62 to 12655\.6 ns" ir_walk_window \
  "${ir_split[@]}" --signoff $ir/walk --check-inputs

# gds_unique_vias: the partition's GDS for the top's merge, with its via cells renamed
gds="$work/gds"
if ! "$python" "$root/tests/cases/gds/gen_gds_cases.py" --out "$gds" > "$work/gds_generate.log" 2>&1; then
  failed=$((failed + 1))
  echo "tests/cases/gds/gen_gds_cases.py: stopped"
  tail -5 "$work/gds_generate.log"
fi
expect fail "two_tops\.gds has 2 top cells" gds_two_tops \
  "$python" scripts/gds_unique_vias.py "$gds/two_tops.gds" "$gds/out.gds" p_
expect fail "no_vias\.gds has no via cell" gds_no_vias \
  "$python" scripts/gds_unique_vias.py "$gds/no_vias.gds" "$gds/out.gds" p_
expect fail "p_VIA_VIA45 already exists" gds_name_taken \
  "$python" scripts/gds_unique_vias.py "$gds/taken.gds" "$gds/out.gds" p_
expect fail "Unable to open file: .*no_such\.gds" gds_missing \
  "$python" scripts/gds_unique_vias.py "$gds/no_such.gds" "$gds/out.gds" p_
expect pass "2 via cells of A renamed with prefix p_" gds_clean \
  "$python" scripts/gds_unique_vias.py "$gds/clean.gds" "$gds/out.gds" p_

# gds_same_shapes: the partition's GDS copy against the GDS that sign-off judged
expect pass "PASS, the same shapes on every layer" same_renamed \
  "$python" scripts/gds_same_shapes.py "$gds/clean.gds" "$gds/renamed.gds"
expect fail "layer 40/0 differs by" same_moved \
  "$python" scripts/gds_same_shapes.py "$gds/clean.gds" "$gds/moved.gds"
expect fail "layer 50/0 has shapes in one file only" same_extra \
  "$python" scripts/gds_same_shapes.py "$gds/clean.gds" "$gds/extra.gds"
expect fail "two_tops\.gds has 2 top cells" same_two_tops \
  "$python" scripts/gds_same_shapes.py "$gds/clean.gds" "$gds/two_tops.gds"
expect fail "FAIL, cannot read .*no_such\.gds" same_missing \
  "$python" scripts/gds_same_shapes.py "$gds/clean.gds" "$gds/no_such.gds"

# drc_nested_blackbox: markers of the top's deck against the nested SRAM outlines
drc=tests/cases/drc
expect fail "FAIL$" drc_outside \
  "$python" scripts/drc_nested_blackbox.py check --markers $drc/outside.txt --boxes $drc/boxes.txt --rule M4.W.3
expect fail "FAIL$" drc_edge \
  "$python" scripts/drc_nested_blackbox.py check --markers $drc/edge.txt --boxes $drc/boxes.txt --rule M4.W.3
expect fail "FAIL, line 2 of markers .* does not parse" drc_unparsed \
  "$python" scripts/drc_nested_blackbox.py check --markers $drc/unparsed.txt --boxes $drc/boxes.txt --rule M4.W.3
expect fail "FAIL, no marker of the rules named" drc_no_rule \
  "$python" scripts/drc_nested_blackbox.py check --markers $drc/no_rule.txt --boxes $drc/boxes.txt --rule M4.W.3
expect fail "FAIL, no outline in" drc_no_boxes \
  "$python" scripts/drc_nested_blackbox.py check --markers $drc/inside.txt --boxes $drc/empty_boxes.txt --rule M4.W.3
expect fail "No such file" drc_missing \
  "$python" scripts/drc_nested_blackbox.py check --markers $drc/no_such.txt --boxes $drc/boxes.txt --rule M4.W.3
expect pass "2 inside the 2 nested black-box outlines, 0 outside" drc_inside \
  "$python" scripts/drc_nested_blackbox.py check --markers $drc/inside.txt --boxes $drc/boxes.txt --rule M4.W.3

# hold_copy_check: a wire with one patch against its held copies, with and without the patch
hold=tests/cases/hold_copy
tech_lef="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef/asap7_tech_1x_201209.lef"
expect fail "FAIL, 1 polygons differ" hold_copy_no_patch \
  "$python" scripts/hold_copy_check.py $hold/wired.def $hold/held_no_patch.def --lef "$tech_lef"
expect fail "FAIL, no file" hold_copy_no_lef \
  "$python" scripts/hold_copy_check.py $hold/wired.def $hold/held_same.def --lef $hold/no_such.lef
expect pass "PASS, the held copy has the wires' shapes" hold_copy_same \
  "$python" scripts/hold_copy_check.py $hold/wired.def $hold/held_same.def --lef "$tech_lef"

echo "check cases: $passed as expected, $failed not"
((failed == 0))
