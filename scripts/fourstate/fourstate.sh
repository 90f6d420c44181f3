#!/usr/bin/env bash
# Four-state Icarus run of rsv_top from reset
#
#   scripts/fourstate/fourstate.sh [RTL_DIRECTORY]

set -u -o pipefail

fail() {
  echo "FAIL four-state: $*"
  exit 1
}

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl=$(readlink -f "${1:-$root/rtl}")
work=${SIM_DIR:-$root/build/sims/fourstate}

for tool in iverilog vvp python3; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
[ -d "$rtl" ] || fail "no RTL directory $rtl"
mkdir -p "$work" || fail "cannot create $work"

# sources in the order of design.json, taken from the RTL directory given
sources=$(python3 -c "
import json, sys
design = json.load(open('$root/design.json'))
print('\n'.join('$rtl/' + name[len('rtl/'):] for name in design['files']))
") || fail "design.json does not read"
for file in $sources $rtl/models/fakeregfile_128x64.v; do
  [ -s "$file" ] || fail "$file is missing"
done

# Icarus cannot parse the implication and \$past properties of the RTL, so
# they are compiled out through RSV_NO_ASSERTIONS and the simple ones are
# skipped with -gno-assertions.
start=$(date +%s)
iverilog -g2012 -gno-assertions -DRSV_NO_ASSERTIONS -s fourstate_tb -o "$work/fourstate.vvp" \
  $sources "$rtl/models/fakeregfile_128x64.v" "$here/clock_gate_model.v" "$here/fourstate_tb.sv" \
  > "$work/build.log" 2>&1
status=$?
grep -E "error|syntax" "$work/build.log" | sort -u | head -20
[ $status -eq 0 ] || fail "iverilog does not compile the RTL ($(grep -c -E 'error|syntax' "$work/build.log") error lines, see $work/build.log)"

# The testbench's power-up reset of four cycles, and the one-cycle reset that
# the specification also allows.
resets=${RESET_CYCLES:-4 1}
failed=0
for reset_cycles in $resets; do
  vvp -n "$work/fourstate.vvp" +reset_cycles=$reset_cycles > "$work/run_reset$reset_cycles.log" 2>&1
  status=$?
  grep -E "^(PASS|FAIL|activity|cycle)" "$work/run_reset$reset_cycles.log" | head -40
  if [ $status -ne 0 ] || ! grep -q "^PASS four-state" "$work/run_reset$reset_cycles.log" \
    || grep -q "^FAIL" "$work/run_reset$reset_cycles.log"; then
    failed=1
  fi
done
end=$(date +%s)

if [ $failed -ne 0 ]; then
  fail "rsv_top from $rtl, $(( end - start )) s (see $work/run_reset*.log)"
fi
echo "PASS four-state: rsv_top from $rtl, resets of $resets cycles, $(( end - start )) s"
