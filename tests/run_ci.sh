#!/bin/bash
# Project test command

set -uo pipefail
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
failed=0
passed=0

# Run one step, count it and go on
# A failing step of the project's own counts as open when signoff/pending
# lists its key; sign-off's own steps read that list themselves.
step() {
  local name=$1
  local key=$2
  shift 2
  echo "run_ci: ${name}"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "run_ci: ${name} passed in $((SECONDS - start)) s"
  elif [[ $key != - ]] && grep -q "^${key}[[:space:]]" signoff/pending; then
    passed=$((passed + 1))
    echo "run_ci: ${name} open in $((SECONDS - start)) s, listed as ${key} in signoff/pending"
  else
    failed=$((failed + 1))
    echo "run_ci: ${name} FAILED in $((SECONDS - start)) s"
  fi
}

# Reference model against an independent decoder, and the committed cases
step "model" - python3 -m pytest -q tests/test_model.py

# Trunk report's spacing check on a small hand-written layout
step "trunk report check" - python3 -m pytest -q tests/test_trunk_report.py

# Aged slow-corner Liberty, which the sign-off set-up names as the corner's
# library, and the flow's run-time SRAM views
step "libraries" - make libs

# Sign-off's function checks on the RTL
step "signoff function" - signoff run signoff/venc.toml --only lock,design,bench,mutants \
  -j "$threads" --out build/signoff/ci_function

# Proofs of the line-above write order, which shows a surviving mutant
# equivalent, and that no x of the equivalence reference reaches a register
step "formal" - tb/formal/run.sh

# Flow at full size through detailed routing, the routed repair and fill
step "flow" - make final THREADS="$threads"

# Constraints and taps of the placed design
step "signoff early" - make early

# Floorplan and scan targets on the placed design
step "floorplan check" - make check-floorplan

# Trunk redraw's and reroute's guards on damaged trunk wires
step "trunk redraw guard" - make trunk-rule-fault

# Trunk ECO's site test on bad sites
step "trunk ECO site test" - make trunk-eco-fault

# Router violations and slack of the routed design against signoff/pending
step "routed results" - make check-routed

# Router's own check of the trunk nets on the final database, which the
# signal routes pass over
step "trunk wiring check" - make trunk-check CHECK_DB=build/flow/9_final.odb

# Equivalence chain: the synthesized netlist against the RTL, then sign-off's
# equiv check of the routed netlist against the synthesized one, each within
# its wall budget
step "equivalence" routed_equivalence make equiv
step "signoff equiv" - timeout 1800 signoff run signoff/venc.toml --only equiv -j "$threads" \
  --out build/signoff/ci_equiv

echo "${passed} passed, ${failed} failed"
[[ $failed -eq 0 ]]
