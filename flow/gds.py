# GDS merge

import os
import sys

import pya

top = os.environ["TOP"]
platform = os.environ["PLATFORM_DIR"]
lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
cell_gds = os.environ["CELL_GDS"].split()
empty_allowed = os.environ["MACROS"].split()

# Read the DEF with the platform's technology in place. The .lyt names its LEF by a path relative to the DEF, so the LEFs are named here in full.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(os.environ["DEF"], options)
print(f"read {os.environ['DEF']}")

# merge the cell layouts into the cells that the DEF placed
for path in cell_gds:
    layout.read(path)
    print(f"merged {path}")
for cell in list(layout.top_cells()):
    if cell.name != top:
        cell.prune_cell()

# Every cell but the macros, which the kit ships without layout, must have shapes now.
empty = []
for cell in layout.each_cell():
    if cell.name == top or cell.name in empty_allowed:
        continue
    if cell.bbox().empty():
        empty.append(cell.name)
if empty:
    sys.exit(f"cells without layout: {', '.join(sorted(empty)[:20])}")

# The deck reads metal on datatype 0 only, so copy the block pins from the pin datatype onto it.
top_cell = layout.cell(top)
pin_datatype = options.lefdef_config.pins_datatype
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != pin_datatype:
        continue
    target = layout.layer(info.layer, 0)
    shapes = top_cell.shapes(index)
    for shape in shapes.each():
        top_cell.shapes(target).insert(shape)
        copied += 1
print(f"copied {copied} pin shapes to datatype 0")

# Write no time stamps, so that two merges of one layout are equal byte for byte.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(os.environ["GDS"], save_options)
print(f"wrote {os.environ['GDS']}")
