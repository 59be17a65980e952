#!/usr/bin/env python3
"""Faulty delay rings."""

import re
import sys


def short_ring(text):
    """Step the pointer through the first DEPTH-1 entries only, so records leave a cycle early."""
    step = r"pointer <= \{pointer\[DEPTH-2:0\], [^;]*\};"
    short = "pointer <= {1'b0, pointer[DEPTH-3:0], pointer[DEPTH-2]};"
    return re.subn(step, lambda match: short, text)


def valid_set(text):
    """Set the valid bits of the entries at reset instead of clearing them."""
    return re.subn(r"(\bvalid\s*<=\s*)1'b0;", r"\g<1>1'b1;", text)


FAULTS = {
    "short-ring": short_ring,
    "valid-set": valid_set,
}

if __name__ == "__main__":
    if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
        sys.exit(f"usage: {sys.argv[0]} {'|'.join(FAULTS)} LANE_DELAY OUTPUT")
    fault, source, output = sys.argv[1:]

    # Write the faulty copy
    with open(source) as stream:
        text, count = FAULTS[fault](stream.read())
    if count != 1:
        sys.exit(f"cases: {fault} matched {count} places in {source}, not one")
    with open(output, "w") as stream:
        stream.write(text)
    print(f"cases: wrote {output} ({fault})")
