#!/usr/bin/env python3
# GDS merge

import argparse
import fnmatch
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("def_path")
parser.add_argument("gds_path")
parser.add_argument("top_name")
parser.add_argument("--lef", action="append", default=[], help="LEF of a macro")
parser.add_argument("--gds", action="append", default=[], help="GDS of a macro")
parser.add_argument("--empty", action="append", default=[], help="macros that may have no layout (glob)")
arguments = parser.parse_args()
def_path, gds_path, top_name = arguments.def_path, arguments.gds_path, arguments.top_name
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
flavors = ("R", "L", "SL")

# reader settings from the platform's technology
# The technology's LEF path counts from the DEF's folder, so the LEFs are named here with full paths.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in flavors] + [
    os.path.abspath(path) for path in arguments.lef]

# Each cell is taken from the kit's GDS rather than drawn from its LEF, so the cells keep their own layout.
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = [
    os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds") for flavor in flavors] + [
    os.path.abspath(path) for path in arguments.gds]

# read the routed DEF
print(f"gds: reading {def_path}", flush=True)
layout = db.Layout()
layout.read(def_path, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: the DEF has no cell {top_name}")

# check that every placed cell has a layout
# The kit's SRAM models come without a layout. They stay empty cells, which the decks treat as black boxes with the
# pins of their LEF.
used = set()
for instance in top.each_inst():
    used.add(instance.cell_index)
empty = sorted(layout.cell(index).name for index in used if layout.cell(index).is_empty())
allowed = [name for name in empty if any(fnmatch.fnmatch(name, pattern) for pattern in arguments.empty)]
for name in allowed:
    print(f"gds: {name} has no layout and stays empty", flush=True)
empty = [name for name in empty if name not in allowed]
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
# Leave the time out of the file, so that the same layout gives the same bytes.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_path, save)
check = db.Layout()
check.read(gds_path)
tops = [cell.name for cell in check.top_cells()]
if tops != [top_name]:
    sys.exit(f"gds: {gds_path} has the top cells {tops}, not {top_name}")
print(f"gds: wrote {gds_path} with top cell {top_name}, {check.cells()} cells", flush=True)
