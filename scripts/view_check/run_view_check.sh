#!/usr/bin/env bash
# Boundary slack through the partitions' and the engine's Liberty views against flat timing
# usage: run_view_check.sh --top NETLIST SPEF --partition MODULE NETLIST SPEF ... --views DIR --engine-views DIR
#        [--flat DIR] [--modes "func shift"] [--corners "slow fast"] [--out DIR] [--summary FILE] [--jobs 2] [--threads 4]
set -u

here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../.." && pwd)
sdc=$project/constraints/rsv_top.sdc
top=()
partitions=()
views=""
engine_views=""
modes="func shift"
corners="slow fast"
out=$project/build/view_check/run
flat=""
summary=""
jobs=2
threads=4

while [ $# -gt 0 ]; do
  case $1 in
    --top) top=("$2" "$3"); shift 3 ;;
    --partition) partitions+=("$2" "$3" "$4"); shift 4 ;;
    --views) views=$2; shift 2 ;;
    --engine-views) engine_views=$2; shift 2 ;;
    --flat) flat=$2; shift 2 ;;
    --modes) modes=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --summary) summary=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    *) echo "FAIL unknown argument $1"; echo "VIEW CHECK FAIL"; exit 1 ;;
  esac
done

stop() {
  echo "FAIL $1"
  echo "VIEW CHECK FAIL"
  exit 1
}

[ ${#top[@]} -eq 2 ] && [ ${#partitions[@]} -gt 0 ] || stop "--top and at least one --partition are needed"
[ -n "$views" ] && [ -n "$engine_views" ] || stop "--views and --engine-views are needed"
[ "$jobs" -gt 2 ] && jobs=2
[ "$threads" -gt 4 ] && threads=4
flat=${flat:-$out/flat}
inputs=("${top[@]}" "$sdc")
for ((index = 0; index < ${#partitions[@]}; index += 3)); do
  inputs+=("${partitions[index + 1]}" "${partitions[index + 2]}")
done
for corner in $corners; do
  inputs+=("$engine_views/rsv_top_$corner.lib")
  for ((index = 0; index < ${#partitions[@]}; index += 3)); do
    inputs+=("$views/${partitions[index]}_$corner.lib")
  done
done
for file in "${inputs[@]}"; do
  [ -s "$file" ] || stop "input $file is missing or empty"
done
command -v sta >/dev/null || stop "sta is not on PATH"

# flat sessions
# A flat run in the folder is reused when every session of it finished on
# these netlists, SPEFs and SDC after they were last written. Otherwise flat
# timing is run there first. Its own verdict is not this check's, but its
# boundary files must be complete.
flat_usable() {
  local mode corner session run
  for mode in $modes; do
    for corner in $corners; do
      session=$flat/${mode}_$corner
      [ -f "$session/results.txt" ] && [ -f "$session/boundary.txt" ] || return 1
      grep -q '^done' "$session/results.txt" && grep -q '^done' "$session/boundary.txt" || return 1
      grep -q '^crpr off$' "$session/boundary.txt" || return 1
      run=$(awk '$1 == "run" { print $2; exit }' "$session/results.txt")
      [ "$(awk '$1 == "run" { print $2; exit }' "$session/boundary.txt")" = "$run" ] || return 1
      for file in "${inputs[@]}"; do
        case $file in *.lib) continue ;; esac
        [ "$session/results.txt" -nt "$file" ] || return 1
      done
      [ "$(awk '$1 == "netlist" { print $2 }' "$session/results.txt" | sort)" = \
        "$(printf '%s\n' "${top[0]}" $(for ((i = 0; i < ${#partitions[@]}; i += 3)); do echo "${partitions[i + 1]}"; done) | sort)" ] \
        || return 1
      [ "$(awk '$1 == "spef" { print $3 }' "$session/results.txt" | sort -u)" = \
        "$(printf '%s\n' "${top[1]}" $(for ((i = 0; i < ${#partitions[@]}; i += 3)); do echo "${partitions[i + 2]}"; done) | sort -u)" ] \
        || return 1
      [ "$(awk '$1 == "sdc" { print $2 }' "$session/results.txt")" = "$sdc" ] || return 1
    done
  done
}

mkdir -p "$out" "$flat"
exec 9>"$out/.lock"
flock -n 9 || stop "another view check is using $out"
started=$(date +%s)
if ! flock -n "$flat/.lock" true; then
  stop "a flat-timing run is using $flat"
fi
flat_arguments=(--top "${top[@]}")
for ((index = 0; index < ${#partitions[@]}; index += 3)); do
  flat_arguments+=(--partition "${partitions[@]:index:3}")
done
if flat_usable; then
  echo "flat sessions of $flat reused"
else
  echo "flat timing runs in $flat first (log $out/flat.log)"
  bash "$project/scripts/flat_timing/run_flat_timing.sh" "${flat_arguments[@]}" --modes "$modes" --corners "$corners" \
    --sdc "$sdc" --out "$flat" --jobs "$jobs" --threads "$threads" >"$out/flat.log" 2>&1
  echo "flat timing ended with exit status $? ($(tail -n 1 "$out/flat.log"))"
  flat_usable || stop "flat timing left no complete boundary files of these inputs in $flat, see $out/flat.log"
fi
flat_seconds=$(( $(date +%s) - started ))

# view sessions
run_id=view-$$-$(date +%s%N)
sessions=$out/sessions
rm -rf "$sessions"
mkdir -p "$sessions"
running=0
for mode in $modes; do
  for corner in $corners; do
    view_partitions=""
    for ((index = 0; index < ${#partitions[@]}; index += 3)); do
      view_partitions="$view_partitions ${partitions[index]} $views/${partitions[index]}_$corner.lib"
    done
    reference=$(awk '$1 == "reference" { print $2, $3, $4 }' "$flat/${mode}_$corner/boundary.txt")
    for reading in top engine; do
      VIEW_MODE=$mode VIEW_CORNER=$corner VIEW_READING=$reading VIEW_RUN=$run_id VIEW_SDC=$sdc \
        VIEW_OUT=$sessions/${reading}_${mode}_$corner.txt VIEW_TOP="${top[*]}" VIEW_PARTITIONS="$view_partitions" \
        VIEW_ENGINE=$engine_views/rsv_top_$corner.lib VIEW_REFERENCE="${reference:-none}" \
        sta -no_init -no_splash -threads "$threads" -exit "$here/view_timing.tcl" \
        >"$sessions/${reading}_${mode}_$corner.log" 2>&1 &
      running=$((running + 1))
      if [ $running -ge "$jobs" ]; then
        wait -n
        running=$((running - 1))
      fi
    done
  done
done
wait

# comparison
compare_arguments=()
for mode in $modes; do
  for corner in $corners; do
    compare_arguments+=(--session "$mode" "$corner" "$flat/${mode}_$corner/boundary.txt" "$flat/${mode}_$corner/results.txt"
      "$sessions/top_${mode}_$corner.txt" "$sessions/engine_${mode}_$corner.txt")
  done
done
{
  echo "View check of rsv_top ($(date -u +%Y-%m-%dT%H:%MZ))"
  echo "top: ${top[*]}"
  echo "partition views: $views, engine views: $engine_views"
  echo "flat: $flat, run $(awk '$1 == "run" { print $2; exit }' "$flat/$(set -- $modes; echo "$1")_$(set -- $corners; echo "$1")/results.txt")"
  echo
  python3 "$here/compare.py" --run "$run_id" --pins "$out/pins.csv" --failing "$out/failing.txt" "${compare_arguments[@]}"
  status=$?
  echo "wall time: flat $flat_seconds s, views $(( $(date +%s) - started - flat_seconds )) s"
  echo "every compared pin: $out/pins.csv, failing pins: $out/failing.txt"
  exit $status
} | tee "$out/summary.txt"
status=${PIPESTATUS[0]}
grep -q '^VIEW CHECK \(PASS\|FAIL\)$' "$out/summary.txt" || { echo "FAIL the comparison gave no verdict"; status=1; }
if [ -n "$summary" ]; then
  mkdir -p "$(dirname "$summary")"
  cp "$out/summary.txt" "$summary"
fi
exit $status
