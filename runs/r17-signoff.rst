.. ----------------------------------------------------------------------
.. r17-signoff.rst: sign-off of record of release 1.2, both configurations
.. ----------------------------------------------------------------------

============================================
R17 Sign-off of record, releases 1.1 and 1.2
============================================

R17 ran the whole sign-off with ``--record`` of both configurations, one
after the other, in the work tree that became commit e911428 (the files
of release 1.2 with the patches and the views of views/eco, which were
committed while the runs went on, with no change of content),
after ``make final`` had rebuilt the release 1.1 layout from an empty build
folder (6_final.v ed54ec81..., 6_final.def b9aa2784..., as R11) and
``make eco-final-checks`` had passed on the layout of R16.

::

    signoff run signoff/normanby_arb.toml --record
    SIGNOFF PASS normanby_arb: 29 passed; not applicable: frozen, antenna, levels, faults, record

    signoff run signoff/normanby_arb_eco.toml --record
    PASS  frozen       13 of 13 items passed, 480 s
    PASS  equiv        6 of 6 items passed, 772 s
    PASS  rtl          6 of 6 items passed, 1052 s
    PASS  mutants      2 of 2 items passed, 1155 s
            note: survivor 14 (all): arb_clock_controller.sv:60: u_clock_controller_noc.pulse_count[0] inverted
            note: survivor 107 (control): arb_fifo_read.sv:162: g_lane[1].u_lane.u_read.long_reset stuck at 1
    PASS  goals        8 of 8 items passed, 0 s
            note: nets_rerouted = 16, with no bound
    SIGNOFF PASS normanby_arb_eco: 30 passed; not applicable: antenna, levels, faults, record

The release 1.1 run took 31 minutes and wrote the same 16 figures to
runs/signoff.csv as R12. The release 1.2 run took 22 minutes and added
its own 16. Its frozen check found no change in the ports, pins, pin
order, outline and base layers, nor on V5 to M9, and its goals of zero
cells added, removed, moved and resized held.

1. Equivalence
==============

The first equivalence check of release 1.2, on the patch of commit
030de66, failed: 10,016 of 10,306 registers differed, because the second
synchronizer stage of each controller had no partner. The spare SDFHx1
has only QN, so the second stage holds the complement of the first, while
the RTL's arb_sync held the same value in both. Commit d44a86a gives
arb_sync a STAGE2_INVERTED parameter for the test_mode synchronizer alone,
and equiv and rtl then passed (6 of 6 items each).

2. Mutants
==========

The patched copy changes the draw of mutants. Mutant 14 inverts bit 0 of
the clk_noc controller's pulse count. The first draw on the patched copy
left it alive, because no test gave a capture trigger, and the bench gained
a capture with a trigger in its stalls test (eco/bench.patch). The test
catches the mutant when the double_pulse control flop holds 0: the gate
then runs free (4 clk_noc pulses). With double_pulse at 1, which the
mutant runs of R17 start from, the mutant gives one pulse where the design
gives two, and a good design with double_pulse at 0 also gives one.
double_pulse is loaded only by the scan chains, which the RTL lacks, so no
test at the ports can tell the two apart, and mutant 14 survives in R17:
29 of 30 caught, against 30 of 30 in release 1.1. Mutant 107 survives in
both releases, as before.

3. Figures
==========

Figures of record of both configurations are given below.

==============================  ================  ================
Figure                          Release 1.1 (R17) Release 1.2 (R17)
==============================  ================  ================
Setup SS, func and capture      +127.02 ps        +127.01 ps
Setup TT, FF                    +237.7, +284.4    +237.7, +284.4
Setup SS, shift                 +755.86 ps        +755.91 ps
Hold FF, every mode             +12.43 ps         +12.43 ps
Hold SS, TT                     +47.28, +26.97    +47.28, +26.97
IR drop VDD, VSS                1.2436%, 1.2331%  1.2434%, 1.2329%
Power at TT                     91.89 mW          91.88 mW
Signal wire                     283,745 um        284,065 um
Synthesized cells               52,238            51,855
Timed endpoints                 65,114            65,136
Coverage, lines and branches    99.4%, 97.4%      99.7%, 98.0%
Mutants                         30/30, 19/20      29/30, 19/20
DRC, judged rules               0 in 41           0 in 41
==============================  ================  ================

The synthesized count of release 1.2 is that of the patched RTL, which is
files.synth of its configuration and serves only as the reference of the
equivalence check. It is 383 cells fewer than that of release 1.1; the
cause was not looked into. The layout keeps every cell of release 1.1. The
signal wire grew by 320 um, mostly the two return wires to the west edge.
