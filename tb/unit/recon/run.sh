#!/usr/bin/env bash
# Build and run the reconstruction unit bench
#
# Usage: tb/unit/recon/run.sh [--corrupt N] [--seed N] [--model]
#   --corrupt N  flips one expected level bit of MB N, to see the checker fail
#   --model      takes the blocks and expected results of the reference model's cases
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tb/unit/recon
build=$root/build/recon/bench
seed=1
corrupt=0
source=golden
while [[ $# -gt 0 ]]; do
  case $1 in
    --seed) seed=$2; shift 2 ;;
    --corrupt) corrupt=$2; shift 2 ;;
    --model) source=model; shift ;;
    *) echo "unknown option $1" >&2; exit 2 ;;
  esac
done
mkdir -p "$build"

# Write the vectors
if [[ $source == model ]]; then
  echo "run.sh: vectors of the reference model's cases"
  python3 "$here/model_vectors.py" --out "$build/vec"
else
  echo "run.sh: golden vectors, seed $seed"
  python3 "$here/recon_golden.py" --out "$build/vec" --seed "$seed" --corrupt "$corrupt"
fi

# Build the bench
echo "run.sh: building"
rtl=(venc_pkg.sv venc_clock_gate.sv venc_recon_params.sv venc_recon_fwd.sv venc_recon_quant_lane.sv
     venc_recon_quant.sv venc_recon_dc.sv venc_recon_dequant.sv venc_recon_inverse.sv venc_recon_pixel.sv
     venc_recon_bound.sv venc_recon_coef_writer.sv venc_recon_wb_writer.sv venc_recon.sv)
verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC --top-module venc_recon_tb \
  -Mdir "$build/obj" -o venc_recon_tb "$here/sky130_fd_sc_hd__sdlclkp_4.sv" \
  "${rtl[@]/#/$root/rtl/}" "$here/venc_recon_tb.sv" > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; echo "BENCH FAIL: build"; exit 1; }

# Run it
echo "run.sh: running"
cd "$root"
"$build/obj/venc_recon_tb" +vectors="$build/vec" +seed="$seed" | tee "$build/run.log"
grep -v '^- ' "$build/run.log" | tail -1 | grep -q "^BENCH PASS$"
