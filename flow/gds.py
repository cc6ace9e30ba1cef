#!/usr/bin/env python3
# GDS merge

import os
import sys

import klayout.db as db

def_path, gds_path, top_name = sys.argv[1:4]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
flavors = ("R", "L", "SL")

# reader settings from the platform's technology
# The technology's LEF path counts from the DEF's folder, so the LEFs are named here with full paths.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in flavors]

# Each cell is taken from the kit's GDS rather than drawn from its LEF, so the cells keep their own layout.
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = [
    os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds") for flavor in flavors]

# read the routed DEF
print(f"gds: reading {def_path}", flush=True)
layout = db.Layout()
layout.read(def_path, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: the DEF has no cell {top_name}")

# check that every placed cell has a layout
used = set()
for instance in top.each_inst():
    used.add(instance.cell_index)
empty = sorted(layout.cell(index).name for index in used if layout.cell(index).is_empty())
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout, such as {', '.join(empty[:5])}")
print(f"gds: {top.child_instances()} instances of {len(used)} cells", flush=True)

# Pin shapes come on the pin datatype alone. They are copied to the drawn metal, so that the metal under each pin
# is there for the decks and for the top's wires that end on it.
copied = 0
for metal in range(1, 10):
    pin_layer = layout.find_layer(metal * 10 if metal > 1 else 19, 251)
    if pin_layer is None:
        continue
    drawn = layout.layer(metal * 10 if metal > 1 else 19, 0)
    shapes = top.shapes(pin_layer)
    copied += shapes.size()
    top.shapes(drawn).insert(shapes)
print(f"gds: {copied} pin shapes copied to the drawn metal", flush=True)

# write, then read back and check the top cell
layout.write(gds_path)
check = db.Layout()
check.read(gds_path)
tops = [cell.name for cell in check.top_cells()]
if tops != [top_name]:
    sys.exit(f"gds: {gds_path} has the top cells {tops}, not {top_name}")
print(f"gds: wrote {gds_path} with top cell {top_name}, {check.cells()} cells", flush=True)
