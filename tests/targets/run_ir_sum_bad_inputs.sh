#!/bin/bash
# The IR sum over the levels on reports written here, good and broken
# usage: tests/targets/run_ir_sum_bad_inputs.sh (SCRATCH sets the folder for the reports)

cd "$(dirname "$0")/../.." || exit 1
scratch=${SCRATCH:-build/targets/ir_sum}
rm -rf "$scratch"
mkdir -p "$scratch"
mismatches=0

# report FILE NAME STATUS [ITEM TEXT ...], in the shape of sign-off's report.json
report() {
  local file=$1 name=$2 status=$3
  shift 3
  local items="" separator=""
  while [ $# -gt 0 ]; do
    items="$items$separator{\"name\": \"$1\", \"status\": \"pass\", \"text\": \"$2\"}"
    separator=", "
    shift 2
  done
  printf '{"name": "%s", "checks": {"ir": {"status": "%s", "items": [%s]}}}\n' "$name" "$status" "$items" > "$file"
}

# expect pass|fail LABEL PATTERN TOP SLC SCH
expect() {
  local outcome=$1 label=$2 pattern=$3
  local log=$scratch/$label.log
  python3 scripts/targets/ir_sum.py --top "$4" --partition rsv_slc "$5" --partition rsv_sch "$6" > "$log" 2>&1
  local status=$?
  local line verdict=ok
  if [ "$outcome" = pass ]; then
    line=$(grep -E -- "$pattern" "$log" | head -1)
    { [ "$status" -eq 0 ] && [ -n "$line" ] && grep -q '^ir_sum: PASS$' "$log"; } || verdict=MISMATCH
  else
    line=$(grep -E -- "$pattern.* FAIL$" "$log" | head -1)
    { [ "$status" -eq 1 ] && [ -n "$line" ] && ! grep -q 'PASS' "$log"; } || verdict=MISMATCH
  fi
  if [ "$verdict" != ok ]; then
    mismatches=$((mismatches + 1))
    line="exit status $status, see $log"
  fi
  printf '%-8s %-6s %-20s %s\n' "$verdict" "$outcome" "$label" "$line"
}

s=$scratch
report "$s/top.json" rsv_top pass drop/VDD "1.2 % (at most 1.75), 8.4 mV at a (1, 2)" drop/VSS "1.7 % (at most 1.75), 11.9 mV at b (3, 4)"
report "$s/slc.json" rsv_slc pass drop/VDD "0.69571 % (at most 0.75), 4.87 mV at c (5, 6)" drop/VSS "0.548 % (at most 0.75), 3.84 mV at d (7, 8)"
report "$s/sch.json" rsv_sch pass drop/VDD "0.41186 % (at most 0.75), 2.88 mV at e (9, 10)" drop/VSS "0.79 % (at most 0.75), 5.5 mV at f (11, 12)"
report "$s/top_high.json" rsv_top fail drop/VDD "1.2 % (at most 1.75), 8.4 mV at a (1, 2)" drop/VSS "1.8 % (at most 1.75), 12.6 mV at b (3, 4)"
report "$s/slc_no_vss.json" rsv_slc pass drop/VDD "0.69571 % (at most 0.75), 4.87 mV at c (5, 6)"
report "$s/slc_not_run.json" rsv_slc "n/a"
report "$s/slc_garbled.json" rsv_slc pass drop/VDD "0.69571 (at most 0.75)" drop/VSS "0.548 % (at most 0.75), 3.84 mV at d (7, 8)"
report "$s/slc_extra_rail.json" rsv_slc pass drop/VDD "0.5 % (at most 0.75), 3 mV at c (5, 6)" drop/VSS "0.5 % (at most 0.75), 3 mV at d (7, 8)" \
  drop/VDDA "0.1 % (at most 0.75), 1 mV at g (1, 1)"
printf '{"name": "rsv_slc", "checks": {"ir": ' > "$s/slc_cut.json"

# The good set sums to 2.49% on VSS (top 1.7 and SCH 0.79), just inside the limit.
expect pass good "^VSS +1\.700 +0\.790 rsv_sch +2\.490" "$s/top.json" "$s/slc.json" "$s/sch.json"
expect fail over_limit "VSS drops 2\.590% over the levels" "$s/top_high.json" "$s/slc.json" "$s/sch.json"
expect fail missing_rail "rail VSS of the top has no figure in rsv_slc" "$s/top.json" "$s/slc_no_vss.json" "$s/sch.json"
expect fail extra_rail "rail VDDA of rsv_slc has no figure at the top" "$s/top.json" "$s/slc_extra_rail.json" "$s/sch.json"
expect fail not_run "the ir check of rsv_slc did not run" "$s/top.json" "$s/slc_not_run.json" "$s/sch.json"
expect fail garbled "item drop/VDD reads .* which has no drop in %" "$s/top.json" "$s/slc_garbled.json" "$s/sch.json"
expect fail cut_file "slc_cut\.json can't be read" "$s/top.json" "$s/slc_cut.json" "$s/sch.json"
expect fail missing_file "absent\.json can't be read" "$s/top.json" "$s/absent.json" "$s/sch.json"
expect fail swapped "is the report of 'rsv_sch', not rsv_slc" "$s/top.json" "$s/sch.json" "$s/slc.json"

if [ "$mismatches" -ne 0 ]; then
  echo "ir_sum bad inputs: FAIL ($mismatches mismatches)"
  exit 1
fi
echo "ir_sum bad inputs: PASS"
