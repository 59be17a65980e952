Power breakdown of release 1.1
==============================

Sign-off's power runs of release 1.1 were broken down by unit and by class
with ``scripts/power_breakdown.py`` (``make power-breakdown`` runs it on
releases 1.1 and 1.2). The lane's table comes from the whole run of
``signoff run signoff/lane_crc.toml`` on 2026-12-24 at commit b0849c9, the
top's from ``signoff run signoff/jammer_crc.toml --only power`` on the same
build. Both are at the typical corner over the sustained window of the
workload run (135.06 to 329.12 us, 20,619 cycles), as sign-off takes them.
Each table adds up to sign-off's class figures to the microwatt, or the
script fails.

Units are found by instance name. Gates that synthesis flattened keep no
unit name, so they are counted with the repair, hold and port buffers. A
flop is gated when its clock pin is reached from a clock gate through
buffers only. Clock activity is the share of cycles in which the flop's
clock pin rises, and data activity the toggles of its output per cycle, both
averaged over the unit's flops.

Lane, ``lane_crc``, 28.356 mW::

    ==================================================  =====  =====  =====  ==========  =========  =======  ========  ========  ========  ========  ======
    unit                                                cells  flops  gated  clock act.  data act.  seq. mW  clock mW  comb. mW  macro mW  total mW  share 
    ==================================================  =====  =====  =====  ==========  =========  =======  ========  ========  ========  ========  ======
    decoder                                             92     92     0      1.000       0.426      0.647    0.000     0.000     0.000     0.647     2.3%
    classifier and descrambler                          64     64     0      1.000       0.246      0.422    0.000     0.000     0.000     0.422     1.5%
    tracker                                             164    163    34     1.000       0.386      1.211    0.005     0.000     0.000     1.216     4.3%
    matcher                                             21     21     0      1.000       0.001      0.093    0.000     0.000     0.000     0.093     0.3%
    register banks                                      1720   1667   1591   0.046       0.000      0.373    0.084     0.000     0.000     0.458     1.6%
    input and capture tap registers                     81     81     0      1.000       0.438      0.595    0.000     0.000     0.000     0.595     2.1%
    delay line                                          780    780    0      1.000       0.403      5.300    0.000     0.000     0.000     5.300     18.7%
    fill-word FIFO                                      1330   1298   1184   0.116       0.040      3.106    0.063     0.000     0.000     3.168     11.2%
    action unit (planner)                               144    144    0      1.000       0.047      0.678    0.000     0.000     0.000     0.678     2.4%
    decision table                                      559    551    448    0.187       0.000      0.461    0.013     0.000     0.000     0.474     1.7%
    store reader                                        621    613    512    0.216       0.093      1.951    0.018     0.000     0.000     1.969     6.9%
    primitive loader                                    187    183    140    0.235       0.012      0.212    0.006     0.000     0.000     0.218     0.8%
    output path (plan delay, merge, CRC, rescrambler)   647    647    0      1.000       0.118      3.530    0.000     0.000     0.000     3.530     12.4%
    encoder                                             131    131    0      1.000       0.479      0.975    0.000     0.000     0.000     0.975     3.4%
    event collection                                    3      3      0      1.000       0.000      0.014    0.000     0.000     0.000     0.014     0.0%
    clock tree (lane)                                   1123   0      0                             0.000    5.270     0.000     0.000     5.270     18.6%
    gates without a unit name, repair and port buffers  17133  8      0      1.000       0.001      0.037    0.000     3.292     0.000     3.329     11.7%
    total                                               24800  6446   3909                          19.604   5.459     3.292     0.000     28.356    100.0%
    ==================================================  =====  =====  =====  ==========  =========  =======  ========  ========  ========  ========  ======

Top, ``jammer_crc``, 142.438 mW with four lanes counted at 28.356 mW each::

    ==================================================  =====  =====  =====  ==========  =========  =======  ========  ========  ========  ========  ======
    unit                                                cells  flops  gated  clock act.  data act.  seq. mW  clock mW  comb. mW  macro mW  total mW  share 
    ==================================================  =====  =====  =====  ==========  =========  =======  ========  ========  ========  ========  ======
    lane register fan-out                               215    210    169    0.195       0.000      0.187    0.008     0.000     0.000     0.195     0.1%
    lane reset retiming                                 6      6      0      1.000       0.000      0.028    0.000     0.000     0.000     0.028     0.0%
    lanes, each from its own run                        4      0      0                             0.000    0.000     0.000     113.422   113.422   79.6%
    banks                                               1152   0      0                             0.000    0.000     0.000     14.400    14.400    10.1%
    crossbar (store port)                               1196   1155   947    0.307       0.078      2.914    0.105     0.000     0.000     3.019     2.1%
    descriptor table                                    2251   2213   2142   0.032       0.000      0.332    0.061     0.000     0.000     0.392     0.3%
    event counters                                      1171   1138   1061   0.068       0.000      0.356    0.053     0.000     0.000     0.409     0.3%
    APB side                                            261    257    158    0.354       0.000      0.418    0.005     0.000     0.000     0.423     0.3%
    clock tree (jammer)                                 1505   0      0                             0.000    3.193     0.000     0.000     3.193     2.2%
    gates without a unit name, repair and port buffers  26341  0      0                             0.000    0.000     6.957     0.000     6.957     4.9%
    total                                               34102  4979   4477                          4.235    3.424     6.957     127.822   142.438   100.0%
    ==================================================  =====  =====  =====  ==========  =========  =======  ========  ========  ========  ========  ======

Where the power goes
--------------------

Flops take 69% of the lane's power (19.60 of 28.36 mW) and the lane's clock
tree another 19% (5.46 mW). A flop whose clock pin rises in every cycle
costs about 6.8 uW at this corner, and a gated flop whose clock is off most
of the time costs about 0.2 uW (the register banks, 1,667 flops for
0.37 mW). The logic gates between the flops take only 3.29 mW. The lane's
power therefore follows the number of flops clocked in every cycle: 2,537
of its 6,446, of which the delay line holds 780, the output path 647 (322 in
its 7-cycle plan delay) and the tracker, decoder, classifier, encoder,
planner and input register the rest.

At the top, the four lanes make 113.4 mW of 142.4 mW. Of the top's own
29.0 mW, the eight banks take 14.4 mW for their reads and the crossbar's
store port 3.0 mW. The clock tree and the repair and port
buffers, which carry the 4 mm bus wires, take the rest.

Changes, and the saving expected
--------------------------------

The goals are 25.5 mW for the lane and 128.0 mW for the top, 2.86 mW and
14.4 mW below release 1.1. Four lanes at 25.5 mW and the top's own 29.0 mW
would make 131.0 mW, so the lane must come down to about 24.7 mW, or the top
must save as well.

=====================================  ========  ==========================================  ===============
Candidate                              Share     Change                                      Expected saving
=====================================  ========  ==========================================  ===============
Delay line, 780 flops clocked in       18.7%     A ring of 20 entries, one clocked in a      lane 3.5 to 4.5
every cycle                                      cycle through its own clock gate, read      mW, top 14 to
                                                 by an AND-OR over a one-hot pointer         18 mW
Clock tree, 5.46 mW                    18.6%     None of its own: the ring takes 760 flops   lane about 0.8 mW
                                                 off the free-running leaves                 (within the
                                                                                             figure above)
Output path plan delay, 322 flops      about     Not changed: the CRC hold's look-ahead      1.5 to 2 mW
                                       8%        reads all seven stages in parallel, so a    (not taken)
                                                 ring there needs a rotating read of seven
                                                 stages
Fill-word FIFO, 1,298 flops, 1,184     11.2%     Not changed: its entries are gated already  (not taken)
gated                                            and written one a cycle
Banks, 14.4 mW                         10.1% of  Not changed: each bank's enable is high in  (not taken)
                                       the top   24.1% of cycles, its share of the two
                                                 reads a cycle that four substituting lanes
                                                 need, and the SRAM's Liberty charges a
                                                 read (68.9 pJ) and nothing while the
                                                 enable is low. No enable without a request
                                                 was found.
Receive pipeline, tracker and capture  10.5%     Not changed: these stages must see every    (not taken)
tap, 387 flops clocked in every cycle            word, in a frame or not, for the tracker
                                                 and the capture tap
Cells larger than their slack needs,   11.6%     Not changed: all gates together take 3.29   (not taken)
clock buffer sizes                     and       mW, and the clock tree shrinks with its
                                       18.6%     sinks, and the 1.2 lane keeps the released
                                                 stage scripts
=====================================  ========  ==========================================  ===============

Only the delay line was changed. Its expected saving alone meets both goals,
and the table supports nothing else of that size whose change leaves the
ports and the plan's structure as they are. The result is in the record
*Release 1.2 lane and top*.
