#!/usr/bin/env bash
# X reach check of the equivalence reference
# Usage: x_reach.sh REFERENCE WORK_DIR
# Exit 0 when no x reaches a register, an output or a macro or clock gate pin,
# 1 when one does, 2 when the check could not run.
set -uo pipefail

formal=$(cd "$(dirname "$0")" && pwd)
reference=$1
work=$2
rm -rf "$work"
mkdir -p "$work"
[[ -s $reference && -s $reference.libs ]] || { echo "x_reach: no reference $reference with its .libs"; exit 2; }
mapfile -t libraries < "$reference.libs"

# Read the reference and turn the macros and clock gates into ports
echo "x_reach: reading $reference"
yosys -q -l "$work/read.log" -p "read_verilog -icells $reference; read_liberty -lib ${libraries[*]}; hierarchy -check -top venc; expose -evert t:sky130_*; write_json $work/exposed.json" > /dev/null \
  || { tail -5 "$work/read.log"; echo "x_reach: FAIL (reference not read)"; exit 2; }

# Cut the registers and probe every register input and output
python3 "$formal/x_reach.py" cut "$work/exposed.json" "$work/probed.json" "$work/labels.txt"
case $? in
  0) ;;
  1) echo "x_reach: FAIL (an x is tied to a probed bit, or state that cannot be cut)"; exit 1 ;;
  *) exit 2 ;;
esac

# Look for any register state and inputs, all defined, that make the probe x
echo "x_reach: solving"
yosys -q -l "$work/sat.log" -p "read_json $work/probed.json; hierarchy -top venc; sat -set-def-inputs -set-any-undef probe -show probed -dump_vcd $work/model.vcd -timeout 1200 venc" > /dev/null 2>&1
if grep -q "SAT solving finished - no model found" "$work/sat.log"; then
  echo "x_reach: PASS (no x of the reference reaches a register, an output or a macro or clock gate pin, in any state)"
  exit 0
fi
if grep -q "SAT solving finished - model found" "$work/sat.log"; then
  python3 "$formal/x_reach.py" explain "$work/model.vcd" "$work/labels.txt"
  echo "x_reach: FAIL (an x reaches a probed bit; see $work/sat.log)"
  exit 1
fi
grep -h -i "timeout\|error" "$work/sat.log" | head -3
echo "x_reach: FAIL (no answer; see $work/sat.log)"
exit 2
