# ============================================================================
# gds.py : GDS of a finished level merged with its cells
# ============================================================================

import os
import sys

import klayout.db as db


# KLayout ends with status 0 on SystemExit with a message, so a failure
# is written out and ends with status 1.
def fail(message):
    sys.stderr.write(f"gds: {message}\n")
    sys.exit(1)


kit = os.environ["PLATFORM_DIR"]
level = os.environ["FLOW_LEVEL"]
results = os.environ["FLOW_RESULTS"]
stage = f"{results}/final"

# ----------------------------------------------------------------------------
# Reader settings
# ----------------------------------------------------------------------------

# The platform's technology gives the layer map, with pins on their own
# datatype and labels for every port. Its LEF paths count from the DEF's
# folder, so they are given here in full.
technology = db.Technology()
technology.load(f"{kit}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [f"{kit}/lef/asap7_tech_1x_201209.lef"] + [
    f"{kit}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")
] + [f"{kit}/lef/{macro}.lef" for macro in ("fakeram7_128x64", "fakeram7_64x256", "fakeram7_64x28")] + os.environ.get("FLOW_BLOCK_LEFS", "").split()

# Cells named FOREIGN in their LEF are taken from the kit's layouts and kept
# as instances. The memories have no layout and stay as their LEF shapes.
lefdef.macro_resolution_mode = 0
lefdef.macro_layout_files = [f"{kit}/gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("R", "L", "SL")] + os.environ.get("FLOW_BLOCK_GDS", "").split()

# ----------------------------------------------------------------------------
# Merge and checks
# ----------------------------------------------------------------------------

layout = db.Layout()
layout.read(f"{stage}/{level}.def", options)
top = layout.top_cell()
if top.name != level:
    fail(f"top cell {top.name}, expected {level}")

# Every standard cell must have come with drawn shapes from the kit.
empty = sorted(
    cell.name for cell in layout.each_cell()
    if cell.cell_index() != top.cell_index() and cell.is_empty() and not cell.name.startswith("fakeram")
)
if empty:
    fail(f"{len(empty)} cells without layout, {', '.join(empty[:5])}")

layout.write(f"{stage}/{level}.gds")
print(f"gds: {stage}/{level}.gds with {layout.cells()} cells")
