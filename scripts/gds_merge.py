# GDS merge

import os
import re
import sys

import pya

platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
design = os.environ["DESIGN"]
print(f"gds merge: {design} from {os.environ['DEF']}", flush=True)

# Read the DEF with the kit's layer map, leaving every cell empty
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in os.environ["LEFS"].split()]
config.map_file = os.path.join(platform_dir, "sg13g2.map")
config.read_lef_with_def = False
config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(os.environ["DEF"], options)

# Fill the cells from the kit's GDS
for path in os.environ["GDS_FILES"].split():
    layout.read(path)
    print(f"gds merge: read {path}", flush=True)

# Fill each hardened block from its own GDS
#
# The block's via cells carry the same names as the top's but may differ, so
# they are renamed first. Its kit cells equal the ones already read and are
# skipped.
for path in os.environ.get("BLOCK_GDS", "").split():
    block = pya.Layout()
    block.read(path)
    block_top = block.top_cell().name
    for cell in block.each_cell():
        if cell.name != block_top and not re.match(r"sg13g2_|RM_IHPSG13_", cell.name):
            block.rename_cell(cell.cell_index(), f"{block_top}_{cell.name}")
    renamed = os.path.join(os.path.dirname(os.environ["OUTPUT"]), f"{block_top}_renamed.gds")
    block.write(renamed)
    block_options = pya.LoadLayoutOptions()
    block_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    layout.read(renamed, block_options)
    os.remove(renamed)
    print(f"gds merge: read {path} as block {block_top}", flush=True)

# Stop on a placed cell that no GDS filled
#
# The kit's SRAM leaves a few of its bit-cell tiles empty on purpose.
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
top = layout.cell(design)
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not allowed_empty.fullmatch(cell.name):
        empty.append(cell.name)
if empty:
    print(f"gds merge: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")
    sys.exit(1)

# Write the design's own tree alone
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

# Write no time stamps, so that a rebuild from the same DEF gives the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(os.environ["OUTPUT"], save_options)
print(f"gds merge: wrote {os.environ['OUTPUT']}, {result.cells()} cells", flush=True)
