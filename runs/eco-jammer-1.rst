Top: capacitance ECO on the routed database
===========================================

The first whole sign-off of the top (``runs/signoff-jammer-1.rst``) failed
the electrical check on one pin, in both modes at the slow corner:

::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer13738/X 310.8 fF (at most 300)

Cause
-----

``rebuffer13738`` is an ``sg13g2_buf_1`` that timing repair put behind lane
2's ``st_req_addr[0]`` pin. It drives a single buffer near the crossbar strip,
about 820 um away (from x = 2100, y = 1223 um to x = 1718, y = 1661 um). The
flow's final stage read this net at 278 fF, under the cell's limit of 300 fF.
Sign-off extracts with the same rules file, but its SPEF for the slow corner
carries a capacitance unit of 1.12 pF and the one for the fast corner 0.88 pF.
The same wire then reads 311 fF at the slow corner and 278 fF at the typical
one. Every stage of the flow times both corners at nominal capacitance, so none
of them could see the miss.

Fix
---

A new stage, ``flow/jammer/eco.tcl``, runs on the routed database between
detailed routing and the final stage, and the final stage now reads
``eco.odb``. It extracts the routed top and reads each corner from a copy of
the SPEF whose capacitance unit is scaled as sign-off scales it. It lists the
cell pins that break a capacitance or slew limit at the slow corner. The 512
``A_DOUT`` pins of the banks are left out, because the bank view's limit on
them is read as almost nothing and no repair can change a macro pin. With no
pin over, the stage writes the database unchanged.

Otherwise the stage runs ``repair_design`` inside an incremental global route,
and ``repair_timing`` only if a slack has gone negative. It then locks every
unchanged cell for legalization, removes the wires of each net whose pins
changed or moved, and routes those nets again. The stage prints the pins over
and the slacks at both corners before and after.

In this run the repair changed four cells and six nets. ``rebuffer13738``
became an ``sg13g2_buf_2``, and its net was routed again on a shorter path.
The other three changes are on the reset net that ``scan_mode`` drives to
``RESET_B`` pins of the store port. The router's repair buffers such nets
against switching neighbours without any limit asking for it. It
added ``load_slew17514`` (``sg13g2_buf_4``), sized ``rebuffer10026`` from
``sg13g2_buf_2`` to ``sg13g2_buf_1`` and ``hold16804`` from
``sg13g2_dlygate4sd3_1`` to ``sg13g2_buf_1``. Removal on that net keeps
0.44 ns of slack at the fast corner. No slack went negative, so
``repair_timing`` did not run. Detailed routing left 3 violations after its
first pass and none after the second. No unchanged cell moved. The tool's
report lines are kept in ``tools/logs/pnr-1.txt``.

Results
-------

The clean build (``make BUILD=build/eco2 jammer-final``) took 140 s for both
levels from synthesis to GDS, 10 s of it in the ECO stage. The figures below
come from the ECO stage, with both corners loaded and capacitance scaled.

====================================  =================  =================
Figure                                before the ECO     after the ECO
====================================  =================  =================
Cell pins over a limit, slow          1                  0
Load of ``rebuffer13738/X``, slow     313.5 fF (of 300)  143.1 fF (of 600)
Setup slack, slow (ns)                1.245              1.245
Hold slack, slow (ns)                 0.270              0.270
Setup slack, fast (ns)                3.778              3.778
Hold slack, fast (ns)                 0.059              0.059
Router violations                     0                  0
Cells without fill                    32,451             32,452
====================================  =================  =================

A separate timing session read the final database and ``final.spef``
scaled as above, with one corner and one mode at a time as sign-off loads
them. It found no cell pin over a capacitance or slew limit in either mode at
either corner. The same session on the database before the ECO found only
``rebuffer13738/X``, at 313.5 fF at the slow corner in both modes, and the
same slacks to the picosecond.

=====  =======  =============  ============
Mode   Corner   Setup (ns)     Hold (ns)
=====  =======  =============  ============
func   slow     1.245          0.270
func   fast     3.877          0.074
shift  slow     8.047          0.270
shift  fast     8.644          0.074
=====  =======  =============  ============

The final stage still times both corners at nominal capacitance, and reads
1.631 ns of setup slack at the slow corner and 0.076 ns of hold slack at the
fast corner.

Not checked
-----------

Sign-off was not run on this database, since its configuration reads
``build/jammer``. The stricter antenna deck, DRC and LVS of the new GDS, and
the equivalence of the new netlist with the RTL were not run either.
