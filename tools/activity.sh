#!/usr/bin/env bash
# Runs a bench again in Poppy to write the activity of its steady window as SAIF, with the window taken from
# the FIGURE steady_start_ns and steady_end_ns lines of an earlier, passing run of the same bench.
# Usage: tools/activity.sh LOG OUT.saif SCOPE BUILD_DIR TOP FILE.. [+PLUSARG..]
# SCOPE is the instance whose nets are written, such as frp_tb.dut.
set -uo pipefail

passed_log=$1
saif=$2
scope=$3
build=$4
top=$5
shift 5

start_ns=$(sed -n 's/^FIGURE steady_start_ns //p' "$passed_log" | tail -1)
end_ns=$(sed -n 's/^FIGURE steady_end_ns //p' "$passed_log" | tail -1)
if [[ -z $start_ns || -z $end_ns ]]; then
  echo "activity: $passed_log prints no steady window" >&2
  exit 1
fi

mkdir -p "$build"
log="$build/activity.log"
files=()
plusargs=()
for item in "$@"; do
  if [[ $item == +* ]]; then
    plusargs+=("$item")
  else
    files+=("$item")
  fi
done
printf '%s\n' "${files[@]}" > "$build/activity.f"

# The run stops at the window's end, so the file holds the window alone. Times are in ticks of 1 ps.
from_ps=$(awk -v t="$start_ns" 'BEGIN { printf "%.0f", t * 1000 }')
to_ps=$(awk -v t="$end_ns" 'BEGIN { printf "%.0f", t * 1000 }')
rm -f "$saif"
start=$(date +%s.%N)
code=0
timeout 900 poppy sim -f "$build/activity.f" --top "$top" --timescale 1ns/1ps -nospecify --seed 1 \
  --threads "${SIM_THREADS:-4}" --build-threads "${SIM_THREADS:-4}" "${plusargs[@]}" \
  --activity "$saif" --activity-scope "$scope" --activity-from "$from_ps" -timeout "$to_ps" \
  --status "$build/activity.status" --status-ended > "$log" 2>&1 || code=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)

# Poppy exits 1 when the time limit ends the run, and its status file then gives the time of the last event,
# which the window's printed end (to 0.1 ns) may pass by a fraction of a nanosecond
ended=$(sed -n 2p "$build/activity.status" 2>/dev/null)
reached=$(awk -v line="$ended" -v end="$to_ps" 'BEGIN { split(line, word, " ");
  print (word[1] == "timeout" && word[2] <= end && end - word[2] < 1000) ? "yes" : "no" }')
if [[ $code -ne 1 || $reached != yes || ! -s $saif ]] || grep -q 'BENCH FAIL\|\] ERROR ' "$log"; then
  echo "activity: Poppy run did not reach the window's end cleanly (exit $code, ended: $ended), log $log" >&2
  grep -m3 'BENCH FAIL\|\] ERROR \|rror' "$log" >&2
  exit 1
fi
printf 'activity: %s, %s to %s ns, Poppy, %.0f s, log %s\n' "$saif" "$start_ns" "$end_ns" "$seconds" "$log"
