.. ----------------------------------------------------------------------
.. r26-seed-sweep.rst: seed sweeps of the testbench, R26 to R28
.. ----------------------------------------------------------------------

===============================================
R26 to R28: seed sweeps and the corrected bench
===============================================

1 Sweep of the release 1.2 testbench as it stood (R26)
=======================================================

`make seed-sweep` ran on the tree of 6cd1f8a, whose testbench, patch and
RTL equal those of 10ff3b8. Each entry of the sign-off's bench list ran
over 32 seeds at three clock pairs, on the RTL of releases 1.1 and 1.2
from zero, all-ones and random starts, and 12 seeds of the stalls and
random runs ran on both final netlists: 2,448 runs. That bench has no
clk_noc plusarg, so the 810 runs asked for clk_noc at 0.995 ns ran at
1.000 ns, which the sweep's clock probe flagged. The per-seed table is
runs/r26-seed-sweep.tsv (written by `scripts/seed_sweep.py table`).

The failed runs are counted below by configuration and clock pair
(clk_dfi/clk_noc in ns).

===================  ==========  ===========  ===========  ==========================
Configuration        Test        1.111/1.000  1.000/1.000  1.000/0.995 (ran at 1.000)
===================  ==========  ===========  ===========  ==========================
release 1.1 RTL      stalls      1 of 32      7 of 32      7 of 32
release 1.1 netlist  stalls      0 of 12      2 of 12      2 of 12
release 1.2 RTL      stalls      15 of 32     18 of 32     18 of 32
release 1.2 netlist  stalls      6 of 12      5 of 12      5 of 12
both RTL             resets      1 of 64      1 of 64      3 of 64
both RTL             random      1 of 96      0 of 96      0 of 96
===================  ==========  ===========  ===========  ==========================

The first failure lines were of three kinds:

.. code-block:: text

   48  1 requests still outstanding 3000 cycles after the traffic stopped
   38  not every egress port offered a descriptor when shift mode began
   12  arb_ram_32x46.sv:32: Assertion failed in ...u_queue_ram.g_collision_check.read_write_collision

The first is F1 (TB-6), in release 1.2 only. The second is F2 (TB-7),
which hits release 1.1 as well, from random and all-ones starts only. The
third fires 0.4 to 2.8 ns into a run from a
random start, before the first reset has acted, and is listed below (section
3). The sign-off's own runs start from zero at 1.111 ns with seed 1, which
passes, so the bench results of releases 1.0 to 1.2 rested on that seed.

2 Probes during the correction
==============================

Seed probes of single tests, 100 to 300 seeds at each clock pair on the
dev copy of the corrected bench, found five more faults of the bench, each
read to its cause and corrected in 223fd54 (Normanby-ARB Design Review,
section 6, TB-8 to TB-12).

==========  ======================================  ============================  =====
Test        First failure                           Seeds failing                 Row
==========  ======================================  ============================  =====
workload    pc_rate_permille 497 to 499             1 of 200 at 1.111/1.000, 2    TB-8
                                                    of 200 at each 1.000 pair
starvation  stack ID 1 read one place late          1 of 300 at 1.111/1.000, 4    TB-9
                                                    of 300 at 1.000/0.995
latency     latency 135 cycles                      1 of 32 at 1.000/1.000        TB-10
refresh     no request within 24 cycles of a        1 of 32 at 1.000/0.995        TB-11
            release
starvation  rate 180 against 181 after a stall      1 of 300 at 1.000/0.995       TB-12
==========  ======================================  ============================  =====

The workload case is the most telling. Each lane feeds its two PCs at
exactly their egress rate, so a PC's queue only grows when a read to a
bank under refresh costs it a slot. A window that started at cycle 913
caught PC 3 with one read blocked by the refresh of bank 15 (t_rfcpb 160)
and the next one still in the pipeline, and counted 998 transfers in 2,000
cycles. With the queues filled first, 300 seeds at each pair measured 500.

3 Sweep of the corrected testbench (R27)
========================================

`make seed-sweep` ran on commit 1e57707 in 22 min 46 s on 6 jobs, beside
the sign-off of R30 (an earlier run on b2cbff2's bench took 9 min 40 s on
13 jobs alone, with the same result). All 2,448 runs passed, except 12 runs from random starts that
failed on the queue RAM's collision assertion. The per-seed table is
runs/r27-seed-sweep.tsv.

.. code-block:: text

   configuration  kind     runs  pass  fail
   release_1.1    netlist  72    72    0
   release_1.1    rtl      1152  1146  6
   release_1.2    netlist  72    72    0
   release_1.2    rtl      1152  1146  6
   Listed miss of tb/sweep_misses line 8: 12 runs.
   seed sweep: PASS

The assertion (arb_ram_32x46, read_write_collision) has no reset
condition, and from a random start the queue's flops can read and write
one word at the first clk_dfi edges, before the synchronous reset has
acted. The design is not at fault, and the RTL is frozen, so the
assertion's reset condition is a change of its own. It stands in
tb/sweep_misses with its reason, and a failure of any other kind fails the
sweep.

Every pair of capture pulse counts was reached in the stalls runs of
release 1.2, as counted below by the first capture.

=========  =====  =====  =====  =====
Stalls     1,1    1,2    2,1    2,2
=========  =====  =====  =====  =====
RTL        40     6      6      44
netlist    15     3      1      17
=========  =====  =====  =====  =====

A zero start gives one pulse on each clock on the RTL and two on the
netlist, whose QN flops store the complement, and an all-ones start the
reverse. The mixed pairs come from random starts only.

4 Planted faults (R28)
======================

`make bad-designs` and `make grade-writes-bad` ran on commit 80ddf1f's
inputs. Each planted fault failed its runs at both grades, and release
1.2 passed the same runs.

===================  =========  ==================================================================
Fault                Run        First failure
===================  =========  ==================================================================
leaking_gate         stalls     lane 1 took a descriptor at clk_noc edge 4185 in capture mode,
                                outside the trigger's edges 4181 to 4183
leaking_gate_dfi     stalls     clk_dfi edge 3715 moved the egress outputs in capture mode,
                                outside the trigger's edges 3711 to 3713
leaking_gate_reopen  stalls     lane 2 took its descriptor on clk_noc edge 2 after test_mode fell,
                                not the third or fourth
stuck_blocked        refresh,   request starved for 4000 cycles of full egress service; 48
                     stalls     requests still outstanding 3000 cycles after the traffic stopped
double_take          stalls     PC 4 data transfer ... already left at cycle 4605
skipped grade        workload   PC 3 t_rfcpb: data transfer to bank 3 153 cycles after its
registers                       refresh, t_rfcpb 160
===================  =========  ==================================================================

The committed bench of 10ff3b8 had missed leaking_gate_reopen and
double_take at 1.111 ns, and failed the stalls run at 1.000 ns on release
1.2 itself, so it judged nothing there.
