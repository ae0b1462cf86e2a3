#!/usr/bin/env python3
# Fault copy of a netlist
import argparse
import re


def gate_fault(lines, skip):
    # Turn one NAND2 into a NOR2, keeping its pins
    pattern = re.compile(r"^(\s*)sky130_fd_sc_hd__nand2_1(\s+\S+)")
    seen = 0
    for number, line in enumerate(lines):
        match = pattern.match(line)
        if match:
            if seen == skip:
                lines[number] = pattern.sub(r"\1sky130_fd_sc_hd__nor2_1\2", line, count=1)
                return f"{match.group(2).strip()} is a NOR2 instead of a NAND2"
            seen += 1
    raise SystemExit(f"fault: fewer than {skip + 1} NAND2 gates")


def reset_fault(lines, port):
    # Turn the reset flop that drives the port into a set flop
    output = re.compile(r"\.Q\(\s*" + re.escape(port) + r"\s*\)")
    cell = re.compile(r"^(\s*)sky130_fd_sc_hd__dfrtp_(\d+)(\s+\S+)")
    for number, line in enumerate(lines):
        if not output.search(line):
            continue
        start = number
        while start >= 0 and not cell.match(lines[start]):
            start -= 1
        if start < 0 or number - start > 8:
            break
        match = cell.match(lines[start])
        lines[start] = cell.sub(r"\1sky130_fd_sc_hd__dfstp_\2\3", lines[start], count=1)
        for index in range(start, number + 8):
            if ".RESET_B(" in lines[index]:
                lines[index] = lines[index].replace(".RESET_B(", ".SET_B(")
                return f"{match.group(3).strip()} sets {port} at reset instead of clearing it"
        break
    raise SystemExit(f"fault: no reset flop of dfrtp type drives {port}")


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one fault put in")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--skip", type=int, default=1000, help="NAND2 gates passed over before the changed one")
    parser.add_argument("--reset-of", metavar="PORT", help="flip the reset value of the flop that drives PORT instead")
    options = parser.parse_args()

    with open(options.source) as source:
        lines = source.readlines()
    if options.reset_of:
        change = reset_fault(lines, options.reset_of)
    else:
        change = gate_fault(lines, options.skip)
    with open(options.target, "w") as target:
        target.writelines(lines)
    print(f"fault: {options.target}: {change}")


if __name__ == "__main__":
    main()
