#!/usr/bin/env python3
"""Cut points of a functional change, by simulation

Compares a routed netlist with one synthesized from the new RTL on the same
random patterns, takes the flops whose data input differs in one unit, and
lists the nets of the routed netlist that one new function could replace to
put all of them right: a net qualifies when flipping it on exactly the
patterns that differ changes each of those flops there and nowhere else. It
prints, for each candidate, its driver, its fan-out and how many patterns its
new function is bound on. A search aid; equivalence is proved by sign-off.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netsim  # noqa: E402


def forward(sim, values, net, new_value, position, fanout):
    """Values after forcing one net, simulating only its forward cone."""
    changed = {net: new_value}
    work = sorted(set(position[cell] for cell in fanout.get(net, []) if cell in position))
    queue = list(work)
    seen = set(queue)
    import heapq
    heapq.heapify(queue)
    mask = sim.mask
    while queue:
        index = heapq.heappop(queue)
        name, master, pins, pin, out, function = sim.combinational[index]
        inputs = {p: changed.get(n, values.get(n, 0)) for p, n in pins.items() if p != pin}
        result = function(inputs, mask)
        if result != changed.get(out, values.get(out, 0)):
            changed[out] = result
            for cell in fanout.get(out, []):
                cell_index = position.get(cell)
                if cell_index is not None and cell_index not in seen:
                    seen.add(cell_index)
                    heapq.heappush(queue, cell_index)
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--flops", required=True, help="prefix of the flops of the unit")
    parser.add_argument("--count", type=int, default=8192)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fix", nargs="*", default=[], help="fix files applied first")
    arguments = parser.parse_args()
    cells = netsim.read_liberty(netsim.LIBERTY.format(pdk=os.environ["PDK_ROOT"]))
    old = netsim.Netlist(arguments.old, cells)
    new = netsim.Netlist(arguments.new, cells)
    if arguments.fix:
        import eco_fix
        for path in arguments.fix:
            gates, cuts = eco_fix.read_fix(path)
            eco_fix.apply_fix(old, gates, cuts)
    old_sim = netsim.Simulation(old, arguments.count, arguments.seed)
    new_sim = netsim.Simulation(new, arguments.count, arguments.seed, fixed=old_sim.patterns)
    old_values = old_sim.run()
    new_values = new_sim.run()
    flop_d = {}
    for name, master, pins in old.instances:
        if any(name.startswith(prefix) for prefix in arguments.flops.split(",")) and "D" in pins:
            flop_d[name] = pins["D"]
    new_d = netsim.flop_inputs(new, new_values)
    diffs = {}
    for name, net in flop_d.items():
        if name in new_d and old_values.get(net, 0) != new_d[name]:
            diffs[name] = old_values.get(net, 0) ^ new_d[name]
    if not diffs:
        raise SystemExit("eco_cut: no flop under %s differs" % arguments.flops)
    required = 0
    for name, diff in diffs.items():
        required |= diff
        print("eco_cut: %s differs on %d patterns" % (name, bin(diff).count("1")))
    all_d = {}
    for name, master, pins in old.instances:
        if "D" in pins and name in new_d:
            all_d.setdefault(pins["D"], []).append(name)
    position = {entry[0]: index for index, entry in enumerate(old_sim.combinational)}
    fanout = {}
    driver = {}
    for entry in old_sim.combinational:
        name, master, pins, pin, out, function = entry
        driver[out] = (name, master)
        for p, n in pins.items():
            if p != pin:
                fanout.setdefault(n, []).append(name)
    # Nets in the fan-in of the differing flops
    cone = set()
    stack = [flop_d[name] for name in diffs]
    producers = {entry[4]: entry for entry in old_sim.combinational}
    while stack:
        net = stack.pop()
        if net in cone:
            continue
        cone.add(net)
        entry = producers.get(net)
        if entry:
            for p, n in entry[2].items():
                if p != entry[3]:
                    stack.append(n)
    print("eco_cut: %d nets in the fan-in cone" % len(cone))
    found = 0
    for net in sorted(cone):
        if net not in producers:
            continue
        value = old_values.get(net, 0)
        changed = forward(old_sim, old_values, net, value ^ required, position, fanout)
        good = all(name in diffs for d_net in changed for name in all_d.get(d_net, []))
        for name in diffs:
            d_net = flop_d[name]
            if changed.get(d_net, old_values.get(d_net, 0)) != new_d[name]:
                good = False
                break
        if good:
            found += 1
            cell, master = driver.get(net, ("?", "?"))
            print("eco_cut: candidate %s from %s %s, fan-out %d" % (net, master, cell, len(fanout.get(net, []))))
    print("eco_cut: %d candidates" % found)


if __name__ == "__main__":
    main()
