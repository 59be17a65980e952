#!/usr/bin/env python3
"""Static IR drop of lane and top, added per rail."""

import json
import re
import sys

LIMIT_PCT = 3.0


def fail(message):
    print(f"ir: FAIL {message}")
    sys.exit(1)


def rail_drops(level, path):
    """Drop in percent of the supply for each rail of one level's sign-off report."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"cannot read the {level} report {path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not check:
        fail(f"the {level} report {path} has no ir section")
    drops = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        rail = item["name"][len("drop/"):]
        found = re.match(r"\s*([0-9.eE+-]+) %", item.get("text", ""))
        if item.get("status") == "error" or not found:
            fail(f"{level} has no drop for {rail}: {item.get('text', '')}")
        drops[rail] = float(found.group(1))
    if not drops:
        fail(f"the {level} report {path} gives no drop for any rail ({check.get('status')})")
    for rail, pct in sorted(drops.items()):
        print(f"ir: {level} {rail} {pct:.3f}%")
    return drops


def main():
    if len(sys.argv) != 3:
        fail("usage: ir_drop.py LANE_REPORT TOP_REPORT")
    lane = rail_drops("lane", sys.argv[1])
    top = rail_drops("jammer", sys.argv[2])

    # Add the drops of the two levels on each rail
    failures = 0
    for rail in sorted(lane.keys() | top.keys()):
        if rail not in lane or rail not in top:
            print(f"ir: FAIL {rail} is reported at one level only")
            failures += 1
            continue
        total = lane[rail] + top[rail]
        verdict = "ok" if total <= LIMIT_PCT else "FAIL"
        print(f"ir: {verdict} {rail} {lane[rail]:.3f}% + {top[rail]:.3f}% = {total:.3f}% (at most {LIMIT_PCT:g}%)")
        failures += total > LIMIT_PCT
    if failures:
        fail(f"{failures} rails")
    print("ir: PASS")


if __name__ == "__main__":
    main()
