#!/usr/bin/env bash
# Four-state check of the control outputs after reset
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/tb/xcheck
mkdir -p "$build"
cd "$root"

# Take the RTL list from design.json unless DESIGN_FILES gives one
if [[ -n "${DESIGN_FILES:-}" ]]; then
  read -r -a design <<< "$DESIGN_FILES"
else
  mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
fi
python3 tb/kit_models.py "${design[@]}" > "$build/models.sv"

# Compile and run in four states; the bench ends with XCHECK PASS or an error
echo "xcheck: simulating ${#design[@]} design files in four states"
status=0
poppy sim --top venc_xcheck_tb --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= --threads 2 --cache "$build/cache" \
  -Irtl -Itb "$build/models.sv" "${design[@]}" tb/xcheck/venc_xcheck_tb.sv "+cycles=${XCHECK_CYCLES:-20000}" \
  > "$build/xcheck.log" 2>&1 || status=$?
grep -e '^xcheck:' -e 'XCHECK' "$build/xcheck.log" || true
if [[ $status -ne 0 ]] || ! grep -q '^XCHECK PASS' "$build/xcheck.log"; then
  grep -m 5 -i -e error -e unknown "$build/xcheck.log" || tail -5 "$build/xcheck.log"
  echo "xcheck: FAIL (exit $status); see $build/xcheck.log"
  exit 1
fi
echo "xcheck: PASS"
