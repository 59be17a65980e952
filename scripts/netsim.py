#!/usr/bin/env python3
"""Netlist simulation by random patterns

Reads a flat gate-level netlist of the kit's cells and simulates every net on
a set of patterns, many patterns at once as the bits of Python integers. The
outputs of flops, clock gates and macros and the primary inputs are the free
variables, named by the cell that drives them (its instance name) or by the
port, so that two netlists of one design share them.
"""

import random
import re
import sys

LIBERTY = "{pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"


def read_liberty(path):
    """Return {cell: {"inputs": [...], "outputs": {pin: function or None}}}."""
    cells = {}
    cell = None
    pin = None
    direction = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = {"inputs": [], "outputs": {}}
                cells[match.group(1)] = cell
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match and cell is not None:
                pin = match.group(1)
                direction = None
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and pin is not None:
                direction = match.group(1)
                if direction == "input":
                    cell["inputs"].append(pin)
                elif direction == "output":
                    cell["outputs"][pin] = None
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and pin is not None and direction == "output":
                cell["outputs"][pin] = match.group(1)
    return cells


def python_function(function, inputs):
    """Turn a Liberty function into a Python expression over pin values."""
    if function is None or re.search(r"\b(IQ|IQN|int_\w+|CLK)\b", function):
        return None
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    for pin in sorted(inputs, key=len, reverse=True):
        text = re.sub(r"\b%s\b" % pin, "v[%r]" % pin, text)
    if text.strip() == "0":
        return "0"
    if text.strip() == "1":
        return "M"
    return "(%s) & M" % text


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.instances = []   # (name, master, {pin: net})
        self.inputs = []
        self.outputs = []
        self.assigns = []
        self.read(path)

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "wire", "inout"):
                declaration = words[1]
                match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", declaration)
                names = []
                if match:
                    high, low = int(match.group(1)), int(match.group(2))
                    for name in match.group(3).split(","):
                        name = name.strip()
                        for index in range(min(high, low), max(high, low) + 1):
                            names.append("%s[%d]" % (name, index))
                else:
                    names = [name.strip() for name in declaration.split(",")]
                if words[0] == "input":
                    self.inputs += [self.net_name(name) for name in names]
                elif words[0] == "output":
                    self.outputs += [self.net_name(name) for name in names]
                continue
            if words[0] == "assign":
                left, right = words[1].split("=", 1)
                self.assigns.append((self.net_name(left), self.net_name(right)))
                continue
            match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise SystemExit("netsim: unparsed statement: %s" % statement[:120])
            master, name, pins_text = match.group(1), match.group(2).strip(), match.group(3)
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", pins_text, re.S):
                net = net.strip()
                if net:
                    pins[pin] = self.net_name(net)
            self.instances.append((self.inst_name(name), master, pins))

    @staticmethod
    def net_name(name):
        name = name.strip()
        if name.startswith("\\"):
            name = name[1:].strip()
        return name

    @staticmethod
    def inst_name(name):
        return name.strip().lstrip("\\").strip()


def patterns_for(variables, count, seed, biased):
    """Give each free variable a pattern integer.

    With biased, buses of 32 or more bits that look like dwords get ordered
    sets and their neighbours in about half the patterns, 4-bit k buses get
    4'b0001, and a protocol field gets Fibre Channel, so that the delimiter
    decoders see their codes.
    """
    rng = random.Random(seed)
    mask = (1 << count) - 1
    values = {}
    groups = {}
    for variable in variables:
        match = re.match(r"(.*)\[(\d+)\](\$.*)?$", variable)
        if match:
            groups.setdefault(match.group(1), {})[int(match.group(2))] = variable
        else:
            values[variable] = rng.getrandbits(count)
    codes = [0x17, 0x57, 0x37, 0x55, 0x35, 0x56, 0x36, 0x58, 0x16, 0x19, 0x59, 0x39,
             0x75, 0x95, 0xF5, 0xD5, 0x8A, 0xAA, 0x99, 0xB5, 0x4A]
    second = [0xB5, 0x95, 0x8A, 0xAA]
    for base, bits in groups.items():
        width = max(bits) + 1
        words = []
        leaf = base.rsplit(".", 1)[-1]
        for _ in range(count):
            value = rng.getrandbits(width)
            if biased and width >= 32 and rng.random() < 0.8:
                code = rng.choice(codes)
                other = rng.choice(codes) if rng.random() < 0.2 else code
                if rng.random() < 0.1:
                    code ^= 1 << rng.randrange(8)
                first = rng.choice(second) if rng.random() < 0.9 else rng.getrandbits(8)
                head = 0xBC if rng.random() < 0.85 else 0x7C
                dword = head | (first << 8) | (code << 16) | (other << 24)
                value = (value & ~0xFFFFFFFF) | dword
                if width >= 36 and rng.random() < 0.8:
                    value = (value & ~(0x1F << 32)) | (0x1 << 32)
            elif biased and width == 4 and "k" in leaf and rng.random() < 0.9:
                value = 0x1
            elif biased and width == 2 and "protocol" in leaf and rng.random() < 0.8:
                value = 0
            elif biased and leaf == "pointer" and rng.random() < 0.95:
                value = 1 << rng.randrange(width)
            words.append(value)
        for index, variable in bits.items():
            pattern = 0
            for position, value in enumerate(words):
                if (value >> index) & 1:
                    pattern |= 1 << position
            # A flop that resets to one holds the complement of its bit
            if biased and leaf == "pointer" and "_PN1" in variable:
                pattern ^= mask
            values[variable] = pattern
    return values


class Simulation:
    def __init__(self, netlist, count=2048, seed=1, biased=True, fixed=None):
        self.netlist = netlist
        self.count = count
        self.mask = (1 << count) - 1
        self.value = {"1'b0": 0, "1'b1": self.mask}
        self.driver = {}
        self.loads = {}
        self.free = {}
        functions = {}
        combinational = []
        for name, master, pins in netlist.instances:
            cell = netlist.cells.get(master)
            if cell is None:
                # A macro: every output is free
                for pin, net in pins.items():
                    if pin.startswith(("Q", "A_DOUT", "B_DOUT")) or pin in ("Y", "X"):
                        self.free[net] = "%s/%s" % (name, pin)
                        self.driver[net] = (name, pin)
                continue
            for pin, net in pins.items():
                if pin in cell["inputs"]:
                    self.loads.setdefault(net, []).append((name, pin))
            for pin, function in cell["outputs"].items():
                net = pins.get(pin)
                if net is None:
                    continue
                self.driver[net] = (name, pin)
                key = (master, pin)
                if key not in functions:
                    expression = python_function(function, cell["inputs"])
                    functions[key] = None if expression is None else eval(
                        "lambda v, M: " + expression)
                if functions[key] is None:
                    self.free[net] = name
                else:
                    combinational.append((name, master, pins, pin, net, functions[key]))
        for net in netlist.inputs:
            self.free[net] = net
        self.combinational = self.order(combinational)
        variables = sorted(set(self.free.values()))
        self.patterns = patterns_for(variables, count, seed, biased)
        if fixed:
            for variable, value in fixed.items():
                self.patterns[variable] = value
        for net, variable in self.free.items():
            self.value[net] = self.patterns[variable]

    def order(self, combinational):
        producers = {entry[4]: entry for entry in combinational}
        done = set()
        ordered = []
        for entry in combinational:
            stack = [(entry, False)]
            while stack:
                item, expanded = stack.pop()
                if item[4] in done:
                    continue
                if expanded:
                    done.add(item[4])
                    ordered.append(item)
                    continue
                stack.append((item, True))
                for pin, net in item[2].items():
                    if pin != item[3] and net in producers and net not in done:
                        stack.append((producers[net], False))
        return ordered

    def run(self, override=None):
        value = dict(self.value)
        if override:
            value.update(override)
        mask = self.mask
        for name, master, pins, pin, net, function in self.combinational:
            if override and net in override:
                continue
            inputs = {p: value.get(n, 0) for p, n in pins.items() if p != pin}
            value[net] = function(inputs, mask)
        for left, right in self.netlist.assigns:
            value[left] = value.get(right, 0)
        return value


def flop_inputs(netlist, value, pin="D"):
    """Return {flop instance: pattern of its data input}."""
    result = {}
    for name, master, pins in netlist.instances:
        if master.startswith(("sg13g2_sdfrbpq", "sg13g2_dfrbpq", "sg13g2_sdfbbp", "sg13g2_dfrbp")):
            if pin in pins:
                result[name] = value.get(pins[pin], 0)
    return result


def main():
    import argparse
    import os
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--count", type=int, default=2048)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    cells = read_liberty(LIBERTY.format(pdk=os.environ["PDK_ROOT"]))
    old = Netlist(arguments.old, cells)
    new = Netlist(arguments.new, cells)
    print("netsim: %d and %d cells" % (len(old.instances), len(new.instances)))
    old_sim = Simulation(old, arguments.count, arguments.seed)
    new_sim = Simulation(new, arguments.count, arguments.seed, fixed=old_sim.patterns)
    old_values = old_sim.run()
    new_values = new_sim.run()
    old_d = flop_inputs(old, old_values)
    new_d = flop_inputs(new, new_values)
    shared = sorted(set(old_d) & set(new_d))
    print("netsim: %d flops in the old netlist, %d in the new, %d shared" % (len(old_d), len(new_d), len(shared)))
    changed = [name for name in shared if old_d[name] != new_d[name]]
    for name in changed:
        print("netsim: changed %s (%d patterns)" % (name, bin(old_d[name] ^ new_d[name]).count("1")))
    print("netsim: %d changed flops" % len(changed))


if __name__ == "__main__":
    main()
