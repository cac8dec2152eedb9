#!/usr/bin/env bash
# Runs one bench on the final netlists in Poppy, in four states from X, with the kit's cell models and no timing.
# Usage: tools/netsim.sh NAME BUILD_DIR REPORT TOP FILE.. [+PLUSARG..]
# Lines that the bench prints as "REPORT ..." are added to REPORT, which then ends with "NAME: PASS" or "NAME: FAIL".
set -uo pipefail

name=$1
build=$2
report=$3
top=$4
shift 4

mkdir -p "$build"
log="$build/$name.log"
files=()
plusargs=()
for item in "$@"; do
  if [[ $item == +* ]]; then
    plusargs+=("$item")
  else
    files+=("$item")
  fi
done
printf '%s\n' "${files[@]}" > "$build/$name.f"

# The kit's models have no delays. Poppy samples every flop before a clock tree's buffers have settled, as
# hardware with zero skew would, so no delay on Q is needed; Icarus takes the new value behind a tree.
start=$(date +%s.%N)
code=0
timeout 900 poppy sim -f "$build/$name.f" --top "$top" --timescale 1ns/1ps -nospecify --seed 1 \
  --threads "${SIM_THREADS:-4}" --build-threads "${SIM_THREADS:-4}" "${plusargs[@]}" > "$log" 2>&1 || code=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)

sed -n 's/^REPORT //p; /\] ERROR /p' "$log" >> "$report"
verdict=$(grep -v '^REPORT \|^FIGURE \|^\s*$' "$log" | tail -1)
if [[ $code -eq 0 && $verdict == "BENCH PASS" ]] && ! grep -q 'BENCH FAIL' "$log"; then
  printf 'simulation: Poppy, %.0f s, log %s\n%s: PASS\n' "$seconds" "$log" "$name" >> "$report"
  tail -1 "$report"
  exit 0
fi
reason=$(grep -i -m1 'BENCH FAIL\|error' "$log" || echo "exit $code, last line: $verdict")
printf 'simulation: Poppy, %.0f s, log %s\n%s\n%s: FAIL\n' "$seconds" "$log" "$reason" "$name" >> "$report"
tail -3 "$report"
exit 1
