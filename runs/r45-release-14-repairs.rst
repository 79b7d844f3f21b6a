.. ----------------------------------------------------------------------
.. r45-release-14-repairs.rst: release 1.4 repairs in one layout
.. ----------------------------------------------------------------------

==============================================
R45: release 1.4 repairs in one layout
==============================================

R45 is one new layout with three repairs: a clk_dfi reset alone keeps the
record of what was sent to the memory (RTL), rst_dfi_n is bounded to one
clk_noc period (constraints), and the workload run measures the rates with
forced refreshes (testbench). The layout was built from the scripts of the
main line; no ECO and no metal-only change was needed, so none is kept.
It ran on commit 8dd0b7d.

1 A clk_dfi reset alone forgot the record
=========================================

At a clk_dfi reset the egress spacing timers took their saturated value
and the refresh unit cleared its blocked set, release queue and due
counts. The register copy reloads in a few pclk cycles, so the first picks
after the reset saw neither the transfers before it nor the running
refreshes. The testbench's new directed case (resets run) showed it on the
RTL of a9dc099:

.. code-block:: text

   record across a clk_dfi reset: read to bank 53 left 34 cycles after the
   write to its bank group, t_wtr_l 63
   (and 47 to 49 cycles after the refresh of its bank, t_rfcpb 1000)

The mend (aceb559) clears the spacing timers, due counts, interval,
blocked set and release queue only when the clk_dfi reset and the clk_dfi
copy of the clk_noc reset are high together, as at power-up. A due count
now decrements at its refresh's transfer, and from the second edge of a
reset every release-queue entry that has not started is cancelled and
releases its bank. The first version cancelled from the first edge, and
the count assertion fired in the resets run, because the port can still
transfer a refresh in the first cycle of the reset; the cancel now waits
one edge and spares the entry that such a transfer starts.

=========================================  ===============  ===============
Case (7200, 8000, QUEUE_DEPTH 32)          RTL of a9dc099   RTL of aceb559
=========================================  ===============  ===============
Read after the write to its bank group,    35 to 37         63
t_wtr_l 63
Read after the refresh of its bank,        47 to 49         1,004
t_rfcpb 1000
Forced refreshes in 900 cycles after a     0                66 to 68
lone reset, at least 51
=========================================  ===============  ===============

2 A layout of this RTL failed the pulse test
============================================

The first layout with the new RTL failed the zero-delay pulse test on the
final netlist three times: "clk_dfi pulsed while its switch moved to
scan_clk", at shifts that follow a capture. A trial layout of the same RTL
with the old constraints passed. After scan_en rises the switched clock
carries one or two PLL edges before the switch drops the PLL clock, and
every flop on that tree shifts there. The stitch by location had put
pulse_count[1] ahead of the clk_dfi test_mode synchronizer's second stage,
so that stage shifted in a one, cleared test_mode_synced and opened the
pulse gate's test enable for one PLL pulse. In the layouts before, the
second stage followed its first stage by chance, where its scan input is
the net of its D input.

.. code-block:: text

   ERROR: tests/pulse/pulse_tb.sv:404: 24835.271 ns: clk_dfi pulsed while
   its switch moved to scan_clk
   (the waveform: stage 2 QN falls at the first PLL edge after scan_en,
   the gate's SE rises, GCLK passes the next PLL edge)

The stitch now puts each second stage directly behind its first stage, and
the floorplan and scan check fails on a second stage whose scan input is
not its D net (7a982c7). The check failed on that layout and passes on
R45; the placed layout with the scan input taken off is its bad case.

3 Rates with forced refreshes
=============================

The workload run starts the read stream from empty queues with the due
counts one below postpone_limit, so that every refresh is forced on its
bank's own turn, and takes the fewest transfers of three 4,000-cycle
windows. The block misses both targets there by a few slots:

=============  ==================  ====================  =================
Clock pair     pc_rate_permille    lane_rate_permille    Seeds
=============  ==================  ====================  =================
1.111/1.000    495 to 499          993 to 1,000          12
1.000/0.995    496 to 499          993 to 1,000          6
1.000/1.000    498 to 499          1,000                 6
=============  ==================  ====================  =================

A full-rate stream keeps one stack ID on a PC because of t_sid and so uses
16 banks, and a forced refresh of one of them holds its reads for t_rfcpb.
When every valid entry of a queue waits on a refreshing bank, the port
loses a slot, and a full queue stops its lane. Neither the port nor the
lane has a surplus to make the slot up. Traces over 56,000 cycles showed
2.7 banks blocked per PC on average (4 at most), up to 12 to 14 of 16
entries held at once, and 8 to 22 idle egress cycles per PC, nearly all
with only held entries at the pick. A trial that let a refresh that is not
forced issue only into an empty queue lost fewer slots (8.5 against 12.7
per lane over 300,000 cycles at 7200, 14.4 against 32.2 at 8000) but still
missed 500 in some windows, and it would change the refresh rule of Block
Specification section 6.4, so it was not taken. A scratch model of the
queue with ideally paced refreshes, not kept in the project, lost slots
too. The misses stand in signoff/pending.

4 Sign-off
==========

Both configurations ran on the build of 8dd0b7d, 7200 first and then 8000
with ``--record``, one after the other, in 41 and 45 minutes on a machine
that also ran the routed pulse tests and testbench work.

.. code-block:: text

   FAIL  goals        3 of 4 items passed
           fail bench_pc_rate_permille: 499 (at least 500)
   FAIL  record       17 of 18 items passed
           fail setup_slack_ns: 0.1164, recorded as 0.14013 (within 0.0222)
   SIGNOFF FAIL normanby_arb (not signed off): 28 passed; failed: goals,
   record; not applicable: frozen, antenna, levels, faults

   FAIL  goals        2 of 4 items passed
           fail bench_pc_rate_permille: 496 (at least 500)
           fail bench_lane_rate_permille: 993 (at least 1000)
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL normanby_arb_8000 (not signed off): 28 passed; failed:
   goals; not applicable: frozen, antenna, levels, faults, record

The record failed at 7200 because the layout is new: runs/signoff.csv
takes R45's figures, the whole 8000 row by ``--record`` and the 7200 slack
figures by ``--record --only slack``. The rate goals are misses and stand
in signoff/pending, with which the sign-off ends SIGNOFF OPEN.

===============================  =====================  =====================
Figure                           R45, 7200 / 8000       R43, 7200 / 8000
===============================  =====================  =====================
Setup SS, func                   +116.4 / +63.6 ps      +140.1 / +63.1 ps
Setup TT, func                   +244.4 / +201.1 ps     +236.8 / +207.1 ps
Setup FF, func                   +288.5 / +265.8 ps     +284.4 / +274.4 ps
Setup shift SS                   +716.6 / +711.6 ps     +795.8 / +790.8 ps
Hold FF, every mode              +10.8 ps               +11.2 ps
Insertion, skew, shift SS        290.3 ps, 35.2 ps      294.9 ps, 42.5 ps
IR drop VDD                      1.24% / 1.36%          1.24% / 1.36%
Power at TT (workload)           92.5 / 100.1 mW        91.6 / 98.8 mW
Leakage SS / TT                  1.80 / 1.58 mW         1.77 / 1.57 mW
Synthesized cells, registers     51,206, 10,334         51,469, 10,318
Routed utilization, SLVT         53.1%, 2.43%           53.9%, 1.66%
Decap                            28,492 cells, 60.0 pF  28,078 cells, 60.00 pF
Global route overflow            1 track (last pass)    --
Mutants                          28 of 30, 18 of 20     28 of 30, 19 of 20
Coverage lines, branches         99.7%, 97.8%           99.7%, 97.8%
Rates pc / lane, 7200            499 / 1,000            500 / 1,000
Rates pc / lane, 8000            496 / 993              500 / 1,000
===============================  =====================  =====================

R43's rates come from the earlier workload run, which filled the queues
behind stalled ports and measured before refreshes were forced.

Mutant survivors: 10 and 16 (the clk_noc switch and pulse count, inside a
test mode, as before), 107 (long_reset stuck at 1, as before), and 102, new:
the cancel of the release queue spares the entry that a transfer starts in
the first cycle of a reset, and with that condition inverted no run
failed. A later phase of the resets run (5715f08) catches it, and found
that such a refresh was timed with the default t_rfcpb; the mend
(3654092) has not been laid out.

5 Own checks
============

===============================  ==============================================
Check                            Result on R45
===============================  ==============================================
Floorplan and scan               pass, with the new synchronizer item
Netlist checks, pulse test       pass (RTL, synthesized and final netlists)
Views check, 7200 and 8000       pass: models within 4.1 ps of the flat layout;
                                 the shift egress input hold that missed by
                                 13.6 ps (SS) and 8.6 ps (FF) on R42 and R43
                                 reads +49.7/+48.6 ps and +19.5/+16.7 ps
Seed sweep (3 seeds, 12 runs,    108 of 108 pass
three clock pairs)
Planted faults (tests/bench)     22 caught, noc_switch_never_scan a listed miss,
                                 as before (run on the testbench's own copy)
===============================  ==============================================

Not run on R45: the routed pulse tests at SS and FF, the grade timing
tables (enable-to-port paths), the full seed sweep with netlists, the
release bars and a clean clone.
