.. ----------------------------------------------------------------------
.. r46-release-14-layout.rst: the layout of the t_rfcpb mend, signed off
.. ----------------------------------------------------------------------

==============================================================
R46: the release 1.4 layout of the t_rfcpb mend, both grades
==============================================================

R46 is the layout of commit 3654092, which registers t_rfcpb with the
refresh's transfer, built from the scripts of the main line with no ECO
and no metal-only change. It was synthesized, laid out and signed off at
both grades with every own check. The layout took 6 min 42 s at eight
threads (synthesis was already current). The views of this layout are
commit b160d85; the record and documents that follow are on the commits
after it.

1 What changed since R45
========================

- RTL (3654092): a refresh's t_rfcpb is taken into a register at its
  transfer and used for the bank's block and its release. A refresh that
  transferred in the first cycle of a clk_dfi reset was timed with the
  default t_rfcpb before, because the register copy takes its defaults on
  that edge (a read 149 cycles after its bank's refresh with t_rfcpb 400,
  resets run of 5715f08). The mend adds 80 flops: 51,298 cells and 10,414
  registers after synthesis, 10,398 flops on the chains.
- Bad case of the scan shift check (191c513): synthesis now maps the
  blocked-set flop that the case cuts without a synchronous reset, so the
  cell name lost the suffix that the case's pattern named, the edit changed
  nothing and the case stopped, which failed continuous integration on
  10a58aa. The pattern takes any suffix now.
- The routed pulse tests' time limit is two hours (scripts/checks.mk).
  They took 70 to 80 minutes here beside a sign-off and were cut off at one
  hour on R45.

2 Sign-off
==========

Both configurations ran on the build of b160d85, 7200 and then 8000, one
after the other, in 57 and 44 minutes, beside the routed pulse tests and
the seed sweep.

.. code-block:: text

   FAIL  goals        3 of 4 items passed
           fail bench_pc_rate_permille: 499 (at least 500) [open: ...]
   PASS  record       18 of 18 items passed
   SIGNOFF OPEN normanby_arb (not signed off): 29 passed; open: goals;
   not applicable: frozen, antenna, levels, faults

   FAIL  goals        2 of 4 items passed
           fail bench_pc_rate_permille: 496 (at least 500) [open: ...]
           fail bench_lane_rate_permille: 993 (at least 1000) [open: ...]
   PASS  record       18 of 18 items passed
   SIGNOFF OPEN normanby_arb_8000 (not signed off): 29 passed; open:
   goals; not applicable: frozen, antenna, levels, faults

Every check but the rate goals passes at both grades, and the record
check passes against R45's figures in runs/signoff.csv, which therefore
stays as it is. The rate goals are the misses listed in signoff/pending.

===============================  =====================  =====================
Figure                           R46, 7200 / 8000       R45, 7200 / 8000
===============================  =====================  =====================
Setup SS, func                   +133.6 / +64.8 ps      +116.4 / +63.6 ps
Setup TT, func                   +234.1 / +206.1 ps     +244.4 / +201.1 ps
Setup FF, func                   +284.4 / +271.6 ps     +288.5 / +265.8 ps
Setup shift SS                   +772.4 / +767.4 ps     +716.6 / +711.6 ps
Hold FF, every mode              +9.7 ps (capture)      +10.8 ps
Insertion, skew (own report,     287.2 ps, 40.4 ps      290.3 ps, 35.2 ps
shift SS)
IR drop VDD                      1.24% / 1.36%          1.24% / 1.36%
Power at TT (workload)           92.7 / 100.2 mW        92.5 / 100.1 mW
Leakage SS / TT                  1.84 / 1.58 mW         1.80 / 1.58 mW
Synthesized cells, registers     51,298, 10,414         51,206, 10,334
Placed cells (sign-off)          58,705                 58,415
Utilization, placed / routed     52.3% / 53.3%          52.2% / 53.1%
SLVT share, routed               3.86% (2,227 of        2.43%
                                 57,683 logic cells)
Decap                            27,942 cells, 60.0 pF  28,492 cells, 60.0 pF
Global route overflow            1 track (last pass)    1 track (last pass)
DRC, router violations           0, 0                   0, 0
Mutants                          28 of 30, 19 of 20     28 of 30, 18 of 20
Coverage lines, branches         99.7%, 97.8%           99.7%, 97.8%
Rates pc / lane, 7200            499 / 1,000            499 / 1,000
Rates pc / lane, 8000            496 / 993              496 / 993
===============================  =====================  =====================

Mutant survivors: 10 and 16 (the clk_noc switch and pulse count, inside a
test mode) and 107 (long_reset stuck at 1), as before. Mutant 102, which
survived on R45, is caught by the resets run's phase of 5715f08.

3 Own checks
============

===================================  ==========================================
Check                                Result on R46
===================================  ==========================================
Floorplan and scan (final DEF)       pass, 0 items failed; chains of 1,299 and
                                     1,300 flops, each test_mode second stage
                                     behind its first stage
Netlist checks on the final netlist  pass: zero-delay pulse test (RTL,
                                     synthesized, final), x-propagation 39 of
                                     39, scan shift 8 of 8, scan capture,
                                     SLVT share, utilization
Bad cases of the netlist checks      every bad input caught (make checks-bad,
                                     on the placed netlist)
Routed pulse test, 7200, SS and FF   pass; egress ports change 0.333 to 0.380
                                     ns (SS) and 0.165 to 0.191 ns (FF) after
                                     the gate; 76 and 70 minutes
Routed pulse test, 8000, SS and FF   pass, 1,463 checks each
Bad inputs of the routed pulse test  4 of 4 caught, gate_raw after its
                                     netlist edit was mended (below)
Zero-delay pulse tests and scan      pass at clk_dfi 1.000 ns; period check
capture at the grade                 and its bad case pass
Grade timing tables                  0 classes miss at the 8000 grade; the bad
                                     copy is caught
Views check, 7200 and 8000           pass: models within 3.0 ps of the flat
                                     layout; rebuilt grade views equal
                                     views/8000
Views pins check                     outline and pins equal release 1.2
Seed sweep (make seed-sweep)         1,224 of 1,224 pass (1,152 RTL, 72 final
                                     netlist), 62 min at 4 jobs; bad input
                                     caught
Bad designs, grade writes            22 of 22 caught; skipped grade writes
                                     caught
Clock report                         12 trees, 0 failures
===================================  ==========================================

The bad inputs of the routed pulse test (pulse-test-sdf-bad) ran after
the sign-offs. Three were caught at once: the slow PLL select (a
dfi_switch high phase of 0.392 ns), the gate's enable setup (10 setup
violations at the clk_dfi pulse gate) and the slow ig0_ready driver. The
fourth, gate_raw, stopped before its simulation: its netlist edit moved
the inverter that read each test_mode second stage's QN, and in this
layout timing repair had put a buffer there (clk_dfi) and a pair of
inverters that also feed a lockup latch (clk_noc), so it found one
inverter, not two, and exited 1. The edit now follows buffer and inverter
copies of the QN net, moves the logic inputs that read it onto test_mode
and keeps the scan path's nets (tests/cases/eco_pulse_bad); on R46 it
moves the two NAND inputs of the gates' test enables, and the case is
caught (10 setup or hold violations at the pulse gates' clock gates).

4 Not run on R46
================

The release bars (``--release``) and a rebuild from a clean clone were
not run: release 1.4 is not released while its rate goals miss.
