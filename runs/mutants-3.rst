Mutants of the release 1.2 lane
===============================

Sign-off's mutant check of ``lane_power`` (whole run of ``signoff run
signoff/lane_power.toml --record`` at commit eee8a54 with the fixed patch,
2026-12-24) drew its mutants over the patched sources with the locked bench
of release 1.1. It caught 28 of 30 drawn over all modules and 18 of 20 in
control logic, as for ``lane_crc``. One mutant fell in the delay ring (a read
bit of an entry stuck at 1) and was caught by the ``desc`` run.

The four survivors are the release 1.1 lane's, with the reasons of
``runs/mutants-2.rst``::

    note: survivor 15 (all): lane_prim_loader.sv:73: bit 0 of a constant inverted in 'interval == 6'd63'
    note: survivor 16 (all): lane_tx.sv:68: u_tx.u_loader.prim_loaded[1] stuck at 1 in 'rule_enable & rule_kind & prim_loaded'
    note: survivor 90 (control): lane_planner.sv:109: 'state == DISCARD' stuck at 1
    note: survivor 108 (control): lane_reader.sv:104: u_tx.u_reader.response_valid stuck at 1 in 'response_valid && response_tag == index'

==========================================  ==============================================  =====================
Mutant                                      Why it lives                                    Test now
==========================================  ==============================================  =====================
``lane_prim_loader.sv:73`` pass at          moves every refresh pass one cycle earlier,     none, the model does
interval 62                                 which only the pass phase shows                 not time the loader
``lane_tx.sv:68`` rule 1 active before      differs only between a rule's enable and its    none, the model takes
it is loaded                                load                                            a rule as loaded once
                                                                                            it is enabled
``lane_planner.sv:109`` SOF taken in any    a SOF reaches the head in a body only for a     none, outside the
state                                       frame without EOF                               specification's limits
``lane_reader.sv:104`` entry 7 gate         only power: the top drives tag 0 while no       none, power-only logic
without the valid bit                       response is valid, so the open gate loads
                                            what the entry holds
==========================================  ==============================================  =====================

Mutants on the ring that the review ran by hand through the locked bench
(*Design review*, section "Review of the delay ring") were not drawn here.
A lost reset of a ring valid bit survives the bench, since every gate is open
in reset and the bench drives ``rx_valid`` low then. The delay ring proof,
whose inputs are free in reset, fails on it: a copy of the ring with the
reset of every valid bit removed differed at its outputs at the first step. The scan enable of a gate
held at 0 survives the bench and the proof, both of which hold ``scan_en``
at 0, and only the scan shift check of ``make power-checks`` catches it. The
design and the testbench are left as they are.
