#!/usr/bin/env bash
# Build and run the intra unit bench on the reference model's cases
#
# Usage: tb/unit/intra/run.sh [--lanes N] [--ready PERCENT] [--seed N] [--recon] [--slow] [CASE ...]
#   --recon  runs the reconstruction unit itself instead of the bench's stand-in
#   --slow   makes the arbiter, the row QP and the stage 3 releases slow, so that the unit waits on them
#   Without a case name every model case and the narrow frames narrow1 and narrow2 run.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tb/unit/intra
lanes=9
ready=80
seed=1
names=()
recon=0
slow=""
while [[ $# -gt 0 ]]; do
  case $1 in
    --lanes) lanes=$2; shift 2 ;;
    --ready) ready=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --recon) recon=1; shift ;;
    --slow) slow="+grant=15 +qp_wait=40 +release=500"; shift ;;
    -*) echo "unknown option $1" >&2; exit 2 ;;
    *) names+=("$1"); shift ;;
  esac
done
[[ ${#names[@]} -gt 0 ]] || names=(small pcm refresh minframe qp0 rowqp narrow1 narrow2 workload)
build=$root/build/intra/bench_l${lanes}_r$recon
mkdir -p "$build"

# Build the bench
echo "run.sh: building with LANES $lanes"
rtl=(venc_pkg.sv venc_clock_gate.sv venc_satd_lane.sv venc_intra_pred4.sv venc_intra_setup.sv
     venc_intra_predside.sv venc_intra_pairbuf.sv venc_intra.sv)
if [[ $recon -eq 1 ]]; then
  rtl+=(venc_recon_params.sv venc_recon_fwd.sv venc_recon_quant_lane.sv venc_recon_quant.sv venc_recon_dc.sv
        venc_recon_dequant.sv venc_recon_inverse.sv venc_recon_pixel.sv venc_recon_bound.sv
        venc_recon_coef_writer.sv venc_recon_wb_writer.sv venc_recon.sv)
fi
python3 "$root/tb/kit_models.py" "$root/rtl/venc_clock_gate.sv" > "$build/cells.v"
verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC --top-module venc_intra_tb \
  -GLANES="$lanes" -GREAL_RECON="$recon" -Mdir "$build/obj" -o venc_intra_tb "$build/cells.v" \
  "${rtl[@]/#/$root/rtl/}" "$here/venc_intra_tb.sv" > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; echo "BENCH FAIL: build"; exit 1; }

# Run every case
cd "$root"
status=0
for name in "${names[@]}"; do
  echo "run.sh: case $name"
  python3 "$here/intra_vectors.py" "$name" --out "$build/vec/$name"
  "$build/obj/venc_intra_tb" +vectors="$build/vec/$name" +seed="$seed" +ready="$ready" $slow \
    | tee "$build/$name.log"
  grep "^BENCH " "$build/$name.log" | tail -1 | grep -q "^BENCH PASS$" || status=1
done
if [[ $status -eq 0 ]]; then
  echo "run.sh: every case passed"
else
  echo "run.sh: a case failed"
fi
exit $status
