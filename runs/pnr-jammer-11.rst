Top: hold repair in the ECO stage
=================================

On pnr-jammer-10 the top kept 13 ps of hold slack at the fast corner, into
the data pins of ``u_bank1`` (*Top: bank pin edges off the router's grid*).
Global route repairs hold to 0.1 ns on estimated wires, which set the launch
clock of the path too late, so only the routed database shows the loss.

Fix
---

The ECO stage extracts the routed top before it decides anything. It now
also repairs hold, with a margin of 50 ps, when the worst hold slack at
either corner is below that. The new buffers are legalized with the other
cells locked, and only the nets whose pins changed are routed again, as for
the limit repairs.

::

    jammer eco before: setup 1.322 hold 0.040 ns at slow, setup 3.761 hold 0.000 ns at fast
    jammer eco: hold slack 0.000 ns, under the floor of 0.050 ns
    jammer eco: 133 cells added, 16 resized, 0 removed, 0 unchanged cells moved
    jammer eco detailed route: 0 violations
    jammer eco after: setup 1.322 hold 0.316 ns at slow, setup 3.761 hold 0.102 ns at fast

The stage reads the router's own extraction, which gives less hold slack on
this database than OpenROAD's (0.000 against 0.013 ns), so the floor holds
with some room at sign-off.

Results
-------

=================================  ================  ================
Figure                             pnr-jammer-10     pnr-jammer-11
=================================  ================  ================
Overflow after global route        0                 0
Router violations                  0                 0
Setup slack, slow, sign-off (ns)   1.526             1.526
Hold slack, slow, sign-off (ns)    0.056             0.322
Hold slack, fast, sign-off (ns)    0.013             0.090
Hold slack, fast, final (ns)       0.013             0.090
Cells without fill                 33,957            34,090
=================================  ================  ================

Sign-off ran as ``signoff run signoff/jammer.toml --only
corners,parasitics,slack,electrical -j 4`` and passed all four checks. The
flow's final figures are 1.286 and 0.322 ns at the slow corner and 3.771 and
0.090 ns at the fast corner.

Not run
-------

The whole sign-off, DRC, LVS, the stricter antenna deck, the equivalence
check and the flat timing of ``make checks`` were not run on this database.
The lane was not rebuilt.
