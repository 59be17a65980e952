#!/usr/bin/env python3
"""Antenna rules of the kit, with a diode counted only where it protects.

The kit's antenna deck takes a gate as protected when any diode lies on its
net, even one that only a higher metal joins. Nets that cross a hardened
lane's edge can then break the rule on the way up while the deck passes. This
script writes a run-time copy of the kit's deck in which a diode protects a
layer's ratio only where the net up to that layer already reaches it, runs it
on a GDS and fails on any item. The copy stays in the build folder.

    antenna_strict.py GDS TOPCELL FOLDER
"""

import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree


def fail(message):
    print(f"antenna: FAIL {message}")
    sys.exit(1)


def strict_deck(kit_deck, output):
    """Write the deck with the diode counted per layer; stop where the kit's deck differs from what is edited."""
    with open(kit_deck) as stream:
        text = stream.read()
    edits = [
        # No net counts as protected as a whole
        (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
        # Each layer's ratio sees the diode through the layers up to it
        (r"\{ var =>", '{ "d" => diode, var =>', 1),
        (r"area\(#\{var\}\) / area", "area(d) > 0.16 ? 0 : area(#{var}) / area", 1),
        # The rule files stay where the kit keeps them
        (r"^ *script_dir = .*$", f"script_dir = '{os.path.dirname(kit_deck)}'", 1),
    ]
    for pattern, replacement, expected in edits:
        text, count = re.subn(pattern, lambda _: replacement, text, flags=re.M)
        if count != expected:
            fail(f"the kit's deck {kit_deck} has {count} places for '{pattern}', not {expected}")
    with open(output, "w") as stream:
        stream.write(text)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    gds, top, folder = sys.argv[1:]
    # The deck reads relative paths from the GDS's folder
    gds, folder = os.path.abspath(gds), os.path.abspath(folder)
    if not os.path.isfile(gds):
        fail(f"no GDS {gds}")
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        fail("PDK_ROOT is not set")
    kit_deck = os.path.join(kit, "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")
    if not os.path.isfile(kit_deck):
        fail(f"no antenna deck at {kit_deck}")
    os.makedirs(folder, exist_ok=True)
    deck = os.path.join(folder, "strict.drc")
    report = os.path.join(folder, "antenna.lyrdb")
    log = os.path.join(folder, "antenna.log")
    strict_deck(kit_deck, deck)
    if os.path.exists(report):
        os.remove(report)
    print(f"antenna: {gds} ({top}) with the per-layer diode rule, log {log}")
    with open(log, "w") as stream:
        result = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
                                 "-rd", f"report={report}"], stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"the deck exited with {result.returncode}; see {log}")
    if not os.path.isfile(report):
        fail(f"the deck wrote no report {report}")
    root = ElementTree.parse(report).getroot()
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None or len(categories) == 0:
        fail(f"the report {report} has no categories or no items section")
    counts = {}
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        if not category:
            fail(f"an item of {report} names no category")
        counts[category] = counts.get(category, 0) + 1
    print(f"antenna: {len(categories)} rules run")
    for category in sorted(counts):
        print(f"antenna: {category}: {counts[category]}")
    if counts:
        fail(f"{sum(counts.values())} items in {report}")
    print("antenna: PASS, no item")


if __name__ == "__main__":
    main()
