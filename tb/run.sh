#!/usr/bin/env bash
# Top-level testbench runs
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
# LANES=N builds the block at N SATD lanes instead of its default, and BENCH_EXTRA adds bench
# files (such as the schedule monitor) under the build name BENCH_BUILD
lanes=${LANES:-}
build=$root/build/tb/${BENCH_BUILD:-bench}${lanes:+_l$lanes}
mkdir -p "$build"
cd "$root"

period_ns=9.615
jobs=2
runs_default=("test=workload" "test=stalls seed=1" "test=ahb" "test=thru" "test=reset_core"
              "test=reset_host" "test=reset_both" "test=pcm" "test=qp0" "test=refresh"
              "test=minframe" "test=worstmb")

# Collect the RTL and bench files
if [[ -n "${DESIGN_FILES:-}" ]]; then
  read -r -a design <<< "$DESIGN_FILES"
elif [[ -f design.json ]]; then
  mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
else
  design=(rtl/venc_pkg.sv $(ls rtl/*.sv | grep -v venc_pkg.sv))
fi
bench=(tb/venc_tb_ahb_master.sv tb/venc_tb_stream_sink.sv tb/venc_tb.sv ${BENCH_EXTRA:-})

# Write models of the SRAM macros and kit cells that the RTL uses, as the sign-off build does
models=$build/models.sv
python3 tb/kit_models.py "${design[@]}" > "$models"

# Build as the sign-off bench check does
echo "run.sh: building the bench from ${#design[@]} design files${lanes:+ at LANES $lanes}"
start=$(date +%s.%N)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --Mdir "$build/obj" --prefix Vbench --top-module venc_tb -o bench -j "$jobs" \
  ${lanes:+-DLANES=$lanes} -CFLAGS -O1 -Itb -Irtl -I. "$models" "${design[@]}" "${bench[@]}" > "$build/build.log" 2>&1 || {
    grep -m 5 '%Error' "$build/build.log" || tail -20 "$build/build.log"
    echo "run.sh: the bench does not build; see $build/build.log"
    exit 1
  }
printf "run.sh: built in %.1f s\n" "$(echo "$(date +%s.%N) - $start" | bc)"

# Run each one from the project root with the clock period last
#
# Each argument is one run's plusargs without their plus signs ("test=stalls seed=3"); with none, every
# run is made. DESIGN_FILES replaces the RTL file list and RUN_FROM the folder that the runs start in.
if [[ $# -gt 0 ]]; then runs=("$@"); else runs=("${runs_default[@]}"); fi
cd "${RUN_FROM:-$root}"
failed=0
total=0
for run in "${runs[@]}"; do
  name=${run// /,}
  log=$build/run.$name.log
  args=()
  for word in $run; do args+=("+$word"); done
  start=$(date +%s.%N)
  "$build/obj/bench" +verilator+seed+1 "${args[@]}" "+period_ns=$period_ns" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^\s*$' "$log" | tail -1)
  if [[ "$last" == "BENCH PASS" ]] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf "%-24s %s %6.1f s  %s\n" "$name" "$verdict" "$seconds" "$(grep -m1 'BENCH FAIL' "$log" || true)"
  grep '^FIGURE' "$log" | sed 's/^/    /' || true
done
printf "run.sh: %d passed, %d failed, %.1f s in all\n" $(( ${#runs[@]} - failed )) "$failed" "$total"
[[ $failed -eq 0 ]]
