# Picture of the final layout

import os

import pya

build = os.environ["BUILD_DIR"]
definition = os.path.join(build, "images", "layout.def")
picture = os.path.join(build, "images", "layout.png")
width = int(os.environ.get("IMAGE_WIDTH", "1200"))

# Read the cells and macros of the layout with their abstracts
print(f"image: reading {definition}")
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(os.environ[name]) for name in ("TECH_LEF", "CELL_LEF", "SRAM_LEF")]
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
config.produce_obstructions = True
config.produce_routing = True
config.produce_special_routing = False
config.produce_pins = True
config.produce_lef_pins = False

view = pya.LayoutView()
view.load_layout(definition, options, "")
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Move the die outline to a layer of its own, then flatten the cells into shapes
# KLayout draws instances smaller than a pixel as solid boxes, which would hide the picture.
layout = view.cellview(0).layout()
top = layout.top_cell()
outline = layout.find_layer(pya.LayerInfo("OUTLINE"))
die = layout.layer(pya.LayerInfo("DIE"))
top.shapes(die).insert(top.shapes(outline))
top.shapes(outline).clear()
top.flatten(True)

# Colour the layers: cells, macros, the notch, the die edge, the pins and the clock wires
styles = [
    ("OUTLINE", 0x6fa8dc, 0x6fa8dc, 0, 0),
    ("met1", 0x202080, 0x202080, 1, 0),
    ("met2", 0x202080, 0x202080, 1, 0),
    ("met3", 0x008000, 0x008000, 1, 0),
    ("met4", 0xc000c0, 0xc000c0, 1, 0),
    ("met2.OBS", 0xb0b0b0, 0x404040, 1, 0),
    ("PLACEMENT_BLK", 0xf0c080, 0xc07020, 1, 5),
    ("DIE", 0xffffff, 0x000000, 2, 1),
    ("met2.PIN", 0xc00000, 0xc00000, 2, 0),
    ("met3.PIN", 0xc00000, 0xc00000, 2, 0),
]
view.clear_layers()
indexes = {layout.get_info(index).name: index for index in layout.layer_indexes()}
for name, fill, frame, line_width, pattern in styles:
    if name not in indexes:
        continue
    node = pya.LayerPropertiesNode()
    node.source_layer_index = indexes[name]
    node.source_cellview = 0
    node.fill_color = fill
    node.frame_color = frame
    node.width = line_width
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)

# Write the picture
view.max_hier()
view.zoom_fit()
height = int(width * top.dbbox().height() / top.dbbox().width())
view.save_image(picture, width, height)
print(f"image: wrote {picture} ({width} x {height})")
