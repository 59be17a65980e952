# Read back a merged GDS

import os
import re
import sys

import pya

gds = os.environ["GDS"]
level = os.environ["LEVEL"]
name = os.path.basename(gds)


def fail(message):
    print(f"handoff: FAIL {message}", flush=True)
    sys.exit(1)


# Take the outline from the routed DEF
with open(os.environ["DEF"]) as stream:
    header = stream.read(4096)
match = re.search(r"UNITS DISTANCE MICRONS (\d+)\s*;.*?DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", header, re.S)
if not match:
    fail(f"no outline in {os.environ['DEF']}")
units = int(match.group(1))
die = [int(value) / units for value in match.group(2, 3, 4, 5)]

# Read the layout
layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail(f"{name}: {error}")
tops = [cell.name for cell in layout.top_cells()]
print(f"handoff: {name}: {layout.cells()} cells, top cells {', '.join(tops)}", flush=True)
if tops != [level]:
    fail(f"{name} must have the one top cell {level}")
top = layout.top_cell()

# Every cell below the top must hold a layout, unless it is empty in its own source
#
# A few cells of the kit's SRAM are empty in the kit's own GDS.
empty_at_source = set()
for path in os.environ.get("SOURCE_GDS", "").split():
    source = pya.Layout()
    source.read(path)
    empty_at_source.update(cell.name for cell in source.each_cell() if cell.is_empty())
empty = []
used = set()
for index in top.called_cells():
    cell = layout.cell(index)
    used.add(cell.name)
    if (cell.is_empty() or cell.bbox().empty()) and cell.name not in empty_at_source:
        empty.append(cell.name)
print(f"handoff: {name}: {len(used)} cells used below {level}, {len(empty)} without a layout, "
      f"{len(used & empty_at_source)} empty in their source", flush=True)
if empty:
    fail(f"cells without a layout: {', '.join(sorted(empty)[:8])}")
for required in os.environ.get("REQUIRED_CELLS", "").split():
    if required not in used:
        fail(f"{name} does not hold {required}")

# The layout must fill the outline of the routed DEF
box = top.dbbox()
print(f"handoff: {name}: extent {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um, "
      f"outline {die[0]:.3f} {die[1]:.3f} {die[2]:.3f} {die[3]:.3f} um", flush=True)
tolerance = 1.0
if any(abs(have - want) > tolerance for have, want in zip((box.left, box.bottom, box.right, box.top), die)):
    fail(f"the extent of {name} differs from the outline by more than {tolerance} um")

layers = sorted(f"{info.layer}/{info.datatype}" for info in layout.layer_infos())
print(f"handoff: {name}: {len(layers)} layers", flush=True)
print(f"handoff: PASS {name}", flush=True)
