Top: return logic fenced at the lanes' channels (failed)
========================================================

The top's global route ends with an overflow of 168 tracks on 168 gcell edges
(106 before the corner RC), with the tightest area at the east edge of bank 1:

::

    [INFO GRT-9010] 168 gcell edges exceed the adjusted capacity by 168 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (1656.0, 1497.6) (1684.8, 1526.4) um: 130% of what detailed routing can fill

Cause
-----

The guides of the global route were counted where they cross the middle of
the lower bank row (y = 1,590 um) on Metal2 and Metal4, and each net was
traced through buffers to its ends. The five channels carried 0, 205, 240,
100 and 6 nets from west to east. The middle channel held 121 nets of the
register bus (``desc_rdata``, ``lane_rdata``, ``apb_wdata`` and the like,
between the APB side in the crossbar strip and the descriptor table and lane
registers in the lane-side strip) and the store buses of lanes 2 and 3 (87
nets). Lane 1's store buses ran west, through the channel beside lane 0's.
The channel at the east edge carried almost nothing.

The reason is the return logic. The return bus to a lane is an OR over the
eight banks' output registers, and the placer put all four ORs at x = 1,150
to 1,575 um in the crossbar strip, whatever the lane. Each lane's return bus
then crosses the lower bank row in the channel nearest that spot, not in its
own. The banks also stand at their lane's west edge, not centred as the
specification has them, which leaves a 40 um channel at the west edge and an
86 um one at the east.

Attempt
-------

The banks were centred above their lanes (channels of 62.88, 65.60, 65.60,
65.60 and 63.68 um), and each lane's return logic (about 416 cells, traced
back from its ``st_rsp_`` pins to registers) got an exclusive fence of 300 by
60.48 um in the crossbar strip, above the mouth of a channel of its own:
lanes 0 and 1 the channel west of their bank, lanes 2 and 3 the one east of
it, which would leave the middle channel to the register bus and the clock
trunk.

The store buses went where they were sent (81, 82, 74 and 68 of their nets
in the west, second, fourth and east channels), but the top's own nets that
cross the lower bank row rose from about 180 to 535, most of them between
the bank slices and unfenced logic of the store port. The channels carried
93, 237, 242, 233 and 82 nets, and the overflow doubled:

==================================  ===============  ==================
Figure                              before           return logic fenced
==================================  ===============  ==================
Overflow after global route         168 tracks       316 tracks
Area above 100%                     0.8% of the die  3.0% of the die
Setup slack, slow, global route     0.350 ns         -0.385 ns
Setup slack, slow, final            0.792 ns         0.663 ns
Hold slack, fast, final             0.053 ns         0.065 ns
Cell pins over a limit at the ECO   0                3 (repaired)
==================================  ===============  ==================

The change was not kept. Which unfenced store port logic moved below the
bank row, and why, was not found in the time given to it. A next attempt
should fence or bound that logic with the return logic, or move only the ORs'
last stages, and be judged at global route as this one was.
