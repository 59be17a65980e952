Match rules per lane
====================

The lane was synthesized once for each accepted value of ``MATCH_RULES``
(runs ``rules-2`` to ``rules-5`` in ``runs.csv``), with the flow's
synthesis script and the lane's flow constraints at the slow corner, from
commit 5a8e41b, with the parameter set through the script's
``SYNTH_PARAMETERS`` hook. Each
rule adds six 32-bit value registers, six mask registers, a primitive
register and its comparators, about 436 flops and 1,450 cells.

============  =======  =========  ===============  ==================
MATCH_RULES   cells    registers  area (um2)       worst slack (ns)
============  =======  =========  ===============  ==================
2             14,589   5,429      360,436          +0.57
3             16,082   5,865      393,107          -0.28
4             17,508   6,301      424,332          +0.85
5             18,952   6,737      456,704          +0.04
============  =======  =========  ===============  ==================

Four rules come nearest the planned 17,000 cells (508 over), so the
default stays at 4. The slack figures are synthesis's own estimate with
ideal clocks. They move by several tenths of a nanosecond between
values because the XOR trees of the CRC and the descrambler are mapped
differently each time, so they say nothing about the rule count.

The lane holds about 6,300 flops against the plan's 4,500. The
difference is the decision table (8 entries), the response buffer, the
FIFO's 32 x 37 entries and the pipeline registers of the output path,
which the plan's count left out. The outline is set from the placed
area, so the larger count moves the lane's height, not its function.
