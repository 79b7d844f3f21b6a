.. ----------------------------------------------------------------------
.. r44-release-runs.rst: release 1.4 runs with the release bars
.. ----------------------------------------------------------------------

=============================================
R44: release 1.4 with the release bars
=============================================

R44 ran the release bars on the layout of R43, in the project folder and
from a clean clone with an empty build folder. The sign-off passes them
at both grades. The own views check does not, so release 1.4 is not
released, and release 1.3 (commit 69e6ccd) stays the release for hand-off.

1 Sign-off in the project folder
================================

``signoff run`` with ``--release`` ran on commit d36cb72 with the build of
R43, first signoff/normanby_arb.toml and then
signoff/normanby_arb_8000.toml, in 32 and 33 minutes.

.. code-block:: text

   PASS  record       18 of 18 items passed
   SIGNOFF PASS normanby_arb: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS normanby_arb_8000: 30 passed; not applicable: frozen, antenna, levels, faults

2 Clean clone
=============

A clone of commit d36cb72 with an empty build folder ran ``make -k signoff
SIGNOFF_FLAGS=--release``. The layout came out bit for bit equal to the
project folder's build.

==========================  ==================================================================
File                        SHA-256, clean clone and project folder
==========================  ==================================================================
6_final.def                 bc98626be3169074cd8a5e8acf07ce744ec5aa60114a20f330da17975337088c
6_final.v                   ec05eb6b4099a6ef7e1a81542e96d470d563fe69cd20b3bbd9faf7c7fa09d8c8
6_final.spef                2f6cb6a435506ca7d7ea1bf9a57c58f03b6ff7c06313f807f58acf1ebb1cbc8f
GDS, dates cleared          c0bf2d68dca61ac0e7db5c450d3235a68df18a7bd8a764d7cef09461d5f6d1e0
==========================  ==================================================================

The own checks in the clone gave the results below. ``make -k`` went on
past the two misses, so every check ran, in 3 h 17 min on a machine
shared with CI and the sign-off runs, but make does not start the
sign-off after a missed prerequisite. Both sign-offs were then run by hand
in the clone with ``--release``, one after the other. There the lock check
has nothing to compare (N/A), since the clone stands outside the project
folder.

==================================  ======================================================
Step                                Result in the clean clone
==================================  ======================================================
final-checks                        pass up to the views check: netlist and routed
                                    checks, floorplan and scan check, clock report,
                                    routed pulse tests at SS and FF, leakage, views
                                    rebuilt equal to views/ (manifest)
views-check                         FAIL: shift egress input hold, -13.6 ps at SS and
                                    -8.6 ps at FF against 5 ps; the rest within 2.7 ps
grade-checks                        pass up to the grade's views check: constraints and
                                    their bad cases, grade timing classes, pulse tests,
                                    scan capture, period check, grade views rebuilt
                                    equal to views/8000 (manifest)
grade-views-check                   FAIL: the same two comparisons
bench-checks                        pass: seed sweep of 1,224 runs on the RTL and the
                                    final netlist, its eight doctored tables caught,
                                    22 planted faults caught, skipped grade writes
                                    caught
signoff, 7200, --release            SIGNOFF PASS normanby_arb: 29 passed; not
                                    applicable: lock, frozen, antenna, levels, faults
signoff, 8000, --release            SIGNOFF PASS normanby_arb_8000: 29 passed; not
                                    applicable: lock, frozen, antenna, levels, faults
==================================  ======================================================

Release 1.4 therefore passes every bar of the sign-off, from the project
folder and from a clean clone, and misses only the own views check, which
holds the release back (runs/r43-rebuild-record.rst, section 4).

3 Continuous integration
========================

``.ci/run`` ran on a clean clone of commit 81ee21c, with an empty
environment but PATH and an empty HOME. It passed its 15 steps in 44 min
56 s. The machine was shared: the clean clone of section 2 ran its own
checks beside it throughout, and a sign-off for its first minute. The
steps took up to twice their time alone (function checks 948 s against
477 s, the grade's bench 715 s against 284 s, early sign-off 295 s
against 96 s, placement 165 s against 54 s), so CI alone stays near the
17 min 9 s measured on the same files before the machine was replaced.

.. code-block:: text

   ci: failed steps: none
   ci: 15 passed, 0 failed
