Lane from placement to GDS
==========================

The lane was taken from its repaired placement through the clock tree, global
route, antenna repair, detailed route and fill to a final database, a DEF, a
netlist, extracted parasitics and a GDS. Every stage from the clock tree on
is timed at the slow and fast corners in one session, and each saves its own
database. The run used ``make BUILD=build/pnr lane-final`` and was repeated
once with the default build folder, so that sign-off could read it. Both
runs gave the same figures.

Clock tree
----------

The tree starts at the north clock pin, with clusters of at most 8 sinks
because the kit's cells allow a fanout of 8, and its skew bounded to 0.15 ns.
It has 1,072 buffers for 6,301 sinks, with a latency of 1.467 to 1.552 ns,
85 ps of skew by the tree builder's count and a slew of at most 101 ps at a
register. The tool's report lines of this run are kept with the tools, in
``tools/logs/pnr-1.txt``.

Every clock gate drives its registers through buffers of the tree, so no
gated branch was left without a tree. The ``scan_en`` port drives a tree of
1,133 buffers whose largest fanout is 8. Hold repair at a margin of 0.05 ns
added 77 buffers after the tree and 15 more on the global routes.

Routing
-------

Global routing reserved 65% of Metal2 and 15% of Metal3 and Metal4 and left
an overflow of 2 tracks on 2 gcell edges, which detailed routing cleared.
Antenna repair put one diode on the global routes, and the router added seven
jumpers. Detailed routing ended with no violations in 6 s, on 1,422,662 um of
wire and 192,699 vias. Fill uses ``sg13g2_fill_1`` to ``_8`` and no decap
cell.

Results
-------

=====================  ===========  ===========  ===========  ===========
Stage                  Setup slow   Hold slow    Setup fast   Hold fast
=====================  ===========  ===========  ===========  ===========
placement repair       0.724        not timed    not timed    not timed
clock tree             0.630        0.260        1.240        0.050
global route           0.905        0.220        1.570        0.055
final, extracted       0.918        0.204        1.634        0.063
=====================  ===========  ===========  ===========  ===========

Slacks are in ns. The whole lane took 30 s from synthesis to GDS and timing
views (clock tree 7 s, global route 2 s, detailed route 6 s, final 2 s, GDS
merge 3 s). The final lane has 22,748 cells (without fill) on 565,340 um2,
63% of its core.

Sign-off
--------

Sign-off read the lane built from the RTL before the later change to the
classifier's scrambler step (``sas_idle``), so its figures hold for that
netlist. The flow on the changed RTL closed at 0.929 ns of setup slack (slow)
and 0.076 ns of hold slack (fast), with no router violations, and was not
signed off.

``signoff run signoff/lane.toml --only slack,electrical,placement,routing,antenna``
passed every item of the five checks (94 s). Each check was still marked
failed because its row in ``signoff/pending`` had nothing left to cover, and
those rows were removed. Its figures::

    setup_slack_ns=0.97857 hold_slack_ns=0.053974 router_violations=0 utilisation_pct=63.4

The worst hold slack is at the fast corner, in both modes.

A second run with ``--only clocks,grid,macros,corners,parasitics,drc,lvs``
(9 min 34 s, DRC alone 572 s with the extra rules) passed every item as well,
on the GDS that the flow merged. Its rows in ``signoff/pending`` were removed
too. The clock figures at the slow corner::

    clock_latency_ns=1.418 clock_skew_ns=0.140 port_skew_ns=0.071 clock_slew_ps=65.5
    drc_violations=0

A third run with ``--only sdc,constrained,exceptions,equiv,rtl,structure,crossings``
(104 s) passed every item, with the routed netlist proved equal to the RTL
at ``scan_en`` = 0 and the scan outputs left out. Those rows were removed as
well. Density was not checked, and the bench, coverage, mutants, gate-level
simulation, power and IR drop were not run on this layout.
