Final extraction in OpenROAD
============================

After the corner RC runs (*Top at sign-off's corner RC*), the lane's final
slacks lay within about 11 ps of sign-off's, but the top's were 47 ps
optimistic on setup at the slow corner and 18 ps on hold at the fast corner
(0.792 and 0.053 ns against 0.745 and 0.035 ns). The router's timer had
already read sign-off's own SPEF files of that database to 0.1 ps, so the
difference lay in the extraction alone.

Cause and fix
-------------

The router's extractor and sign-off's read the same layout differently. On
the database of this run, the router's SPEF files hold 1.3% more
capacitance than OpenROAD's (711.6 against 702.3 pF at nominal) and a third
of the resistance (2.49 against 7.61 Mohm over all nets). On the top's long
wires the missing resistance outweighs the extra capacitance, so the router
saw short delays on both sides.

OpenROAD's ``extract_parasitics`` with the kit's ``rcx_patterns.rules``, run
on the top's final DEF, wrote the same SPEF as sign-off's, line for line
past the date. The final stage of both levels now writes its database, DEF
and netlist only. ``flow/common/extract.tcl`` then extracts the DEF in
OpenROAD and writes the three corner files with their capacitance units as
before, and ``flow/common/final_timing.tcl`` times the final database with
them in the router. The lane's timing views read the same files. The tool
split is described in ``tools/README.rst``.

The new lane views changed the top's netlist, and the rebuilt top failed
one item of sign-off's electrical check:

::

    FAIL  electrical   18 of 19 items passed, 94 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n

The timing-driven placer had put a buffer on ``core_rst_n``, which
``buffer_ports`` took as the port's own buffer, and ``repair_timing`` later
removed it. The top's placement repair now runs ``buffer_ports`` once more
after ``repair_timing``. It adds a buffer only where a port has none.

Results
-------

Both levels were rebuilt with ``make lane-final`` and ``make jammer-final``
(``THREADS=4``), and sign-off ran as ``signoff run signoff/LEVEL.toml --only
corners,parasitics,slack,electrical -j 4``. Slacks in ns:

========================  ===========  ===========  ===========  ===========
Level and figure          Flow before  Sign-off     Flow now     Sign-off
                          (b4112e4)    (b4112e4)    (6843f8a)    (6843f8a)
========================  ===========  ===========  ===========  ===========
lane, setup slow          1.041        1.044        1.044        1.044
lane, hold fast           0.076        0.065        0.065        0.065
top, setup slow           0.792        0.745        1.389        1.390
top, hold slow            0.171        0.215        0.269        0.268
top, hold fast            0.053        0.035        0.076        0.075
========================  ===========  ===========  ===========  ===========

The lane's layout did not change, only its extraction, and its earlier
figures are those of *Lane at sign-off's corner RC*. The top's columns are
different netlists, since the top was synthesized again against the new lane
views. All four checks
passed on both levels. The flow's setup slack at the fast corner (3.729 ns
on the top) stays below sign-off's functional figure (3.811 ns), because the
flow leaves ``scan_en`` free and times the shift paths at the functional
period.

The top had 32,872 cells without fill, lanes and banks, no router
violations, and a global route overflow of 114 tracks on 114 gcell edges
(111 after the repair on global routes). The extraction takes about 20 s on
the top.

Not run
-------

The whole sign-off, DRC, LVS, the stricter antenna deck and the
equivalence check were not run on these databases.
