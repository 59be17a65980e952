#!/usr/bin/env python3
# Lane abstract against the one the top was routed on

import re
import sys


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


routed, eco = sys.argv[1], sys.argv[2]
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

# Obstructions that the top's wires were not routed around
added = sorted(new_obs - old_obs)
for shape in added[:10]:
    faults.append(f"obstruction {shape} is new")
if len(added) > 10:
    faults.append(f"and {len(added) - 10} more new obstructions")

changed = sum(1 for name in new_pins if name in old_antenna and old_antenna[name] != new_antenna[name])
print(f"abstract: {len(new_pins)} pins, {len(new_obs)} obstructions, {len(old_obs - new_obs)} obstructions gone, "
      f"antenna figures changed on {changed} pins", flush=True)
for fault in faults:
    print(f"abstract: {fault}", flush=True)
if faults:
    fail(f"{len(faults)} differences that the routed top cannot take")
print("abstract: PASS, outline and pins as routed, no new obstruction", flush=True)
