Top: first whole sign-off runs
==============================

The top was built with ``make jammer-final`` and run through every check of
``signoff/jammer.toml``, in both modes and at all three corners. The first
run (RTL of commit 732fc4c, started before the bench passed) and the second
(commit cda89d4, after the gated-reset fix, with ``--record``) agreed on
everything but the gate-level runs.

The second run was stopped during the DRC deck, once the ECO stage that its
electrical miss called for was ready. Every check that had finished passed
except two:

::

    FAIL  electrical   17 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer13738/X 310.8 fF (at most 300)
    OPEN  mutants      1 of 2 items passed
            fail all: 70 % (at least 85), 21 of 30 caught

The capacitance miss is one ``sg13g2_buf_1`` that timing repair left on a
long net of the top. Repair with 15% of capacitance and slew margin in the
clock-tree and global-route stages cleared it in the flow's own report, but
left a weak driver on a path into the interrupt block's read data with 0.17 ns
of slack, so it was not kept. The miss goes to an ECO stage on the routed
database instead.

The survivors of the first draw were:

=========================================  =========================================================
Place                                      Change
=========================================  =========================================================
``lane_regs.sv:105``                       rule enable bit never reset
``encode_8b10b.sv:103``                    ``low == 5'd30`` inverted
``lane_word_class.sv:45``                  one bit of the SAS/SATA EOF constant stuck at 0
``lane_matcher.sv:67``                     header index bit inverted in rule 2's mask select
``lane_reader.sv:37``                      residue check on the primitive loader's address
``lane_output.sv:118``                     EOF look-ahead past filler inverted
``event_counters.sv:61``                   write to counter 13 lost
``apb_bridge.sv:67``                       ``apb_alive & (ready | ~busy)`` stuck at 1
``reset_sync.sv:13``                       APB reset first stage stuck at 1
=========================================  =========================================================

Each gets a better test in the bench. No RTL is changed for them.

============================  ==============  ==============
Figure                        first run       second run
============================  ==============  ==============
gatesim items passed          0 of 24         24 of 24
electrical items passed       all             17 of 19
mutants caught (all draw)     21 of 30        21 of 30
LVS                           open (lane)     11 of 11
============================  ==============  ==============

The first run's LVS was open only because the lane had not yet passed a whole
run of its own.

With the improved bench (commit 8630316, the commit that adds this table), ``--only mutants`` on the top caught
27 of 30 drawn mutants and 17 of 20 control mutants (bars 26 and 14), in
629 s. The survivors are:

=========================================  =========================================================
Mutant                                     Reason
=========================================  =========================================================
``lane_reader.sv:37`` loader residue bit   shows only with loader and body words at residue 0 or 1,
                                           which no case has yet
``apb_bridge.sv:67`` ready stuck at 1      shows only when a core access still runs after a short
                                           APB reset, which no case has yet
``reset_sync.sv:13`` stage 1 stuck at 1    moves the first successful access after an APB reset one
                                           edge earlier, which the specification still allows
``lane_decision.sv:81`` response check     needs a frame's own late fetch meeting a fetch in flight
                                           for the same table entry
``apb_bridge.sv:141`` run stuck at 1       the acknowledge toggles only while the handshake runs,
                                           so no captured value differs at the APB side
``lane_planner.sv:257`` index never reset  the index is cleared at every SOF before it is read
=========================================  =========================================================
