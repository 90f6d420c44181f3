#!/usr/bin/env bash
# Revision B's bench must reject revision A's RTL, and pass it with +revision=a.
#
#   tests/revision_b/bench_on_revision_a.sh [RTL_DIRECTORY]
#   make revision-b-sources writes the patched bench first. WORK names the
#   folder for the build and the logs.

set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl=$(readlink -f "${1:-$root/rtl}")
patched=$root/build/revision_b
work=${WORK:-$patched/bench_on_revision_a}

fail() {
  echo "FAIL bench on revision A: $*"
  exit 1
}

command -v verilator >/dev/null || fail "verilator is not installed"
[ -d "$rtl" ] || fail "no RTL directory $rtl"
for file in "$patched/tb/rsv_tb.sv" "$patched/model/rsv_model_pkg.sv" "$patched/designs/rsv_top.json"; do
  [ -s "$file" ] || fail "$file is missing: run make revision-b-sources"
done
rm -rf "$work"
mkdir -p "$work" || fail "cannot create $work"

# RTL in the order of design.json, taken from the directory given
sources=$(python3 -c "
import json
design = json.load(open('$root/design.json'))
print('\n'.join('$rtl/' + name[len('rtl/'):] for name in design['files']))
") || fail "design.json does not read"
for file in $sources "$rtl/models/fakeregfile_128x64.v"; do
  [ -s "$file" ] || fail "$file is missing"
done
echo "RTL from $rtl"

# runs of revision B's bench
runs=$(python3 -c "
import json
bench = json.load(open('$patched/designs/rsv_top.json'))['bench']
print('\n'.join(run.split('=', 1)[1] for run in bench['plusargs']))
") || fail "revision B's design description does not read"

verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD --x-initial unique --x-assign unique --top-module rsv_tb -Mdir "$work/obj" -o bench \
  $sources "$rtl/models/fakeregfile_128x64.v" "$root/scripts/fourstate/clock_gate_model.v" \
  "$patched/model/rsv_model_pkg.sv" "$patched/tb/rsv_tb.sv" > "$work/build.log" 2>&1 \
  || fail "verilator does not build the bench (see $work/build.log)"

# run REVISION TEST: prints the run's verdict and its first failure
declare -A verdict
run() {
  local log=$work/$1-$2.log
  timeout 120 "$work/obj/bench" +verilator+seed+1 +revision=$1 +test=$2 +period_ns=0.943 > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && [ "$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)" = "BENCH PASS" ] \
    && ! grep -q "BENCH FAIL" "$log"; then
    verdict[$1-$2]=pass
  else
    verdict[$1-$2]=fail
  fi
  printf "%-10s %-13s %-5s %s\n" "+revision=$1" "$2" "${verdict[$1-$2]}" \
    "$(grep -m 1 -o 'BENCH FAIL cycle.*' "$log" | cut -c 1-110)"
}

for test in $runs; do
  run b "$test"
done
for test in $runs; do
  run a "$test"
done

# Revision A writes one channel three cycles apart where B must wait four,
# and truncates alpha averages of exactly a half.
misses=0
if [ "${verdict[b-spacing]:-missing}" != fail ] || ! grep -q "BENCH FAIL .*writes on channel" "$work/b-spacing.log"; then
  echo "MISS the spacing run did not reject a same-channel write three cycles after the last"
  misses=$((misses + 1))
fi
if [ "${verdict[b-alpha]:-missing}" != fail ] || ! grep -q "BENCH FAIL .*sector .* bytes" "$work/b-alpha.log"; then
  echo "MISS the alpha run did not reject a truncated alpha"
  misses=$((misses + 1))
fi
for test in $runs; do
  if [ "${verdict[a-$test]}" != pass ]; then
    echo "MISS +revision=a fails $test on this RTL"
    misses=$((misses + 1))
  fi
done
[ $misses -eq 0 ] || fail "$misses misses on $rtl (logs in $work)"
echo "PASS bench on revision A: revision B's bench rejects $rtl in spacing and alpha, and +revision=a passes every run"
