#!/usr/bin/env python3
"""Routed wire of chosen nets in a DEF, by layer

Prints, for every net whose name matches a pattern, its routed length on
each layer and in all, from the ROUTED and NEW segments of the NETS section.
Vias count no length. Fails when a named net is missing or unrouted.
"""

import argparse
import fnmatch
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("patterns", nargs="+", help="net name patterns, for example 'new_*'")
    arguments = parser.parse_args()
    units = 1000
    nets = {}
    name = None
    text = ""
    in_nets = False
    with open(arguments.def_file) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                name = match.group(1).replace("\\", "")
                text = ""
            text += " " + line.strip()
            if name and text.rstrip().endswith(";"):
                if any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.patterns):
                    nets[name] = text
                name = None
    if not nets:
        print("net wires: FAIL no net matches %s" % " ".join(arguments.patterns))
        sys.exit(1)
    failed = 0
    longest = None
    for name in sorted(nets):
        lengths = {}
        for segment in re.split(r"\+ ROUTED|\bNEW\b", nets[name])[1:]:
            words = segment.split()
            if not words:
                continue
            layer = words[0]
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment)
            previous = None
            for x, y in points:
                if previous is None:
                    previous = (int(x), int(y))
                    continue
                current = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                lengths[layer] = lengths.get(layer, 0) + abs(current[0] - previous[0]) + abs(current[1] - previous[1])
                previous = current
        total = sum(lengths.values()) / units
        if total == 0:
            print("net wires: FAIL %s has no routed wire" % name)
            failed += 1
            continue
        layers = ", ".join("%s %.1f" % (layer, length / units) for layer, length in sorted(lengths.items()))
        print("net wires: %-20s %7.1f um (%s)" % (name, total, layers))
        if longest is None or total > longest[1]:
            longest = (name, total)
    print("net wires: %d nets, longest %s at %.1f um" % (len(nets), longest[0], longest[1]))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
