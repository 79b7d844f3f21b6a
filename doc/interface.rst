.. ----------------------------------------------------------------------
.. interface.rst: normanby_arb ports, transfers and registers
.. ----------------------------------------------------------------------

####################################
Normanby-ARB Interface Specification
####################################

========
1 Design
========

normanby_arb takes 46-bit request descriptors from the fabric on four
ingress lanes and passes them to the bank sequencer on eight egress ports,
one per HBM3 pseudo-channel. Lane L feeds only PC 2L and PC 2L+1, chosen by
the descriptor's pc bit. Each egress port carries the data requests of its
PC, spaced for the shared data bus, and the per-bank refreshes of its PC.
Timing parameters and watermarks are programmed over APB. The descriptor
layout is given in the Normanby-ARB Block Specification, section 2, and the
internal rules behind what is seen here in the rest of that document.

=======
2 Ports
=======

In the tables below L is the lane (0 to 3) and N the pseudo-channel (0 to
7). Every port is a scalar or a packed vector.

2.1 Clocks and resets
---------------------

The clocks and resets are listed below. The resets are asynchronous at the
pins and synchronized inside the block.

===========  =====  =====  ========  ==========================================
Name         Dir    Width  Clock     Description
===========  =====  =====  ========  ==========================================
clk_dfi      in     1      clk_dfi   900 MHz clock from the PHY PLL
clk_noc      in     1      clk_noc   1.0 GHz clock from the fabric PLL
pclk         in     1      pclk      100 MHz APB clock
scan_clk     in     1      scan_clk  100 MHz tester clock, held low in
                                     functional mode
rst_dfi_n    in     1      async     clk_dfi domain reset, active low
rst_noc_n    in     1      async     clk_noc domain reset, active low
presetn      in     1      async     pclk domain reset, active low
===========  =====  =====  ========  ==========================================

2.2 Ingress
-----------

Each lane has the ports below.

===============  =====  =====  ========  ==================================
Name             Dir    Width  Clock     Description
===============  =====  =====  ========  ==================================
igL_valid        in     1      clk_noc   descriptor offered
igL_ready        out    1      clk_noc   lane can take a descriptor
igL_desc         in     46     clk_noc   request descriptor
===============  =====  =====  ========  ==================================

2.3 Egress
----------

Each pseudo-channel has the ports below.

===============  =====  =====  ========  ==================================
Name             Dir    Width  Clock     Description
===============  =====  =====  ========  ==================================
egN_valid        out    1      clk_dfi   descriptor offered
egN_ready        in     1      clk_dfi   bank sequencer can take it
egN_desc         out    46     clk_dfi   data request or refresh descriptor
egN_refresh      out    1      clk_dfi   high for a refresh descriptor
===============  =====  =====  ========  ==================================

2.4 APB
-------

The APB slave has the ports below.

===============  =====  =====  ========  ==================================
Name             Dir    Width  Clock     Description
===============  =====  =====  ========  ==================================
apb_sel          in     1      pclk      slave selected
apb_enable       in     1      pclk      access phase
apb_write        in     1      pclk      1 write, 0 read
apb_addr         in     12     pclk      byte address
apb_wdata        in     32     pclk      write data
apb_rdata        out    32     pclk      read data
apb_ready        out    1      pclk      transfer completes
apb_slverr       out    1      pclk      transfer error
irq              out    1      pclk      interrupt, active high level
===============  =====  =====  ========  ==================================

2.5 Test
--------

The test ports are listed below. They are static in functional mode, with
test_mode, scan_en and test_trigger low.

===============  =====  =====  ========  ==================================
Name             Dir    Width  Clock     Description
===============  =====  =====  ========  ==================================
test_mode        in     1      async     test modes selected (section 7.3)
scan_en          in     1      scan_clk  shift selected
test_trigger     in     1      async     starts the capture pulses
scan_in          in     8      scan_clk  scan chain inputs
scan_out         out    8      scan_clk  scan chain outputs
===============  =====  =====  ========  ==================================

The chains are stitched in the layout, so scan_out is tied low in the RTL.
In the netlist it carries the last flop of each chain and has a meaning only
in shift mode.

===========
3 Transfers
===========

3.1 Ingress
-----------

A descriptor transfers at a rising clk_noc edge at which igL_valid and
igL_ready are both high. igL_ready comes from a flop and never depends on
igL_valid. The block takes igL_desc only at a transfer, so the fabric may
change igL_valid and igL_desc freely between transfers.

A lane takes bursts at one descriptor per clk_noc cycle until its FIFO is
full and sustains one per clk_dfi cycle while the queues of its two PCs
have free entries. A lane's FIFO holds 32 descriptors, each counted until
its removal has crossed back to clk_noc, so igL_ready falls once 32 wait
behind a full queue. A descriptor whose queue is full stops its lane, and
igL_ready falls once the FIFO has filled behind it. igL_ready is also low
while the clk_noc domain is in reset and while the lane's FIFO is flushed
(section 6), and around test modes (section 3.4).

A descriptor with bad parity transfers normally and is then dropped. It
never reaches an egress port, and it is counted in PERR_COUNTL.

3.2 Egress
----------

A descriptor transfers at a rising clk_dfi edge at which egN_valid and
egN_ready are both high. egN_valid, egN_desc and egN_refresh come from
flops. Once egN_valid is high, it and both other outputs hold until the
transfer, except at a rise of test_mode, when egN_valid can fall without
one (section 3.4), and when a clk_dfi reset reaches the logic
(section 6.2). egN_ready may change in any cycle, and no output depends on
it within the cycle.

A data transfer has egN_refresh low, and egN_desc is a descriptor accepted
on lane N/2 with pc bit N mod 2 and good parity, unchanged. Every such
descriptor leaves exactly once, unless a reset loses it (section 6). Data
transfers keep the spacing rules of the Normanby-ARB Block Specification,
section 6.3, so a port carries at most one data transfer every two cycles.

A refresh transfer has egN_refresh high and the descriptor below. The
refreshed bank is blocked for data requests from the refresh's issue to a
distance of t_rfcpb after its transfer, and it is not refreshed again in
that time. No data request to the bank transfers at a distance of t_rfcpb
or less after the refresh's transfer (Normanby-ARB Block Specification,
section 6.3).

============  =========================================
Bits          Value
============  =========================================
7:2           bank index {bank, bank group, sid}
1             N mod 2
45            even parity over the descriptor
all others    0
============  =========================================

A refresh waits for no spacing and restarts no spacing timer, so it may
transfer in the cycle after a data transfer.

3.3 APB
-------

Every transfer has a setup phase (apb_sel high, apb_enable low) and an
access phase (apb_sel and apb_enable high). apb_ready is high from the
second pclk cycle after the synchronized presetn ends, so out of reset every
transfer completes in its first access phase. apb_rdata and apb_slverr are
registered in the setup phase and valid in the access phase. A transfer
whose setup phase falls in reset waits in its access phase, and its read
data is registered in the last waiting cycle, after the registers have left
reset. The register is selected by apb_addr[11:2], and
apb_addr[1:0] are ignored. apb_slverr is high for an unmapped address and
for a write to a read-only register. Such a write is ignored, and a read of
an unmapped address returns 0.

3.4 Ports around test modes
---------------------------

Each fast domain holds its ports quiet while its logic holds test state.
A port enable in each domain gates igL_ready or egN_valid, and these are
low from the last edge that the pulse gate of the port's clock passes
after test_mode rises until the power-up reset that follows the test mode
has ended (section 6.4). Every handshake that a port shows is a transfer
that the block takes, so the fabric and the bank sequencer need no rule
around test modes, and they may hold igL_valid and egN_ready high across
every change of test_mode.

The edges are listed below for the lanes and for the egress ports. Edges
are rising edges of the port's own clock, with edge 1 the first after the
change of test_mode. The port enable falls at edge 2, or at edge 3 when
the synchronizer takes the change one edge late, and the pulse gate
passes every edge up to that one (Normanby-ARB Block Specification,
sections 10.4 and 10.5). In a zero-delay simulation of the RTL the
synchronizer takes a change at edge 1, so handshakes are seen at edges 1
and 2 at most. The routed pulse tests show the same edges, and edge 3 as
well when the synchronizer is late. The tables hold while scan_en rises at
least 20 ns after test_mode (section 7.3).

If test_mode rises with the port's clock stopped, the port keeps its last
value until the clock runs again. The enable is then cleared by the first
shift clock, or else at edge 2 of the tables below, counted from the first
edge after the clock starts.

The lanes on clk_noc behave as below.

======  ==========  ============================  ================================  =================
Change  Edge        Pulse gate                    igL_ready before the edge         A handshake is
======  ==========  ============================  ================================  =================
Rise    1           passes                        registered value                  a transfer
Rise    2           passes                        registered value                  a transfer
Rise    3           passes when the synchronizer  registered value when the         a transfer when
                    is late, else shut            synchronizer is late, else low    the synchronizer
                                                                                    is late, else not
                                                                                    possible
Rise    4 onwards   shut but for the shift and    low                               not possible
                    capture clocks
Fall    1, 2        shut                          low                               not possible
Fall    3 onwards   open from edge 3, or 4 when   low until the power-up reset      not possible
                    the synchronizer is late      has ended
======  ==========  ============================  ================================  =================

The egress ports on clk_dfi behave as below.

======  ==========  ============================  ================================  =================
Change  Edge        Pulse gate                    egN_valid before the edge         A handshake is
======  ==========  ============================  ================================  =================
Rise    1           passes                        registered value                  a transfer
Rise    2           passes                        registered value                  a transfer
Rise    3           passes when the synchronizer  registered value when the         a transfer when
                    is late, else shut            synchronizer is late, else low    the synchronizer
                                                                                    is late, else not
                                                                                    possible
Rise    4 onwards   shut but for the shift and    low                               not possible
                    capture clocks
Fall    1, 2        shut                          low                               not possible
Fall    3 onwards   open from edge 3, or 4 when   low until the power-up reset      not possible
                    the synchronizer is late      has ended
======  ==========  ============================  ================================  =================

igL_ready and egN_valid are low in shift and capture, so a capture pattern
sees no transfer at the ports. egN_desc, egN_refresh, apb_rdata,
apb_ready, apb_slverr and irq are not held. They carry nothing from the
rise of test_mode until the power-up reset has ended, and they follow the
chain data in shift.

===========
4 Registers
===========

4.1 Map
-------

The registers are 32 bits wide at the byte addresses below. Unlisted bits
read 0 and ignore writes. Times are in clk_dfi cycles.

=======  ===========  =====  ===============  ======  =====  ===================================================
Address  Register     Bits   Field            Access  Reset  Description
=======  ===========  =====  ===============  ======  =====  ===================================================
0x000    CTRL         0      enable           RW      1      picks and refreshes allowed
0x004    TURNAROUND   5:0    t_rtw            RW      8      read to write distance
0x004    TURNAROUND   13:8   t_wtr_s          RW      6      write to read distance, other bank group
0x004    TURNAROUND   21:16  t_wtr_l          RW      12     write to read distance, same bank group
0x004    TURNAROUND   29:24  t_sid            RW      4      read to read distance, other stack ID
0x008    REFRESH      9:0    ref_interval     RW      55     cycles between due counts
0x008    REFRESH      25:16  t_rfcpb          RW      144    bank blocked after a refresh transfer
0x008    REFRESH      31:28  postpone_limit   RW      8      due count that forces a refresh
0x00C    MODE         4:0    wm_low           RW      4      writes waiting that allow read mode
0x00C    MODE         12:8   wm_high          RW      16     writes waiting that force write mode
0x00C    MODE         19:16  sid_burst        RW      8      reads of one stack ID in a row
0x010    STARVE       9:0    starve_limit     RW      128    cycles before a direction is starved
0x014    IRQ_STATUS   3:0    parity_seen      W1C     0      bit L set when PERR_COUNTL has risen
0x018    IRQ_MASK     3:0    mask             RW      0      irq enable for IRQ_STATUS bit L
0x020    PERR_COUNT0  15:0   count            RO      0      parity errors dropped on lane 0, saturating
0x024    PERR_COUNT1  15:0   count            RO      0      as above, lane 1
0x028    PERR_COUNT2  15:0   count            RO      0      as above, lane 2
0x02C    PERR_COUNT3  15:0   count            RO      0      as above, lane 3
=======  ===========  =====  ===============  ======  =====  ===================================================

irq is high, from a flop, while an IRQ_STATUS bit and its IRQ_MASK bit are
both set.

4.2 Register behaviour
----------------------

The clk_dfi logic works from a copy of the configuration fields. A write
reaches the copy by a snapshot that crosses from pclk within eight pclk
cycles after its access phase. The previous values apply until then, and
the latest write always arrives. A new ref_interval applies from the next
due count. While CTRL.enable is low no request is picked, no refresh issues
and the starvation counters stand still, and the mode still follows the
rules of the Normanby-ARB Block Specification, section 6.1.
Requests already picked still leave, and the lanes fill and then stop.

The parity error counts are kept in clk_dfi, cleared by rst_dfi_n, and
copied to pclk by the same kind of handshake. IRQ_STATUS bit L sets when a
new copy of PERR_COUNTL arrives that differs from the last and is not zero.
The first copy after presetn sets no bit. A new event takes priority over a
write that clears the same bit in the same cycle. A dropped descriptor
shows in PERR_COUNTL and IRQ_STATUS within ten pclk cycles after its drop
in the lane.

The values below are required for defined behaviour.

==================  ==============================================
Field               Rule
==================  ==============================================
ref_interval        at least 1
wm_low, wm_high     wm_low below wm_high
sid_burst           at least 1
starve_limit        at least 1
postpone_limit      at least 1
==================  ==============================================

====================
5 Requests that meet
====================

The table below gives the outcome, or states that the order is free,
wherever two requests can meet on one bank, address or resource. Order is
the order of egress transfers on one port.

=============================================  =================================================
Case                                           Outcome
=============================================  =================================================
Requests of one direction to one bank          kept in lane order
A read and a write to one address              free, so the fabric must not have both
                                               outstanding
Requests to different banks                    free, a later request may pass an earlier one
A refresh and a data request to its bank       no data request to the bank transfers at a
                                               distance of t_rfcpb or less after the
                                               refresh's transfer (Block Specification,
                                               section 6.3), and a request picked before the
                                               refresh issued may transfer before the refresh
Two refreshes of one bank                      at least t_rfcpb cycles apart
Two lanes on one PC's queue, engine or port    cannot meet, because lane L feeds only PC 2L and
                                               PC 2L+1
=============================================  =================================================

========
6 Resets
========

6.1 Reset timing
----------------

Each reset port is synchronized by two stages of its own clock, which must
run while the reset is low. A reset reaches the logic at the third edge of
its clock after the port falls, or the fourth, and ends as late after the
port rises. Each reset must be held low for at least four cycles of its
clock. At power-up rst_dfi_n and rst_noc_n must be low together for at
least 16 clk_dfi cycles with both clocks running, so that every FIFO is
flushed. presetn must also be low together with rst_dfi_n for at least
three pclk cycles, so that both sides of the register snapshot handshake
start from reset. Without that overlap the snapshot may never be sent, and
no request leaves. The same resets are required after every test mode
(section 6.4). No port accepts a transfer while the logic behind it is in
reset.

The ports reopen as listed below.

==========  ================================================================
Reset       Ports reopen
==========  ================================================================
rst_dfi_n   egN_valid can rise once the registers have been copied again,
            within 12 pclk cycles after the later of rst_dfi_n and presetn
            rises.
rst_noc_n   igL_ready rises within 20 clk_noc cycles after rst_noc_n rises,
            with clk_dfi running and no flush in progress. Section 6.3
            gives the bound after a flush.
presetn     apb_ready rises at the third or fourth pclk edge after presetn
            rises.
==========  ================================================================

6.2 One domain alone
--------------------

In functional use, with no test mode since the last power-up reset, a
reset of one domain alone has the effects below at the ports. Section 6.4
gives the resets after a test mode.

==========  ==========================================================================
Reset       Effect
==========  ==========================================================================
rst_dfi_n   egN_valid is low. Descriptors in the queues and egress pipelines are
            lost, and the parity error counts clear. Descriptors still in a lane,
            its FIFO included, are kept and leave after the reset, and the lanes go
            on accepting until their FIFOs fill. In each lane's order every
            descriptor lost is older than every descriptor that leaves after the
            reset. No request is picked and no refresh issues until the registers
            have been copied again, so the first requests leave with the programmed
            spacing. The block keeps its record of what it has sent to the memory.
            Every spacing distance holds against the transfers before the reset as
            well, and no data request to a bank transfers at a distance of t_rfcpb
            or less after a refresh of that bank that transferred before the reset.
            The due counts and the refresh interval run on. A refresh that has
            issued but not transferred when the reset reaches the logic never
            transfers and stays due. This holds when rst_noc_n has been high for at
            least six clk_noc cycles when rst_dfi_n falls (section 6.3).
rst_noc_n   igL_ready is low. Every descriptor accepted while igL_ready was high
            is kept and leaves normally, and the egress ports go on.
presetn     apb_ready is low and no APB transfer completes. The registers,
            IRQ_STATUS and irq return to their reset values. PERR_COUNTL reads 0
            until the counts kept in clk_dfi have been copied again. Traffic goes
            on with the previous configuration until the reset ends, and then the
            defaults apply.
==========  ==========================================================================

6.3 Overlapping resets
----------------------

When rst_dfi_n and rst_noc_n overlap, for any length down to a single
clk_noc cycle, or rst_dfi_n falls less than six clk_noc cycles after
rst_noc_n rises, each lane's FIFO is either flushed on both sides or kept
as for two separate resets. A flush happens when the clk_dfi side, while in
reset, sees the clk_noc side in reset, so an overlap of a few cycles may
give either outcome. A flush loses every descriptor in the FIFO. While it
lasts igL_ready is low and the lane passes nothing to its PCs, and
igL_ready rises only after both resets and the flush have ended. A
descriptor accepted after igL_ready rises again is never flushed, no
descriptor leaves twice and no stale word is read, whatever the overlap.
presetn is independent of the other two.

When rst_dfi_n and rst_noc_n are both low at one clk_dfi edge, the reset
also clears the record that a clk_dfi reset alone keeps (section 6.2), as
at power-up. The first requests after it are then spaced from no earlier
transfer, and no bank is taken as refreshing or as owing a refresh, so the
sequencer must be reset with the block or have been idle for t_rfcpb and
the largest spacing distance. When the two resets come within two clk_dfi cycles of
being low together, the record may be kept or cleared.

With both clocks running, igL_ready rises within 32 clk_noc cycles after
the later of rst_dfi_n and rst_noc_n rises, unless the lane kept its FIFO
and the FIFO is full. The slowest case is a flush decided in the last
clk_dfi cycle of reset, with rst_dfi_n rising last. Its steps through the
flush handshake of the Normanby-ARB Block Specification, section 11.2, are
listed below. Each crossing counts two synchronizer stages and the register
that acts on them, with a full cycle for the first stage.

=================================================================  =======  =======
Step                                                               clk_dfi  clk_noc
=================================================================  =======  =======
Reset end reaches the clk_dfi side, which decides the flush        2
Flush reaches the clk_noc side, which acknowledges it                       4
Acknowledgement reaches the clk_dfi side, which ends the flush     3
End of the flush reaches the clk_noc side, which requests                   3
Request reaches the clk_dfi side and is echoed                     3
Echo reaches the clk_noc side, which ends the request                       3
End of the request reaches the clk_dfi side, which drops the echo  3
End of the echo reaches the clk_noc side, which raises igL_ready            3
Total                                                              11       13
=================================================================  =======  =======

The total is 11 x 1.111 ns + 13 x 1.0 ns = 25.2 ns, or 26 clk_noc cycles.
A flush already acknowledged when the clk_dfi reset ends takes 9 cycles of
each clock, or 19 clk_noc cycles. The bound leaves 6 cycles above the
slowest case.

6.4 After a test mode
---------------------

A shift leaves chain data in the FIFO pointers and the register file, so
after every test mode the power-up reset of section 6.1 is required before
any traffic or APB access. Its items are listed below, each counted after
test_mode has fallen. The resets may be asserted before the fall.

=======================  ====================================================
Item                     Requirement
=======================  ====================================================
rst_dfi_n and rst_noc_n  low together for at least 16 clk_dfi cycles, with
                         clk_dfi and clk_noc running
presetn                  low together with rst_dfi_n for at least three pclk
                         cycles, with pclk running
Traffic and APB access   none until the resets have ended
=======================  ====================================================

The ports then reopen from an empty block within the bounds of sections
6.1 and 6.3, as after power-up. Each port enable rises at the first edge
of its clock after its domain's reset ends, before the ports could reopen
in any case, so the bounds are unchanged. At the 8000 grade rule 1 of
section 8.3 applies again.

Any other reset after a test mode leaves the ports quiet or is not
allowed, as listed below.

=========================================  ==============================================
Reset after a test mode                    Outcome
=========================================  ==============================================
rst_dfi_n alone or rst_noc_n alone, once   igL_ready and egN_valid stay low on every
or several times                           lane and port, in both domains, until a
                                           power-up reset
rst_dfi_n and rst_noc_n overlapping for    not allowed, because a port enable can count
less than 16 clk_dfi cycles                an overlap that flushed no FIFO, and stale
                                           descriptors from the shift can then leave
rst_dfi_n and rst_noc_n without presetn    not allowed, because the clk_dfi copy of the
                                           registers then loads the values that the
                                           shift left in the register file
=========================================  ==============================================

The block does not check presetn, so after a reset without it the ports
reopen with those values. In functional use, with no test mode since the
last power-up reset, the port enables stay high and section 6.2 applies.

============
7 Test modes
============

7.1 Pin settings
----------------

The three modes are set by the pins below. scan_en must be low whenever
test_mode is low.

=======  =========  =======  ==================================================
Mode     test_mode  scan_en  Clocks at the flops
=======  =========  =======  ==================================================
func     0          0        clk_dfi, clk_noc and pclk
shift    1          1        scan_clk on every chain flop
capture  1          0        one or two pulses of clk_dfi and of clk_noc, and
                             scan_clk on the pclk domain
=======  =========  =======  ==================================================

7.2 Capture sequence
--------------------

Both PLL clocks must run during a capture. The tester drives the pins in
the order below, with test_mode high throughout.

1. Shift with scan_en high and test_trigger low, loading the chains. The
   control flop of each clock controller sets one pulse (0) or two pulses
   (1).
2. After the last shift edge, stop scan_clk low.
3. Lower scan_en. Each clock switch changes from scan_clk to its PLL clock,
   and the pulse counters clear.
4. Wait at least 20 ns, then raise test_trigger. Each controller gives
   exactly its programmed pulses, starting at the third or fourth edge of
   its PLL clock after the trigger.
5. Hold test_trigger high for at least 20 ns, then lower it.
6. Optionally, give one scan_clk pulse to capture the pclk domain.
7. Wait at least 20 ns with scan_clk low, then raise scan_en. Each switch
   changes back to scan_clk.
8. Wait at least 20 ns, then resume scan_clk to unload the chains.

The gate that releases the pulses also requires the test_trigger pin to be
high, so values that a shift leaves in the controllers cannot release a
pulse before the trigger. A switch changes over glitch-free only while
scan_clk is low, which is why scan_clk stays low from step 2 to step 5 and
from step 7 to step 8.

7.3 Changing test_mode
----------------------

Each pulse gate follows test_mode through a two-stage synchronizer on its
switched clock, and each port enable takes it from the first stage of that
synchronizer (Normanby-ARB Block Specification, sections 10.4 and 10.5),
so test_mode may rise and fall with clk_dfi and clk_noc running. The ports
around each change are given in section 3.4, and the power-up reset of
section 6.4 follows every test mode. Two pin rules of the tester remain,
one at each change. scan_en rises at least 20 ns after test_mode, so that
each switch passes its PLL clock to the second edge after the rise, where
the port enables fall at the latest. test_mode falls only when scan_en has
been lowered, with scan_clk stopped low, at least 20 ns before, and with
scan_clk still low. A switch that
still selects scan_clk when test_mode falls is cleared asynchronously, at
any phase of either clock.

The pclk domain takes scan_clk through a static AO22 mux that selects on
the raw test_mode (Normanby-ARB Block Specification, section 10.7). A
change of test_mode while pclk is high can therefore cut a pclk pulse
short, so that some register flops and the snapshot toggle are clocked and
others are not. Release 1.3 required pclk stopped low or presetn held low
at every change, with a shift or a reset after it. Each case is derived
again below under the power-up reset of section 6.4. scan_clk is low at
the rise, as in functional mode, and at the fall by the rule above.

=========================  =================================  =============================================  ========
Case                       At the pclk mux                    Outcome                                        Rule
=========================  =================================  =============================================  ========
test_mode rises, pclk      a pclk high phase can be cut       register flops, the APB outputs and the        none
running                    short                              snapshot toggle may take the short pulse.
                                                              presetn clears the register file after the
                                                              test mode, and the toggle is the last case
                                                              below
test_mode rises, pclk      pclk low gives way to scan_clk     nothing is clocked                             none
stopped low                low, with no edge
test_mode rises, pclk      the output falls                   no rising edge, so no pclk flop is clocked     none
stopped high
test_mode falls, pclk      the output rises when pclk is      pclk flops and the snapshot toggle may take    none
running or stopped,        high, and the high phase can be    the pulse. presetn and rst_dfi_n of the
scan_clk stopped low       short                              power-up reset, counted after the fall,
                                                              clear the register file and the clk_dfi
                                                              copy, and the ports stay low until that
                                                              reset has ended
Snapshot toggle into       a toggle from a short pulse at     it passes two synchronizer stages before the   none
clk_dfi                    the rise                           copy loads, so the first egress transfer
                                                              that it can shape is at the fourth clk_dfi
                                                              edge after it is sampled, when egN_valid is
                                                              already held low (section 3.4). At the fall
                                                              rst_dfi_n clears the copy, which then waits
                                                              for a fresh snapshot after presetn
=========================  =================================  =============================================  ========

No case needs the release 1.3 rule, so no rule on pclk remains. The toggle
case holds while test_mode reaches the pclk mux less than two clk_dfi
cycles (2 ns at the 8000 grade) before it reaches the clk_dfi controller.
That skew is not timed, because test_mode is a case constant, but 2 ns is
several times the insertion delay allowed for a whole clock tree of the
block (Normanby-ARB Block Specification, section 14.3).

At power-up with test_mode low, each pulse gate is in an unknown state for
the first two edges of its PLL clock and then open. These edges fall inside
the resets of section 6.1.

7.4 Scan load
-------------

The two flops of each controller's test_mode synchronizer are ordinary
scan flops. Every load must leave test_mode_synced at 1 in both
controllers, with the values below. The scan description gives the same
load constraint in the netlist's names, where each flop's QN output
inverts.

=========================================================  =====  ==============================
Flop                                                       Value  Role
=========================================================  =====  ==============================
u_clock_controller_dfi.u_test_mode_sync.sync_stage1        1      stage 1, test_mode_seen
u_clock_controller_dfi.u_test_mode_sync.sync_stage2        0      stage 2, holds the complement
u_clock_controller_noc.u_test_mode_sync.sync_stage1        1      stage 1, test_mode_seen
u_clock_controller_noc.u_test_mode_sync.sync_stage2        0      stage 2, holds the complement
=========================================================  =====  ==============================

The constraint is still needed. When scan_en falls after a load, each
switch returns to its PLL clock, and the pulse gate must then stay shut
until the trigger. A 1 in stage 2 (test_mode_synced at 0) opens the gate
for the first PLL edge, and a 0 in stage 1 opens it for the second,
because stage 2 then takes its complement. Up to two PLL edges can
therefore reach the domain before the trigger, and the capture would
start from a state other than the one loaded. The port enables change
only what such an edge does at the ports. They are off the chains, and
every shift clock has cleared them through the switch's scan select.
Stage 1 takes test_mode again at the first PLL edge, and test_history
still holds the shift's 1s for two edges, so no such edge can set an
enable. igL_ready and egN_valid stay low and no handshake is shown, and
the enables need no load constraint of their own.

==================
8 Speed grade 8000
==================

8.1 Clocks
----------

Release 1.3 adds the 8000 grade, in which the block serves HBM3 stacks at
8.0 Gb/s. Its ports, transfers and register map are those of the sections
above, whose clock rates are the 7200 grade's. At the 8000 grade the
clocks are those listed below.

==========  =====================  ==============================================
Name        Frequency              Description
==========  =====================  ==============================================
clk_dfi     1.0 GHz (1.000 ns)     clock from the PHY PLL
clk_noc     1.005 GHz (0.995 ns)   clock from the fabric PLL, with a down-spread
                                   of at most 0.5%
pclk        100 MHz (10 ns)        APB clock
scan_clk    100 MHz (10 ns)        tester clock, held low in functional mode
==========  =====================  ==============================================

clk_noc must never be slower than clk_dfi. A lane sustains one descriptor
per clk_dfi cycle only while it can take one in every clk_noc cycle, and a
lane that falls behind has no surplus to make up a lost slot. The fabric
PLL at 1.005 GHz meets this with a down-spread of up to 0.5%, but for a
dip of 25 ppm at the bottom of a full spread, which the lane FIFOs cover.
The two clocks are asynchronous. A chip that locks the two PLLs at exactly
1:1 must first derive the synchronizers' MTBF at a fixed phase and
1.000 ns (Normanby-ARB Block Specification, section 18.1).

The reset and reopen bounds of section 6 hold at the grade. The slowest
flush of section 6.3 takes 11 x 1.000 ns + 13 x 0.995 ns = 23.9 ns, or 25
clk_noc cycles, against the bound of 32.

8.2 Register values
-------------------

The register reset values are the 7200 grade's cycle counts. At the 8000
grade each timing field is derived from the memory's time in ns and rounded
up to whole clk_dfi cycles at 1.000 ns. The memory's times are those behind
the reset values, which are the 7200 counts at 1.111 ns, with t_rfcpb at
160 ns. ref_interval is the longest interval between due counts, so it is
rounded down, because a value rounded up would refresh every bank too
slowly. The other fields are counts or policy rather than memory times and
keep their reset values. The values of both grades are listed below.

===========  ===============  ==============  ==============  ===============
Register     Field            Memory (ns)     7200 (reset)    8000
===========  ===============  ==============  ==============  ===============
CTRL         enable                           1               reset value
TURNAROUND   t_rtw            8.89 minimum    8 (8.89 ns)     9 (9.00 ns)
TURNAROUND   t_wtr_s          6.67 minimum    6 (6.67 ns)     7 (7.00 ns)
TURNAROUND   t_wtr_l          13.33 minimum   12 (13.33 ns)   14 (14.00 ns)
TURNAROUND   t_sid            4.44 minimum    4 (4.44 ns)     5 (5.00 ns)
REFRESH      ref_interval     61.1 maximum    55 (61.1 ns)    61 (61.0 ns)
REFRESH      t_rfcpb          160 minimum     144 (160.0 ns)  160 (160.0 ns)
REFRESH      postpone_limit                   8               reset value
MODE         wm_low                           4               reset value
MODE         wm_high                          16              reset value
MODE         sid_burst                        8               reset value
STARVE       starve_limit                     128             reset value
IRQ_MASK     mask                             0               reset value
===========  ===============  ==============  ==============  ===============

Every value fits its field. The TURNAROUND fields are 6 bits wide and hold
at most 63, and ref_interval and t_rfcpb are 10 bits wide and hold at most
1,023. At 1.000 ns the reset values of the spacing fields and of t_rfcpb
are about 10% short in time, while the reset ref_interval of 55 cycles
(55 ns) refreshes more often than needed. The two registers that change are
written as the words below.

===========  =======  ============  ============
Register     Address  Reset         8000
===========  =======  ============  ============
TURNAROUND   0x004    0x040C0608    0x050E0709
REFRESH      0x008    0x80900037    0x80A0003D
===========  =======  ============  ============

With these values the waiting-time bounds of the Normanby-ARB Block
Specification, section 6.5, are as follows.

=================================================  ==================================  ==================================
Case                                               7200                                8000
=================================================  ==================================  ==================================
One write among a read stream, or one read among   128 + 3 x 12 + 20 x 4 + 24          128 + 3 x 14 + 20 x 5 + 24
writes above wm_high, QUEUE_DEPTH 16               = 268 cycles (297.8 ns)             = 294 cycles (294 ns)
The same, QUEUE_DEPTH 32                           128 + 3 x 12 + 36 x 4 + 24          128 + 3 x 14 + 36 x 5 + 24
                                                   = 332 cycles (368.9 ns)             = 374 cycles (374 ns)
One read to stack ID 1 among a stack ID 0 stream   2 x 8 + 4 + 32 = 52 cycles          2 x 8 + 5 + 32 = 53 cycles
                                                   (57.8 ns)                           (53 ns)
=================================================  ==================================  ==================================

8.3 Integration rules
---------------------

CTRL.enable resets to 1, so picks and refreshes start with the reset
values as soon as the registers are first copied to clk_dfi. At the 8000
grade the top must keep the two rules below, so that no request leaves
with the 7200 counts.

1. After power-up the fabric offers no request until TURNAROUND and
   REFRESH hold the grade's values in the clk_dfi copy. A write reaches
   the copy within eight pclk cycles after its access phase (section 4.2).
   A refresh that transferred before the new values arrived keeps the
   blocking time of 144 cycles, so the first request is offered no earlier
   than 240 ns after the access phase of the later of the two writes (80 ns
   for the copy and 160 ns for t_rfcpb).
2. presetn is asserted only in one of the two ways below.

   * Together with rst_dfi_n and rst_noc_n as at power-up (section 6.1),
     after which rule 1 applies again.
   * When every request that the fabric has offered has left the block.
     The fabric then offers none from before presetn falls until rule 1
     allows requests again, after the registers have been written anew.

presetn returns the registers to their reset values, and the pclk side
sends them to clk_dfi in a fresh snapshot as soon as presetn ends, before
any write can be made. The clk_dfi copy takes that snapshot at once, so
every request then in the block leaves with the 7200 counts. Asserting
rst_dfi_n with presetn does not avoid this by itself. The clk_dfi side
then waits for a snapshot after its reset, but that snapshot carries the
reset values too, and each lane keeps what its FIFO holds unless rst_noc_n
overlaps long enough to flush it (section 6.3). The power-up reset after a
test mode (section 6.4) is the first of the two ways, so rule 1 applies
after it as well.
