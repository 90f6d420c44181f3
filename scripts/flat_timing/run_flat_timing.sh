#!/usr/bin/env bash
# Flat timing of rsv_top over its modes and corners, with a summary and a verdict
# usage: run_flat_timing.sh --top NETLIST SPEF --partition MODULE NETLIST SPEF ... [--modes "func shift"]
#        [--corners "slow fast"] [--out DIR] [--jobs 2] [--threads 4]
set -u

here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../.." && pwd)
sdc=$project/constraints/rsv_top.sdc
top=""
partitions=""
modes="func shift"
corners="slow fast"
out=$project/build/flat/run
jobs=2
threads=4

while [ $# -gt 0 ]; do
  case $1 in
    --top) top="$2 $3"; shift 3 ;;
    --partition) partitions="$partitions $2 $3 $4"; shift 4 ;;
    --modes) modes=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --sdc) sdc=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    *) echo "FAIL unknown argument $1"; exit 1 ;;
  esac
done

fails=()
estimates=()
notes=()
finished=()

if [ -z "$top" ] || [ -z "$partitions" ]; then
  echo "FAIL --top and at least one --partition are needed"
  exit 1
fi
if [ "$jobs" -gt 2 ]; then
  jobs=2
fi
if [ "$threads" -gt 4 ]; then
  threads=4
fi

# An unknown mode would silently get no case analysis, so each must be named in the SDC.
for mode in $modes; do
  if ! grep -q "\$mode eq \"$mode\"" "$sdc"; then
    fails+=("mode $mode is not defined in $sdc")
  fi
done

# sessions
# Session folders have fixed names under --out, so a second run there would
# delete this run's sessions and each summary would read the other's files.
# The folder is locked for the whole run, and each session records the run's
# identity, which the summary checks.
if [ "${BASH_VERSINFO[0]}" -lt 5 ] || { [ "${BASH_VERSINFO[0]}" -eq 5 ] && [ "${BASH_VERSINFO[1]}" -lt 1 ]; }; then
  echo "FAIL bash $BASH_VERSION has no 'wait -n -p', which the session bookkeeping needs"
  exit 1
fi
mkdir -p "$out"
exec 9>"$out/.lock"
if ! flock -n 9; then
  echo "FAIL another flat-timing run is using $out"
  exit 1
fi
run_id=run-$$-$(date +%s%N)

declare -A session_of exit_of
running=0
wait_for_session() {
  local pid="" code
  wait -n -p pid
  code=$?
  if [ -z "$pid" ] || [ -z "${session_of[$pid]:-}" ]; then
    echo "FAIL lost track of a session (wait returned $code)"
    exit 1
  fi
  exit_of[${session_of[$pid]}]=$code
  running=$((running - 1))
}

# Each session loads one corner, because with several loaded OpenSTA mixes
# their clock latencies on generated clocks.
started=$(date +%s)
for mode in $modes; do
  for corner in $corners; do
    session=$out/${mode}_$corner
    rm -rf "$session"
    mkdir -p "$session"
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_TOP="$top" FLAT_PARTITIONS="$partitions" FLAT_OUT=$session \
      FLAT_SDC=$sdc FLAT_RUN=$run_id sta -no_init -no_splash -threads "$threads" -exit "$here/flat_timing.tcl" >"$session/sta.log" 2>&1 &
    session_of[$!]=${mode}_$corner
    running=$((running + 1))
    if [ $running -ge "$jobs" ]; then
      wait_for_session
    fi
  done
done
while [ $running -gt 0 ]; do
  wait_for_session
done
wall=$(( $(date +%s) - started ))

# summary
label() {
  case $1 in slow) echo SS ;; fast) echo FF ;; *) echo "$1" ;; esac
}
field() {
  awk -v key="$2" -v sub_key="$3" -v column="$4" '$1 == key && (sub_key == "" || $2 == sub_key) { print $column; exit }' "$1"
}

echo
echo "Flat timing of rsv_top ($(date -u +%Y-%m-%dT%H:%MZ))"
echo
printf "%-6s %-6s %-6s %10s %12s %10s %14s %12s %8s\n" mode corner check "WNS (ps)" "TNS (ps)" violators "internal (ps)" "ports (ps)" seconds
for mode in $modes; do
  for corner in $corners; do
    results=$out/${mode}_$corner/results.txt
    name="$mode/$(label "$corner")"
    code=${exit_of[${mode}_$corner]:-none}
    if [ ! -f "$results" ]; then
      fails+=("$name: no results (exit status $code), see $out/${mode}_$corner/sta.log")
      continue
    fi
    if [ "$(field "$results" run "" 2)" != "$run_id" ]; then
      fails+=("$name: $results was not written by this run's session")
      continue
    fi
    while read -r message; do
      fails+=("$name: $message")
    done < <(awk '$1 == "fail" { $1 = ""; print substr($0, 2) }' "$results")
    if ! grep -q '^done' "$results"; then
      grep -q '^fail' "$results" || fails+=("$name: the session ended with exit status $code before its completion mark, see $out/${mode}_$corner/sta.log")
      grep -E '^(Error|Warning)' "$out/${mode}_$corner/sta.log" | grep -v '^Warning 1212' | tail -n 5 | sed 's/^/    /'
      continue
    fi
    if [ "$code" != 0 ]; then
      fails+=("$name: the session ended with exit status $code after its completion mark, see $out/${mode}_$corner/sta.log")
      continue
    fi
    finished+=("$out/${mode}_$corner/results.txt")
    seconds=$(field "$results" seconds "" 2)
    for check in setup hold; do
      line=$(awk -v check=$check '$1 == "slack" && $2 == check' "$results")
      if [ -z "$line" ]; then
        fails+=("$name: the $check report is missing")
        continue
      fi
      read -r _ _ wns tns violators <<<"$line"
      read -r _ _ internal ports <<<"$(awk -v check=$check '$1 == "split" && $2 == check' "$results")"
      printf "%-6s %-6s %-6s %10s %12s %10s %14s %12s %8s\n" "$mode" "$(label "$corner")" $check "$wns" "$tns" "$violators" \
        "${internal:-missing}" "${ports:-missing}" "${seconds:--}"
      [ -z "$internal" ] && fails+=("$name: the $check split between internal and port paths is missing")
      if awk -v slack="$wns" 'BEGIN { exit !(slack < 0) }'; then
        fails+=("$check/$name: WNS $wns ps, TNS $tns ps, $violators violating endpoints")
      fi
    done
    unclocked=$(field "$results" unclocked "" 2)
    tied=$(field "$results" unclocked "" 3)
    [ "${tied:-0}" -gt 0 ] && notes+=("$name: $tied register clock pins are tied off (spare flops) and not timed")
    if [ -z "$unclocked" ]; then
      fails+=("$name: the unclocked-register count is missing")
    elif [ "$unclocked" -gt 0 ]; then
      fails+=("$name: $unclocked register clock pins have no clock, so their paths are not timed")
    fi
  done
done

# Annotation depends on the netlists and SPEFs only, so one session stands for all.
first=""
for results in "${finished[@]}"; do
  if grep -q '^annotation' "$results"; then
    first=$results
    break
  fi
done
[ -z "$first" ] && [ ${#finished[@]} -gt 0 ] && fails+=("the annotation report is missing")
echo
printf "%-8s %-9s %8s %12s %8s %10s %10s\n" level module drivers unannotated partial "whole (%)" "own (%)"
if [ -n "$first" ]; then
  cells=$(field "$first" cells "" 2)
  levels=$(awk '$1 == "annotation" { print $2 }' "$first")
  [ -z "$levels" ] && fails+=("the annotation report is missing")
  for level in $levels; do
    read -r _ _ whole own total missing part <<<"$(awk -v level="$level" '$1 == "annotation" && $2 == level' "$first")"
    module=$(awk -v level="$level" '$1 == "instance" && $2 == level { print $3 }' "$first")
    printf "%-8s %-9s %8s %12s %8s %10s %10s\n" "$level" "${module:-rsv_top}" "$total" "$missing" "$part" "$whole" "$own"
    if grep -q "^estimate $level " "$first"; then
      estimates+=("$level is timed without parasitics (no SPEF)")
    fi
  done
  echo "cells: ${cells:-unknown}"
fi

echo
printf "%-8s %-6s %-6s %12s %12s\n" level mode corner "setup (ps)" "hold (ps)"
for mode in $modes; do
  for corner in $corners; do
    results=$out/${mode}_$corner/results.txt
    [[ " ${finished[*]} " == *" $results "* ]] || continue
    levels=$(awk '$1 == "crossing" { print $2 }' "$results" | uniq)
    if [ -z "$levels" ]; then
      fails+=("$mode/$(label "$corner"): the partition-crossing report is missing")
    fi
    for level in $levels; do
      setup=$(awk -v level="$level" '$1 == "crossing" && $2 == level && $3 == "setup" { print $4 }' "$results")
      hold=$(awk -v level="$level" '$1 == "crossing" && $2 == level && $3 == "hold" { print $4 }' "$results")
      printf "%-8s %-6s %-6s %12s %12s\n" "$level" "$mode" "$(label "$corner")" "${setup:-missing}" "${hold:-missing}"
      [ -z "$setup" ] || [ -z "$hold" ] && fails+=("$mode/$(label "$corner"): crossing report of $level is missing")
    done
  done
done

echo
for mode in $modes; do
  for corner in $corners; do
    results=$out/${mode}_$corner/results.txt
    [[ " ${finished[*]} " == *" $results "* ]] || continue
    for check in setup hold; do
      awk -v check=$check -v name="$mode/$(label "$corner")" '
        $1 == "crossing" && $3 == check && $4 != "none" && (worst == "" || $4 + 0 < worst + 0) { worst = $4; from = $5; to = $6 }
        END { if (worst != "") printf "worst %s crossing in %s: %s ps, %s -> %s\n", check, name, worst, from, to }' "$results"
    done
  done
done

echo
[ ${#finished[@]} -gt 0 ] && awk '$1 == "note" { $1 = ""; print "NOTE" $0 }' "${finished[@]}" | sort -u
for message in "${notes[@]}"; do
  echo "NOTE $message"
done
for mode in $modes; do
  for corner in $corners; do
    results=$out/${mode}_$corner/results.txt
    [[ " ${finished[*]} " == *" $results "* ]] || continue
    reference=$(field "$results" reference "" 2)
    [ -n "$reference" ] && echo "NOTE $mode/$(label "$corner") port budgets count from $reference"
  done
done
echo "wall time: ${wall} s for $(echo $modes | wc -w) modes x $(echo $corners | wc -w) corners, $jobs sessions at a time, $threads threads each"
echo "reports: $out/MODE_CORNER/{setup,hold,crossing}.rpt, boundary pin slack in $out/MODE_CORNER/boundary.txt"
echo

for message in "${estimates[@]}"; do
  echo "ESTIMATE $message"
done
for message in "${fails[@]}"; do
  echo "FAIL $message"
done
if [ ${#fails[@]} -gt 0 ]; then
  echo "FLAT TIMING FAIL"
  exit 1
elif [ ${#estimates[@]} -gt 0 ]; then
  echo "FLAT TIMING ESTIMATE (not a pass)"
  exit 2
fi
echo "FLAT TIMING PASS"
