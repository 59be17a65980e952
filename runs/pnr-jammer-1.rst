Top from placement to GDS
=========================

The first route of the top, with the lanes as the routed lane's abstract,
ended in detailed routing with 1,471 violations, and extraction refused the
result. Two causes were found and mended, and the second run reached GDS
with no violations.

First run
---------

Global routing kept back 65% of Metal2, 50% of Metal3 and 15% of Metal4 and
Metal5, the values that served a dense flat block. It ended with an overflow
of 4,239 tracks on 1,784 gcell edges, all of it in the channels beside the
lower bank row and most in the middle one, where the fullest area (1656 to
1685 um by 1642 to 1670 um) needed 124% of what detailed routing can fill.
The tool's report lines are kept in ``tools/logs/pnr-1.txt``.

Only Metal2 and Metal4 run north, and in the middle channel they carry both
lane 1's store port and the register bus between the north strip and the
lane-side strip. The top's strips hold few cells, so the room held back for
pin access was wasted there. After timing repair on these global routes the
slow corner stood at -0.576 ns. The paths of this run were not kept, and a
rerun with the same settings on a later database of the same design
overflowed by 6,275 tracks but met setup by 1.121 ns.

Of the 1,471 violations, 1,457 were Metal2 shorts between a net and a lane
at the lane's south pins, each 0.2 um wide and running from y = 33.80 to
34.74 um, across the lane's edge at 34.02 um. The lane's abstract closed
Metal1 to Metal4 with one rectangle over the whole lane, pins included, so
every wire into a lane pin touched the obstruction.
Extraction then stopped on 8 nets that touched others.

Fix
---

The abstract now keeps the lane's own shapes within 3 um of its edges and
closes Metal1 to Metal4 only further inside. Global routing of the top keeps
back 5% of Metal2, 10% of Metal3 and Metal5 and nothing of Metal4. With the
same database after the clock tree, the overflow fell with the reserve:

=====================================  ==============================
Reserve on Metal2, 3, 4, 5             Overflow after global route
=====================================  ==============================
0.65, 0.5, 0.15, 0.15                  4,239 tracks on 1,784 edges
0.3, 0.3, 0.15, 0.15                   1,960 tracks on 762 edges
0.15, 0.15, 0.1, 0.1                   662 tracks on 433 edges
0.05, 0.1, 0.0, 0.1                    107 tracks on 107 edges
=====================================  ==============================

More rounds of congestion repair (200 in place of 50) changed nothing. The
last overflow is one track on each of about a hundred edges at the east edge
of bank 1, where the middle channel meets the bank, and detailed routing
cleared it.

Results
-------

=========================  ===============  ===============
Figure                     first run        second run
=========================  ===============  ===============
Overflow, global route     4,239            106
Setup slack, slow (ns)     -0.576 (global)  1.488
Hold slack, slow (ns)      0.234 (global)   0.078
Hold slack, fast (ns)      0.100 (global)   0.034
Router violations          1,471            0
Wire (um)                  not kept         4,404,077
Cells without fill         not kept         32,266
=========================  ===============  ===============

The second run's slacks are from the final database with extracted wires, and
its lanes are timed by their views. The top took 81 s from floorplan to GDS
(clock tree 8 s, global route 11 s, detailed route 14 s, final 3 s, GDS merge
8 s). The merged GDS holds 229 cells, the lanes' own via cells renamed and
the kit's cells shared.

Open
----

Every data output of the banks (512 pins of ``A_DOUT``) breaks the SRAM
view's capacitance limit, which is written as ``6.4e-14`` and is read as
almost nothing, so no driver can meet it. The flow did not change that view.
Sign-off was not run on the top. The diodes beside the lanes' pins (1,468)
were placed with the cells, and the kit's stricter antenna deck was not run
on the merged GDS.

A later run on the RTL with the changed scrambler step of the classifier
(``sas_idle``) gave the same picture: 180 tracks of overflow after global
route, no router violations, and 1.579 ns of setup slack at the slow corner
and 0.049 ns of hold slack at the fast corner. The lane on that RTL closed at
0.929 ns and 0.076 ns.
