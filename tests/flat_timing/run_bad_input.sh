#!/usr/bin/env bash
# Flat timing must fail, not pass, on a missing, foreign or short SPEF and on a netlist that doesn't link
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

exit $failed
