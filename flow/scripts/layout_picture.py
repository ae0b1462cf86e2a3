# Layout pictures by unit and of the clock trunk
#
# Cells that the flow adds (the clock tree, repair and port buffers) are grey.
#
# Run as klayout -zz -r flow/scripts/layout_picture.py with -rd def_file=DEF,
# -rd lefs="LEF ...", -rd out=PNG, -rd mode=units or trunk, and for the trunk
# -rd trunk=TCL, the list of trunk nets that the clock tree stage writes.

import os
import re

import pya

UNITS = ["u_input", "u_intra", "u_recon", "u_cavlc", "u_rate", "u_wb", "u_ctrl", "u_host", "u_thru"]
UNIT_COLOURS = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf, 0xbcbd22]
OTHER_COLOUR = 0xb0b0b0
MACRO_COLOUR = 0x404040
WIRE_COLOURS = {"met4": 0x1f77b4, "met5": 0xd62728}


def read_sizes(paths):
    """Return the size in microns of each macro of the LEF files."""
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


def read_def(path):
    """Return the units per micron, the die box, the placed components and the nets' text."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = re.findall(
        r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section)
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    return units, die, components, nets


def unit_of(name):
    name = name.replace("\\", "")
    for index, unit in enumerate(UNITS):
        if name.startswith(unit + "."):
            return index
    return None


def trunk_wires(nets, names):
    """Yield (layer, width or None, points) for each routed piece of the named nets."""
    for block in nets.split(";"):
        header = re.match(r"\s*-\s+(\S+)", block)
        if not header or header.group(1).replace("\\", "") not in names:
            continue
        for piece in re.split(r"\b(?:ROUTED|NEW)\b", block)[1:]:
            words = re.match(r"\s*(\S+)\s*(\d+)?", piece)
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece):
                px = points[-1][0] if x == "*" else int(x)
                py = points[-1][1] if y == "*" else int(y)
                points.append((px, py))
            if len(points) >= 2:
                yield words.group(1), words.group(2), "TAPER" in piece, points


def main():
    sizes = read_sizes(lefs.split())
    units, die, components, nets = read_def(def_file)
    layout = pya.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("venc")
    unit_layers = [layout.layer(index + 1, 0) for index in range(len(UNITS))]
    other_layer = layout.layer(20, 0)
    macro_layer = layout.layer(30, 0)
    die_layer = layout.layer(40, 0)
    text_layer = layout.layer(41, 0)
    wire_layers = {name: layout.layer(50 + index, 0) for index, name in enumerate(WIRE_COLOURS)}
    tree_layer = layout.layer(60, 0)

    # Draw the die and the SRAMs
    top.shapes(die_layer).insert(pya.Box(*die))
    trunk_names = set()
    if mode == "trunk":
        listing = re.search(r"set trunk_nets \{([^}]*)\}", open(trunk).read())
        if not listing:
            raise RuntimeError(f"layout_picture: no trunk_nets list in {trunk}")
        trunk_names = set(listing.group(1).split())
    placed = 0
    for name, master, x, y, orient in components:
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = pya.Box(int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))
        if width > 100 and height > 100:
            top.shapes(macro_layer).insert(box)
            label = pya.Text(name.replace("\\", "").split(".")[0], pya.Trans(box.center()))
            top.shapes(text_layer).insert(label)
            continue
        if master.startswith(("sky130_fd_sc_hd__tap", "sky130_fd_sc_hd__fill", "sky130_fd_sc_hd__decap")):
            continue
        placed += 1
        if mode == "units":
            unit = unit_of(name)
            top.shapes(other_layer if unit is None else unit_layers[unit]).insert(box)

    # Draw the trunk wires
    pieces = 0
    if mode == "trunk":
        for layer, width, tapered, points in trunk_wires(nets, trunk_names):
            if layer not in wire_layers:
                continue
            path = pya.Path([pya.Point(x, y) for x, y in points], int(width) if width else 1400)
            top.shapes(wire_layers[layer]).insert(path)
            pieces += 1
        print(f"layout_picture: {pieces} trunk pieces")
        if pieces == 0:
            raise RuntimeError("layout_picture: no trunk wire found")

    # Add the legend below the die
    if mode == "units":
        step = (die[2] - die[0]) // (len(UNITS) + 1)
        for index, unit in enumerate(UNITS + ["other"]):
            x = die[0] + index * step
            layer = unit_layers[index] if index < len(UNITS) else other_layer
            top.shapes(layer).insert(pya.Box(x, die[1] - 120 * units, x + 60 * units, die[1] - 60 * units))
            top.shapes(text_layer).insert(pya.Text(unit, pya.Trans(pya.Point(x + 80 * units, die[1] - 90 * units))))
    if mode == "trunk":
        for index, name in enumerate(WIRE_COLOURS):
            x = die[0] + index * 400 * units
            top.shapes(wire_layers[name]).insert(pya.Box(x, die[1] - 120 * units, x + 60 * units, die[1] - 60 * units))
            top.shapes(text_layer).insert(pya.Text(name, pya.Trans(pya.Point(x + 80 * units, die[1] - 90 * units))))
    print(f"layout_picture: {placed} cells, mode {mode}")

    # Save and render
    scratch = os.path.splitext(out)[0] + ".oas"
    layout.write(scratch)
    view = pya.LayoutView()
    view.load_layout(scratch, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "40")
    colours = {}
    for index, colour in enumerate(UNIT_COLOURS):
        colours[(index + 1, 0)] = colour
    colours[(20, 0)] = OTHER_COLOUR
    colours[(30, 0)] = MACRO_COLOUR
    colours[(40, 0)] = 0x000000
    colours[(41, 0)] = 0x000000
    for index, name in enumerate(WIRE_COLOURS):
        colours[(50 + index, 0)] = WIRE_COLOURS[name]
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current()
        source = (properties.source_layer, properties.source_datatype)
        colour = colours.get(source, 0x000000)
        properties.fill_color = colour
        properties.frame_color = colour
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
    print(f"layout_picture: wrote {out}")


main()
