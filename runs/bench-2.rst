Bench: sustained workload and read latency at the lane ports
=============================================================

The workload run used to write the store over APB for 134 us with idle lanes
and then substitute for only 2,317 cycles, so its power figures were averages
over mostly idle traffic. It now queues 38 frames with 528-dword bodies on
each lane at once. The lanes run in step for 12 frames, drift apart over 11
frames (13 more idle words per frame and lane index) and finish 15 frames at
143, 286 and 429 cycles behind lane 0, which is 3, 2 and 1 modulo the four
slots. The sustained window runs from the first to the last cycle in which all
four lanes send a body dword. The run prints its start and end as
``sustained_start_ns`` and ``sustained_end_ns``, and fails if the window is
shorter than 20,000 cycles. The ``[power]`` tables of both levels name these
two figures as ``from_ns`` and ``to_ns``. The cycles, store and lane-rate
figures are taken over the window. The store figure counts the body dwords
delivered in cycles with all four lanes inside a body, so a lost dword lowers
it.

The sign-off power runs read the window as intended::

    note: activity is counted from 135059 to 329115 ns of the run's 341315
    power_mw=26.795        (lane)
    power_mw=28.079        (top, its own cells and the banks)

=====================================  ===================  ===================
Figure                                 before               after
=====================================  ===================  ===================
sustained cycles (``bench_cycles``)    2,317                20,619
power window                           whole run, 164 us    135,058.8 to
                                                            329,115.4 ns
cycles with four bodies                (not counted)        18,229
store dwords per cycle                 4.00                 4.00
lane dwords per cycle                  1.000                1.000
lost dwords                            0                    0
lane power, typical corner             16.52 mW             26.80 mW
top's own power, typical corner        9.37 mW              28.08 mW
top with four lanes, typical corner    75.46 mW             135.3 mW (sum)
workload run in Verilator              1.38 s               1.64 s
=====================================  ===================  ===================

The top's figure with its lanes is the top's own run plus four times the
lane's, added here by hand, because a top run limited to ``--only power``
does not take in the lane's own run. The top's own figure before is 75.46 mW
less four lanes at 16.52 mW. Power comes from a run without cell delays, so
glitch power is left out, and the lane's Liberty gives the lane no power
at the top.

All twelve runs took 8.1 s together in Verilator (25 s for the bench check
with its build), and 13.3 s in the simulator with ``make bench-sim``, all
passing. At gate level the workload took 1.7 to 1.9 s on the top's netlists
and 3.4 to 4.2 s with the lane's netlist, and both levels passed 24 of 24
gate-level items. Coverage of the top stayed at 99.7% of lines and 98.2% of
branches, and the mutants at 27 of 30 and 17 of 20. A window bound of 30,000
cycles was seen to fail the workload (``sustained window of 20619 cycles, at
least 30000 expected``).

Read latency
------------

A first probe was bound onto module ``lane`` from the bench and connected
only to the lane's own ports. It matched each ``st_rsp_tag`` to the open
``st_req_tag`` and counted the cycles from the edge that loads the request
register to the edge that loads the response input register, with the bank
taken from ``st_req_addr[2:0]``. It measured 4 to 7 cycles, and with the
bound lowered to 6 it failed 10 of the 12 runs. Sign-off's design check
refuses the bind::

    FAIL  design       13 of 14 items passed, 1 s
            fail bench/inside: 1 places where the bench reaches inside the
            design: tb/jammer_tb.sv:103 bind lane

The probe and its bind statement now stand in ``tb/lane_read_probe.sv``,
which ``design.json`` does not list, and ``make bench-latency`` runs
``workload`` and ``slots`` with it in the simulator. The probe samples on the
falling edge, so that zero-delay netlist flops cannot race it, and it takes
the lane from the instance name wherever that name stands in ``%m``. The
first version read only the name that ends the path and numbered no lane in
Verilator, which prints ``u_lane0.read_probe.unnamedblk1``. Sign-off's bench
runs without the probe, so its ``read_latency_cycles`` is still the bound
from zero underruns at the pins::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 22 s
    figures: bench_read_latency_cycles=7 ...

Both levels were rebuilt from the same RTL with ``make lane-final
jammer-final`` (1 min 36 s together). Every lane and bank gave the same
figures at every level, so one row stands for all 32 pairs of a run:

=========  ===============  ==========  =======  =======  ======
Run        Level            Reads/pair  Minimum  Maximum  Time
=========  ===============  ==========  =======  =======  ======
workload   RTL              1,254       4        7        2.0 s
workload   synthesized      1,254       4        7        2.8 s
workload   routed           1,254       4        7        3.1 s
slots      RTL              60          4        7        0.7 s
slots      synthesized      60          4        7        1.2 s
slots      routed           60          4        7        1.4 s
=========  ===============  ==========  =======  =======  ======

The range is the specification's 4 to 7 cycles of the read pipeline, and the
worst read (``FIGURE measured_read_latency_cycles 7``) meets the bound of 7.
With ``LATENCY_BOUND=6`` all six runs fail, with 10,032 reads over the bound
in each ``workload`` run and 480 in each ``slots`` run::

    latency: rtl slots FAIL (BENCH FAIL, exit 1, 0.7 s)
        BENCH FAIL: read probe, 480 faults, worst read 7 cycles, bound 6

A top netlist with ``u_lane1`` renamed ``u_port1`` failed both runs with
``no lane number 0 to 3 in the instance name jammer_tb.dut.u_port1.read_probe``.
In Verilator, on the RTL, both runs gave the same table, and the bound of 6
failed ``slots``.

Not run
-------

No whole sign-off was run. The gate-level and power runs of the workload
used the netlists and layouts of the last full build before it, which predate
the RTL change that pulses event 7 for an XOR frame. The workload does not
meet that event. The lane's own bench, coverage and mutants were not run, only
its gate-level and power checks.

For the read latency, ``make checks`` was not run as a whole, only
``bench-latency`` and ``check-cases``. The gate-level runs are zero-delay,
without the cells' timing, so the netlists confirm the cycle count of the
logic and not its timing, which sign-off's timing checks cover. The Verilator
run used a behavioural stand-in for the kit's clock-gate cell, kept outside
the repository, because the kit's cell models are built from UDPs, which
Verilator does not read.
