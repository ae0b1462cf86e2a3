# Close-up pictures of trunk places

import os
import re
import sys

import pya

# Layer numbers of the scratch layout and how each is drawn, bottom to top:
# (fill, frame, dither pattern, frame width in pixels, transparent)
CELL, MACRO, BLOCKAGE = 1, 2, 3
NET_CELL = 10
STRAP = {"met4": 30, "met5": 31}
WIRE = {"met5": 40, "met4": 41, "met3": 42, "met2": 43, "met1": 44}
VIA, PIN = 50, 51
LABEL_BACK, NET_BACK, LEADER = 60, 61, 62
NET_LABEL = 70
CAPTION, SCALE, FRAME = 90, 91, 92
STYLES = {
    CELL: (0xffffff, 0xa8a8a8, 1, 1, False),
    MACRO: (0x606060, 0x404040, 5, 2, False),
    BLOCKAGE: (0xa0a0a0, 0x909090, 9, 1, False),
    STRAP["met4"]: (0x9ecae1, 0x9ecae1, 0, 1, True),
    STRAP["met5"]: (0xfcbba1, 0xfcbba1, 0, 1, True),
    WIRE["met5"]: (0xd62728, 0xd62728, 4, 1, False),
    WIRE["met4"]: (0x1f4fbf, 0x1f4fbf, 0, 1, False),
    WIRE["met3"]: (0xff8c00, 0xff8c00, 0, 2, False),
    WIRE["met2"]: (0x008080, 0x008080, 0, 2, False),
    WIRE["met1"]: (0x9400d3, 0x9400d3, 0, 2, False),
    VIA: (0x000000, 0x000000, 0, 1, False),
    PIN: (0x000000, 0x000000, 1, 2, False),
    LABEL_BACK: (0xffffff, 0xffffff, 0, 1, False),
    NET_BACK: (0xffffff, 0x404040, 0, 1, False),
    LEADER: (0x404040, 0x404040, 0, 1, False),
    CAPTION: (0x000000, 0x000000, 0, 0, False),
    SCALE: (0x000000, 0x000000, 0, 1, False),
    FRAME: (0x000000, 0x000000, 1, 1, False),
}
LEGEND = [(CELL, "standard cell"), (MACRO, "macro"), (BLOCKAGE, "placement blockage"),
          (STRAP["met4"], "met4 strap"), (STRAP["met5"], "met5 strap"),
          (WIRE["met1"], "met1"), (WIRE["met2"], "met2"), (WIRE["met3"], "met3"),
          (WIRE["met4"], "met4"), (WIRE["met5"], "met5"), (VIA, "via cut"), (PIN, "pin of a trunk net")]
# Cell fill and label colour of each trunk net, blue and red left to the wires
NET_COLOURS = [(0xffbb78, 0xd35f00), (0x98df8a, 0x1e7a1e), (0xc5b0d5, 0x6a3d9a), (0xf7b6d2, 0xc2185b),
               (0xdbdb8d, 0x7a7a00), (0x9edae5, 0x0e7c8c), (0xc49c94, 0x6d3f35), (0xc7c7c7, 0x505050)]
TRUNK_LAYERS = ("met1", "met2", "met3", "met4", "met5")
SKIPPED_CELLS = ("sky130_fd_sc_hd__tap", "sky130_fd_sc_hd__fill", "sky130_fd_sc_hd__decap")
# Size of a character of the renderer's default font, in pixels
CHAR_WIDTH, CHAR_HEIGHT = 8, 13
ORIENTATIONS = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
                "FS": (0, True), "FW": (1, True), "FN": (2, True), "FE": (3, True)}


def fail(message):
    print(f"trunk_place_picture: error: {message}")
    sys.exit(1)


def read_lefs(paths):
    """Return the routing layers' default widths, the vias' shapes and the
    macros' class, size and pin boxes, all in microns."""
    widths, vias, macros = {}, {}, {}
    block_keys = ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE")
    for path in paths:
        block = end = pin = layer = None
        for line in open(path):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] in ("RECT", "POLYGON") and words[1:2] == ["MASK"]:
                del words[1:3]
            if block is None:
                if words[0] in block_keys and len(words) >= 2:
                    block, end, layer = words[0], words[1], None
                    if block == "VIA":
                        vias[end] = []
                    if block == "MACRO":
                        macros[end] = {"class": None, "size": None, "pins": {}, "outputs": set()}
                elif words[0] in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                    block, end = words[0], words[0]
                continue
            if words[0] == "END" and words[1:2] == [end] and pin is None:
                block = end = None
                continue
            if block == "LAYER":
                if words[0] == "WIDTH" and len(words) == 3 and end not in widths:
                    widths[end] = float(words[1])
            elif block == "VIA":
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    vias[end].append((layer, [float(v) for v in words[1:5]]))
            elif block == "MACRO":
                macro = macros[end]
                if words[0] == "CLASS" and pin is None:
                    macro["class"] = words[1]
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = []
                elif pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    macro["outputs"].add(pin)
                elif words[0] == "OBS":
                    pin = "OBS"
                elif pin and words[0] == "END":
                    if words[1:2] == [pin] or pin == "OBS" and len(words) == 1:
                        pin = None
                elif pin and pin != "OBS" and words[0] == "LAYER":
                    layer = words[1]
                elif pin and pin != "OBS" and words[0] in ("RECT", "POLYGON"):
                    values = [float(v) for v in words[1:] if re.match(r"-?[\d.]+$", v)]
                    xs, ys = values[0::2], values[1::2]
                    macro["pins"][pin].append((layer, min(xs), min(ys), max(xs), max(ys)))
    return widths, vias, macros


def section(text, name):
    """Return the text of one DEF section, or an empty string."""
    match = re.search(r"\n%s \d+ ;(.*?)\nEND %s\b" % (name, name), text, re.S)
    return match.group(1) if match else ""


def tokens(text):
    return text.replace("(", " ( ").replace(")", " ) ").split()


def wiring(body, special):
    """Yield the statements of a net's routing as (layer, width or None,
    taper, [points], [rects], [vias]); a point is (x, y, extension or None)
    and a VIRTUAL point starts a new run of points, written as None."""
    words = tokens(body)
    statement = None
    routing = False
    i = 0
    while i < len(words):
        word = words[i]
        if word == ";":
            break
        if word == "+":
            keyword = words[i + 1] if i + 1 < len(words) else ""
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                if statement:
                    yield statement
                statement, routing = [], True
                i += 2
                continue
            if keyword in ("SHAPE", "MASK", "STYLE") and routing:
                i += 3
                continue
            if keyword in ("RECT", "POLYGON") and routing and special:
                if statement:
                    yield statement
                end = words.index(";", i) if ";" in words[i:] else len(words)
                stop = next((k for k in range(i + 2, end) if words[k] in ("+", "NEW")), end)
                values = [int(v) for v in words[i + 3:stop] if re.match(r"-?\d+$", v)]
                box = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                statement = [words[i + 2], 0, False, [], [box], []]
                i = stop
                continue
            if keyword == "VIA" and routing:
                fail("a special net's + VIA statement is not read by this script")
            if statement:
                yield statement
            statement, routing = None, False
            i += 2
            continue
        if not routing:
            i += 1
            continue
        if word == "NEW":
            if statement:
                yield statement
            statement = []
            i += 1
            continue
        if statement == []:
            statement = [word, None, False, [], [], []]
            if special:
                statement[1] = int(words[i + 1])
                i += 1
            i += 1
            continue
        if word == "TAPER":
            statement[2] = True
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            i += 1
        elif word == "(":
            if statement[5]:
                fail(f"a wire goes on past the via {statement[5][-1][0]} in one statement, "
                     "which this script does not read")
            end = words.index(")", i)
            values = words[i + 1:end]
            last = next((p for p in reversed(statement[3]) if p), None)
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else None
            statement[3].append((x, y, extension))
            i = end
        elif word == "RECT":
            end = words.index(")", i)
            x, y = statement[3][-1][:2]
            dx1, dy1, dx2, dy2 = (int(v) for v in words[i + 2:end])
            statement[4].append((x + dx1, y + dy1, x + dx2, y + dy2))
            i = end
        elif word == "VIRTUAL":
            statement[3].append(None)
        elif word != ")":
            x, y = statement[3][-1][:2]
            statement[5].append((word, x, y))
        i += 1
    if statement:
        yield statement


def statement_boxes(statement, width, extend):
    """Return the metal boxes of one routing statement, in DEF units."""
    layer, _, _, points, rects, _ = statement
    half = width // 2
    boxes = list(rects)
    for start, end in zip(points, points[1:]):
        if start is None or end is None:
            continue
        (xa, ya, ea), (xb, yb, eb) = start, end
        ea = (half if extend else 0) if ea is None else ea
        eb = (half if extend else 0) if eb is None else eb
        if (xa, ya) > (xb, yb):
            (xa, ya, ea), (xb, yb, eb) = (xb, yb, eb), (xa, ya, ea)
        if ya == yb and xa != xb:
            boxes.append((xa - ea, ya - half, xb + eb, ya + half))
        elif xa == xb and ya != yb:
            boxes.append((xa - half, ya - ea, xa + half, yb + eb))
        elif xa != xb:
            boxes.append((min(xa, xb) - half, min(ya, yb) - half, max(xa, xb) + half, max(ya, yb) + half))
    return boxes


def placement(x, y, orient, width, height):
    """Return the transformation of a component's master to its place, the
    DEF point being the lower left of the placed box."""
    rotation, mirror = ORIENTATIONS[orient]
    turn = pya.Trans(rotation, mirror, 0, 0)
    box = turn * pya.Box(0, 0, width, height)
    return pya.Trans(rotation, mirror, x - box.left, y - box.bottom)


def read_def(path):
    print(f"trunk_place_picture: reading {path}")
    text = open(path).read()
    design = {}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["rules"] = {}
    for rule in re.finditer(r"- (\S+)(.*?);", section(text, "NONDEFAULTRULES"), re.S):
        design["rules"][rule.group(1)] = {layer: int(width) for layer, width in
                                          re.findall(r"LAYER (\S+) WIDTH (\d+)", rule.group(2))}
    design["vias"] = {}
    for via in re.finditer(r"- (\S+)(.*?);", section(text, "VIAS"), re.S):
        body = via.group(2)
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
        if layers:
            cut = [int(v) for v in re.search(r"\+ CUTSIZE (\d+) (\d+)", body).groups()]
            spacing = [int(v) for v in re.search(r"\+ CUTSPACING (\d+) (\d+)", body).groups()]
            grid = re.search(r"\+ ROWCOL (\d+) (\d+)", body)
            rows, columns = (int(v) for v in grid.groups()) if grid else (1, 1)
            width = columns * cut[0] + (columns - 1) * spacing[0]
            height = rows * cut[1] + (rows - 1) * spacing[1]
            design["vias"][via.group(1)] = [(layers.group(2), -width // 2, -height // 2, width // 2, height // 2)]
        else:
            design["vias"][via.group(1)] = [
                (layer, int(a), int(b), int(c), int(d)) for layer, a, b, c, d in
                re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)]
    design["components"] = re.findall(
        r"\n\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)",
        section(text, "COMPONENTS"))
    design["by_name"] = {entry[0]: entry for entry in design["components"]}
    design["blockages"] = [
        tuple(int(v) for v in box) for box in
        re.findall(r"- PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section(text, "BLOCKAGES"))]
    design["pins"] = section(text, "PINS")
    design["straps"] = []
    for statement in wiring(section(text, "SPECIALNETS"), special=True):
        if statement[0] in STRAP:
            design["straps"] += [(statement[0], box) for box in statement_boxes(statement, statement[1], False)]
    nets = section(text, "NETS")
    design["nets"] = {}
    starts = [(match.start(), match.group(1)) for match in re.finditer(r"\n\s*- (\S+)", nets)]
    for (start, name), (end, _) in zip(starts, starts[1:] + [(len(nets), None)]):
        design["nets"][name] = (start, end)
    design["nets_text"] = nets
    print(f"trunk_place_picture: {len(design['components'])} placed components, {len(design['nets'])} nets")
    return design


def read_places(places_text):
    """Return places from text like "NAME X0 Y0 X1 Y1 [NET ...], ..."."""
    places = []
    for entry in places_text.split(","):
        words = entry.split()
        if not words:
            continue
        try:
            box = [float(v) for v in words[1:5]]
        except ValueError:
            fail(f"place '{entry.strip()}' is not NAME X0 Y0 X1 Y1 [NET ...]")
        if len(box) != 4 or box[2] <= box[0] or box[3] <= box[1]:
            fail(f"place '{entry.strip()}' is not NAME X0 Y0 X1 Y1 [NET ...] with X1 > X0 and Y1 > Y0")
        places.append((words[0], box, words[5:]))
    return places


def report_places(path, margin):
    """Return one place for each group of the trunk report's exceptions that
    lie within twice the margin of each other, with the margin around them."""
    lines = open(path).read().splitlines()
    summary = [line for line in lines if re.match(r"trunk_report: \d+ exceptions$", line)]
    if not summary:
        fail(f"{path} has no line 'trunk_report: N exceptions', so it is not a whole trunk report")
    boxes = []
    for line in lines:
        if not line.startswith("trunk_report: exception "):
            continue
        text = line[len("trunk_report: exception "):]
        net = text.split(":")[0]
        piece = re.search(r"a ([\d.]+) um piece .* at \((-?[\d.]+), (-?[\d.]+)\)$", text)
        spacing = re.search(r"within the rule's spacing at \((-?[\d.]+), (-?[\d.]+)\)$", text)
        if piece:
            length, x, y = (float(v) for v in piece.groups())
        elif spacing:
            length, (x, y) = 0.0, (float(v) for v in spacing.groups())
        elif re.search(r": (not in the DEF|not routed|no non-default rule|met\d at [\d.]+ um, under)", text):
            print(f"trunk_place_picture: no place to draw for exception '{text}'")
            continue
        else:
            fail(f"unparsed exception line in {path}: {line}")
        # A piece runs right or up from its point, so take both
        boxes.append(([x - margin, y - margin, x + length + margin, y + length + margin], {net}))
    total = int(summary[0].split()[1])
    listed = sum(line.startswith("trunk_report: exception ") for line in lines)
    if listed != total:
        fail(f"{path} lists {listed} exception lines but counts {total}")
    print(f"trunk_place_picture: {len(boxes)} of {total} exceptions in {path} have a place")

    # Merge overlapping windows
    merged = True
    while merged:
        merged = False
        for i in range(len(boxes)):
            for j in range(i + 1, len(boxes)):
                a, b = boxes[i][0], boxes[j][0]
                if a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]:
                    box = [min(a[0], b[0]), min(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3])]
                    boxes[i] = (box, boxes[i][1] | boxes[j][1])
                    del boxes[j]
                    merged = True
                    break
            if merged:
                break
    places = []
    for box, nets in sorted(boxes, key=lambda entry: (entry[0][1], entry[0][0])):
        box = [round(v) for v in box]
        first = sorted(nets)[0]
        name = f"{first[:-4] if first.endswith('_net') else first}_{box[0]}_{box[1]}"
        places.append((name, box, sorted(nets)))
    return places


class Picture:
    """One place's scratch layout in DEF units, clipped to the drawn area."""

    def __init__(self, units, area, pixels):
        self.layout = pya.Layout()
        self.layout.dbu = 1.0 / units
        self.top = self.layout.create_cell("place")
        self.area = area
        self.scale = area.width() / pixels
        self.labels = []
        self.leaders = []
        self.avoid = []
        self.net_colours = []

    def shapes(self, layer):
        return self.top.shapes(self.layout.layer(layer, 0))

    def box(self, layer, box, clip=True):
        box = box & self.area if clip else box
        if not box.empty() and box.width() > 0 and box.height() > 0:
            self.shapes(layer).insert(box)
            return True
        return False

    def pixel_box(self, layer, x, y, left, bottom, right, top):
        """Draw a box given in pixels around the point (x, y)."""
        scale = self.scale
        self.box(layer, pya.Box(round(x + left * scale), round(y + bottom * scale),
                                round(x + right * scale), round(y + top * scale)), clip=False)

    def text(self, layer, string, x, y):
        text = pya.Text(string, pya.Trans(pya.Point(round(x), round(y))))
        text.valign = pya.VAlign.VAlignCenter
        self.shapes(layer).insert(text)

    def label_size(self, string):
        return (CHAR_WIDTH * len(string) + 4) * self.scale, CHAR_HEIGHT * self.scale

    def place_label(self, layer, string, target, candidates, ground=LABEL_BACK):
        """Put a label on a white ground at the candidate point that covers
        the fewest other labels and shapes, nearest its target first, with a
        leader line to the target's centre."""
        width, height = self.label_size(string)
        centre = target.center()
        pixel = self.scale ** 2
        best = None
        for index, (x, y) in enumerate(candidates):
            box = pya.Box(round(x), round(y - height / 2), round(x + width), round(y + height / 2))
            if not self.area.contains(box.p1) or not self.area.contains(box.p2):
                continue
            start = pya.Point(min(max(centre.x, box.left), box.right), min(max(centre.y, box.bottom), box.top))
            leader = pya.Box(start, centre)
            score = index * 4 * pixel
            score += sum(100 * (box & other).area() for other in self.labels if box.overlaps(other))
            score += sum((box & other).area() + 40 * pixel for other in self.avoid if box.overlaps(other))
            score += sum(200 * pixel for other in self.labels if leader.overlaps(other))
            score += sum(200 * pixel for other in self.leaders if box.overlaps(other))
            if best is None or score < best[0]:
                best = (score, box, start, leader)
        if best is None:
            return
        _, box, start, leader = best
        self.labels.append(box)
        self.shapes(ground).insert(box)
        self.text(layer, string, box.left + 2 * self.scale, box.center().y)
        if not box.contains(centre):
            self.leaders.append(leader)
            self.shapes(LEADER).insert(pya.Path([start, centre], 2 * max(1, round(self.scale / 2))))

    def render(self, out, pixels, caption_height):
        view = pya.LayoutView()
        view.show_layout(self.layout, False)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-font", "0")
        styles = dict(STYLES)
        for index, (fill, dark) in enumerate(self.net_colours):
            styles[NET_CELL + index] = (fill, dark, 0, 1, False)
            styles[NET_LABEL + index] = (dark, dark, 0, 0, False)
        iterator = view.begin_layers()
        while not iterator.at_end():
            properties = iterator.current()
            fill, frame, dither, width, transparent = styles[properties.source_layer]
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = dither
            properties.width = width
            properties.transparent = transparent
            if properties.source_layer == FRAME:
                properties.line_style = 2
            view.set_layer_properties(iterator, properties)
            iterator.next()
        view.max_hier()
        area = self.area
        bottom = area.bottom - caption_height * self.scale
        dbu = self.layout.dbu
        view.zoom_box(pya.DBox(area.left * dbu, bottom * dbu, area.right * dbu, area.top * dbu))
        view.save_image(out, pixels, round(area.height() / self.scale) + caption_height)


def net_shapes(design, lefs, net, area):
    """Return a trunk net's connections, its metal boxes by layer and its via
    cuts that touch the area."""
    units = design["units"]
    widths, vias, _ = lefs
    start, end = design["nets"][net]
    block = design["nets_text"][start:end]
    connections = re.findall(r"\( (\S+) (\S+) \)", block.split("+", 1)[0])
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", block)
    rule_widths = design["rules"].get(rule.group(1), {}) if rule else {}
    wires, cuts = [], []
    for statement in wiring(block, special=False):
        layer, _, taper = statement[:3]
        width = rule_widths[layer] if not taper and layer in rule_widths else round(widths.get(layer, 0) * units)
        if layer in TRUNK_LAYERS:
            for box in statement_boxes(statement, width, True):
                if area.overlaps(pya.Box(*box)):
                    wires.append((layer, pya.Box(*box)))
        for via, x, y in statement[5]:
            shapes = design["vias"].get(via)
            if shapes is None and via in vias:
                shapes = [(via_layer, *(round(v * units) for v in rect)) for via_layer, rect in vias[via]]
            if shapes is None:
                fail(f"via {via} of net {net} is in neither the DEF nor the LEFs")
            for via_layer, x1, y1, x2, y2 in shapes:
                cut = pya.Box(x + x1, y + y1, x + x2, y + y2)
                if (via_layer.startswith("via") or via_layer == "mcon") and area.overlaps(cut):
                    cuts.append(cut)
    return connections, wires, cuts


def net_pins(design, lefs, net, connections, area):
    """Return the boxes of a trunk net's cell pins and ports in the area and
    the cells that it reaches there, with whether the net is their output."""
    units = design["units"]
    macros = lefs[2]
    pins, reached = [], []
    for component, pin in connections:
        entry = design["by_name"].get(component)
        if component == "PIN" or entry is None:
            continue
        if entry[1] not in macros:
            fail(f"cell {entry[1]} of {component} on net {net} is in none of the LEFs")
        macro = macros[entry[1]]
        size = [round(v * units) for v in macro["size"]]
        trans = placement(int(entry[2]), int(entry[3]), entry[4], *size)
        cell_box = trans * pya.Box(0, 0, *size)
        if area.overlaps(cell_box):
            reached.append((component, cell_box, pin in macro["outputs"]))
        pin_box = pya.Box()
        for _, x1, y1, x2, y2 in macro["pins"].get(pin, []):
            pin_box += trans * pya.Box(*(round(v * units) for v in (x1, y1, x2, y2)))
        if not pin_box.empty() and area.contains(pin_box.center()):
            pins.append(pin_box)
    for port in re.finditer(r"\n\s*- \S+ \+ NET %s\b(.*?);" % re.escape(net), design["pins"], re.S):
        rects = re.findall(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port.group(1))
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port.group(1))
        if rects and place:
            rotation, mirror = ORIENTATIONS[place.group(3)]
            trans = pya.Trans(rotation, mirror, int(place.group(1)), int(place.group(2)))
            pin_box = trans * pya.Box(*(int(v) for v in rects[0]))
            if area.contains(pin_box.center()):
                pins.append(pin_box)
    return pins, reached


def draw_place(design, lefs, trunk_nets, name, box_um, named, out, pixels):
    """Draw one place into out; return the faults that stop it."""
    units = design["units"]
    macros = lefs[2]
    window = pya.Box(*(round(v * units) for v in box_um))
    print(f"trunk_place_picture: place {name}, ({box_um[0]:g}, {box_um[1]:g}) to ({box_um[2]:g}, {box_um[3]:g}) um")

    # Widen a flat window's drawn area to half as high as wide, for the labels
    area = pya.Box(window)
    if window.height() < window.width() // 2:
        grow = (window.width() // 2 - window.height()) // 2
        area = pya.Box(window.left, window.bottom - grow, window.right, window.top + grow)
    picture = Picture(units, area, pixels)

    # Collect the trunk nets in the area and check the named ones
    faults = [f"{name}: net {net} is not in the trunk list" for net in named if net not in trunk_nets]
    shown = []
    for net in trunk_nets:
        if net not in design["nets"]:
            if net in named:
                faults.append(f"{name}: net {net} is not in the DEF")
            continue
        connections, wires, cuts = net_shapes(design, lefs, net, area)
        pins, reached = net_pins(design, lefs, net, connections, area)
        inside = [box for _, box in wires if window.overlaps(box)]
        if net in named and not inside:
            faults.append(f"{name}: net {net} has no wire in the window")
        if wires or pins:
            shown.append((net, wires, cuts, pins, reached, bool(inside)))
    if not any(entry[5] for entry in shown):
        faults.append(f"{name}: no trunk wire in the window")
    if faults:
        return faults

    # Give the named nets the first colours
    shown.sort(key=lambda entry: (entry[0] not in named, trunk_nets.index(entry[0])))
    picture.net_colours = [NET_COLOURS[index % len(NET_COLOURS)] for index in range(len(shown))]
    print(f"trunk_place_picture: {len(shown)} trunk nets drawn: {' '.join(entry[0] for entry in shown)}")

    # Draw the cells, macros and blockages
    cells = 0
    for component, master, x, y, orient in design["components"]:
        if master not in macros or master.startswith(SKIPPED_CELLS):
            continue
        size = [round(v * units) for v in macros[master]["size"]]
        cell_box = placement(int(x), int(y), orient, *size) * pya.Box(0, 0, *size)
        if not area.overlaps(cell_box):
            continue
        if macros[master]["class"] == "BLOCK":
            picture.box(MACRO, cell_box)
            corner = pya.Point(max(cell_box.left, area.left), min(cell_box.top, area.top))
            candidates = [(corner.x + 4 * picture.scale, corner.y - (10 + 14 * k) * picture.scale) for k in range(6)]
            picture.place_label(CAPTION, component.replace("\\", ""), pya.Box(corner, corner), candidates)
        elif picture.box(CELL, cell_box):
            cells += 1
    for blockage in design["blockages"]:
        picture.box(BLOCKAGE, pya.Box(*blockage))
    if area != window:
        picture.shapes(FRAME).insert(window)

    # Draw the straps of the supply grid
    straps = 0
    for layer, box in design["straps"]:
        straps += picture.box(STRAP[layer], pya.Box(*box))

    # Fill each reached cell in the colour of the net that it drives, or
    # else of the first net that reaches it
    owner = {}
    for index, (net, _, _, _, reached, _) in enumerate(shown):
        for component, cell_box, drives in reached:
            if component not in owner or drives:
                owner[component] = (index, cell_box & area)
    for component, (index, cell_box) in owner.items():
        picture.box(NET_CELL + index, cell_box)
        picture.avoid.append(cell_box)

    # Draw each trunk net's wires, vias and pins
    pieces = 0
    for net, wires, cuts, pins, _, _ in shown:
        for layer, box in wires:
            pieces += picture.box(WIRE[layer], box)
            picture.avoid.append(box & area)
        for cut in cuts:
            picture.box(VIA, cut)
        for pin_box in pins:
            centre = pin_box.center()
            picture.pixel_box(PIN, centre.x, centre.y, -4, -4, 4, 4)
            picture.avoid.append(pya.Box(centre, centre).enlarged(round(4 * picture.scale)))
    print(f"trunk_place_picture: {cells} cells, {straps} strap pieces, {pieces} trunk wire pieces, "
          f"{len(owner)} cells reached")

    # Label each net beside its longest wire, upper layers first
    step = 14 * picture.scale
    rank = {"met5": 0, "met4": 0, "met3": 1, "met2": 2, "met1": 3}
    for index, (net, wires, _, _, _, _) in enumerate(shown):
        if not wires:
            continue
        clipped = [(layer, box & area) for layer, box in wires]
        layer, wire = min(clipped, key=lambda item: (rank[item[0]], -max(item[1].width(), item[1].height())))
        width, _ = picture.label_size(net)
        candidates = []
        for fraction in (0.5, 0.3, 0.7, 0.15, 0.85):
            x = wire.left + fraction * wire.width()
            y = wire.bottom + fraction * wire.height()
            for offset in (1, -1, 2, -2, 3, -3):
                if wire.width() >= wire.height():
                    candidates.append((x - width / 2, wire.center().y + offset * step))
                elif offset > 0:
                    candidates.append((wire.right + 4 * picture.scale, y + (offset - 1) * step))
                else:
                    candidates.append((wire.left - 4 * picture.scale - width, y + (offset + 1) * step))
        picture.place_label(NET_LABEL + index, net, wire, candidates, NET_BACK)

    # Label each reached cell once
    for component, (index, cell_box) in sorted(owner.items(), key=lambda item: -item[1][1].center().y):
        label = component.replace("\\", "")
        width, height = picture.label_size(label)
        gap = 6 * picture.scale
        candidates = []
        for ring in range(8):
            for side in range(-ring, ring + 1):
                y = cell_box.center().y + side * height
                candidates.append((cell_box.right + 3 * picture.scale + ring * gap, y))
                candidates.append((cell_box.left - 3 * picture.scale - width - ring * gap, y))
            for x in (cell_box.left, cell_box.right - width):
                candidates.append((x, cell_box.top + (ring + 0.7) * height))
                candidates.append((x, cell_box.bottom - (ring + 0.7) * height))
        picture.place_label(NET_LABEL + index, label, cell_box, candidates)

    # Write the caption below the drawn area
    scale = picture.scale
    row = 18 * scale
    y = area.bottom - row
    caption = f"{name}: window ({box_um[0]:g}, {box_um[1]:g}) to ({box_um[2]:g}, {box_um[3]:g}) um"
    if area != window:
        caption += (f", dashed, in ({area.left / units:g}, {area.bottom / units:g})"
                    f" to ({area.right / units:g}, {area.top / units:g}) um")
    picture.text(CAPTION, caption, area.left + 6 * scale, y)
    y -= row
    source = os.path.basename(design["path"]) + (f" of {design['run']}" if design["run"] else "")
    picture.text(CAPTION, f"{source}, drawn by make trunk-places", area.left + 6 * scale, y)

    # Draw the scale bar
    y -= row
    x = area.left + 6 * scale
    length = max(v for v in (1, 2, 5, 10, 20, 50, 100, 200, 500) if v * units <= area.width() / 6)
    bar = pya.Box(round(x), round(y - 2 * scale), round(x + length * units), round(y + 2 * scale))
    picture.box(SCALE, bar, clip=False)
    for end in (x, x + length * units):
        picture.pixel_box(SCALE, end, y, -1, -5, 1, 5)
    picture.text(CAPTION, f"{length} um", x + length * units + 6 * scale, y)
    x += length * units + (CHAR_WIDTH * (len(str(length)) + 3) + 20) * scale

    # Write the legend, the nets in their colours
    entries = [(layer, string, CAPTION) for layer, string in LEGEND]
    entries += [(NET_CELL + index, entry[0], NET_LABEL + index) for index, entry in enumerate(shown)]
    for layer, string, text_layer in entries:
        width = (22 + CHAR_WIDTH * len(string) + 14) * scale
        if x + width > area.right:
            x = area.left + 6 * scale
            y -= row
        if layer == PIN:
            picture.pixel_box(layer, x, y, 4, -4, 12, 4)
        elif layer == VIA:
            picture.pixel_box(layer, x, y, 6, -2, 10, 2)
        else:
            picture.pixel_box(layer, x, y, 0, -5, 16, 5)
        picture.text(text_layer, string, x + 22 * scale, y)
        x += width
    picture.render(out, pixels, round((area.bottom - y) / scale) + 12)
    print(f"trunk_place_picture: wrote {out} ({os.path.getsize(out) // 1024} kB)")
    return []


def main():
    # Read the arguments given with -rd
    settings = globals()
    for required in ("def_file", "lefs", "trunk", "out_dir"):
        if required not in settings:
            fail(f"give -rd {required}=...")
    pixels = int(settings.get("width", "900"))
    margin = float(settings.get("margin", "40"))
    if settings.get("places", "").strip():
        places = read_places(settings["places"])
    elif settings.get("report"):
        places = report_places(settings["report"], margin)
    else:
        fail("give -rd places=\"NAME X0 Y0 X1 Y1 [NET ...], ...\" or -rd report=TRUNK_REPORT")
    if not places:
        print("trunk_place_picture: the trunk report lists no exception with a place, so there is nothing to draw")
        return

    # Read the trunk list, the LEFs and the DEF
    listing = re.search(r"set trunk_nets \{([^}]*)\}", open(settings["trunk"]).read())
    if not listing:
        fail(f"no trunk_nets list in {settings['trunk']}")
    trunk_nets = listing.group(1).split()
    lefs = read_lefs(settings["lefs"].split())
    for layer in TRUNK_LAYERS:
        if layer not in lefs[0]:
            fail(f"no width of {layer} in the LEFs {settings['lefs']}")
    design = read_def(settings["def_file"])
    design["path"] = settings["def_file"]
    design["run"] = settings.get("run", "").strip()

    # Draw every place, then fail if any could not be drawn
    os.makedirs(settings["out_dir"], exist_ok=True)
    faults = []
    for name, box, named in places:
        out = os.path.join(settings["out_dir"], f"trunk_place_{name}.png")
        if os.path.exists(out):
            os.remove(out)
        faults += draw_place(design, lefs, trunk_nets, name, box, named, out, pixels)
    for fault in faults:
        print(f"trunk_place_picture: error: {fault}")
    if faults:
        sys.exit(1)
    print(f"trunk_place_picture: {len(places)} places drawn")


main()
