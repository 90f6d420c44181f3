#!/usr/bin/env bash
# Scan shift simulation of one level's netlist
#
#   scripts/scan/scan_shift.sh LEVEL NETLIST [PARTITION_NETLIST ...]

set -u -o pipefail

fail() {
  echo "FAIL scan $level: $*"
  exit 1
}

level=${1:-}
[ $# -ge 2 ] || { echo "usage: $0 LEVEL NETLIST [PARTITION_NETLIST ...]"; echo "FAIL scan: no level or netlist"; exit 2; }
shift
netlists=("$@")

case $level in
  rsv_slc) chains=9 ;;
  rsv_sch) chains=8 ;;
  rsv_top) chains=52 ;;
  *) fail "unknown level (rsv_slc, rsv_sch or rsv_top)" ;;
esac

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
simulator=${SIMULATOR:-icarus}
jobs=${JOBS:-2}
work=${SIM_DIR:-$root/build/sims/scan/$level}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
memory_model=$root/rtl/models/fakeregfile_128x64.v

# tools and inputs
for tool in python3 yosys; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
case $simulator in
  verilator) command -v verilator >/dev/null || fail "verilator is not installed" ;;
  icarus) command -v iverilog >/dev/null && command -v vvp >/dev/null || fail "iverilog or vvp is not installed" ;;
  *) fail "SIMULATOR must be verilator or icarus" ;;
esac
for file in "${netlists[@]}" "$memory_model"; do
  [ -s "$file" ] || fail "$file is missing or empty"
done
netlists=($(readlink -f "${netlists[@]}"))
mkdir -p "$work" || fail "cannot create $work"
start=$(date +%s)

# cell models from the slow-corner Liberty, LVT and SLVT
cells=$root/build/sims/cells
stamp=$(cat "$here/cell_models.py" | md5sum | cut -c1-12)
if [ ! -s "$cells/asap7_cells_$stamp.v" ]; then
  mkdir -p "$cells"
  liberty=$(ls $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT}_SS_* 2>/dev/null)
  [ -n "$liberty" ] || fail "no ASAP7 Liberty under $platform/lib/NLDM"
  python3 "$here/cell_models.py" --output "$cells/asap7_cells_$stamp.v.$$" $liberty > "$work/cell_models.log" 2>&1 \
    || { cat "$work/cell_models.log"; fail "cell models could not be written"; }
  mv "$cells/asap7_cells_$stamp.v.$$" "$cells/asap7_cells_$stamp.v"
fi
cell_models=$cells/asap7_cells_$stamp.v

# chains by netlist trace
yosys -q -l "$work/yosys.log" -p "read_verilog -lib $cell_models; read_verilog -lib $memory_model;
  read_verilog ${netlists[*]}; hierarchy -check -top $level; write_json $work/netlist.json" > /dev/null 2>&1 \
  || { grep -E "ERROR|error" "$work/yosys.log" | head -5; fail "netlist does not read or elaborate (see $work/yosys.log)"; }
python3 "$here/trace_chains.py" --top $level --chains $chains --include "$work/chains.svh" \
  --instance "$work/dut.svh" "$work/netlist.json" | tee "$work/trace.log"
[ ${PIPESTATUS[0]} -eq 0 ] || fail "chains do not trace, so the shift was not simulated"
trace_time=$(( $(date +%s) - start ))

# shift
sources=("$cell_models" "$memory_model" "${netlists[@]}" "$here/scan_shift_tb.sv")
build_start=$(date +%s)
if [ $simulator = verilator ]; then
  # The C++ is built without optimization, which halves the build. The run
  # itself takes a few seconds even then.
  rm -rf "$work/verilator"
  verilator --binary -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --top-module scan_shift_tb -I"$work" --Mdir "$work/verilator" -o scan_shift \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    "${sources[@]}" > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail "verilator build failed"; }
  run=("$work/verilator/scan_shift")
else
  iverilog -g2012 -I"$work" -s scan_shift_tb -o "$work/scan_shift.vvp" "${sources[@]}" > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; fail "iverilog build failed"; }
  run=(vvp -n "$work/scan_shift.vvp")
fi
run_start=$(date +%s)
"${run[@]}" > "$work/shift.log" 2>&1
status=$?
end=$(date +%s)
grep -E "^(PASS|FAIL|mismatch)" "$work/shift.log"

summary="$chains chains of $(grep -oE 'shortest [0-9]+' "$work/trace.log" | grep -oE '[0-9]+') to \
$(grep -oE 'longest chain [0-9]+' "$work/trace.log" | grep -oE '[0-9]+') flops, trace ${trace_time} s, build $(( run_start - build_start )) s, run $(( end - run_start )) s with $simulator"
if [ $status -ne 0 ] || ! grep -q "^PASS scan shift" "$work/shift.log" || grep -q "^FAIL" "$work/shift.log"; then
  fail "$summary (see $work/shift.log)"
fi
echo "PASS scan $level: $summary"
