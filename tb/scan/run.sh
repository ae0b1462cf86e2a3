#!/usr/bin/env bash
# Scan shift test of a netlist
set -euo pipefail

if [[ $# -lt 1 ]]; then
  echo "usage: tb/scan/run.sh NETLIST.v [MAX_CHAIN_LENGTH]" >&2
  exit 2
fi
netlist=$(realpath "$1")
max_length=${2:-8192}
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/tb/scan
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$build"
cd "$root"

# Rename instances that share a net's name, which the simulator cannot compile
python3 - "$netlist" "$build/netlist.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
nets = set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\S+?)\s*;", text, re.M))
pattern = re.compile(r"^(\s*sky130_\w+\s+)(\S+)(\s*\()", re.M)
clashes = 0
def rename(match):
    global clashes
    if match[2] not in nets:
        return match[0]
    clashes += 1
    return f"{match[1]}{match[2]}_cell{match[3]}"
open(sys.argv[2], "w").write(pattern.sub(rename, text))
print(f"scan: {clashes} instances renamed apart from their nets")
PYTHON

# Build the netlist with the kit's cell models and the macro models
python3 tb/kit_models.py > "$build/macros.sv"
echo "scan: building $netlist"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --Mdir "$build/obj" --top-module venc_scan_tb -o scan -j 2 -CFLAGS -O1 \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$build/macros.sv" "$build/netlist.v" tb/scan/venc_scan_tb.sv \
  > "$build/build.log" 2>&1 || {
    grep -m 5 '%Error' "$build/build.log" || tail -20 "$build/build.log"
    echo "scan: the netlist does not build; see $build/build.log"
    exit 1
  }

# Shift from a random start state
"$build/obj/scan" +verilator+rand+reset+2 +verilator+seed+7 "+max_length=$max_length" > "$build/scan.log" 2>&1 || true
grep -e '^scan:' -e '^SCAN' "$build/scan.log" || true
grep -q '^SCAN PASS' "$build/scan.log" && ! grep -q '%Error' "$build/scan.log"
