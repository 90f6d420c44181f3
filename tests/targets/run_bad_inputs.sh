#!/bin/bash
# Target checks on good databases and on scratch copies broken by edit_database.tcl
# usage: tests/targets/run_bad_inputs.sh
#   TOP_DATABASE, SLC_DATABASE, SCH_DATABASE, SCH_SDC, SCH_SPEF and SCH_PLACED
#   override the good inputs, SCRATCH the directory for copies and logs.

cd "$(dirname "$0")/../.." || exit 1
scripts=scripts/targets
results() {
  echo "build/flow/$1/results/asap7/$1/base"
}
top=${TOP_DATABASE:-$(results rsv_top)/6_final.odb}
slc=${SLC_DATABASE:-$(results rsv_slc)/6_final.odb}
sch=${SCH_DATABASE:-$(results rsv_sch)/6_final.odb}
sch_sdc=${SCH_SDC:-$(results rsv_sch)/6_final.sdc}
sch_spef=${SCH_SPEF:-$(results rsv_sch)/6_final.spef}
sch_placed=${SCH_PLACED:-$(results rsv_sch)/3_place.odb}
scratch=${SCRATCH:-build/targets/bad_inputs}
mkdir -p "$scratch/log"
rm -f "$scratch"/*.odb "$scratch"/*.sdc "$scratch"/log/*.log

mismatches=0
case_number=0

# expect pass|fail LABEL PATTERN SCRIPT [NAME=value ...]
# A pass needs exit status 0. A fail needs a non-zero status and a FAIL line
# that matches PATTERN, so that the check fails for the reason intended.
expect() {
  local outcome=$1 label=$2 pattern=$3 script=$4
  shift 4
  case_number=$((case_number + 1))
  local log=$scratch/log/$case_number.log
  env "$@" openroad -no_init -no_splash -exit "$script" > "$log" 2>&1
  local status=$?
  local line verdict=ok
  if [ "$outcome" = pass ]; then
    line=$(grep -E -- "$pattern.* PASS$" "$log" | head -1)
    [ "$status" -eq 0 ] && [ -n "$line" ] || verdict=MISMATCH
  else
    line=$(grep -E -- "$pattern.* FAIL$" "$log" | head -1)
    [ "$status" -ne 0 ] && [ -n "$line" ] || verdict=MISMATCH
  fi
  if [ "$verdict" != ok ]; then
    mismatches=$((mismatches + 1))
    line="exit status $status, see $log"
  fi
  printf '%-8s %-6s %-34s %s\n' "$verdict" "$outcome" "$label" "$line"
}

edit() {
  local kind=$1 input=$2 output=$3
  shift 3
  env EDIT="$kind" INPUT="$input" OUTPUT="$output" "$@" \
    openroad -no_init -no_splash -exit tests/targets/edit_database.tcl > "$scratch/log/edit_$(basename "$output" .odb).log" 2>&1 \
    || { echo "MISMATCH edit $kind of $input failed, see $scratch/log"; mismatches=$((mismatches + 1)); }
}

# broken copies
edit crowd "$sch" "$scratch/crowd.odb"
edit no_spares "$sch" "$scratch/no_spares.odb"
edit spares_south "$sch" "$scratch/spares_south.odb"
edit slvt "$sch" "$scratch/slvt_sch.odb" SHARE=30
edit slvt "$slc" "$scratch/slvt_slc.odb" SHARE=35
edit square "$top" "$scratch/square.odb"
edit channel "$top" "$scratch/channel.odb"
echo "not an OpenDB file" > "$scratch/garbage.odb"
: > "$scratch/empty.sdc"

# utilization
expect pass "routed SCH" "utilization [0-9.]+%" $scripts/utilization.tcl LEVEL=rsv_sch DATABASE="$sch"
expect fail "SCH with 6% more cells" "utilization [0-9.]+%" $scripts/utilization.tcl LEVEL=rsv_sch DATABASE="$scratch/crowd.odb"
expect fail "missing database" "cannot read" $scripts/utilization.tcl LEVEL=rsv_sch DATABASE="$scratch/none.odb"
expect fail "file that is not a database" "cannot read" $scripts/utilization.tcl LEVEL=rsv_sch DATABASE="$scratch/garbage.odb"
expect fail "level without a target" "no target" $scripts/utilization.tcl LEVEL=rsv_top DATABASE="$sch"

# outline and channels
expect pass "top" "outline [0-9]" $scripts/outline.tcl DATABASE="$top"
expect fail "square die" "outline [0-9]" $scripts/outline.tcl DATABASE="$scratch/square.odb"
expect fail "u_slc0 moved 12 um north" "channel u_slc0 / u_slc1" $scripts/outline.tcl DATABASE="$scratch/channel.odb"
expect fail "partition instead of the top" "no channel" $scripts/outline.tcl DATABASE="$sch"
expect fail "file that is not a database" "cannot read" $scripts/outline.tcl DATABASE="$scratch/garbage.odb"

# SLVT share
expect pass "every level" "SLVT sum \\(" $scripts/slvt_share.tcl DATABASES="$top $slc $sch"
expect fail "SCH at 30% SLVT" "SLVT rsv_sch" $scripts/slvt_share.tcl DATABASES="$top $slc $scratch/slvt_sch.odb"
expect fail "slice at 35% SLVT, in the sum" "SLVT sum \\(" $scripts/slvt_share.tcl DATABASES="$top $scratch/slvt_slc.odb $sch"
expect fail "top without SCH's database" "SLVT sum: no readable" $scripts/slvt_share.tcl DATABASES="$top $slc"
expect fail "missing database" "cannot read" $scripts/slvt_share.tcl DATABASES="$top $slc $scratch/none.odb"

# spare pool
expect pass "routed SCH" "spares rsv_sch rows" $scripts/spares.tcl DATABASE="$sch"
expect fail "SCH without spares" "spares rsv_sch [0-9]+ of" $scripts/spares.tcl DATABASE="$scratch/no_spares.odb"
expect fail "SCH without spares" "scan flops" $scripts/spares.tcl DATABASE="$scratch/no_spares.odb"
expect fail "SCH spares on the south row" "spares rsv_sch rows" $scripts/spares.tcl DATABASE="$scratch/spares_south.odb"
expect fail "file that is not a database" "cannot read" $scripts/spares.tcl DATABASE="$scratch/garbage.odb"

# cell counts
expect pass "routed SCH" "cell_counts rsv_sch" $scripts/cell_counts.tcl DATABASE="$sch"
expect fail "missing database" "cannot read" $scripts/cell_counts.tcl DATABASE="$scratch/none.odb"

# clock tree report
expect pass "routed SCH with SPEF" "insertion delay" $scripts/clock_tree.tcl CORNER=fast DATABASE="$sch" SDC="$sch_sdc" SPEF="$sch_spef"
expect fail "placed SCH, no tree" "tree no buffers" $scripts/clock_tree.tcl CORNER=fast DATABASE="$sch_placed" SDC=constraints/rsv_sch.sdc
expect fail "SDC without a clock" "defines no clock" $scripts/clock_tree.tcl CORNER=fast DATABASE="$sch" SDC="$scratch/empty.sdc"
expect fail "missing SPEF" "parasitics" $scripts/clock_tree.tcl CORNER=fast DATABASE="$sch" SDC="$sch_sdc" SPEF="$scratch/none.spef"
expect fail "unknown corner" "CORNER" $scripts/clock_tree.tcl CORNER=typical DATABASE="$sch" SDC="$sch_sdc"

if [ "$mismatches" -ne 0 ]; then
  echo "run_bad_inputs: FAIL ($mismatches cases not as expected)"
  exit 1
fi
echo "run_bad_inputs: PASS ($case_number cases)"
