#!/bin/bash
# Project test command

set -uo pipefail
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
failed=0
passed=0

# Run one step, count it and go on
step() {
  local name=$1
  shift
  echo "run_ci: ${name}"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "run_ci: ${name} passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    echo "run_ci: ${name} FAILED in $((SECONDS - start)) s"
  fi
}

# Reference model against an independent decoder, and the committed cases
step "model" python3 -m pytest -q tests/test_model.py

# Sign-off's function checks on the RTL
step "signoff function" signoff run signoff/venc.toml --only lock,design,bench,mutants \
  -j "$threads" --out build/signoff/ci_function

# Flow at full size through detailed routing and the routed repair
step "flow" make route THREADS="$threads"

# Constraints and taps of the placed design
step "signoff early" make early

# Floorplan and scan targets on the placed design
step "floorplan check" make check-floorplan

# Router violations and slack of the routed design against signoff/pending
step "routed results" make check-routed

# Routed netlist against the RTL
step "equivalence" make equiv

echo "${passed} passed, ${failed} failed"
[[ $failed -eq 0 ]]
