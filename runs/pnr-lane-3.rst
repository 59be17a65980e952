Lane at sign-off's corner RC
============================

Until this run every stage timed both corners with the kit's nominal
capacitance, while sign-off scales its extraction by 1.12 at the slow corner
and by 0.88 at the fast one. Sign-off's corners check says so:

::

    note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88

Fix
---

``flow/common/parasitics.tcl`` now reads the kit's nominal layer and wire
values and sets them for each loaded corner with the capacitance scaled, so
placement repair, the clock tree, global route and every estimate see the
slow corner's loads and the fast corner's hold. The final stage extracts
once and writes ``final_slow_1p08V_125C.spef``, ``final_typ_1p20V_25C.spef``
and ``final_fast_1p32V_m40C.spef``, which differ only in their capacitance
unit, as sign-off's do. Each timing view is written in its own run from its
own corner's SPEF.

The first run with scaled corners still read the constraints before the
wires in the final stage. The port delays take their reference register
from the clock arrivals at the moment the constraints are read, so the flow
picked another register than sign-off, and the port paths that set the
lane's hold differed by 20 ps. The final stage, the clock tree stage, global
route and the views now read the wires first.

Results
-------

Sign-off ran as ``signoff run signoff/lane.toml --only
corners,parasitics,slack,electrical --out build/ci/timing-lane -j 4`` and
passed all four checks on each database. Slacks in ns, the worst over both
modes:

=================================  ===========  ==========  ===========  ==========
Database                           Setup slow   Hold slow   Setup fast   Hold fast
=================================  ===========  ==========  ===========  ==========
nominal RC, flow (fada93d)         1.104        0.226       1.688        0.062
corner RC, constraints first       1.100        0.255       1.707        0.074
same database, sign-off            1.142        0.225       1.701        0.053
corner RC, wires first (b4112e4)   1.041        0.276       1.679        0.076
same database, sign-off            1.044        0.272       1.679        0.065
=================================  ===========  ==========  ===========  ==========

On the last database the flow lies within 5 ps of sign-off on setup and on
hold at the slow corner, and 11 ps optimistic on hold at the fast corner.
The worst hold path at the fast corner runs from ``st_rsp_data[60]`` to
``u_tx.u_reader.response_data[60]``.

The rest is the extraction itself. The router's timer, given sign-off's own
SPEF files of the same database, reproduced sign-off's four slacks to
0.1 ps. The router's extraction carries 2.5% more capacitance than sign-off's
(235.5 against 229.8 pF nominal) and about a quarter of its resistance. None
of its options (older engine versions, resistance from the LEF) came within
10 ps of sign-off on both sides, so none was adopted.

The lane has 23,034 cells without fill, 567,934 um2, and global route left
no overflow.
