Top: bank pin edges off the router's grid
=========================================

After pnr-jammer-9 the only overflow lay in the gcell row along the pins of
bank 3 (*Top: deeper return-gate fences*), and two of the three edges of
pnr-jammer-8 lay in the same row over banks 1 and 3. Global route counts
tracks in gcells of 7.2 um from the die's origin. The pin edge of the lower
bank row stood at y = 1,684.44 um, 0.36 um below the gcell line at 1,684.8
um, so the gcell along the pins lay 95% over the bank and kept five or six
Metal2 tracks. The pins of one data bit (``A_DIN``, ``A_DOUT``, ``A_BM`` and
their BIST twins, tied off) use most of them, and one passing wire is enough
to overflow. The upper row's pin edge stood 3.06 um from a gcell line, so
its gcell lay 43% outside the bank, and it showed no overflow.

Fix
---

Each bank row is now placed so that a gcell line runs 1.5 um inside the
bank from its pin edge: the lower row 1.86 um higher (pin edge at
1,686.30 um), the upper row 4.56 um lower (pin edge at 2,072.10 um). The
crossbar strip is 385.80 um high instead of 392.22 um, and the lane-side
strip 387.42 um instead of 385.56 um. The return-gate fences start at the
first whole row above the halo.

Results
-------

Global route ended with no overflow, before and after the repair on global
routes, and detailed routing with no violations:

::

    Total          4459615        763313           17.12%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (2520.0, 1281.6) (2548.8, 1310.4) um: 114% of what detailed routing can fill; 1.4% of the die is above 100%.

The channels past the lower bank row carried 71, 117, 165, 96 and 72 nets,
and the store buses 69, 93, 19, 83 and 68 of them.

===============================  ================  ================
Figure                           pnr-jammer-9      pnr-jammer-10
===============================  ================  ================
Overflow after global route      1 track           0
Wire after global route (um)     5,981,029         6,052,261
Setup slack, slow, final (ns)    1.363             1.286
Hold slack, slow, final (ns)     0.248             0.056
Hold slack, fast, final (ns)     0.074             0.013
Router violations                0                 0
===============================  ================  ================

Sign-off (``--only corners,parasitics,slack,electrical``) passed all four
checks with 1.526 ns of setup slack at the slow corner and 0.0128 ns of hold
slack at the fast corner. The flow's setup figure is lower because it leaves
``scan_en`` free and times its paths into the lanes at the functional period,
which sign-off's functional mode does not.

The fast hold slack was thin. The worst path runs from
``u_store_port.apb_wdata[12]`` into ``u_bank1.u_sram/A_DIN[12]``, and it kept
0.16 ns on the estimated wires of global route. The estimate put the launch
clock 0.15 ns later than the extracted tree does (1.06 against 0.91 ns) and
the bank's clock only 0.05 ns later. That is taken up in *Top: hold repair in
the ECO stage*. The ECO stage of this run resized two buffers over their
capacitance limit at the slow corner.
