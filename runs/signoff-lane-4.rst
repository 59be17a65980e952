Lane: first whole sign-off run
==============================

The lane was rebuilt at commit cda89d4 (``make lane-final``) and run through
every check of ``signoff/lane.toml``, in both modes and at all three corners,
with the testbench of commit 1bdb668 and with ``--record``. The verdict was SIGNOFF PASS, 27 checks passed
and none open.

Two earlier whole runs of the same day decided what this one needed. The
first (RTL of commit 732fc4c) passed every layout, timing and deck check, but
its gate-level runs failed from random starts:

::

    fail synth/test=fc: fails from seed1, seed2, seed3, ones: BENCH FAIL,
      MISMATCH lane 0 event 2 counter 489901923, model 12

A register behind a clock gate whose reset was already low at power-up saw
no falling edge, and its clock stayed gated, so it kept its random value in
simulation. The six gates of such registers now stay open during reset, and
the testbench starts with both resets high and judges outputs only once the
first reset has acted. The second run then failed only on capture words
sampled before the first reset, which the bench's own fix removed.

===============================  ==============  ==============
Figure                           first run       this run
===============================  ==============  ==============
gatesim items passed             0 of 24         24 of 24
setup slack (ns, slow)           +0.881          +1.200
hold slack (ns, fast)            +0.094          +0.037
line / branch coverage (%)       99.5 / 96.9     99.5 / 96.9
mutants caught (all, control)    26/30, 15/20    26/30, 15/20
IR drop (%)                      0.09            0.05
===============================  ==============  ==============

The IR figure is low because the lane is fed over all of its Metal5 supply
pins, which the top's TopMetal1 straps join. The top's share is judged at the
top. Power comes from the workload run, whose first 134 us write the store
over APB while the lanes are idle, so the power figure (16.5 mW) is an
average over mostly idle traffic.
