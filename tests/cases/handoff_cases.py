# Bad inputs for the hand-off checks

import os
import re
import sys

import pya

handoff, work, cases = sys.argv[1:4]


def read(path):
    with open(path) as stream:
        return stream.read()


def write(name, text):
    with open(os.path.join(cases, name), "w") as stream:
        stream.write(text)
    print(f"cases: wrote {name}", flush=True)


# Abstract without the first south pin
lef = read(os.path.join(handoff, "jammer", "jammer.lef"))
bad, count = re.subn(r"  PIN phy_rx0_valid\n.*?  END phy_rx0_valid\n", "", lef, flags=re.S)
assert count == 1
write("jammer_missing_pin.lef", bad)

# Abstract whose top-layer obstruction covers the supply straps
obstruction = re.search(r"(    LAYER TopMetal2 ;\n)((?:     RECT .*\n)+)(  END\n)", lef)
assert obstruction
size = re.search(r"SIZE (\S+) BY (\S+) ;", lef)
covered = f"     RECT  0 0 {size.group(1)} {size.group(2)} ;\n"
write("jammer_covered_supply.lef", lef[: obstruction.start(2)] + covered + lef[obstruction.end(2):])

# Merged layout whose lanes are empty
layout = pya.Layout()
layout.read(os.path.join(handoff, "jammer", "jammer.gds"))
lane = layout.cell("lane")
lane.prune_subcells()
lane.clear_shapes()
layout.write(os.path.join(cases, "jammer_empty_lane.gds"))
print("cases: wrote jammer_empty_lane.gds", flush=True)

# Slow view with one clock-to-output arc 0.5 ns too slow
liberty = read(os.path.join(handoff, "jammer", "jammer_slow_1p08V_125C.lib"))
arc = liberty.index("timing_type : rising_edge;")
start = liberty.rindex("timing()", 0, arc)
end = liberty.index("timing()", arc)


def slower(match):
    numbers = re.sub(r"-?\d+\.?\d*(?:e-?\d+)?", lambda number: f"{float(number.group(0)) + 0.5:.5f}", match.group(1))
    return f'values({numbers})'


section = re.sub(r"values\((.*?)\)", slower, liberty[start:end], flags=re.S)
write("jammer_slow_arc.lib", liberty[:start] + section + liberty[end:])

# Netlist with a cell that no view holds
netlist = read(os.path.join(handoff, "jammer", "jammer.v"))
bad, count = re.subn(r"^(\s*)sg13g2_buf_1 ", r"\1sg13g2_buf_unknown ", netlist, count=1, flags=re.M)
assert count == 1
write("jammer_unknown_cell.v", bad)

# Parasitics without the first net
spef = read(os.path.join(handoff, "jammer", "jammer_slow_1p08V_125C.spef"))
bad, count = re.subn(r"\*D_NET .*?\*END\n", "", spef, count=1, flags=re.S)
assert count == 1
write("jammer_missing_net.spef", bad)

# Constraints without one output's setup delay, and constraints that source the helper
sdc = read(os.path.join(work, "jammer", "jammer_func_slow.sdc"))
bad, count = re.subn(r"^set_output_delay .* -max .*\n", "", sdc, count=1, flags=re.M)
assert count == 1
write("jammer_missing_delay.sdc", bad)
write("jammer_helper.sdc", "source /opt/signoff/sdc.tcl\n" + sdc)
