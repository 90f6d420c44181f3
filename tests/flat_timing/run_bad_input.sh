#!/usr/bin/env bash
# Flat timing must fail, not pass, on a missing, foreign or short SPEF, a netlist that doesn't link,
# a session that ends before its completion mark, and a second run in a folder that is in use
# usage: TOP_NETLIST=... SLC_NETLIST=... SCH_NETLIST=... SCH_SPEF=... tests/flat_timing/run_bad_input.sh
set -u
cd "$(dirname "$0")/../.."

results() { echo "build/flow/$1/results/asap7/$1/base"; }
top_netlist=${TOP_NETLIST:-$(results rsv_top)/6_final.v}
slc_netlist=${SLC_NETLIST:-$(results rsv_slc)/6_final.v}
sch_netlist=${SCH_NETLIST:-$(results rsv_sch)/6_final.v}
sch_spef=${SCH_SPEF:-$(results rsv_sch)/6_final.spef}
out=${OUT:-build/flat/bad_input}
failed=0

for file in "$top_netlist" "$slc_netlist" "$sch_netlist" "$sch_spef"; do
  if [ ! -f "$file" ]; then
    echo "FAIL input $file is missing, so the test can't run"
    exit 1
  fi
done

# The run must exit 1, print the expected FAIL line and never a pass.
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  local log=$out/$name.log
  mkdir -p "$out"
  scripts/flat_timing/run_flat_timing.sh --modes func --corners slow --out "$out/$name" "$@" >"$log" 2>&1
  local status=$?
  if [ $status -eq 1 ] && grep -Eq "$pattern" "$log" && ! grep -q "FLAT TIMING PASS" "$log"; then
    echo "PASS $name: exit $status, $(grep -Em1 "$pattern" "$log")"
  else
    echo "FAIL $name: exit $status, expected a line matching '$pattern' (log $log)"
    failed=1
  fi
}

# SCH's SPEF named but absent
expect_failure missing_spef "^FAIL .*SPEF .*missing.spef of u_sch is missing" \
  --top "$top_netlist" none \
  --partition rsv_slc "$slc_netlist" none \
  --partition rsv_sch "$sch_netlist" "$out/missing.spef"

# SCH's netlist replaced by the slice's, so u_sch has no module to link to
expect_failure unlinked_netlist "^FAIL .*link of rsv_top failed" \
  --top "$top_netlist" none \
  --partition rsv_slc "$slc_netlist" none \
  --partition rsv_sch "$slc_netlist" "$sch_spef"

# the slices given SCH's SPEF, whose _NNNNN_ net names would partly match
expect_failure wrong_spef "^FAIL .*of design 'rsv_sch', not rsv_slc" \
  --top "$top_netlist" none \
  --partition rsv_slc "$slc_netlist" "$sch_spef" \
  --partition rsv_sch "$sch_netlist" "$sch_spef"

# SCH's SPEF cut after its first thousand nets
mkdir -p "$out"
awk '/^\*D_NET/ && ++nets > 1000 { exit } { print }' "$sch_spef" >"$out/short.spef"
expect_failure short_spef "^FAIL .*only [0-9.]+% of the drivers of u_sch are annotated" \
  --top "$top_netlist" none \
  --partition rsv_slc "$slc_netlist" none \
  --partition rsv_sch "$sch_netlist" "$out/short.spef"

# constraints that end the session in mode func, as a crash would, with exit status 0
cat >"$out/quits.sdc" <<'SDC'
set mode $::env(SIGNOFF_MODE)
if {$mode eq "func"} {
  exit 0
}
SDC
expect_failure early_exit "^FAIL func/SS: the session ended with exit status 0 before its completion mark" \
  --sdc "$out/quits.sdc" \
  --top "$top_netlist" none \
  --partition rsv_slc "$slc_netlist" none \
  --partition rsv_sch "$sch_netlist" none

# A second run in the folder of a run that is still going must stop at once,
# because it would delete the first run's sessions.
shared=$out/shared
rm -rf "$shared"
scripts/flat_timing/run_flat_timing.sh --modes func --corners slow --out "$shared" --sdc "$out/quits.sdc" \
  --top "$top_netlist" none --partition rsv_slc "$slc_netlist" none --partition rsv_sch "$sch_netlist" none \
  >"$out/shared_first.log" 2>&1 &
first=$!
for _ in $(seq 120); do
  [ -f "$shared/func_slow/sta.log" ] && break
  sleep 0.5
done
if kill -0 $first 2>/dev/null && [ -f "$shared/func_slow/sta.log" ]; then
  expect_failure shared_folder "^FAIL another flat-timing run is using" --out "$shared" \
    --top "$top_netlist" none --partition rsv_slc "$slc_netlist" none --partition rsv_sch "$sch_netlist" none
else
  echo "FAIL shared_folder: the first run was not running when the second was started (log $out/shared_first.log)"
  failed=1
fi
wait $first

exit $failed
