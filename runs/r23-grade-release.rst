.. ----------------------------------------------------------------------
.. r23-grade-release.rst: sign-off and release runs of the 8000 grade
.. ----------------------------------------------------------------------

==================================================
R23 to R25: sign-off and release of the 8000 grade
==================================================

Run R23 is the run of record of the 8000 grade: ``signoff run
signoff/normanby_arb_8000.toml --record`` on commit 906ba28's inputs, in
the project folder, 18 min 17 s. R24 repeated it with ``--release`` on
commit 10ff3b8, which has the same sign-off inputs. R25 ran ``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone of 10ff3b8 with an empty build
folder, which builds both layouts and signs off all three configurations.

1 R23, the run of record
========================

.. code-block:: text

   SIGNOFF OPEN normanby_arb_8000 (not signed off): 26 passed; open: bench,
   coverage, mutants, gatesim; not applicable: antenna, levels, faults, record

Every check of timing, layout, decks, crossings, equivalence, power and
drop passed, with frozen 14 of 14 and goals 9 of 9. The four open checks
are the stalls run of the bench and the three that rest on it, each with
its row in tb/pending (run R22, section 4):

.. code-block:: text

   OPEN  bench     17 of 18 items passed
         fail run/test=stalls: BENCH FAIL: 5 errors in test stalls, seed 1, after:
         ERROR at 7090.365 ns, clk_dfi cycle 7091: 1 requests still outstanding
         3000 cycles after the traffic stopped
   OPEN  coverage  1 of 2 items passed
   OPEN  mutants   0 of 1 items passed
   OPEN  gatesim   22 of 24 items passed (synth and final test=stalls)

The grade's figures beside those of release 1.2 at 7200 (R18, the same
layout) are listed below.

============================  =======================  =======================
Figure                        8000 grade (R23)         7200 grade (R18)
============================  =======================  =======================
clk_dfi, clk_noc              1.000, 0.995 ns          1.111, 1.000 ns
Setup, func and capture, SS   +16.0 ps                 +127.0 ps
Setup, func and capture, TT   +171.3 ps                +237.7 ps
Setup, func and capture, FF   +252.3 ps                +284.4 ps
Setup, shift, SS, TT, FF      +750.9, 831.9, 874.9 ps  +755.9, 836.9, 879.9 ps
Hold, every mode, SS, TT, FF  +47.3, 27.0, 12.4 ps     +47.3, 27.0, 12.4 ps
clk_noc worst setup, SS       +137.9 ps                +142.9 ps
egN_ready input, SS           +15.0 ps (own)           +126.0 ps (own)
egN outputs, SS               +282.6 ps (own)          +393.6 ps (own)
Power, workload at TT         99.4 mW                  91.9 mW
IR drop, VDD and VSS          1.36% and 1.34%          1.24% and 1.23%
Egress rate per PC            500                      500
Lane rate                     1,000 (equal clocks)     1,000
Latency, empty queues         9 cycles                 9 cycles
Frozen, goals                 14 of 14, 9 of 9         13 of 13, 8 of 8
DRC, 41 windows               0 judged markers         0 judged markers
============================  =======================  =======================

The port figures marked own are those of the project's timing by path
class on the flow's SPEF (R22, both grades in one run); the sign-off's own
port items passed at both grades. The lane rate
at the grade is the testbench's case of equal clocks, since it runs
clk_noc at 1.0 ns. Insertion delay (276.0 ps), skew (31.4 ps), SLVT share
(2.42%), utilization and leakage are those of the shared layout.

The worst slack of each clock's path group in the sign-off's reports of
R23 is listed below in ps, with that of R18 at 7200 in parentheses. The
bounded crossings form a group of their own and are left out here.

=======  ======  =====  =================  =================  =================  =================
Mode     Corner  Check  clk_dfi            clk_noc            pclk               scan_clk
=======  ======  =====  =================  =================  =================  =================
func     SS      setup  +16.0 (+127.0)     +137.9 (+142.9)    +4482.1 (+308.7)   +9748.6 (+9748.6)
func     SS      hold   +47.3 (+47.3)      +49.8 (+49.8)      +52.5 (+52.5)      +92.0 (+92.0)
func     TT      setup  +171.3 (+282.3)    +232.7 (+237.7)    +4820.1 (+362.7)   +9820.2 (+9820.2)
func     TT      hold   +27.0 (+27.0)      +29.1 (+29.1)      +31.3 (+31.3)      +60.6 (+60.6)
func     FF      setup  +252.3 (+363.3)    +279.4 (+284.4)    +4915.2 (+389.8)   +9863.3 (+9863.3)
func     FF      hold   +12.4 (+12.4)      +15.1 (+15.1)      +16.4 (+16.4)      +40.6 (+40.6)
shift    SS      setup  +818.2 (+929.2)    +849.3 (+854.3)    --                 +4458.8 (+4458.8)
shift    SS      hold   +70.9 (+70.9)      +49.8 (+49.8)      --                 +47.3 (+47.3)
shift    TT      setup  +869.9 (+980.9)    +888.7 (+893.7)    --                 +4798.9 (+4798.9)
shift    TT      hold   +43.4 (+43.4)      +29.1 (+29.1)      --                 +27.0 (+27.0)
shift    FF      setup  +896.1 (+1007.1)   +911.1 (+916.1)    --                 +4844.2 (+4844.2)
shift    FF      hold   +24.7 (+24.7)      +15.1 (+15.1)      --                 +12.4 (+12.4)
capture  SS      setup  +16.0 (+127.0)     +137.9 (+142.9)    --                 +4470.9 (+4470.9)
capture  SS      hold   +47.3 (+47.3)      +49.8 (+49.8)      --                 +49.5 (+49.5)
capture  TT      setup  +171.3 (+282.3)    +232.7 (+237.7)    --                 +4811.8 (+4811.8)
capture  TT      hold   +27.0 (+27.0)      +29.1 (+29.1)      --                 +27.3 (+27.3)
capture  FF      setup  +252.3 (+363.3)    +279.4 (+284.4)    --                 +4916.9 (+4916.9)
capture  FF      hold   +12.4 (+12.4)      +15.1 (+15.1)      --                 +13.5 (+13.5)
=======  ======  =====  =================  =================  =================  =================

Every clk_dfi figure in func and capture lost exactly 111.0 ps and every
clk_noc figure 5.0 ps, and no hold figure moved. The pclk group gained,
because its worst path at 7200 was the half-cycle passage from the clk_noc
lockup latch, which the grade bounds (R22, section 2). In shift the PLL
clocks reach only the switches' own synchronizers.

2 R24, release bars in the project folder
=========================================

``signoff run signoff/normanby_arb_8000.toml --release --out
build/signoff/grade_release`` in the project folder, 27 min 41 s, beside
the build of R25 and the CI run below:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL normanby_arb_8000 (not signed off): 27 passed; failed: bench,
   coverage, mutants, gatesim; not applicable: antenna, levels, faults

The release bars allow nothing open, so the four checks that R23 left open
on the rows of tb/pending fail here. Every other check passed, and the
record check compared 18 of 18 figures with R23's, within its 2%.

3 R25, clean clone
==================

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of 10ff3b8 with
an empty build folder ran from 20:55 to 00:10, 3 h 15 min, beside R24 and
the CI run for its first 45 minutes. It rebuilt both layouts, ran the own
checks of release 1.1, release 1.2 and the 8000 grade, and then the three
sign-offs:

.. code-block:: text

   SIGNOFF PASS normanby_arb: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS normanby_arb_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF FAIL normanby_arb_8000 (not signed off): 27 passed; failed: bench,
   coverage, mutants, gatesim; not applicable: antenna, levels, faults

make exited with code 2 on the last. Releases 1.1 and 1.2 passed their
release bars with the records compared (18 of 18 each), and the grade
failed only on the four checks that rest on the stalls run, as in R24,
with its record 18 of 18. Both layouts came out bit for bit as in R20:
6_final.v ed54ec81 and c3ffdd9c, 6_final.def b9aa2784 and 4289d27c, and
the GDS with its dates cleared 30d3e2b1 and 46717eff. The grade's identity
check passed on all four files, and its own checks passed as in R22.

4 Continuous integration
========================

``.ci/run`` on a clean clone of 10ff3b8 with an empty HOME passed its 13
steps in 1,361 s (22 min 41 s), on a machine shared with R24 and with the
layout and checks of R25. The two steps that the grade adds took 116 s:
its constraint check with the bad cases (1 s) and its lock, design and
bench (115 s), which ends SIGNOFF PARTIAL with the stalls run open on its
tb/pending row. The place and early steps took 241 and 404 s, against
112 to 139 s and 305 to 344 s in the CI runs of release 1.2.
