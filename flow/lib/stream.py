# ============================================================================
# stream.py
# GDS stream of the final DEF with KLayout
# ============================================================================

import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# A level with hardened blocks names their routed LEFs and streams in
# block_lefs and block_gds, and the other levels leave both out. The DEF
# reader takes a relative LEF path from the DEF's folder. Given as
# build/hyx_lane/hyx_lane.lef, the lane's LEF was not found, and the reader
# placed the turned and mirrored lanes as if their outline were empty, away
# from their places (sign-off LVS, top-signoff-2). Block LEFs are therefore
# made absolute, and a missing one stops the stream.
block_lefs = globals().get("block_lefs", "")
block_gds = globals().get("block_gds", "")
block_paths = [os.path.abspath(lef) for lef in block_lefs.split()]
for lef in block_paths:
    if not os.path.isfile(lef):
        print(f"[ERROR] no block LEF {lef}")
        sys.exit(1)

# The platform's .lyt names its technology LEF relative to the flow folder,
# which a DEF read from elsewhere would not find, so every LEF is given here
# by its full path and the layer map is taken from the .lyt as it stands.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_dir = os.path.join(platform, "lef")
# The DEF's own folder also holds the partition's abstract LEFs, which the
# reader would otherwise take in as well.
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = (
    [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    + [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts.split()]
    + [os.path.join(lef_dir, f"{macro}.lef") for macro in macros.split()]
    + block_paths
)

layout = pya.Layout()
layout.read(in_def, options)
top_index = layout.cell(design).cell_index()

# Cell views from the DEF reader are abstracts: clear them, take the drawn
# cells from the platform's GDS and the blocks from their own streams.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in vts.split():
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
for gds in block_gds.split():
    layout.read(gds)

stream = pya.Layout()
stream.dbu = layout.dbu
top = stream.create_cell(design)
top.copy_tree(layout.cell(design))

# The SRAM macros have no drawn view in the platform and stay empty cells.
errors = 0
for cell in stream.each_cell():
    if cell.is_empty() and not re.match(r"fake(ram|regfile)", cell.name):
        print(f"[ERROR] cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"[ERROR] orphan cell {cell.name}")
        errors += 1

stream.write(out_gds)
print(f"stream: {out_gds}, {stream.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
