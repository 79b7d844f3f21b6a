.. ----------------------------------------------------------------------
.. r47-waiting-bound.rst: bench cases of the waiting-time bound
.. ----------------------------------------------------------------------

======================================================
R47: the waiting-time bound behind a captured batch
======================================================

R47 ran the starvation run of the testbench on the RTL of commit 3654092
(no RTL change) with three new cases that judge the bound of one request
among a stream, Block Specification section 6.5. Nothing of the layout
changed, and no sign-off was run.

1 Cause
=======

At 7200 with QUEUE_DEPTH 16, starve_limit 40, t_rtw 8, t_wtr_s 6, t_wtr_l
12 and t_sid 40, a write accepted nine cycles after an earlier lone write
left waited 351 cycles, against 236 by the row of section 6.5 as it stood.
While the first write waited, the reads in the queue starved, and the
starvation switch back to reads captured a batch of every read then
waiting. Section 6.1 holds the mode until that batch has issued, and each
of its reads leaves t_sid after the last. The row counted only the four
buffered requests.

The new row is starve_limit + 3 x max(t_rtw, t_wtr_s, t_wtr_l) +
(QUEUE_DEPTH + 4) x max(2, t_sid) + 24. The factor 3 counts a turnaround
into and out of an earlier request of the same direction that is still
buffered when the request is accepted, and one into the request.

2 Cases and results
===================

Each case watches both requests of a pair on one PC of every lane with
the row at the programmed values. The largest waits of the run at seed 1
(7200) and of 18 further runs (6 seeds, three clock pairs, three start
states) are listed below.

================================  ====================================  =========  ========  =========================
Case                              Registers                             Largest    New row   Row with one turnaround
================================  ====================================  =========  ========  =========================
Write behind a read batch         starve_limit 40, t_sid 40, second     358        900       236 (old row)
                                  write 2 to 40 cycles after the first
                                  left
Write while a write is buffered   starve_limit 6, turnarounds 63,       203        299       173
                                  t_sid 4, second write 3 to 79 cycles
                                  after the first was accepted
Read while a read is buffered     the same, wm_low 1, wm_high 5         204        299       173
================================  ====================================  =========  ========  =========================

The last column is the row with the captured batch but a single
turnaround, starve_limit + max(t_rtw, t_wtr_s, t_wtr_l) + (QUEUE_DEPTH +
4) x max(2, t_sid) + 24. The second and third cases exceed it by 30 cycles,
so the three turnarounds are needed.

With the old row in the bound, the run failed with five deadline errors,
the first of them:

::

    ERROR at 14078.970 ns, clk_dfi cycle 12673: write behind a read batch
    still waiting at its bound, cycle 12672: lane 0 seq 3540 PC 1 write ...

The starvation run grows from 15.3 to 19.8 us of simulated time. The
twelve runs of the sign-off's bench list passed at 7200 in 29.3 s.

3 Sign-off's bench checks
=========================

The bench, netlist simulation, coverage and mutant checks of the sign-off
ran with the new testbench on the build of the R46 layout (``--only``, so
SIGNOFF PARTIAL), at 7200 and then the bench and netlist checks at 8000.
The starvation run gave the same worst waits on the RTL and on the
synthesized and final netlists (358, 202 and 203 at 7200; 358, 203 and
204 at 8000). Coverage and mutants equal R46's.

::

    7200  PASS  bench        18 of 18 items passed, 1358 s
          PASS  coverage     3 of 3 items passed, 1438 s
          PASS  mutants      2 of 2 items passed, 1656 s
          PASS  gatesim      24 of 24 items passed, 2359 s
          mutants 28 of 30 and 19 of 20, lines 99.7%, branches 97.8%
    8000  PASS  bench        18 of 18 items passed, 1038 s
          PASS  gatesim      24 of 24 items passed, 1184 s

4 Not checked
=============

- The testbench takes the depth as a constant of 16, the default of the
  instance. No run was made at QUEUE_DEPTH 32.
- The row's refresh condition (the request's bank not blocked) rests on
  ref_interval 1023 and is not checked by the cases.
- The row is loose for these cases (40% and 68% of it), so they do not
  show how tight it is. The second case steps its gap by 5 cycles. A
  sweep in single cycles, not kept, found the same worst point.
