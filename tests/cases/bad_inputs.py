#!/usr/bin/env python3
"""Bad inputs for the project's own checks."""

import json
import re
import sys


def read(path):
    with open(path) as stream:
        return stream.read()


def write(path, text):
    with open(path, "w") as stream:
        stream.write(text)
    print(f"cases: wrote {path}")


def broken_chain(netlist, output):
    """Tie the scan input of one flop in the middle of the netlist to 0, which cuts its chain."""
    text = read(netlist)
    links = [match for match in re.finditer(r"\.SCD\(([^()]*)\)", text)]
    if not links:
        sys.exit("cases: no scan flops in " + netlist)
    link = links[len(links) // 2]
    print(f"cases: cutting scan link {link.group(1).strip()} of {len(links)}")
    write(output, text[:link.start()] + ".SCD(1'b0)" + text[link.end():])


def no_reset(netlist, output):
    """Hold every flop's reset inactive, so that no register is cleared."""
    text, count = re.subn(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b1)", read(netlist))
    print(f"cases: {count} resets held inactive")
    write(output, text)


def fewer_rows(def_file, output):
    """Drop every third row, which shrinks the core by a third."""
    kept, dropped = [], 0
    for line in read(def_file).splitlines(keepends=True):
        if line.startswith("ROW ") and int(line.split()[1].split("_")[-1]) % 3 == 2:
            dropped += 1
            continue
        kept.append(line)
    print(f"cases: {dropped} rows dropped")
    write(output, "".join(kept))


def larger_netlist(netlist, output):
    """Size every sg13g2_inv_1 up to sg13g2_inv_8, which adds about 2.5% of cell area."""
    text, count = re.subn(r"^(\s*)sg13g2_inv_1(\s)", r"\1sg13g2_inv_8\2", read(netlist), flags=re.M)
    if count == 0:
        sys.exit("cases: no sg13g2_inv_1 in " + netlist)
    print(f"cases: {count} inverters sized up")
    write(output, text)


def wider_outline(def_file, output):
    """Widen the die by 100 um to the east, which leaves the frozen outline."""
    text = read(def_file)
    match = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, flags=re.M)
    if not match:
        sys.exit("cases: no DIEAREA in " + def_file)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, flags=re.M).group(1))
    x0, y0, x1, y1 = (int(value) for value in match.groups())
    wider = f"DIEAREA ( {x0} {y0} ) ( {x1 + 100 * units} {y1} ) ;"
    print(f"cases: die widened from {(x1 - x0) / units:.2f} to {(x1 - x0) / units + 100:.2f} um")
    write(output, text[:match.start()] + wider + text[match.end():])


def crowded_channel(def_file, output):
    """Move u_lane1 10 um west, and one cell into the channel west of u_lane3."""
    text = read(def_file)
    lane = re.search(r"- u_lane1 lane \+ FIXED \( (\d+) (\d+)", text)
    east = re.search(r"- u_lane3 lane \+ FIXED \( (\d+) (\d+)", text)
    if not (lane and east):
        sys.exit("cases: no lanes in " + def_file)
    text = text[:lane.start(1)] + str(int(lane.group(1)) - 10000) + text[lane.end(1):]

    # Put the cell 8 um west of the lane's edge and 100 um above its foot, on the site grid
    cell = re.search(r"- \S+ sg13g2_\w+ \+ PLACED \( (\d+) (\d+)", text)
    channel_x = int(east.group(1)) - 8160
    channel_y = int(east.group(2)) + 26 * 3780
    text = text[:cell.start(1)] + f"{channel_x} {channel_y}" + text[cell.end(2):]
    print(f"cases: u_lane1 moved west, {cell.group(0).split()[1]} moved to x {channel_x / 1000} um")
    write(output, text)


def swapped_pins(def_file, output):
    """Swap the places of two south pins of lane 0."""
    text = read(def_file)
    places = {}
    for name in ("phy_rx0_data[3]", "phy_tx0_data[5]"):
        pattern = r"- " + re.escape(name) + r" \+ NET .*?\+ (?:FIXED|PLACED) \( (\d+) (\d+) \)"
        match = re.search(pattern, text, re.S)
        if not match:
            sys.exit(f"cases: no pin {name} in {def_file}")
        places[name] = match
    first, second = places.values()
    edits = sorted([(first.start(1), first.end(1), second.group(1)), (second.start(1), second.end(1), first.group(1))],
                   reverse=True)
    for start, end, value in edits:
        text = text[:start] + value + text[end:]
    print("cases: phy_rx0_data[3] and phy_tx0_data[5] swapped")
    write(output, text)


def shifted_pin(def_file, output):
    """Move the first signal pin of a layout's DEF 0.48 um east, as a floorplan that placed its pins anew might."""
    text = read(def_file)
    for match in re.finditer(r"- (\S+) \+ NET .*?\+ (?:FIXED|PLACED) \( (\d+) (\d+) \) [NS] ;", text, re.S):
        if match.group(1) in ("VDD", "VSS"):
            continue
        moved = str(int(match.group(2)) + 480)
        text = text[:match.start(2)] + moved + text[match.end(2):]
        print(f"cases: {match.group(1)} moved 0.48 um east")
        write(output, text)
        return
    sys.exit("cases: no signal pin in " + def_file)


def ir_reports(folder):
    """Sign-off reports whose drops add to more than 3% on VDD, a top that lacks VSS and one without IR figures."""
    def report(name, drops):
        items = [{"name": f"drop/{rail}", "status": "pass", "text": f"{pct:.5g} % (at most 2), {pct * 12:.3g} mV at x (1, 1)"}
                 for rail, pct in drops.items()]
        return {"name": name, "verdict": "FAIL", "checks": {"ir": {"status": "pass", "items": items, "figures": {}, "notes": []}}}
    cases = {
        "lane.json": report("lane", {"VDD": 0.9, "VSS": 0.6}),
        "jammer_over.json": report("jammer", {"VDD": 2.4, "VSS": 1.1}),
        "jammer_no_vss.json": report("jammer", {"VDD": 1.2}),
        "jammer_no_ir.json": {"name": "jammer", "verdict": "FAIL", "checks": {}},
    }
    for name, content in cases.items():
        write(f"{folder}/{name}", json.dumps(content, indent=1))


def early_clock(def_file, register, output):
    """Hang one register's clock pin straight on the clock port, ahead of the tree."""
    text = read(def_file)
    pin = f"( {register} CLK )"
    if pin not in text:
        sys.exit(f"cases: no clock pin of {register} in {def_file}")
    start = text.index("\nNETS ")
    head, nets = text[:start], text[start:]
    nets = nets.replace(" " + pin, "", 1)
    nets, count = re.subn(r"\n    - core_clk \( PIN core_clk \)", lambda found: found.group(0) + " " + pin, nets, count=1)
    if count != 1:
        sys.exit(f"cases: no net on the core_clk port in {def_file}")
    print(f"cases: {register} clocked from the port")
    write(output, head + nets)


def plain_flop(netlist, output):
    """Take one flop out of scan by giving it the plain flop cell, as an ECO might add it."""
    text, count = re.subn(r"^(\s*)sg13g2_sdfrbpq_1(\s)", r"\1sg13g2_dfrbpq_1\2", read(netlist), count=1, flags=re.M)
    if count == 0:
        sys.exit("cases: no sg13g2_sdfrbpq_1 in " + netlist)
    print("cases: one scan flop made a plain flop")
    write(output, text)


def moved_pin(lef_file, output):
    """Move the first signal pin of an abstract 0.48 um along its edge."""
    text = read(lef_file)
    found = re.search(r"(PIN \S+\n(?:(?!  END ).*\n)*?\s+RECT\s+)(\S+) (\S+) (\S+) (\S+)", text)
    if found is None:
        sys.exit("cases: no pin shape in " + lef_file)
    left, bottom, right, top = (float(value) for value in found.groups()[1:])
    moved = f"{left + 0.48:.3f} {bottom} {right + 0.48:.3f} {top}"
    print(f"cases: {found.group(1).split()[1]} moved to {moved}")
    write(output, text[:found.start(2)] + moved + text[found.end(5):])


def grown_obstruction(lef_file, output):
    """Cover the band along the north edge of an abstract on Metal2 to Metal4, where the top reaches its pins."""
    text = read(lef_file)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    obstructions = re.search(r"^\s*OBS\n", text, re.M)
    if size is None or obstructions is None:
        sys.exit("cases: no size or obstruction section in " + lef_file)
    width, height = (float(value) for value in size.groups())
    band = "".join(f"    LAYER {layer} ;\n      RECT 0.000 {height - 3.0:.3f} {width:.3f} {height:.3f} ;\n"
                   for layer in ("Metal2", "Metal3", "Metal4"))
    print(f"cases: Metal2 to Metal4 obstructed over the north 3 um of {width} um")
    write(output, text[:obstructions.end()] + band + text[obstructions.end():])


def unlisted_register(listed, register, output):
    """Leave one changed register out of the ECO's list, as a list behind its patch would."""
    lines = read(listed).splitlines(keepends=True)
    kept = [line for line in lines if line.strip() != register]
    if len(kept) == len(lines):
        sys.exit(f"cases: {register} is not listed in {listed}")
    print(f"cases: {register} left out of the list")
    write(output, "".join(kept))


def unknown_register(listed, register, output):
    """List a register that the patched netlist does not hold."""
    text = read(listed)
    if any(line.strip() == register for line in text.splitlines()):
        sys.exit(f"cases: {register} is already listed in {listed}")
    print(f"cases: {register} added to the list")
    write(output, text + ("" if text.endswith("\n") or not text else "\n") + register + "\n")


def no_antenna_cells(gds, top, output):
    """Take every antenna diode cell out of a GDS, which leaves nets into the lanes unprotected."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(gds)
    if layout.cell(top) is None:
        sys.exit(f"cases: no cell {top} in {gds}")
    removed = 0
    for cell in layout.each_cell():
        for instance in list(cell.each_inst()):
            if instance.cell.name.startswith("sg13g2_antennanp"):
                instance.delete()
                removed += 1
    if removed == 0:
        sys.exit("cases: no antenna cell in " + gds)
    print(f"cases: {removed} antenna cells removed")
    layout.write(output)
    print(f"cases: wrote {output}")


def short_activity(activity, output):
    """Keep the first thousand lines of an activity table, without the loop that applies it."""
    lines = read(activity).splitlines(keepends=True)
    if len(lines) < 2000:
        sys.exit("cases: the activity table " + activity + " is too short to cut")
    write(output, "".join(lines[:1000]))


def raised_instance(instances, output):
    """Raise the power of one flop of an instance table by a milliwatt."""
    lines = read(instances).splitlines(keepends=True)
    for number, line in enumerate(lines[1:], start=1):
        fields = line.rstrip("\n").split("\t")
        if fields[1].startswith("sg13g2_sdfrbp"):
            fields[5] = repr(float(fields[5]) + 1e-3)
            lines[number] = "\t".join(fields) + "\n"
            print(f"cases: raising {fields[0]} by 1 mW")
            write(output, "".join(lines))
            return
    sys.exit("cases: no flop in " + instances)


def floating_spare_input(def_file, output):
    """Take the last input off the first spare tie net, which leaves that spare input floating."""
    text = read(def_file)
    start = text.index("\nNETS ")
    net = re.compile(r"\n    - (spare_\S+_tielo_low) ((?:\( \S+ \S+ \)\s*)+)\+").search(text, start)
    if not net:
        sys.exit("cases: no spare tie net in " + def_file)
    pins = re.findall(r"\( \S+ \S+ \)", net.group(2))
    if len(pins) < 2:
        sys.exit(f"cases: {net.group(1)} ties no input in {def_file}")
    loads = net.group(2).replace(" " + pins[-1], "", 1)
    print(f"cases: {pins[-1]} taken off {net.group(1)}")
    write(output, text[:net.start(2)] + loads + text[net.end(2):])


def missing_spare_cell(def_file, output):
    """Take the first spare xor2 cell out of its island, with its pins on the tie net."""
    text = read(def_file)
    cell = re.search(r"^    - (spare_\S+_xor2_1) \S+ .*;\n", text, flags=re.M)
    if not cell:
        sys.exit("cases: no spare xor2 cell in " + def_file)
    name = cell.group(1)
    text = text[:cell.start()] + text[cell.end():]
    text, count = re.subn(r"^COMPONENTS (\d+) ;", lambda found: f"COMPONENTS {int(found.group(1)) - 1} ;", text,
                          count=1, flags=re.M)
    if count != 1:
        sys.exit("cases: no COMPONENTS count in " + def_file)
    text, pins = re.subn(r" \( " + re.escape(name) + r" \S+ \)", "", text)
    print(f"cases: {name} taken out with {pins} pins")
    write(output, text)


def detached_revision_tie(def_file, output):
    """Move the spare high tie of revision bit 3 4.8 um east, away from the low tie that it must abut."""
    text = read(def_file)
    tie = re.search(r"^    - spare_rev_03_tiehi \S+ \+ FIXED \( (\d+) (\d+) \)", text, flags=re.M)
    if not tie:
        sys.exit("cases: no fixed spare_rev_03_tiehi in " + def_file)
    print("cases: spare_rev_03_tiehi moved 4.8 um east")
    write(output, text[:tie.start(1)] + str(int(tie.group(1)) + 4800) + text[tie.end(1):])


def foreign_tie(def_file, output):
    """Move the first high-tied input of a spare in use onto the low tie of another island."""
    text = read(def_file)
    start = text.index("\nNETS ")
    high = re.compile(r"\n    - (spare_(\w+?)_19_tiehi_high) ((?:\( \S+ \S+ \)\s*)+)\+").search(text, start)
    if not high:
        sys.exit("cases: no high tie net of an island in use in " + def_file)
    pins = [pin for pin in re.findall(r"\( \S+ \S+ \)", high.group(3)) if "_19_tiehi " not in pin]
    if not pins:
        sys.exit(f"cases: {high.group(1)} ties no input in {def_file}")
    island = high.group(2)
    low = re.compile(r"\n    - (spare_(?!" + island + r"_)\w+_tielo_low) ((?:\( \S+ \S+ \)\s*)+)\+").search(text, start)
    if not low:
        sys.exit("cases: no low tie net of another island in " + def_file)
    moved = pins[0]
    print(f"cases: {moved} moved from {high.group(1)} to {low.group(1)}")
    text = text[:low.end(2)] + moved + " " + text[low.end(2):]
    high = re.compile(r"\n    - " + re.escape(high.group(1)) + r" ").search(text, start)
    end = text.index(";", high.end())
    text = text[:high.end()] + text[high.end():end].replace(" " + moved, "", 1) + text[end:]
    write(output, text)


COMMANDS = {
    "broken-chain": broken_chain,
    "no-reset": no_reset,
    "fewer-rows": fewer_rows,
    "larger-netlist": larger_netlist,
    "wider-outline": wider_outline,
    "crowded-channel": crowded_channel,
    "swapped-pins": swapped_pins,
    "shifted-pin": shifted_pin,
    "ir-reports": ir_reports,
    "early-clock": early_clock,
    "plain-flop": plain_flop,
    "moved-pin": moved_pin,
    "grown-obstruction": grown_obstruction,
    "unlisted-register": unlisted_register,
    "unknown-register": unknown_register,
    "no-antenna-cells": no_antenna_cells,
    "short-activity": short_activity,
    "raised-instance": raised_instance,
    "floating-spare-input": floating_spare_input,
    "missing-spare-cell": missing_spare_cell,
    "detached-revision-tie": detached_revision_tie,
    "foreign-tie": foreign_tie,
}

if __name__ == "__main__":
    if len(sys.argv) < 2 or sys.argv[1] not in COMMANDS:
        sys.exit("usage: bad_inputs.py " + "|".join(COMMANDS) + " ARGUMENTS")
    COMMANDS[sys.argv[1]](*sys.argv[2:])
