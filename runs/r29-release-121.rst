.. ----------------------------------------------------------------------
.. r29-release-121.rst: release 1.2.1 sign-off, R29 to R34
.. ----------------------------------------------------------------------

=====================================
R29 to R34: release 1.2.1 sign-off
=====================================

1 The 8000 grade's function checks (R29)
========================================

`signoff run signoff/normanby_arb_8000.toml --only
lock,design,bench,coverage,mutants,gatesim` ran on commit 1e57707 with
its own folder. grade/design_8000.json runs every entry with clk_noc at
0.995 ns except the stalls run, which keeps equal clocks of 1.000 ns.
tb/pending was already gone.

.. code-block:: text

   PASS  bench        18 of 18 items passed
   PASS  coverage     99.71 % lines, 98.039 % branches
   PASS  mutants      28 of 30 caught, 19 of 20 control
   PASS  gatesim      24 of 24 items passed
   SIGNOFF PARTIAL normanby_arb_8000 (not signed off): 6 passed

The survivors are 14 and 107, as at 7200, and 3 (bit 4 of PC 7's count of
reads waiting stuck at 0). Mutant 3 changes the mode only when 16 reads
wait, which needs a queue full of reads. A first attempt of this run, on
the bench of 223fd54 whose judged stall recovery caps each PC at 15
outstanding, had the same three survivors. Commit 1e57707 added the
former uncapped stimulus as an unjudged phase. Release 1.2's function
checks at 7200 on that bench leave mutant 14 alone (29 of 30, as in R17),
and at the grade's clocks mutant 3 still survives. It stays listed for
the grade.

2 Records of releases 1.1 and 1.2 (R30, R31)
============================================

`signoff run --record` ran on commit 1e57707 for each configuration, one
after the other.

==============================  =========================  =========================
Item                            normanby_arb (R30)         normanby_arb_eco (R31)
==============================  =========================  =========================
Verdict                         SIGNOFF PASS, 29 passed    SIGNOFF PASS, 30 passed
Time                            23 min 2 s                 16 min 47 s
Bench                           18 of 18                   18 of 18
Coverage, lines and branches    99.419%, 97.351%           99.710%, 98.039%
Mutants, all and control        30 of 30, 19 of 20         29 of 30, 19 of 20
Netlist runs                    24 of 24                   24 of 24
Power at TT                     91.873 mW (91.887 in R12)  91.864 mW (91.879 in R17)
Setup, hold                     +127.0 ps, +12.4 ps        +127.0 ps, +12.4 ps
==============================  =========================  =========================

The figures moved only in power, by 0.015%, since the workload run now
fills the queues behind stalled ports before its window.

3 Release bars in the project folder (R32, R33)
================================================

`signoff run --release` ran on commit d0c019f, which holds the records of
R30 and R31, for each configuration in turn in the project's folder.

.. code-block:: text

   SIGNOFF PASS normanby_arb: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS normanby_arb_eco: 31 passed; not applicable: antenna, levels, faults

R32 took 22 min 48 s and R33 20 min 27 s, beside the clean build of R34.
The record check compared every figure with runs/signoff.csv and passed.

4 Clean clone (R34)
===================

`make signoff SIGNOFF_FLAGS=--release` ran on a clean clone of d0c019f
with an empty build folder. It built both layouts, ran the own checks of
the three configurations, the testbench's own checks and the three
sign-offs.

.. code-block:: text

   seed sweep: 2448 runs, 12 listed misses (TB-13)   seed sweep: PASS
   bad designs: 12 passed, 0 failed
   SIGNOFF PASS normanby_arb: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS normanby_arb_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS normanby_arb_8000: 31 passed; not applicable: antenna, levels, faults

Both layouts were rebuilt bit for bit, as listed below by the first eight
hex digits of each file's SHA-256 (the GDS with its dates cleared).

=======  ============  ==========  ============  ========
Release  6_final.def   6_final.v   6_final.gds   R20, R25
=======  ============  ==========  ============  ========
1.1      b9aa2784      ed54ec81    30d3e2b1      equal
1.2      4289d27c      c3ffdd9c    46717eff      equal
=======  ============  ==========  ============  ========

The run took 3 h 0 min, the seed sweep 8 min of it. The 8000 grade's
configuration passed too, with its bench on the corrected testbench and
its records of R23 compared (18 of 18). It is reported as evidence: the
grade is signed off as release 1.3 once the corrected testbench is
locked.
