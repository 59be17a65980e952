#!/usr/bin/env python3
"""Metal fix description: read, apply to a netlist and compare by simulation

A fix file holds one statement a line:

    gate NAME TYPE PIN=NET ...     a spare gate of the island mix, output net last
    cut CELL/PIN NET               reconnect an input pin of a placed cell
    unit NAME                      the unit that the following lines serve

TYPE is one of nand2, nor2, inv, and2, a21o, a21oi, o21ai, mux2, xor2, buf4, tiehi
and tielo. Nets named new_* are created by the fix; every other net must exist.
The comparison simulates the fixed netlist and a netlist synthesized from the
new RTL on the same random patterns and lists every flop whose data input
differs. It is a search aid; equivalence is proved by sign-off.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netsim  # noqa: E402

MASTERS = {
    "nand2": ("sg13g2_nand2_1", ["A", "B"], "Y"),
    "nor2": ("sg13g2_nor2_1", ["A", "B"], "Y"),
    "inv": ("sg13g2_inv_1", ["A"], "Y"),
    "and2": ("sg13g2_and2_1", ["A", "B"], "X"),
    "a21o": ("sg13g2_a21o_1", ["A1", "A2", "B1"], "X"),
    "a21oi": ("sg13g2_a21oi_1", ["A1", "A2", "B1"], "Y"),
    "o21ai": ("sg13g2_o21ai_1", ["A1", "A2", "B1"], "Y"),
    "mux2": ("sg13g2_mux2_1", ["A0", "A1", "S"], "X"),
    "xor2": ("sg13g2_xor2_1", ["A", "B"], "X"),
    "buf4": ("sg13g2_buf_4", ["A"], "X"),
    "tiehi": ("sg13g2_tiehi", [], "L_HI"),
    "tielo": ("sg13g2_tielo", [], "L_LO"),
}


def read_fix(path):
    gates = []
    cuts = []
    unit = None
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        where = "%s:%d" % (path, number)
        if words[0] == "unit" and len(words) == 2:
            unit = words[1]
        elif words[0] == "gate" and len(words) >= 3:
            name, kind = words[1], words[2]
            if kind not in MASTERS:
                raise SystemExit("eco_fix: %s: unknown gate type %s" % (where, kind))
            master, inputs, output = MASTERS[kind]
            pins = dict(word.split("=", 1) for word in words[3:])
            if set(pins) != set(inputs + [output]):
                raise SystemExit("eco_fix: %s: %s needs pins %s" % (where, kind, " ".join(inputs + [output])))
            gates.append({"name": name, "kind": kind, "master": master, "pins": pins,
                          "output": output, "unit": unit, "where": where})
        elif words[0] == "cut" and len(words) == 3 and "/" in words[1]:
            cell, pin = words[1].rsplit("/", 1)
            cuts.append({"cell": cell, "pin": pin, "net": words[2], "unit": unit, "where": where})
        else:
            raise SystemExit("eco_fix: %s: unparsed line: %s" % (where, line))
    if not gates and not cuts:
        raise SystemExit("eco_fix: %s holds no gate and no cut" % path)
    return gates, cuts


def apply_fix(netlist, gates, cuts):
    """Add the gates and move the cut pins, in place. Stops on a bad name."""
    nets = set(netlist.inputs)
    for name, master, pins in netlist.instances:
        nets.update(pins.values())
    made = set()
    for gate in gates:
        for pin, net in gate["pins"].items():
            if pin == gate["output"]:
                if not net.startswith("new_") or net in made:
                    raise SystemExit("eco_fix: %s: output %s must be a new net named new_*, made once" % (gate["where"], net))
                made.add(net)
    for gate in gates + cuts:
        connected = [gate["net"]] if "net" in gate else [n for p, n in gate["pins"].items() if p != gate.get("output")]
        for net in connected:
            if net.startswith("new_"):
                if net not in made:
                    raise SystemExit("eco_fix: %s: net %s is made by no gate" % (gate["where"], net))
            elif net not in nets:
                raise SystemExit("eco_fix: %s: no net %s in the netlist" % (gate["where"], net))
    cells = {name: pins for name, master, pins in netlist.instances}
    for cut in cuts:
        pins = cells.get(cut["cell"])
        if pins is None or cut["pin"] not in pins:
            raise SystemExit("eco_fix: %s: no pin %s/%s" % (cut["where"], cut["cell"], cut["pin"]))
        pins[cut["pin"]] = cut["net"]
    for gate in gates:
        netlist.instances.append((gate["name"], gate["master"], dict(gate["pins"])))


def verilog_name(name):
    if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name):
        return name
    if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*\[\d+\]$", name) and "." not in name:
        return name
    return "\\" + name + " "


def write_fixed(path, output, gates, cuts):
    """Write a copy of a netlist with the gates added and the cut pins moved."""
    text = open(path).read()
    for cut in cuts:
        cell = verilog_name(cut["cell"])
        start = re.search(r"\n\s*\S+\s+%s\s*\(" % re.escape(cell.strip()), text)
        if not start:
            raise SystemExit("eco_fix: no cell %s in %s" % (cut["cell"], path))
        end = text.index(");", start.end())
        block = text[start.end():end]
        pattern = re.compile(r"\.%s\(\s*(?:\\\S+\s|[^()]*?)\s*\)" % cut["pin"])
        if not pattern.search(block):
            raise SystemExit("eco_fix: no pin %s/%s in %s" % (cut["cell"], cut["pin"], path))
        block = pattern.sub(".%s(%s)" % (cut["pin"], verilog_name(cut["net"])), block, count=1)
        text = text[:start.end()] + block + text[end:]
    # Declare the new nets ahead of every cell, where the first use would declare them
    made = sorted(set(gate["pins"][gate["output"]] for gate in gates))
    first_wire = re.search(r"\n\s*wire\s", text)
    if not first_wire:
        raise SystemExit("eco_fix: no wire declaration in %s" % path)
    declarations = "".join("\n wire %s;" % verilog_name(net) for net in made)
    text = text[:first_wire.start()] + declarations + text[first_wire.start():]
    lines = []
    for gate in gates:
        pins = ", ".join(".%s(%s)" % (pin, verilog_name(net)) for pin, net in sorted(gate["pins"].items()))
        lines.append(" %s %s (%s);" % (gate["master"], verilog_name(gate["name"]), pins))
    at = text.rindex("endmodule")
    text = text[:at] + "\n".join(lines) + "\n" + text[at:]
    open(output, "w").write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old", help="netlist that the fix is made on")
    parser.add_argument("new", help="netlist synthesized from the new RTL")
    parser.add_argument("fix", nargs="+", help="fix files")
    parser.add_argument("--count", type=int, default=8192)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--write", help="write the fixed netlist here")
    arguments = parser.parse_args()
    cells = netsim.read_liberty(netsim.LIBERTY.format(pdk=os.environ["PDK_ROOT"]))
    old = netsim.Netlist(arguments.old, cells)
    new = netsim.Netlist(arguments.new, cells)
    total = 0
    if arguments.write:
        gates_all, cuts_all = [], []
        for path in arguments.fix:
            gates, cuts = read_fix(path)
            gates_all += gates
            cuts_all += cuts
        write_fixed(arguments.old, arguments.write, gates_all, cuts_all)
        print("eco_fix: wrote %s" % arguments.write)
    for path in arguments.fix:
        gates, cuts = read_fix(path)
        apply_fix(old, gates, cuts)
        total += len(gates)
        print("eco_fix: %s, %d gates and %d cut pins" % (path, len(gates), len(cuts)))
    old_sim = netsim.Simulation(old, arguments.count, arguments.seed)
    new_sim = netsim.Simulation(new, arguments.count, arguments.seed, fixed=old_sim.patterns)
    old_d = netsim.flop_inputs(old, old_sim.run())
    new_d = netsim.flop_inputs(new, new_sim.run())
    shared = sorted(set(old_d) & set(new_d))
    differ = [name for name in shared if old_d[name] != new_d[name]]
    for name in differ:
        print("eco_fix: differs %s (%d of %d patterns)" % (name, bin(old_d[name] ^ new_d[name]).count("1"), arguments.count))
    print("eco_fix: %d gates, %d of %d shared flops differ" % (total, len(differ), len(shared)))
    sys.exit(1 if differ or not shared else 0)


if __name__ == "__main__":
    main()
