.. ----------------------------------------------------------------------
.. spec.rst: normanby_arb block specification
.. ----------------------------------------------------------------------

################################
Normanby-ARB Block Specification
################################

========
1 Design
========

normanby_arb is the HBM3 pseudo-channel bus-direction arbiter of an AI
training accelerator. One instance serves four HBM3 channels, which are eight
32-bit pseudo-channels (PC 0 to 7) at 7.2 Gb/s, and the chip places 24
instances. Requests arrive from the fabric on four ingress lanes in the
clk_noc domain. Each lane crosses into clk_dfi through its own asynchronous
FIFO, and its descriptors wait in one request queue per pseudo-channel until
they leave on that pseudo-channel's egress port toward the bank sequencer.
Lane L serves PC 2L and PC 2L+1, chosen by the descriptor's pc bit.

Each PC keeps a read or write mode, inserts the turnaround and stack ID gaps
on its data bus, and slots per-bank refreshes into the gaps. Timing
parameters and watermarks are APB registers. The block is implemented flat
in ASAP7 at 900 MHz, with about 50,000 cells and twelve two-clock 32x46
RAMs. Its ports, valid/ready rules and register map are given in the
Normanby-ARB Interface Specification.

The performance targets are listed below.

=============================  =========================================
Quantity                       Target
=============================  =========================================
Egress rate, each PC           one data request every two clk_dfi cycles
Ingress rate, each lane        one descriptor every clk_dfi cycle,
                               bursts at one every clk_noc cycle
Ingress to egress latency      at most 12 clk_dfi cycles (9 planned)
clk_dfi                        900 MHz at SS, 0.63 V, 100 C
=============================  =========================================

============
2 Descriptor
============

Every request is a 46-bit descriptor for a 64-byte access, laid out as
below. Parity is even over all 46 bits, so the exclusive OR of the whole
descriptor is zero.

=======  ============  =====================================
Bits     Field         Use
=======  ============  =====================================
0        dir           0 read, 1 write
1        pc            pseudo-channel within the lane
3:2      sid           stack ID
5:4      bank group    bank group
7:6      bank          bank within the group
22:8     row           passed through
28:23    column        passed through
40:29    tag           passed through
44:41    qos           passed through
45       parity        even parity
=======  ============  =====================================

The bank index within a PC is bits 7:2 read as one number (bank in its two
high bits, then bank group, then sid in its two low bits), so a PC has
64 banks. Data descriptors leave the block exactly as they were accepted.

=======
3 Units
=======

The units and their planned sizes at a queue depth of 24 are listed below.
Clock gates, synchronizers, clock muxes and RAMs sit behind wrapper modules,
so that no other RTL names a library cell.

=========================  ======  ==========  ===========================================  ===========  ========
Unit                       Copies  Clock       Contents                                     Cells each   Cells
=========================  ======  ==========  ===========================================  ===========  ========
Ingress lane               4       clk_noc,    input register, FIFO write side, Gray              600     2,400
                                   clk_dfi     pointers, read side with prefetch, output
                                               register with parity check and PC select
Request queue              8       clk_dfi     entry flops (valid, busy, dir, sid, bank           800     6,400
                                               group, bank, blocked), free-entry finder,
                                               queue RAM write
Age matrix and picker      8       clk_dfi     upper-triangle age bits, oldest eligible         3,100    24,800
                                               read and write
Direction engine           8       clk_dfi     mode, watermarks, starvation counters,             600     4,800
                                               stack ID burst count, issue decision
Refresh slotting           8       clk_dfi     64 due counters, interval timer,                 2,200    17,600
                                               highest-count search, blocked set, release
                                               queue
Egress                     8       clk_dfi     issue pipeline, four-entry buffer, credit          700     5,600
                                               count, spacing timers
APB registers              1       pclk,       register file, snapshot to clk_dfi,              1,500     1,500
                                   clk_dfi     status transfer back
Clock controller           2       PLL clock,  switch, trigger synchronizer, pulse                 80       160
                                   scan_clk    counter, pulse gate
Total                                                                                                    63,260
=========================  ======  ==========  ===========================================  ===========  ========

The sum is about 63,000 cells before scan, clock tree and repair. The age
matrices hold most of the area and grow with the square of the depth, so one
step of the depth moves the total by about 2,200 cells. The queue depth is
the parameter QUEUE_DEPTH of normanby_arb, with a legal range of 16 to 32.
It is set once, after the first synthesis, to the value that brings the
block nearest 50,000 cells. The RAMs keep 32 words at every depth, because
the queue RAM address of an entry is its index.

The first synthesis at a depth of 24 gave 63,878 cells, so the depth is set
to 16, the smallest legal value, where the flat netlist has 51,781 cells.
The measured cells of each unit at a depth of 16 are listed below, from a
synthesis that keeps every module apart (52,589 cells in all).

=========================  ======  ===========  ========
Unit                       Copies  Cells each   Cells
=========================  ======  ===========  ========
Ingress lane               4             580     2,320
Request queue              8           1,210     9,700
Age matrix and picker      8             740     5,900
Direction engine           8             660     5,270
Refresh slotting           8           2,140    17,100
Egress                     8           1,240     9,940
APB registers              1           1,910     1,910
Clock controller           2              30        60
Total, with synchronizers                       52,590
=========================  ======  ===========  ========

==============
4 Request path
==============

4.1 Pipeline
------------

The pipeline from ingress to egress, with empty queues and no gap pending,
is given below in clk_dfi cycles. A clk_noc cycle counts as 0.9 clk_dfi
cycles.

===================================================  ========  ======
Step                                                 Clock     Cycles
===================================================  ========  ======
Input register, FIFO RAM write, Gray pointer update  clk_noc   0.9
First synchronizer stage, at the next clk_dfi edge   clk_dfi   1
Second synchronizer stage                            clk_dfi   1
Empty check and FIFO RAM read                        clk_dfi   1
Output register, parity check and PC select          clk_dfi   1
Queue RAM write and entry flops set                  clk_dfi   1
Pick, issue register, entry valid cleared            clk_dfi   1
Queue RAM read                                       clk_dfi   1
Egress register, egN_valid high                      clk_dfi   1
Total                                                          8.9
===================================================  ========  ======

The sum rounds to 9 cycles, or 10 when the first synchronizer stage goes
metastable and resolves late. The limit is 12 cycles, counted from the
clk_noc edge that accepts the descriptor to the clk_dfi edge after which
egN_valid is high. That leaves two cycles for registers that timing closure
may add, with the metastable case included.

4.2 Lane and queue
------------------

The lane's read side prefetches, so it drains one descriptor per clk_dfi
cycle while the queue of the descriptor's PC has a free entry. A descriptor
whose queue is full stops its lane, which keeps the lane's order at the cost
of the other PC's traffic behind it. A descriptor with bad parity is dropped
in the lane's output register, counted, and reported in the parity status
registers.

An entry becomes eligible one cycle after its write. A picked entry stays
busy, and cannot be allocated, until the edge after its RAM read. The queue
therefore never reads and writes one RAM word on the same edge, and the RAM
wrapper asserts this. A read in the cycle after a write to the same word
returns the new data.

===========
5 Pick loop
===========

The pick loop must close in one clk_dfi cycle in all eight copies, because
back-to-back picks must never see a stale entry. It starts from registered
state only: the entry flops with their blocked bits, the age bits, the mode,
the stack ID burst state and the egress credit count. It forms the read and
write eligibility masks, reduces each against the age bits to a one-hot
oldest entry, lets the direction engine choose one of them or none, and
clears the chosen entry's valid bit. Each pick sees the mode, the waiting
counts and the stack ID burst state that the pick of the cycle before
left. Nothing from a port, the egress buffer's ready input or a RAM enters
the loop. A new entry joins the age matrix as the youngest.

The loop is estimated at about 14 gate levels, which leaves about 70 ps of
slack at SS with RVT cells against 1,111 ps less 33 ps of uncertainty and
the 5% derate.

==============================
6 Direction engine and spacing
==============================

6.1 Modes
---------

Each PC is in read mode or write mode, and read mode after reset. The
engine counts the valid entries of each direction (reads waiting, writes
waiting) and keeps one starvation counter per direction. A starvation
counter counts the cycles in which a request of its direction waits and none
of its direction issues. It clears when one issues or none waits, it stands
still while picks are disabled (section 6.4), and its direction is starved
when it reaches starve_limit.

The conditions for a mode change are listed below, in priority order within
each row.

==============  ==============================================================
New mode        Condition
==============  ==============================================================
Write           write starvation, or writes waiting at least wm_high, or no
                read waiting while a write waits
Read            read starvation, or writes waiting at most wm_low while a
                read waits, or no write waiting while a read waits
==============  ==============================================================

Starvation takes priority over the watermarks. A switch caused by
starvation starts a batch of the new direction, made of the requests of
that direction waiting at the switch (the count is captured then). The mode
is held until the batch has issued, so a turnaround gap is never abandoned
half way and starvation of the other direction cannot switch back before
the batch has gone. The batch ends early when no request of the new
direction waits.

6.2 Stack ID burst
------------------

While reads to another stack ID wait, not blocked by a refresh, the stack
ID of the last read issued
keeps the bus for at most sid_burst reads, counted since a read of another
stack ID last issued. Its reads are then masked until a read of another
stack ID has issued. Every read therefore leaves within a bounded time.

6.3 Spacing
-----------

Spacing is enforced at egress from timers. Each rule below is a minimum
distance between the egress transfers (egN_valid and egN_ready high at a
clk_dfi edge) of two data requests on one port, and it holds against every
earlier transfer, not only the last. A distance of d means that the second
transfer is at least d clk_dfi cycles after the first, so transfers in
consecutive cycles are at distance 1.

The spacing rules are listed below. The bank group of a rule is the
descriptor's bank group field (bits 5:4), whatever its stack ID.

====================================  ===================================  ==================
First transfer                        Second transfer                      Minimum distance
====================================  ===================================  ==================
any data request                      any data request                     2 (bus hold)
read                                  write                                t_rtw
write to bank group g                 read to bank group g                 t_wtr_l
write to bank group g                 read to any other bank group         t_wtr_s
read to stack ID s                    read to any other stack ID           t_sid
====================================  ===================================  ==================

The bus hold of 2 applies whatever the register values, so a register value
below 2 acts as 2. egN_valid stays low until every distance has passed, and
a stall on egN_ready can only lengthen a gap. A refresh descriptor is not a
data request. It waits for no spacing, restarts no timer and may transfer in
the cycle after a data transfer.

6.4 Egress credit and refresh issue
-----------------------------------

The egress buffer has four entries. The picker issues only against a
registered credit count that covers the buffer and every stage in flight. A
credit returns four cycles after its pick at best (pick at P, egress
register at P+2, transfer at P+3, next pick at P+4). One request every two
cycles therefore needs two credits, and four entries hold that rate up to a
round trip of eight cycles, which covers the spare stages of section 4.1.

A refresh issues when the refresh unit offers one and the pick stage issues
no data request in that cycle. A forced refresh takes the issue slot ahead
of a data pick. A refresh needs a credit like a data request. No pick and no
refresh issue while CTRL.enable is low or while the clk_dfi copy of the
registers has not been loaded since the last clk_dfi reset (section 11.3).

6.5 Bounds
----------

With egN_ready high and the bank not blocked by a refresh, the rules above
give the waiting-time bounds below. Each is counted from the acceptance of
the request at ingress, with a free entry in its queue at that time.

=================================================  ===============================================
Case                                               Transfers within (clk_dfi cycles)
=================================================  ===============================================
One write among a read stream, or one read among   starve_limit + 3 x max(t_rtw, t_wtr_s, t_wtr_l)
writes above wm_high                               + (QUEUE_DEPTH + 4) x max(2, t_sid) + 24
One read to stack ID 1 among a stack ID 0 stream   2 x sid_burst + t_sid + 32
=================================================  ===============================================

The 24 cycles cover the latency of section 4.1, the switch itself and
forced refreshes. The request may wait for the requests buffered at its
acceptance, at most four, and then for a batch of the other direction that
a starvation switch captured before the request was picked (section 6.1),
at most QUEUE_DEPTH requests, each leaving at most max(2, t_sid) after the
one before. Without such a batch it waits at most starve_limit for its own
switch and then for the four requests buffered at that switch. While every
waiting request of that batch's direction is held by a refreshing bank,
the wait is longer by the rest of that block. On the way the direction
changes at most three times, each change taking at most max(t_rtw,
t_wtr_s, t_wtr_l): into and out of an earlier request of the request's
own direction that was still buffered at its acceptance, and into the
request itself. The row allows for one such earlier request, and each
further one adds two changes.

==================
7 Refresh slotting
==================

Each PC keeps a 4-bit due count for each of its 64 banks, saturating at 15.
Every ref_interval cycles the next bank in turn, 0 to 63 round robin, gains
one due count. A new ref_interval applies from the next due count. The
refresh candidate is the unblocked bank with the highest due count above
zero, ties going to the lowest index. It is offered while the release queue
has a free entry, and it is forced when its count has reached
postpone_limit. The search reads eight banks a cycle and restarts at each
issue, so one PC issues at most one refresh every 11 cycles, and a new due
count is offered up to 18 cycles after it is gained. An issue in that time
restarts the search, which then offers the count within 10 cycles after
the issue. At a higher demand the counts saturate.

When a refresh issues, its bank joins the blocked set and the release
queue. Its count decrements two edges after the refresh's egress transfer,
while the bank is still blocked, so a refresh that a reset cancels stays
due. The bank stays blocked from that issue edge until t_rfcpb cycles after
the refresh's egress transfer. The block
uses the t_rfcpb in force at the refresh's transfer. Refreshes transfer in
issue order, and the four-entry release queue releases banks in issue
order, so after t_rfcpb is lowered a bank can stay blocked until the banks
refreshed before it have been released. A blocked bank is never offered,
forced or not, so a bank has at most one entry in the release queue and is
never refreshed again while its refresh runs. No refresh issues while the
release queue is full.

Four entries are enough at the default values. A bank is blocked for about
t_rfcpb plus the issue-to-transfer time, about 150 cycles, and a refresh
falls due every ref_interval of 55 cycles, so at most three banks are
blocked at once in steady refresh.

Each queue entry keeps its own blocked bit. It is set and cleared when its
bank's state changes, and looked up from the blocked set when the entry is
written, including a bank that becomes blocked on that same edge. The bank
lookup therefore stays out of the pick loop. A refresh leaves on the egress
port in the format given in the Normanby-ARB Interface Specification,
section 3.2.

===========================
8 Order where requests meet
===========================

Requests of one direction to one bank share every eligibility condition,
so the age matrix takes them oldest first and their arrival order is kept.
Nothing else in a queue is ordered. A read and a write to one address can
therefore leave in either order, and requests to other banks can pass each
other. A refresh blocks its bank from its issue, and the egress order is the
issue order, so a request picked before the refresh can leave ahead of it
and no request to the bank is picked again until the bank is released. Each
lane feeds only its own two PCs, so two lanes never meet on one PC's queue,
engine or port. The outcome of every such meeting, as seen at the ports, is
listed in the Normanby-ARB Interface Specification, section 5.

===========
9 Registers
===========

The APB registers hold the spacing parameters, the refresh parameters, the
watermarks, the stack ID burst, the starvation limit, an enable, the parity
error status and counters, and an interrupt mask. Their map is given in the
Normanby-ARB Interface Specification, section 4.

The registers are kept on the pclk side. A write marks them changed, and a
snapshot of every configuration field crosses to clk_dfi by a request and
acknowledge toggle pair, with the data held stable while the request is
outstanding. The latest write therefore always arrives, and apb_ready needs
no wait state. The parity error counters are kept in clk_dfi and cross back
to pclk the same way.

===================
10 Clocks and modes
===================

10.1 Clocks
-----------

The clocks are listed below. clk_dfi and clk_noc each pass through their own
clock controller. The pclk domain takes scan_clk through a static clock mux
while test_mode is high.

========  ===================  ===========  =====  ================================================
Clock     Frequency            Source       Edge   Reaches
========  ===================  ===========  =====  ================================================
clk_dfi   900 MHz (1.111 ns)   PHY PLL      south  queues, pickers, engines, refresh, egress, lane
                                                   read sides, rclk of 12 RAMs, wclk of 8 queue RAMs
clk_noc   1.0 GHz              fabric PLL   north  input registers, FIFO write sides, wclk of 4 FIFO
                                                   RAMs
pclk      100 MHz              APB          west   register file
scan_clk  100 MHz              tester       west   every chain flop in shift mode, the controllers'
                                                   control flops, the pclk domain in test
========  ===================  ===========  =====  ================================================

The three functional clocks are asynchronous to each other.

10.2 Clock controllers
----------------------

Each controller contains a glitch-free switch between its PLL clock and
scan_clk, a two-stage trigger synchronizer, a two-stage test_mode
synchronizer and a pulse counter on the switched clock, and the pulse gate,
which drives the tree. A fast clock passes three SLVT cells inside the
controller (the switch's AND and OR, and the pulse gate).

In functional mode the switch selects the PLL clock and the pulse gate is
open. In shift mode scan_clk is selected and the gate is open. In capture
mode the PLL clock is selected and the gate is closed until test_trigger,
synchronized on the switched clock, opens it for exactly one or two pulses.
The count is set by a control flop that is loaded on a scan chain, clocked
by scan_clk and otherwise holds its value.

The gate enable in capture mode also requires the test_trigger pin to be
high, besides a pulse pending in the counter. Values that a shift leaves in
the synchronizer and counter therefore cannot open the gate before the
trigger, and the counter clears within three switched clock edges while the
synchronized trigger is low. The tester keeps test_trigger low until then,
raises it to start the pulses and lowers it only after them (Normanby-ARB
Interface Specification, section 7.2).

The switch's select flops stay off the scan chains, because shifting them
would stop the shift clock. They are clocked on the falling PLL edge and
change over break-before-make. They are set to the PLL clock
asynchronously while test_mode is low, so functional mode needs no scan_clk
edge. The switch changes over only with scan_clk stopped low and the PLL
clock running. The only other flops off the chains are those of the port
enables (section 10.5) and the spare cells (section 15.4).

10.3 Modes
----------

The three modes, their pin settings and what each times are given below.

=======  =========  =======  =============================================================
Mode     test_mode  scan_en  Timed
=======  =========  =======  =============================================================
func     0          0        clk_dfi, clk_noc and pclk, each within its domain, with every
                             crossing bounded by set_max_delay
shift    1          1        scan_clk at 10 ns on every chain flop, through both
                             controllers and the pclk mux
capture  1          0        clk_dfi and clk_noc at speed, each within its own domain, and
                             scan_clk on the pclk domain
=======  =========  =======  =============================================================

In capture mode every path that is not launched and captured in one fast
domain is excluded by an exception with its written reason.

10.4 Test mode synchronizer
---------------------------

test_mode is asynchronous to the PLL clocks, so a pulse gate whose test
enable came straight from the pin could see it change inside the setup
window of the gate's latch and clip a pulse. Each controller therefore
passes test_mode through a two-stage synchronizer (u_test_mode_sync, an
arb_sync) on its switched clock, and the test enable of its pulse gate (SE
of the ICGx2) is the following.

::

    gate_open = !test_mode_synced || scan_selected

Release 1.2 built this synchronizer from spare flops as a metal-only
change. From release 1.4 it is part of the RTL, with the same edge counts.
The switch keeps the raw test_mode, because its asynchronous set and clear
are the power-up path of section 10.2. The second stage holds the
complement of the first (arb_sync with STAGE2_INVERTED set), so each stage
maps onto a scan flop with only an inverting output, with no cell between
them. The first stage also leaves the controller as test_mode_seen, and
the switch's scan select as scan_selected, both for the port enable of its
domain (section 10.5).

The behaviour of each gate is given below. Edges are rising edges of the
controller's PLL clock, with e1 the first after the change of test_mode.

=======================================  =================================================
Case                                     Pulse gate
=======================================  =================================================
test_mode rises, PLL clock running       passes e1 and e2, and e3 as well when stage 1
                                         takes the change one edge late, then only the
                                         capture pulses
test_mode falls, PLL clock selected      shut at e1 and e2, open from e3, or from e4 when
                                         stage 1 is late
test_mode falls, scan_clk still          the switch changes at any phase, so scan_en is
selected                                 lowered with scan_clk stopped low at least 20 ns
                                         before (Normanby-ARB Interface Specification,
                                         section 7.3)
Power-up, test_mode low                  unknown for two edges, then open, inside the
                                         resets of section 11.1
Shift                                    open by scan_selected, with SE a case constant
Capture                                  shut but for the trigger's pulses, with
                                         test_mode_synced at 1
=======================================  =================================================

Both synchronizer flops are ordinary scan flops. Off the chains, a stuck
fault in them that stops the functional clock would pass every pattern
(Normanby-ARB Design Review, section 4, row ECO-3). Every scan load must
leave test_mode_synced at 1, which is stage 1 at 1 and stage 2 at 0. The
Normanby-ARB Interface Specification, section 7.4, gives this load
constraint and its reason.

The path from stage 2 through the gate_open logic to SE is timed as the
clock gate's setup check on the switched clock, at the PLL clock's period
in func and capture. In shift, scan_selected holds SE high by case
analysis, so there is nothing to time. test_mode is a case constant in
every mode, so the path into stage 1 has no crossing bound (section 12),
and the pulse tests' test_mode sweep covers the change of mode instead
(section 16).

10.5 Port enables
-----------------

Each fast domain has one port enable (arb_port_enable), u_port_enable_noc
for the four lanes and u_port_enable_dfi for the eight egress ports. It is
clocked by the domain's gated tree clock, the controller's output, and
each port shows its own registered value gated by it, as below.

::

    igL_ready = ready_q && port_enable    (arb_fifo_write)
    egN_valid = valid_q & port_enable     (arb_egress)

The lane accepts a descriptor, and the egress counts a transfer, only on
the gated signal, so the block and its neighbour see the same handshakes.
The twelve AND gates stand after the port flops, and nothing is added
before them.

The enable holds the four flops below.

============  ===============================================================
Flop          Holds
============  ===============================================================
enable        the port enable
overlap_seen  the domain's reset has overlapped the other domain's
test_history  test_active at the last two edges (two bits)
============  ===============================================================

test_active is the controller's first synchronizer stage (test_mode_seen)
or the clock switch's scan select (scan_selected). The enable never samples
the raw test_mode. both_in_reset is high when the domain's own
synchronized reset and the other domain's reset port, synchronized on this
domain's clock (u_reset_sync_noc_on_dfi, u_reset_sync_dfi_on_noc), are
both high and test_history is 0. At each edge of the gated clock the flops
change as below, the first matching row taking priority.

=======================  ==============================  ==============================
Condition at the edge    overlap_seen                    enable
=======================  ==============================  ==============================
test_active high         cleared                         cleared
Own reset high           set if both_in_reset, else      cleared if both_in_reset, else
                         held                            held
Own reset low            cleared                         set if overlap_seen, else held
=======================  ==============================  ==============================

The enable therefore falls at the first edge at which it sees test_active
or an overlap of the resets. It rises only at the first edge after a reset
of its own domain that overlapped the other domain's, counted once two
edges have passed without test_active. A reset of one domain alone leaves
it as it was, high in functional use and low after a test mode (section
11.4). At power-up it is unknown until the overlap of the power-up reset
is seen, while the reset itself holds ready_q and valid_q low, and it
rises at the first edge after its domain's reset ends.

The four flops are plain flops off the scan chains (the flow's scan
exclusion names u_port_enable_*), because a chain flop could be unloaded
at 1 while its domain holds chain data. No shift, capture or scan load can
set the enable. In shift the first synchronizer stage is a chain flop and
holds chain data, but scan_selected is high for as long as the switch
selects scan_clk, so every shift clock clears the enable. In capture the
switch runs the PLL clock, and stage 1, on the ungated switched clock,
samples test_mode again at the first PLL edge after the switch returns.
That is before the trigger synchronizer can open the gate, so test_active
is high at every capture pulse. After a load that breaks the constraint
of the Normanby-ARB Interface Specification, section 7.4, the gate can
pass one of the first two PLL edges. test_history still holds the shift's
1s there, so no overlap can count. The enables are 0 throughout
every test mode, so the outputs of the twelve AND gates cannot be observed
by capture, and their faults are untestable by scan.

At the rise of test_mode with the PLL clock running, stage 1 sets at e1,
or at e2 when it takes the change one edge late, and stage 2 sets one edge
after it. The enable reads stage 1 at the next edge and falls there, at
the edge at which stage 2 sets, which is the last edge that the gate
passes. Its clock arrives behind the pulse gate and the tree, later than
stage 1's, but stage 1's route from the controller at the centre of its
sinks to the enable at the middle of the edge is longer still, so the
routed pulse tests at SS and FF show the same edges as the RTL. Every
handshake shown up to and including the edge at which the enable falls is
taken, and none is shown after it. The cases below hold for each domain
on its own PLL clock, the lanes on clk_noc and the egress ports on
clk_dfi.

================  ====================  ==============  ======================
Stage 1 sets at   Enable falls, stage   Gate passes     Handshakes possible at
                  2 sets
================  ====================  ==============  ======================
e1                e2                    e1, e2          e1, e2
e2                e3                    e1, e2, e3      e1, e2, e3
================  ====================  ==============  ======================

The path from stage 1 to the enable is not timed, because test_mode is a
case constant in every mode, and section 10.6 gives the failure rate that
this leaves. The table needs the PLL clock to pass e2 after the rise. The
switch passes the PLL clock only up to the rising edge before the second
falling edge after scan_en rises, so scan_en rises at least 20 ns after
test_mode (Normanby-ARB Interface Specification, section 7.3). An earlier
rise could stop the clock before the enable has fallen, and the port would
then show its last value while the neighbour's clock keeps running, until
the first shift clock clears the enable.

If test_mode rises with the PLL clock stopped, nothing in the domain is
clocked and the port keeps its last value while the clock is stopped. The
enable is cleared at the first edge that reaches it once stage 1 has set.
That is the first shift clock (through scan_selected) or the PLL edge
after the one at which stage 1 sets, whichever comes first. Once the PLL
clock runs again with scan_en low, the table above applies from its first
edge.

At the fall of test_mode the enable stays low. Its clock has no edge until
the gate opens, and test_history then needs two edges without test_active
before an overlap of the resets can count. The edges after the fall are
listed below.

=======================  ==================  ================================
PLL edge after the fall  Pulse gate          Enable
=======================  ==================  ================================
e1, e2                   shut                low, no edge
e3, or e4 when stage 1   first edge passed   low, test_history 2'b10
is late
next edge                passes              low, test_history 2'b00
e5 (e6) and later        passes              low, and an overlap of the
                                             resets can count (section 11.4)
=======================  ==================  ================================

Each enable is placed at the middle of its edge, clk_noc's on the north
beside the lanes and clk_dfi's on the south beside the egress ports, and
drives its four lanes or eight ports through buffers. It is not
replicated. Its path ends at the ports, so its bound is the port budget
less the clock's insertion delay at the enable. The bounds are listed
below, from the budgets of sections 14.2 and 18.3 and the insertion delay
of 276 ps of the release 1.2 layout (run R16). The insertion delay of the
release 1.4 layout is not yet measured.

=========  =====  ==========================  ============
Port       Grade  From the clock pin (ps)     After 276 ps
=========  =====  ==========================  ============
igL_ready  7200   1,000 - 500 - 30 = 470      194
egN_valid  7200   1,111 - 400 - 33 = 678      402
igL_ready  8000   995 - 500 - 30 = 465        189
egN_valid  8000   1,000 - 400 - 33 = 567      291
=========  =====  ==========================  ============

The 8000 grade binds, with about 190 ps for igL_ready and 290 ps for
egN_valid. A single enable at the controller, reaching lane 3 in about
400 ps, would miss it (Normanby-ARB Design Review, section 8, row RB-4).
The port flops' own paths keep their margins. egN_valid had +395.0 ps and
igL_ready +297.1 ps at SS at 7200 on the release 1.1 layout (run R11),
and at the 8000 grade these become about +284 ps and +292 ps before the
AND gate, because the output budgets are absolute.

10.6 Failure rate at a change of test_mode
------------------------------------------

One flop of each domain samples test_mode while the PLL clock runs, stage 1
of the controller's synchronizer. Stage 2 and the port enable both read
stage 1 at the next edge, stage 2 for the pulse gate and the enable for
the ports. A failure is a stage 1 that has not resolved by that edge.
Stage 2 can then clip a pulse at the gate's last edge after the rise or
its first edge after the fall. At the rise, stage 2 and the enable can
also take different values. If stage 2 shuts the gate while the enable
stays high, the enable falls only at the next edge that reaches it, the
first shift clock or capture pulse, and until then the port can show a
handshake that the block does not take. Otherwise the two read the same
resolved stage 1 and cannot disagree. At the fall the enable has no edge
until the gate opens, so only stage 2 reads stage 1 there.

The enable reads stage 1 rather than the raw test_mode, because it drives
the ports directly. Sampling test_mode itself, it would have only the
slack of its path to the ports to resolve in, about 190 ps for igL_ready
at the 8000 grade (Normanby-ARB Design Review, section 8, row RB-6).

The probability of a failure at one change of test_mode, and the mean time
between failures at f_change changes per second, are given below.

::

    P    = T_w x f_clk x exp(-t_r / tau)
    MTBF = 1 / (f_change x P)

T_w is the flop's metastability window, tau its resolution time constant,
f_clk the PLL clock, and t_r the time from the sampling edge to the latest
moment at which the output is used. The kit gives no metastability data,
so the figures below assume T_w = 30 ps and tau = 20 ps for SDFHx1 at SS,
at the 8000 grade's clocks. They are estimates.

=====================  =================================================  ================
Reader of stage 1      t_r                                                P per change
=====================  =================================================  ================
Stage 2, each domain   about 900 ps, a period less clock-to-output and    1 x 10^-21
                       setup, with no cell between the stages
Enable, each domain    a period less clock-to-output and setup, less      about 1 x 10^-21
                       the part of stage 1's route to the enable that
                       the enable's later clock does not cover
=====================  =================================================  ================

Stage 2 fails only through an unresolved stage 1, at about 1 x 10^-21 per
change, an MTBF of about 4 x 10^13 years at one change of test_mode per
second. The enable reads the same stage 1 one edge later, so the two can
disagree only through an unresolved stage 1 as well. Its margin is the
period less the excess of stage 1's route over the skew between their
clocks. The path is not timed, because test_mode is a case constant in
every mode. The routed pulse tests show that the route is longer than the
skew, since the enable falls at the same edges as in the RTL, but they do
not measure by how much. Every 20 ps of excess raises the enable's
probability by a factor of e, and 200 ps would give about 2 x 10^-17. Had
the route been shorter than the skew, the enable would take stage 1 at the
edge at which stage 1 samples test_mode, fall one edge earlier, and fail
only through a stage 1 still unresolved when its clock arrives, then
resolving within the slack of its port path (about 4 x 10^-11 per change
at 220 ps of skew and 190 ps of slack). Both figures are estimates on the
assumed T_w and tau.

10.7 pclk mux
-------------

The pclk domain takes scan_clk through a static mux (arb_clock_mux, an
AO22 with an INVx1 on its select) that selects on the raw test_mode. A
change of test_mode while pclk is high can cut a pclk pulse short, so that
some register flops and the snapshot toggle are clocked and others are
not. No glitch-free switch is added. One that takes test_mode without a
synchronizer clips pulses as the fast gates did before section 10.4, and
one with synchronizers cannot leave a clock that is stopped, so a rise of
test_mode with pclk stopped low would leave the register file's chain
without a shift clock (Normanby-ARB Design Review, section 8, row RB-3).
Every short pulse comes at a change of test_mode and is followed by a
shift or by the power-up reset of section 11.4. The Normanby-ARB Interface
Specification, section 7.3, derives each case and shows that no rule on
pclk remains.

=========
11 Resets
=========

11.1 Domain resets
------------------

Each domain has its own active-low reset port, which a two-stage
synchronizer turns into a synchronous active-high reset inside the block.
No ASAP7 scan flop has an asynchronous reset, so every flop but the
switch's select flops resets synchronously, and each clock must run while
its reset is low. A reset reaches the flops at the third edge of its clock
after the port falls, or at the fourth when the first stage goes
metastable, and it ends as late after the port rises. Each reset must be
held low for at least four cycles of its clock. At power-up the FIFO
pointers start unknown, so rst_dfi_n and rst_noc_n must be low together for
at least 16 clk_dfi cycles with both clocks running. The same reset is
required after every test mode (section 11.4).

No port accepts a transfer while the logic behind it is in reset. In
functional use, with no test mode since the last power-up reset, a reset of
one domain alone has the effects below.

==========  ==================================================================
Reset       Effect
==========  ==================================================================
rst_dfi_n   Queues, age matrices, engines, the refresh search, egress pipelines
            and the parity error counters clear, and egN_valid is low. Requests
            in the queues and egress pipelines are lost. The record of what has
            been sent to the memory runs on through the reset: the spacing
            timers, the due counts with the interval, the blocked set and the
            release queue. A refresh that has issued but not transferred is
            cancelled from the second edge of the reset, so its bank is
            released in queue order and its count, which decrements only at
            the transfer, stays due. The register copy holds the defaults
            during the reset, so an interval that ends there restarts with the
            default ref_interval. Only a reset in which the clk_dfi reset and
            the clk_dfi copy of the clk_noc reset are high at one edge clears
            the record, as at power-up. The lanes' read stages
            clear and fetch again from their committed read pointers, which
            advance only when a descriptor passes into a queue or is dropped,
            so nothing held in a lane is lost. The FIFOs keep their words and
            pointers, and the lanes go on accepting until their FIFOs fill.
            Picks resume once the registers have been loaded again
            (section 11.3). This holds when rst_noc_n has been high for at
            least six clk_noc cycles when rst_dfi_n falls (section 11.2).
rst_noc_n   igL_ready is low. A descriptor accepted on the edge at which the
            reset arrives is still written to the FIFO, so nothing accepted is
            lost. The FIFOs keep their words and pointers, the read sides drain
            what was written and the queues go on normally.
presetn     The registers return to their defaults, apb_ready is low and no APB
            transfer completes. The clk_dfi copy keeps its values until the
            reset ends, then takes the defaults from a fresh snapshot. The
            parity error counts in clk_dfi are kept and are copied to pclk
            again after the reset.
==========  ==================================================================

11.2 FIFO pointer clear
-----------------------

A FIFO's pointers clear only in a flush, which happens when both of its
domains are in reset, as at power-up. A reset of one side alone clears no
pointer, so a Gray pointer never jumps and the other side never reads a
stale word. The flush is a handshake that holds for resets overlapping by
any length, a single clk_noc cycle included. Besides the Gray pointers, the
signals below cross between the two sides of each lane, each through a
two-stage synchronizer.

================  ========  =====================================================
Signal            From      Meaning
================  ========  =====================================================
write_reset       clk_noc   the write side is in reset
write_request     clk_noc   four-phase request, raised once after every reset or
                            flush of the write side
write_flush_ack   clk_noc   the write side has cleared its pointers in the flush
read_flush        clk_dfi   the flush state of the lane
read_echo         clk_dfi   write_request, returned
================  ========  =====================================================

The read side decides every flush, and the sequence is as follows:

1. The read side enters the flush state (read_flush high) when it is in
   reset, sees write_reset, and sees write_flush_ack low from any earlier
   flush. After eight cycles of its own reset it does so whatever
   write_flush_ack shows, which settles the unknown state at power-up.
2. In the flush the read side clears its read and fetch pointers, binary and
   Gray, and keeps the lane output invalid.
3. The write side, on seeing read_flush, clears its write pointer, stops
   writing the RAM and holds igL_ready low. One cycle later it raises
   write_flush_ack.
4. The read side leaves the flush once it has been in it for two cycles,
   sees write_flush_ack, its own reset has ended and read_echo is low.
5. The write side sees read_flush fall and lowers write_flush_ack. Once its
   own reset has also ended, it completes one four-phase round of
   write_request and read_echo, and only then raises igL_ready. The same
   round follows every reset of the write side alone.

write_request falls only after write_reset has fallen, so the last echo of
the round arrives after any flush that the read side could still decide
from that reset. A descriptor accepted after igL_ready rises is therefore
never flushed, and every descriptor in a FIFO when it flushes is lost. The
design asserts that neither side leaves the flush before it has seen the
other side's acknowledgement, that the pointers are clear in the flush and
that a Gray pointer never changes by more than one bit outside it.

11.3 Registers after a clk_dfi reset
------------------------------------

A clk_dfi reset clears the clk_dfi copy of the registers and its loaded
flag. The flag crosses to pclk, and the pclk side then keeps sending fresh
snapshots, whether or not a register has changed, until the flag is seen
set again. A snapshot that arrives during the reset is acknowledged and not
taken. Picks and refresh issue stay blocked until a fresh snapshot has
arrived after the reset, so no request leaves with default timing while
other values are programmed. Power-up takes the same path.

11.4 Reset after a test mode
----------------------------

A shift leaves chain data in every chain flop, the FIFO pointers, the flush
handshake, the reset synchronizers and the register file included, and a
capture leaves the captured values. After every test mode the block
therefore works again only once the power-up reset of section 11.1 has
been applied. rst_dfi_n and rst_noc_n are then low together for at least
16 clk_dfi cycles with both clocks running, and presetn is low together
with rst_dfi_n for at least three pclk cycles. presetn is part of it
because the clk_dfi copy of the registers is reloaded from the pclk side
(section 11.3), which holds chain data as well. Each overlap is counted
after test_mode has fallen, and the resets may be asserted before it.

The port enables of section 10.5 keep the ports quiet until then. An
enable counts an overlap only when its domain's own synchronized reset and
its copy of the other domain's reset are both high, and only once
test_history shows two edges without test_active, because the reset
synchronizers hold chain data for two edges after a test mode. After the
fall of test_mode that is from the third edge that the pulse gate passes,
which is the fifth or sixth edge of the PLL clock. The outcomes after a
test mode are listed below.

===================================  ==============================================
Resets after a test mode             Ports
===================================  ==============================================
Power-up reset                       each enable rises at the first edge after its
                                     domain's reset ends, and the ports reopen from
                                     an empty block as after power-up
rst_dfi_n alone or rst_noc_n alone,  igL_ready and egN_valid stay low in both
once or several times                domains until a power-up reset
Overlap shorter than the power-up    not allowed, because an enable sees the other
reset's                              domain's reset sooner than the flush of
                                     section 11.2 is decided, so it can count an
                                     overlap that flushed no FIFO
===================================  ==============================================

A reset of one domain alone must not reopen the ports after a shift,
because a lane's read side would then drain stale descriptors with good
parity from the shifted pointers, and the clk_dfi copy would reload
shifted register values (Normanby-ARB Design Review, section 8, row
RB-1). The enables do not look
at presetn, so the block does not check that part of the rule. In
functional use the enables stay high through a reset of one domain alone,
and the effects of section 11.1 apply unchanged.

============
12 Crossings
============

The signals that cross between clock domains are listed below. Every
synchronizer has two stages, its first stage is named sync_stage1, and no
scan chain ends on a first stage.

============================================  ==================  ===========================================
Signal                                        Direction           Scheme
============================================  ==================  ===========================================
Gray write pointer, each FIFO                 clk_noc to clk_dfi  two-stage synchronizer
Gray read pointer, each FIFO                  clk_dfi to clk_noc  two-stage synchronizer
FIFO words                                    clk_noc to clk_dfi  through the RAM, qualified by the pointers
FIFO reset indications and acknowledgements   both ways           two-stage synchronizer
Register snapshot                             pclk to clk_dfi     held data, qualified by a toggle pair
Parity error counts                           clk_dfi to pclk     held data, qualified by a toggle pair
clk_dfi reset indication                      clk_dfi to pclk     two-stage synchronizer
Reset ports                                   port to domain      two-stage synchronizer
Other fast domain's reset port                port to domain      two-stage synchronizer (section 10.5)
test_trigger                                  port to each        two-stage synchronizer on the switched clock
                                              controller
============================================  ==================  ===========================================

Every crossing path is bounded by set_max_delay, without clock latency and
with no hold check, to the shorter period of its two clocks (1.0 ns between
clk_noc and clk_dfi, 1.111 ns between pclk and clk_dfi). Every bit of a Gray
pointer or of held data therefore reaches its first stage within one
capture cycle. The reset ports and test_trigger are bounded to one period of
the fastest clock that they reach.

test_mode is not listed, although it passes a two-stage synchronizer in
each controller (section 10.4). The port enables take it from the first
stage of that synchronizer, on a path within the domain (section 10.5). It
is a case constant in every mode, so a bound on it would match no path.

===========
13 Memories
===========

All twelve RAMs are the kit's two-clock 32x46 register file,
fakeregfile_32x46, 6.08 by 16.80 um with its pins on one edge on M4. Four
hold the lane FIFOs (wclk on clk_noc, rclk on clk_dfi) and eight hold the
request queues (both clocks on clk_dfi). Read data appears after the rclk
edge that samples ren and raddr, and the output holds while ren is low. The
queue RAMs never read and write one word on one edge.

The kit's behavioural model ORs a write into the old word, so the project
simulates the RAM with its own model, models/fakeregfile_32x46.sv, which
stores the written data. The kit's Liberty view is typical only (0.7 V,
25 C), with a clock-to-output time of 218 ps and a setup and hold time of
50 ps. Every figure that rests on it, the RAM paths at SS and FF included,
is an estimate, and the RAM instances take a 10% derate. Each RAM is
counted at 1.0 mW in the IR drop analysis.

==========
14 Budgets
==========

14.1 Timing targets
-------------------

The timing targets are listed below. Setup is met at SS (0.63 V, 100 C) and
hold at SS and FF, with extracted parasitics.

=============================  ===============================================
Item                           Target
=============================  ===============================================
Setup uncertainty              33 ps on clk_dfi, pclk and scan_clk, 30 ps on
                               clk_noc
Hold uncertainty               8 ps
Derate                         5% early and late on cells and nets, 10% on the
                               RAMs
SLVT share                     at most 25% of cells
=============================  ===============================================

The layout repairs hold 10 ps past the uncertainty in every mode at both
corners, on extracted wires after routing. The margin covers the
difference between the layout's extraction and the sign-off's, a few ps,
and the chip's flat timing, which reads hold inside a block about 5 ps worse
than the block alone. Setup is repaired there to 50 ps where routing has
cost it.

14.2 Ports
----------

The port budgets apply in func mode and count from the mean clock arrival at
the port registers. Inputs are driven by BUFx4_ASAP7_75t_R and outputs carry
4 fF. The table gives the time left inside the block, which is the period
less the outside delay and the setup uncertainty.

=====================================  ========  ===========  ============  ===========
Ports                                  Clock     Period (ps)  Outside (ps)  Inside (ps)
=====================================  ========  ===========  ============  ===========
igL_valid, igL_desc                    clk_noc   1,000        550           420
igL_ready                              clk_noc   1,000        500           470
egN_ready                              clk_dfi   1,111        450           628
egN_valid, egN_desc, egN_refresh       clk_dfi   1,111        400           678
APB inputs                             pclk      10,000       4,500         5,467
apb_rdata, apb_ready, apb_slverr, irq  pclk      10,000       4,500         5,467
=====================================  ========  ===========  ============  ===========

igL_valid and igL_desc go straight into flops, and igL_ready and every
egress output come straight from flops, so each of these paths is a buffer
and a wire. egN_ready only moves the egress buffer, through a few gates.

14.3 Clock insertion delay
--------------------------

Insertion delay is at most 350 ps at SS from each fast clock pin, through its
controller, to every flop and RAM clock pin, in every mode, with a skew of at
most 80 ps. The budget below places each controller at the centre of its
sinks and routes the trunks on M5 to M7. The clk_dfi tree spans about 140 um
from the core's centre to its farthest corner, and the clk_noc tree spans
only the north half of the core.

========================  =======  =======  ================
Segment (ps)              clk_dfi  clk_noc  scan_clk (shift)
========================  =======  =======  ================
Pin to controller         40       30       50
Controller, 3 SLVT cells  75       75       75
Tree                      200      150      200
Margin                    35       95       25
Total                     350      350      350
========================  =======  =======  ================

Clock buffers may be SLVT, within the SLVT share of section 14.1.

======================
15 Floorplan and power
======================

15.1 Outline
------------

The outline is sized from the scan-mapped netlist, in which every flop is an
SDFHx1 of 0.36 um2, plus the taps, the hold cells and the clock tree. Every
RAM input needs a hold cell at FF, because a flop's clock-to-output time
there (42 ps) is shorter than the RAM's hold time with its derate and
uncertainty (63 ps). That is 58 inputs on each of the 12 RAMs, about 700
cells. The estimate at a queue depth of 24 is given below.

==============================  ======  =================  ==========
Item                            Count   Area each (um2)    Area (um2)
==============================  ======  =================  ==========
Scan flops (SDFHx1)             7,600   0.36               2,740
Other cells, mean (estimate)    55,400  0.10               5,540
RAMs                            12      102.1              1,225
Tap cells                                                  105
Hold cells                      700     0.10               70
Clock tree buffers              400     0.10               40
Total                                                      9,720
==============================  ======  =================  ==========

Rounded up to 10,000 um2 for timing repair, this at a utilization of 52%
gives a core of 19,200 um2, which is
164 by 117 um at 1.4:1. The outline is derived again from the first
synthesis at the chosen depth and fixed at RTL freeze. Utilization is
measured on the placed layout after the scan swap and the taps.

The frozen netlist of release 1.2 at a depth of 16 had 52,238 cells.
Placed with scan flops and taps, its cells and RAMs covered 9,395 um2, so
the core was set at 17,965 um2 (159.948 by 112.320 um) and the die at
166.428 by 118.800 um (1.401:1, 19,772 um2), with placed utilization of
52.3% and routed utilization of 53.4% (run R11).

Release 1.4 keeps that outline, given to the floorplan as 2,962 sites by
416 rows, so that every pin stays where it was. Its frozen netlist has
51,469 cells (run R41). Placed with scan flops and taps, its cells and RAMs
cover 9,472 um2, a placed utilization of 52.7%. The clock trees, hold
buffers and repair, the repair after routing included, bring the routed
layout to 53.9% (run R42).

The utilization target is the logic's. The utilization script counts the
logic cells with the taps and the RAMs against it, and then adds the spare
cells (section 15.4), the decap (section 15.5) and the fill one at a time.
On the routed layout of run R43, the layout of R42 rebuilt bit for bit,
that is 53.9% for the logic, 54.5% with the spares, 83.7% with the decap
and 97.8% with the fill, against 53.4%, 54.1%, 83.3% and 97.8% in release
1.2 (run R11). The rest lies in the strips around the RAMs, which hold no
rows.

15.2 Placement and pins
-----------------------

The core is cut into four vertical slices, lane 0 on the west to lane 3 on
the east. Each slice holds its lane's FIFO RAM against the north edge under
the lane's pins, its two PCs' logic in the middle, and its two queue RAMs
against the south edge beside their egress pins. The RAM pin edges face the
slice's logic and keep about 5 um clear of other macros for hold buffers.
The APB registers sit at the west edge.

The pins per edge are listed below, each group in lane and PC order.

=====  ==========================================  ====  ===================
Edge   Ports                                       Pins  Length (um)
=====  ==========================================  ====  ===================
North  ingress lanes, clk_noc, rst_noc_n           194   164
South  egress ports, clk_dfi, rst_dfi_n            394   164, 0.42 per pin
West   APB, irq, test, pclk, scan_clk, presetn     104   117
=====  ==========================================  ====  ===================

15.3 Power
----------

Signals route on M2 to M7. The grid is a mesh on M8 and M9, joined to the
rails through stacked vias, with the block's supply pins on M9. The static
drop is at most 3% per rail, with each RAM at its Liberty power for the
activity of the testbench's workload run plus 1.0 mW.

The RAMs set the drop. Each draws about 6 mW (8.6 mA on VDD), which enters
through its M4 supply bars from M5 straps, and these reach the M8 straps
through stacked vias. The table below gives the RAM grid and the current
through each part of it.

=================================  ======================  ===========
Part                               Size                    Current
=================================  ======================  ===========
M5 straps over a RAM               0.312 um, pitch 2.0 um  4.3 mA each
M5 to M8 stacks, per crossing      7 rows by 4 cuts        1.4 mA
M4 to M5 vias, per bar crossing    5 cuts                  0.4 mA
=================================  ======================  ===========

Four rows of single cuts, as in the first layouts, left 7 ohm in each stack
and a drop of 2.83% on VDD. The M6 landing of a stack is 0.522 um high at
seven rows, under the rule deck's limit of 0.64 um.

15.4 Spare cells
----------------

Spare cells let a late functional fix be made as a change to the metal and
via masks only. They stand in clusters, placed after global placement and
before legalization. Every logic cell must be within 25 um, measured
Manhattan, of a cluster's centre. The core is cut into tiles of at most 0.9 times that
distance in each direction, 8 columns by 5 rows of 19.99 by 22.46 um, with a
cluster at each tile's centre. A point of a tile is then at most 21.2 um
from the centre, and the 3.8 um left over is for clusters that the RAMs'
keep-outs push aside. Each clock controller gets a further cluster four
rows below the centre of its pulse gate's sinks, where the controller
itself is placed.

A cluster holds the functions that a fix in this netlist is built from,
taken from the synthesized netlist's cell mix. The table below gives one
grid cluster and the instances of the same function in the frozen netlist
of release 1.1, from which the contents were chosen. Release 1.4 keeps the
same contents.

================  =====  =========================================
Cell              Count  Instances of the function in the netlist
================  =====  =========================================
INVx1, INVx3      2, 1   12,399 INVx1, 484 INVx2, 332 INVx3
BUFx2, BUFx4      1, 1   1,561 BUFx2, 1,212 BUFx4
NAND2x1           2      347
NOR2x1            2      645
AND2x2, OR2x2     1, 1   1,383 and 1,492
AO21x1, AO32x1    1, 1   3,173 and 7,947
OA21x2, OA211x2   1, 1   1,315 and 1,150
AOI21x1           1      114
OAI21x1, OAI22x1  1, 1   310 and 704
XOR2x2, XNOR2x2   1, 1   348 and 189
SDFHx1            2      10,293, the scan flop of every chain
TIELOx1, TIEHIx1  1, 1   tie cells of the cluster
================  =====  =========================================

The two controller clusters add the cells of the clock path, all as the
controllers use them: an ICGx2 and an AND2x4, OR2x6, BUFx4 and two INVx1 in
SLVT, and a DFFASRHQNx1 like the switch's select flops.

Every input of a spare is tied to its cluster's TIELOx1, except the
active-low set and reset of the DFFASRHQNx1, which go to its TIEHIx1.
Outputs are open. Spare gates are marked dont_touch so that timing repair
neither sizes nor removes them. The flops and the clock gate are left free,
because the tree builder stops on a sequential cell that must not be
touched. A spare flop's clock is tied low, so it stays off the clock trees
and off the scan chains, and the scan description lists it as such.
Timing sees the spare flops as unclocked registers, which the placement
check allows for them alone.

There are 42 clusters of 1,022 cells, 119.9 um2 in all, which is 1.5% of
the logic area at placement (8,246 um2 in run R43, 8,169 um2 in release
1.2). Utilization is stated for the logic without them (section 15.1).
The floorplan and scan check confirms on the placed and the final layout
that each cluster holds exactly its cells, that the inputs are on the
cluster's tie cells and the outputs open, that every logic cell is within
25 um of a cluster, and that the controller clusters are within 12.5 um of
their pulse gates.

Release 1.4 uses no spare. Its test_mode synchronizers (section 10.4) are
part of the RTL, and the floorplan check of run R43 finds all 1,022
spares tied and open. The metal-only change of release 1.2, described
below, is the one fix that has used them.

Release 1.2 uses six spares, three from each controller cluster, for the
test_mode synchronizers of section 10.4. They are listed below with their
roles, as the change's list of used spares gives them.

==============  ==========  ======  ========================================
Instance        Controller  Cell    Role
==============  ==========  ======  ========================================
spare_dfi_01    clk_dfi     SDFHx1  synchronizer stage 1
spare_dfi_02    clk_dfi     SDFHx1  synchronizer stage 2, test_mode_synced
spare_dfi_23    clk_dfi     INVx3   gate_open inverter
spare_noc_01    clk_noc     SDFHx1  synchronizer stage 1
spare_noc_02    clk_noc     SDFHx1  synchronizer stage 2, test_mode_synced
spare_noc_23    clk_noc     INVx3   gate_open inverter
==============  ==========  ======  ========================================

Both flops of a controller are clocked from the leaf of the switched
clock tree that clocks its trigger synchronizer, not from the tree's root
net at the pulse gate. From the root they are clocked early against the
next flop or latch on the chain, and in a trial of the change that scan
path missed hold at FF by up to 52 ps. SE takes the nearest scan_en leaf that is
routed on M4 or below. Stage 1 takes D from the buffered test_mode net that
also feeds the switch's select flops, and SI from the QN of the trigger
synchronizer's second stage. Stage 2 takes D and SI from the QN of stage 1,
with no cell between the two stages. Its QN drives the INVx3 and the scan
input of the element that followed the trigger synchronizer on chain 7
(the lockup latch on clk_dfi, pulse_count[1] on clk_noc).

The gate_open logic of both controllers sits at the west edge beside the
test_mode pin, about 75 um (clk_dfi) and 130 um (clk_noc) from the pulse
gates. It is one INVx1 on test_mode, shared by the two controllers, and an
OR2x2 for each controller, whose other input is scan_selected and whose
output drives SE. The shared inverter stays in place, and each controller's
INVx3 drives the OR2x2 input that the shared inverter fed. The synchronized
test_mode of each controller therefore runs back to the west edge on a new
wire of about 80 um (clk_dfi) and 135 um (clk_noc), and the shared inverter
is left without load, with its input still on test_mode.

The change is metal-only. No cell is added, removed, moved or resized. It
changes wires and vias on M1 to M4 and V1 to V4, and one M5 shape, where
the new D wire of stage 1 lands a V4 via on the M5 trunk of the test_mode
net. As masks, by the merged geometry of each layer, it changes V1, M2,
V2, M3, V3, M4 and V4 only: the via's M5 enclosure lies inside the trunk,
and the M1 mask is unchanged too. V5 and every layer above it carry no
change of any kind. The router rewired the 16 nets that
the change touches and no other. The other 1,016 spares stay tied and open
as above.

The floorplan and scan check of the change reads the list of used spares.
It leaves them out of the tie-off item, counts the four flops on chain 7,
and fails on any other spare that is connected. The scan description and
the spare table are written again from the changed layout.

15.5 Decoupling capacitance
---------------------------

The decap must hold the local supply at a clock edge, when the trees and
flops draw their charge faster than the grid beyond the block can follow.
The target is derived from the power of the workload run at TT in run R07
(section 17.1), with clk_dfi's period.

=====================================================  ==========
Item                                                   Value
=====================================================  ==========
Logic and trees (clock 4.48, flops 11.44, gates 2.79)  18.72 mW
Charge per clk_dfi cycle at 0.70 V                     29.7 pC
Average current                                        26.7 mA
Clock edge: half the trees' and flops' charge          12.6 pC
Edge window, clk_dfi insertion delay at TT             174 ps
Charge from the supply in the window, at the average   4.7 pC
Charge from the block's own capacitance                7.9 pC
Local droop allowed at the edge, 10% of 0.70 V         70 mV
Capacitance needed                                     114 pF
Intrinsic decoupling of the logic                      55 pF
Decap target                                           60 pF
=====================================================  ==========

The droop allowed is the usual dynamic budget beside the static drop of at
most 3%. The intrinsic decoupling is half the capacitance of the nodes that
do not switch in a cycle: the cells' input pins (110.2 pF in the TT
Liberty) and the routed wires (41.5 pF) less the capacitance switched per
cycle (42.4 pF, the logic's power over V squared times f). The RAMs' own
capacitance is not counted, since their abstract gives none.

The kit's Liberty has no decap cells. Their capacitance and leakage come
from an AC and an operating-point simulation of the kit's transistor
netlists with its BSIM-CMG models (scripts/decap_cells.py, table in
flow/decap_cells.tsv). DECAPx10 gives 3.96 fF at TT (12.3 fF/um2) and 3.24
fF at SS, and leaks 0.02 nW, all of it through the gates.

Decap goes in after the repair that follows global routing and before
detailed routing, placed by the supply drop analysis where the drop is
highest, and the supplies are connected after it. The fillers finish the
rows after routing. The table below gives the decap of run R43, with the
total of release 1.2 (run R11).

============  ======  ===========  ===========
Cell          Count   TT (pF)      SS (pF)
============  ======  ===========  ===========
DECAPx10      9,471   37.47        30.73
DECAPx6       4,367   10.37        8.50
DECAPx4       3,467   5.49         4.50
DECAPx2       6,111   4.84         3.97
DECAPx1       4,662   1.84         1.51
Total         28,078  60.00        49.20
Release 1.2   28,124  60.00        49.20
============  ======  ===========  ===========

The decap covers 5,241 um2, 29% of the core (5,243 um2 in release 1.2),
and leaks 0.25 uW at TT and 0.30 uW at SS. It does not change the static
drop.

=======
16 Test
=======

Every flop but the switch's select flops, the port enables (section 10.5)
and the spares (section 15.4) is on a scan chain. SDFHx1 is swapped in
after the floorplan, and its QN output inverts the chain data. The flops are
stitched by location after global placement into 8 chains, scan_in[7:0] to
scan_out[7:0]. A chain stays on one clock tree, or takes a lockup latch
where it changes trees. scan_en is buffered as a tree.

In release 1.4 the four synchronizer flops of section 10.4 are ordinary
flops of chain 7, and the eight flops of the port enables are off the
chains. Each second stage follows its first stage on the chain, so that
its scan input is the net of its D input. For a cycle or two after scan_en
rises the switch still passes PLL edges, and a shift at such an edge then
loads the second stage with the value that it would capture, which keeps
the pulse gate shut while the switch moves. Stitched by location alone,
the second stage can take another flop's output there and open the gate
to one PLL pulse.
The chains hold 1,299 or 1,300 flops each, 10,398 in all, and a full load
takes 1,300 scan_clk cycles (run R46). Chain 7 holds 1,299 flops and five
lockup latches. In release 1.2 the synchronizers were spares joined to
chain 7 by the metal-only change, and the chains held 10,298 flops with a
full load of 1,290 cycles (run R16). Every load must
leave test_mode_synced = 1 in both controllers (Normanby-ARB Interface
Specification, section 7.4).

The project's own scripts cover test as follows:

* The chain check lists every sequential cell off the chains and fails on
  any but the select flops of the two switches and the flops of the two
  port enables, which it names from the flow's scan exclusion, and the
  spare flops of section 15.4. It also fails when a test_mode
  synchronizer's second stage has a scan input other than its D net.
* A shift simulation passes data through every chain.
* A four-state simulation shows that no control output is unknown after
  reset.
* The pulse test, a zero-delay netlist simulation of each controller, shows
  exactly the programmed one or two pulses with full-width phases, the return
  to scan_clk without a glitch, no pulse from values left by a shift, and a
  clean power-up with the select flops unknown and scan_clk held low.
* The same capture sequences run on the final netlist with the routed
  delays at SS and FF, and count the pulses and their phases at every
  clock pin below each pulse gate.
* In release 1.2 the pulse test also changes test_mode with the PLL clocks
  running. It steps the phase of the change finer than the gate's setup
  window, includes the phase of runs R06 and R11, and checks the pulse
  width at the pclk mux output as well as at both controller outputs. Its
  routed form must fail on the release 1.1 layout.

===============
17 Verification
===============

17.1 Testbench
--------------

The self-checking testbench instantiates normanby_arb with its default
parameters and checks it against a reference model. It drives clk_dfi at
1.111 ns, clk_noc at 1.0 ns and pclk at 10 ns, and holds scan_clk low. At
every egress transfer the scoreboard checks that the descriptor was accepted
on lane N/2 with pc bit N mod 2 and has not left before, every spacing rule
of section 6.3 against all earlier transfers on the port, the order rules of
section 8, and the refresh format and t_rfcpb rule of section 7. It also
checks the bounds of section 6.5 and the port behaviour in and after each
reset. At the end every accepted descriptor must have left, except those a
reset may lose. Each run is selected by +test=NAME and +seed=N, and the runs
are listed below.

===========  =======================================================================
Run          Content
===========  =======================================================================
workload     steady read streams of one stack ID per PC and lanes alternating PCs
             from empty queues with forced refreshes, prints pc_rate_permille
             and lane_rate_permille, then mixed traffic with every block busy
             for the activity for power
latency      single requests into empty queues, prints latency_cycles; write and
             read sequences over two bank groups for t_wtr_l against every
             earlier write, and spacing registers at their largest values
resets       each reset alone in mid-traffic, overlapping resets at random phases,
             rst_dfi_n falling one clk_noc cycle before rst_noc_n rises, a
             clk_dfi reset alone with programmed spacing, the spacing and
             t_rfcpb against transfers from before a clk_dfi reset alone,
             refreshes that transfer in the first cycle of such a reset, and
             an access in the first cycle after each reset ends
stalls       long and random egN_ready stalls with a loss scoreboard, and capture
             mode with no trigger, in which every output must hold
starvation   the cases of section 6.5, a lone write behind a read batch captured
             at a long t_sid, a second lone write or read while the first is
             buffered, and saturated mixed traffic after a long egN_ready stall
refresh      ref_interval below t_rfcpb, refreshes in consecutive idle cycles
             followed by a read to the first bank, random egN_ready, every
             bank due with idle-cycle and forced refreshes, and forced
             refreshes resuming after a clk_dfi reset alone
fullqueue    a full queue behind a backlogged lane, unique tags, then lone
             requests into the emptied queues
parity       bad-parity descriptors and register accesses in mid-traffic
random       mixed traffic with several seeds
===========  =======================================================================

There are at most twelve runs, which together simulate in 25 to 40
seconds on a shared machine, most of it in the workload and stalls runs.
Building the testbench in the simulator takes about 40 seconds more. The
same runs must pass on the synthesized and final netlists, and they also
serve the coverage and mutant checks of sign-off.

17.2 Figures
------------

The testbench prints the figures below. The two rates are measured over a
steady-state window of at least 1,000 clk_dfi cycles and scaled to 1,000
cycles. The workload run starts the read stream from empty queues with due
counts built up to one below postpone_limit while picks are disabled, so
that refreshes are forced each on its own turn, as after about
64 x postpone_limit x ref_interval cycles of the stream. It measures three
windows of 4,000 cycles after one round of the banks and takes the fewest.
A figure below its target does not fail the run, and the sign-off judges it. The latency is the number of clk_dfi edges after the accepting
clk_noc edge, up to and including the edge after which egN_valid is high,
and the worst case over every run counts.

=====================  ====================================================  ==============
Figure                 Meaning                                               Target
=====================  ====================================================  ==============
pc_rate_permille       fewest data transfers on any egress port per 1,000    at least 500
                       clk_dfi cycles, steady read stream of one stack ID
                       per PC, egN_ready high
lane_rate_permille     fewest descriptors accepted on any lane per 1,000     at least 1,000
                       clk_dfi cycles, PCs alternating
latency_cycles         ingress to egress latency as defined in section 4.1,  at most 12
                       empty queues, no gap pending
=====================  ====================================================  ==============

The throughput targets sit exactly at the bus's own limits. The bus hold of
2 allows 500 transfers per 1,000 cycles, and a lane that alternates its two
PCs feeds 500 to each. Neither the port nor the lane has any surplus, so a
slot lost is never made up. A stream at full rate keeps one stack ID on a
PC because of t_sid, and so uses 16 of its 64 banks, and each forced
refresh of one of them holds the reads to it for t_rfcpb. When every valid
entry of a queue waits on a refreshing bank, its port loses a slot, and a
descriptor that meets a full queue stops its lane, so the other PC loses
one too. With forced refreshes the block therefore falls short of both
targets by a few slots in 4,000 cycles (runs R45 and R46).

===================
18 Speed grade 8000
===================

18.1 Clocks
-----------

Release 1.3 adds a second speed grade, 8000, for HBM3 stacks at 8.0 Gb/s,
with clk_dfi at one eighth of the pin rate. The grade of the earlier
sections, with clk_dfi at 900 MHz, is the 7200 grade. Both grades are the
release 1.2 layout with release 1.2's function. Wherever the earlier
sections give 900 MHz or 1.111 ns for clk_dfi and 1.0 GHz or 1.0 ns for
clk_noc, they describe the 7200 grade.

clk_dfi and clk_noc are timed at the grade's periods in func and capture,
and pclk and scan_clk stay at 10 ns. The clocks of the two grades are
listed below.

========  ===================  =====================  ======================
Clock     7200 grade           8000 grade             Source
========  ===================  =====================  ======================
clk_dfi   900 MHz (1.111 ns)   1.0 GHz (1.000 ns)     PHY PLL
clk_noc   1.0 GHz (1.000 ns)   1.005 GHz (0.995 ns)   fabric PLL
pclk      100 MHz (10 ns)      100 MHz (10 ns)        APB
scan_clk  100 MHz (10 ns)      100 MHz (10 ns)        tester
========  ===================  =====================  ======================

A lane must take one request per clk_dfi cycle to hold the ingress rate of
section 1, and it takes at most one per clk_noc cycle. clk_noc must
therefore never be slower than clk_dfi. With the fabric PLL only 0.1% slow,
a lane takes at most 999 descriptors per 1,000 clk_dfi cycles and its FIFO
runs empty. Each PC then gets at most 499.5 requests per 1,000 cycles, with
no surplus to make up a slot lost to a refresh or an egN_ready stall. For
this grade the fabric PLL therefore runs at 1.005 GHz, and the block is
timed with clk_noc at 0.995 ns. A down-spread of up to 0.5% then keeps
clk_noc at or above clk_dfi, except at the very bottom of a full spread,
where it is 25 ppm below (0.999975 GHz). Its mean over the spread stays
about 0.25% above clk_dfi, so a lane FIFO that the fabric keeps full covers
that short dip.

A faster grade would need clk_dfi above 1.0 GHz, and a fabric at 1.0 GHz
cannot offer a lane one request in every cycle of such a clock. 8000 is
therefore the fastest grade of the block.

clk_dfi and clk_noc stay asynchronous. Their nominal frequencies differ by
5 MHz, so the phase between them walks through a whole cycle every 200 ns
and the synchronizers of section 12 see no fixed sampling phase. A chip
that locks the two PLLs at exactly 1:1 must first derive the
synchronizers' MTBF at a fixed phase and 1.000 ns.

18.2 Rates and registers
------------------------

The targets of section 1 hold at the grade in clk_dfi cycles, so each PC
carries one data request every two cycles (500 million per second) and
each lane takes one descriptor every cycle. In the pipeline of section 4.1
a clk_noc cycle counts as 0.995 clk_dfi cycles. The sum is then 8.995
cycles and still rounds to 9, or 10 when the first synchronizer stage goes
metastable, against the limit of 12.

The four-entry release queue of section 7 is still enough at the grade's
values. A bank is blocked for about 166 cycles (t_rfcpb of 160 plus the
issue-to-transfer time), and a refresh falls due every 61 cycles, so at
most three banks are blocked at once.

The registers reset to the 7200 grade's cycle counts, because one layout
holds one set of reset values. The grade's register values, the bounds of
section 6.5 with those values, and the rules for programming them before
traffic are given in the Normanby-ARB Interface Specification, section 8.

18.3 Timing
-----------

The timing targets of section 14.1 and the insertion delay and skew of
section 14.3 apply unchanged. The port budgets of section 14.2 keep their
outside delays in ps, so the time left inside the block shrinks by the whole
change of period. They are listed below for the grade.

=====================================  ========  ===========  ============  ===========
Ports                                  Clock     Period (ps)  Outside (ps)  Inside (ps)
=====================================  ========  ===========  ============  ===========
igL_valid, igL_desc                    clk_noc   995          550           415
igL_ready                              clk_noc   995          500           465
egN_ready                              clk_dfi   1,000        450           517
egN_valid, egN_desc, egN_refresh       clk_dfi   1,000        400           567
APB inputs                             pclk      10,000       4,500         5,467
apb_rdata, apb_ready, apb_slverr, irq  pclk      10,000       4,500         5,467
=====================================  ========  ===========  ============  ===========

A full-cycle path on clk_dfi loses 111 ps at the grade and one on clk_noc
loses 5 ps. The egress port paths lose the full 111 ps, because their
outside delays are fixed. Every flop resets synchronously, so the grade
adds no recovery or removal check.

The crossings of section 12 keep their bound of one period of the shorter
clock. At the grade that is 0.995 ns between clk_noc and clk_dfi and
1.000 ns between pclk and clk_dfi. Every bound of the 7200 constraints that
is one clk_dfi period (1.111 ns) becomes 1.000 ns, and every bound of
1.000 ns, one clk_noc period, becomes 0.995 ns, each with its reason
unchanged. The bounds of both grades are listed below.

====================================================  =========  =========
Paths                                                 7200 (ns)  8000 (ns)
====================================================  =========  =========
clk_noc to clk_dfi and back                           1.000      0.995
pclk to clk_dfi and back                              1.111      1.000
scan_clk and the PLL clocks both ways, outside shift  1.000      0.995
rst_noc_n, rst_dfi_n, test_trigger                    1.000      0.995
scan_in, outside shift                                1.000      0.995
presetn                                               1.111      1.000
clk_noc to pclk, func                                 none       0.995
====================================================  =========  =========

The last row is the one bound that the grade adds. A scan chain passes
from the clk_noc tree to the pclk tree through a lockup latch, and in func
that path runs from the latch to the scan input of the first pclk flop,
which only shifting uses. At 1.000 ns the clk_noc edges line up with those
of pclk, and the 7200 constraints time the path as a half cycle of
clk_noc with 309 ps to spare at SS. At 0.995 ns the timer finds a falling
clk_noc edge 2.5 ps before a pclk edge, and the released layout then
missed by 189 ps at SS in the first timing at the grade (run R22). The two
clocks are asynchronous, so the grade bounds the path like the other
crossings, with no hold check, and the 7200 constraints stay as they are.

18.4 One layout, two gradings
-----------------------------

In release 1.4 the two grades share one layout, one GDS with two gradings.
The layout is placed, repaired and gated on the 8000 grade's constraints
(run R41), and it is signed off once for each grade, each time with that
grade's own constraints. The grade's constraints are made from the same
source as the 7200 ones and differ from them only in the two periods and
the crossing bounds of section 18.3. Its design description differs only in
the periods, so the testbench runs clk_dfi at 1.000 ns. Its runs take
clk_noc at 0.995 ns, except the stalls run, which keeps equal clocks of
1.000 ns. The lane window runs with the FIFO full, so the lane rate that it
measures at the grade is the FIFO's read rate of one descriptor per clk_dfi
cycle, and a clk_noc below clk_dfi is not measured.

The grade has its own locked limits and its own sign-off configuration,
which names the design, netlist and layout of the 7200 configuration. Both
configurations read the same final DEF and GDS, and the grade's manifest
names the shared netlist, parasitics and GDS by checksum, so the two
gradings judge one layout. Run R43 rebuilt the layout of run R42 on
another machine with the same DEF, netlist and GDS checksums and ran the
sign-off of both grades on it.

Release 1.3 graded the release 1.2 layout unchanged. Its configuration
held a frozen table from the release 1.1 final layout, since the sign-off
command refuses a frozen table whose start is the layout that it judges
(run R22), and allowed no cell added, removed, moved or resized and at
most the 16 nets that release 1.2 rewired. A check in make showed the
layout to be release 1.2's own by the checksums of run R20. Release 1.4 changes the
base layers, so that table and check stay with release 1.3 at commit
69e6ccd.

The project's checks that held the clk_dfi period as a constant take it as
a parameter. These are the pulse tests at zero delay and with routed
delays, their test_mode sweep and the scan capture. The 7200 runs keep
1.111 ns and the grade's runs use 1.000 ns.

The Liberty timing models hold no period. The grade's hand-off views are
therefore its constraints of each mode and corner and a manifest that names
by checksum the layout views that both grades use.

18.5 Figures
------------

A figure that rests on the layout alone is the same for both grades, and
the others are measured again for the grade. They are listed below.

=======================  ==========  ===================================================
Figure                   Belongs to  Reason
=======================  ==========  ===================================================
Insertion delay, skew    layout      set by the trees, whatever the period
SLVT share, utilization  layout      counts and areas of the cells
Leakage                  layout      static, whatever the period
Setup slack              grade       each path loses the change of its clock's period
Power at TT              grade       switching power follows the clock frequency
Static IR drop           grade       follows the power at the constraints' periods, with
                                     each RAM still counted at 1.0 mW
=======================  ==========  ===================================================

On the release 1.4 layout the figures that belong to the layout are an
insertion delay of at most 294.9 ps with 42.5 ps of skew and leakage of
1.57 mW at TT (run R43), and an SLVT share of 1.66% with 53.9% routed
utilization (run R42). Those that belong to the grade are, at 7200 and
8000, a setup slack of +140.1 and +63.1 ps at SS, 91.6 and 98.8 mW at TT,
and a drop of 1.24% and 1.355% on VDD (run R43).

The decap target of section 15.5 rests on the charge drawn per clk_dfi
cycle, 29.7 pC, which the grade does not raise. The average current rises
to 29.7 mA at 1.000 ns, so the supply delivers 5.2 pC of the edge's 12.6
pC in the 174 ps window, and the block's own capacitance the other 7.4 pC.
That needs 106 pF against the 114 pF of section 15.5, so the 60 pF target
holds for the grade.

The grade's timing, power and drop are given in the Normanby-ARB
Integration Notes, each with the run that made it.
