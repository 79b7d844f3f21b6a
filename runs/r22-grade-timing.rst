.. ----------------------------------------------------------------------
.. r22-grade-timing.rst: the release 1.2 layout timed at the 8000 grade
.. ----------------------------------------------------------------------

====================================================
R22: the release 1.2 layout timed at the 8000 grade
====================================================

Run R22 timed the release 1.2 final layout, as make rebuilds it (6_final.def
4289d27c, bit for bit that of R20), at the 8000 grade's periods before
anything else was changed: clk_dfi at 1.000 ns and clk_noc at 0.995 ns in
func and capture, with the 7200 grade's derates and uncertainty. It ran on
the working tree of commit d787842 before the added bound of section 2,
then again with it, and ended with a first whole sign-off at the grade. Its
parts are listed below.

====  ==================================================================  ======================
Part  What ran                                                            Result
====  ==================================================================  ======================
a     the sign-off's timing alone, constraints with periods and bounds    FAIL, setup in func
b     make grade-timing, both grades, every mode at SS, TT and FF         one class misses
c     both again with the bound of section 2 added                        PASS
d     the whole sign-off at the grade, first attempt                      section 4
====  ==================================================================  ======================

1 First timing
==============

The sign-off's timing (part a) met in every group but pclk in func, where
one endpoint missed at every corner:

.. code-block:: text

   fail setup/func/SS: -0.1888 ns (at least 0), scan_lockup_7_1/Q to
        u_reset_sync_apb.u_sync.sync_stage1$_DFF_P_/SI; 1 of 21287 endpoints miss
   fail setup/func/TT: -0.13483 ns ...   fail setup/func/FF: -0.10766 ns ...

The worst setup slack of each group in the sign-off's reports is listed
below, in ps. Hold was +12.43 ps at FF in every mode, as at 7200.

=======  ======  =======  =======  ======  ========  ==============
Mode     Corner  clk_dfi  clk_noc  pclk    scan_clk  max-delay paths
=======  ======  =======  =======  ======  ========  ==============
func     SS      +16.0    +137.9   -188.8  +9748.6   +443.1
func     TT      +171.3   +232.7   -134.8  +9820.2   +626.1
func     FF      +252.3   +279.4   -107.7  +9863.3   +730.4
capture  SS      +16.0    +137.9   --      +4470.9   +443.1
capture  TT      +171.3   +232.7   --      +4811.8   +626.1
capture  FF      +252.3   +279.4   --      +4916.9   +730.4
=======  ======  =======  =======  ======  ========  ==============

clk_dfi at SS is +127.0 - 111 = +16.0 ps, as the plan predicted, on the
same path as at 7200 (g_pc[2] bank_q[30] to burst_full_q).

2 Cause of the miss and the fix
===============================

A scan chain passes from the clk_noc tree to the pclk tree through the
lockup latch scan_lockup_7_1 (low-transparent, so launched on the falling
clk_noc edge) into the scan input of the pclk reset synchronizer's first
stage. In func the 7200 constraints time that path as synchronous, since
no bound names clk_noc and pclk. At 1.000 ns against 10 ns the falling
clk_noc edge nearest before a pclk edge is 500 ps away, and the path met by
+308.9 ps at SS. At 0.995 ns the timer finds a falling clk_noc edge at
99.9975 ns, 2.5 ps before the pclk edge at 100.0 ns:

.. code-block:: text

   99.9975   99.9975   clock clk_noc (fall edge)
  100.2496   data arrival time      (latch 170 ps down the tree, 80 ps to SI)
  100.0608   data required time     (pclk edge, 33 ps uncertainty, 25 ps setup)
   -0.1888   slack (VIOLATED)

The two clocks are asynchronous, and the scan input is used only in
shift. The constraint was therefore wrong for any pair of periods that are
not multiples, and right at 7200 only by the harmonic of 1.000 and 10 ns.
The grade's func constraints bound clk_noc to pclk like the other
crossings, 995 ps with no hold check (scripts/grade_sdc.py, ADDITIONS).
The 7200 constraints stay as they are, because the path meets there and
changing them would change the inputs of the release 1.1 layout. With the
bound the path has +889.9 ps at SS in the project's own timing.

3 Path classes
==============

The project's timing (parts b and c, scripts/grade_timing.tcl) reads the
release 1.2 DEF and the flow's SPEF with one corner loaded. Its clk_dfi
figure at SS is +6.4 ps against the sign-off's +16.0, because the sign-off
extracts the parasitics afresh; it is used for the change between the
grades, which is the same in both. The classes that the plan names are
listed below, setup at SS in func unless stated, in ps.

=========================================  =======  =======  ======  =============================================
Class                                      7200     8000     Change  Worst path at 8000, start unit > end unit
=========================================  =======  =======  ======  =============================================
clk_dfi, full cycle                        +117.4   +6.4     -111.0  g_pc[*].u_pc.u_queue > g_pc[*].u_pc.u_direction
clk_noc, full cycle (ig0_valid)            +143.8   +138.8   -5.0    port > g_lane[*].u_lane.u_write
egN_ready input                            +126.0   +15.0    -111.0  port > g_pc[*].u_pc.u_egress
egN outputs                                +393.6   +282.6   -111.0  g_pc[*].u_pc.u_egress > port
igL_ready output                           +293.9   +288.9   -5.0    g_lane[*].u_lane.u_write > port
clk_dfi pulse gate, ENA / SE               +488.7   +377.7   -111.0  u_clock_controller_dfi > u_pulse_gate
                                           +495.9   +384.9   -111.0  spare_dfi_02 > u_pulse_gate
clk_noc pulse gate, ENA / SE               +404.0   +399.0   -5.0    u_trigger_sync > u_pulse_gate
                                           +512.9   +507.9   -5.0    spare_noc_02 > u_pulse_gate
test_mode synchronizers, stage 2, dfi/noc  +953.5   +842.5   -111.0  spare_dfi_01 > spare_dfi_02
                                           +844.3   +839.3   -5.0    spare_noc_01 > spare_noc_02
clk_noc to clk_dfi, bound                  +773.3   +768.3   -5.0    u_write > u_sync_write_gray
pclk to clk_dfi, bound                     +624.0   +513.0   -111.0  u_reset_sync_apb > u_regs.u_to_dfi_sync
clk_noc to pclk (section 2)                +308.9   +889.9   +581.0  scan_lockup_* > u_reset_sync_apb.u_sync
lockup latch data                          +236.2   +233.7   -2.5    u_clock_controller_noc > scan_lockup_*
falling-edge capture, clk_dfi switch       +928.9   +817.9   -111.0  u_switch.u_pll_sync > u_switch.u_pll_select
capture mode, clk_dfi and clk_noc          +117.4   +6.4     -111.0  as in func
                                           +143.8   +138.8   -5.0
hold, every mode, FF (worst clk_dfi)       +13.2    +13.2    0.0     g_pc[*].u_pc.u_egress > g_pc[*].u_pc.u_egress
=========================================  =======  =======  ======  =============================================

At 7200 the worst path of every class runs between the same start and end
units as at the grade, in 504 of the 507 class, mode and corner rows that
have a path at both. The three others are the falling-edge launches of
clk_noc in func, whose worst path at 7200 was the lockup passage to the
pclk synchronizer and at the grade, with that bounded, the lockup passage
to the clk_noc controller.

Every class moved by the period change of its clock, or of the clock whose
period its bound is, with the exceptions below, each read in its report:

- clk_noc to pclk, section 2.
- The lockup latches take their data half a clk_noc cycle before the
  falling edge, so they lose 2.5 ps.
- The half-cycle classes (launched or captured on a falling edge) are the
  switch's select synchronizers and the lockup latches. Each moves by its
  own clock's change.
- In shift the trees run on scan_clk, and only the switches' PLL-side
  synchronizers and the test_trigger bound follow the PLL clocks.
- The two at-speed pulses of capture are one PLL period apart, so the
  capture mode paths inside each PLL domain are the func paths, with the
  same change.

Hold did not move in any class, mode or corner. The summary of all 288
rows is written by ``make grade-timing`` to build/grade/timing/summary.txt.

4 First whole sign-off at the grade
===================================

With the bound added, the whole sign-off at the grade passed every check
of timing, layout, decks, crossings, equivalence and power, and failed in
two ways:

- frozen: ``error run: frozen.start is the final layout itself``. The
  sign-off refuses a frozen table whose start is the layout that it
  judges; a copy of the same DEF under another name was refused the same
  way, and the release 1.2 database itself cannot be read by the sign-off
  (schema 0.139 against 0.129). The table now starts from release 1.1, and
  make checks the release 1.2 checksums (grade-identity).
- bench run test=stalls, and with it coverage, mutants and the netlist
  runs of that test: ``1 requests still outstanding 3000 cycles after the
  traffic stopped: lane 1 seq 1402 PC 2 read ... bank 3``.

The stalls failure was traced with probes bound into a copy of the bench
build. The descriptor was offered on lane 1 during the release 1.2
capture with a trigger, after lane 0 had taken its word on the one
clk_noc pulse. The capture window closed at a clk_dfi edge (4035.415 ns),
and at the next clk_noc sample (4035.617 ns) the bench's lane monitor,
no longer in its capture branch, saw the offer still driven with
igL_ready high and counted it as taken. test_mode was still high until
4045.160 ns, the lane's tree had no edge, and the design took nothing.
The descriptor was never offered again, so it stayed outstanding, and the
requests behind it left "before" it.

.. code-block:: text

   4035.415 lane1 valid=1 ready=1 desc=2cb2f505f8c0 capturing=0 held=1 acc_now=0
   4035.617 lane1 valid=1 ready=1 desc=2cb2f505f8c0 capturing=0 held=1 acc_now=1
   4036.167 lane1 valid=0 ready=1 desc=3fa7465e45a5 capturing=0 held=1 acc_now=0
   4045.160 trig=0 tm=0

Whether it happens depends on where the clk_dfi edge that ends the window
falls against the clk_noc edges. At 1.000 ns the bench's two clocks keep
one phase, and seed 1 always fails. The same bench binary was run with
other periods and seeds of the stalls test (no file of the project
changed), with the results below.

==========================  ==================================================
Run                         Result
==========================  ==================================================
seed 1, clk_dfi 1.111 ns    pass (the release 1.2 sign-off's run)
seed 1, 0.990 to 1.002 ns   fail
seed 1, 1.005 to 1.100 ns   pass
seeds 1 to 24, 1.111 ns     11 pass, 13 fail
seeds 1 to 24, 1.000 ns     13 pass, 11 fail
==========================  ==================================================

Of the 24 failures, 18 have the signature above. The other 6 (seeds 6
and 20 to 23 at 1.111 ns, seed 7 at 1.000 ns) stop earlier, in the shift
mode episode: ``not every egress port offered a descriptor when shift mode
began``. A probe of seed 6 at 1.111 ns shows ports 3 and 6 without an
offer, and the queues of PC 3 and PC 6 each holding their two requests
with the entry's blocked bit set, from 3850 ns (before test_mode rose)
to the check at 3901.9 ns. The episode sends its requests, waits until
the lanes are idle and then 30 clk_dfi cycles, and expects every port to
offer. A request to a bank that a refresh blocks is held for up to
t_rfcpb after the refresh's transfer (144 cycles), as the Block
Specification, section 7 requires, so the design held them correctly and
the episode's wait is too short for that case. The bench and its release 1.2 patch are locked,
so the grade's failing runs stand in tb/pending with this cause, and the
7200 runs keep their seed 1, which passes.

5 Own checks at the grade
=========================

``make grade-checks`` ran in the project folder on the same layout after
the bound was added (CHECK_CPUS=4,5, 15 min), and passed. Its parts and
their key lines are listed below.

=================================  =====================================================
Check                              Result at clk_dfi 1.000 ns
=================================  =====================================================
identity with release 1.2          DEF, netlist, SPEF and GDS OK against R20; a DEF with
                                   one net renamed FAILED
constraints from the 7200 source   22 comment, 2 period, 15 bound, 2 added bound and 9
                                   source lines changed: PASS; two bad cases caught
timing by path class               every class meets at the 8000 grade: PASS; a table
                                   with clk_dfi setup at -4 ps caught
pulse test, zero delay             RTL, synthesized and routed netlists: pass, 795
                                   checks each
pulse test, routed SS and FF       pass, 758 checks each; 86 phases of each gate in 3 ps
                                   steps; gate high 0.512, low 0.488 ns at SS (least
                                   0.475); 154 setup and 24 hold checks counted at SS,
                                   none at a pulse gate
scan shift and capture             8 chains passed; capture passed
bad controller, period check       caught; a run at the default period fails the
                                   period check
grade views                        six constraint files read on their own; models
                                   against the flat layout: 0 failures
=================================  =====================================================

In the pulse tests at 1.000 ns both PLL clocks run at 1.000 ns, so they
keep one phase. The bad controller still fails at the grade, but the
replay of R06 and R11 falls in a low phase of both clocks there, so the
first messages are those of the missing synchronizer delay; the cut pulses
of the sweep are found in its log.
