.. ----------------------------------------------------------------------
.. r15-pulse-test.rst: test_mode sweep of release 1.2 on release 1.1
.. ----------------------------------------------------------------------

=====================================================
R15 test_mode sweep, failing on release 1.1
=====================================================

The pulse test of release 1.1 raised test_mode once, at a fixed time. In
R06 and R11 its routed run at SS flagged the setup of the clk_noc pulse
gate's enable at 26,544 ps, 126 ps after test_mode rose at 26,418 ps, which
was 333 ps after a clk_dfi edge and 918 ps after a clk_noc edge. Release
1.2 replaces it with a sweep, kept as a patch in eco/ (eco/tests.patch)
that make applies to a copy. R15 is that test on the routed netlist of
release 1.1 with its SDF at SS, made by ``make eco-pulse-test-base-miss``,
which must fail.

1. The test
===========

The testbench runs the whole block with traffic on every lane and port and
raises and lowers test_mode at many phases of each PLL clock. It measures
where test_mode reaches the first synchronizer stage (or the gate's enable,
without the synchronizer) and steps the change in 3 ps over -150 to +60 ps
around that point, then in 50 ps over the rest of the period. There are 89
phases of clk_dfi and 86 of clk_noc, each raised and lowered, and the phase
of R06 and R11 is replayed for both clocks at once, at 470,418 ps. pclk is
stopped low for 20 ns on each side of every change, as the pclk rule of
the Interface Specification, section 7.3, requires.

A monitor on each controller's output clock and on the pclk mux's output
fails on any high or low phase shorter than the clock's own less 2 ps with
zero delay, and less 5% of the half period with delays (0.527 ns for
clk_dfi, 0.475 ns for clk_noc, 4.750 ns for pclk). Any timing check that
fires on either pulse gate fails the run. Setup misses on the first
synchronizer stages are expected and only counted. A run that cannot
start, a line it cannot parse or a time-out exits 2.

2. Release 1.1 fails
====================

::

    $setup violation at ...u_clock_controller_noc.u_pulse_gate.u_icg, 470544.000 ps

The check fires 126 ps after the replayed change, as in R11, and the run
listed 66 gate violations on both controllers over the sweep. The zero
delay runs of release 1.1 pass the same sweep, because the clock gate's
model clips no pulse when its enable misses setup. Only the timing checks
of the routed run show the fault.

3. Release 1.2 passes
=====================

The same test on release 1.2 passed on the RTL, the synthesized netlist
and the routed netlist of R16 with zero delay (807 checks each), and with
the routed delays at SS and FF (770 checks each), with no timing check on
either pulse gate. Each gate closed two or three edges after test_mode
rose. The shortest phases seen are listed below.

=================  ===============  ===============  ===============
Run                clk_dfi gate     clk_noc gate     pclk mux
                   high / low (ns)  high / low (ns)  high / low (ns)
=================  ===============  ===============  ===============
Zero delay         0.555 / 0.555    0.500 / 0.500    5.000 / 5.000
Routed, SS         0.567 / 0.543    0.512 / 0.488    5.001 / 4.991
Routed, FF         0.557 / 0.553    0.505 / 0.495    5.000 / 4.999
=================  ===============  ===============  ===============

Each bad input of ``make eco-pulse-test-bad`` failed for its reason: a
controller that gates with an AND on the raw test_mode (a short gate
output phase, and no synchronizer delay), a pclk mux that passes pclk in
test mode (a pclk low phase of 2.500 ns), and the release 1.1 netlist
given the spare list or no synchronizer (exit 2).

4. Not checked
==============

The traffic only loads the block during the sweep; the data is checked by
the testbench runs of the bench, not here. The pclk case with presetn
held shows that the rule is followed, not that the mux is safe then.
