# Congestion map of a global route
#
# Run as klayout -zz -r flow/scripts/congestion_map.py with -rd guides=GUIDE
# (the guide file of the route stage's first global route), -rd def_file=DEF
# (for the die and the SRAMs), -rd lefs="LEF ..." and -rd out=PNG.
# Each gcell is coloured by the higher of its horizontal and vertical demand:
# the nets whose guides run through it on met2 to met5 for three gcells or
# more, against those layers' tracks in the gcell less the flow's capacity
# adjustment. The guides also widen each route by a gcell around its pins, so
# shorter pieces and met1, the pin layer, are left out: the map shows the
# routes that cross a region, not the wiring inside it. The SRAMs block met2
# to met4, so their share of a gcell takes those layers' tracks away.

import collections
import os
import re

import pya

# Tracks and adjustments as the floorplan and route stages set them
LAYERS = {
    "met1": ("h", 0.34, 0.45),
    "met2": ("v", 0.46, 0.35),
    "met3": ("h", 0.68, 0.10),
    "met4": ("v", 0.92, 0.10),
    "met5": ("h", 3.40, 0.10),
}
BINS = [(0.5, 0xe8f0ff), (0.7, 0x9ecae1), (0.85, 0xfee08b), (1.0, 0xfc8d59), (9e9, 0xb2182b)]
BIN_NAMES = ["under 50%", "50 to 70%", "70 to 85%", "85 to 100%", "over 100%"]


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_macros(path, sizes):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    macros = []
    for name, master, x, y in re.findall(
            r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        if master in sizes and sizes[master][0] > 100 and sizes[master][1] > 100:
            width, height = sizes[master]
            macros.append((name.split(".")[0], int(x), int(y), int(x) + round(width * units), int(y) + round(height * units)))
    return units, die, macros


def read_guides(path):
    """Yield (layer, x1, y1, x2, y2) for every guide box."""
    with open(path) as guides:
        for line in guides:
            words = line.split()
            if len(words) == 5 and words[4] in LAYERS:
                yield words[4], int(words[0]), int(words[1]), int(words[2]), int(words[3])


def main():
    sizes = read_sizes(lefs.split())
    units, die, macros = read_macros(def_file, sizes)

    # Find the gcell grid from the smallest guide box
    boxes = list(read_guides(guides))
    if not boxes:
        raise SystemExit(f"congestion_map: no guide boxes in {guides}")
    gcell = min(min(x2 - x1, y2 - y1) for _, x1, y1, x2, y2 in boxes)
    origin_x = min(x1 for _, x1, _, _, _ in boxes) % gcell
    origin_y = min(y1 for _, _, y1, _, _ in boxes) % gcell
    columns = (die[2] - origin_x) // gcell + 1
    rows = (die[3] - origin_y) // gcell + 1

    # Count the nets on each layer of each gcell
    usage = collections.Counter()
    for layer, x1, y1, x2, y2 in boxes:
        # Count runs along the layer's direction; a box of one gcell is a pin
        # access or a via, which takes no track across the gcell
        direction = LAYERS[layer][0]
        if layer == "met1" or (x2 - x1 if direction == "h" else y2 - y1) <= 2 * gcell:
            continue
        for column in range((x1 - origin_x) // gcell, (x2 - origin_x + gcell - 1) // gcell):
            for row in range((y1 - origin_y) // gcell, (y2 - origin_y + gcell - 1) // gcell):
                usage[(layer, column, row)] += 1

    # Compare with the free tracks, less the SRAMs' share on met1 to met4
    def blocked_share(column, row):
        x1 = origin_x + column * gcell
        y1 = origin_y + row * gcell
        share = 0.0
        for _, mx1, my1, mx2, my2 in macros:
            width = min(x1 + gcell, mx2) - max(x1, mx1)
            height = min(y1 + gcell, my2) - max(y1, my1)
            if width > 0 and height > 0:
                share += width * height / float(gcell * gcell)
        return min(share, 1.0)

    ratio = {}
    worst = 0.0
    for (layer, column, row), count in usage.items():
        direction, pitch, adjustment = LAYERS[layer]
        tracks = gcell / units / pitch * (1.0 - adjustment)
        if layer != "met5":
            tracks *= 1.0 - blocked_share(column, row)
        key = (direction, column, row)
        ratio.setdefault(key, [0.0, 0.0])
        ratio[key][0] += count
        ratio[key][1] += tracks
    cells = {}
    for (direction, column, row), (count, tracks) in ratio.items():
        value = count / tracks if tracks > 0.5 else 0.0
        cells[(column, row)] = max(cells.get((column, row), 0.0), value)
        worst = max(worst, value)

    # Draw the gcells by bin, the SRAMs and a legend
    layout = pya.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("congestion")
    bin_layers = [layout.layer(index + 1, 0) for index in range(len(BINS))]
    macro_layer = layout.layer(30, 0)
    die_layer = layout.layer(40, 0)
    text_layer = layout.layer(41, 0)
    counts = [0] * len(BINS)
    for (column, row), value in cells.items():
        index = next(i for i, (limit, _) in enumerate(BINS) if value < limit)
        counts[index] += 1
        x1 = origin_x + column * gcell
        y1 = origin_y + row * gcell
        top.shapes(bin_layers[index]).insert(pya.Box(x1, y1, x1 + gcell, y1 + gcell))
    top.shapes(die_layer).insert(pya.Box(*die))
    for name, x1, y1, x2, y2 in macros:
        top.shapes(macro_layer).insert(pya.Box(x1, y1, x2, y2))
        top.shapes(text_layer).insert(pya.Text(name, pya.Trans(pya.Point((x1 + x2) // 2, (y1 + y2) // 2))))
    step = (die[2] - die[0]) // len(BINS)
    for index, name in enumerate(BIN_NAMES):
        x = die[0] + index * step
        top.shapes(bin_layers[index]).insert(pya.Box(x, die[1] - 120 * units, x + 60 * units, die[1] - 60 * units))
        top.shapes(text_layer).insert(pya.Text(name, pya.Trans(pya.Point(x + 80 * units, die[1] - 90 * units))))
    total = sum(counts)
    print(f"congestion_map: gcell {gcell / units:.2f} um, {total} gcells in use, worst {100 * worst:.0f}%")
    for name, count in zip(BIN_NAMES, counts):
        print(f"congestion_map: {name:10s} {count:7d} gcells")

    scratch = os.path.splitext(out)[0] + ".oas"
    layout.write(scratch)
    view = pya.LayoutView()
    view.load_layout(scratch, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    colours = {(index + 1, 0): colour for index, (_, colour) in enumerate(BINS)}
    colours[(30, 0)] = 0x000000
    colours[(40, 0)] = 0x000000
    colours[(41, 0)] = 0x000000
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current()
        source = (properties.source_layer, properties.source_datatype)
        properties.fill_color = colours.get(source, 0x000000)
        properties.frame_color = colours.get(source, 0x000000)
        properties.dither_pattern = 1 if source[0] in (30, 40) else 0
        properties.width = 1
        view.set_layer_properties(iterator, properties)
        iterator.next()
    view.max_hier()
    view.zoom_box(pya.DBox(die[0] / units - 20, die[1] / units - 140, die[2] / units + 20, die[3] / units + 20))
    pixels = int(globals().get("width", "1200"))
    aspect = (die[3] - die[1] + 160 * units) / (die[2] - die[0] + 40 * units)
    view.save_image(out, pixels, int(pixels * aspect))
    os.remove(scratch)
    print(f"congestion_map: wrote {out}")


main()
