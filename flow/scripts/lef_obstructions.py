#!/usr/bin/env python3
# Routing-layer obstructions of the venc abstract

import argparse
import re
import sys

import klayout.db as db

ROUTING_LAYERS = ("li1", "met1", "met2", "met3", "met4", "met5")
UNITS = 1000


def to_box(words):
    return db.Box(*[int(round(float(value) * UNITS)) for value in words[1:5]])


def microns(value):
    return ("%.3f" % (value / UNITS)).rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract")
    parser.add_argument("out")
    args = parser.parse_args()

    text = open(args.abstract).read()
    start = text.find("\n  OBS\n")
    end = text.find("\n  END\n", start)
    if start < 0 or end < 0:
        sys.exit("lef_obstructions: no OBS section in %s" % args.abstract)

    # Collect the pin shapes and the obstructions of each layer
    pins = {}
    for match in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)", text[:start], re.S):
        layer = None
        for line in match.group(2).split("\n"):
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                pins.setdefault(layer, db.Region()).insert(to_box(words))
    obstructions = {}
    layer = None
    for line in text[start:end].split("\n"):
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            obstructions.setdefault(layer, db.Region())
        elif words[:1] == ["RECT"]:
            obstructions[layer].insert(to_box(words))
        elif words[:1] == ["POLYGON"]:
            sys.exit("lef_obstructions: a polygon on %s, which this script does not read" % layer)

    missing = [name for name in ROUTING_LAYERS if name not in obstructions]
    if missing:
        sys.exit("lef_obstructions: no obstruction on %s in %s" % (", ".join(missing), args.abstract))
    for name in sorted(set(obstructions) - set(ROUTING_LAYERS)):
        print("lef_obstructions: %s dropped, %d shapes" % (name, obstructions[name].count()))

    # Cut the pin shapes out of the obstructions of their layer
    # The abstract grows the shapes next to a pin until they merge, and can
    # cover the pin's outer end, which a parent's wire must reach; the pin is
    # the block's own metal of that net, so the cut uncovers no other net.
    lines = ["  OBS"]
    for name in ROUTING_LAYERS:
        region = obstructions[name] - pins.get(name, db.Region())
        pieces = region.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids)
        lines.append("    LAYER %s ;" % name)
        count = 0
        for polygon in pieces.each():
            if not polygon.is_box():
                sys.exit("lef_obstructions: a piece on %s is no rectangle: %s" % (name, polygon))
            box = polygon.bbox()
            lines.append("     RECT  %s %s %s %s ;" % tuple(microns(value) for value in (box.left, box.bottom, box.right, box.top)))
            count += 1
        print("lef_obstructions: %s %d shapes, %d before the pin cut" % (name, count, obstructions[name].count()))

    with open(args.out, "w") as out:
        out.write(text[:start + 1])
        out.write("\n".join(lines))
        out.write(text[end:])
    print("lef_obstructions: wrote %s" % args.out)


if __name__ == "__main__":
    main()
