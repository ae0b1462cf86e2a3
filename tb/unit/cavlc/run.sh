#!/usr/bin/env bash
# Build and run the CAVLC unit bench against the Python golden
#
# Usage: tb/unit/cavlc/run.sh [CASE ...]   (default: every case)
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tb/unit/cavlc
build=$root/build/cavlc/bench
mkdir -p "$build"
cd "$root"

# Cases: name, stimulus options, bench plusargs
declare -A stimulus plusargs
stimulus[i4]="--profile i4 --width 5 --height 4 --slice-rows 2 --frames 1 --seed 11"
plusargs[i4]=""
stimulus[mixed]="--profile mixed --width 5 --height 4 --slice-rows 2 --frames 4 --seed 12"
plusargs[mixed]=""
stimulus[full]="--profile full --width 4 --height 4 --slice-rows 4 --frames 2 --seed 13"
plusargs[full]=""
stimulus[stalls]="--profile mixed --width 6 --height 5 --slice-rows 3 --frames 3 --seed 14"
plusargs[stalls]="+ready=55 +grant=40 +valid=70 +scribble=1 +seed=14"
stimulus[column]="--profile mixed --width 1 --height 16 --slice-rows 3 --frames 3 --seed 15"
plusargs[column]="+grant=30 +scribble=1 +seed=15"
stimulus[wide]="--profile mixed --width 120 --height 2 --slice-rows 1 --frames 2 --seed 16"
plusargs[wide]="+ready=80 +seed=16"
stimulus[wrong]="--profile mixed --width 5 --height 4 --slice-rows 2 --frames 2 --seed 12 --flip-bit 3000"
plusargs[wrong]=""
# Cases of the reference model: its trace and stream give the levels and the expected bits
model_cases=(small pcm qp0 refresh rowqp minframe workload)
for name in "${model_cases[@]}"; do
  plusargs[model_$name]="+ready=70 +grant=60 +seed=3"
done
order=(tables tables_wrong i4 mixed full stalls column wide wrong)
for name in "${model_cases[@]}"; do
  order+=("model_$name")
done
if [[ $# -gt 0 ]]; then
  order=("$@")
fi

# Build the bench
rtl=(venc_pkg.sv venc_clock_gate.sv venc_cavlc_coeff_token.sv venc_cavlc_total_zeros.sv
     venc_cavlc_run_before.sv venc_cavlc_level.sv venc_cavlc_fill.sv venc_cavlc_block.sv
     venc_cavlc_context.sv venc_cavlc_header.sv venc_cavlc_packer.sv venc_cavlc.sv)
files=("$here/sky130_fd_sc_hd__sdlclkp_4.sv")
for f in "${rtl[@]}"; do
  files+=("$root/rtl/$f")
done
files+=("$here/venc_cavlc_tb.sv")
echo "run.sh: building the benches"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module venc_cavlc_tb \
  -Mdir "$build/obj" "${files[@]}" > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }
tables=("$root/rtl/venc_cavlc_coeff_token.sv" "$root/rtl/venc_cavlc_total_zeros.sv"
        "$root/rtl/venc_cavlc_run_before.sv" "$root/rtl/venc_cavlc_level.sv" "$here/venc_cavlc_tables_tb.sv")
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module venc_cavlc_tables_tb \
  -Mdir "$build/obj_tables" "${tables[@]}" > "$build/build_tables.log" 2>&1 || { tail -20 "$build/build_tables.log"; exit 1; }

# Run each case; the cases "wrong" and "tables_wrong" have one inverted expected bit and must fail
failed=0
for name in "${order[@]}"; do
  echo "run.sh: case $name"
  if [[ $name == tables* ]]; then
    flip=-1
    [[ $name == tables_wrong ]] && flip=777
    python3 "$here/gen_tables.py" --flip $flip -o "$build/$name.hex"
    "$build/obj_tables/Vvenc_cavlc_tables_tb" +tables="$build/$name.hex" > "$build/$name.log" 2>&1 || true
  elif [[ $name == model_* ]]; then
    case_name=${name#model_}
    python3 -m model trace "$case_name" --out "$build/model" > /dev/null
    python3 -m model stream "$case_name" --out "$build/model" > /dev/null
    if ! python3 "$here/model_stimulus.py" --case "$case_name" --dir "$build/model" -o "$build/$name.hex"; then
      echo "run.sh: case $name: the golden differs from the model"
      failed=1
    fi
  else
    # shellcheck disable=SC2086
    python3 "$here/gen_stimulus.py" ${stimulus[$name]} -o "$build/$name.hex"
  fi
  if [[ $name != tables* ]]; then
    # shellcheck disable=SC2086
    "$build/obj/Vvenc_cavlc_tb" +stim="$build/$name.hex" ${plusargs[$name]} > "$build/$name.log" 2>&1 || true
  fi
  grep -E "^(venc_cavlc_|ERROR|BENCH)" "$build/$name.log" | grep -v "MBs checked" | head -8
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$build/$name.log" | tail -1 || true)
  if [[ $name == wrong || $name == tables_wrong ]]; then
    if [[ $verdict == "BENCH FAIL"* ]]; then
      echo "run.sh: case $name failed, as it must"
    else
      echo "run.sh: case $name did not fail on a wrong golden"
      failed=1
    fi
  elif [[ $verdict != "BENCH PASS" ]]; then
    echo "run.sh: case $name FAILED"
    failed=1
  fi
done

if [[ $failed -ne 0 ]]; then
  echo "run.sh: FAIL"
  exit 1
fi
echo "run.sh: PASS"
