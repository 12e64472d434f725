# ===========================================================================
# gds.py: final DEF merged with the kit's cell layouts into GDS
# ===========================================================================
"""Usage: klayout -b -r flow/gds.py, with the flow's environment."""

import fnmatch
import os
import re
import sys

import pya


def fail(message):
    print(f"GDS FAILED: {message}")
    sys.exit(1)


environment = os.environ
out_folder = environment["FLOW_OUT"]
def_file = os.path.join(out_folder, "6_final.def")
gds_file = os.path.join(out_folder, "6_final.gds")
cell_layouts = environment["CELL_GDS"].split()
black_boxes = environment["GDS_BLACK_BOXES"].split()
lef_files = [environment["TECH_LEF"]] + environment["CELL_LEFS"].split() + environment["MACRO_LEFS"].split()

# ---------------------------------------------------------------- DEF
technology = pya.Technology()
technology.load(environment["KLAYOUT_TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False
# The macro keep-outs are placement blockages, which belong in no mask.
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
# Cells made from LEF macros, not the reader's own via cells.
lef_macros = set()
for path in lef_files:
    with open(path) as lef:
        lef_macros |= set(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))
design_cells = {layout.cell(index).name for index in top.called_cells()} & lef_macros
print(f"DEF: top cell {top.name}, {len(design_cells)} kinds of cell placed")

# ---------------------------------------------------------------- cell layouts
# A cell that the GDS also holds is replaced by the GDS's content.
overwrite = pya.LoadLayoutOptions()
overwrite.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
replaced = set()
for path in cell_layouts:
    library = pya.Layout()
    library.read(path)
    replaced |= {cell.name for cell in library.each_cell()} & design_cells
    layout.read(path, overwrite)

# The libraries bring all their cells along. Only the design's tree stays.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

missing = sorted(name for name in design_cells - replaced
                 if not any(fnmatch.fnmatch(name, pattern) for pattern in black_boxes))
if missing:
    fail(f"{len(missing)} cells have no layout, first {missing[:5]}")
boxes = sorted(design_cells - replaced)
print(f"GDS: {len(replaced)} cells from the kit, black boxes {boxes}")

# ---------------------------------------------------------------- write
layout.write(gds_file)
print(f"wrote {gds_file}")
