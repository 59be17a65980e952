Top: deeper return-gate fences
==============================

In pnr-jammer-8 the 68 return gates of each lane filled their fence of eight
rows, and one of the three overflowing edges lay at the corner of lane 1's
fence, where the ORs' inputs came in from the east. The fences were made
sixteen rows deep (60.48 um), as deep as the bank slices beside them, so that
the gates and their inputs spread over twice as many gcell rows.

===============================  ================  ================
Figure                           pnr-jammer-8      pnr-jammer-9
===============================  ================  ================
Overflow after global route      3 tracks          1 track
Area above 100%                  1.7% of the die   1.4% of the die
Wire after global route (um)     5,965,501         5,981,029
Setup slack, slow, final (ns)    1.307             1.363
Hold slack, fast, final (ns)     0.069             0.074
Router violations                0                 0
===============================  ================  ================

The edge left lay in the gcell row along the pins of bank 3:

::

    violation type: Vertical congestion
            srcs: net:_00519_ net:clknet_11_16__f_core_clk net:net12809 net:net14742
            comment: capacity:5 usage:6 congestion:1
            bbox = (2721.6000, 1677.6000) - (2728.8000, 1684.8000) on Layer -

Its nets are the bank's own pins (``A_DOUT[9]``, ``A_BIST_BM[9]`` on a tie
cell, ``A_BM[8:11]``) and a clock net that crosses the bank row. The bank's
pin edge stood at y = 1,684.44 um, 0.36 um below a gcell line, so the
gcell along the pins lay almost wholly over the bank. That is taken up in
*Top: bank pin edges off the router's grid*. Sign-off was not run on this
database.
