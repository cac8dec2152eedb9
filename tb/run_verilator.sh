#!/usr/bin/env bash
# Builds the testbench with Verilator and runs the chosen tests (default: every run of the sign-off list).
# Usage: tb/run_verilator.sh [PLUSARGS ...], e.g. tb/run_verilator.sh "+test=stalls +seed=5"
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/frp_tb_verilator}
jobs=${JOBS:-4}
period_ns=${PERIOD_NS:-6.45}

cd "$root"
mkdir -p "$build"

# RTL with the package first, the kit-cell models, the SRAM model, then the bench. The SRAM model is our own
# in place of the kit's, because it can hold a stuck cell for the MBIST test; its fault package goes first.
rtl=(rtl/frp_pkg.sv)
for file in rtl/*.sv; do
  [[ $file == rtl/frp_pkg.sv ]] || rtl+=("$file")
done
sources=("${rtl[@]}" tb/kit_cells.sv tb/sram_fault_pkg.sv tb/sram_model.sv)

verilator --cc --main --exe --timing --timescale 1ns/1ps --top-module frp_tb -o frp_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique -DFUNCTIONAL +define+FUNCTIONAL \
  --Mdir "$build/obj" "${sources[@]}" -f tb/frp_tb.f > "$build/verilate.log" 2>&1 \
  || { grep -m5 '%Error' "$build/verilate.log"; exit 1; }
make -s -C "$build/obj" -f Vfrp_tb.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$build/compile.log" 2>&1 \
  || { tail -20 "$build/compile.log"; exit 1; }

runs=("$@")
if [[ ${#runs[@]} -eq 0 ]]; then
  runs=("+test=workload" "+test=stalls +seed=1" "+test=stalls +seed=2" "+test=fullscale" "+test=framing"
        "+test=rotation" "+test=registers" "+test=resets" "+test=reset_all +seed=3 +verilator+rand+reset+2"
        "+test=tap" "+test=mbist")
fi

status=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log="$build/run.$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/frp_tb" +verilator+seed+1 $run +period_ns=$period_ns > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -v '^- ' "$log" | grep -v '^FIGURE ' | tail -1)
  if [[ $verdict == "BENCH PASS" ]] && ! grep -q 'BENCH FAIL\|^%Error\|^%Fatal' "$log"; then
    printf '%-50s PASS %6.1f s  %s\n' "$name" "$seconds" "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
  else
    reason=$(grep -m1 '^%Error\|^%Fatal\|BENCH FAIL' "$log" || echo "$verdict")
    printf '%-50s FAIL %6.1f s  %s\n' "$name" "$seconds" "$reason"
    status=1
  fi
done
exit $status
