#!/usr/bin/env bash
# Top-level testbench runs
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/tb/bench
mkdir -p "$build"
cd "$root"

period_ns=9.615
jobs=2
runs_default=("test=workload" "test=stalls seed=1" "test=ahb" "test=thru" "test=reset_core"
              "test=reset_host" "test=reset_both" "test=pcm" "test=qp0" "test=refresh"
              "test=minframe" "test=rowqp")

# Collect the RTL and bench files
if [[ -n "${DESIGN_FILES:-}" ]]; then
  read -r -a design <<< "$DESIGN_FILES"
elif [[ -f design.json ]]; then
  mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
else
  design=(rtl/venc_pkg.sv $(ls rtl/*.sv | grep -v venc_pkg.sv))
fi
bench=(tb/venc_tb_ahb_master.sv tb/venc_tb_stream_sink.sv tb/venc_tb.sv)

# Write models of the SRAM macros and kit cells that the RTL uses, as the sign-off build does
models=$build/models.sv
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
liberty=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
{
  echo '`default_nettype wire'
  echo '`timescale 1ns/1ps'
  for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
    # Silence the models' access messages
    sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' "$sram/$macro.v"
  done
  cells=$(cat "${design[@]}" | grep -o 'sky130_fd_sc_hd__[a-z0-9_]*' | sort -u || true)
  python3 - "$liberty" $cells <<'PYTHON'
import re, sys

text = open(sys.argv[1]).read()

def group(body, start):
    depth, index = 0, body.index("{", start)
    for position in range(index, len(body)):
        depth += {"{": 1, "}": -1}.get(body[position], 0)
        if depth == 0:
            return body[index + 1:position]
    raise SystemExit("unbalanced Liberty group")

def expression(liberty_text):
    if "'" in liberty_text:
        raise SystemExit(f"postfix inversion not handled: {liberty_text}")
    return liberty_text.replace("!", "~").replace("*", " & ").replace("+", " | ")

for name in sys.argv[2:]:
    found = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)' % re.escape(name), text)
    if not found:
        raise SystemExit(f"cell {name} is not in {sys.argv[1]}")
    cell = group(text, found.end())
    pins, lines = [], []
    for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)', cell):
        body = group(cell, pin.end())
        direction = re.search(r'direction\s*:\s*"?(\w+)"?', body)[1]
        function = (re.search(r'(?<![\w])function\s*:\s*"([^"]+)"', body)
                    or re.search(r'(?<![\w])state_function\s*:\s*"([^"]+)"', body))
        if direction == "internal":
            continue
        pins.append(f"{direction} wire {pin[1]}")
        if direction == "output":
            if not function:
                raise SystemExit(f"cell {name}: output {pin[1]} has no function")
            lines.append(f"assign {pin[1]} = {expression(function[1])};")
    for table in re.finditer(r'\bstatetable\s*\(\s*"([^"]+)"\s*,\s*"(\w+)"\s*\)', cell):
        inputs, node = table[1].split(), table[2]
        rows = re.search(r'table\s*:\s*"([^"]+)"', group(cell, table.end()))[1]
        branches = []
        for row in rows.replace("\\\n", " ").split(","):
            levels, _, result = (part.split() for part in row.split(":"))
            terms = [("~" if level == "L" else "") + pin for pin, level in zip(inputs, levels) if level != "-"]
            action = ";" if result[0] == "N" else f"{node} = 1'b{int(result[0] == 'H')};"
            branches.append(f"if ({' & '.join(terms) or '1'}) {action}")
        lines.insert(0, f"logic {node}; always_latch " + " else ".join(branches))
    if re.search(r'\b(ff|latch)\s*\(', cell):
        raise SystemExit(f"cell {name}: flip-flop and latch groups are not handled")
    print(f"module {name}({', '.join(pins)});\n  " + "\n  ".join(lines) + "\nendmodule")
PYTHON
} > "$models"

# Build as the sign-off bench check does
echo "run.sh: building the bench from ${#design[@]} design files"
start=$(date +%s.%N)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --Mdir "$build/obj" --prefix Vbench --top-module venc_tb -o bench -j "$jobs" \
  -CFLAGS -O1 -Itb -Irtl -I. "$models" "${design[@]}" "${bench[@]}" > "$build/build.log" 2>&1 || {
    grep -m 5 '%Error' "$build/build.log" || tail -20 "$build/build.log"
    echo "run.sh: the bench does not build; see $build/build.log"
    exit 1
  }
printf "run.sh: built in %.1f s\n" "$(echo "$(date +%s.%N) - $start" | bc)"

# Run each one from the project root with the clock period last
#
# Each argument is one run's plusargs without their plus signs ("test=stalls seed=3"); with none, every
# run is made. DESIGN_FILES replaces the RTL file list and RUN_FROM the folder that the runs start in.
if [[ $# -gt 0 ]]; then runs=("$@"); else runs=("${runs_default[@]}"); fi
cd "${RUN_FROM:-$root}"
failed=0
total=0
for run in "${runs[@]}"; do
  name=${run// /,}
  log=$build/run.$name.log
  args=()
  for word in $run; do args+=("+$word"); done
  start=$(date +%s.%N)
  "$build/obj/bench" +verilator+seed+1 "${args[@]}" "+period_ns=$period_ns" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^\s*$' "$log" | tail -1)
  if [[ "$last" == "BENCH PASS" ]] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf "%-24s %s %6.1f s  %s\n" "$name" "$verdict" "$seconds" "$(grep -m1 'BENCH FAIL' "$log" || true)"
  grep '^FIGURE' "$log" | sed 's/^/    /' || true
done
printf "run.sh: %d passed, %d failed, %.1f s in all\n" $(( ${#runs[@]} - failed )) "$failed" "$total"
[[ $failed -eq 0 ]]
