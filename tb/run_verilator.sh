#!/usr/bin/env bash
# Builds a testbench with Verilator and runs it once for each plusargs entry (default: its sign-off runs)
# Usage: tb/run_verilator.sh [-l LEVEL] [-t TOP] [-f FILE ...] [PLUSARGS ...], for example
# tb/run_verilator.sh "+test=stalls +seed=5 +idcode_version=3 +id_revision=0200" or
# tb/run_verilator.sh -l frp_partition -t partition_tb. A run of frp_tb fails without the identity plusargs.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
level=frp_top
top=
files=()
while getopts "l:t:f:" option; do
  case $option in
    l) level=$OPTARG ;;
    t) top=$OPTARG ;;
    f) files+=("$OPTARG") ;;
    *) echo "usage: $0 [-l LEVEL] [-t TOP] [-f FILE ...] [PLUSARGS ...]" >&2; exit 2 ;;
  esac
done
shift $((OPTIND - 1))

cd "$root"

# Sources and runs from signoff/LEVEL.toml and its design file. The files of -f replace the bench's, and a
# name ending in .f is read as a list, one file a line.
bench=$(python3 - "$level" "$top" "${files[@]}" <<'EOF'
import json, sys, tomllib

level, top, files = sys.argv[1], sys.argv[2], sys.argv[3:]
config = tomllib.load(open(f"signoff/{level}.toml", "rb"))
design = json.load(open(config["design"]))
benches = [design["bench"]] + config.get("extra_bench", [])
if not top:
    top = design["bench"]["top"]
chosen = next((bench for bench in benches if bench["top"] == top), None)
if chosen is None and not files:
    sys.exit(f"{top} is no bench of {level}; give its files with -f")
chosen = chosen or {"top": top, "plusargs": []}

bench_files = []
for name in files or chosen["files"]:
    if name.endswith(".f"):
        bench_files += [line.strip() for line in open(name) if line.strip() and not line.startswith("//")]
    else:
        bench_files.append(name)

# RTL with its package first, the kit-cell models, the macro models, then the bench
sources = list(design["files"]) + ["tb/kit_cells.sv"]
for macro in config.get("macro", []):
    sources += macro.get("model", [])
sources += bench_files
seen = set()
print("top", top)
print("timescale", chosen.get("timescale", "1ns/1ps"))
print("period", design["clocks"][0]["period_ns"])
for name in sources:
    if name not in seen:
        seen.add(name)
        print("file", name)
for run in chosen["plusargs"]:
    print("run", run)
EOF
)
top=$(sed -n 's/^top //p' <<< "$bench")
timescale=$(sed -n 's/^timescale //p' <<< "$bench")
mapfile -t sources < <(sed -n 's/^file //p' <<< "$bench")
mapfile -t default_runs < <(sed -n 's/^run //p' <<< "$bench")

build=${BUILD_DIR:-$root/build/${top}_verilator}
jobs=${JOBS:-4}
period_ns=${PERIOD_NS:-$(sed -n 's/^period //p' <<< "$bench")}
mkdir -p "$build"

verilator --cc --main --exe --timing --timescale "$timescale" --top-module "$top" -o "$top" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique -DFUNCTIONAL +define+FUNCTIONAL \
  --Mdir "$build/obj" "${sources[@]}" > "$build/verilate.log" 2>&1 \
  || { grep -m5 '%Error' "$build/verilate.log"; exit 1; }
make -s -C "$build/obj" -f "V$top.mk" -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$build/compile.log" 2>&1 \
  || { tail -20 "$build/compile.log"; exit 1; }

runs=("$@")
if [[ ${#runs[@]} -eq 0 ]]; then
  runs=("${default_runs[@]}")
fi
if [[ ${#runs[@]} -eq 0 ]]; then
  echo "$top has no sign-off runs; give its plusargs" >&2
  exit 2
fi

status=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log="$build/run.$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/$top" +verilator+seed+1 $run +period_ns=$period_ns > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -v '^- ' "$log" | grep -v '^FIGURE ' | tail -1)
  if [[ $verdict == "BENCH PASS" ]] && ! grep -q 'BENCH FAIL\|^%Error\|^%Fatal' "$log"; then
    printf '%-50s PASS %6.1f s  %s\n' "$name" "$seconds" "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
  else
    reason=$(grep -m1 '^%Error\|^%Fatal\|BENCH FAIL\|ERROR' "$log" || echo "$verdict")
    printf '%-50s FAIL %6.1f s  %s\n' "$name" "$seconds" "$reason"
    status=1
  fi
done
exit $status
