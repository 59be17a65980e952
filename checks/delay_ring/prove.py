#!/usr/bin/env python3
"""Delay ring proof."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
TOOLS = ["sby", "yosys", "yosys-smtbmc", "yosys-abc", "yices-smt2"]

# Model steps per clock cycle, one for each clock edge
STEPS_PER_CYCLE = 2


def say(message):
    print(f"delay ring: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def renamed_copy(source, name, output):
    """Copy a lane_delay source with its module renamed, so that both designs can be read together."""
    text = source.read_text()
    text, count = re.subn(r"^(\s*module\s+)lane_delay\b", rf"\g<1>{name}", text, flags=re.M)
    if count != 1:
        fail(f"{source} holds {count} modules named lane_delay, not one")
    output.write_text(text)


def run_sby(work, name, settings, timeout):
    """Write one configuration from the template, run it and return its result, log and run time."""
    text = (HERE / "delay_ring.sby").read_text()
    for key, value in settings.items():
        text = text.replace(f"@{key}@", str(value))
    if re.search(r"@[A-Z_]+@", text):
        fail(f"a setting of the template is left open in {name}")
    config = work / f"{name}.sby"
    config.write_text(text)

    start = time.monotonic()
    log = work / f"{name}.log"
    with open(log, "w") as stream:
        try:
            result = subprocess.run(["sby", "-f", "-d", str(work / name), str(config)],
                                    stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
    seconds = time.monotonic() - start

    text = log.read_text()
    done = re.search(r"DONE \((\w+), rc=(\d+)\)", text)
    if code is None:
        status = f"TIMEOUT after {timeout} s"
    elif not done:
        status = f"ERROR, exit {code} without a result"
    else:
        status = done.group(1)
    return status, text, seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("work", type=Path, help="work folder under build/")
    parser.add_argument("released", type=Path, help="released lane_delay.sv, the shift register")
    parser.add_argument("new", type=Path, help="new lane_delay.sv, the ring")
    parser.add_argument("gate", type=Path, help="clock_gate.sv")
    parser.add_argument("--width", type=int, default=38)
    parser.add_argument("--depth", type=int, default=20)
    parser.add_argument("--slice", type=int, default=8, help="payload bits in each proof")
    parser.add_argument("--jobs", type=int, default=len(os.sched_getaffinity(0)))
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each proof or search")
    args = parser.parse_args()

    # Check the inputs and tools
    for path in (args.released, args.new, args.gate):
        if not path.is_file():
            fail(f"no file {path}")
    for tool in TOOLS:
        if not shutil.which(tool):
            fail(f"{tool} is not on the PATH")

    # Copy both designs under their own names
    work = args.work.resolve()
    if work.exists():
        shutil.rmtree(work)
    (work / "sources").mkdir(parents=True)
    line = work / "sources" / "lane_delay_line.sv"
    ring = work / "sources" / "lane_delay_ring.sv"
    renamed_copy(args.released, "lane_delay_line", line)
    renamed_copy(args.new, "lane_delay_ring", ring)

    say(f"released {args.released}")
    say(f"new      {args.new}")
    say(f"gate     {args.gate}, with the cell model {HERE / 'sg13g2_slgcp_1.sv'}")
    say(f"WIDTH {args.width}, DEPTH {args.depth}, scan_en held at 0 (functional mode)")
    say("every register and latch of both designs starts at any value")
    say("clk, rst_n, in_valid and in_payload change freely at every step of the model, two steps or more a cycle")
    say("reset acts at once, in either clock phase, and a release on a rising edge holds the registers over that edge")
    say("out_valid must match from the first reset on")
    say(f"out_payload must match where out_valid is 1, and from {args.depth} edges after the last reset on")

    common = {
        "WIDTH": args.width,
        "DEPTH": args.depth,
        "LINE": line,
        "RING": ring,
        "GATE": args.gate.resolve(),
        "MODEL": HERE / "sg13g2_slgcp_1.sv",
        "MITER": HERE / "delay_ring_miter.sv",
    }

    # Prove each slice of the payload by induction
    #
    # The payload bits are independent. The solver took over 8 minutes on all
    # 38 bits at once, and under half a minute on each slice of 8.
    slices = [(low, min(low + args.slice, args.width) - 1) for low in range(0, args.width, args.slice)]
    jobs = max(1, min(args.jobs, len(slices)))
    say(f"proving {len(slices)} payload slices by induction over 2 steps, {jobs} at a time")

    def prove(bits):
        name = f"bits_{bits[0]}_{bits[1]}"
        settings = dict(common, MODE="prove", STEPS=2, ENGINE="smtbmc yices", INVARIANTS=1,
                        FIRST_BIT=bits[0], LAST_BIT=bits[1])
        status, text, seconds = run_sby(work, name, settings, args.timeout)
        proved = status == "PASS" and "successful proof by k-induction" in text
        verdict = "proved by k-induction" if proved else f"not proved ({status})"
        say(f"bits {bits[0]}-{bits[1]} {verdict} in {seconds:.0f} s, log {work / name}.log")
        design_log = work / name / "model" / "design.log"
        if status.startswith("ERROR") and design_log.is_file():
            errors = [text for text in design_log.read_text().splitlines() if re.search(r"\berror\b", text, re.I)]
            if errors:
                say(f"bits {bits[0]}-{bits[1]} {errors[0].strip()}")
        return bits, proved, status

    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(prove, slices))
    elapsed = time.monotonic() - start

    failed = [result for result in results if not result[1]]
    if not failed:
        say(f"PASS, both designs match at their outputs in every cycle (unbounded proof by k-induction, {elapsed:.0f} s)")
        return

    # Search the first slice not proved for a difference at the outputs
    low, high = failed[0][0]
    cycles = args.depth + 4
    name = f"trace_{low}_{high}"
    say(f"{len(failed)} of {len(slices)} slices not proved, searching bits {low}-{high} for a difference "
        f"within {cycles} cycles")
    settings = dict(common, MODE="bmc", STEPS=STEPS_PER_CYCLE * cycles, ENGINE="abc bmc3", INVARIANTS=0,
                    FIRST_BIT=low, LAST_BIT=high)
    status, text, seconds = run_sby(work, name, settings, args.timeout)
    differences = re.findall(r"failed assertion \S*\.(\w+) at \S+(?: step (\d+))?", text)
    trace = re.search(r"counterexample trace: (\S+)", text)
    if status == "FAIL" and differences:
        for assertion, step in differences:
            say(f"{assertion} fails at model step {step or 0}")
        if trace:
            say(f"trace in {Path(trace.group(1)).resolve()}")
        fail(f"the ring differs from the delay line at its outputs ({seconds:.0f} s search)")
    say(f"no difference at the outputs within {cycles} cycles ({status}, {seconds:.0f} s)")
    fail(f"{len(failed)} of {len(slices)} slices not proved ({', '.join(result[2] for result in failed)})")


if __name__ == "__main__":
    main()
