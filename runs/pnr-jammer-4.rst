Top at sign-off's corner RC
===========================

The top's flow timed both corners at nominal capacitance, like the lane's (see
*Lane at sign-off's corner RC*). A pin over its capacitance limit at sign-off's
slow corner had to be repaired by the ECO stage, and the final stage read hold
at the fast corner 16 ps better than sign-off on the same database (0.076
against 0.060 ns). The same change to ``flow/common/parasitics.tcl`` and to
the order of wires and constraints now serves the top. The ECO stage extracts and
reads one SPEF per corner as the final stage does, and is kept for what is
left.

Results
-------

Both levels took 95 s from floorplan to GDS, with no router violations. The ECO stage found no cell pin over a limit:

::

    jammer eco before: 0 cell pins over a limit at slow, 512 macro pins left out
    jammer eco: nothing over, so the database is kept as it is

Sign-off ran as ``signoff run signoff/jammer.toml --only
corners,parasitics,slack,electrical --out build/ci/timing-jammer -j 4`` and
passed all four checks on each database. Slacks in ns, the worst over both
modes:

=================================  ===========  ==========  ===========  ==========
Database                           Setup slow   Hold slow   Setup fast   Hold fast
=================================  ===========  ==========  ===========  ==========
nominal RC, flow (fada93d)         1.548        0.237       3.589        0.077
corner RC, constraints first       0.932        0.201       3.749        0.069
same database, sign-off            0.916        0.197       3.860        0.070
corner RC, wires first (b4112e4)   0.792        0.171       3.740        0.053
same database, sign-off            0.745        0.215       3.847        0.035
=================================  ===========  ==========  ===========  ==========

The setup slack at the fast corner differs by mode: the flow's constraints
leave ``scan_en`` free and time the shift paths at the functional period,
which sign-off does not.

On the last database the flow is 47 ps optimistic on setup and 18 ps on hold
at the fast corner. On the top the order of wires and constraints made no
difference: with either order, and with one or both corners loaded, the
router's timer read 0.792 and 0.053 ns from the flow's SPEF files, and 0.744
and 0.035 ns from sign-off's. The difference is the extraction, which weighs
more on the top's long wires than in the lane. The router's older engine
versions and resistance from the LEF moved setup between 0.69 and 0.79 ns and
fast hold between 0.045 and 0.071 ns, none near sign-off on both, so none was
adopted.

Flat timing (``make checks``, routed levels, one SPEF per corner and level)
passed in both modes:

::

    flat: func  slow setup     1.259     1.631     1.520
    flat: func  fast hold      0.036     0.095     0.095

Global route still ended with an overflow of 168 tracks on 168 gcell edges,
the tightest area at the east edge of bank 1 (see *Top: return logic
fenced at the lanes' channels*).
The top has 33,029 cells without fill, lanes and banks.

Not run
-------

The whole sign-off, DRC, LVS and the stricter antenna deck were not run on
this database, and no equivalence check was made of the new netlist.
