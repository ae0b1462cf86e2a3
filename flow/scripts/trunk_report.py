#!/usr/bin/env python3
# Clock trunk report

import argparse
import re
import sys

TRUNK_LAYERS = ("met4", "met5")
# Wire below the trunk layers, or on them at the minimum width, is allowed
# only as a piece of at most two cell rows, the way from a via stack out of
# the row of the pin it serves and the row beside it
REACH_ROWS = 2


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rules = {}
    block = re.search(r"NONDEFAULTRULES \d+ ;(.*?)END NONDEFAULTRULES", text, re.S)
    if block:
        for rule in re.finditer(r"- (\S+)(.*?);", block.group(1), re.S):
            rules[rule.group(1)] = {layer: int(width) for layer, width in
                                    re.findall(r"LAYER (\S+) WIDTH (\d+)", rule.group(2))}
    nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S).group(1)
    rows = sorted({int(y) for y in re.findall(r"\nROW \S+ \S+ \S+ (\d+) ", text)})
    if len(rows) < 2:
        sys.exit("trunk_report: fewer than two rows in %s" % path)
    row_pitch = min(b - a for a, b in zip(rows, rows[1:]))
    return units, rules, nets, row_pitch


def net_wires(nets, name):
    match = re.search(r"\n\s*- %s (.*?);\n" % re.escape(name), nets, re.S)
    if not match:
        return None, None
    body = match.group(1)
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", body)
    wires = []
    for seg in re.finditer(r"(?:ROUTED|NEW) (\w+)( TAPER)?( \d+)? \( (\d+) (\d+)(?: \d+)? \) \( (\S+) (\S+)(?: \d+)? \)", body):
        layer, taper, width = seg.group(1), bool(seg.group(2)), seg.group(3)
        x1, y1 = int(seg.group(4)), int(seg.group(5))
        x2 = x1 if seg.group(6) == "*" else int(seg.group(6))
        y2 = y1 if seg.group(7) == "*" else int(seg.group(7))
        wires.append((layer, taper, int(width) if width else None, abs(x2 - x1) + abs(y2 - y1), min(x1, x2), min(y1, y2)))
    return (rule.group(1) if rule else None), wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--trunk", required=True, help="trunk list written by flow/cts.tcl")
    parser.add_argument("--tech-widths", default="met1:140,met2:140,met3:300,met4:300,met5:1600",
                        help="minimum widths in DEF units")
    args = parser.parse_args()

    trunk_text = open(args.trunk).read()
    trunk_nets = re.search(r"set trunk_nets \{(.*?)\}", trunk_text, re.S).group(1).split()
    minimum = {pair.split(":")[0]: int(pair.split(":")[1]) for pair in args.tech_widths.split(",")}
    units, rules, nets, row_pitch = read_def(args.def_file)
    reach = REACH_ROWS * row_pitch
    print("trunk_report: %d trunk nets in %s, pieces of up to %.2f um allowed (%d rows of %.2f um)" %
          (len(trunk_nets), args.def_file, reach / units, REACH_ROWS, row_pitch / units))

    exceptions = []
    print("%-24s %-12s %-6s %10s %8s %8s" % ("net", "rule", "layer", "length_um", "width_um", "taper_um"))
    for name in trunk_nets:
        rule, wires = net_wires(nets, name)
        if wires is None:
            exceptions.append("%s: not in the DEF" % name)
            continue
        if not wires:
            exceptions.append("%s: not routed" % name)
            continue
        widths = rules.get(rule, {}) if rule else {}
        for layer in sorted({wire[0] for wire in wires}):
            length = sum(w[3] for w in wires if w[0] == layer and not w[1]) / units
            taper = sum(w[3] for w in wires if w[0] == layer and w[1]) / units
            width = widths.get(layer, minimum.get(layer, 0)) / units
            print("%-24s %-12s %-6s %10.1f %8.2f %8.1f" % (name, rule or "-", layer, length, width, taper))
            if layer in TRUNK_LAYERS and width < 2 * minimum[layer] / units - 1e-6:
                exceptions.append("%s: %s at %.2f um, under twice the minimum width" % (name, layer, width))

        # Hold every narrow piece to two rows
        for layer, taper, width, length, x, y in wires:
            if length <= reach or (layer in TRUNK_LAYERS and not taper):
                continue
            kind = "of %s at minimum width" % layer if layer in TRUNK_LAYERS else "on %s, below the trunk layers" % layer
            exceptions.append("%s: a %.1f um piece %s at (%.1f, %.1f)" % (name, length / units, kind, x / units, y / units))
        if rule is None:
            exceptions.append("%s: no non-default rule" % name)

    for line in exceptions:
        print("trunk_report: exception %s" % line)
    print("trunk_report: %d exceptions" % len(exceptions))
    sys.exit(1 if exceptions else 0)


if __name__ == "__main__":
    main()
