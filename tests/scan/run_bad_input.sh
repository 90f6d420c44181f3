#!/usr/bin/env bash
# The scan shift check must fail on a netlist with a broken chain.
#
#   tests/scan/run_bad_input.sh [SCH_NETLIST]

set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
netlist=${1:-$root/build/flow/rsv_sch/results/asap7/rsv_sch/base/6_final.v}
work=$root/build/sims/scan_bad_input
[ -s "$netlist" ] || { echo "FAIL bad input: no SCH netlist at $netlist"; exit 1; }
mkdir -p "$work" || { echo "FAIL bad input: cannot create $work"; exit 1; }
echo "SCH netlist $netlist"

failures=0

# Each fault must make the check fail, at the stage named here.
for case in "scan-input:chains do not trace" "gate-test-enable:FAIL chain"; do
  fault=${case%%:*}
  expected=${case#*:}
  echo
  echo "== $fault"
  python3 "$here/break_netlist.py" $fault "$netlist" "$work/$fault.v" || { failures=$((failures + 1)); continue; }
  SIM_DIR=$work/$fault "$root/scripts/scan/scan_shift.sh" rsv_sch "$work/$fault.v" > "$work/$fault.log" 2>&1
  status=$?
  grep -E "FAIL|PASS scan" "$work/$fault.log" | head -12
  if [ $status -ne 0 ] && grep -q "$expected" "$work/$fault.log"; then
    echo "PASS bad input $fault: the check failed as it should (exit $status)"
  else
    echo "FAIL bad input $fault: the check exited $status without '$expected'"
    failures=$((failures + 1))
  fi
done

echo
if [ $failures -ne 0 ]; then
  echo "FAIL bad input: $failures of 2 faults not caught"
  exit 1
fi
echo "PASS bad input: 2 of 2 faults caught"
