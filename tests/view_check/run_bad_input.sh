#!/usr/bin/env bash
# The view check must fail, and name the pin, on a slice view whose clock-to-output arc of one output is 30 ps short
# usage: [TOP_NETLIST=... TOP_SPEF=... SLC_NETLIST=... SLC_SPEF=... SCH_NETLIST=... SCH_SPEF=... VIEWS=dir
#        ENGINE_VIEWS=dir FLAT=dir OUT=dir PIN=cand_valid] tests/view_check/run_bad_input.sh
set -u
cd "$(dirname "$0")/../.."

results() { echo "build/flow/$1/results/asap7/$1/base"; }
top_netlist=${TOP_NETLIST:-$(results rsv_top)/6_final.v}
top_spef=${TOP_SPEF:-$(results rsv_top)/6_final.spef}
slc_netlist=${SLC_NETLIST:-$(results rsv_slc)/6_final.v}
slc_spef=${SLC_SPEF:-$(results rsv_slc)/6_final.spef}
sch_netlist=${SCH_NETLIST:-$(results rsv_sch)/6_final.v}
sch_spef=${SCH_SPEF:-$(results rsv_sch)/6_final.spef}
views=${VIEWS:-build/flow/views}
engine_views=${ENGINE_VIEWS:-build/handoff/revA/rsv_top}
flat=${FLAT:-build/flat/run}
out=${OUT:-build/view_check/bad_input}
pin=${PIN:-cand_valid}
shortening=30

for file in "$top_netlist" "$top_spef" "$slc_netlist" "$slc_spef" "$sch_netlist" "$sch_spef" \
  "$views/rsv_slc_slow.lib" "$views/rsv_sch_slow.lib" "$engine_views/rsv_top_slow.lib"; do
  if [ ! -s "$file" ]; then
    echo "FAIL input $file is missing, so the test can't run"
    exit 1
  fi
done

# views as given, and with the arc shortened
rm -rf "$out"
mkdir -p "$out/views_original" "$out/views_short"
for view in rsv_slc_slow.lib rsv_sch_slow.lib; do
  ln -s "$(realpath "$views/$view")" "$out/views_original/$view"
done
ln -s "$(realpath "$views/rsv_sch_slow.lib")" "$out/views_short/rsv_sch_slow.lib"
python3 - "$views/rsv_slc_slow.lib" "$out/views_short/rsv_slc_slow.lib" "$pin" "$shortening" <<'PYTHON' || exit 1
import re
import sys

source, target, pin, shortening = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
lines = open(source).read().split("\n")
inside_pin = inside_arc = inside_delay = in_values = False
edited = 0
for number, line in enumerate(lines):
    if re.match(r'    (pin|bus)\(', line):
        inside_pin = line.startswith(f'    pin("{pin}")')
    elif inside_pin and line.startswith("      timing()"):
        inside_arc = False
    elif inside_pin and "timing_type : rising_edge;" in line:
        inside_arc = True
    elif inside_pin and inside_arc and re.match(r'\s+when : "!', line):
        # the earliest arc, which hold reads; setup reads the latest
        inside_arc = False
    elif inside_pin and inside_arc and re.match(r"\s+cell_(rise|fall)\(", line):
        inside_delay = True
    elif inside_delay and ("values(" in line or in_values):
        # a table's rows (one a clock slew) run over several lines
        lines[number] = re.sub(r"-?\d+\.\d+", lambda value: f"{float(value.group()) - shortening:.5f}", line)
        in_values = ");" not in line
        if not in_values:
            inside_delay = False
            edited += 1
if edited != 2:
    sys.exit(f"FAIL {edited} delay tables of {pin}'s clock-to-output arc were found in {source}, 2 expected")
open(target, "w").write("\n".join(lines))
print(f"{pin}: clock-to-output arc {shortening:.0f} ps shorter in {target}")
PYTHON

# the check, func mode at SS, on both
run_check() {
  bash scripts/view_check/run_view_check.sh --modes func --corners slow --flat "$flat" --out "$out/$1" \
    --top "$top_netlist" "$top_spef" --partition rsv_slc "$slc_netlist" "$slc_spef" \
    --partition rsv_sch "$sch_netlist" "$sch_spef" --views "$out/views_$1" --engine-views "$engine_views" >"$out/$1.log" 2>&1
}
run_check original
original_status=$?
run_check short
status=$?

# Every slice instance's pin must fail setup, and by the shortening more than
# through the original view (with the top's 5% late derate on the arc).
failed=0
if [ $status -ne 1 ] || ! grep -q '^VIEW CHECK FAIL$' "$out/short.log"; then
  echo "FAIL the check on the short view ended with exit status $status, not a failure (log $out/short.log)"
  failed=1
fi
for instance in u_slc0 u_slc1 u_slc2 u_slc3; do
  before=$(awk -F, -v pin="$instance/$pin" '$3 == "setup" && $4 == pin { print $7 }' "$out/original/pins.csv" 2>/dev/null)
  after=$(awk -v pin="$instance/$pin" '$2 == "setup" && $3 == pin { print $4 }' "$out/short/failing.txt" 2>/dev/null)
  if [ -z "$before" ] || [ -z "$after" ]; then
    echo "FAIL $instance/$pin: setup through the original view '${before:-missing}' ps, failing through the short one '${after:-not named}'"
    failed=1
  elif awk -v before="$before" -v after="$after" -v step="$shortening" \
      'BEGIN { rise = after - before; exit !(rise >= step * 0.95 - 0.5 && rise <= step * 1.05 + 0.5) }'; then
    echo "PASS $instance/$pin named: view minus flat $before ps through the original view, $after ps through the short one"
  else
    echo "FAIL $instance/$pin: view minus flat moved from $before to $after ps, not by about $shortening ps"
    failed=1
  fi
done
echo "original view: exit status $original_status ($(grep -m 1 "^VIEW CHECK" "$out/original.log"))"
grep -m 3 "^FAIL func/SS: setup at u_slc./$pin " "$out/short.log"
exit $failed
