#!/usr/bin/env bash
# Reset reach check of the equivalence reference
# Usage: reset_reach.sh REFERENCE WORK_DIR
# Exit 0 when every register pin that a reset or a reset synchronizer reaches
# is listed in reset_reach.allow and no held data has an asynchronous clear,
# 1 when one is not, 2 when the check could not run.
set -uo pipefail

formal=$(cd "$(dirname "$0")" && pwd)
reference=$1
work=$2
rm -rf "$work"
mkdir -p "$work"
[[ -s $reference && -s $reference.libs ]] || { echo "reset_reach: no reference $reference with its .libs"; exit 2; }
mapfile -t libraries < "$reference.libs"

# Read the reference with the macros and kit cells as boxes
echo "reset_reach: reading $reference"
yosys -q -l "$work/read.log" -p "read_verilog -icells $reference; read_liberty -lib ${libraries[*]}; hierarchy -check -top venc; write_json $work/reference.json" > /dev/null \
  || { tail -5 "$work/read.log"; echo "reset_reach: FAIL (reference not read)"; exit 2; }

# List where each reset reaches, against the allowed endpoints
python3 "$formal/reset_reach.py" "$work/reference.json" "$formal/reset_reach.allow"
case $? in
  0) echo "reset_reach: PASS (every reset reaches only allowed endpoints, and no held data has an asynchronous clear)"; exit 0 ;;
  1) echo "reset_reach: FAIL (findings above)"; exit 1 ;;
  *) echo "reset_reach: FAIL (the check did not run)"; exit 2 ;;
esac
