.. ----------------------------------------------------------------------
.. integration.rst: top-level integration notes of normanby_arb
.. ----------------------------------------------------------------------

##############################
Normanby-ARB Integration Notes
##############################

========
1 Design
========

normanby_arb is the HBM3 pseudo-channel bus-direction arbiter, delivered as
a flat hard block in ASAP7. The chip places 24 instances beside the HBM3
PHYs and the fabric routers. The ingress lanes are on the north edge,
toward the fabric, and the egress ports on the south edge, toward the PHY
whose PLL gives clk_dfi. APB and test are on the west edge. Function, ports
and registers are given in the Normanby-ARB Block Specification and the
Normanby-ARB Interface Specification.

Release 1.4 is a base-layer revision of the block with the outline and
pins of release 1.2. Its RTL builds the test_mode synchronizer of each
pulse gate from ordinary scan flops, and gives each fast domain a port
enable that gates igL_ready and egN_valid through an AND gate after their
flops. The layout comes from the same scripts (run R41, and run R42 as the
first full pass). Run R43 rebuilt the layout of R42 bit for bit, with the
same DEF, netlist and GDS checksums, ran the sign-off of both grades and
measured leakage and decap again. Both sign-offs passed every check that
applies but the record check, which wrote the figures of record and failed
only on pending rows of run R42 that nothing failed under any more. The
block's own views check still misses on the shift-mode hold of two egress
inputs (section 11), so release 1.4 is not yet signed off. R42 and R43 describe one layout. Figures come
from R43 unless a table or sentence names another run, and R42 is named
where a figure is taken from its record. A figure that the layout did not
change, such as a pin position, keeps the run that first measured it.
Release 1.3 is the 8000 grade of the release 1.2 layout, so the two share
one set of layout figures (runs R11 and R16). The main figures of the
block are listed below, with those of release 1.2.

==========================  ==========================================  =====  ======================
Item                        Value                                       Run    Release 1.2
==========================  ==========================================  =====  ======================
Die                         166.428 x 118.800 um (19,772 um2)           R42    the same
Cells                       58,332 routed (51,469 synthesized)          R42    58,123 (52,238)
Spare cells                 1,022 in 42 clusters (119.9 um2), all       R42    the same, six used
                            unused
Utilization                 52.7% placed, 53.9% routed, spares aside    R42    52.3%, 53.4%
SLVT share                  1.66% (968 of 58,332 cells)                 R42    2.42%
RAMs                        12 x fakeregfile_32x46
clk_dfi, clk_noc            1.111 ns (900 MHz), 1.0 ns (1.0 GHz)
pclk, scan_clk              10 ns (100 MHz) each
Worst setup slack           +140.1 ps (func and capture, SS)            R43    +127.0 ps
Worst hold slack            +11.2 ps (capture, FF), +12.1 ps in func    R43    +12.4 ps (every mode)
                            and shift
Power                       91.6 mW on the workload at TT               R43    91.9 mW
Static IR drop              1.24% on VDD, 1.23% on VSS                  R43    the same
Decap                       60.0 pF at TT (28,078 cells)                R43    60.0 pF (28,124 cells)
Signal layers               M2 to M7
Supply layers               M8 and M9 (M5 over the RAMs), pins on M9
==========================  ==========================================  =====  ======================

The 24 instances cover 0.475 mm2 of the chip and would draw about 2.2 W if
all of them ran the workload.

The hand-off views of the block are kept in views/ and described in
Normanby-ARB views. They hold the abstract, a timing model for each mode
and corner, the constraints of each mode, the scan chains and the spare
cells. The sections below refer to them where the top needs them.

=========================
2 Outline and orientation
=========================

2.1 Outline
-----------

The core is 159.948 by 112.320 um, inset by 3.24 um from each die edge.
That margin holds the M8 and M9 supply ring. The core has 416 rows of
0.270 um on a site of 0.054 um. The logic cells with the taps and RAMs
cover 53.9% of the core, 54.5% with the spare cells, 83.7% with the decap
and 97.8% with the fillers (run R43). Release 1.2 covered 53.4%, 54.1%,
83.3% and 97.8% (run R11). Inside the block M2 to M7 carry signals and M8
and M9 the supply grid, so the top should route around the block rather
than across it.

The core is cut into four vertical slices of 39.987 um, lane 0 on the west.
Each slice holds its lane's FIFO RAM against the north edge and the queue
RAMs of its two PCs against the south edge (Block Specification, section
15.2).

2.2 Orientation
---------------

The pin edges are fixed by the Block Specification, section 15.2, with the
fabric to the north and the PHY to the south. Only orientations that keep
those two edges are allowed. The orientations are listed below.

======================  ========  ===================================================
Orientation             Allowed   Reason
======================  ========  ===================================================
R0                      yes       the signed-off layout
MY                      yes       north and south edges kept, at the costs listed
                                  below
MX, R180                no        ingress moves to the south edge and egress to the
                                  north, and the RAMs would take MX and R180, which no
                                  signed-off layout uses
R90, R270, MX90, MY90   no        the standard cells allow no rotation (symmetry X
                                  and Y only), and the rows would run across the
                                  chip's rows
======================  ========  ===================================================

Inside the block each RAM is placed R0 or MY with its pins facing its
slice's logic. A mirrored block turns each RAM into the other of the two,
and each standard cell into an orientation already used in the rows, so MY
brings in no new cell or RAM orientation. Every check of the block, up to
run R43, ran on R0, and MY was not checked.

An MY instance costs the top the following:

* Lane 0 and PCs 0 and 1 lie at the east end, so the lanes and PCs of R0
  and MY instances run in opposite directions.
* The APB, test, pclk and scan_clk pins move to the east edge, at the same
  heights.
* A pin or strap at x um in R0 lies at 166.428 - x um in MY. The M5 pins
  then sit at 0 nm modulo the 48 nm track pitch from the instance origin,
  not at 12 nm, and the first M9 straps move from 4.240 um (VSS) and
  6.940 um (VDD) to 5.588 um and 8.288 um.
* Realigning the M5 pins takes an origin shift of 12 nm modulo 48 nm, and
  realigning the straps one of -1.348 um modulo 5.4 um. No shift meets
  both, so the top must either give MY instances a separate strap phase or
  reach their M5 pins off its track grid.

======
3 Pins
======

3.1 Pin shapes
--------------

The block has 692 signal pins, of which 194 are on the north edge, 394 on
the south edge and 104 on the west edge. Each is a rectangle 24 nm wide
and 84 nm deep that touches the die edge, on M5 on the north and south
edges and on M4 on the west edge. All pins lie on the tracks of the block,
12 nm plus a multiple of 48 nm from the origin. The positions in the tables are pin
centres in um from the lower-left die corner in R0, read from the routed
layout of run R11. The pin placement is derived from the outline, so the
positions change only if the outline does. Release 1.4 keeps the outline
and every pin of release 1.2. The pins check compares the abstract of the
release 1.4 layout, less its obstructions, with that of release 1.2 and
finds them equal (runs R41 and R42), so the tables keep the positions and
the run of R11.

3.2 North edge
--------------

The ingress pins of each lane are placed over its slice, as listed below.
Descriptor bits rise from west to east at a pitch of 0.72 to 0.77 um, and
igL_ready and igL_valid follow bit 45.

====  ============  =============  ==========  ==========  ===
Lane  igL_desc[0]   igL_desc[45]   igL_ready   igL_valid   Run
====  ============  =============  ==========  ==========  ===
0     5.628         39.372         40.092      40.860      R11
1     45.612        79.356         80.076      80.844      R11
2     85.596        119.340        120.060     120.828     R11
3     125.580       159.324        160.044     160.812     R11
====  ============  =============  ==========  ==========  ===

3.3 South edge
--------------

The egress pins of PC 2L and PC 2L+1 are placed between the two queue RAMs
of slice L, so that no pin lies over a RAM. Their positions are listed
below. Descriptor bits rise from west to east at a pitch of 0.24 to
0.29 um, followed by egN_ready, egN_refresh and egN_valid.

==  ============  =============  ==========  ============  ==========  ===
PC  egN_desc[0]   egN_desc[45]   egN_ready   egN_refresh   egN_valid   Run
==  ============  =============  ==========  ============  ==========  ===
0   10.428        21.852         22.092      22.332        22.620      R11
1   23.868        35.244         35.532      35.772        36.012      R11
2   50.412        61.836         62.076      62.364        62.604      R11
3   63.852        75.228         75.516      75.756        75.996      R11
4   90.444        101.820        102.060     102.348       102.588     R11
5   103.836       115.212        115.500     115.740       115.980     R11
6   130.428       141.804        142.044     142.332       142.572     R11
7   143.820       155.244        155.484     155.724       155.964     R11
==  ============  =============  ==========  ============  ==========  ===

3.4 West edge
-------------

The west edge holds the test pins below and the APB pins above, at a pitch
of 0.82 to 0.86 um. The positions are listed below from south to north.
Within each bus the highest bit is the southernmost.

=========================  =====  ==========  ==========  ===
Pins                       Count  From y      To y        Run
=========================  =====  ==========  ==========  ===
scan_out[7] to [0]         8      23.628      29.388      R11
scan_in[7] to [0]          8      30.204      35.916      R11
scan_en                    1      36.732                  R11
test_trigger               1      37.548                  R11
test_mode                  1      38.364                  R11
scan_clk                   1      39.180                  R11
irq                        1      42.060                  R11
apb_write                  1      42.876                  R11
apb_wdata[31] to [0]       32     43.740      70.284      R11
apb_slverr                 1      71.148                  R11
apb_sel                    1      72.012                  R11
apb_ready                  1      72.876                  R11
apb_rdata[31] to [0]       32     73.740      100.284     R11
apb_enable                 1      101.148                 R11
apb_addr[11] to [0]        12     102.012     111.420     R11
presetn                    1      112.284                 R11
pclk                       1      113.148                 R11
=========================  =====  ==========  ==========  ===

3.5 Clocks and resets
---------------------

The clock and reset pins are collected below. clk_dfi and clk_noc enter at
the centre of their edges.

==========  =====  =====  ==============  ===
Pin         Edge   Layer  Position (um)   Run
==========  =====  =====  ==============  ===
clk_noc     north  M5     x = 82.716      R11
rst_noc_n   north  M5     x = 83.724      R11
clk_dfi     south  M5     x = 82.716      R11
rst_dfi_n   south  M5     x = 83.724      R11
scan_clk    west   M4     y = 39.180      R11
presetn     west   M4     y = 112.284     R11
pclk        west   M4     y = 113.148     R11
==========  =====  =====  ==============  ===

========
4 Clocks
========

4.1 Trees
---------

clk_dfi and clk_noc each pass through a clock controller, which
switches between the PLL clock and scan_clk and gates the capture pulses.
pclk passes a static mux that takes scan_clk while test_mode is high. Each
controller is placed at the centre of its sinks. The trees use SLVT
buffers, with trunks on M5 to M7 at double width and spacing. The three
functional clocks are asynchronous to each other (Block Specification,
section 10.1).

All inputs, the clock pins included, are timed as driven by a
BUFx4_ASAP7_75t_R, and all outputs as loaded with 4 fF. The top must drive
each pin at least as hard and load each output no more, or time the block
again with the real drivers and loads.

4.2 Insertion delay and skew
----------------------------

Insertion delay is limited to 350 ps at SS, from each fast clock pin
through its controller to every flop and RAM clock pin in every mode, and
skew to 80 ps (Block Specification, section 14.3). The project's clock
report measured the routed layout of run R43 with extracted parasitics, and
its figures are listed below in ps. Capture mode gives the same figures as
functional mode, and the report covers SS and FF only.

=====  ======  ====  ========  =====  ==========  ==========  ==========  =========  =====  ===
Mode   Corner  Tree  Clock     Sinks  Pin to      In          Controller  Insertion  Skew   Run
                                      controller  controller  to sinks
=====  ======  ====  ========  =====  ==========  ==========  ==========  =========  =====  ===
func   SS      dfi   clk_dfi   9,683  46.7        55.3        171.6       273.6      42.5   R43
func   SS      noc   clk_noc   357    26.3        56.0        84.4        166.7      12.7   R43
func   FF      dfi   clk_dfi   9,683  26.3        33.3        109.7       169.3      29.8   R43
func   FF      noc   clk_noc   357    16.2        34.1        57.4        107.7      9.8    R43
shift  SS      dfi   scan_clk  9,683  66.7        56.6        171.6       294.9      42.5   R43
shift  SS      noc   scan_clk  357    139.6       57.0        84.4        280.9      12.7   R43
shift  FF      dfi   scan_clk  9,683  38.7        34.1        109.7       182.5      29.8   R43
shift  FF      noc   scan_clk  357    83.0        34.8        57.5        175.2      9.8    R43
=====  ======  ====  ========  =====  ==========  ==========  ==========  =========  =====  ===

The largest insertion delay is 294.9 ps, in shift through the clk_dfi
controller at SS, because scan_clk enters on the west edge, far from both
controllers. The largest skew is 42.5 ps, on the clk_dfi tree at SS.
Release 1.2 had at most 276.0 ps and 31.4 ps (run R16). The clock slew at
the register pins is at most 45.3 ps at TT against a limit of 60 ps (43.3
ps in run R11).

4.3 Arrival at the port registers
---------------------------------

The port budgets of section 5 count from the mean arrival of each clock at
the registers behind the ports. The sign-off of run R43 gives the mean
arrivals below, in ps after the edge at the clock pin, with the largest
offset of any port register from that mean at any corner. The flop of each
port enable is a port register of its domain, one more in each fast domain
than in release 1.2.

========  ==============  ==============  ======  ======  ======  =======  ===
Clock     Modes           Port registers  SS      TT      FF      Offset   Run
========  ==============  ==============  ======  ======  ======  =======  ===
clk_dfi   func, capture   913             234.7   175.5   144.1   10.0     R43
clk_noc   func, capture   193             150.3   114.7   95.5    4.5      R43
pclk      func            117             124.8   94.0    77.3    2.4      R43
scan_clk  shift           1,236           254.4   190.0   156.2   10.0     R43
scan_clk  capture         117             250.2   186.1   152.3   2.4      R43
========  ==============  ==============  ======  ======  ======  =======  ===

Release 1.2 had its clk_dfi and clk_noc means at 241.5 and 157.4 ps at SS
(run R11), so the top must take the figures of the release it integrates.

The top should treat each clock pin as a sink with this insertion delay,
so that the interface registers of the top are clocked together with the
port registers of the block. The timing models in the views folder carry
the delay from each clock pin to the registers as min_clock_tree_path and
max_clock_tree_path arcs, which the top can read as the block's internal
latency (Normanby-ARB views, section 4).

=============
5 Port timing
=============

5.1 Reference
-------------

Each input and output delay counts from the mean arrival of its clock at
the port registers, not from the clock pin. Before the tree is built the
constraints name the clock alone, and once the tree exists they add a
reference pin at the mean arrival. For example, at SS an ingress input
must arrive at its pin within 550 ps after clk_noc reaches the port
registers, which is 150.3 + 550 = 700.3 ps after the edge at the clk_noc
pin (run R43).

The views folder holds the constraints of each mode as one SDC file,
written out whole (Normanby-ARB views, section 5). There each budget
counts from a named reference register, the one nearest the mean arrival
at both corners.

All minimum delays are 0 ps. Hold at the ports therefore
assumes that no input changes before the clock edge at its port registers,
and the hold slack below is all the margin that is left.

5.2 Functional budgets
----------------------

The budgets of the Block Specification, section 14.2, apply in func mode
and, for the ingress and egress ports, in capture mode as well. They are
listed below with the worst port-path slack of run R43 (setup at SS, hold
at FF, func mode) and those of release 1.2 (run R11). The slacks of run R43
come from the flat timing of the views check, which times every port of
the routed layout with the parasitics of the views folder. The sign-off
extracts the wires again and differs from it by a few ps (section 7.3).

=====================================  ========  ===========  ===========  ==========  ==================
Ports                                  Clock     Outside max  Setup slack  Hold slack  Release 1.2, setup
                                                 (ps)         (ps)         (ps)        and hold (ps)
=====================================  ========  ===========  ===========  ==========  ==================
igL_valid, igL_desc                    clk_noc   550          +137.6       +34.9       +142.9, +34.5
igL_ready                              clk_noc   500          +274.3       +55.2       +297.1, +55.5
egN_ready                              clk_dfi   450          +169.2       +27.0       +131.7, +21.8
egN_valid, egN_desc, egN_refresh       clk_dfi   400          +323.1       +50.3       +395.0, +56.3
APB inputs                             pclk      4,500        +4,573.7     +19.1       +4,482.1, +19.9
apb_rdata, apb_ready, apb_slverr, irq  pclk      4,500        +5,200.3     +54.5       +5,204.1, +54.0
=====================================  ========  ===========  ===========  ==========  ==================

In release 1.4 igL_ready and egN_valid leave through the port enable's AND
gate, and the worst path of each group starts at the enable flop, which
drives four or eight gates through buffers. igL_ready has lost 22.8 ps of
setup and egN_valid 71.9 ps against release 1.2.

5.3 Test-mode budgets
---------------------

In the test modes the tester, through the top, drives and samples the
ports with the budgets below. The minimum delay is 0 ps throughout.

=============  ==================================  ========  ===========
Mode           Ports                               Clock     Outside max
                                                             (ps)
=============  ==================================  ========  ===========
shift          every functional input and output   scan_clk  4,500
shift          scan_in, scan_out                   scan_clk  4,500
capture        igL and egN ports                   clk_noc,  as func
                                                   clk_dfi
capture        APB ports, irq                      scan_clk  4,500
func, capture  scan_out                            scan_clk  4,500
=============  ==================================  ========  ===========

The worst port-path hold slack of run R43 in the test modes at FF is
listed below in ps, from the same flat timing, with that of release 1.2
(run R11) beside it. In capture mode the register file runs on scan_clk
through the pclk mux. scan_in is then bounded as an asynchronous input
(section 5.4), and scan_out is held low by scan_en, so neither has a hold
path.

=====================================  ==========  ==========  ====================
Ports                                  Shift       Capture     Release 1.2, shift
                                                               and capture
=====================================  ==========  ==========  ====================
igL_valid, igL_desc                    +27.5       +34.9       +27.0, +34.5
igL_ready                              +55.5       +55.2       +57.1, +55.5
egN_ready                              +25.8       +27.0       +21.4, +21.8
egN_valid, egN_desc, egN_refresh       +50.3       +50.3       +56.5, +56.3
APB inputs                             +19.8       +11.5       +17.4, +13.5
apb_rdata, apb_ready, apb_slverr, irq  +46.0       +54.3       +50.2, +54.0
scan_in                                +32.6                   +21.3
scan_out                               +102.4                  +104.2
=====================================  ==========  ==========  ====================

After routing, the layout repairs hold on extracted wires in func, shift
and capture together at SS and FF, each mode with its own constraints
(Block Specification, section 14.1). The test modes therefore keep the
same floor as func. In the sign-off of run R43 the worst hold of the whole
block at FF is +12.1 ps in func and shift, on the scan connection between
two egress flops of PC 4, and +11.2 ps in capture, from apb_wdata[9] into
the register file. Release 1.2 had +12.4 ps in every mode (run R11).

5.4 Asynchronous inputs
-----------------------

The inputs below have no port budget. Each is bounded inside the block by a
maximum delay from the pin to its first synchronizer stage, with clock
latency ignored and no hold check. The top needs only to meet the pulse
widths and overlaps of section 6 and section 7.

===================================  ===========  ================================
Pin                                  Bound (ps)   Reaches
===================================  ===========  ================================
rst_noc_n                            1,000        clk_noc reset synchronizer and
                                                  its copy on clk_dfi
rst_dfi_n                            1,000        clk_dfi reset synchronizer and
                                                  its copy on clk_noc
presetn                              1,111        pclk reset synchronizer
test_trigger                         1,000        both trigger synchronizers and
                                                  pulse gates
scan_in, outside shift               1,000        chain inputs, held still
===================================  ===========  ================================

These bounds are met by the block's own sign-off. The timing models leave
them out, because a model's arcs count from the clock pin (Normanby-ARB
views, section 4).

========
6 Resets
========

Each reset port is synchronized by two stages of its clock, which must
run while the reset is low, and each reset must be held low for at least
four cycles of its clock (Interface Specification, section 6.1). At
power-up the top must apply the resets as follows:

1. Start clk_dfi, clk_noc and pclk, with scan_clk held low and test_mode,
   scan_en and test_trigger low.
2. Hold rst_dfi_n, rst_noc_n and presetn low.
3. Keep rst_dfi_n and rst_noc_n low together for at least 16 clk_dfi cycles
   (17.8 ns), so that every FIFO is flushed.
4. Keep presetn low together with rst_dfi_n for at least three pclk cycles
   (30 ns). Without this overlap the register snapshot may never be sent,
   and no request leaves.
5. Release the resets. The interface sets no order for their release.

The ports reopen after the release as listed below.

==========  ==============================================================
Reset       Ports reopen
==========  ==============================================================
rst_dfi_n   egN_valid can rise within 12 pclk cycles after the later of
            rst_dfi_n and presetn rises
rst_noc_n   igL_ready rises within 20 clk_noc cycles, with clk_dfi running
            and no flush in progress. After a flush it rises within 32
            clk_noc cycles of the later of rst_dfi_n and rst_noc_n
            (Interface Specification, section 6.3)
presetn     apb_ready rises at the third or fourth pclk edge
==========  ==============================================================

A reset of one domain alone at run time loses the requests held in that
domain's part of the block, as given in the Interface Specification,
sections 6.2 and 6.3. A clk_dfi reset alone keeps the spacing and refresh
record, so the sequencer may run on through it. A reset of rst_dfi_n and
rst_noc_n together clears that record, so the sequencer must then be reset
too, or idle for t_rfcpb and the largest spacing distance. The same power-up sequence, counted from the fall of
test_mode, is required after every test mode (section 7.1).

======
7 Test
======

7.1 Modes and capture
---------------------

The test pins select three modes, as listed below. scan_en must be low
whenever test_mode is low.

=======  =========  =======  ==============================================
Mode     test_mode  scan_en  Clocks at the flops
=======  =========  =======  ==============================================
func     0          0        clk_dfi, clk_noc and pclk
shift    1          1        scan_clk on every chain flop
capture  1          0        one or two pulses of clk_dfi and of clk_noc,
                             and scan_clk on the pclk domain
=======  =========  =======  ==============================================

Each controller gives one pulse if its double_pulse control flop holds 0
and two if it holds 1. The two control flops are the last two flops of
chain 7, the clk_dfi controller's next to scan_out[7] and the clk_noc
controller's before it. A capture follows the Interface Specification,
section 7.2, in short:

1. Shift the chains with scan_en high and test_trigger low.
2. Stop scan_clk low, then lower scan_en. Both PLL clocks must run.
3. After at least 20 ns raise test_trigger, hold it for at least 20 ns,
   then lower it. The pulses start at the third or fourth edge of each PLL
   clock after the trigger.
4. Optionally give one scan_clk pulse to capture the pclk domain.
5. With scan_clk low, wait at least 20 ns, raise scan_en, wait at least
   20 ns more and resume scan_clk to unload.

scan_en and test_mode are set by case analysis in each mode and are not
timed as data. The 20 ns waits must therefore cover the delay of the
scan_en tree (512 BUFx4 leaves under 72 BUFx8 in run R43, as in R11),
which is not reported.

test_mode may rise and fall with clk_dfi, clk_noc and pclk running or
stopped. Each controller takes it through a two-stage synchronizer before
its pulse gate, each fast domain's port enable follows the first stage of
that synchronizer and holds igL_ready and egN_valid low through the test
mode, and the pclk mux needs no rule
(Interface Specification, sections 3.4 and 7.3). From release 1.4 the top
keeps the three rules below around test modes. The first two bind only
the tester's pins, and none binds the fabric or the bank sequencer.

1. scan_en rises at least 20 ns after test_mode, so that each switch
   passes its PLL clock to the second edge after the rise, where the port
   enables fall at the latest.
2. test_mode falls only with scan_clk stopped low and at least 20 ns after
   scan_en has fallen, so that each switch hands back to its PLL clock on
   its own edges.
3. After every test mode, the power-up reset of section 6 is applied
   before any traffic or APB access. rst_dfi_n and rst_noc_n are low
   together for at least 16 clk_dfi cycles with both clocks running, and
   presetn is low together with rst_dfi_n for at least three pclk cycles,
   each counted after test_mode has fallen (Interface Specification,
   section 6.4). At the 8000 grade the registers are then written before
   traffic, as after power-up (section 12.4).

A reset of one domain alone after a test mode does not reopen the ports.
igL_ready and egN_valid then stay low in both domains until the power-up
reset. In functional use a reset of one domain alone behaves as before
(section 6).

The rules of release 1.3 that the top can drop from release 1.4 on are
listed below.

============================================  ============================================
Rule of release 1.3                           Release 1.4
============================================  ============================================
The fabric holds igL_valid low and the bank   dropped, because the ports are quiet from
sequencer egN_ready low from before           the last edge that the pulse gate passes
test_mode rises until after the fourth edge   until the power-up reset, and every
after its fall                                handshake shown is one that the block takes
test_mode changes only with pclk stopped low  dropped, because no case of the pclk mux
or presetn held low                           needs it under the power-up reset
                                              (Interface Specification, section 7.3)
A shift or a reset follows every change of    replaced by the power-up reset after every
test_mode                                     test mode (rule 3)
============================================  ============================================

The capture sequence with its 20 ns waits stays, and so does the load
constraint on the test_mode synchronizers (section 7.2).

When scan_en rises in step 5, each switch passes its PLL clock for a few
more edges before it hands over to scan_clk. The flops on the ungated
switched clock of each controller (trigger synchronizer, pulse count and
test_mode synchronizer) take these edges with SE high and shift before the
unload. Their unloaded bits must be masked, or the extra shift modelled,
by the pattern generator.

7.2 Scan chains
---------------

The layout stitches all flops but the select flops of the clock switches,
the eight flops of the two port enables and the unused spare flops
(section 10) into 8 chains, from scan_in[k] to scan_out[k]. Each scan flop
(SDFHx1) passes the chain data inverted, so a chain of an odd number of
flops inverts from scan_in to scan_out. The chains of run R46, which the
scan description in the views folder gives, are listed below.

=====  =====  =======  ============  ==========================================  ===
Chain  Flops  Lockup   Polarity      Clock trees in order                        Run
              latches
=====  =====  =======  ============  ==========================================  ===
0      1,300  0        not inverted  clk_dfi                                     R46
1      1,300  0        not inverted  clk_dfi                                     R46
2      1,300  0        not inverted  clk_dfi                                     R46
3      1,300  0        not inverted  clk_dfi                                     R46
4      1,300  0        not inverted  clk_dfi                                     R46
5      1,300  0        not inverted  clk_dfi                                     R46
6      1,299  0        inverted      clk_dfi                                     R46
7      1,299  5        inverted      clk_dfi, clk_noc, pclk mux, clk_dfi         R46
                                     controller, clk_noc controller, scan_clk
=====  =====  =======  ============  ==========================================  ===

The chains hold 10,398 flops, and a full load takes 1,300 scan_clk cycles.
Release 1.2 had 10,298 flops, 1,290 of them on chain 7, and a full load of
1,290 cycles (run R16). Chains 0 to 5 hold 13 flops more than in
release 1.2, chain 6 11 more and chain 7 nine more, so every chain has
changed its polarity.

The two flops of each controller's test_mode synchronizer are ordinary
flops of chain 7, each second stage directly behind its first stage.
Every load must leave test_mode_synced = 1 in both
controllers, with stage 1 at 1 and stage 2 at 0 (Normanby-ARB Interface
Specification, section 7.4). The four flops are listed below with their
positions on chain 7, counted from 0 at scan_in[7] with the lockup latches,
as in the scan description.

=====================================================  ========  =========
Flop                                                   Position  Value (Q)
=====================================================  ========  =========
u_clock_controller_dfi.u_test_mode_sync.sync_stage1    1,292     1
u_clock_controller_dfi.u_test_mode_sync.sync_stage2    1,293     0
u_clock_controller_noc.u_test_mode_sync.sync_stage1    1,299     1
u_clock_controller_noc.u_test_mode_sync.sync_stage2    1,300     0
=====================================================  ========  =========

The scan description gives the same load constraint with the flops'
chain positions (Normanby-ARB views, section 9).

scan_out passes an AND with scan_en, so it is low outside shift. The views
folder gives the chains as a table and as a DEF SCANCHAINS section
(Normanby-ARB views, section 6).

7.3 Tester timing
-----------------

The constraints assume the tester timing below at the pins.

==============================  ============================================
Item                            Assumed
==============================  ============================================
scan_clk                        10 ns period (100 MHz), in shift and for
                                the pclk domain in capture
Shift inputs and outputs        4,500 ps maximum, 0 ps minimum, from the
                                mean scan_clk arrival (section 5.3)
scan_in outside shift           held still
test_trigger                    asynchronous, raised and lowered only as in
                                section 7.1
Waits around each switch-over   at least 20 ns with scan_clk stopped low
==============================  ============================================

Hold on the scan inputs in shift is repaired after routing on extracted
wires, against the tester's own minimum delay of 0 ps. The worst in the
sign-off of run R43 is +25.8 ps at FF, from scan_in[3] into the first flop
of chain 3, and the flat timing of section 5.3 gives +32.6 ps. Release 1.2
had +21.3 ps, from scan_in[7] into the first flop of chain 7 (run R11).

7.4 Ports around test modes
---------------------------

Each fast domain has a port enable that holds igL_ready and egN_valid low
from the last edge that the pulse gate of the port's clock passes after
test_mode rises until the power-up reset after the test mode has ended.
The enable takes test_mode from the first stage of the controller's
synchronizer, not from the pin. It falls at the second edge after the
rise, or the third when the synchronizer takes the change one edge late,
and the gate passes that edge (Normanby-ARB Interface Specification,
section 3.4). Every
handshake that a port shows is therefore a transfer that the block takes,
and the fabric and the bank sequencer may hold igL_valid and egN_ready
high across every change of test_mode. A capture pattern sees igL_ready
and egN_valid low and no transfer on the capture pulses.

egN_desc, egN_refresh, the APB outputs and irq are not held. They carry
nothing from the rise of test_mode until the power-up reset has ended, and
they follow the chain data in shift, as in earlier releases.

The enables cost some test coverage at the ports. Each enable is cleared
whenever test_mode has been seen or scan is selected, so it is low in every
test mode, and its flops are off the chains. The enables feed twelve AND
gates, one for each igL_ready (four, on the clk_noc enable) and one for
each egN_valid (eight, on the clk_dfi enable). In the netlist each gate is
a NOR2 of the QN outputs of the port flop and the enable flop, and its
output drives the port and the lane's accept logic or the egress transfer
logic. With the enable at 0 the gate gives 0 in every pattern, so the
faults below change no value at a port or a scan flop, and no scan pattern
can detect them. They are given for the AND function. The NOR2's inputs
and the buffered enable nets carry the inverted values, so there each
fault has the opposite polarity.

* stuck-at-0 on the gate's output and on its enable input
* stuck-at-0 and stuck-at-1 on its register-side input, whose value the
  enable masks
* stuck-at-0 on each of the two enable nets

A stuck-at-1 on the output, or on the enable input with the port flop
loaded with 1, raises the port and reaches the accept or transfer logic,
so a capture pattern detects it. The enables' own flops and next-state
logic are not tested by scan either.

=====================
8 Supplies and power
=====================

8.1 Supply pins
---------------

The grid is a mesh of M9 straps over the whole block and M8 in the ring and
over the RAMs, joined to the M1 and M2 rails by stacked vias. Over each RAM,
M5 straps cross the RAM's M4 supply bars and reach the M8 straps through
stacked vias (section 8.2). The block's
supply pins are its M9 shapes, 31 for VDD and 32 for VSS. The top joins the
block on M9, and its straps must meet these pins at their pitch and
positions. The straps are listed below with their centres in R0. Release
1.4 builds the grid from the same script, and its supply pins equal those
of release 1.2 (section 3.1), so this table and the RAM grid of section 8.2
keep the run of R11.

==========  =====  ==========  ===========  ===========  ==========  ==============  ===
Shapes      Net    Width (um)  First x      Last x       Pitch (um)  y (um)          Run
                               (um)         (um)
==========  =====  ==========  ===========  ===========  ==========  ==============  ===
29 straps   VDD    0.8         6.940        158.140      5.4         0.44 to 118.36  R11
30 straps   VSS    0.8         4.240        160.840      5.4         0.44 to 118.36  R11
Ring        VDD    0.8         0.840        165.588                  0.44 to 118.36  R11
Ring        VSS    0.8         2.140        164.288                  1.74 to 117.06  R11
==========  =====  ==========  ===========  ===========  ==========  ==============  ===

For the ring the two x values are its west and east sides. VDD lies
2.7 um east of each VSS strap, with 1.9 um between the two. The ring is
0.8 um wide at 0.5 um spacing and 0.7 um outside the core.

8.2 IR drop and power
---------------------

The static drop is analysed at the workload's power at TT, with ideal
supplies at the M9 pins. The figures of run R43 are listed below.

==========================  ============================================  ===
Figure                      Value                                         Run
==========================  ============================================  ===
Drop on VDD                 1.24% (8.70 mV), worst at the queue RAM of    R43
                            PC 3 (80.152, 11.808)
Drop on VSS                 1.23% (8.63 mV), worst at the queue RAM of    R43
                            PC 1 (40.138, 11.040)
Limit                       3% on each net
Power, total                91.6 mW on the workload (5,432 ns) at TT      R43
RAMs                        72.9 mW                                       R43
Registers                   11.5 mW                                       R43
Clock trees                 4.5 mW                                        R43
Other logic                 2.7 mW                                        R43
Leakage, included above     1.57 mW, of which 1.55 mW in the RAMs         R43
Leakage at SS               1.77 mW, of which 1.55 mW in the RAMs         R43
==========================  ============================================  ===

Release 1.2 had the same drops, 91.9 mW in all and 1.80 mW of leakage at
SS (run R11). The logic's own leakage is 25.75 uW at TT and 224.4 uW at SS.

The leakage at SS takes the RAMs from their typical view, the only one
that the kit gives (section 9).

The drop peaks at the RAMs, each of which draws about 8.6 mA on VDD
through the RAM grid given below (Block Specification, section 15.3). The
other supply pins see 0.23 mV on VDD on average (run R43).

=================================  ======================  ===
Part                               Size                    Run
=================================  ======================  ===
M5 straps over a RAM               0.312 um, pitch 2.0 um  R11
M5 to M8 stacks, per crossing      7 rows by 4 cuts        R11
M4 to M5 vias, per bar crossing    5 cuts                  R11
=================================  ======================  ===

The block's limit of 3% (Block Specification, section 15.3) counts from
its pins. In the chip the drop in the top grid up to those pins adds
to it, so the two levels share the chip's budget. This release uses 1.24
points of it on VDD, and the top must keep its part within the rest.

8.3 Decoupling capacitance
--------------------------

The block carries decap for the charge that its own clock trees and flops
draw at a clock edge. The target of 60 pF is derived in the Block
Specification, section 15.5. The decap is placed after the repair that
follows global routing and before detailed routing, where the supply drop
analysis of VDD shows the highest drop, and the fillers finish the rows
after routing. The decap as built is listed below.

==========================  ============================================  ===
Figure                      Value                                         Run
==========================  ============================================  ===
Cells                       28,078 (DECAPx10 9,471, DECAPx6 4,367,        R43
                            DECAPx4 3,467, DECAPx2 6,111, DECAPx1 4,662)
Capacitance                 60.0 pF at TT, 49.2 pF at SS                  R43
Area                        5,241.3 um2 (29.2% of the core)               R43
Leakage                     0.25 uW at TT, 0.30 uW at SS                  R43
Fillers                     94,922                                        R43
==========================  ============================================  ===

Releases 1.1 and 1.2 had 28,124 decap cells of 5,242.6 um2, with the same
capacitance, and 97,748 fillers (run R11).

The kit's Liberty has no decap cells, so their capacitance and leakage come
from a simulation of the kit's transistor netlists (Block Specification,
section 15.5). The power figures of section 8.2 leave the decap out, and
the static drop does not depend on it. The decap covers the block's own
logic only. The top must still provide the decoupling for its own logic
and grid.

===========
9 Memories
===========

All twelve RAMs are the kit's fakeregfile_32x46, of which the kit gives a
LEF, a typical Liberty view (0.7 V, 25 C) and a behavioural model, but no
layout and no slow or fast view. The RAMs and their orientations are listed
below, with positions of the lower-left corner in um. The positions in the
layout of run R43 equal those of release 1.2.

=================================  =========  ========  ========  ===========
Instance                           Clocks     x         y         Orientation
=================================  =========  ========  ========  ===========
g_lane[0].u_lane.u_ram.u_ram       noc, dfi   17.118    98.736    MY
g_lane[1].u_lane.u_ram.u_ram       noc, dfi   57.132    98.736    MY
g_lane[2].u_lane.u_ram.u_ram       noc, dfi   97.092    98.736    MY
g_lane[3].u_lane.u_ram.u_ram       noc, dfi   137.106   98.736    MY
g_pc[0].u_pc.u_queue_ram.u_ram     dfi        3.240     3.264     MY
g_pc[1].u_pc.u_queue_ram.u_ram     dfi        37.098    3.264     R0
g_pc[2].u_pc.u_queue_ram.u_ram     dfi        43.254    3.264     MY
g_pc[3].u_pc.u_queue_ram.u_ram     dfi        77.112    3.264     R0
g_pc[4].u_pc.u_queue_ram.u_ram     dfi        83.214    3.264     MY
g_pc[5].u_pc.u_queue_ram.u_ram     dfi        117.072   3.264     R0
g_pc[6].u_pc.u_queue_ram.u_ram     dfi        123.228   3.264     MY
g_pc[7].u_pc.u_queue_ram.u_ram     dfi        157.086   3.264     R0
=================================  =========  ========  ========  ===========

The missing views are covered as follows:

* Timing. The slow and the fast analysis both read the typical view, and the
  RAM instances take a derate of 10% early and late, twice that of the
  other cells. Paths that touch a RAM are estimates at all corners.
* Hold. Every RAM input needs a hold buffer at FF, because a flop's
  clock-to-output time there is shorter than the RAM's hold time with its
  derate and uncertainty (Block Specification, section 15.1). That hold
  rests on the typical view's 50 ps.
* Layout. The block's GDS holds no layout for the RAMs. It places
  fakeregfile_32x46 as an empty cell, as the kit gives it (Normanby-ARB
  views, section 1). Rule checks and LVS took the RAMs as their LEF pins.
  The top must merge a real RAM layout, which must fit the LEF's pins and
  blockages.
* Power. Both power and drop take the RAM power from the typical view,
  with the 1.0 mW a RAM of the Block Specification, section 13, added, so
  both are estimates.
* Simulation. The kit's model ORs a write into the old word. Simulations at
  the top must use the project's model, models/fakeregfile_32x46.sv,
  which stores the written data.

A real RAM with slow and fast views will move the RAM paths, so the block
must be timed again when it replaces the kit's.

==============
10 Spare cells
==============

10.1 Placement
--------------

The block holds 1,022 spare cells in 42 clusters, 119.9 um2 in all, so that
a late functional fix can be made in the metal and via masks only (Block
Specification, section 15.4). Every logic cell must lie within 25 um,
measured Manhattan, of a cluster's centre. Forty clusters stand at the
centres of an 8 by 5 grid of tiles of 19.99 by 22.46 um over the core,
moved aside where a RAM and its keep-out are in the way. On the routed
layout every logic cell lies within 23.1 um of a cluster's centre (run
R43, as in R11).

Each clock controller has a further cluster four rows below the centre of
its pulse gate's sinks, where the controller itself is placed. The two
controller clusters are listed below, with their centres in um in R0 and
their Manhattan distance to the pulse gate.

=======  ==========  ======  =======  ===============  =====  ===
Cluster  Controller  x       y        To pulse gate    Cells  Run
                                      (um)
=======  ==========  ======  =======  ===============  =====  ===
dfi      clk_dfi     84.57   56.46    4.2              31     R43
noc      clk_noc     87.04   110.75   11.0             31     R43
=======  ==========  ======  =======  ===============  =====  ===

The floorplan check allows 12.5 um. In release 1.2 the clusters stood at
(84.44, 56.70) and (89.27, 110.77), 5.7 and 4.6 um from their pulse gates
(run R11).

The centres of all 42 clusters, and every spare with its cell, position
and orientation in R0, are listed in views/normanby_arb_spares.tsv. A grid
cluster is named by its row and column from the south-west corner (2_5,
for example), and its spares are spare_2_5_00 upward. The spares beside
the controllers are spare_dfi_00 and spare_noc_00 upward.

10.2 Contents
-------------

A grid cluster holds the functions most used in the synthesized netlist,
from which a fix is most likely built. A controller cluster holds the same
cells and adds the cells of the clock path, as the controllers use them.
The contents are listed below. All cells are RVT unless marked SLVT.

=======================  ============  ==================
Cell                     Grid cluster  Controller cluster
=======================  ============  ==================
INVx1                    2             2, and 2 SLVT
INVx3                    1             1
BUFx2                    1             1
BUFx4                    1             1, and 1 SLVT
NAND2x1                  2             2
NOR2x1                   2             2
AND2x2, OR2x2            1 each        1 each
AND2x4, OR2x6 (SLVT)                   1 each
AO21x1, AO32x1           1 each        1 each
OA21x2, OA211x2          1 each        1 each
AOI21x1                  1             1
OAI21x1, OAI22x1         1 each        1 each
XOR2x2, XNOR2x2          1 each        1 each
SDFHx1                   2             2
DFFASRHQNx1                            1
ICGx2 (SLVT)                           1
TIELOx1, TIEHIx1         1 each        1 each
Total                    24            31
=======================  ============  ==================

The 42 clusters hold 86 flops (84 SDFHx1 and 2 DFFASRHQNx1) and 2 clock
gates.

10.3 Tie-offs
-------------

Every input of a spare is tied to its cluster's TIELOx1, on the net
spare_CLUSTER_tie_low (spare_0_0_tie_low, for example). The active-low set
and reset of the DFFASRHQNx1 are the exception and are tied to the
cluster's TIEHIx1, on spare_CLUSTER_tie_high. Every output is open. The
clocks of the spare flops and clock gates are tied low with the other
inputs, so the spares stay off the clock trees and the scan chains. The scan description in the views folder
lists the 86 spare flops as off the chains. The spare gates and the tie
nets are marked dont_touch, so that timing repair neither sizes nor
removes them. Flat timing sees the spare flops as unclocked registers,
which start and end no path.

10.4 Metal-only changes
-----------------------

A fix that uses the spares is made as follows:

1. Choose a spare of the needed function in the cluster nearest the
   changed logic.
2. Disconnect the inputs to be used from the cluster's tie net.
3. Connect those inputs and the spare's output to the changed nets.
4. Route the changed nets in the metal and via layers only, with every
   cell left in its place.
5. Run timing and the checks again.

A spare flop takes its clock from the nearest leaf net of the same clock
tree as the logic it joins. Its scan input stays tied, because the spare
flops stay off the chains. The controller clusters hold the cells of the
clock path, for a fix to a clock switch or pulse gate.

10.5 Release 1.2
----------------

Release 1.4 builds the test_mode synchronizers in the RTL, and every one
of the 1,022 spares of its layout is unused, tied and open (run R42, and
the floorplan check of run R43). Release 1.2, described below, remains the
one example of a fix made with the spares.

Release 1.2 is the first metal-only change on the layout of release 1.1
(run R16). It builds the test_mode synchronizer of each clock controller
from six spares of the two controller clusters, as listed below.

==============  ==========  ======  =================================  ===
Instance        Controller  Cell    Role                               Run
==============  ==========  ======  =================================  ===
spare_dfi_01    clk_dfi     SDFHx1  synchronizer stage 1               R16
spare_dfi_02    clk_dfi     SDFHx1  stage 2, QN is test_mode_synced    R16
spare_dfi_23    clk_dfi     INVx3   drives the gate_open OR2           R16
spare_noc_01    clk_noc     SDFHx1  synchronizer stage 1               R16
spare_noc_02    clk_noc     SDFHx1  stage 2, QN is test_mode_synced    R16
spare_noc_23    clk_noc     INVx3   drives the gate_open OR2           R16
==============  ==========  ======  =================================  ===

Both flops of a controller are clocked from the leaf of the switched clock
that clocks its trigger synchronizer, and are stitched into chain 7 after
it. No cell was added, removed, moved or resized. The change rewired 16
nets, all of them touched on purpose, and no neighbour. The wires and vias
that it changed are below, counted as shapes added and removed against
release 1.1.

======  =====  =======  ====  ===
Layer   Added  Removed  Nets  Run
======  =====  =======  ====  ===
M1      45     40       14    R16
V1      45     40       14    R16
M2      200    143      16    R16
V2      71     36       16    R16
M3      270    80       16    R16
V3      97     7        11    R16
M4      151    13       11    R16
V4      1      0        1     R16
M5      3      1        1     R16
======  =====  =======  ====  ===

The M5 and V4 rows are one via from the new wire of the clk_noc stage 1
onto the M5 trunk of the buffered test_mode net, which the router split at
the via. Compared as masks, by the merged geometry of each layer in the
two GDS files, seven masks changed: V1, M2, V2, M3, V3, M4 and V4 (R21).
The via's M5 enclosure lies inside the existing trunk and the M1 wires
inside M1 that both layouts draw, so the M1 mask and the masks of M5 and
every layer above it are unchanged. The other 1,016 spares stayed tied
and open. The views of the changed layout, whose spare table marks the six
spares as used, are retired with release 1.4 and kept at commit 69e6ccd.

================
11 Known limits
================

The limits known in this release are listed below:

* Mutant 106 of the release 1.4 draw (long_reset stuck at 1, mutant 107
  in release 1.2) survives. Its second flush takes no longer than a
  legitimate one, so igL_ready still rises within the bound of the
  Interface Specification, section 6.3, and the testbench passes with it.
  Mutants 10 (the clk_noc switch never selects scan_clk) and 16 (bit 0 of
  the clk_noc pulse count inverted) survive too (run R43), because they
  act only inside a test mode, which the ports no longer show and the
  power-up reset clears.
* The DRC deck runs on a sample of 10 um windows, not on the whole die
  (41 of 204 windows in run R43). Markers outside the windows drawn are
  not known (see runs/ for the windows run so far).
* The kit has no device-level LVS deck, so LVS traced metal and vias to
  the cells' pins and extracted no device.
* The RAM views are typical only and have no layout, so paths that touch
  a RAM are estimates at every corner (section 9).
* The timing models in the views folder leave out exceptions with -to or
  -through, and the set_max_delay bounds of the asynchronous inputs
  (section 5.4 and Normanby-ARB views, section 4). Where the top depends on
  those paths, it must time them flat with the netlist, parasitics and SDC
  of the views folder.
* On the hold of egN_ready in shift mode the timing models are 13.6 ps
  (SS) and 8.6 ps (FF) more pessimistic than the flat layout, against
  5 ps allowed (views check of run R43). Every other port group compares
  within 2.7 ps.
* In release 1.1, test_mode rising with clk_noc running can clip one
  clk_noc pulse, and the tester must follow that release's rule. Release
  1.2 removes it, and release 1.4 drops the pclk rule and the rule on the
  ports around test modes (section 7.1).
* As in release 1.2, a stuck-at-0 fault on the D pin of either
  synchronizer's second stage is not detected. test_mode is high in
  capture, so the QN of stage 1 drives that pin with 0 anyway, and shift
  uses the scan input.
* No scan pattern detects the stuck-at faults of the port enables' AND
  gates that leave the gates' outputs at 0 (section 7.4).
* The IR drop and power figures rest on the RAM's typical Liberty power
  plus 1.0 mW a RAM, so both are estimates (sections 8.2 and 9).
* The decap's capacitance and leakage come from a simulation of the kit's
  transistor netlists, since the kit's Liberty has no decap cells
  (section 8.3).
* Release 1.4 uses no spare (section 10.5). Release 1.2 used six spares
  of the two controller clusters, and the grid clusters have never been
  used.

===================
12 Speed grade 8000
===================

Release 1.4 signs off its one layout at the 7200 grade and again as the
8000 grade for HBM3 stacks at 8.0 Gb/s (Block Specification, section 18).
The layout is placed, repaired and gated on the grade's constraints, and
its GDS, abstract, timing models, netlist and parasitics serve both
grades. The grade's own views are its constraints of each mode and corner
in views/8000, with a manifest that names the shared views by checksum.
The figures below come from the grade's sign-off in run R43 unless a row
names another run, with those of release 1.3 (runs R35 and R40) for
comparison. The runs behind each part of this section are listed below.

==========================  ==================================================
Part                        Runs
==========================  ==================================================
Clocks, clk_noc condition   R35 (the grade's limits and constraints); the
                            condition from review row SG-1
Port budgets and slack      R43 (sign-off of both grades); release 1.3 from
                            R40 (flat timing of the views check)
Slack per mode and corner   R43, both grades; release 1.3 from R35
Power and drop              R43; release 1.3 from R35
Register values and rules   Interface Specification, section 8; the testbench
                            writes the values at 1.000 ns (R29, R35)
Verification                R43 (bench, coverage, mutants, netlist runs), R42
                            (seed sweep, probe of review row SG-5)
==========================  ==================================================

12.1 Clocks
-----------

The clocks of the grade are listed below.

=========  ======================  ===============================================
Clock      Period                  Condition
=========  ======================  ===============================================
clk_dfi    1.000 ns (1.0 GHz)      PHY PLL at one eighth of the 8.0 Gb/s pin rate
clk_noc    0.995 ns (1.005 GHz)    fabric PLL, never slower than clk_dfi, with a
                                   down-spread of at most 0.5%
pclk       10 ns (100 MHz)         as at 7200
scan_clk   10 ns (100 MHz)         as at 7200
=========  ======================  ===============================================

A lane takes at most one descriptor per clk_noc cycle and must sustain one
per clk_dfi cycle, so the top must keep clk_noc at or above clk_dfi. A full
0.5% down-spread takes 1.005 GHz to 0.999975 GHz, 25 ppm below clk_dfi for
the bottom of the spread, which the lane FIFOs cover. The two clocks are
asynchronous. A chip that locks the two PLLs at exactly 1:1 must first
derive the synchronizers' MTBF at a fixed phase and 1.000 ns.

The testbench runs clk_noc at 0.995 ns at the grade, except in the
stalls run, which keeps equal clocks of 1.000 ns. Its lane window runs
with the FIFO full, so it measures the FIFO's read rate of 1,000 per 1,000
clk_dfi cycles there, not the burst rate of the faster clk_noc. It does
not measure the shortfall with clk_noc below clk_dfi.

12.2 Budgets and slack
----------------------

The port budgets of section 5 hold unchanged in ps, so the egress paths
lose the whole 111 ps of the shorter period and the ingress paths 5 ps.
The worst port-path slacks at the grade are listed below, from the grade's
sign-off of run R43 (setup at SS, hold at FF, func mode), with those of
release 1.3 from the flat timing of its views check (run R40). Run R43
did not run the grade's views check, so these rows come from the
sign-off's own table, which keeps the worst path of each endpoint.

=====================================  ========  ===========  ===========  ==========  ==================
Ports                                  Clock     Outside max  Setup slack  Hold slack  Release 1.3, setup
                                                 (ps)         (ps)         (ps)        and hold (ps)
=====================================  ========  ===========  ===========  ==========  ==================
igL_valid, igL_desc                    clk_noc   550          +135.1       +32.6       +138.8, +33.9
igL_ready                              clk_noc   500          +269.1       +56.8       +288.9, +57.5
egN_ready                              clk_dfi   450          +63.1 to     +20.4       +15.0, +24.8
                                                              +70.5
egN_valid, egN_desc, egN_refresh       clk_dfi   400          +208.0       +56.2       +282.6, +54.8
APB inputs                             pclk      4,500        as at 7200   +19.1       +4,468.5, +20.3
apb_rdata, apb_ready, apb_slverr, irq  pclk      4,500        +5,204.9     +54.4       +5,200.2, +54.5
=====================================  ========  ===========  ===========  ==========  ==================

The igL_ready and egN_valid rows are the paths from the port enables
through the AND gates (section 5.2). Against the 7200 sign-off of the same
run they lose exactly the change of period, from +274.1 to +269.1 ps and
from +319.0 to +208.0 ps. The worst egN_ready path that the sign-off shows
is +70.5 ps, from eg2_ready into the head register of PC 2. The egress
valid flops, which eg_ready reaches through the transfer term, have worse
paths from inside the block, down to the block's worst of +63.1 ps, and
these can hide an egN_ready path between the two figures. The setup of the
APB inputs is timed on pclk alone, with the same constraints at both
grades, so the figures of section 5.2 apply. The sign-off gives the same
APB figures at both grades.

The asynchronous inputs of section 5.4 are bounded at the grade to 995 ps
(rst_noc_n, rst_dfi_n, test_trigger, scan_in outside shift) and 1,000 ps
(presetn). The worst slack of each mode and corner in the sign-off of run
R43 is listed below in ps for both grades, with the grade's setup in
release 1.3 (run R35) beside it.

=======  ======  ===========  ===========  ===========  ============
Mode     Corner  Setup, 8000  Setup, 7200  Hold, both   Setup, 8000,
                                           grades       release 1.3
=======  ======  ===========  ===========  ===========  ============
func     SS      +63.1        +140.1       +35.8        +16.0
func     TT      +207.1       +236.8       +22.4        +171.3
func     FF      +274.4       +284.4       +12.1        +252.3
shift    SS      +790.8       +795.8       +35.8        +750.9
shift    TT      +854.2       +859.2       +22.4        +831.9
shift    FF      +888.5       +893.5       +12.1        +874.9
capture  SS      +63.1        +140.1       +35.8        +16.0
capture  TT      +207.1       +236.8       +22.4        +171.3
capture  FF      +274.4       +284.4       +11.2        +252.3
=======  ======  ===========  ===========  ===========  ============

At the grade, setup in func and capture is set by clk_dfi paths at every
corner, inside the egress of PC 1 at SS and from eg2_ready into the head
register of PC 2 at TT and FF. At 7200 the worst path is ig3_valid into the
registered ready of lane 3, whose accept term carries the port enable. In
shift the worst path is the bound of test_trigger into the clk_noc trigger
synchronizer, which loses the 5 ps of the shorter clk_noc period. Hold does
not depend on the fast clocks' periods and is the same at both grades.
Release 1.3 had +47.3, +27.0 and +12.4 ps of hold at SS, TT and FF.

The grade's func constraints bound one more crossing than those of 7200:
the scan chain's passage from the clk_noc tree to the pclk tree, from a
lockup latch to the scan input of the pclk reset synchronizer, at 995 ps
with no hold check. At 7200 that path is timed as a half cycle (Block
Specification, section 18.3). A top that times the block flat at the grade
must use the grade's constraints.

12.3 Power and drop
-------------------

The grade's power and static drop are listed below, with the workload run
at TT at the grade's periods (clk_noc at 0.995 ns) and each RAM counted at
1.0 mW.

==========================  ============================================  =====
Figure                      Value                                         Run
==========================  ============================================  =====
Power, total                98.8 mW on the workload at TT (91.6 at 7200)  R43
Drop on VDD                 1.355% (9.48 mV), worst at the queue RAM of   R43
                            PC 3 (80.152, 11.808)
Drop on VSS                 1.34% (9.40 mV), worst at the queue RAM of    R43
                            PC 1 (40.138, 11.040)
==========================  ============================================  =====

Release 1.3 drew 99.1 mW at the grade, with drops of 1.35% (9.48 mV) on
VDD and 1.34% (9.40 mV) on VSS at the same RAMs (run R35).

Leakage, insertion delay, skew, the SLVT share and utilization are those
of the shared layout and do not depend on the period (sections 4.2 and
8.2). The layout has an insertion delay of at most 294.9 ps with 42.5 ps
of skew and 1.77 mW of leakage at SS (run R43), and an SLVT share of 1.66%
(run R42). Release 1.3 had 276.0 ps and 31.4 ps (run R16), 1.80 mW and
2.42% (run R11).

12.4 Register values and rules
------------------------------

The registers reset to the 7200 grade's cycle counts. At the grade the top
writes TURNAROUND with 0x050E0709 (t_rtw 9, t_wtr_s 7, t_wtr_l 14, t_sid 5)
and REFRESH with 0x80A0003D (ref_interval 61, t_rfcpb 160), each derived
from the memory's times in the Interface Specification, section 8.2. The
other registers keep their reset values.

The top must keep the two rules of the Interface Specification, section
8.3:

1. After power-up the fabric offers no request until TURNAROUND and
   REFRESH hold the grade's values in the clk_dfi copy, and the first
   request comes at least 240 ns after the access phase of the later of
   the two writes.
2. presetn is asserted only together with rst_dfi_n and rst_noc_n as at
   power-up, after which rule 1 applies again, or once every request that
   the fabric has offered has left the block, with traffic held until
   rule 1 allows it after the registers have been written again.

12.5 Verification at the grade
------------------------------

The grade is verified on the testbench of release 1.4 at the grade's
periods. The testbench writes the register values of section 12.4 before
any traffic and after every presetn, and runs clk_noc at 0.995 ns, except
in the stalls run. In the grade's sign-off of run R43 the 12 bench runs
pass on the RTL (18 of 18 items of the bench check), and the 24 netlist
runs pass on the synthesized and final netlists, with 99.7% of lines and
97.8% of branches covered. Mutants 28 of 30 and 19 of 20 of control are
caught. The survivors are 10, 16 and 106, as at 7200 (section 11).

Release 1.3 covered 98.0% of branches at the grade, and mutant 3 of its
draw survived there, a stuck bit in PC 7's count of reads waiting that the
full-queue run could not show at the grade (run R36, review row SG-5). The
testbench of release 1.4 has a directed case for it, which catches the
stuck bit in 37 of 37 runs at both grades, and the seed sweep passes
1,224 of 1,224 runs over every entry at both grades (run R42).
