"""Simulation models of the SRAM macros and of the kit cells that the given sources instantiate."""

import os
import re
import sys
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref"
MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
LIBERTY = KIT / "sky130_fd_sc_hd" / "lib" / "sky130_fd_sc_hd__tt_025C_1v80.lib"


def group(body, start):
    """The text inside the braces of the Liberty group that begins at start."""
    depth, index = 0, body.index("{", start)
    for position in range(index, len(body)):
        depth += {"{": 1, "}": -1}.get(body[position], 0)
        if depth == 0:
            return body[index + 1:position]
    raise SystemExit("unbalanced Liberty group")


def expression(text):
    if "'" in text:
        raise SystemExit(f"postfix inversion is not handled: {text}")
    return text.replace("!", "~").replace("*", " & ").replace("+", " | ")


def cell_model(library, name):
    """A cell's Liberty function as a module: its output functions and its state table as a latch."""
    found = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)' % re.escape(name), library)
    if not found:
        raise SystemExit(f"cell {name} is not in {LIBERTY}")
    cell = group(library, found.end())
    if re.search(r'\b(ff|latch)\s*\(', cell):
        raise SystemExit(f"cell {name}: flip-flop and latch groups are not handled")
    pins, lines = [], []
    for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)', cell):
        body = group(cell, pin.end())
        direction = re.search(r'direction\s*:\s*"?(\w+)"?', body)[1]
        if direction == "internal":
            continue
        pins.append(f"{direction} wire {pin[1]}")
        if direction == "output":
            function = (re.search(r'(?<![\w])function\s*:\s*"([^"]+)"', body)
                        or re.search(r'(?<![\w])state_function\s*:\s*"([^"]+)"', body))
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
        lines.insert(0, f"logic {node};\n  always_latch " + "\n    else ".join(branches))
    return f"module {name}({', '.join(pins)});\n  " + "\n  ".join(lines) + "\nendmodule\n"


def main():
    sources = "".join(Path(path).read_text(errors="replace") for path in sys.argv[1:])
    print("`default_nettype wire\n`timescale 1ns/1ps")

    # Copy the macro models without their access messages
    for macro in MACROS:
        text = (KIT / "sky130_sram_macros" / "verilog" / f"{macro}.v").read_text()
        print(re.sub(r"parameter VERBOSE = 1\b", "parameter VERBOSE = 0", text))

    cells = sorted(set(re.findall(r"\bsky130_fd_sc_hd__\w+", sources)))
    if cells:
        library = LIBERTY.read_text()
        for name in cells:
            print(cell_model(library, name))


if __name__ == "__main__":
    main()
