Clock tree of the top
=====================

The plan has the core_clk tree run a trunk from the north pin down the
middle channel to the crossbar strip, and branch from there to the banks, the
strips' registers and the four lane clock pins. Two ways of building it were
compared at the clock tree stage, on the same placed top.

Built trunk
-----------

Three ``sg13g2_buf_16`` were put in by script on the way from the pin to the
crossbar strip (at y = 2285, 2172 and 1880 um, x = 1707.7 um, the middle of
the channel), and the tree builder was given the last trunk net, the
``apb_clk`` net and the output of each of the 121 clock gates as separate
nets. It then balanced each net alone, and the gated branches came out far
later than the rest. The latest register,
``u_desc_table.g_port[3].data[57]``, was reached 3.38 ns after the pin, and
the ``apb_clk`` registers spread by 0.84 ns.

Tree from the pin
-----------------

Built from the pin in one piece, the tree balances the gated branches, the
banks' clock pins and the lanes together. Its first cell lands in the
crossbar strip, right below the pin, so the first wire already runs down the
middle channel as the plan has it. Its first cell stands at x = 1728 um,
y = 1879 um, and the tree builder counted 192.5 ps of skew with the lanes'
insertion delays included. The tool's report lines of both trees are kept in
``tools/logs/pnr-1.txt``.

Each lane clock pin is a sink with the insertion delay of the lane's own tree
from its timing view (1.20 to 1.34 ns at the slow corner), and the pins are
reached 0.40 to 0.43 ns after the port, ahead of the top's registers.

==========================  ===============  ================
Figure                      built trunk      tree from pin
==========================  ===============  ================
Latest register (ns)        3.38             2.31
apb_clk spread (ns)         0.84             0.40
Setup slack, slow (ns)      1.481            1.564
Hold slack, fast (ns)       0.100            0.100
==========================  ===============  ================

The flow builds the tree from the pin and reports where its root lands on
every run. The skew at the port registers was not measured in this run.
