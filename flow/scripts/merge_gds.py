# GDS merge of the routed DEF with the cell and SRAM layouts
# Run as: klayout -zz -r flow/scripts/merge_gds.py -rd def_file=.. -rd out=.. -rd lefs=".." -rd gds=".." -rd lyt=..

import os
import pya

# Read the DEF with the technology's layer map, macros as empty cells
# The LEF paths go in absolute, since the reader takes them from the DEF's folder.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print("merge_gds: read %s, top cell %s" % (def_file, top.name))

# Fill the empty cells with the layouts of the kit's cells and SRAMs
empty = {cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()}
for path in gds.split():
    layout.read(path)
    print("merge_gds: read %s" % path)
missing = sorted(name for name in empty if layout.cell(name) is None or layout.cell(name).is_empty())
# Raise rather than exit with a message, which KLayout turns into exit status 0
if missing:
    raise RuntimeError("merge_gds: no layout for %d cells, such as %s" % (len(missing), ", ".join(missing[:5])))

# Draw each top-level pin shape as metal too (datatype 16 to 20), so that a
# parent's wires that end on the pin also meet drawn metal
copied = 0
for layer_number in range(67, 73):
    pin = layout.find_layer(layer_number, 16)
    if pin is None:
        continue
    drawing = layout.layer(layer_number, 20)
    for shape in top.shapes(pin).each():
        top.shapes(drawing).insert(shape)
        copied += 1
print("merge_gds: %d pin shapes copied to the drawing layers" % copied)

# Keep only the design's top cell and what it uses
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
layout.write(out)
print("merge_gds: wrote %s" % out)
