#!/bin/bash
# Targets that sign-off does not measure, on one level's final database
# usage, from the project's root: scripts/targets/run.sh LEVEL [RESULTS_DIR]
#   DATABASE, SDC, SPEF, SLC_DATABASE, SCH_DATABASE and VIEW_DIR override the defaults.

level=$1
case $level in
  rsv_slc|rsv_sch|rsv_top) ;;
  *)
    echo "targets $level: FAIL (no such level)"
    exit 1
    ;;
esac
results=${2:-build/flow/$level/results/asap7/$level/base}
scripts=$(dirname "$0")
database=${DATABASE:-$results/6_final.odb}
partition_results() {
  echo "build/flow/$1/results/asap7/$1/base/6_final.odb"
}

# The routed database's own SDC and SPEF when the flow wrote them
if [ -z "${SDC+set}" ]; then
  if [ -f "$results/6_final.sdc" ]; then
    SDC=$results/6_final.sdc
  else
    SDC=constraints/$level.sdc
  fi
fi
if [ -z "${SPEF+set}" ] && [ -f "$results/6_final.spef" ]; then
  SPEF=$results/6_final.spef
fi

# Full logs go to LOG_DIR, and the verdict lines to the terminal.
log_dir=${LOG_DIR:-build/targets/$level}
mkdir -p "$log_dir"
failed=0
run() {
  local script=$1
  local name
  name=$(basename "$script" .tcl)
  local log=$log_dir/$name${CORNER:+_$CORNER}.log
  openroad -no_init -no_splash -exit "$script" > "$log" 2>&1
  local status=$?
  grep -E '(PASS|FAIL)( \([0-9]+\))?$|^Error' "$log"
  if [ "$status" -ne 0 ]; then
    failed=1
    grep -q "^$name: FAIL" "$log" || echo "$name: openroad stopped with status $status, see $log FAIL"
  fi
}

case $level in
  rsv_slc|rsv_sch)
    LEVEL=$level DATABASE=$database run "$scripts/utilization.tcl"
    DATABASES=$database run "$scripts/slvt_share.tcl"
    ;;
  rsv_top)
    DATABASE=$database run "$scripts/outline.tcl"
    DATABASES="$database ${SLC_DATABASE:-$(partition_results rsv_slc)} ${SCH_DATABASE:-$(partition_results rsv_sch)}" \
      run "$scripts/slvt_share.tcl"
    ;;
esac
DATABASE=$database run "$scripts/spares.tcl"
DATABASE=$database run "$scripts/cell_counts.tcl"
for corner in slow fast; do
  CORNER=$corner DATABASE=$database SDC=$SDC SPEF=${SPEF:-} VIEW_DIR=${VIEW_DIR:-build/flow/views} \
    run "$scripts/clock_tree.tcl"
done

if [ "$failed" -ne 0 ]; then
  echo "targets $level: FAIL"
  exit 1
fi
echo "targets $level: PASS"
