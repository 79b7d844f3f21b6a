.. ----------------------------------------------------------------------
.. design_review.rst: review findings on the normanby_arb plan
.. ----------------------------------------------------------------------

############################
Normanby-ARB Design Review
############################

========
1 Review
========

The plan of normanby_arb was reviewed before design work, from the
requirements and the plan alone, and each finding gives its failing case.
A second review of the fixed plan gave the six cases of section 3. The fixes
are now part of the Normanby-ARB Block Specification and the Normanby-ARB
Interface Specification, cited below by section as Block and Interface.

The change of release 1.2, a test_mode synchronizer in each clock
controller built from spare cells, was reviewed like the plan, in one
review against the requirements, the plan and the controller as built. Its
findings are in section 4.

The 8000 speed grade of release 1.3, the release 1.2 layout signed off a
second time at clk_dfi 1.000 ns, was reviewed before work started. The
review read the requirements, the plan, the constraints, the testbench's
clocking and rate measurement, the register defaults, the sign-off
configurations and the run records, and ran nothing. Its findings are in
section 5.

Release 1.2.1 corrects two faults of the testbench that run R22 found,
and it sets the rule for the ports around a change of test_mode. Its plan
had one review, which read the requirements, the plan, the testbench and
its release 1.2 patch, the Block and Interface Specifications, the trace
of run R22 and the sign-off's bench rules, and ran nothing. Its findings
are in section 6.

Release 1.4, a base-layer revision that moves the release 1.2 change into
the RTL and quiets the ports while their logic holds test state, was
reviewed like the plan. Its findings are in section 8.

A row stays open until the test or run that covers it exists and passes.
Run names are those of the testbench (Block, section 17.1).

==============
2 First review
==============

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 20 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - With a full queue, the entry picked at one edge is offered as free in
       the next cycle, so the queue RAM writes and reads that word on one
       edge. One request is lost and another leaves twice.
     - serious
     - A picked entry stays busy until the edge after its RAM read
       (Block 4.2).
     - RAM wrapper assertion on read and write of one word, run
       fullqueue (every tag leaves exactly once)
     - passed (bench, commit 72d2e78)
   * - DR-2
     - A write that starves behind a read backlog switches the PC to write
       mode, but the low watermark returns it to read mode before t_rtw has
       passed. The mode toggles and the write never leaves, and a lone read
       behind writes above wm_high fails alike.
     - serious
     - Starvation takes priority over the watermarks, and a mode entered on
       starvation is held for its batch (Block 6.1).
     - run starvation, bound of Block 6.5 both ways
     - passed (bench, commit 72d2e78)
   * - DR-3
     - A read to stack ID 1 behind a stream of stack ID 0 reads waits t_sid
       after each of them while younger ones keep restarting the distance,
       so it never leaves. Read starvation cannot help because the PC is
       already in read mode.
     - serious
     - At most sid_burst reads of one stack ID in a row while another stack
       ID waits (Block 6.2).
     - run starvation (stack ID 1 read among stack ID 0 reads),
       scoreboard burst check in every run
     - passed (bench, commit 72d2e78)
   * - DR-4
     - Without an egress credit, picks go on while egN_ready is low and a
       pick reaches a full buffer and is lost. With a credit and two
       entries, one added register drops the rate to about 400 per 1,000
       cycles.
     - serious
     - Picks against a registered credit count covering a four-entry buffer
       and every stage in flight (Block 6.4).
     - run stalls with loss scoreboard, pc_rate_permille on RTL and netlist
     - passed: stalls and workload runs on the RTL and on both netlists
       (24 of 24 netlist runs), pc_rate_permille 500 (R04)
   * - DR-5
     - A bank blocked only from its refresh's transfer lets a read picked
       one cycle after the refresh issued transfer right behind it. With
       one blocked bank, refreshes every 55 cycles against a t_rfcpb of 144
       release banks early or fall behind.
     - serious
     - Block from the refresh's issue to t_rfcpb after its transfer, a
       64-bit blocked set, a four-entry release queue and a blocked bit per
       queue entry (Block 7).
     - run refresh (ref_interval below t_rfcpb, back-to-back refreshes,
       random egN_ready)
     - passed (bench, commit 72d2e78)
   * - DR-6
     - A reset of one side clears a Gray pointer and flips several bits at
       once. The other side can decode a wrong pointer and read a stale
       word with good parity, which then leaves a second time.
     - serious
     - A one-sided reset clears no pointer, and pointers clear only by the
       handshake of Block 11.2.
     - run resets (each reset alone in mid-burst, wrapped FIFO, first
       access after each reset)
     - passed (bench, commit 72d2e78)
   * - DR-7
     - A switch whose scan-side select clears only on scan_clk edges powers
       up with an unknown select while scan_clk is idle, so the PLL clock
       may never reach the tree and no synchronous reset completes.
     - serious
     - Select flops set to the PLL clock asynchronously while test_mode is
       low, changeover with scan_clk stopped low, and the tester's sequence
       (Block 10.2, Interface 7.2).
     - pulse test (power-up with select flops unknown, scan_clk stopped
       between shift and trigger), four-state reset simulation
     - passed: pulse test and four-state run on the RTL, synthesized and placed netlists (R02)
   * - DR-8
     - The outline was sized before the scan swap, the taps and the hold
       cells at the RAM inputs, so placed utilization would reach about
       57% against 52%.
     - serious
     - Outline sized from the scan-mapped netlist with taps, hold cells and
       the tree, and utilization measured after the scan swap (Block 15.1).
     - floorplan check on the placed layout
     - passed: 52.3% placed after scan swap and taps (R02)
   * - DR-9
     - The refresh unit was budgeted at 800 cells, but 64 due counters and
       a 64-way highest-count search need 1,600 to 2,000, so depth 24
       overshoots 50,000 cells.
     - serious
     - Refresh budgeted at 2,200 cells, and the depth set after the first
       synthesis (Block 3).
     - refresh unit and one picker synthesized alone, cells per unit
       recorded at the first synthesis
     - passed: cells per unit at the first synthesis (R01)
   * - DR-10
     - The controllers' synchronizer, counter and select flops were kept
       off the chains, against shift on every flop, so no chain check could
       pass.
     - serious
     - Only the switches' select flops stay off the chains, with their
       reason (Block 10.2, 16).
     - chain check
     - passed: chain check on the placed layout (R02)
   * - DR-11
     - With RVT cells the switch's AND and OR take about 75 ps against 60
       planned, and the pulse gate adds a third cell.
     - minor
     - SLVT clock cells, budgeted at 75 ps for three cells (Block 14.3).
     - insertion delay report per clock and mode
     - passed: controller 56 to 62 ps at SS, insertion at most 288 ps (R04)

===============
3 Second review
===============

The cases of the second review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 20 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R2-1
     - A write to bank group 0, then a write to bank group 1, then a read to
       bank group 0. Checked only against the last transfer, the read keeps
       t_wtr_s from the second write and violates t_wtr_l from the first.
     - serious
     - Spacing timers at egress for every rule, against all earlier
       transfers (Block 6.3).
     - run latency (write BG0, write BG1, read BG0, and write BG0, read
       BG1, read BG0, on every PC), scoreboard spacing check in every run
     - passed: read at +12 in both orders (bench, commit 72d2e78)
   * - R2-2
     - A forced refresh can take a bank whose refresh still runs. The bank
       then has two release entries, and the first release unblocks it while
       the second refresh runs.
     - serious
     - Blocked banks are left out of the candidate search, forced refreshes
       included (Block 7).
     - run refresh (every bank due, idle-cycle and forced refreshes,
       no second refresh of a blocked bank)
     - passed (bench, commit 72d2e78)
   * - R2-3
     - When rst_dfi_n and rst_noc_n overlap briefly, one side clears its
       pointer while the other has already left reset. The read side then
       sees an old write pointer and replays old descriptors.
     - serious
     - Pointer clear by handshake, both sides or neither (Block 11.2,
       Interface 6.3).
     - run resets (rst_dfi_n falls one clk_noc cycle before rst_noc_n
       rises, full and wrapped FIFOs)
     - passed: every episode flushed, none replayed (bench, commit 72d2e78)
   * - R2-4
     - After a clk_dfi reset alone the clk_dfi copy of the registers holds
       the defaults, and pclk sends no snapshot because nothing changed, so
       requests leave with the default spacing.
     - serious
     - The reset indication crosses to pclk, which sends a fresh snapshot,
       and picks wait for it (Block 11.3).
     - run resets (clk_dfi reset alone with descriptors waiting and
       non-default spacing)
     - passed: t_rtw 20 and t_sid 9 held on every PC (bench, commit 72d2e78)
   * - R2-5
     - Ones left by a shift in a controller's trigger synchronizer and
       counter open the pulse gate at the first PLL edges after scan_en
       falls, before the trigger.
     - serious
     - The gate enable in capture also requires the test_trigger pin high
       (Block 10.2).
     - pulse test with ones shifted into the trigger stages
     - passed (pulse test, commit 556b284)
   * - R2-6
     - With both directions saturated, each direction starves during the
       other's turnaround. The mode then switches after every request and
       the PC carries one request per turnaround.
     - serious
     - A switch on starvation serves a batch of the requests waiting at the
       switch (Block 6.1).
     - run starvation (t_rtw 8, t_wtr 14, limit 200, full queues, 200
       cycle stall, rate in three windows after it)
     - passed: 365 to 410 per 1,000 against 90 with one request per turnaround (bench, commit 72d2e78)

====================
4 Release 1.2 review
====================

The change itself is covered by the release 1.2 pulse test, at zero delay
(make eco-pulse-test) and with the routed delays (make eco-pulse-test-sdf).
The routed test must fail on the release 1.1 layout (make
eco-pulse-test-base-miss). The findings of the review are listed below,
each with the make targets that cover it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 20 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - ECO-1
     - The pclk mux still switches on the raw test_mode. pclk rises at the
       mux at t = 0 and test_mode rises at 30 ps. The AO22's select falls
       an INVx1 later, and the pclk root sees a high phase of 45 ps, inside
       the SDFHx1's minimum pulse width at SS (40 to 56 ps). The tree of
       129 ps narrows it unevenly, so some register flops and the snapshot
       toggle are clocked and others are not. test_mode falling while pclk
       is high clips the pulse the same way.
     - serious
     - The pclk rule stays, in the Integration Notes and in Interface 7.3.
       test_mode changes only with pclk stopped low or presetn held low,
       followed by a shift or a reset. A glitch-free pclk switch needs new
       cells and is not a metal-only change.
     - eco-pulse-test and eco-pulse-test-sdf, with a pulse-width monitor
       on the pclk mux output as well as on both controller outputs
     - passed: shortest pclk phase 4.991 ns at SS against 4.750 ns, and the
       bad mux case fails (R15, R17)
   * - ECO-2
     - The floorplan and scan check takes every spare_* instance as
       unused. After the change, pins of four spare flops are on
       functional nets, so its tie-off item fails and make signoff cannot
       pass.
     - serious
     - A list of the used spares and their roles is kept with the change.
       The change's run of the check reads it, leaves the listed spares out
       of the tie-off item, counts them on their chain and fails on any
       other connected spare. The scan description and the spare table are
       written again from the changed layout (Block 15.4).
     - eco-check-floorplan, and eco-check-floorplan-case, which must fail
       on a used spare missing from the list and on an unlisted spare that
       is connected
     - passed: 6 listed spares in their roles, 4 on chain 7; both bad
       cases fail (R17)
   * - ECO-3
     - With the synchronizer flops off the chains, stage 2's D stuck at 0
       holds test_mode_synced at 1. In func SE and ENA are then 0, and
       clk_dfi never reaches the tree. In shift SE is held by scan_selected,
       and in capture a good part also has test_mode_synced at 1, so no
       pattern sees the fault and a dead part passes test. Flops off the
       chains also go against shift on every flop (DR-10).
     - serious
     - Both stages are stitched into chain 7 beside their controller's
       trigger synchronizer, with SI and SE taken off the tie net, still
       metal-only. The scan description loads test_mode_synced = 1 (Block
       10.4, Interface 7.4). Stage 2 takes D and SI from one net, so that
       net stuck at either value stops the shift. A fault on stage 2's D pin alone
       stays untestable, because with test_mode high stage 2 holds 0 in a
       good part too.
     - eco-scan-shift, a shift through every chain of the changed netlist
       at the new length and a capture that unloads the two flops, and its
       bad case eco-scan-shift-bad
     - passed: 8 chains at up to 1,290 flops, both captures; a stage 1
       with its D tied fails (R17)

The minor points below were taken into the change as they were raised:

* SE is a case constant in shift, so its clock gate check is timed in func
  and capture only (Block 10.4).
* test_mode is a case constant in every mode, so a crossing entry for it
  would match nothing, and there is none (Block 12).
* The QN of stage 2 has test_mode's polarity, because each flop's QN
  inverts (Block 10.4).
* No buffer stands between the two stages (Block 15.4).
* clock_tree is not kept in the frozen table of the change's sign-off,
  because the two new flops of each controller are sinks of its switched
  clock.
* Whether M4 may change is decided from the difference of a first run of
  the change against the release 1.1 layout (Block 15.4). Every run used
  M4 for the long wires back to the gate_open logic, and the D wire of
  stage 1 lands one via on the M5 trunk of test_mode, so V5 and above are
  held in the layout's wiring (R16). As masks, by merged GDS geometry,
  M5 and above are held too: the via's M5 enclosure lies inside the
  trunk, and only V1 to V4 and M2 to M4 changed (R21).
* Lowering test_mode while scan_clk is still selected still hands the
  switch over asynchronously, so the 20 ns wait after scan_en stays
  (Interface 7.3).
* The pulse test steps the phase of the test_mode change finer than the
  gate's setup window, and includes the phase of runs R06 and R11
  (Block 16).

====================
5 Release 1.3 review
====================

The grade changes no cell or wire, so its review covers the clocks, the
constraints, the testbench's clocking and the register defaults. It
confirmed from the release 1.2 slack that the layout is expected to meet
the grade at SS with no multicycle path, and it checked the latency of 9
cycles, the reopen bound after a flush, the register field widths at the
grade's values, the decap derivation and that hold and shift do not move.
The grade is timed first on the released layout (R22). Its first sign-off
(R23 to R25) rested on the release 1.2 testbench. On the testbench of
release 1.2.1, locked for release 1.3, it is signed off with --record
(R35), with --release in the project folder (R39) and with make signoff in
a clean clone (R40), in the run record of release 1.3. The review's
findings, SG-1 and SG-2, the two that run R22 found, SG-3 and SG-4, and
the survivor of the grade's mutant check, SG-5, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 20 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - SG-1
     - Both PLLs run at 1.0 GHz, with the fabric PLL 0.1% slow. A lane then
       takes at most 999 descriptors per 1,000 clk_dfi cycles and its FIFO
       runs empty, so each PC gets at most 499.5 requests per 1,000 cycles,
       with no surplus to make up a slot lost to a refresh or an egN_ready
       stall. The testbench fixes clk_noc at 1.0 ns, so at the grade its
       lane window never sees igL_ready low and measures the equal case
       only.
     - serious
     - clk_noc is never slower than clk_dfi. The fabric PLL runs at 1.005
       GHz for the grade, so a down-spread of up to 0.5% keeps clk_noc at
       or above clk_dfi, but for 25 ppm at the bottom of a full spread,
       which the lane FIFOs cover. The grade is timed with clk_noc at 0.995
       ns in func and capture. The clocks stay asynchronous, with the phase
       walking at the 5 MHz beat, and a chip that locks the PLLs at 1:1
       must first derive the synchronizers' MTBF at a fixed phase (Block
       18.1, Interface 8.1).
     - the grade's testbench runs at clk_dfi 1.000 ns in its sign-off
       (R23, R35). From release 1.2.1 its runs take clk_noc at 0.995 ns,
       but for the stalls run at equal clocks, and the lane window
       measures the FIFO's read rate with the FIFO full, as the run record
       of release 1.3 states. The Integration Notes carry the clk_noc
       condition.
     - passed
   * - SG-2
     - The register reset values are the 7200 grade's cycle counts. At
       1.000 ns the default t_rfcpb of 144 cycles is 144 ns against the
       memory's 160 ns, and t_rtw, t_wtr_s, t_wtr_l and t_sid are about 10%
       short in time. CTRL.enable resets to 1, so after power-up, or after
       presetn alone with traffic running, requests flow with these values
       until the registers are written, and a read can reach a refreshing
       bank early.
     - serious
     - One GDS keeps one set of reset values. The grade's register values
       are each derived from the memory's time in ns, rounded up to whole
       cycles at 1.000 ns, and ref_interval rounded down. Two integration
       rules hold requests back until the grade's values are in the clk_dfi
       copy, after power-up and after presetn, which is asserted only with
       the other resets as at power-up or with the block empty and traffic
       held (Interface 8.2, 8.3).
     - the grade's register table (Interface 8.2), and the two rules
       (Interface 8.3) in the Integration Notes
     - passed
   * - SG-3
     - Found by run R22, not by the review. A scan chain passes from the
       clk_noc tree to the pclk tree through a lockup latch, and in func
       the path from the latch to the scan input of the next flop is timed
       as a synchronous path. At 1.000 ns the clk_noc edges line up with
       those of pclk and give a half cycle (+309 ps at SS). At 0.995 ns
       the timer finds a falling clk_noc edge 2.5 ps before a pclk edge,
       and the released layout missed by 189 ps at SS, 135 ps at TT and
       108 ps at FF.
     - serious
     - The two clocks are asynchronous and the path is used only in
       shift, so the grade's func constraints bound clk_noc to pclk like
       the other crossings (0.995 ns, no hold check). The 7200
       constraints, where the path meets as a half cycle, stay as they
       are (Block 18.3).
     - the grade's timing by path class, which meets in every class, and
       its sign-off timing, which passes in every mode and corner (R23)
     - passed
   * - SG-4
     - Found by run R22, not by the review. The release 1.2 testbench's
       capture with a trigger ends its capture window at a clk_dfi edge,
       and its lane monitor counts an offer that is still driven at the
       next clk_noc edge as taken, although test_mode is still high and
       the lane's clock is stopped. Where that edge comes before the
       driver's next falling edge, one descriptor is never sent again and
       the stalls run fails. At 1.000 ns against the bench's 1.0 ns
       clk_noc the phases are fixed and the run with seed 1 fails. At
       1.111 ns seed 1 passes, but 13 of 24 seeds of the same run fail,
       with this fault or a second one of the same bench: its shift-mode
       episode expects every egress port to offer 30 clk_dfi cycles after
       the lanes go idle, while a request to a bank under refresh is
       rightly held for up to t_rfcpb.
     - serious
     - None in release 1.3's candidate, whose testbench was locked, so
       the failing runs stood in tb/pending. The design took nothing:
       igL_ready stayed high and the clk_noc tree had no edge. Corrected
       in release 1.2.1, rows TB-6 and TB-7 (section 6).
     - the grade's sign-off (R23), its bench, coverage, mutant and netlist
       checks on the corrected testbench (R29), and the seed sweep (R27)
     - passed (R29)
   * - SG-5
     - Found by the grade's mutant check (R29, R35), not by the review.
       Mutant 3 of the draw holds bit 4 of PC 7's count of reads waiting
       at 0. It is caught at 7200 and survives at the grade. Each time
       PC 7's queue fills with 16 reads the count drops by 16, so after an
       odd number of fills the count stays 32 high and after an even number
       it is exact again. Only the fullqueue run's lone write after the
       drain meets a wrong count: with reads counted and none waiting, the
       PC stays in read mode, and the write waits for the starvation limit
       of 1,023 cycles, past the run's bound. In the sign-off's runs PC 7's
       queue fills 85 times at 7200 and 62 times at the grade, so the catch
       at 7200 rests on an odd count. Neither the clock ratio nor the
       grade's register values decide it (R36).
     - minor
     - A directed case from the mode rule of Block 6.1 (write mode when no
       read waits and a write waits): fill one PC's queue with 16 reads
       behind a stalled egN_ready once, drain it, then offer one write
       alone with starve_limit at 1,023. The write must issue within the
       turnaround bound, with no starvation. The case is repeated after a
       second fill and on every PC, so that a count left wrong after any
       number of fills fails. The testbench is locked for release 1.3, so
       the case is written by the next job that changes it.
     - make mutant-probe shows the cause (R36). The directed case does not
       exist yet.
     - open

The minor points below were taken into the grade as they were raised:

* The crossings' set_max_delay bounds are literal periods in the func,
  capture and asynchronous constraints, so the grade's constraints set the
  bounds of 1.111 ns to 1.000 ns and those of 1.000 ns to 0.995 ns (Block
  18.3). The first timing of the released layout at the grade uses them
  (R22).
* The pulse tests, their test_mode sweep and the scan capture held the
  7200 clk_dfi period as a constant, so they take it as a parameter (Block
  18.4).
* Every flop resets synchronously, so the grade adds no recovery or
  removal check (Block 11.1, 18.3).
* Power at TT and IR drop follow the constraints' periods in the sign-off,
  with each RAM still counted at the locked 1.0 mW. Leakage does not
  depend on the period (Block 18.5).
* The Liberty timing models hold no period, so the grade's hand-off views
  are its constraints and a manifest of the layout views that both grades
  use (Block 18.4).

======================
6 Release 1.2.1 review
======================

Release 1.2.1 corrects the two faults of the testbench behind SG-4. Both
are in the bench, and the design was right in each case. The release also
gives the rule for the ports around a change of test_mode (Interface 3.4).
The review's findings, TB-1 to TB-5, and the two faults that run R22
found, TB-6 and TB-7, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 20 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - TB-1
     - The capture episode's pulse detection accepts whatever the design
       takes. On RTL both double_pulse flops start at 0. A scratch pulse
       gate that passes one edge too many passes the third and fourth
       clk_noc edges after the trigger. Lane 0 takes at the third and lane
       1 at the fourth, the detection records two pulses in a row, the
       same in both captures, and the stalls run passes.
     - serious
     - Every take in a capture is judged against the edges that the
       testbench predicts from the trigger for the largest pulse count,
       and a take at any other edge fails. The exact count stays with the
       pulse tests, which load it.
     - make bad-designs, leaking_gate (a scratch gate that passes one PLL
       edge between the capture pulses and the reopening), which must
       fail the stalls run
     - passed (R28, leaking_gate and leaking_gate_dfi)
   * - TB-2
     - The rule cannot start when test_mode rises, because the gate shuts
       later. Lane 0 offers with ig0_ready high, and test_mode rises 0.2 ns
       after clk_noc edge k. The gate's test enable falls only after edge
       k+2 or k+3, so the lane takes the descriptor at k+1. A rule that
       calls this handshake no transfer makes the fabric offer the
       descriptor again, and it leaves twice.
     - serious
     - The fabric holds igL_valid low and the sequencer egN_ready low from
       before test_mode rises until after the fourth edge of the port's
       clock that follows its fall (Interface 3.4 and the Integration
       Notes, section 7.4). The testbench withdraws its offers before each change of
       test_mode, and in simulation it keeps every change of test_mode
       0.15 ns from every PLL edge, as it does the resets. A block that
       held igL_ready and egN_valid low with its clock stopped would need
       no such rule, but that is a change of the base layers and is left
       to a later revision.
     - the stalls run, with an episode that drives a handshake across each
       change of test_mode and checks that the descriptor is neither lost
       nor duplicated. make bad-designs, with a scratch lane that takes a
       second copy, must fail it.
     - passed (R27, R28 double_take)
   * - TB-3
     - Counting resumes one edge early after test_mode falls. After a
       one-pulse capture lane 1 is left offering with ig1_ready high.
       test_mode falls between clk_noc edges m and m+1, stage 2 of the
       synchronizer changes at m+2, and the gate first passes m+3, or m+4
       when stage 1 resolves late. A monitor that resumes after two edges
       counts m+2, where nothing is taken (as in TB-6). On RTL the gate
       always opens at m+3, so the m+4 case is never simulated.
     - serious
     - The first transferring edge after the fall, the third or fourth, is
       given for each clock (Interface 3.4). The testbench restores its
       offers and egN_ready in each domain only after the fourth edge.
     - the stalls run at every clock pair of the seed sweep (make
       seed-sweep), which prints the restore edge
     - passed (R27, R28 leaking_gate_reopen)
   * - TB-4
     - The seed sweep never reaches the second pulse count. Every RTL run
       starts both double_pulse flops at 0, so every planned stalls run
       captures one pulse on each clock.
     - serious
     - The sweep starts its RTL and netlist runs with the flops at zero,
       at all ones and at random values, so each double_pulse flop starts
       at 0 and at 1.
     - the seed sweep (make seed-sweep), whose table counts the runs of
       each pair of pulse counts. Every pair must be present.
     - passed (R27, every pair)
   * - TB-5
     - The testbench runs the 8000 grade outside its integration rules.
       At 1.000 ns every run offers traffic with the reset values (t_rfcpb
       of 144 cycles, 144 ns against the memory's 160 ns) and never writes
       TURNAROUND with 0x050E0709 or REFRESH with 0x80A0003D. The capture
       episode holds presetn low with traffic queued. Rules 1 and 2 of
       Interface 8.3 forbid both.
     - serious
     - At clk_dfi 1.000 ns the testbench writes the grade's values before
       the first offer, and again after every presetn before traffic
       resumes. It derives its bounds from the values it wrote.
     - the grade's runs, which print the register values they wrote. A run
       at 1.000 ns that skips the writes must break a bound.
     - passed (R27, R28 skipped registers)
   * - TB-6
     - Found by run R22, not by the review (SG-4). In the capture with a
       trigger of the release 1.2 patch, the monitors leave their capture
       branch one clk_dfi cycle after the trigger, while test_mode stays
       high until the next falling pclk edge. A lane offer still driven,
       with igL_ready held high by a lane whose clock is stopped, is then
       counted as a transfer at the next clk_noc edge. The design took
       nothing, the descriptor is never offered again, and the run ends
       with a request outstanding. Whether it happens depends on the phase
       of clk_dfi against clk_noc, and with both clocks at 1.000 ns seed 1
       always fails. 18 of the 24 failures of the seed probes of run R22
       have this signature.
     - serious
     - The testbench keeps the port rule of Interface 3.4. It withdraws
       its offers before test_mode rises, judges every take in between
       against the capture edges and restores its offers only after the
       fourth edge after the fall (TB-1 to TB-3).
     - the stalls run across the seed sweep (make seed-sweep)
     - passed (R26 fails, R27 passes)
   * - TB-7
     - Found by run R22, not by the review (SG-4). The shift-mode episode,
       there since release 1.0, and the capture episode wait 30 clk_dfi
       cycles and then expect every egress port to offer. A request to a
       bank under refresh is held until t_rfcpb cycles after the
       refresh's transfer (Block 7), about 150 cycles at the reset values,
       so the design was right and the wait too short. In the capture
       episode the wait also runs after test_mode has risen, when both
       pulse gates have shut within three edges, and most of it passes
       with the clocks stopped. 6 of the 24 failures were of this kind.
       With TB-6, 13 of 24 seeds of the stalls run fail at 1.111 ns, so
       the bench results of releases 1.0 to 1.2 rested on seed 1.
     - serious
     - Each such wait becomes a wait for every port (or, without a
       trigger, any port) to offer, with a time-out derived from the
       programmed values: the t_rfcpb ceiling, the release slack of 24
       cycles, the largest of t_rtw, t_wtr_l and t_sid, 12 cycles of
       latency and a margin of 32 (Block 6.5, 7). The wait ends before
       test_mode rises.
     - the stalls run across the seed sweep (make seed-sweep). make
       bad-designs, stuck_blocked, must fail it.
     - passed (R26 fails, R27 passes, R28 stuck_blocked)
   * - TB-8
     - Found by a seed probe. The workload run measures the PC rate over
       2,000 cycles from cycle 913, while each lane feeds its two PCs at
       exactly their egress rate. A PC's queue grows only when a read to a
       bank under refresh costs it a slot, so an early window can still
       lose one (497 to 499 in about 1 of 200 seeds at every clock pair).
     - serious
     - The queues and FIFOs are filled behind stalled ports first, and the
       window starts from them, in steady state (Block 17.2).
     - the workload run across the seed sweep, and 300 seeds at each pair
       (500 in every one)
     - passed (R27)
   * - TB-9
     - Found by a reading of the bench's waits and a seed probe. The stack ID 1
       read's expected place takes its eligible edge from unrounded edge
       times, while the simulator puts every edge on the 1 ps grid. A
       clk_dfi edge less than 1 ps after the FIFO write lands in the same
       time step, samples the old pointer, and the read leaves one place
       later than expected.
     - minor
     - The eligible edge is counted on the 1 ps grid, with an edge in the
       same time step as the write counted before it.
     - the starvation run across the seed sweep
     - passed (R27)
   * - TB-10
     - Found by a seed probe. The latency run takes banks 8 to 63 as
       away from the refreshes, but the refresh order reaches bank 8 in
       the last rounds once the grade's register writes lengthen the
       start. A read then waits 135 cycles for its bank.
     - minor
     - The banks start above every bank that can gain a refresh due count
       before the last round, derived from the programmed interval.
     - the latency run across the seed sweep
     - passed (R27)
   * - TB-11
     - Found by a seed probe. The refresh run expects every PC to send a
       request within 24 cycles of a bank's release in a phase of 1,200
       cycles, which the random traffic meets only by chance.
     - minor
     - The phase runs on until every PC has done so, with a time-out of
       three more phases, so a late release still fails.
     - the refresh run across the seed sweep
     - passed (R27)
   * - TB-12
     - Found by a seed probe. The stall recovery's bound assumes batches of
       four each way, but a PC whose lane waits on the other PC's full
       queue runs short of one direction, and its batch takes only the
       requests waiting at the switch (Block 6.1). One window gave 180
       against 181.
     - minor
     - Each PC gets reads and writes in turn, and a cap of 15 outstanding
       keeps the lane from waiting on the other PC.
     - the starvation run across the seed sweep
     - passed (R27)
   * - TB-13
     - Found by the seed sweep. The queue RAM's collision assertion has no
       reset condition, and from a random start it fires at the first
       clk_dfi edges, before the synchronous reset has acted (12 of 2,304
       RTL runs of R27).
     - minor
     - The assertion needs a reset condition, which is an RTL change and a
       job of its own. The failure stands in tb/sweep_misses.
     - the seed sweep, which reports it as a listed miss
     - open

=====================================
7 Waits and exact checks of the bench
=====================================

Every place where the testbench of release 1.2.1 waits and then expects an
offer, a transfer or a ready, and every check of exact timing, is listed
below with its bound and the section that gives it. The list comes from a
reading of the whole testbench and its release 1.2 patch. The held-offer
bound is the t_rfcpb ceiling, the release slack of 24 cycles, the largest
of t_rtw, t_wtr_l and t_sid, 12 cycles of latency and a margin of 32, at
the values that the run programmed (242 cycles at the 8000 grade's values,
224 at the reset values).

.. list-table::
   :header-rows: 1
   :widths: 22 40 26 12

   * - Episode
     - Wait or check
     - Bound
     - From
   * - Shift mode (stalls)
     - Every port offers before test_mode rises
     - event, time-out at the held-offer bound
     - Block 6.5, 7
   * - Capture without a trigger (stalls)
     - Some port offers before test_mode rises
     - event, time-out at the held-offer bound
     - Block 6.5, 7
   * - Capture with a trigger (stalls, release 1.2)
     - Every port offers before presetn falls and test_mode rises
     - event, time-out at the held-offer bound
     - Block 6.5, 7
   * - Capture with a trigger
     - The gates have shut before the ports are driven
     - 10 clk_dfi and 4 clk_noc edges, against the third edge
     - Block 10.4
   * - Capture with a trigger
     - A take or a change of the outputs only on the trigger's edges or
       after the reopening
     - third to fifth edge after the trigger, third edge after the fall
     - Interface 3.4, 7.2
   * - Capture with a trigger, handshakes across test_mode
     - Ports restored only after the fourth edge after the fall, printed
     - checked on each clock
     - Interface 3.4
   * - Handshake across the fall of test_mode
     - The lane takes on the third or fourth clk_noc edge after the fall
     - exact
     - Block 10.4
   * - Handshake across the rise of test_mode
     - The lane takes on the first clk_noc edge of its offer
     - exact, the gate passes at least two edges after the rise
     - Block 10.4
   * - Lanes left with one free word (stalls, release 1.2)
     - Each grant waits for its port's offer, then igL_ready rises
     - held-offer bound, then 40 cycles against a path of about 10
     - Block 4.1, 7
   * - Capture without a trigger, shift mode
     - Outputs and igL_ready hold while the clocks are stopped
     - judged from 10 clk_dfi cycles after the rise
     - Block 10.4
   * - Workload
     - Rate window starts in steady state
     - event, every FIFO full behind stalled ports for 32 clk_noc edges,
       time-out 3,000
     - Block 17.2
   * - Latency
     - At most 12 cycles
     - banks above every bank that can gain a refresh due count
     - Block 4.1, 7
   * - Stack ID 1 read on arrival (starvation)
     - Its place among the reads
     - exact, eligible edge counted on the simulator's 1 ps grid
     - Block 4.1, 6.2
   * - Spacing probes (resets)
     - Read-to-write distance equals t_rtw
     - exact at every phase, every probe in the lane first
     - Block 6.3
   * - Write-read history (latency)
     - t_wtr_l reached in the order of arrival
     - exact, clk_noc never slower than clk_dfi
     - Block 6.3, 18.1
   * - Refresh while blocked (refresh)
     - Every PC sends a request within 24 cycles of a release
     - event, time-out three phases of 1,200 cycles
     - Block 7
   * - Stall recovery (starvation)
     - Rate in each 200-cycle window after a stall
     - 8,000 / (16 + t_rtw + t_wtr_l) per 1,000, with reads and writes in
       turn on each PC and a cap of 15 outstanding
     - Block 6.1, 6.3
   * - Overlapping resets (resets)
     - igL_ready rises after the later reset
     - 32 clk_noc edges, the slowest case 26 at 7200 and 25 at the grade
     - Interface 6.3
   * - Every reset
     - Outputs at their reset values
     - third edge, two more at power-up in release 1.2
     - Block 10.4, 11.1
   * - Drain at the end of each episode
     - Every request departed
     - 1,000 to 6,000 cycles against about 2,300 at worst
     - Block 7
   * - Latency and saturated timers
     - Departure
     - 300 and 200 cycles against 196
     - Block 4.1, 7
   * - Lone requests (starvation)
     - Departure within the bound
     - starve_limit + max(t_rtw, t_wtr_l) + 32 at the programmed values,
       tighter than the section 6.5 formula
     - Block 6.5
   * - Lone pairs behind a captured batch or a buffered request (starvation)
     - Departure of both requests of each pair
     - the section 6.5 formula at the programmed values (900 and 299)
     - Block 6.5
   * - Lone request after a full queue (fullqueue)
     - Departure
     - t_rfcpb + 24 + 12 at the programmed values
     - Block 7
   * - Idle refresh window (every run)
     - Refreshes made
     - from the programmed t_rfcpb and the release slack
     - Block 7
   * - Parity counts (parity, random)
     - PERR_COUNTL and IRQ_STATUS
     - 10 pclk against two copy rounds and a write
     - Interface 4.2
   * - CTRL.enable low (parity)
     - No transfer after the settling time
     - 128 cycles against 126 at the 8000 grade's values
     - Interface 4.2

====================
8 Release 1.4 review
====================

Release 1.4 is a base-layer revision. The test_mode synchronizer of
release 1.2 becomes RTL, each fast domain gets a port enable that keeps
igL_ready and egN_valid low while its logic holds test state, and the
power-up reset after every test mode replaces the release 1.3 rules on the
neighbours' handshakes and on pclk (Block 10.4 to 10.7 and 11.4, Interface
3.4, 6.4, 7.3 and 7.4). The plan was reviewed from the requirements and
the plan alone, against mode changes, resets and the budgets. Row RB-6
was found later, with no outside review, while the failure rate of Block
10.6 was derived. The findings are listed below. None has been run yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 20 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - RB-1
     - A reset of one domain alone ends the quiet period while the FIFOs
       hold scan state. A shift loads lane 0's Gray pointers 17 words
       apart, test_mode falls, and then rst_noc_n and rst_dfi_n are
       asserted one after the other without overlapping. The pointers
       clear only in an overlapping reset, so the read side drains 17
       stale descriptors with good parity, which leave as repeated writes.
       Without presetn the clk_dfi copy reloads shifted register values
       (t_wtr_l = 0).
     - serious
     - After every test mode the power-up reset is required, with
       rst_dfi_n and rst_noc_n overlapping for at least 16 clk_dfi cycles
       and presetn asserted, all counted after the fall. Each port enable
       rises only at the first edge after a reset of its domain that
       overlapped the other domain's, so a reset of one domain alone
       leaves the ports of both domains quiet (Block 11.4, Interface 6.4).
     - the testbench episode in which a reset of one domain alone after a
       shift leaves the ports quiet, and the full power-up reset then
       brings them up from an empty reference model
     - open
   * - RB-2
     - Every enable source of the plan's first draft fails at the change.
       An enable held low by the raw test_mode drops igL_ready at any
       phase. With test_mode 250 ps before edge e1 the lane takes nothing
       at e1, while the fabric, sampling within its 500 ps budget, counts
       a transfer. An enable on the gated clock that takes the second
       synchronizer stage never falls, since the gate blocks e3, and one
       on the switched clock falls after e3, which the gate blocks, so the
       fabric sees a handshake that the block never takes. A scan flop can
       be unloaded at 1.
     - serious
     - Each enable is an off-chain flop on its domain's gated tree clock,
       cleared at every edge at which the controller's first synchronizer
       stage or the switch's scan select is high. The first form also took
       the raw test_mode, which row RB-6 removes. It falls at e2 or e3,
       never after the last edge that the gate passes, and the lane and the
       egress count only the gated handshake. No shift, capture or load can
       set it, and every shift clears it (Block 10.5).
     - the testbench's handshakes held high across test_mode's rise and
       fall at phase steps finer than the gate's setup window, and planted
       faults that must fail it: an enable one edge late, an enable held
       by the raw test_mode, an enable that rises after a reset of one
       domain alone, and an internal handshake on the ungated valid
     - open
   * - RB-3
     - A glitch-free pclk switch either reopens the release 1.2 fault or
       cannot leave a stopped clock. With pclk stopped low when test_mode
       rises, as testers of release 1.3 do, a synchronized switch never
       deselects pclk and the register file's chain gets no shift clock.
       A switch that restores pclk asynchronously at the fall gives a 4 ns
       pulse 1 ns into pclk's high phase, and a latch form that takes
       test_mode unsynchronized is the fault of Block 10.4 again.
     - serious
     - No pclk switch is added, and the pclk mux stays the static AO22 on
       the raw test_mode. Under the reset rule of RB-1 the pclk rule is
       derived again case by case, and no case keeps it (Block 10.7,
       Interface 7.3).
     - the pulse tests' pclk monitor at every phase step, with the power-up
       reset after every test mode, and the case table of Interface 7.3
     - open
   * - RB-4
     - The port slack figures and the enable's bound of the first draft
       were wrong. It said the ports lose nothing at the 8000 grade, but
       egN_valid's absolute 400 ps budget loses the full 111 ps (+395.0 to
       about +284 ps). One clock cycle is not the enable's bound either. At
       the grade igL_ready has 995 - 500 - 30 = 465 ps from the clock pin,
       about 190 ps after 276 ps of insertion, and a single enable at the
       controller reaching lane 3 in 400 ps would fail.
     - medium
     - Figures corrected. The enable's bound is the port budget less the
       insertion delay at the enable, about 190 ps for igL_ready and
       290 ps for egN_valid at the grade. There is one enable per domain,
       placed at the middle of its edge and driving its ports through
       buffers, with no replica fed from a synchronizer stage (Block
       10.5).
     - the sign-off's port budgets at both grades, and the worst
       enable-to-port path listed in the run record
     - open
   * - RB-5
     - The 8000 configuration could not pass on the new layout. It names
       the release 1.2 design, netlist and layout and a frozen table with
       goals of zero change against release 1.1. The main line no longer
       builds release 1.2, so the check cannot run, and the new layout
       changes every layer in any case.
     - medium
     - Both configurations name the release 1.4 design, netlist and
       layout. The grade's frozen table and its goals of zero change stay
       at the commit of release 1.3 (69e6ccd).
     - SIGNOFF PASS of both configurations on the release 1.4 layout, with
       --record, with --release and from a clean clone
     - open
   * - RB-6
     - The enable sampled the raw test_mode and drove the port AND gates
       directly, so a metastable sample at the rise had only the slack of
       the port path to resolve in, about 190 ps for igL_ready at the 8000
       grade. The neighbour and the block could then see the handshake at
       e2 differently. The estimate was 2.4 x 10^-6 failures per rise of
       test_mode, against about 1 x 10^-21 for the synchronizer.
     - medium
     - test_active is the controller's first synchronizer stage or the
       switch's scan select, and the raw test_mode is no longer sampled
       (commit a9dc099). It reads stage 1 one edge after stage 1 sampled
       test_mode and falls at e2 or e3, the edge at which stage 2 sets, in
       the RTL and in the routed pulse tests alike. The path is untimed;
       the estimate is about 1e-21 failures per change, as for stage 2,
       less the part of stage 1's route that the enable's later clock does
       not cover (Block 10.6). scan_selected
       clears it at every shift clock, and in capture stage 1 takes
       test_mode again at the first PLL edge (Block 10.5 and 10.6).
     - the testbench's handshakes across test_mode at fine phase steps,
       the planted fault of an enable held by the raw test_mode, and the
       pulse test's port monitors
     - open

The release 1.4 RTL also gives the queue RAM's collision check its reset
condition (row TB-13 of section 6). The check now sits in each PC and waits
until the domain's reset has been high at eight edges. The seed sweep of
release 1.4 (1,224 runs on the RTL and the final netlist) passed with no
listed miss, so TB-13 is passed.

9 Testbench of release 1.4
==========================

Release 1.4 drops the rule of release 1.2.1 that the fabric and the bank
sequencer withdraw igL_valid and egN_ready around every change of
test_mode (Interface 3.4). The stalls run now keeps every lane offering and
every egN_ready high across both changes, mid-traffic, and follows every
test mode with the power-up reset of Interface 6.4. Its test_mode steps put
each rise and fall at 10 ps steps from 150 ps before to 150 ps after an edge
of clk_dfi and of clk_noc (62 steps a run), in capture without a trigger,
shift with scan_clk stopped and capture with a trigger in turn, with pclk
low at half of the changes and high at the other half. scan_en rises no
earlier than 20 ns after test_mode (Interface 7.3). Seven steps reset one
domain alone after the fall, and eight assert the resets of the power-up
reset before it. With the RTL of a9dc099 the enables fall at edge 2, and a
run of the stalls test shows about 260 ingress and 200 to 300 egress
handshakes at edges 1 and 2 after its 67 rises, half of them at edge 2.

The checks that changed are listed below. A bad design is a patch of
tests/bad, run by make bad-designs, or a case of tests/bench. Some checks
read names inside the design. They stand in tests/probe/port_takes.sv, which
the seed sweep's RTL builds and make bad-designs compile with the bench,
because the sign-off's bench may not reach inside the design and the
netlists lose those names. The sign-off's runs and the netlist runs of the
sweep rest on the port checks alone.

.. list-table::
   :header-rows: 1
   :widths: 6 22 26 22 18 6

   * - ID
     - Old check
     - New check
     - Reason
     - Seen to fail on
     - Status
   * - TB-14
     - Capture without a trigger and shift mode: egN_valid, egN_desc,
       egN_refresh and igL_ready keep the values that they had when the
       clocks stopped, judged from 10 clk_dfi cycles after the rise.
     - In every test mode igL_ready and egN_valid are low from the third
       edge of their own clock after the rise until the domain's reset of
       the power-up reset ends, and no handshake there counts as a
       transfer. An edge in the same time step as the rise counts as
       before it.
     - The port enables hold the handshake outputs low (Interface 3.4). At
       zero delay the enable falls at edge 2 and the synchronizer is never
       late, so a handshake is a transfer at edge 1 or 2 only. Interface
       3.4 also allows edge 3 when the synchronizer is late, which needs
       routed delays, and no run of this bench has them.
     - enable_late (eg0_valid high at edge 3), enable_at_fall and
       lone_reset_enable (high before the power-up reset)
     - passed
   * - TB-15
     - As TB-14, for the descriptors.
     - egN_desc and egN_refresh stand still from the fourth clk_dfi edge
       after the rise until the third after the fall, but for the third to
       fifth edge after a trigger and the eight edges after each change of
       scan_en. An edge in the same time step as the fall counts as after
       it.
     - The descriptors are not held at the port, but they come from flops
       on the gated tree, so they still show an edge that the gate should
       not pass. In a netlist the synchronizer stages are chain flops and
       shift on the PLL edges that each switch passes around a change of
       scan_en. The bench loads nothing, so test_mode_synced can be left
       at 0, and the gate then passes up to two edges once the switch is
       back on the PLL clock (Interface 7.4). Without the eight edges 13
       of 72 netlist runs of the sweep failed here, each a few edges after
       scan_en fell. The probe judges every tree edge of the RTL without
       that window.
     - tests/bench capture_gate_open (gate open in capture)
     - passed
   * - TB-16
     - Capture with a trigger: lane L takes its offer on pulse L+1 and
       igL_ready counts the clk_noc pulses, every egress port transfers on
       the clk_dfi pulses, one or two pulses on consecutive edges from the
       third or fourth after the trigger, the same counts at the second
       capture, and nothing moves outside those edges or before the third
       edge after the fall. All judged at the ports.
     - The ports are low in capture (TB-14). The probe counts the pulses on
       each domain's tree clock and judges the same counts, edges and
       repeat at every capture of the run, and fails any tree edge in a
       test mode after the third edge of the rise, outside the trigger's
       edges and before the third edge after the fall. It prints the
       capture line that the seed sweep reads, so the sweep's pulse pairs
       now come from its RTL runs only.
     - With the enables low a capture pulse moves nothing at the ports, and
       the power-up reset clears what it moved inside.
     - leaking_gate, leaking_gate_dfi (edge outside the trigger's edges),
       leaking_gate_reopen (edge before the reopening)
     - passed
   * - TB-17
     - Handshake across the fall: the lane takes the descriptor offered
       with the clocks stopped on the third or fourth clk_noc edge after
       the fall.
     - The lane takes nothing until the power-up reset has ended, and
       then takes the same offer within the reopening bound (32 clk_noc
       edges and 8 more). The descriptor taken across the rise is lost in
       that reset and must never leave.
     - The enable stays low after the fall until the power-up reset
       (Interface 3.4, 6.4).
     - enable_at_fall
     - passed
   * - TB-18
     - Shift mode with scan_clk stopped: every port offers and a lane has
       igL_ready high while the outputs hold, and a stray trigger moves
       nothing.
     - The ports are low (TB-14), the descriptors stand still (TB-15), and
       the probe fails any tree edge in shift.
     - As TB-14. The shift keeps the enables clear.
     - enable_late. tests/bench noc_switch_never_scan is a listed miss: a
       switch that never selects scan_clk shows neither at the ports nor
       as a tree edge while scan_clk is stopped.
     - passed, one listed miss
   * - TB-19
     - None.
     - Probe: a lane takes a descriptor exactly when its port shows the
       handshake and writes exactly that descriptor into its FIFO input
       one edge later, and a PC transfers exactly when its port shows the
       handshake, at every tree edge.
     - An internal take without a handshake is hidden at the ports by the
       enable and cleared by the power-up reset.
     - ungated_transfer (transfer on the ungated valid), double_take (a
       second FIFO write, which release 1.2.1 saw as a descriptor leaving
       twice)
     - passed
   * - TB-20
     - None.
     - Probe: a port handshake at a PLL edge needs a tree edge at the same
       moment.
     - A handshake at an edge that the gate did not pass is never taken.
     - enable_late
     - passed
   * - TB-21
     - None.
     - igL_ready and egN_valid change only at a rising edge of their own
       clock, in every run.
     - The ports come from flops through the enable's AND gate. An enable
       held by the raw test_mode changes them at any phase (RB-2).
     - raw_enable (ig0_ready fell 0.493 ns after a clk_noc edge)
     - passed
   * - TB-22
     - None.
     - After a test mode a reset of rst_noc_n alone, rst_dfi_n alone, or
       both in turn leaves every port low for 400 clk_dfi cycles, and then
       the power-up reset opens them (TB-14).
     - RB-1, Interface 6.4.
     - lone_reset_enable
     - passed
   * - TB-23
     - Capture with a trigger and the port rule: every wait ends before the
       rise, and the offers come back after the fourth edge after the fall.
     - The power-up reset after a test mode empties the model. Every
       descriptor accepted before it that has not left is lost and may
       never leave, igL_ready rises on every lane within 32 clk_noc edges
       of the later reset, and the traffic then runs from an empty block.
     - Interface 6.4.
     - not seen on a planted fault. tests/bench flush_keeps_write_pointer
       covers the flush of an overlapping reset in the resets run.
     - passed
   * - TB-24
     - The egress offer is held until its transfer, except in capture.
     - Not judged from the rise of test_mode until the power-up reset.
       The starvation clock stops in the same time.
     - The enable drops an offer at edge 1 or 2, and nothing can leave
       while the ports are low.
     - none, an exemption
     - passed
   * - TB-25
     - apb_ready, irq and the presetn counts judged in every pclk cycle.
     - Not judged from the rise of test_mode until the power-up reset, and
       presetn counted only in the pclk cycles after the fall.
     - The APB outputs carry nothing then (Interface 3.4), the pclk domain
       runs on the stopped scan_clk while test_mode is high, and the
       power-up reset may start before the fall (Interface 6.4). Without
       the exemption the bench fails the good design at every step whose
       resets fall before test_mode does.
     - none, an exemption
     - passed
   * - TB-26
     - Each change of test_mode keeps 0.15 ns from every PLL edge.
     - The test_mode steps put the changes from 150 ps before to 150 ps
       after an edge, the same time step included. The other episodes
       keep the clearance.
     - Steps finer than a gate's setup window. At a zero-delay edge in the
       same step the simulator may order the two either way, which TB-14
       and TB-15 allow for.
     - as TB-14 to TB-21
     - passed
   * - TB-27
     - The stalls run's functional phases end in the first test mode.
     - Every descriptor accepted in them must leave (a drain of 3,000
       cycles) before the first test mode.
     - The power-up reset after a test mode forgives every descriptor in
       the block, so a request lost before the change must be found
       before it.
     - stuck_blocked (48 requests outstanding in the stalls run)
     - passed
   * - TB-28
     - SG-5: mutant 3 (bit 4 of PC 7's count of reads waiting stuck at 0)
       caught only after an odd number of fills.
     - The full-queue run starts with a clk_dfi reset and exactly one fill
       of PC 7's queue with 16 reads, four more in its egress behind a
       stalled eg7_ready, proved by a write to PC 6 behind them on lane 3
       leaving within 200 cycles. The reads drain, and a lone write to PC
       7 must leave within t_rfcpb + 24 + 12 cycles, with starve_limit at
       1,023 and the refresh interval at 1,023.
     - The catch must not rest on the parity of the fills (R36).
     - the probe's stuck bit, in every run of make mutant-probe at both
       grades (7 conditions, 37 runs), and tests/bench waiting_count_bit
       (bit 4 of every PC's count), which it now catches first
     - passed
   * - TB-29
     - make mutant-probe: the stuck bit is caught exactly where PC 7's
       queue filled an odd number of times.
     - The stuck bit is caught in every run, and the first error is the
       one of TB-28. The fill counts are still printed.
     - TB-28.
     - make mutant-probe-bad (a run turned to PASS, a fill count removed)
     - passed
   * - TB-30
     - Mutant survivor 110 of the release 1.4 draw: the write flag of the
       queue entry under RAM read stuck at 0 for entry 14 of PC 4, so that
       a write from that entry entering an empty egress takes the read
       rules.
     - The latency run, after a clk_dfi reset with t_rfcpb and the refresh
       interval at 1,023, fills the entries below each queue entry in turn
       with reads to the bank that a refresh has just blocked, on every
       PC. A lone read then leaves, and a write of the same stack ID takes
       that entry and enters the empty egress. It must keep t_rtw (40)
       after the read. One waiting write is above the high watermark (1),
       so it does not wait for the blocked reads, and starve_limit is
       1,023.
     - No run had a write from the affected entry enter an empty egress
       within t_rtw of a read.
     - mutant 110 itself, rebuilt from the sign-off's mutated design with
       this bench (PC 4 write 12 cycles after a read at 7200, 11 at the
       grade)
     - passed
   * - TB-31
     - tb/sweep_misses lists the collision assertion of the queue RAM
       (TB-13).
     - The row is gone. The sweep has no listed miss.
     - The assertion waits for eight reset edges in arb_pc.
     - make seed-sweep-bad keeps its doctored listed miss
     - passed
   * - TB-32
     - make bad-designs: a run is caught when it fails, on the patched copy
       of release 1.2.
     - A run is caught when it fails with an error of the check named for
       its design, on the RTL with the probe. A failure by another check
       counts as a miss.
     - The release 1.2 copy is gone, and each row above names its check.
     - a pattern that matched no error line counted the run as a miss
     - passed

The waits and exact checks that release 1.4 adds to the testbench are
listed below, in the form of section 7.

.. list-table::
   :header-rows: 1
   :widths: 22 40 26 12

   * - Episode
     - Wait or check
     - Bound
     - From
   * - Every test mode (stalls)
     - igL_ready and egN_valid low, no transfer
     - from the third edge of their clock after the rise to the end of
       the domain's reset of the power-up reset, exact
     - Interface 3.4, 6.4
   * - Every test mode (stalls)
     - egN_desc and egN_refresh still
     - fourth clk_dfi edge after the rise to the third after the fall, but
       for the third to fifth edge after a trigger
     - Block 10.4, Interface 3.4
   * - Every run
     - igL_ready and egN_valid change only at a rising edge of their clock
     - within 0.6 ps of the edge
     - Interface 3.4
   * - Reset of one domain alone after a test mode (stalls)
     - Every port low
     - 400 clk_dfi cycles, against 32 clk_noc cycles to reopen and 12 pclk
       cycles to copy the registers
     - Interface 6.1, 6.3, 6.4
   * - Power-up reset after a test mode (stalls)
     - igL_ready rises on every lane after the later reset
     - 32 clk_noc edges; the resets overlap for at least four pclk cycles
       after the fall, against 16 clk_dfi cycles and three pclk cycles
     - Interface 6.3, 6.4
   * - Handshake across the fall (stalls)
     - The offer held through the test mode is taken after the power-up
       reset
     - 40 clk_noc edges after the reset episode
     - Interface 6.3
   * - Before the first test mode (stalls)
     - Every request departed
     - 3,000 cycles, as the other drains
     - Block 7
   * - One fill of PC 7's queue (fullqueue, SG-5)
     - The write to PC 6 behind 20 reads leaves, then the 20 reads drain
     - 200 cycles each, against 20 lane cycles and 12 of latency, and 20
       reads at the bus hold
     - Block 4.1, 6.3
   * - One fill of PC 7's queue (fullqueue, SG-5)
     - The lone write leaves
     - t_rfcpb + 24 + 12 at the programmed values, 400 cycles after the
       clk_dfi reset for the copy of the registers and the first refreshes
     - Block 7
   * - Write in each queue entry (latency)
     - Each PC refreshes after the clk_dfi reset, each read and write
       leaves, the blocked reads leave
     - 600, 300 and 1,500 cycles, against a refresh due after 55 cycles,
       about 30 cycles of path, and t_rfcpb of 1,023
     - Block 7
   * - Write in each queue entry (latency)
     - The write keeps t_rtw after the read
     - at least 40 cycles
     - Block 6.3
