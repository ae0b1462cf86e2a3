#!/usr/bin/env bash
# Formal checks of the RTL
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=build/formal
mkdir -p "$out"

# Run the proof, then the faulted copy, whose property must fail
failed=0
for task in prove bad; do
  log=$out/intra_writes_$task.log
  if sby -f -d "$out/intra_writes_$task" tb/formal/intra_writes.sby "$task" > "$log" 2>&1; then
    [[ $task == prove ]] && verdict="proved" || verdict="fails on the faulted copy, as it must"
  else
    verdict="NOT PASSED, see $log"
    failed=1
  fi
  echo "intra_writes $task: $verdict ($(grep -o 'DONE (.*)' "$log" | tail -1))"
done

# Write the equivalence reference of the RTL, and of a copy whose CAVLC
# level pick can reach 3, past the end of the three level codes
sources=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
fault=$out/x_reach_fault
rm -rf "$fault"
mkdir -p "$fault/rtl"
cp $sources "$fault/rtl/"
sed -i "s/(suffix_after_a == suffix_least) ? 2'd1 : 2'd2;/(suffix_after_a == suffix_least) ? 2'd1 : 2'd3;/" "$fault/rtl/venc_cavlc_block.sv"
fault_sources=$(for source in $sources; do printf '%s ' "$fault/rtl/$(basename "$source")"; done)
if ! grep -q "2'd1 : 2'd3;" "$fault/rtl/venc_cavlc_block.sv"; then
  echo "x_reach: the fault was not put into the copy"
  failed=1
elif ! make -s equiv-reference > "$out/x_reach_reference.log" 2>&1 \
  || ! make -s equiv-reference REFERENCE="$fault/venc.v" REFERENCE_SOURCES="$fault_sources" > "$fault/reference.log" 2>&1; then
  echo "x_reach: a reference was not written, see $out/x_reach_reference.log and $fault/reference.log"
  failed=1
else
  # Check both; the copy must fail
  if tb/formal/x_reach.sh build/equiv/reference/venc.v "$out/x_reach"; then
    echo "x_reach prove: proved"
  else
    echo "x_reach prove: NOT PASSED"
    failed=1
  fi
  status=0
  tb/formal/x_reach.sh "$fault/venc.v" "$fault/check" || status=$?
  if [[ $status -eq 1 ]]; then
    echo "x_reach bad: fails on the faulted copy, as it must"
  else
    echo "x_reach bad: NOT FAILED as it must (exit $status)"
    failed=1
  fi
fi

# Check where the resets reach, on the RTL and on a copy whose core_in_reset
# comes from a reset synchronizer, which asserts it asynchronously
reset_fault=$out/reset_reach_fault
rm -rf "$reset_fault"
mkdir -p "$reset_fault/rtl"
cp $sources "$reset_fault/rtl/"
sed -i -e "s/\.rst_n (1'b1),/.rst_n (rst_n),/" -e "s/\.d     (rst_n),/.d     (1'b1),/" "$reset_fault/rtl/venc_host.sv"
reset_sources=$(for source in $sources; do printf '%s ' "$reset_fault/rtl/$(basename "$source")"; done)
if ! grep -q "\.d     (1'b1)," "$reset_fault/rtl/venc_host.sv"; then
  echo "reset_reach: the fault was not put into the copy"
  failed=1
elif [[ ! -s build/equiv/reference/venc.v ]] \
  || ! make -s equiv-reference REFERENCE="$reset_fault/venc.v" REFERENCE_SOURCES="$reset_sources" > "$reset_fault/reference.log" 2>&1; then
  echo "reset_reach: a reference was not written, see $out/x_reach_reference.log and $reset_fault/reference.log"
  failed=1
else
  if tb/formal/reset_reach.sh build/equiv/reference/venc.v "$out/reset_reach"; then
    echo "reset_reach prove: passed"
  else
    echo "reset_reach prove: NOT PASSED"
    failed=1
  fi
  status=0
  tb/formal/reset_reach.sh "$reset_fault/venc.v" "$reset_fault/check" || status=$?
  if [[ $status -eq 1 ]]; then
    echo "reset_reach bad: fails on the faulted copy, as it must"
  else
    echo "reset_reach bad: NOT FAILED as it must (exit $status)"
    failed=1
  fi
fi
[[ $failed -eq 0 ]]
