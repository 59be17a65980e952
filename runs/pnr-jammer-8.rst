Top: each lane's store buses in a channel of their own
======================================================

The top of *Final extraction in OpenROAD* (pnr-jammer-7) ended global route
with an overflow of 114 tracks, every edge of it in the middle channel of the
lower bank row:

::

    [INFO GRT-9010] 114 gcell edges exceed the adjusted capacity by 114 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (1656.0, 1641.6) (1684.8, 1670.4) um: 128% of what detailed routing can fill; 0.6% of the die is above 100%.

Cause
-----

The global route guides that cross the middle of the lower bank row were
counted by channel, and each net was traced through buffers to its logical
ends. From west to east the five channels carried 0, 202, 239, 76 and 8 nets.
The middle channel held 115 nets of the four return buses (27 of lane 1, 41
of lane 2 and 47 of lane 3) and about 120 nets of the register bus. The
channel at the east edge carried nearly nothing.

The gates that drive the ``st_rsp`` pins of all four lanes stood at x = 1,188
to 1,717 um in the crossbar strip, whatever the lane. Each of them ORs the
output registers of all eight banks, which span the whole width, so the
placer keeps it near the middle, and the bus then crosses the bank row in the
channel nearest that spot.

Fix
---

Only the 68 gates that drive each lane's ``st_rsp`` pins are fenced, at the
top of a channel of the lane's own: lanes 0 and 1 the channel west of their
bank, lanes 2 and 3 the one east of it. The rest of each OR stays free, so
that the store port logic is not pushed aside as it was when the whole OR was
fenced (*Top: return logic fenced at the lanes' channels*). The middle
channel is left to the register bus and the clock trunk. The banks are
centred above their lanes, as the specification has them, so that the two
outer channels, which now carry the buses of lanes 0 and 3, are 63.36 and
63.20 um wide instead of 40.32 and 86.24 um. In this run the fences were
eight rows deep.

Results
-------

Every store bus crossed where it was sent, and the top's own nets across the
row did not grow (522 against 530):

==================================  ===================  ===================
Figure                              pnr-jammer-7         pnr-jammer-8
==================================  ===================  ===================
Nets per channel, west to east      0, 202, 239, 76, 8   68, 112, 165, 98, 73
Overflow after global route         114 tracks           3 tracks
Area above 100%                     0.6% of the die      1.7% of the die
Wire after global route (um)        about 5,150,000      5,965,501
Setup slack, slow, final (ns)       1.389                1.307
Hold slack, fast, final (ns)        0.076                0.069
Router violations                   0                    0
==================================  ===================  ===================

The wire figure of pnr-jammer-7 is that of pnr-jammer-6 on the same
floorplan. The longer wire is the cost of the fix: each OR now gathers its
bank registers towards a channel at one side of the die.

The three edges left were one Metal5 edge at the north-east corner of lane
1's fence (26 tracks, 27 used) and two Metal2 edges in the gcell row along
the pins of banks 1 and 3 (5 and 6 tracks). Sign-off was not run on this
database.
