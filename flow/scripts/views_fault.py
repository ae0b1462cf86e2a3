#!/usr/bin/env python3
# Damaged copy of the venc views for the view check's fault run

import re
import sys


def group_end(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return index + 1
    sys.exit("views_fault: a group does not close")


def group_span(text, header):
    start = text.find(header)
    if start < 0:
        sys.exit("views_fault: no %s" % header)
    return start, group_end(text, text.index("{", start))


def lengthen(values):
    return re.sub(r"-?\d+\.\d+", lambda number: "%.5f" % (float(number.group(0)) + 0.2), values.group(0))


def lengthen_arcs(source, target, view, port, kind, label):
    text = open("%s/%s" % (source, view)).read()
    start, end = group_span(text, 'pin("%s")' % port)
    pin = text[start:end]
    pieces = []
    position = 0
    arcs = 0
    for timing in re.finditer(r"timing\(\) \{", pin):
        arc_end = group_end(pin, timing.end() - 1)
        arc = pin[timing.start():arc_end]
        if "timing_type : %s_rising" % kind in arc:
            arc = re.sub(r"values\(.*?\);", lengthen, arc, flags=re.S)
            arcs += 1
        pieces.append(pin[position:timing.start()])
        pieces.append(arc)
        position = arc_end
    pieces.append(pin[position:])
    if not arcs:
        sys.exit("views_fault: %s has no %s arc in the %s" % (port, kind, label))
    open("%s/%s" % (target, view), "w").write(text[:start] + "".join(pieces) + text[end:])
    print("views_fault: lengthened %d %s arcs of %s in the %s by 0.2 ns" % (arcs, kind, port, label))


def main():
    source, target = sys.argv[1], sys.argv[2]

    # Move one LEF pin 1 um east
    lef = open("%s/venc.lef" % source).read()
    match = re.search(r"(\n  PIN src_data\[7\]\n.*?RECT\s+)(\S+) (\S+) (\S+) (\S+)", lef, re.S)
    moved = "%s%.3f %s %.3f %s" % (match.group(1), float(match.group(2)) + 1, match.group(3), float(match.group(4)) + 1, match.group(5))
    open("%s/venc.lef" % target, "w").write(lef[:match.start()] + moved + lef[match.end():])
    print("views_fault: moved src_data[7] by 1 um in the LEF")

    # Drop one port from the typical Liberty
    typical = open("%s/venc_tt_025C_1v80.lib" % source).read()
    start, end = group_span(typical, 'pin("bs_ready")')
    open("%s/venc_tt_025C_1v80.lib" % target, "w").write(typical[:start] + typical[end:])
    print("views_fault: dropped bs_ready from the typical Liberty")

    # Lengthen the setup arcs of one input in the slow Liberty by 0.2 ns
    lengthen_arcs(source, target, "venc_ss_100C_1v60.lib", "wb_ready", "setup", "slow Liberty")

    # Lengthen the hold arcs of one scan input in the fast shift Liberty by 0.2 ns
    lengthen_arcs(source, target, "venc_shift_ff_n40C_1v95.lib", "scan_in[3]", "hold", "fast shift Liberty")


if __name__ == "__main__":
    main()
