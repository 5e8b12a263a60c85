# GDS of the final layout

# Run as: klayout -zz -r flow/gds_merge.py -rd def_file=DEF -rd gds=GDS -rd top=TOP

import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
tech_file = os.path.join(platform, "KLayout", "asap7.lyt")
lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_32x46.lef")]
gds_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "R", "SL")]
black_boxes = {"fakeregfile_32x46"}

# Read the DEF with the platform's layer map
# The technology file names its LEFs relative to the DEF's folder, so they are given here by full path.
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
print(f"gds: reading {def_file}")
layout.read(def_file, options)

# Empty the cells that the LEFs drew, so that their real layouts take their place
macros = set()
for lef in lef_files[1:]:
    with open(lef) as text:
        macros.update(re.findall(r"^MACRO\s+(\S+)", text.read(), re.MULTILINE))
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"gds: the DEF has no cell {top}")
used = {layout.cell(index).name for index in top_cell.called_cells()}
for name in used & macros:
    layout.cell(name).clear()

# Merge the cell layouts
for gds_file in gds_files:
    print(f"gds: merging {gds_file}")
    layout.read(gds_file)

# Stop on a cell without layout, other than the register file
empty = sorted(name for name in used & macros if layout.cell(name).is_empty() and name not in black_boxes)
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout, the first {empty[:5]}")

# Write the top cell and what it calls
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))
result.write(gds)
print(f"gds: wrote {gds} with {len(used)} cells under {top}")
