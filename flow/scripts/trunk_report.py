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
# Minimum spacing in DEF units on the trunk layers; the rule asks twice this
MIN_SPACING = {"met4": 300, "met5": 1600}
# Size of the bins of the spacing search, in DEF units
BIN = 20000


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


def lef_vias(path):
    """Return the metal rectangles of each technology via on met4 and met5,
    in DEF units, as {name: [(layer, x1, y1, x2, y2)]}."""
    vias = {}
    name = None
    layer = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "VIA":
            name = words[1]
            vias[name] = []
        elif name and words[:1] == ["END"] and words[1:2] == [name]:
            name = None
        elif name and words[:1] == ["LAYER"]:
            layer = words[1]
        elif name and words[:1] == ["RECT"] and layer in TRUNK_LAYERS:
            x1, y1, x2, y2 = (round(float(v) * 1000) for v in words[1:5])
            vias[name].append((layer, x1, y1, x2, y2))
    if not any(vias.values()):
        sys.exit("trunk_report: no via with met4 or met5 metal in %s" % path)
    return vias


def net_shapes(body, rule_widths, vias, minimum):
    """Return the metal of one net's routing on met4 and met5 as tuples
    (layer, x1, y1, x2, y2, at_rule), at_rule for a wire at the rule's width."""
    shapes = []
    for statement in re.split(r"\+ ROUTED |\bNEW ", body)[1:]:
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        layer = words[0]
        taper = "TAPER" in words[:3]
        points = []
        i = 1
        while i < len(words):
            if words[i] == "(":
                end = words.index(")", i)
                values = words[i + 1:end]
                if i > 0 and words[i - 1] == "RECT":
                    x, y = points[-1][:2]
                    dx1, dy1, dx2, dy2 = (int(v) for v in values)
                    if layer in TRUNK_LAYERS:
                        shapes.append((layer, x + dx1, y + dy1, x + dx2, y + dy2, False))
                else:
                    x = points[-1][0] if values[0] == "*" else int(values[0])
                    y = points[-1][1] if values[1] == "*" else int(values[1])
                    ext = int(values[2]) if len(values) > 2 else None
                    points.append((x, y, ext))
                i = end + 1
            elif words[i] in vias:
                x, y = points[-1][:2]
                for via_layer, x1, y1, x2, y2 in vias[words[i]]:
                    shapes.append((via_layer, x + x1, y + y1, x + x2, y + y2, False))
                i += 1
            else:
                i += 1
        if layer not in TRUNK_LAYERS or len(points) < 2:
            continue
        at_rule = bool(rule_widths) and not taper
        width = rule_widths.get(layer) if at_rule else None
        if width is None:
            width = minimum[layer]
            at_rule = False
        half = width // 2
        for (xa, ya, ea), (xb, yb, eb) in zip(points, points[1:]):
            ea = half if ea is None else ea
            eb = half if eb is None else eb
            if ya == yb:
                lo, hi = ((xa, ea), (xb, eb)) if xa <= xb else ((xb, eb), (xa, ea))
                shapes.append((layer, lo[0] - lo[1], ya - half, hi[0] + hi[1], ya + half, at_rule))
            else:
                lo, hi = ((ya, ea), (yb, eb)) if ya <= yb else ((yb, eb), (ya, ea))
                shapes.append((layer, xa - half, lo[0] - lo[1], xa + half, hi[0] + hi[1], at_rule))
    return shapes


def special_shapes(text):
    """Return the straps of the special nets on met4 and met5."""
    block = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    shapes = []
    if not block:
        return shapes
    for net in re.finditer(r"\n\s*- (\S+)(.*?);(?=\n|$)", block.group(1), re.S):
        for seg in re.finditer(r"(met4|met5) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)",
                               net.group(2)):
            layer, width = seg.group(1), int(seg.group(2))
            x1, y1 = int(seg.group(3)), int(seg.group(4))
            x2 = x1 if seg.group(5) == "*" else int(seg.group(5))
            y2 = y1 if seg.group(6) == "*" else int(seg.group(6))
            # A special wire ends at its points, as the grid writes them
            half = width // 2
            if x1 == x2:
                shapes.append((net.group(1), layer, x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
            else:
                shapes.append((net.group(1), layer, min(x1, x2), y1 - half, max(x1, x2), y1 + half))
    return shapes


def spacing_places(text, nets, trunk_nets, rules, vias, minimum):
    """Places where metal of another net comes closer to a trunk wire at the
    rule's width than the rule's spacing, on met4 and met5: a list of
    (trunk net, other net, layer, x, y) in microns, one for each pair of
    shapes."""
    trunk = set(trunk_nets)
    bins = {}
    trunk_wires = []

    def add(net, layer, x1, y1, x2, y2):
        for bx in range(x1 // BIN, x2 // BIN + 1):
            for by in range(y1 // BIN, y2 // BIN + 1):
                bins.setdefault((layer, bx, by), []).append((net, x1, y1, x2, y2))

    for match in re.finditer(r"\n\s*- (\S+)(.*?);(?=\n|$)", nets, re.S):
        name, body = match.group(1), match.group(2)
        if " met4 " not in body and " met5 " not in body and "M3M4" not in body and "M4M5" not in body:
            continue
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", body)
        widths = rules.get(rule.group(1), {}) if rule else {}
        for layer, x1, y1, x2, y2, at_rule in net_shapes(body, widths, vias, minimum):
            add(name, layer, x1, y1, x2, y2)
            if name in trunk and at_rule:
                trunk_wires.append((name, layer, x1, y1, x2, y2))
    for name, layer, x1, y1, x2, y2 in special_shapes(text):
        add(name, layer, x1, y1, x2, y2)

    places = set()
    for name, layer, x1, y1, x2, y2 in trunk_wires:
        space = 2 * MIN_SPACING[layer]
        for bx in range((x1 - space) // BIN, (x2 + space) // BIN + 1):
            for by in range((y1 - space) // BIN, (y2 + space) // BIN + 1):
                for other, ox1, oy1, ox2, oy2 in bins.get((layer, bx, by), ()):
                    if other == name:
                        continue
                    dx = max(0, ox1 - x2, x1 - ox2)
                    dy = max(0, oy1 - y2, y1 - oy2)
                    if dx * dx + dy * dy < space * space:
                        key = (name, other, layer, max(x1, ox1), max(y1, oy1))
                        places.add(key)
    return sorted(places)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--trunk", required=True, help="trunk list written by flow/cts.tcl")
    parser.add_argument("--tech-widths", default="met1:140,met2:140,met3:300,met4:300,met5:1600",
                        help="minimum widths in DEF units")
    parser.add_argument("--lef", required=True, help="technology LEF, for the vias' metal in the spacing check")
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

    # Hold every other net to the rule's spacing from the trunk's wires
    places = spacing_places(open(args.def_file).read(), nets, trunk_nets, rules, lef_vias(args.lef), minimum)
    print("trunk_report: %d places where another net's metal comes within the rule's spacing of a trunk wire" %
          len(places))
    for name, other, layer, x, y in places:
        exceptions.append("%s: %s on %s within the rule's spacing at (%.1f, %.1f)" %
                          (name, other, layer, x / units, y / units))

    for line in exceptions:
        print("trunk_report: exception %s" % line)
    print("trunk_report: %d exceptions" % len(exceptions))
    sys.exit(1 if exceptions else 0)


if __name__ == "__main__":
    main()
