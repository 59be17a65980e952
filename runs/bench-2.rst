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

A probe module was bound onto module ``lane`` and connected only to the
lane's own ports. It matched each ``st_rsp_tag`` to the open ``st_req_tag``
and counted the cycles from the edge that loads the request register to the
edge that loads the response input register, with the bank taken from
``st_req_addr[2:0]``. It ran in Verilator and in the simulator, all twelve
runs passing, and at gate level on both of the top's netlists (24 of 24
items), where the flattened netlist names the lanes ``u_u_lane0`` to
``u_u_lane3``. With the bound lowered to 6 cycles it failed 10 of the 12
runs (``lane 0 bank 3: store read took 7 cycles``). Every (lane, bank) pair
gave the same range in both runs:

===========  ===========  ==========  ==========
Run          Reads/pair   Minimum     Maximum
===========  ===========  ==========  ==========
workload     1,254        4           7
slots        60           4           7
===========  ===========  ==========  ==========

Sign-off's design check refuses the bind::

    FAIL  design       13 of 14 items passed, 1 s
            fail bench/inside: 1 places where the bench reaches inside the
            design: tb/jammer_tb.sv:103 bind lane

The probe is therefore not part of the bench. The lane's ports are not
visible at the top's pins, so the bench still bounds the latency from
underruns. A read later than 7 cycles shows as a lost body dword, and
``read_latency_cycles`` prints 7 only when none was lost.

Not run
-------

No whole sign-off was run. The gate-level and power runs used the netlists
and layouts of the last full build, which predate the RTL change that pulses
event 7 for an XOR frame. The workload does not meet that event. The lane's
own bench, coverage and mutants were not run, only its gate-level and power
checks.
