#!/usr/bin/env python3
# Run-time SRAM LEF with antenna gate area

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gate-area", type=float, default=0.06, help="ANTENNAGATEAREA of each input pin, um2")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    text = open(args.source).read()
    if "ANTENNAGATEAREA" in text:
        sys.exit("sram_lef: %s already states antenna values" % args.source)

    # Give every input pin a gate area, so that the router protects the wires into it
    line = "      ANTENNAGATEAREA %.3f ;\n" % args.gate_area
    text, count = re.subn(r"(\n\s*DIRECTION INPUT ;\n)", lambda m: m.group(1) + line, text)
    if count == 0:
        sys.exit("sram_lef: no input pin in %s" % args.source)

    with open(args.target, "w") as handle:
        handle.write("# %s with ANTENNAGATEAREA %.3f on %d input pins, made by flow/scripts/sram_lef.py\n"
                     % (args.source.split("/")[-1], args.gate_area, count))
        handle.write(text)
    print("sram_lef: %s -> %s: %d input pins" % (args.source, args.target, count))


if __name__ == "__main__":
    main()
