#!/usr/bin/env bash
# Chirchiq-RSV checks for every landing, run by 'make ci'
set -u
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
export NUM_CORES=4
export THREADS_rsv_slc=4 THREADS_rsv_sch=4 THREADS_rsv_top=4
export PLACED=3_3_place_gp
# The top's synthesis reads the partitions' views. CI writes them from the
# placed partitions, since the clock-tree databases that the top's own flow
# uses take longer than CI allows.
export FLOW_VIEW_SOURCE=3_place
mkdir -p build/ci
log=build/ci
passed=0
failed=0
open=0

# A failing step whose name stands as a key in signoff/pending is open, not
# failed: the row gives its figure and reason.
verdict() {
  local row
  row=$(grep -E "^$1[[:space:]]" signoff/pending 2>/dev/null | head -n 1)
  if [ "$2" -eq 0 ]; then
    echo "STEP $1: PASS"
    passed=$((passed + 1))
    if [ -n "$row" ]; then
      echo "    signoff/pending still lists it: remove the row"
      failed=$((failed + 1))
    fi
  elif [ -n "$row" ]; then
    echo "STEP $1: OPEN (exit $2, log $log/$1.log): ${row#$1}"
    open=$((open + 1))
  else
    echo "STEP $1: FAIL (exit $2, log $log/$1.log)"
    tail -n 15 "$log/$1.log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

# tools
missing=0
for tool in make openroad yosys signoff iverilog; do
  if ! command -v "$tool" >/dev/null; then
    echo "missing tool: $tool" | tee -a "$log/tools.log"
    missing=1
  fi
done
if [ ! -d /opt/orfs/flow ]; then
  echo "missing OpenROAD-flow-scripts in /opt/orfs/flow" | tee -a "$log/tools.log"
  missing=1
fi
verdict tools $missing

# Both partitions' flows through placement run side by side with the
# mutants, since the top's early check needs views of both placed
# partitions and would otherwise build them alone at the end.
make place-rsv_slc > "$log/flow-rsv_slc.log" 2>&1 &
slice_flow=$!
make place-rsv_sch > "$log/flow-rsv_sch.log" 2>&1 &
scheduler_flow=$!

# Mutants of the three levels run beside the flow, four threads each, and
# the top's coverage follows the slice's mutants, which finish first.
declare -A mutant_job
for level in rsv_slc rsv_sch rsv_top; do
  (
    start=$SECONDS
    signoff run "signoff/$level.toml" --only mutants -j 4 --out "build/ci/mutants-$level" > "$log/mutants-$level.log" 2>&1
    status=$?
    echo $((SECONDS - start)) > "$log/mutants-$level.seconds"
    if [ "$level" = rsv_slc ]; then
      start=$SECONDS
      signoff run signoff/rsv_top.toml --only coverage -j 4 --out build/ci/coverage-rsv_top > "$log/coverage-rsv_top.log" 2>&1
      echo $? > "$log/coverage-rsv_top.status"
      echo $((SECONDS - start)) > "$log/coverage-rsv_top.seconds"
    fi
    exit $status
  ) &
  mutant_job[$level]=$!
done

# sign-off's quick groups at every level
for level in rsv_slc rsv_sch rsv_top; do
  signoff run "signoff/$level.toml" --only lock,design,bench --out "build/ci/$level" > "$log/bench-$level.log" 2>&1
  verdict "bench-$level" $?
done

# four-state Icarus run from reset, and the same on RTL with a reset removed
make fourstate > "$log/fourstate.log" 2>&1
verdict fourstate $?
make fourstate-bad-input > "$log/fourstate-bad-input.log" 2>&1
verdict fourstate-bad-input $?

for level in rsv_slc rsv_sch rsv_top; do
  wait "${mutant_job[$level]}"
  status=$?
  echo "mutants-$level: $(cat "$log/mutants-$level.seconds" 2>/dev/null) s wall time"
  verdict "mutants-$level" $status
done
echo "coverage-rsv_top: $(cat "$log/coverage-rsv_top.seconds" 2>/dev/null) s wall time"
verdict coverage-rsv_top "$(cat "$log/coverage-rsv_top.status" 2>/dev/null || echo 1)"

wait $scheduler_flow
verdict flow-rsv_sch $?
wait $slice_flow
verdict flow-rsv_slc $?

# early sign-off: the partitions on their placed databases, the top on its netlist
make early-placed-rsv_slc > "$log/early-rsv_slc.log" 2>&1
verdict early-rsv_slc $?
make early-placed-rsv_sch > "$log/early-rsv_sch.log" 2>&1
verdict early-rsv_sch $?
make early-synth-rsv_top > "$log/early-rsv_top.log" 2>&1
verdict early-rsv_top $?

# OpenSTA's pin slack with and without CRPR, which the view check relies on
sta -no_init -exit tests/view_check/crpr_vertex_slack.tcl > "$log/crpr-vertex-slack.log" 2>&1
verdict crpr-vertex-slack $?

# the project's own floorplan and scan check, and SCH's broken copies
make check-floorplan-rsv_slc > "$log/check-floorplan-rsv_slc.log" 2>&1
verdict check-floorplan-rsv_slc $?
make check-floorplan-rsv_sch > "$log/check-floorplan-rsv_sch.log" 2>&1
verdict check-floorplan-rsv_sch $?
make check-floorplan-bad-input > "$log/check-floorplan-bad-input.log" 2>&1
verdict check-floorplan-bad-input $?

echo "open: $open"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
