#!/usr/bin/env bash
# Scan flush on bad inputs: each run must fail exactly on the chains it breaks
set -euo pipefail

root="$(cd "$(dirname "$0")/../../.." && pwd)"
work="${1:?usage: run_bad_cases.sh WORK_DIR [PARTITION_DB [CHAIN_LIST]]}"
db="${2:-$root/build/rae_part/placed.odb}"
chains="${3:-$root/build/rae_part/scan_chains.txt}"
mkdir -p "$work"
work="$(cd "$work" && pwd)"

# Netlist from the database
printf 'read_db %s\nwrite_verilog %s\n' "$db" "$work/good.v" > "$work/write.tcl"
openroad -no_init -exit -threads 1 "$work/write.tcl" > "$work/write.log" 2>&1

# Bad inputs
python3 "$root/tests/cases/scan/break_chain.py" --netlist "$work/good.v" --chains "$chains" \
  --chain 1 --out "$work/cut.v"
python3 "$root/tests/cases/scan/break_chain.py" --chains "$chains" --move 2 --out "$work/moved_chains.txt"

# Expect exit status 1 (a chain failed, not a flush that could not run) and these failing chains
status=0
expect() {
  local name="$1" failing="$2"
  shift 2
  local code=0
  python3 "$root/scripts/scan_flush.py" "$@" --work "$work/flush" > "$work/$name.log" 2>&1 || code=$?
  local found
  found="$(sed -n 's/^FAIL scan_in\[\([0-9]*\)\].*/\1/p' "$work/$name.log" | tr '\n' ' ' | sed 's/ $//')"
  local passing
  passing="$(grep -c '^PASS ' "$work/$name.log" || true)"
  if [ "$code" -eq 1 ] && [ "$found" = "$failing" ]; then
    echo "$name: flush failed as expected on chains $found ($passing chains pass)"
  else
    echo "$name: UNEXPECTED, exit $code, failing chains '$found', expected '$failing' (see $work/$name.log)"
    tail -8 "$work/$name.log"
    status=1
  fi
}

expect cut_si "1" --netlist "$work/cut.v" --chains "$chains"
expect moved_flop "1 2 3" --netlist "$work/cut.v" --chains "$work/moved_chains.txt"

exit "$status"
