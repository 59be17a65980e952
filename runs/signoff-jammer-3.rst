Top: whole sign-off run after the ECO stage
===========================================

The top was rebuilt with ``make jammer-final`` at commit b9c1c4c (RTL of
commit cda89d4, the ECO stage of ``runs/eco-jammer-1.rst``) and run through
every check of ``signoff/jammer.toml``, in both modes and at all three
corners, with the bench of commit 8630316 and with ``--record``. The
verdict was SIGNOFF PASS, 30 checks passed, with the lane's own whole run
(``runs/signoff-lane-4.rst``) accepted by the levels check.

==============================  =====================  ==================
Figure                          second run             this run
==============================  =====================  ==================
electrical items passed         17 of 19               19 of 19
mutants caught (all, control)   21 of 30, 15 of 20     27 of 30, 17 of 20
setup slack (ns, slow)          (not recorded)         +1.254
hold slack (ns)                 (not recorded)         +0.060
DRC violations                  stopped in the deck    0, extra rules in
line / branch coverage (%)      passed                 99.7 / 98.1
IR drop (%)                     0.05                   0.05
==============================  =====================  ==================

The top's DRC deck with the kit's extra rules took about 35 of the run's 41
minutes. Cells over both levels are 84,242 by sign-off's count, and the
workload's power is 75.5 mW at the typical corner. The IR figure feeds each
rail at all of the block's TopMetal2 pin shapes, since the chip's supply
comes in there, so it shows only the block's own grid.
