#!/usr/bin/env python3
"""Outline of a routed DEF: the same file without its cells, nets and wires.

A frozen outline is judged against a released layout whose macros are not
those of the new one. The copy keeps the die, rows, tracks and pins, and drops
every section that names a cell, so that it reads without the old macros.
"""
import re
import sys

DROPPED = ("COMPONENTS", "NETS", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS", "VIAS")


def main(source, target):
    kept = []
    dropped = []
    skip = None
    with open(source) as lines:
        for line in lines:
            if skip:
                if re.match(r"^\s*END\s+" + skip + r"\b", line):
                    skip = None
                continue
            match = re.match(r"^\s*(" + "|".join(DROPPED) + r")\s+\d+\s*;", line)
            if match:
                skip = match.group(1)
                dropped.append(skip)
                continue
            kept.append(line)
    if skip:
        sys.exit(f"outline: FAIL {source} ends inside its {skip} section")
    text = "".join(kept)
    for needed in ("DIEAREA", "ROW ", "PINS"):
        if needed not in text:
            sys.exit(f"outline: FAIL {source} has no {needed.strip()}")
    with open(target, "w") as out:
        out.write(text)
    print(f"outline: wrote {target} from {source} without {', '.join(dropped)}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: outline_def.py SOURCE.def TARGET.def")
    main(*sys.argv[1:])
