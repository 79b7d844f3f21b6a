.. ----------------------------------------------------------------------
.. r35-release-13.rst: release 1.3 sign-off, R35 to R40
.. ----------------------------------------------------------------------

=====================================
R35 to R40: release 1.3 sign-off
=====================================

Release 1.3 is the 8000 grade of the release 1.2 layout, signed off on
the testbench of release 1.2.1, which is locked for this release and for
every later job that pushes speed, power or area. The locked files are
the limits of the two grades and the testbench (tb/normanby_arb_tb.sv,
tb/arb_ref_model.sv and eco/bench.patch), with a locked pending list of
the one row ``*``. ``signoff lock`` passed with 0 of 5 files missing or
changed and no pending row, and each run below compared the lock again.

1 The run of record (R35)
=========================

``signoff run signoff/normanby_arb_8000.toml --record`` ran on commit
a55a531, in the project folder, on the build folder of R34, in 24 min 12
s. Its inputs equal those of commit 69e6ccd, which holds the figures that
it wrote.

.. code-block:: text

   PASS  bench        18 of 18 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 3 (all): arb_direction.sv:109: bit 4 of the value after
         'if (rst) begin' stuck at 0, in the logic of
         g_pc[7].u_pc.u_direction.reads_waiting_q
   PASS  gatesim      24 of 24 items passed
   PASS  frozen       14 of 14 items passed
   PASS  goals        9 of 9 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS normanby_arb_8000: 30 passed; not applicable: antenna, levels,
   faults, record

Of the 16 recorded figures only power moved, from 99.366 mW in R23 to
99.063 mW (-0.30%). R23 ran the release 1.2 testbench. The workload run of
the corrected testbench takes clk_noc at 0.995 ns and starts its window
from queues filled behind stalled ports (TB-8), so the activity differs.
Setup (+16.0 ps), hold (+12.4 ps), cells, areas, wire length, endpoints and
exceptions are those of R23. The drop moved with the power, from 1.36% to
1.35% on VDD and stayed at 1.34% on VSS.

The layout is unchanged since the grade's candidate, 10ff3b8. Between
10ff3b8 and 69e6ccd no file of rtl/, flow/, constraints/, signoff/ or
views/8000 changed, and of eco/ only the test patch of release 1.2.1. On
the same build folder ``make grade-identity`` checked the final DEF,
netlist, SPEF and date-cleared GDS against the checksums of release 1.2
as signed off in R20, and ``make grade-checks`` passed every own check of
the grade, with the flat timing of the views check equal to R22's: egN_ready
+15.0 ps at SS, egN outputs +282.6 ps, igL_valid and igL_desc +138.8 ps.
R40 repeated both from a clean clone.

2 Mutant 3 at the grade's clocks (R36)
======================================

Mutant 3 of the draw holds bit 4 of PC 7's count of reads waiting at 0.
The sign-off's mutant runs catch it at 7200 with the fullqueue run
(mutants.csv of R34: caught, run test=fullqueue) and miss it at the grade.
The failing line at 7200 is the lone write after the drain:

.. code-block:: text

   ERROR at 4282.172 ns, clk_dfi cycle 3855: no transfer within 180 cycles
   of lane 3 seq 1087 PC 7 write sid 2 bg 1 bank 2 tag 43f row 07e3

The count reaches 16 only with PC 7's queue full of reads. The stuck bit
then stores 0, the first read issued wraps it to 63 and stores 47, and
from then on the count is 32 above the reads waiting. The next fill stores
48 as 32 and the next issue brings the count back to the truth. The count
therefore ends 32 high after an odd number of fills and exact after an
even number. With 32 reads counted and none waiting, read mode holds, so
the lone write of the fullqueue run waits for the starvation limit of
1,023 cycles and breaks its bound. The traffic phases before it see no
difference that the bench checks.

``make mutant-probe`` builds the fullqueue run of release 1.2 twice, as
the seed sweep builds it, once fault-free with a monitor that counts PC
7's fills and once with the bit held by a force (tests/probe), and runs
both over 16 seeds at each grade and one seed at each split of clock
ratio and register values. A copy of the bench inside the probe's folder
takes two more plusargs, which set the grade's register values apart
from the clk_dfi period. The locked bench itself is unchanged.

.. code-block:: text

   condition          clk_dfi  clk_noc  values  runs  caught  odd fills  rule holds
   7200               1.111    1.000    own       16       9          9  16 of 16
   8000               1.000    0.995    own       16       6          6  16 of 16
   8000_equal         1.000    1.000    own        1       0          0  1 of 1
   7200_ratio_8000    1.111    1.105    own        1       1          1  1 of 1
   8000_ratio_7200    1.000    0.900    own        1       0          0  1 of 1
   7200_values_8000   1.111    1.000    8000       1       1          1  1 of 1
   8000_values_7200   1.000    0.995    7200       1       1          1  1 of 1
   mutant probe: PASS, caught exactly where PC 7's queue filled with reads an
   odd number of times

A scratch build with the sign-off's own compile command, cell models and
mutated netlist gave the same rule in 32 of 32 runs (16 seeds at each
grade), and at seed 1 it counted 85 fills at 7200 and 62 at the grade,
which is the sign-off's verdict in both. The probe's build uses the kit's
cell models in the clock controllers, so events at the clock gates fall
in another order, and it counts 72 and 65 fills at seed 1, with the
verdicts the other way round. Neither the clock ratio nor the grade's
register values decide the catch. Its parity does, and any change of
event order can turn it.

The case that would catch the fault at any number of fills comes from the
mode rule of the Block Specification, section 6.1: after each fill of a
queue with 16 reads and its drain, a lone write with starve_limit at 1,023
must issue within the turnaround bound, with no starvation. It is row SG-5
of the review table, open, since the testbench is locked. The draw and its
seed stay, and no design file changed.

3 Release bars in the project folder (R37 to R39)
=================================================

``signoff run --release`` ran for each configuration in turn in the project
folder, on commit 69e6ccd, beside the first, cut-off run of R40.

.. code-block:: text

   SIGNOFF PASS normanby_arb: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS normanby_arb_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS normanby_arb_8000: 31 passed; not applicable: antenna, levels, faults

R37 took 24 min 40 s and R38 27 min 17 s. The record check compared every
figure with runs/signoff.csv and passed in each (18 of 18), so releases
1.1 and 1.2 were not recorded again: their figures did not move from R30
and R31. The time of R39 and the three output folders were lost when the
machine was replaced; the verdicts above are those that the runs printed.

4 Clean clone (R40)
===================

The first run of ``make signoff SIGNOFF_FLAGS=--release`` from a clean
clone of 69e6ccd was cut off, before its sign-offs, when its machine was
replaced. R40 ran it again from a new clone of 69e6ccd with an empty
build folder, beside two CI runs (section 6). It built both layouts, ran
the own checks of the three configurations, the testbench's own checks and
the three sign-offs, and exited 0.

.. code-block:: text

   seed sweep: 2448 of 2448 runs, 12 not passed, 511 s
   seed sweep: PASS
   bad designs: 12 passed, 0 failed
   SIGNOFF PASS normanby_arb: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS normanby_arb_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS normanby_arb_8000: 31 passed; not applicable: antenna, levels, faults

The 12 runs not passed are the sweep's listed misses (tb/sweep_misses,
TB-13), 6 on the RTL of each release: the random run once at 1.111/1.000
ns, and the resets run once at 1.111/1.000, once at 1.000/1.000 and three
times at 1.000/0.995. Every netlist run passed. Both layouts were rebuilt
bit for bit, as listed below by the first eight hex digits of each file's
SHA-256 (the GDS with its dates cleared).

=======  ============  ==========  ============  =============
Release  6_final.def   6_final.v   6_final.gds   R20, R25, R34
=======  ============  ==========  ============  =============
1.1      b9aa2784      ed54ec81    30d3e2b1      equal
1.2      4289d27c      c3ffdd9c    46717eff      equal
=======  ============  ==========  ============  =============

``make grade-identity`` checked the grade's DEF, netlist, SPEF and GDS
against grade/release_1.2.sha256 (all OK) and its bad copy failed. The
views check of each configuration passed with 0 failures. The grade's
flat port timing at SS equals R22's: egN_ready +15.0 ps, egN outputs
+282.6, igL inputs +138.8, igL_ready +288.9. The record check of each
sign-off compared its figures with runs/signoff.csv and passed (18 of 18).
The grade's views that R40 wrote again (constraints of each mode and
corner and the manifest, which names the shared views of views/eco by
checksum) equal views/8000 file for file (``diff -r``, no difference), and
their check passed.

The run took 3 h 58 min (14:02:40 to 18:00:47), the seed sweep 8 min 31 s
of it; R34 had taken 3 h 0 min alone.

5 The two grades
================

The figures of both grades from the sign-offs of R40, on the same
layout, are listed below (slack in ps, worst over every clock). Port
paths come from the flat timing of each configuration's views check in
R40, setup at SS and hold at FF in func mode.

=================================  ================================  ===========================
Figure                             8000 grade (normanby_arb_8000)    7200, release 1.2 (eco)
=================================  ================================  ===========================
Verdict, with --release            SIGNOFF PASS, 31 checks           SIGNOFF PASS, 31 checks
clk_dfi, clk_noc (ns)              1.000, 0.995                      1.111, 1.000
Setup func, SS TT FF               +16.0, +171.3, +252.3             +127.0, +237.7, +284.4
Setup capture, SS TT FF            +16.0, +171.3, +252.3             +127.0, +237.7, +284.4
Setup shift, SS TT FF              +750.9, +831.9, +874.9            +755.9, +836.9, +879.9
Hold, each mode, SS TT FF          +47.3, +27.0, +12.4               +47.3, +27.0, +12.4
igL_valid, igL_desc in             +138.8, hold +33.9                +143.8, hold +33.9
igL_ready out                      +288.9, hold +57.5                +293.9, hold +57.5
egN_ready in                       +15.0, hold +24.8                 +126.0, hold +24.8
egN outputs                        +282.6, hold +54.8                +393.6, hold +54.8
APB in, APB out                    +4,468.5, +5,200.2                +4,468.5, +5,200.2
Power, workload at TT              99.063 mW                         91.864 mW
IR drop VDD, VSS                   1.35% (9.48 mV), 1.34%            1.24% (8.70 mV), 1.23%
PC rate, lane rate (per 1,000)     500, 1,000                        500, 1,000
Latency (clk_dfi cycles)           9                                 9
Mutants, all                       28 of 30 (survivors 3, 14)        29 of 30 (survivor 14)
Mutants, control                   19 of 20 (survivor 107)           19 of 20 (survivor 107)
Lines, branches covered            99.71%, 98.04%                    99.71%, 98.04%
=================================  ================================  ===========================

The worst slack of each mode, corner and clock is listed below in ps at
the grade, with 7200 in parentheses. It comes from the tables of the
grade's timing check (``make grade-timing``) in R40, which times the
release 1.2 layout at both grades with the flow's parasitics. A path is
put under a clock when both its ends are on it; paths between two clocks
and from the bounded asynchronous inputs (the resets, test_trigger and
scan_in) are under bounds, which have no hold check. This timing reads
clk_dfi 9.6 ps lower than the sign-off, which extracts the parasitics
afresh (+6.4 against +16.0 at SS, as in R22); the change between the
grades is the same in both. clk_dfi loses the 111 ps of the shorter period
at every corner and mode, clk_noc the 5 ps of its own, pclk's worst path
starts at presetn, whose bound follows the clk_dfi period (1,111 ps to
1,000 ps), and hold does not move.

.. code-block:: text

   mode     corner  clock     setup 8000 (7200)    hold 8000 (7200)
   func     SS      clk_dfi   +6.4 (+117.4)        +47.5 (+47.5)
   func     SS      clk_noc   +138.8 (+143.8)      +50.2 (+50.2)
   func     SS      pclk      +939.2 (+1050.2)     +52.5 (+52.5)
   func     SS      scan_clk  +9744.3 (+9744.3)    +93.4 (+93.4)
   func     SS      bounds    +437.8 (+308.9)      -- (+569.1)
   func     TT      clk_dfi   +166.6 (+277.6)      +27.5 (+27.5)
   func     TT      clk_noc   +233.5 (+238.5)      +29.3 (+29.3)
   func     TT      pclk      +961.5 (+1072.5)     +31.4 (+31.4)
   func     TT      scan_clk  +9817.6 (+9817.6)    +61.7 (+61.7)
   func     TT      bounds    +623.4 (+362.7)      -- (+540.2)
   func     FF      clk_dfi   +248.3 (+359.3)      +13.2 (+13.2)
   func     FF      clk_noc   +280.6 (+285.6)      +15.3 (+15.3)
   func     FF      pclk      +969.9 (+1080.9)     +16.5 (+16.5)
   func     FF      scan_clk  +9861.8 (+9861.8)    +41.4 (+41.4)
   func     FF      bounds    +729.0 (+389.8)      -- (+523.5)
   shift    SS      clk_dfi   +817.9 (+928.9)      +71.2 (+71.2)
   shift    SS      clk_noc   +849.0 (+854.0)      +50.2 (+50.2)
   shift    SS      scan_clk  +4444.5 (+4444.5)    +47.5 (+47.5)
   shift    SS      bounds    +746.0 (+751.0)      -- (--)
   shift    TT      clk_dfi   +869.6 (+980.6)      +43.5 (+43.5)
   shift    TT      clk_noc   +888.5 (+893.5)      +29.3 (+29.3)
   shift    TT      scan_clk  +4793.5 (+4793.5)    +27.5 (+27.5)
   shift    TT      bounds    +829.0 (+834.0)      -- (--)
   shift    FF      clk_dfi   +896.0 (+1007.0)     +24.8 (+24.8)
   shift    FF      clk_noc   +911.0 (+916.0)      +15.3 (+15.3)
   shift    FF      scan_clk  +4844.2 (+4844.2)    +11.1 (+11.1)
   shift    FF      bounds    +872.5 (+877.5)      -- (--)
   capture  SS      clk_dfi   +6.4 (+117.4)        +47.5 (+47.5)
   capture  SS      clk_noc   +138.8 (+143.8)      +50.2 (+50.2)
   capture  SS      scan_clk  +4457.8 (+4457.8)    +50.5 (+50.5)
   capture  SS      bounds    +437.8 (+442.8)      -- (--)
   capture  TT      clk_dfi   +166.6 (+277.6)      +27.5 (+27.5)
   capture  TT      clk_noc   +233.5 (+238.5)      +29.3 (+29.3)
   capture  TT      scan_clk  +4803.6 (+4803.6)    +28.0 (+28.0)
   capture  TT      bounds    +623.4 (+628.4)      -- (--)
   capture  FF      clk_dfi   +248.3 (+359.3)      +13.2 (+13.2)
   capture  FF      clk_noc   +280.6 (+285.6)      +15.3 (+15.3)
   capture  FF      scan_clk  +4916.2 (+4916.2)    +14.0 (+14.0)
   capture  FF      bounds    +729.0 (+734.0)      -- (--)

   ports (func): class, setup SS 8000 (7200), hold FF 8000 (7200)
   port:ingress_in      +138.8 (+143.8)   +33.9 (+33.9)
   port:egress_in       +15.0 (+126.0)   +24.8 (+24.8)
   port:apb_in          +4468.5 (+4468.5)   +20.3 (+20.3)
   port:ingress_out     +288.9 (+293.9)   +57.5 (+57.5)
   port:egress_out      +282.6 (+393.6)   +54.8 (+54.8)
   port:apb_out         +5200.2 (+5200.2)   +54.5 (+54.5)
   port:scan_out        -- (--)   -- (--)

6 CI on the release commit
==========================

On a clean clone of 69e6ccd with an empty HOME, ``.ci/run`` passed its 15
steps in 26 min 58 s, beside R40 (function checks of release 1.1 368 s,
early sign-off 509 s, placement 209 s). On commit 129f30d, which adds the
probe of mutant 3 as a 16th step and changes no other input, it passed 16
steps in 21 min 44 s, also beside R40. Alone, on commit 219844d (records
only since 129f30d) on the same machine, it passed 16 steps in 23 min 18
s: function checks of release 1.1 360 s, early sign-off 384 s, placement
184 s. On d0c019f, on an earlier machine, CI had taken 14 min 2 s.
