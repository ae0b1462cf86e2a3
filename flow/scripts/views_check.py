#!/usr/bin/env python3
# Hand-off view check of venc

import argparse
import re
import sys

CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
SHIFT_CORNERS = ("ss_100C_1v60", "ff_n40C_1v95")
GDS_LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
LABEL_DATATYPE = 5
SUPPLIES = ("VDD", "VSS")

failures = []


def fail(message):
    failures.append(message)
    print("views_check: FAIL  %s" % message)


def read_lef(path):
    text = open(path).read()
    size = re.search(r"\n\s*SIZE (\S+) BY (\S+) ;", text)
    if not size:
        sys.exit("views_check: no SIZE in %s" % path)
    pins = {}
    for match in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)", text, re.S):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION (\w+) ;", body)
        rects = []
        layer = None
        for line in body.split("\n"):
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                rects.append((layer, tuple(float(value) for value in words[1:5])))
            elif words[:1] == ["POLYGON"]:
                sys.exit("views_check: pin %s has a polygon, which this check does not read" % name)
        pins[name] = {"direction": direction.group(1) if direction else None, "rects": rects}
    obstructions = {}
    block = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
    if block:
        layer = None
        for line in block.group(1).split("\n"):
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                obstructions.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
            elif words[:1] == ["POLYGON"]:
                sys.exit("views_check: an obstruction on %s is a polygon, which this check does not read" % layer)
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


def read_netlist_ports(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+venc\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit("views_check: no module venc in %s" % path)
    ports = {}
    for direction, msb, lsb, names in re.findall(r"\n\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module.group(2)):
        for name in names.replace(",", " ").split():
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports["%s[%d]" % (name, bit)] = direction
            else:
                ports[name] = direction
    if not ports:
        sys.exit("views_check: no ports declared in %s" % path)
    return ports


def read_liberty(path):
    text = open(path).read()
    cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
    if not cell:
        sys.exit("views_check: no cell in %s" % path)
    pins = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{\s*direction\s*:\s*(\w+)", text):
        pins[match.group(1)] = match.group(2)
    supplies = set(re.findall(r"\bpg_pin\s*\(\s*\"?([^\")]+)\"?\s*\)", text))
    insertion = {}
    periods = {}
    for clock in ("clk", "hclk"):
        start = text.find('pin("%s")' % clock)
        end = text.find("\n    pin(", start + 1)
        body = text[start:end] if start >= 0 else ""
        kinds = set(re.findall(r"timing_type\s*:\s*(\w+_clock_tree_path)", body))
        insertion[clock] = kinds
        period = re.search(r"timing_type\s*:\s*minimum_period\s*;.*?values\(\"([-\d.]+)\"\)", body, re.S)
        periods[clock] = float(period.group(1)) if period else None
    return cell.group(1), pins, supplies, insertion, periods


def read_periods(path):
    text = open(path).read()
    periods = {name: float(value) for name, value in re.findall(r"create_clock\s+-name\s+(\w+)\s+-period\s+([\d.]+)", text)}
    if set(periods) != {"clk", "hclk"}:
        sys.exit("views_check: no periods of clk and hclk in %s" % path)
    return periods


def check_structure(args):
    import klayout.db as db

    size, lef_pins, obstructions = read_lef(args.lef)
    print("views_check: LEF %s, %.2f x %.2f um, %d pins" % (args.lef, size[0], size[1], len(lef_pins)))

    # Compare the netlists' ports with the LEF and every Liberty view
    ports = read_netlist_ports(args.netlist)
    physical_ports = read_netlist_ports(args.physical_netlist)
    print("views_check: netlist %s, %d ports" % (args.netlist, len(ports)))
    lef_directions = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
    for name, direction in sorted(ports.items()):
        if name not in lef_pins:
            fail("port %s of the netlist is not a LEF pin" % name)
        elif lef_directions.get(lef_pins[name]["direction"]) != direction:
            fail("port %s is %s in the netlist and %s in the LEF" % (name, direction, lef_pins[name]["direction"]))
    for name in sorted(set(lef_pins) - set(ports) - set(SUPPLIES)):
        fail("LEF pin %s is no port of the netlist" % name)
    for name in SUPPLIES:
        if name not in lef_pins:
            fail("supply pin %s is missing from the LEF" % name)
        if name not in physical_ports:
            fail("supply pin %s is missing from the netlist with physical cells" % name)
    for name in sorted(set(physical_ports) - set(SUPPLIES)):
        if physical_ports[name] != ports.get(name):
            fail("port %s differs between the two netlists" % name)
    for name in sorted(set(ports) - set(physical_ports)):
        fail("port %s is missing from the netlist with physical cells" % name)

    # Each mode's views, with the clock periods of the mode's constraints
    views = [("%s/venc_%s.lib" % (args.view_dir, corner), read_periods(args.sdc)) for corner in CORNERS]
    views += [("%s/venc_shift_%s.lib" % (args.view_dir, corner), read_periods(args.shift_sdc)) for corner in SHIFT_CORNERS]
    for path, periods in views:
        cell, lib_pins, lib_supplies, insertion, minimum_periods = read_liberty(path)
        print("views_check: Liberty %s, cell %s, %d pins" % (path, cell, len(lib_pins)))
        if cell != "venc":
            fail("%s describes cell %s, not venc" % (path, cell))
        for name, direction in sorted(ports.items()):
            if name not in lib_pins:
                fail("port %s of the netlist is not a pin of %s" % (name, path))
            elif lib_pins[name] != direction:
                fail("port %s is %s in the netlist and %s in %s" % (name, direction, lib_pins[name], path))
        for name in sorted(set(lib_pins) - set(ports)):
            fail("pin %s of %s is no port of the netlist" % (name, path))
        for name in SUPPLIES:
            if name not in lib_supplies:
                fail("supply pin %s is missing from %s" % (name, path))
        for clock, kinds in insertion.items():
            if kinds != {"min_clock_tree_path", "max_clock_tree_path"}:
                fail("%s has no clock tree arcs on %s (found %s)" % (path, clock, sorted(kinds) or "none"))

        # A parent's minimum-period check reads the view's own figure, which
        # must leave the margin of the port comparison below the period
        for clock, period in periods.items():
            if minimum_periods.get(clock) is None:
                fail("%s states no minimum period for %s" % (path, clock))
            elif minimum_periods[clock] > period - args.period_margin:
                fail("%s states a minimum period of %.3f ns for %s, above its %.3f ns period less %.3f ns"
                     % (path, minimum_periods[clock], clock, period, args.period_margin))
            else:
                print("views_check: %s minimum period %.3f ns for %s, period %.3f ns"
                      % (path, minimum_periods[clock], clock, period))

    # Read the GDS top cell and its pin, drawing and label layers
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cells()
    if len(top) != 1 or top[0].name != "venc":
        fail("%s has top cells %s, not venc alone" % (args.gds, [cell.name for cell in top]))
        return
    top = top[0]
    scale = 1.0 / layout.dbu
    print("views_check: GDS %s, top cell %s" % (args.gds, top.name))
    box = top.bbox()
    if (box.left, box.bottom) != (0, 0) or abs(box.right / scale - size[0]) > 1e-3 or abs(box.top / scale - size[1]) > 1e-3:
        fail("GDS extent %s differs from the LEF size %.3f x %.3f" % (box, size[0], size[1]))

    def gds_region(layer, datatype):
        index = layout.find_layer(layer, datatype)
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec(index)) if datatype == DRAWING_DATATYPE else db.Region(top.shapes(index))

    def to_box(rect):
        return db.Box(*[int(round(value * scale)) for value in rect])

    # Every LEF pin shape must be drawn as pin and as metal in the GDS at the
    # same place, and every pin shape of the GDS must be a LEF pin's
    for layer_name, layer in GDS_LAYERS.items():
        shapes = [(name, rect) for name, pin in lef_pins.items() for pin_layer, rect in pin["rects"] if pin_layer == layer_name]
        pin_region = gds_region(layer, PIN_DATATYPE)
        if not shapes and pin_region.is_empty():
            continue
        lef_region = db.Region()
        for name, rect in shapes:
            lef_region.insert(to_box(rect))
        drawing = gds_region(layer, DRAWING_DATATYPE)
        for label, region in (("pin", pin_region), ("drawn metal", drawing)):
            missing = lef_region - region
            if not missing.is_empty():
                for name, rect in shapes:
                    if not (db.Region(to_box(rect)) & missing).is_empty():
                        fail("LEF pin %s on %s at %s has no GDS %s there" % (name, layer_name, rect, label))
        extra = pin_region - lef_region
        if not extra.is_empty():
            fail("%d pin shapes on %s in the GDS belong to no LEF pin, such as %s"
                 % (extra.count(), layer_name, extra.bbox()))
        print("views_check: %s, %d LEF pin shapes, %d GDS pin shapes" % (layer_name, len(shapes), pin_region.count()))

    # Every pin must carry its name as a label on its own layer
    labels = {}
    for layer_name, layer in GDS_LAYERS.items():
        index = layout.find_layer(layer, LABEL_DATATYPE)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels.setdefault(shape.text_string, []).append((layer_name, shape.text_pos))
    for name, pin in sorted(lef_pins.items()):
        found = any(layer_name == pin_layer and to_box(rect).contains(point)
                    for layer_name, point in labels.get(name, [])
                    for pin_layer, rect in pin["rects"])
        if not found:
            fail("LEF pin %s has no label of its name on a pin shape in the GDS" % name)

    # A parent must reach every signal pin from outside: the outer half of the
    # pin, at the die edge, must be free of obstructions on its layer. The
    # inner end meets the block's own wire, which the obstructions cover.
    def outer_half(rect):
        x1, y1, x2, y2 = rect
        if x1 == 0:
            return (x1, y1, (x1 + x2) / 2, y2)
        if abs(x2 - size[0]) < 1e-3:
            return ((x1 + x2) / 2, y1, x2, y2)
        if y1 == 0:
            return (x1, y1, x2, (y1 + y2) / 2)
        if abs(y2 - size[1]) < 1e-3:
            return (x1, (y1 + y2) / 2, x2, y2)
        return None

    open_share = []
    die = db.Region(db.Box(0, 0, int(round(size[0] * scale)), int(round(size[1] * scale))))
    for layer_name in GDS_LAYERS:
        region = db.Region()
        for rect in obstructions.get(layer_name, []):
            region.insert(to_box(rect))
        region.merge()
        open_share.append("%s %.1f%%" % (layer_name, 100.0 * (1 - region.area() / die.area())))
        for name, pin in sorted(lef_pins.items()):
            if name in SUPPLIES:
                continue
            for pin_layer, rect in pin["rects"]:
                if pin_layer != layer_name:
                    continue
                outer = outer_half(rect)
                if outer is None:
                    fail("signal pin %s on %s is not on the die edge" % (name, layer_name))
                elif not (db.Region(to_box(outer)) & region).is_empty():
                    fail("signal pin %s on %s lies under an obstruction of its layer at the die edge" % (name, layer_name))
    print("views_check: area left open by the obstructions: %s" % ", ".join(open_share))

    # Through-bus: bit i at the same height on the west and east edges
    def edge_pin(name):
        rects = lef_pins.get(name, {}).get("rects", [])
        if len(rects) != 1:
            return None
        layer, (x1, y1, x2, y2) = rects[0]
        edge = "west" if x1 == 0 else "east" if abs(x2 - size[0]) < 1e-3 else "other"
        return edge, layer, y1, y2

    pairs = [("cap_wr_in[%d]" % bit, "cap_wr_out[%d]" % bit, "west", "east") for bit in range(174)]
    pairs += [("cap_credit_in[%d]" % bit, "cap_credit_out[%d]" % bit, "east", "west") for bit in range(4)]
    for source, target, source_edge, target_edge in pairs:
        first, second = edge_pin(source), edge_pin(target)
        if first is None or second is None:
            fail("through-bus pin %s or %s is not one LEF shape" % (source, target))
        elif (first[0], second[0]) != (source_edge, target_edge) or first[1:] != second[1:]:
            fail("through-bus %s %s and %s %s do not abut (edge, layer, y1, y2)" % (source, first, target, second))
    print("views_check: %d through-bus pairs compared" % len(pairs))


def read_slack(path):
    insertion = {}
    slack = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "insertion":
            insertion[fields[1]] = fields[2:]
        elif fields[0] == "crossing":
            print("views_check: %s: %s slack %s ns on its crossing into the other clock, which no view carries"
                  % (path, fields[1], fields[3]))
        elif fields[0] == "slack":
            value = fields[3]
            if value == "unread":
                slack[fields[1]] = value
            elif value in ("", "INF", "-INF") or abs(float(value)) > 1e20:
                slack[fields[1]] = None
            else:
                slack[fields[1]] = float(value)
        else:
            sys.exit("views_check: unread line in %s: %s" % (path, line.strip()))
    return insertion, slack


def check_slack(args):
    block_insertion, block = read_slack(args.block)
    parent_insertion, parent = read_slack(args.parent)
    exempt = set(args.exempt.split(","))
    print("views_check: %s: not compared: %s" % (args.label, ", ".join(sorted(exempt))))
    compared = 0
    worst = (0.0, None)
    for name, value in sorted(block.items()):
        if re.sub(r"\[\d+\]$", "", name) in exempt or name in exempt:
            continue
        if value == "unread":
            print("views_check: %s: port %s is read by no cell, not compared" % (args.label, name))
            continue
        if value is None:
            fail("%s: port %s has no slack in the block's own timing" % (args.label, name))
            continue
        if parent.get(name) is None:
            fail("%s: port %s has no slack in the parent" % (args.label, name))
            continue
        difference = parent[name] - value
        compared += 1
        if abs(difference) > abs(worst[0]):
            worst = (difference, name)
        if abs(difference) > args.tolerance:
            fail("%s: port %s slack %.3f ns in the parent, %.3f ns in the block, %+.3f apart"
                 % (args.label, name, parent[name], value, difference))
    if not compared:
        fail("%s: no port compared" % args.label)
    print("views_check: %s: %d ports compared, largest difference %+.3f ns at %s, tolerance %.3f ns"
          % (args.label, compared, worst[0], worst[1], args.tolerance))
    for clock in ("clk", "hclk"):
        print("views_check: %s: %s insertion in the block (mean, early, late, reference) %s, given to the parent (early, late) %s"
              % (args.label, clock, " ".join(block_insertion.get(clock, [])), " ".join(parent_insertion.get(clock, []))))


def write_parent(args):
    # One venc instance, every port taken to a parent port of the same name
    text = open(args.netlist).read()
    module = re.search(r"\bmodule\s+venc\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit("views_check: no module venc in %s" % args.netlist)
    declarations = re.findall(r"\n\s*((?:input|output|inout)\s+(?:\[\d+:\d+\]\s*)?[^;]+);", module.group(2))
    names = [name for line in declarations
             for name in re.sub(r"^(input|output|inout)\s+(\[\d+:\d+\]\s*)?", "", line).replace(",", " ").split()]
    with open(args.out, "w") as out:
        out.write("module venc_parent (%s);\n" % ", ".join(names))
        for line in declarations:
            out.write("  %s;\n" % " ".join(line.split()))
        out.write("  venc u_venc (%s);\n" % ", ".join(".%s(%s)" % (name, name) for name in names))
        out.write("endmodule\n")
    print("views_check: wrote %s with %d ports" % (args.out, len(names)))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    structure = commands.add_parser("structure")
    structure.add_argument("--view-dir", required=True)
    structure.add_argument("--lef", required=True)
    structure.add_argument("--gds", required=True)
    structure.add_argument("--netlist", required=True)
    structure.add_argument("--physical-netlist", required=True)
    structure.add_argument("--sdc", required=True, help="functional constraints, for the clock periods")
    structure.add_argument("--shift-sdc", required=True, help="scan shift constraints, for the clock periods")
    structure.add_argument("--period-margin", type=float, default=0.025)
    slack = commands.add_parser("slack")
    slack.add_argument("--label", required=True)
    slack.add_argument("--block", required=True)
    slack.add_argument("--parent", required=True)
    slack.add_argument("--exempt", default="rst_n,scan_en,scan_mode,scan_in,scan_out,clk,hclk")
    slack.add_argument("--tolerance", type=float, default=0.025)
    parent = commands.add_parser("parent")
    parent.add_argument("--netlist", required=True)
    parent.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.command == "structure":
        check_structure(args)
    elif args.command == "parent":
        write_parent(args)
    else:
        check_slack(args)
    if failures:
        print("views_check: %d failures" % len(failures))
        sys.exit(1)
    print("views_check: pass")


if __name__ == "__main__":
    main()
