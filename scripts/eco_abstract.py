#!/usr/bin/env python3
# Lane abstract against the one the top was routed on

import re
import sys

import klayout.db as db


def fail(message):
    print(f"abstract: FAIL {message}", flush=True)
    sys.exit(1)


# Read a macro's size, pins and obstructions from a LEF
def read_macro(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    size = None
    pins = {}
    antenna = {}
    obstructions = set()
    pin = None
    layer = None
    in_obs = False
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = " ".join(words[1:4])
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = set()
            antenna[pin] = []
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif words[0] == "LAYER" and len(words) >= 2 and not line.strip().startswith("ANTENNA"):
            layer = words[1]
        elif words[0] in ("DIRECTION", "USE") and pin:
            pins[pin].add(" ".join(words[:2]))
        elif words[0].startswith("ANTENNA") and pin:
            antenna[pin].append(" ".join(words))
        elif words[0] == "RECT":
            rect = " ".join(f"{float(value):.3f}" for value in words[1:5])
            if pin:
                pins[pin].add(f"{layer} {rect}")
            elif in_obs:
                obstructions.add(f"{layer} {rect}")
    if size is None or not pins:
        fail(f"no macro with a size and pins in {path}")
    return size, pins, antenna, obstructions


routed, eco, top_def, top_gds = sys.argv[1:5]
print(f"abstract: {eco} against {routed}", flush=True)
old_size, old_pins, old_antenna, old_obs = read_macro(routed)
new_size, new_pins, new_antenna, new_obs = read_macro(eco)

# Compare the outline and every pin's place, layer and direction
faults = []
if old_size != new_size:
    faults.append(f"size {new_size} against {old_size}")
for name in sorted(set(old_pins) | set(new_pins)):
    if name not in new_pins:
        faults.append(f"pin {name} is missing")
    elif name not in old_pins:
        faults.append(f"pin {name} is new")
    elif old_pins[name] != new_pins[name]:
        faults.append(f"pin {name} differs: {sorted(new_pins[name] ^ old_pins[name])[:4]}")

# Area that the new obstructions cover and the routed ones did not
#
# The abstract cuts its obstructions into rectangles afresh each time, so the
# layers are compared as regions, not rectangle by rectangle.
def region(shapes, layer):
    area = db.Region()
    for shape in shapes:
        name, *corners = shape.split()
        if name == layer:
            x1, y1, x2, y2 = (round(float(value) * 1000) for value in corners)
            area.insert(db.Box(x1, y1, x2, y2))
    return area.merged()


# Read where the lanes stand in the top, and the top's own shapes around them
GDS_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
SPACING = 210

try:
    with open(top_def) as stream:
        places = [(int(x), int(y)) for x, y, orient in
                  re.findall(r"^\s*- u_lane\d+ lane \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;", stream.read(), re.M)
                  if orient == "N" or fail(f"a lane stands in orientation {orient}")]
except OSError as error:
    fail(f"cannot read {top_def}: {error.strerror}")
if len(places) != 4:
    fail(f"{len(places)} lanes found in {top_def}, 4 expected")
layout = db.Layout()
try:
    layout.read(top_gds)
except RuntimeError as error:
    fail(f"cannot read {top_gds}: {error}")
top = layout.top_cell()
lane_cell = layout.cell("lane")
if lane_cell is None:
    fail(f"no cell lane in {top_gds}")


def top_shapes(layer, area):
    index = layout.find_layer(GDS_LAYERS[layer], 0)
    if index is None:
        return db.Region()
    shapes = db.RecursiveShapeIterator(layout, top, index, area)
    shapes.unselect_cells([lane_cell.cell_index()])
    return db.Region(shapes)


# Judge each grown obstruction against the top's wires beside it
for layer in sorted({shape.split()[0] for shape in new_obs}):
    extra = region(new_obs, layer) - region(old_obs, layer)
    if extra.is_empty():
        continue
    box = extra.bbox()
    print(f"abstract: obstruction on {layer} grows by {extra.area() / 1e6:.3f} um2 within "
          f"({box.left / 1000:.3f} {box.bottom / 1000:.3f}) ({box.right / 1000:.3f} {box.top / 1000:.3f})", flush=True)
    if layer not in GDS_LAYERS:
        faults.append(f"obstruction on {layer} grows, and the layer has no GDS number here")
        continue
    clear = True
    for lane, (x, y) in enumerate(places):
        grown = extra.moved(x, y).sized(SPACING)
        near = top_shapes(layer, grown.bbox()) & grown
        if not near.is_empty():
            clear = False
            spot = near.bbox()
            faults.append(f"a top wire on {layer} lies within {SPACING} nm of lane {lane}'s grown obstruction "
                          f"near ({spot.left / 1000:.3f} {spot.bottom / 1000:.3f})")
    if clear:
        print(f"abstract: no top wire on {layer} within {SPACING} nm of the growth in any lane", flush=True)

changed = sum(1 for name in new_pins if name in old_antenna and old_antenna[name] != new_antenna[name])
print(f"abstract: {len(new_pins)} pins, {len(new_obs)} obstructions, {len(old_obs - new_obs)} obstructions gone, "
      f"antenna figures changed on {changed} pins", flush=True)
for fault in faults:
    print(f"abstract: {fault}", flush=True)
if faults:
    fail(f"{len(faults)} differences that the routed top cannot take")
print("abstract: PASS, outline and pins as routed, no top wire beside a grown obstruction", flush=True)
