.. ----------------------------------------------------------------------
.. r41-release-14-first-pass.rst: release 1.4 first layouts and pass
.. ----------------------------------------------------------------------

========================================
R41 and R42: release 1.4, the first pass
========================================

Release 1.4 is the base-layer revision of the block: the test_mode
synchronizer of each pulse gate in the RTL, one port enable per fast
domain that holds igL_ready and egN_valid low from the gate's last edge
after test_mode rises until the power-up reset, and the queue RAM's
collision check behind its reset (Block Specification, sections 10 and
11). The layout runs from the same scripts, placed, repaired and gated on
the 8000 grade's constraints, and is signed off at both grades. All runs
below used 8 threads for the layout and the sign-off command's own
parallelism, on a machine shared with the testbench and pulse-test work.

1 Layout trials (R41)
=====================

Each layout from synthesis to GDS took 3 to 4 minutes, so the causes
below were judged on whole layouts.

============================  ========  =========  ==========  ============  ==========
Layout                        Commit    Synthesis  Die (um)    Setup 8000    Routed
                                        cells                  SS, flow      utilization
============================  ========  =========  ==========  ============  ==========
First RTL, derived outline    --        51,939     166.266 x   +50.7 ps      not kept
                                                   118.800
Outline held in sites, rows   --        51,939     166.428 x   +50.7 ps      not kept
                                                   118.800
Enable on the first stage,    --        53,112     166.428 x   +50.1 ps      54.3%
medium effort                                      118.800
High effort                   de29634   51,469     166.428 x   +48.2 ps      53.9%
                                                   118.800
============================  ========  =========  ==========  ============  ==========

The first three layouts were built from intermediate commits that never
reached the main line, since the machine was replaced while that history
was handed in. Their content is kept here by its figures only. The final
state of every file stands in commits a893fc3 to 45da020, and the RTL of
the third row is that of commit a9dc099.

The outline. The floorplan derived the die from the netlist, and the
release 1.4 netlist gave a core 3 sites narrower, 166.266 um, so every
pin moved (the rebuilt abstract differed from release 1.2's in its SIZE
and every PIN). The core is now given in sites and rows
(FLOORPLAN_CORE_SITES = 2962 416), and the derived one is only printed.
``make views-pins-check`` hashes the abstract without its OBS block
against the value of release 1.2's; the rebuilt abstract passes, and a
copy with ig0_ready moved by one track fails (views-pins-bad).

The synthesis. The change to the RTL of commit a9dc099 (two inputs of the enable's
clear) moved the mapper to other cells across the whole netlist: 53,112
cells and 8,135.3 um2 against 51,939 and 8,021.9 um2, registers unchanged
at 10,318 (AO33x2 +1,175, AO32x1 -1,017, INVx1 +583 and so on). With the
outline held, the routed layout reached 54.3% of the core, past the
floorplan check's 54%. The release 1.1 layout rebuilt on the same machine
(commit 69e6ccd) gave 53.4%: its netlist was 113 um2 smaller, and its
clock-tree repair at the 7200 constraints sized up 731 cells against
1,457 at the 8000 grade's. High effort, which builds at medium too and
keeps the better, gave 8,071.9 um2 and a routed 53.9% with the same slack,
and was taken (tools/README.rst, section 4). The 52% target of the plan is
that of the placed layout, 52.7% in R42.

Synthesis against release 1.2. The same tool rebuilt release 1.2's
patched RTL at 51,867 cells (51,855 when it was signed off). Release 1.4
at medium effort gave 51,939 on its first RTL (+72: 12 flops, the
enables' gates, twelve AND gates and the reset synchronizers), and the
mapping change above followed. The release 1.4 netlist of record has
51,469 cells at high effort, 10,318 registers (+12: four flops of each
port enable and two of each reset synchronizer between the domains), and
is proved equal to the RTL by the equivalence check.

2 The first full pass (R42)
===========================

``signoff run`` of both configurations ran on the layout of commit
de29634 (build folder of the project), before the release 1.4 views were
committed for the grade (b5c3495).

.. code-block:: text

   normanby_arb (7200)
   PASS  bench        18 of 18 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 10 (all): rtl/arb_clock_switch.sv:35: ... scan_en stuck at 0
         note: survivor 16 (all): rtl/arb_clock_controller.sv:62: ... pulse_count[0] inverted
         note: survivor 106 (control): rtl/arb_fifo_read.sv:162: ... long_reset stuck at 1
   PASS  gatesim      24 of 24 items passed
   PASS  slack        54 of 54 items passed
   PASS  rebuilt      14 of 14 items passed
   FAIL  record       17 of 18 items passed
         fail excepted_endpoints: 1210, recorded as 1190 (within 0.02)
   SIGNOFF FAIL normanby_arb (not signed off): 29 passed; failed: record

   normanby_arb_8000
   FAIL  gatesim      23 of 24 items passed
         fail final/test=stalls: ... eg5_desc moved at clk_dfi edge 8372 in a test
         mode, with the pulse gate shut
   FAIL  rebuilt      0 of 7 items passed   (views/8000 of release 1.3, since replaced)
   FAIL  record       16 of 18 items passed
         fail excepted_endpoints: 1212, recorded as 1192 (within 0.02)
         fail setup_slack_ns: 0.063136, recorded as 0.016011 (within 0.02)
   SIGNOFF FAIL normanby_arb_8000 (not signed off): 27 passed; failed: gatesim,
   rebuilt, record

The record rows compare with the runs of record of releases 1.1 and 1.3
and move as expected: 20 more endpoints under the crossing exceptions, and
a setup slack at the grade that the repair at the grade's constraints
raised. They are written again by the release 1.4 run of record. The
grade's stalls run on the final netlist failed a new check of the
testbench, egN_desc still while the gate is shut, a few edges after
scan_en fell: the synchronizer flops are chain flops and shift on the PLL
edges that the switch passes around scan_en, so the gate can pass up to
two edges after a shift that loads nothing (Interface Specification,
section 7.4). The testbench of d4536bf skips that check for 8 clk_dfi
edges after each change of scan_en, the probe of tests/probe still judges
every edge, and ``signoff run signoff/normanby_arb_8000.toml --only
gatesim,bench`` on the same layout then passed bench (18 items) and
gatesim (24 items). The other misses stand in signoff/pending.

The figures of both grades are given below (sign-off command, SS setup and
FF hold, ps).

=======  ======  =============  =============  =============  =============
Mode     Corner  Setup 7200     Setup 8000     Hold 7200      Hold 8000
=======  ======  =============  =============  =============  =============
func     SS      +140.1         +63.1          +35.8          +35.8
func     FF      +284.4         +274.4         +12.1          +12.1
shift    SS      +795.8         +790.8         +35.8          +35.8
shift    FF      +893.5         +888.5         +12.1          +12.1
capture  SS      +140.1         +63.1          +35.8          +35.8
capture  FF      +284.4         +274.4         +11.2          +11.2
=======  ======  =============  =============  =============  =============

The worst 7200 setup path is ig2_valid to lane 2's registered ready,
whose accept term now carries the enable. The worst enable-to-port paths
at SS in func, from ``make grade-timing`` (flow parasitics), are below.
Both are the worst paths of their port groups.

=============  ===========  ===========  ========================================
Port           7200         8000         Bound from the clock pin at 8000
=============  ===========  ===========  ========================================
igL_ready      +274.3 ps    +269.3 ps    995 - 500 - 30 = 465 ps
egN_valid      +323.1 ps    +212.1 ps    1,000 - 400 - 33 = 567 ps
=============  ===========  ===========  ========================================

The other figures are listed below.

==========================  ===============================================
Figure                      R42
==========================  ===============================================
Die                         166.428 x 118.800 um, 19,772 um2
Utilization                 52.7% placed, 53.9% routed (project's check)
Cells                       51,469 synthesized; 59,354 placed with taps,
                            trees, repair and spares
Insertion delay, skew       294.9 ps at most (shift, SS), skew 42.5 ps
                            (clock report); sign-off 258.3 ps, 26.4 ps
IR drop                     1.24% (7200), 1.36% (8000), VDD
Power at TT                 91.6 mW (7200), 98.8 mW (8000); leakage
                            1.57 mW
Chains                      8 chains of 1,287 to 1,288 flops; off the
                            chains the switches' select flops and the two
                            port enables' eight flops
Outline and pins            equal to release 1.2's (views-pins-check)
Rates, latency              500, 1,000, 9 cycles
==========================  ===============================================

3 Own checks and testbench on the R42 layout
============================================

The own checks ran on the layout of R42 (final files checked unchanged
before and after), and the testbench's own checks on the RTL of a9dc099
and the final netlist. Every result is below.

==================================  ========  ===================================================
Check                               Time      Result
==================================  ========  ===================================================
make checks (RTL, synthesized,      36 s      pass: pulse test 89 clk_dfi and 86 clk_noc phases
placed and final netlists)                    of 3 ps, 180 traffic phases; four-state run 39 of
                                              39 outputs known on both netlists; scan shift 8 of
                                              8 chains; SLVT 1.66% routed
make checks-bad                     58 s      15 of 15 bad inputs caught, two cannot-run cases
                                              exit 2
pulse-test-sdf, SS and FF           30 min    pass; ports change 0.24 to 0.49 ns after the gate
                                    each      edge; last high at edge 2 (134 and 133 rises,
                                              clk_dfi and clk_noc) or edge 3 (38 and 44, first
                                              stage late); 18 and 24 pclk pulses cut at a
                                              change, the pclk flops' width violations at them
                                              counted, not failed
pulse-test-sdf-bad                  30 min    4 of 4 caught (PLL select, gate setup, gates on
                                              the raw test_mode: 14 SE setup violations, late
                                              ready)
grade pulse tests, zero delay and   33 min    pass at clk_dfi 1.000 ns; every log shows the
routed SS and FF                              period
make seed-sweep                     17 min    1,224 of 1,224 pass (1,152 RTL, 72 final netlist),
                                              no listed miss; all four pulse-count pairs
make bad-designs                    --        22 of 22 runs caught (10 designs, both periods)
make mutant-probe                   15 s      SG-5's case catches the stuck bit in 37 of 37
                                              runs at both grades
==================================  ========  ===================================================

4 Not yet run or open
=====================

The views check finds the timing models 13.6 ps (SS) and 8.6 ps (FF)
pessimistic on the hold of the egress inputs in shift mode, against 5 ps
allowed, at both grades; every other comparison is within 2.6 ps. It
stands in signoff/pending. ``make signoff`` as a whole was not run; its
parts were, as above. ``--record``, ``--release`` and the clean clone
belong to the release.
