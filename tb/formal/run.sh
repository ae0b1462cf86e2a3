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
[[ $failed -eq 0 ]]
