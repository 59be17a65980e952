Sign-off report excerpts
========================

The check lines and verdicts of the two whole runs that signed the levels
off, as the sign-off command printed them (runs ``signoff-lane-4`` and
``signoff-jammer-3``).

Lane
----

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 4 s
    N/A   macros       the layout holds no macro
    PASS  placement    3 of 3 items passed, 11 s
    PASS  structure    7 of 7 items passed, 14 s
    PASS  antenna      1 of 1 items passed, 22 s
    PASS  grid         7 of 7 items passed, 44 s
    PASS  crossings    2 of 2 items passed, 48 s
    PASS  equiv        5 of 5 items passed, 52 s
    PASS  bench        15 of 15 items passed, 63 s
    PASS  parasitics   3 of 3 items passed, 107 s
    PASS  electrical   19 of 19 items passed, 107 s
    PASS  corners      12 of 12 items passed, 107 s
    PASS  slack        42 of 42 items passed, 107 s
    PASS  rtl          5 of 5 items passed, 152 s
    PASS  coverage     3 of 3 items passed, 212 s
    PASS  lvs          9 of 9 items passed, 223 s
    PASS  exceptions   3 of 3 items passed, 317 s
    PASS  constrained  19 of 19 items passed, 317 s
    PASS  clocks       10 of 10 items passed, 317 s
    PASS  sdc          20 of 20 items passed, 318 s
    PASS  routing      6 of 6 items passed, 330 s
    PASS  power        3 of 3 items passed, 379 s
    PASS  gatesim      24 of 24 items passed, 402 s
    PASS  ir           2 of 2 items passed, 460 s
    PASS  drc          3 of 3 items passed, 483 s
    PASS  mutants      2 of 2 items passed, 528 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lane: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

Top
---

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  structure    7 of 7 items passed, 20 s
    PASS  placement    3 of 3 items passed, 43 s
    PASS  antenna      1 of 1 items passed, 70 s
    PASS  grid         7 of 7 items passed, 83 s
    PASS  bench        16 of 16 items passed, 89 s
    PASS  equiv        6 of 6 items passed, 92 s
    PASS  crossings    5 of 5 items passed, 98 s
    PASS  macros       11 of 11 items passed, 122 s
    PASS  parasitics   3 of 3 items passed, 125 s
    PASS  rtl          6 of 6 items passed, 126 s
    PASS  electrical   19 of 19 items passed, 126 s
    PASS  slack        45 of 45 items passed, 128 s
    PASS  corners      12 of 12 items passed, 128 s
    PASS  coverage     3 of 3 items passed, 159 s
    PASS  clocks       16 of 16 items passed, 249 s
    PASS  exceptions   3 of 3 items passed, 249 s
    PASS  constrained  19 of 19 items passed, 250 s
    PASS  sdc          21 of 21 items passed, 252 s
    PASS  gatesim      24 of 24 items passed, 272 s
    PASS  power        4 of 4 items passed, 339 s
    PASS  routing      6 of 6 items passed, 389 s
    PASS  ir           2 of 2 items passed, 442 s
    PASS  lvs          11 of 11 items passed, 665 s
    PASS  mutants      2 of 2 items passed, 673 s
            note: survivor 11 (all): rtl/lane/lane_reader.sv:37: u_lane2.u_tx.u_reader.loader_addr[1] stuck at 1 in 'recent_residue[1] == loader_addr[1:0]', in the 
            note: survivor 19 (all): rtl/top/apb_bridge.sv:67: 'apb_alive & (ready | ~busy)' stuck at 1, in the logic of u_apb_bridge.ready
            note: survivor 29 (all): rtl/common/reset_sync.sv:13: u_apb_reset.stage1 stuck at 1
            note: survivor 100 (control): rtl/lane/lane_decision.sv:81: u_lane1.u_tx.u_decision.response_ok stuck at 1 in 'response_ok && !owner_loader[3]', in the 
            note: survivor 104 (control): rtl/top/apb_bridge.sv:141: u_apb_bridge.run stuck at 1 in 'answered & run', in the logic of u_apb_bridge.u_response_gate.e
            note: survivor 109 (control): rtl/lane/lane_planner.sv:257: u_lane1.u_tx.u_planner.index is never reset
    PASS  drc          3 of 3 items passed, 2456 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS jammer: 30 passed; not applicable: frozen, rebuilt, faults, record
