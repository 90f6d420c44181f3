#!/usr/bin/env bash
# The base-layer XOR must pass on a copy and on an M3 edit, and fail on a moved cell.
#
#   tests/xor/run_bad_input.sh [SCH_GDS]
#   WORK names the folder for the copies and logs.

set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
gds=${1:-$root/build/flow/rsv_sch/results/asap7/rsv_sch/base/6_final.gds}
work=${WORK:-$root/build/xor/bad_input}
python=${PYTHON_EXE:-python3}
[ -s "$gds" ] || { echo "FAIL bad input: no SCH GDS at $gds"; exit 1; }
mkdir -p "$work" || { echo "FAIL bad input: cannot create $work"; exit 1; }
rm -f "$work"/*.gds "$work"/*.log
echo "SCH GDS $gds"

# scratch copies
cp "$gds" "$work/copy.gds" || { echo "FAIL bad input: cannot copy $gds"; exit 1; }
for edit in move-cell cut-m3; do
  "$python" "$here/edit_gds.py" $edit "$gds" "$work/$edit.gds" rsv_sch || { echo "FAIL bad input: edit $edit"; exit 1; }
done

failures=0
cases=0

# expect pass|fail LABEL PATTERN SECOND_GDS [TOP]
# A fail needs a non-zero status and a line matching PATTERN, so that the
# script fails for the reason intended.
expect() {
  local outcome=$1 label=$2 pattern=$3 second=$4 top=${5:-rsv_sch}
  local log=$work/$label.log
  cases=$((cases + 1))
  echo
  echo "== $label"
  "$python" "$root/scripts/xor/base_xor.py" "$gds" "$second" "$top" > "$log" 2>&1
  local status=$?
  grep -E "^ +[0-9]+/[0-9]+ .* [1-9][0-9]*$|PASS|FAIL|Error" "$log"
  if [ "$outcome" = pass ] && [ $status -eq 0 ] && grep -q "$pattern" "$log"; then
    echo "ok $label: passed as it should"
  elif [ "$outcome" = fail ] && [ $status -ne 0 ] && grep -q "$pattern" "$log"; then
    echo "ok $label: failed as it should (exit $status)"
  else
    echo "MISMATCH $label: expected $outcome with '$pattern', exit $status"
    failures=$((failures + 1))
  fi
}

expect pass copy "PASS base XOR" "$work/copy.gds"
expect pass metal-only "PASS base XOR" "$work/cut-m3.gds"
expect fail moved-cell "FAIL base XOR: [0-9]* of [0-9]* layers differ" "$work/move-cell.gds"
expect fail missing-file "FAIL base XOR: no file" "$work/absent.gds"
expect fail missing-top "FAIL base XOR: .* has no cell rsv_top" "$work/copy.gds" rsv_top

echo
if [ $failures -ne 0 ]; then
  echo "FAIL bad input: $failures of $cases cases went the wrong way"
  exit 1
fi
echo "PASS bad input: $cases of $cases cases as expected"
