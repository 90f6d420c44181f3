#!/usr/bin/env bash
# The four-state check must fail when a control register loses its reset.
#
#   tests/fourstate/run_bad_input.sh [RTL_DIRECTORY]

set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl=$(readlink -f "${1:-$root/rtl}")
work=$root/build/sims/fourstate_bad_input
decoder=top/rsv_top_decoder.sv

rm -rf "$work/rtl"
mkdir -p "$work" && cp -r "$rtl" "$work/rtl" || { echo "FAIL bad input: cannot copy $rtl"; exit 1; }

# The response count drives rsp_valid and, through the next count, cmd_ready.
python3 - "$work/rtl/$decoder" <<'PYTHON' || { echo "FAIL bad input: no reset of rsp_count_q in $decoder"; exit 1; }
import sys
path = sys.argv[1]
text = open(path).read()
line = "      rsp_count_q <= '0;\n"
if text.count(line) != 1:
    sys.exit(1)
open(path, 'w').write(text.replace(line, ''))
print(f'{path}: reset of rsp_count_q removed')
PYTHON

SIM_DIR=$work/run "$root/scripts/fourstate/fourstate.sh" "$work/rtl" > "$work/fourstate.log" 2>&1
status=$?
grep -E "^(PASS|FAIL|activity)" "$work/fourstate.log"
if [ $status -ne 0 ] && grep -q "^FAIL rsp_valid unknown" "$work/fourstate.log"; then
  echo "PASS bad input: the check failed on rsp_valid as it should (exit $status)"
  exit 0
fi
echo "FAIL bad input: the check exited $status without reporting rsp_valid unknown"
exit 1
