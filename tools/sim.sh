#!/usr/bin/env bash
# Runs the testbench in Poppy, in four states, one run per plusargs entry (default: the sign-off list).
# Usage: tools/sim.sh [PLUSARGS ...], e.g. tools/sim.sh "+test=tap"
# POPPY_START=random starts the design from a drawn two-state state in every run, as sign-off's gate-level
# runs do; the default leaves it unknown (X) until the resets act.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/frp_tb_poppy}
period_ns=${PERIOD_NS:-6.45}

cd "$root"
mkdir -p "$build"

# RTL with the package first, the kit-cell models, the SRAM model, then the bench. The SRAM model is our own
# in place of the kit's, because it can hold a stuck cell for the MBIST test; its fault package goes first.
{
  echo "+define+FUNCTIONAL"
  echo "rtl/frp_pkg.sv"
  for file in rtl/*.sv; do
    [[ $file == rtl/frp_pkg.sv ]] || echo "$file"
  done
  echo "tb/kit_cells.sv"
  echo "tb/sram_fault_pkg.sv"
  echo "tb/sram_model.sv"
  echo "-f tb/frp_tb.f"
} > "$build/files.f"

runs=("$@")
if [[ ${#runs[@]} -eq 0 ]]; then
  mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
fi

status=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log="$build/run.$name.log"
  # the random start of reset_all: the design's state is drawn, not zero
  extra=()
  if [[ $run == *test=reset_all* || ${POPPY_START:-x} == random ]]; then
    extra=(--two-state=random:3 --two-state-module frp_top)
  fi
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  code=0
  poppy sim -f "$build/files.f" --top frp_tb --timescale 1ns/1ps --seed 1 "${extra[@]}" \
    $run +period_ns=$period_ns > "$log" 2>&1 || code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -v '^FIGURE ' "$log" | grep -v '^\s*$' | tail -1)
  # an assertion or $error in the design fails the run as well
  if [[ $code -eq 0 && $verdict == "BENCH PASS" ]] && ! grep -q 'BENCH FAIL' "$log"; then
    printf '%-40s PASS %6.1f s  %s\n' "$name" "$seconds" "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
  else
    reason=$(grep -m1 'ProcAssertFail\|BENCH FAIL' "$log" || echo "$verdict")
    printf '%-40s FAIL %6.1f s  %s\n' "$name" "$seconds" "$reason"
    status=1
  fi
done
exit $status
