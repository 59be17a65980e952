#!/usr/bin/env python3
"""Power breakdown by unit and class from sign-off's power run."""

import argparse
import re
import sys
from collections import defaultdict

LANE_UNITS = [
    ("u_rx.u_decoder", "decoder"),
    ("u_rx.u_classifier", "classifier and descrambler"),
    ("u_rx.u_tracker", "tracker"),
    ("u_rx.u_matcher", "matcher"),
    ("u_rx.u_regs", "register banks"),
    ("u_rx.", "input and capture tap registers"),
    ("u_tx.u_delay", "delay line"),
    ("u_tx.u_fifo", "fill-word FIFO"),
    ("u_tx.u_planner", "action unit (planner)"),
    ("u_tx.u_decision", "decision table"),
    ("u_tx.u_reader", "store reader"),
    ("u_tx.u_loader", "primitive loader"),
    ("u_tx.u_output", "output path (plan delay, merge, CRC, rescrambler)"),
    ("u_tx.u_encoder", "encoder"),
    ("u_tx.", "event collection"),
]

JAMMER_UNITS = [
    ("u_lane_config", "lane register fan-out"),
    ("u_lane_reset", "lane reset retiming"),
    ("u_core_reset", "lane reset retiming"),
    ("u_lane", "lanes, each from its own run"),
    ("u_bank", "banks"),
    ("u_store_port", "crossbar (store port)"),
    ("u_store_return", "crossbar (return buses)"),
    ("u_desc_table", "descriptor table"),
    ("u_event_counters", "event counters"),
    ("u_apb_slave", "APB side"),
    ("u_apb_bridge", "APB side"),
    ("u_apb_reset", "APB side"),
    ("u_irq_ctrl", "APB side"),
]

CLOCK_TREE_PREFIXES = ("clkbuf", "clkload", "eco_clkbuf", "clknet")
FLOP = re.compile(r"^sg13g2_(s?dfrbpq?|sdfbbp|dfrbp|sdfrbp|dllrq|dlhq|dllr|dlhr)")
GATE = re.compile(r"^sg13g2_s?lgcp")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv)_\d+$")
FILLER = re.compile(r"^sg13g2_(fill|decap)")
MACRO = re.compile(r"^(RM_IHPSG13_|lane$)")


def read_instances(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            sys.exit(f"power breakdown: FAIL {path} has the header {header}, not {expected}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power breakdown: FAIL {path} line {number} has {len(fields)} fields")
            name, cell = fields[0], fields[1]
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                sys.exit(f"power breakdown: FAIL {path} line {number} holds a value that is not a number")
            rows[name] = (cell, *values)
    if not rows:
        sys.exit(f"power breakdown: FAIL {path} lists no instance")
    return rows


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    applied = False
    with open(path) as lines:
        for number, line in enumerate(lines, start=1):
            line = line.rstrip("\n")
            if not line:
                continue
            # Stop at the loop that applies the table, which follows it
            if line.startswith("foreach {objects setter}"):
                applied = True
                break
            match = pattern.match(line)
            if not match:
                sys.exit(f"power breakdown: FAIL {path} line {number} is not an activity line")
            pin = match.group(1).replace("\\", "")
            activity[pin] = (float(match.group(2)), float(match.group(3)))
    if not applied or not activity:
        sys.exit(f"power breakdown: FAIL {path} ends before the loop that applies its activity table")
    return activity


def read_netlist(path):
    """Driver of each net among buffers, inverters and clock gates, and each flop's clock net."""
    text = open(path).read()
    instance = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\(([^()]*)\)")
    drivers = {}
    flop_clocks = {}
    count = 0
    for match in instance.finditer(text):
        cell, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in connection.findall(body)}
        count += 1
        if GATE.match(cell):
            drivers[pins.get("GCLK")] = ("gate", pins.get("CLK"))
        elif PASS_THROUGH.match(cell):
            output = pins.get("X", pins.get("Y"))
            drivers[output] = ("buffer", pins.get("A"))
        elif FLOP.match(cell) and "CLK" in pins:
            flop_clocks[name] = pins["CLK"]
    if count == 0:
        sys.exit(f"power breakdown: FAIL {path} holds no kit cell")
    return drivers, flop_clocks


def behind_gate(net, drivers):
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return False
        if driver[0] == "gate":
            return True
        net = driver[1]
    return False


def unit_of(name, units, level):
    for prefix, unit in units:
        if name.startswith(prefix):
            return unit
    if name.startswith(CLOCK_TREE_PREFIXES):
        return f"clock tree ({level})"
    return "gates without a unit name, repair and port buffers"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["lane", "jammer"], required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--figures", help="sign-off's report.json, for the class totals")
    parser.add_argument("--lane-mw", type=float, help="each lane's power from its own run, at the top")
    parser.add_argument("--tsv", help="write the table here too")
    arguments = parser.parse_args()

    print(f"power breakdown: {arguments.label}, reading {arguments.instances}")
    rows = read_instances(arguments.instances)
    activity = read_activity(arguments.activity)
    drivers, flop_clocks = read_netlist(arguments.netlist)
    if arguments.lane_mw is None and arguments.figures and arguments.level == "jammer":
        sys.exit("power breakdown: FAIL the top needs --lane-mw")
    if arguments.clock not in activity:
        sys.exit(f"power breakdown: FAIL no activity for the clock port {arguments.clock}")
    clock_rate = activity[arguments.clock][0]
    if clock_rate <= 0:
        sys.exit(f"power breakdown: FAIL the clock {arguments.clock} does not toggle")
    cycles = clock_rate / 2.0
    units = LANE_UNITS if arguments.level == "lane" else JAMMER_UNITS

    totals = defaultdict(lambda: defaultdict(float))
    missing_activity = 0
    for name, (cell, internal, switching, leakage, total) in rows.items():
        if FILLER.match(cell):
            continue
        unit = unit_of(name, units, arguments.level)
        entry = totals[unit]
        entry["cells"] += 1
        entry["total"] += total
        if MACRO.match(cell):
            entry["macro"] += total
            entry["macros"] += 1
        elif FLOP.match(cell):
            entry["sequential"] += total
            entry["flops"] += 1
            clock_net = flop_clocks.get(name)
            if clock_net is None:
                sys.exit(f"power breakdown: FAIL flop {name} is not in the netlist")
            if behind_gate(clock_net, drivers):
                entry["gated"] += 1
            clock = activity.get(f"{name}.CLK")
            data = activity.get(f"{name}.Q")
            if clock is None or data is None:
                missing_activity += 1
                continue
            entry["clock_activity"] += clock[0] / 2.0 / cycles
            entry["data_activity"] += data[0] / cycles
        elif GATE.match(cell) or name.startswith(CLOCK_TREE_PREFIXES):
            entry["clock"] += total
        else:
            entry["combinational"] += total
    if missing_activity:
        sys.exit(f"power breakdown: FAIL {missing_activity} flops have no activity in {arguments.activity}")

    # Add each lane's power from its own run, which the top's table leaves at zero
    figures = {}
    if arguments.figures:
        import json
        figures = json.load(open(arguments.figures)).get("figures", {})
    lanes = totals.get("lanes, each from its own run")
    if lanes is not None:
        if arguments.lane_mw is None:
            sys.exit("power breakdown: FAIL the top holds lanes, and --lane-mw gives no lane power")
        lanes["macro"] += lanes["macros"] * arguments.lane_mw * 1e-3
        lanes["total"] += lanes["macros"] * arguments.lane_mw * 1e-3

    order = [unit for _, unit in units] + [f"clock tree ({arguments.level})", "gates without a unit name, repair and port buffers"]
    seen = []
    for unit in order:
        if unit in totals and unit not in seen:
            seen.append(unit)
    grand = defaultdict(float)
    lines = []
    header = ["unit", "cells", "flops", "gated", "clock act.", "data act.", "seq. mW", "clock mW", "comb. mW", "macro mW",
              "total mW", "share"]
    overall = sum(entry["total"] for entry in totals.values())
    for unit in seen:
        entry = totals[unit]
        flops = entry["flops"]
        for key in ("cells", "flops", "gated", "sequential", "clock", "combinational", "macro", "total"):
            grand[key] += entry[key]
        lines.append([
            unit, f"{entry['cells']:.0f}", f"{flops:.0f}", f"{entry['gated']:.0f}",
            f"{entry['clock_activity'] / flops:.3f}" if flops else "",
            f"{entry['data_activity'] / flops:.3f}" if flops else "",
            f"{entry['sequential'] * 1e3:.3f}", f"{entry['clock'] * 1e3:.3f}",
            f"{entry['combinational'] * 1e3:.3f}", f"{entry['macro'] * 1e3:.3f}", f"{entry['total'] * 1e3:.3f}",
            f"{100.0 * entry['total'] / overall:.1f}%",
        ])
    lines.append([
        "total", f"{grand['cells']:.0f}", f"{grand['flops']:.0f}", f"{grand['gated']:.0f}", "", "",
        f"{grand['sequential'] * 1e3:.3f}", f"{grand['clock'] * 1e3:.3f}",
        f"{grand['combinational'] * 1e3:.3f}", f"{grand['macro'] * 1e3:.3f}", f"{grand['total'] * 1e3:.3f}", "100.0%",
    ])
    widths = [max(len(row[column]) for row in [header] + lines) for column in range(len(header))]
    for row in [header] + lines:
        print("power breakdown: " + "  ".join(value.ljust(widths[column]) for column, value in enumerate(row)))
    print("power breakdown: clock and data activity are toggles per cycle of a flop's clock pin (rising edges)"
          " and of its output, averaged over the unit's flops")

    if arguments.figures:
        for key, mine in (("sequential_power_mw", grand["sequential"]), ("clock_power_mw", grand["clock"]),
                          ("combinational_power_mw", grand["combinational"]), ("macro_power_mw", grand["macro"]),
                          ("power_mw", grand["total"])):
            if key not in figures:
                sys.exit(f"power breakdown: FAIL {arguments.figures} has no figure {key}")
            print(f"power breakdown: {key} sign-off {figures[key]:.3f}, this table {mine * 1e3:.3f}")
            if abs(figures[key] - mine * 1e3) > 0.001:
                sys.exit(f"power breakdown: FAIL the table's {key} differs from sign-off's")
    if arguments.tsv:
        with open(arguments.tsv, "w") as out:
            for row in [header] + lines:
                out.write("\t".join(row) + "\n")
    print(f"power breakdown: {arguments.label} done, {len(seen)} units")


if __name__ == "__main__":
    main()
