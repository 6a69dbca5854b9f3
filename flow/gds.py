# GDS of the routed design

import os
import re
import sys
import time

import pya


def fail(message):
    print(f"gds: error: {message}")
    sys.exit(1)


def setting(name):
    value = os.environ.get(name, "")
    if not value:
        fail(f"the environment variable {name} is not set")
    return value


def existing(path, what):
    if not os.path.isfile(path):
        fail(f"{what} {path} not found")
    return os.path.abspath(path)


start = time.time()
definition = globals().get("def_file") or fail("name the DEF with -rd def_file=PATH")
stream = globals().get("gds_file") or fail("name the GDS with -rd gds_file=PATH")
top_name = setting("DESIGN")

# Inputs
definition = existing(definition, "DEF")
technology_file = existing(os.path.join(setting("PLATFORM_DIR"), "sky130hd.lyt"), "layer map")
lef_files = [existing(setting(name), "LEF") for name in ("TECH_LEF", "CELL_LEF", "SRAM_LEF")]
cell_gds = os.path.join(setting("PDK_ROOT"), "sky130A", "libs.ref", "sky130_fd_sc_hd", "gds",
                        "sky130_fd_sc_hd.gds")
sram_gds = os.path.join(setting("SRAM_KIT_DIR"), "gds", setting("SRAM") + ".gds")
gds_files = [existing(cell_gds, "cell GDS"), existing(sram_gds, "macro GDS")]

# Reader options of the platform
# Name every LEF by its absolute path and read no other, because the platform's paths count
# from the DEF's folder, and a via whose LEF is not found is dropped with only a warning.
technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_placement_blockages = False
config.produce_blockages = False
config.produce_regions = False

# Read the DEF
print(f"gds: reading {definition}")
for path in lef_files:
    print(f"gds:   with {path}")
layout = pya.Layout()
layout.read(definition, options)
top = layout.cell(top_name)
if top is None:
    fail(f"the DEF holds no design {top_name}")

# Empty the cells that stand for LEF macros, so that the GDS fills them
macro_names = []
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        macro_names.append(cell.name)
        cell.clear()
print(f"gds: {len(macro_names)} masters and {layout.cells() - len(macro_names) - 1} vias in the DEF")

# Merge the layouts
for path in gds_files:
    print(f"gds: merging {path}")
    layout.read(path)

# Check that the GDS gave every cell its layout
missing = sorted(name for name in macro_names if layout.cell(name).is_empty())
for name in missing:
    print(f"gds: error: no GDS cell {name}")
if missing:
    fail(f"{len(missing)} cells of the DEF have no GDS cell")

# Check that every via of the routing has its cell
# The via names are the words that follow a point of a wire.
with open(definition) as channel:
    text = channel.read()
components = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
routing = text[text.find("\nSPECIALNETS"):]
via_words = set(re.findall(r"\)\s+([A-Za-z_][^\s;()]*)", routing)) - {"NEW", "RECT", "VIRTUAL", "MASK"}
lost_vias = sorted(name for name in via_words
                   if layout.cell("VIA_" + name) is None or layout.cell("VIA_" + name).is_empty())
for name in lost_vias:
    print(f"gds: error: via {name} of the routing has no layout")
if lost_vias:
    fail(f"{len(lost_vias)} vias of the routing were dropped")
print(f"gds: {len(via_words)} vias named in the routing, each with its layout")

# Keep the design's own tree
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top_name)
result_top.copy_tree(top)

# Check the result
empty = sorted(cell.name for cell in result.each_cell() if cell.is_empty())
for name in empty:
    print(f"gds: error: cell {name} is empty")
if empty:
    fail(f"{len(empty)} cells are empty")
placed = sum(instance.size() for instance in result_top.each_inst()
             if not instance.cell.name.startswith("VIA_"))
print(f"gds: {placed} of {components} components placed, {result.cells()} cells in the tree")

# Write the GDS
os.makedirs(os.path.dirname(os.path.abspath(stream)), exist_ok=True)
result.write(stream)
box = result_top.dbbox()
print(f"gds: wrote {stream} ({box.width():.2f} x {box.height():.2f} um, {time.time() - start:.0f} s)")
