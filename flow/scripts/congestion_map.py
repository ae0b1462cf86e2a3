# Congestion map of a global route
#
# Run as klayout -zz -r flow/scripts/congestion_map.py with -rd report=RPT
# (the congestion report of the route stage's first global route), -rd
# def_file=DEF (for the die and the SRAMs), -rd lefs="LEF ..." and -rd out=PNG.
# The router lists each gcell edge whose usage exceeds the capacity left after
# the flow's adjustment, with both figures. Each such gcell is coloured by its
# worst usage against that capacity; gcells not listed are within it.

import os
import re

import pya

BINS = [(1.10, 0xfee08b), (1.25, 0xfc8d59), (1.50, 0xd7301f), (9e9, 0x7f0000)]
BIN_NAMES = ["up to 110%", "110 to 125%", "125 to 150%", "over 150%"]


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


def read_report(path, units):
    """Return {(x1, y1, x2, y2): worst usage against capacity} of the congested gcells."""
    cells = {}
    ratio = None
    entries = 0
    parsed = 0
    with open(path) as report:
        for line in report:
            if line.startswith("violation type:"):
                entries += 1
            comment = re.search(r"capacity:(\d+) usage:(\d+)", line)
            if comment:
                capacity, usage = int(comment.group(1)), int(comment.group(2))
                ratio = usage / capacity if capacity else 9.0
                continue
            box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if box and ratio is not None:
                key = tuple(round(float(v) * units) for v in box.groups())
                cells[key] = max(cells.get(key, 0.0), ratio)
                ratio = None
                parsed += 1
    if parsed != entries:
        raise RuntimeError(f"congestion_map: read {parsed} of the {entries} entries of {path}")
    return cells


def main():
    sizes = read_sizes(lefs.split())
    units, die, macros = read_macros(def_file, sizes)

    cells = read_report(report, units)
    worst = max(cells.values(), default=1.0)

    # Draw the gcells by bin, the SRAMs and a legend
    layout = pya.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("congestion")
    bin_layers = [layout.layer(index + 1, 0) for index in range(len(BINS))]
    macro_layer = layout.layer(30, 0)
    die_layer = layout.layer(40, 0)
    text_layer = layout.layer(41, 0)
    counts = [0] * len(BINS)
    for (x1, y1, x2, y2), value in cells.items():
        index = next(i for i, (limit, _) in enumerate(BINS) if value <= limit)
        counts[index] += 1
        top.shapes(bin_layers[index]).insert(pya.Box(x1, y1, x2, y2))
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
    print(f"congestion_map: {total} gcells over the adjusted capacity, worst {100 * worst:.0f}%")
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
