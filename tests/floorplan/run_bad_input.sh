#!/usr/bin/env bash
# The floorplan and scan check of SCH must pass on its placed database and
# fail on scratch copies with one target broken.
#   tests/floorplan/run_bad_input.sh [SCH_DATABASE]

set -u -o pipefail
cd "$(dirname "$0")/../.." || exit 1
placed=${PLACED:-3_place}
database=${1:-build/flow/rsv_sch/results/asap7/rsv_sch/base/$placed.odb}
work=build/floorplan_bad_input
[ -s "$database" ] || { echo "FAIL bad input: no SCH database at $database"; exit 1; }
mkdir -p "$work" || { echo "FAIL bad input: cannot create $work"; exit 1; }
rm -f "$work"/*.odb "$work"/*.log "$work"/*.mk
echo "SCH database $database"

mismatches=0

# check OUTCOME LABEL PATTERN DATABASE CONFIG
# A fail needs a non-zero exit and a FAIL line that matches PATTERN.
check() {
  local outcome=$1 label=$2 pattern=$3 input=$4 config=$5
  local log=$work/$label.log
  LEVEL=rsv_sch DATABASE=$input CONFIG=$config \
    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > "$log" 2>&1
  local status=$?
  local line
  if [ "$outcome" = pass ]; then
    line=$(grep -E "^check_floorplan rsv_sch: PASS$" "$log")
    [ "$status" -eq 0 ] && [ -n "$line" ]
  else
    line=$(grep -E "^FAIL .*$pattern" "$log" | head -1)
    [ "$status" -ne 0 ] && [ -n "$line" ]
  fi
  if [ $? -eq 0 ]; then
    printf 'ok       %-5s %-16s %s\n' "$outcome" "$label" "$line"
  else
    printf 'MISMATCH %-5s %-16s exit %s, see %s\n' "$outcome" "$label" "$status" "$log"
    mismatches=$((mismatches + 1))
  fi
}

edit() {
  EDIT=$1 INPUT=$database OUTPUT=$work/$1.odb \
    openroad -no_init -no_splash -exit tests/floorplan/edit_database.tcl > "$work/edit-$1.log" 2>&1 \
    && [ -s "$work/$1.odb" ] || { echo "FAIL bad input: edit $1 did not write a database, see $work/edit-$1.log"; exit 1; }
}

check pass good "" "$database" flow/rsv_sch/config.mk

edit pin_side
check fail pin_side "pin wr_valid is on the left edge, planned right" "$work/pin_side.odb" flow/rsv_sch/config.mk

edit chain_fork
check fail chain_fork "chain 0 forks after 0 flops" "$work/chain_fork.odb" flow/rsv_sch/config.mk

# a flow setting that routes signals above the plan's top layer
sed 's/^export MAX_ROUTING_LAYER.*/export MAX_ROUTING_LAYER = M7/' flow/rsv_sch/config.mk > "$work/config_m7.mk"
check fail routing_layer "MAX_ROUTING_LAYER is M7, not M6" "$database" "$work/config_m7.mk"

if [ $mismatches -ne 0 ]; then
  echo "FAIL floorplan bad input: $mismatches of 4 cases mismatched"
  exit 1
fi
echo "PASS floorplan bad input: the good database passes and every broken copy fails for its reason"
