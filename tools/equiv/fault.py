#!/usr/bin/env python3
# Fault copy of a netlist
import argparse
import re


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one NAND2 gate turned into a NOR2")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--skip", type=int, default=1000, help="NAND2 gates passed over before the changed one")
    options = parser.parse_args()

    # Change the function of one gate, keeping its pins
    pattern = re.compile(r"^(\s*)sky130_fd_sc_hd__nand2_1(\s+\S+)")
    seen = 0
    changed = None
    with open(options.source) as source, open(options.target, "w") as target:
        for line in source:
            match = pattern.match(line)
            if match and changed is None:
                if seen == options.skip:
                    line = pattern.sub(r"\1sky130_fd_sc_hd__nor2_1\2", line, count=1)
                    changed = match.group(2).strip()
                seen += 1
            target.write(line)
    if changed is None:
        raise SystemExit(f"fault: fewer than {options.skip + 1} NAND2 gates in {options.source}")
    print(f"fault: {options.target}: {changed} is a NOR2 instead of a NAND2")


if __name__ == "__main__":
    main()
