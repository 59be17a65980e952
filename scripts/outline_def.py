#!/usr/bin/env python3
"""Outline of a routed DEF, without the macros that a new layout replaces.

A frozen outline is judged against a released layout whose banks are not
those of the new one. The copy keeps the die, rows, tracks, pins and every
other cell, and drops the instances of the named masters and every section
that wires or groups cells, so that it reads without the old macros.
"""
import re
import sys

DROPPED = ("NETS", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS", "VIAS")


def main(source, target, master):
    kept = []
    dropped = []
    removed = 0
    skip = None
    components = None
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
            if re.match(r"^\s*COMPONENTS\s+\d+\s*;", line):
                components = []
                continue
            if components is not None:
                if re.match(r"^\s*END\s+COMPONENTS\b", line):
                    entries = "".join(components).split(";")
                    cells = [entry for entry in entries if entry.strip().startswith("-")]
                    cells_kept = [cell for cell in cells if cell.split()[2] != master]
                    removed = len(cells) - len(cells_kept)
                    kept.append(f"COMPONENTS {len(cells_kept)} ;\n")
                    kept.extend(cell.strip("\n") + " ;\n" for cell in cells_kept)
                    kept.append(line)
                    components = None
                else:
                    components.append(line)
                continue
            kept.append(line)
    if skip or components is not None:
        sys.exit(f"outline: FAIL {source} ends inside a section")
    if removed == 0:
        sys.exit(f"outline: FAIL {source} holds no instance of {master}")
    text = "".join(kept)
    for needed in ("DIEAREA", "ROW ", "PINS", "COMPONENTS"):
        if needed not in text:
            sys.exit(f"outline: FAIL {source} has no {needed.strip()}")
    with open(target, "w") as out:
        out.write(text)
    print(f"outline: wrote {target} from {source} without {removed} instances of {master} and without {', '.join(dropped)}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: outline_def.py SOURCE.def TARGET.def MASTER")
    main(*sys.argv[1:])
