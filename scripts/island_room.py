#!/usr/bin/env python3
"""Free routing tracks around spare cell islands

Reads a routed DEF, finds the islands by the names of their cells, and gives
for every island and routing layer the free tracks per gcell in the box of
the island widened by a margin: the layer's tracks across one gcell less the
signal wire that runs along the layer's direction in that box, special nets
(the power grid) by their width. Wire against a layer's direction (jogs) is
left out. With --islands-from,
the islands of another DEF are measured in this one (a layout without
spares, for comparison). With --clocks, each island also gets the nearest
buffer of each clock's tree that no clock gate follows (an ungated leaf,
clkbuf_leaf_N_<clock>), which a spare flop taken into use is clocked from.
"""

import argparse
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"island room: FAIL {message}")
    sys.exit(1)


def read_tech(path):
    layers = {}
    name = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) > 1:
            name = words[1]
            layers.setdefault(name, {})
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
        elif name and words[0] == "DIRECTION":
            layers[name]["direction"] = words[1]
        elif name and words[0] == "PITCH":
            layers[name]["pitch"] = float(words[1])
    return layers


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    units = None
    components = []
    routes = defaultdict(list)
    special = defaultdict(list)
    section = None
    statement = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS" and len(words) >= 4:
            units = int(words[3])
        if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and section is None:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section is None:
            continue
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        text, statement = statement, ""
        if section == "COMPONENTS":
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
            if match:
                name, master, x, y, orient = match.groups()
                components.append((name, master, int(x), int(y), orient))
        elif section == "SPECIALNETS":
            for layer, width, points in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+(?:\+\s+SHAPE\s+\S+\s+)?((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)", text):
                previous = None
                for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points):
                    if previous is not None:
                        x = previous[0] if x == "*" else int(x)
                        y = previous[1] if y == "*" else int(y)
                        special[layer].append((previous[0], previous[1], x, y, int(width)))
                    else:
                        x, y = int(x), int(y)
                    previous = (x, y)
        else:
            for layer, points in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)", text):
                previous = None
                for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points):
                    if previous is not None:
                        x = previous[0] if x == "*" else int(x)
                        y = previous[1] if y == "*" else int(y)
                        routes[layer].append((previous[0], previous[1], x, y))
                    else:
                        x, y = int(x), int(y)
                    previous = (x, y)
    if units is None:
        fail(f"{path} gives no distance units")
    if not components:
        fail(f"{path} has no placed components")
    return units, components, routes, special


def island_boxes(components, sizes, units):
    boxes = {}
    for name, master, x, y, orient in components:
        match = re.match(r"spare_(.+)_\d\d_", name)
        if not match:
            continue
        if master not in sizes:
            fail(f"no size for {master}")
        width, height = sizes[master]
        box = (x, y, x + round(width * units), y + round(height * units))
        old = boxes.get(match.group(1))
        boxes[match.group(1)] = box if old is None else (
            min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--margin", type=float, default=20.0)
    parser.add_argument("--gcell", type=float, default=7.2)
    parser.add_argument("--islands-from")
    parser.add_argument("--clocks", nargs="*", default=[])
    args = parser.parse_args()

    tech = read_tech(args.tech)
    sizes = read_sizes(args.lef)
    units, components, routes, special = read_def(args.def_file, sizes)
    source = components
    if args.islands_from:
        _, source, _, _ = read_def(args.islands_from, sizes)
    boxes = island_boxes(source, sizes, units)
    if not boxes:
        fail(f"no spare cell island in {args.islands_from or args.def_file}")
    for layer in args.layers:
        if layer not in tech or "pitch" not in tech[layer] or "direction" not in tech[layer]:
            fail(f"no pitch or direction for {layer}")
        if layer not in routes:
            fail(f"no signal wire on {layer} in {args.def_file}")
    print(f"island room: {len(boxes)} islands of {args.islands_from or args.def_file} measured in {args.def_file}")

    margin = round(args.margin * units)
    worst = {}
    nearest = {}
    for island in sorted(boxes):
        x0, y0, x1, y1 = boxes[island]
        x0, y0, x1, y1 = x0 - margin, y0 - margin, x1 + margin, y1 + margin
        figures = []
        for layer in args.layers:
            pitch = tech[layer]["pitch"]
            horizontal = tech[layer]["direction"] == "HORIZONTAL"
            length = 0
            segments = [(ax, ay, bx, by, 1.0) for ax, ay, bx, by in routes[layer]]
            segments += [(ax, ay, bx, by, width / units / pitch + 1.0) for ax, ay, bx, by, width in special.get(layer, [])]
            for ax, ay, bx, by, tracks_taken in segments:
                if horizontal and ay == by and y0 <= ay <= y1:
                    low, high = max(min(ax, bx), x0), min(max(ax, bx), x1)
                elif not horizontal and ax == bx and x0 <= ax <= x1:
                    low, high = max(min(ay, by), y0), min(max(ay, by), y1)
                else:
                    continue
                length += max(0, high - low) * tracks_taken
            along = (x1 - x0) if horizontal else (y1 - y0)
            across = (y1 - y0) if horizontal else (x1 - x0)
            tracks = across / units / pitch
            used = length / along
            per_gcell = args.gcell / pitch
            free = per_gcell * (1.0 - used / tracks)
            figures.append(f"{layer} {free:.1f} of {per_gcell:.0f} free")
            if layer not in worst or free < worst[layer][0]:
                worst[layer] = (free, island)
        print(f"island room: island {island}: " + ", ".join(figures))
        if args.clocks:
            middle_x = (boxes[island][0] + boxes[island][2]) / 2
            middle_y = (boxes[island][1] + boxes[island][3]) / 2
            leaves = []
            for clock in args.clocks:
                found = [(abs(x - middle_x) + abs(y - middle_y), name)
                         for name, master, x, y, orient in components
                         if re.fullmatch(rf"clkbuf_leaf_\d+_{clock}", name)]
                if not found:
                    fail(f"no ungated leaf buffer of {clock}")
                distance, name = min(found)
                leaves.append(f"{clock} {name} {distance / units:.0f} um")
                nearest.setdefault(clock, []).append(distance / units)
            print(f"island room: island {island}: nearest ungated leaf " + ", ".join(leaves))
    for layer in args.layers:
        free, island = worst[layer]
        print(f"island room: {layer} least {free:.1f} free tracks per gcell, at island {island}")
    for clock, distances in nearest.items():
        print(f"island room: ungated {clock} leaf within {max(distances):.0f} um of every island's middle, "
              f"{sorted(distances)[len(distances) // 2]:.0f} um at the median")


if __name__ == "__main__":
    main()
