#!/usr/bin/env bash
# Equivalence check of a netlist against the RTL
# Usage: run.sh WORK_DIR NETLIST STAGES_DIR LIBERTY... -- RTL...
# Exit: the checker's own code (0 equal, 1 different, 2 no answer), 5 when the
# inputs could not be prepared.
set -euo pipefail

tools=$(cd "$(dirname "$0")" && pwd)
work=$1
netlist=$2
stages=$3
shift 3
libraries=()
while [[ $# -gt 0 && $1 != -- ]]; do
  libraries+=("$1")
  shift
done
shift
sources=("$@")
budget=${EQUIV_BUDGET_S:-1200}
threads=${EQUIV_THREADS:-8}
golden_x=${EQUIV_GOLDEN_X:-dont_care}
reset_cycles=${EQUIV_RESET_CYCLES:-4}
registers=${EQUIV_REGISTERS:-free}
constants=${EQUIV_CONSTANTS:-scan_en: 0}

# Resolve the real folders, since the checker refuses symbolic links
mkdir -p "$work"
work=$(realpath "$work")
netlist=$(realpath "$netlist")
stages=$(realpath "$stages")
inputs=$work/in
rm -rf "$inputs" "$work/report.json" "$work/eqcheck.log" "$work/difference.vcd"
mkdir -p "$inputs/lib"
echo "equiv: netlist $netlist, $(date -r "$netlist" '+%F %T'), sha256 $(sha256sum "$netlist" | cut -c1-12)"
echo "equiv: work folder $work"

# Copy the libraries below the work folder
liberty=()
lib_args=()
for library in "${libraries[@]}"; do
  cp "$(realpath "$library")" "$inputs/lib/"
  liberty+=("'in/lib/$(basename "$library")'")
  lib_args+=(--lib "$inputs/lib/$(basename "$library")")
done

# Write the reference without the scan ports
# The reference writer removes outputs only, so scan_in is turned into a wire
# by the same filter that the netlist passes.
echo "equiv: writing the reference from ${#sources[@]} sources"
"${SYNTH_TOOL:-gatesyn}" ref --top venc "${lib_args[@]}" --remove-port scan_out \
  --findings "$inputs/ref.findings" -o "$inputs/ref_ports.v" "${sources[@]}" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; echo "equiv: FAIL (reference not written)"; exit 5; }
python3 "$tools/ports.py" "$inputs/ref_ports.v" "$inputs/ref.v" --remove scan_in || exit 5
mv "$inputs/ref_ports.v.boxes" "$inputs/ref.v.boxes"
rm "$inputs/ref_ports.v"
grep -E '^(x|z|undriven|full_case|parallel_case|latch|stop) ' "$inputs/ref.findings" | sed 's/^/equiv: finding /' || true

# Copy the netlist without the scan ports and the cells that have no pins
# scan_in is tied low there, which the scan multiplexers cannot pass while
# scan_en is held at 0.
python3 "$tools/ports.py" "$netlist" "$inputs/net.v" --remove scan_in scan_out --drop-physical --tie-low || exit 5

# Copy the synthesis stages as hints, with the same ports as the reference
mkdir -p "$inputs/stages"
for stage in "$stages"/*.v; do
  python3 "$tools/ports.py" "$stage" "$inputs/stages/$(basename "$stage")" --remove scan_in scan_out > /dev/null || exit 5
done
echo "equiv: $(ls "$inputs/stages" | wc -l) synthesis stages as hints"

# Fill in the job, with any further keys separated by semicolons
liberty_list=$(IFS=,; echo "${liberty[*]}" | sed 's/,/, /g')
sed -e "s|@LIBERTY@|$liberty_list|" -e "s|@BUDGET@|$budget|" -e "s|@THREADS@|$threads|" \
  -e "s|@GOLDEN_X@|$golden_x|" -e "s|@RESET_CYCLES@|$reset_cycles|" -e "s|@CONSTANTS@|$constants|" \
  "$tools/job.yaml.in" > "$work/job.yaml"
if [[ $registers != free ]]; then
  echo "registers: $registers" >> "$work/job.yaml"
fi
if [[ -n ${EQUIV_JOB_EXTRA:-} ]]; then
  tr ';' '\n' <<< "$EQUIV_JOB_EXTRA" | sed 's/^ *//' >> "$work/job.yaml"
fi

# Run the check in the real work folder; only exit 0 passes
echo "equiv: checking with $threads threads, wall budget ${budget} s, registers $registers, golden x $golden_x"
cd "$work"
status=0
# Stop the checker five minutes past its own budget, should it overrun
/usr/bin/time -f "equiv: %e s wall, %M KiB peak memory" -o "$work/time.txt" \
  timeout $((budget + 300)) "${EQUIV_TOOL:-eqcheck}" --config job.yaml > "$work/eqcheck.out" 2>&1 || status=$?
cat "$work/time.txt"
grep -v -e 'ladder left out' -e 'search is at work' "$work/eqcheck.out" | tail -12 | cut -c1-400

# Summarize what stays open
if [[ -f "$work/report.json" ]]; then
  python3 - "$work/report.json" <<'SUMMARY'
import collections
import json
import sys

report = json.load(open(sys.argv[1]))
diagnosis = report.get("diagnosis") or {}
print(f"equiv: verdict {report.get('verdict')}, exit {report.get('exit_code')}: {report.get('why')}")
if diagnosis:
    print(f"equiv: {diagnosis.get('failing_found')} points differ in unproven states, {diagnosis.get('undecided')} undecided")
    failing = sorted({item["candidate"].split("[")[0].split("$")[0] for item in diagnosis.get("failing", [])})
    if failing:
        print("equiv: differing registers " + " ".join(failing))
    unmatched = collections.Counter(item["register"].split("[")[0] for item in diagnosis.get("unmatched", []))
    if unmatched:
        print("equiv: registers without partner " + " ".join(f"{name}x{count}" for name, count in unmatched.most_common()))
SUMMARY
fi
if [[ $status -ne 0 ]]; then
  echo "equiv: FAIL (exit $status); see $work/eqcheck.out"
  exit $status
fi

# Take exit 0 only with a report that says so
verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1])).get("verdict"))' "$work/report.json" 2>/dev/null || true)
if [[ $verdict != EQUIVALENT ]]; then
  echo "equiv: FAIL (exit 0 but the report says '${verdict:-nothing}')"
  exit 5
fi
echo "equiv: PASS"
