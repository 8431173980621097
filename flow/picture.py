# Picture of the routed layout

import os
import re

import pya

lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()

# read the routed layout, with the cells as their abstracts and the supply straps apart
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.instance_property_name = "NAME"
options.lefdef_config.special_routing_suffix = ".STRAP"
options.lefdef_config.special_routing_datatype = 6
layout = pya.Layout()
layout.read(os.environ["DEF"], options)
top = layout.top_cell()
print(f"read {os.environ['DEF']}")

# Short macro names, found by master and instance name as the floorplan finds them.
patterns = [
    ("fakeram_256x128", r"^u_color\.(?:\S+\.)?u_c([0-7])\.", "C"),
    ("fakeram_256x128", r"^u_depth\.(?:\S+\.)?u_d([01])\.", "D"),
    ("fakeram_256x64", r"^u_labels\.(?:\S+\.)?u_l([0-2])\.", "L"),
    ("fakeram_256x64", r"^u_planes\.(?:\S+\.)?u_p\.()", "P"),
    ("fakeram7_64x256", r"^u_fit\.(?:\S+\.)?u_m\.()", "M"),
    ("fakeregfile_64x64", r"^u_cluster\.(?:\S+\.)?u_acc([0-3])\.u_ac\.", "AC"),
    ("fakeregfile_64x64", r"^u_cluster\.(?:\S+\.)?u_acc([0-3])\.u_ap\.", "AP"),
]
macros = {}
for instance in top.each_inst():
    master = instance.cell.name
    name = instance.property("NAME") or ""
    for kind, expression, label in patterns:
        found = re.match(expression, name)
        if master == kind and found:
            macros[label + found.group(1)] = instance.bbox()
placed = [instance for instance in top.each_inst() if instance.cell.name in {kind for kind, _, _ in patterns}]
if len(macros) != len(placed):
    raise SystemExit(f"named {len(macros)} of {len(placed)} macros")
print(f"named {len(macros)} macros: {' '.join(sorted(macros))}")

# Leave out the fill and decoupling cells, so that the cells show where the logic is.
fill = [instance for instance in top.each_inst() if instance.cell.name.startswith(("FILLER", "DECAP"))]
for instance in fill:
    instance.delete()
print(f"left out {len(fill)} fill cells")

def layer_named(name):
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            return index
    return layout.layer(pya.LayerInfo(name))


# Turn the block so that its long west edge, which faces the fabric, is at the bottom.
turn = pya.Trans(pya.Trans.R90)
top.transform(turn)
die = top.bbox()
outline = layer_named("OUTLINE")
frame = layer_named("die")
top.shapes(frame).insert(top.shapes(outline))
top.shapes(outline).clear()
macro_layer = layer_named("macros")
label_layer = layer_named("names")

# Draw each supply strap as its centre line. The M8 and M9 straps are 1.6 um wide and would
# otherwise cover about half of the block, macros included.
metals = ["M5", "M6", "M7", "M8", "M9"]
count = 0
for metal in metals:
    straps = top.shapes(layer_named(metal + ".STRAP"))
    boxes = [shape.bbox() for shape in straps.each()]
    straps.clear()
    for box in boxes:
        middle = box.center()
        if box.width() > box.height():
            ends = [pya.Point(box.left, middle.y), pya.Point(box.right, middle.y)]
        else:
            ends = [pya.Point(middle.x, box.bottom), pya.Point(middle.x, box.top)]
        straps.insert(pya.Path(ends, 0))
    count += len(boxes)
print(f"drew {count} supply straps of {metals[0]} to {metals[-1]} as lines")

# Fill each macro and write its short name across it.
generator = pya.TextGenerator.default_generator()


def write(text, box, height, centered=True):
    region = generator.text(text, layout.dbu, 1.0)
    region = generator.text(text, layout.dbu, height / region.bbox().height())
    spot = region.bbox().center() if centered else pya.Point(region.bbox().left, region.bbox().center().y)
    place = box.center() if centered else pya.Point(box.left, box.center().y)
    top.shapes(label_layer).insert(region.moved(place.x - spot.x, place.y - spot.y))
    return region.bbox().width()


for name, box in macros.items():
    box = box.transformed(turn)
    top.shapes(macro_layer).insert(box)
    write(name, box, min(0.6 * box.height(), 0.8 * box.width() / len(name), 14000))

# Write which edge faces the fabric, and a legend of the layers below it.
text_height = die.width() // 70
edge_text = [("west edge: streams, clk, rst_n", die.bottom - 2 * text_height), ("east edge: ring, scan, BIST", die.top + 2 * text_height)]
for text, y in edge_text:
    write(text, pya.Box(die.left, y, die.right, y), text_height)
styles = [
    ("cells", "OUTLINE", "#68727c", 3),
    ("M5", "M5.STRAP", "#4c7cd0", 1),
    ("M6", "M6.STRAP", "#c060a0", 1),
    ("M7", "M7.STRAP", "#c8a840", 1),
    ("macros", "macros", "#a05a28", 0),
    ("M8", "M8.STRAP", "#50c878", 1),
    ("M9", "M9.STRAP", "#40d0e0", 1),
    ("die", "die", "#a0a0a0", 1),
    ("names", "names", "#ffffff", 0),
]
x = die.left
y = die.bottom - 5 * text_height
middle = y + text_height // 2
sources = {name: source for name, source, _, _ in styles}
for name in ["cells", "macros"] + metals:
    source = sources[name]
    if name == metals[0]:
        x += write("supply straps", pya.Box(x, y, x, y + text_height), text_height, centered=False) + 2 * text_height
    if name in metals:
        top.shapes(layer_named(source)).insert(pya.Path([pya.Point(x, middle), pya.Point(x + 2 * text_height, middle)], 0))
        x += 3 * text_height
    else:
        top.shapes(layer_named(source)).insert(pya.Box(x, y, x + text_height, y + text_height))
        x += 2 * text_height
    x += write(name, pya.Box(x, y, x, y + text_height), text_height, centered=False) + 3 * text_height

# Draw the M5 to M7 straps under the macros, as they run densely over the register files,
# and the sparse M8 and M9 straps and the names on top.
view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
view.set_config("background-color", "#101010")
view.set_config("grid-visible", "false")
for name, source, color, pattern in styles:
    node = pya.LayerPropertiesNode()
    node.name = name
    info = layout.get_info(layer_named(source))
    node.source = f"{info.layer}/{info.datatype}" if info.layer >= 0 else info.name
    node.fill_color = int(color[1:], 16)
    node.frame_color = int(color[1:], 16)
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)

area = top.bbox().enlarged(text_height, text_height).to_dtype(layout.dbu)
for image, width in ((os.environ["IMAGE"], 1600), (os.environ["SMALL_IMAGE"], 800)):
    height = round(width * area.height() / area.width())
    view.save_image_with_options(image, width, height, 0, 3, 0, area, False)
    print(f"wrote {image}, {width} x {height} pixels")
