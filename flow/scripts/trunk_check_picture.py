# Pictures of the router check's places on the trunk
#
# Run as klayout -zz -r flow/scripts/trunk_check_picture.py with
# -rd shapes=TSV, the shapes that flow/scripts/trunk_check.tcl writes round
# each place, and -rd out=FOLDER for one PNG a place. The net's own pieces are
# drawn one by one with their outlines, so that a piece laid over another
# shows as two frames.

import collections
import os

import pya

# Layer, colour and fill pattern of each role and layer
STYLES = [
    ("grid", "met4", 0xd0d0d0, 0),
    ("grid", "met5", 0xe8e8e8, 0),
    ("trunk", "met3", 0x909090, 0),
    ("trunk", "met4", 0x909090, 0),
    ("trunk", "met5", 0xb0b0b0, 0),
    ("cell", "cell", 0x303030, 1),
    ("pin", "li1", 0xc08000, 5),
    ("pin", "met1", 0xc08000, 5),
    ("net", "met2", 0x8c564b, 5),
    ("net", "met3", 0x2ca02c, 5),
    ("net", "met5", 0xd62728, 9),
    ("net", "met4", 0x1f5fd0, 5),
    ("net", "via3", 0x000000, 0),
    ("net", "via4", 0x000000, 0),
    ("marker", "marker", 0xff00ff, 0),
]
WIDTH = 480
LEGEND = "met3 green, met4 blue, met5 red, cuts black"


def read_places(path):
    """Return, per place number, its window, marker and shapes."""
    places = collections.OrderedDict()
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 8:
            raise RuntimeError(f"trunk_check_picture: line not understood in {path}: {line.strip()}")
        place, layer, role, name = fields[:4]
        box = [int(value) for value in fields[4:]]
        entry = places.setdefault(place, {"window": None, "marker": None, "title": "", "shapes": []})
        if layer == "window":
            entry["window"] = box
            entry["title"] = f"{role} {name}"
        elif layer == "marker":
            entry["marker"] = box
        else:
            entry["shapes"].append((role, layer, box))
    return places


def draw(number, place, out):
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("place")
    indices = {}
    for index, (role, layer, colour, pattern) in enumerate(STYLES):
        indices[(role, layer)] = layout.layer(index + 1, 0)
    text_layer = layout.layer(100, 0)
    frame_layer = layout.layer(101, 0)

    # Draw the shapes inside the window, each piece of the net on its own
    window = pya.Box(*place["window"])
    for role, layer, box in place["shapes"]:
        if role == "cell":
            layer = "cell"
        key = (role, layer)
        if key not in indices:
            continue
        clipped = pya.Box(*box) & window
        if not clipped.empty():
            top.shapes(indices[key]).insert(clipped)
    x1, y1, x2, y2 = place["window"]
    top.shapes(frame_layer).insert(pya.Box(x1, y1, x2, y2))
    mx, my = place["marker"][:2]
    arm = 400
    marker = indices[("marker", "marker")]
    top.shapes(marker).insert(pya.Path([pya.Point(mx - arm, my - arm), pya.Point(mx + arm, my + arm)], 60))
    top.shapes(marker).insert(pya.Path([pya.Point(mx - arm, my + arm), pya.Point(mx + arm, my - arm)], 60))
    top.shapes(text_layer).insert(pya.Text(place["title"], pya.Trans(pya.Point(x1 + 200, y2 + 800))))
    top.shapes(text_layer).insert(pya.Text(LEGEND, pya.Trans(pya.Point(x1 + 200, y2 + 200))))

    # Render the window
    scratch = os.path.join(out, f"place_{number:02d}.oas")
    layout.write(scratch)
    view = pya.LayoutView()
    view.load_layout(scratch, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "0.6")
    styles = {index + 1: (colour, pattern) for index, (_, _, colour, pattern) in enumerate(STYLES)}
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current()
        colour, pattern = styles.get(properties.source_layer, (0x000000, 1))
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        properties.width = 2 if properties.source_layer <= len(STYLES) else 1
        view.set_layer_properties(iterator, properties)
        iterator.next()
    view.max_hier()
    view.zoom_box(pya.DBox(x1 / 1000.0, y1 / 1000.0, x2 / 1000.0, (y2 + 1200) / 1000.0))
    path = os.path.join(out, f"place_{number:02d}.png")
    view.save_image(path, WIDTH, int(WIDTH * (y2 + 1200 - y1) / (x2 - x1)))
    os.remove(scratch)
    return path


def main():
    places = read_places(shapes)
    if not places:
        print("trunk_check_picture: no place to draw")
        return
    os.makedirs(out, exist_ok=True)
    for number, place in places.items():
        if place["window"] is None or place["marker"] is None:
            raise RuntimeError(f"trunk_check_picture: place {number} has no window or marker")
        path = draw(int(number), place, out)
        print(f"trunk_check_picture: place {number}, {len(place['shapes'])} shapes, {path}")


main()
