# Tsavorite-RGE layout picture
#
# Run with: klayout -zz -r scripts/layout_image.py -rd input=LAYOUT -rd output=PNG
#   [-rd lefs="TECH.lef CELLS.lef ..."] for a DEF, with absolute paths,
#   [-rd layers="met4 met5"] [-rd width=PIXELS] [-rd max_kb=KB]

import os
import sys

import pya

source = globals().get("input", "")
target = globals().get("output", "")
lefs = globals().get("lefs", "").split()
shown = globals().get("layers", "met1 met2 met3 met4 met5").split()
width = int(globals().get("width", "1100"))
max_kb = int(globals().get("max_kb", "300"))

if not source or not os.path.isfile(source):
    print(f"layout_image: cannot read '{source}'")
    sys.exit(1)
if source.endswith(".def") and not lefs:
    print("layout_image: a DEF needs its LEF files (lefs)")
    sys.exit(1)

options = pya.LoadLayoutOptions()
if lefs:
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.produce_cell_outlines = True

view = pya.LayoutView()
view.load_layout(source, options, True)
layout = view.active_cellview().layout()
print(f"layout_image: read {source}, top cell {layout.top_cell().name}, {layout.layers()} layers")

# Draw cell outlines and the routing layers only, each in its own colour.
view.max_hier_levels = 1
colours = {"li1": 0x9090ff, "met1": 0x4060ff, "met2": 0xff4040, "met3": 0x40c040,
           "met4": 0xd0a000, "met5": 0xb040b0}
numbers = {67: "li1", 68: "met1", 69: "met2", 70: "met3", 71: "met4", 72: "met5"}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    info = layout.get_info(node.layer_index()) if node.layer_index() >= 0 else None
    name = ""
    if info is not None:
        name = numbers.get(info.layer, "") if info.name == "" else info.name.split(".")[0]
        if info.datatype not in (0, 20) and info.name == "":
            name = ""
    if name in colours:
        node.fill_color = colours[name]
        node.frame_color = colours[name]
        node.dither_pattern = 1
        node.visible = name in shown
    else:
        node.visible = name == "" and info is not None and info.name.endswith("OUTLINE")
    iterator.next()

box = layout.top_cell().bbox().to_dtype(layout.dbu)
view.zoom_box(box)
height = int(width * box.height() / box.width())
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-color", "#606060")
# A routed layout shows its wiring alone: the frames of half a million
# cells, fill included, would hide it.
if not lefs:
    view.set_config("inst-visible", "false")
view.save_image(target, width, height)
size = os.path.getsize(target) // 1024
print(f"layout_image: wrote {target}, {width} x {height} pixels, {size} KB")
if size > max_kb:
    print(f"layout_image: {target} is over {max_kb} KB")
    sys.exit(1)
