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

Figures in these notes come from run R11, the layout of commit 2194c7c,
unless a table or sentence names another run. Each figure is kept in a
table with its run. Release 1.2 is a metal-only change on that layout
(run R16, signed off in R17), which rewires 16 nets and no cell (section
10.5). Its timing, power and drop equal those of R11 to within 0.1 ps,
0.01 mW and 0.001 points, so the figures below hold for both releases.
The main figures of the block are listed below.

==========================  ==========================================  =====
Item                        Value                                       Run
==========================  ==========================================  =====
Die                         166.428 x 118.800 um (19,772 um2)           R11
Cells                       58,123 routed (52,238 synthesized)          R11
Spare cells                 1,022 in 42 clusters (119.9 um2)            R11
Utilization                 52.3% placed, 53.4% routed, spares aside    R11
SLVT share                  2.42% (1,408 of 58,123 cells)               R11
RAMs                        12 x fakeregfile_32x46
clk_dfi, clk_noc            1.111 ns (900 MHz), 1.0 ns (1.0 GHz)
pclk, scan_clk              10 ns (100 MHz) each
Worst setup slack           +127.0 ps (func and capture, SS)            R11
Worst hold slack            +12.4 ps (every mode, FF)                   R11
Power                       91.9 mW on the workload at TT               R11
Static IR drop              1.24% on VDD, 1.23% on VSS                  R11
Decap                       60.0 pF at TT (28,124 cells)                R11
Signal layers               M2 to M7
Supply layers               M8 and M9 (M5 over the RAMs), pins on M9
==========================  ==========================================  =====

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
cover 53.4% of the core, 54.1% with the spare cells, 83.3% with the decap
and 97.8% with the fillers (run R11). Inside the block M2 to M7 carry
signals and M8 and M9 the supply grid, so the top should route around the
block rather than across it.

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
brings in no new cell or RAM orientation. Every check of runs R05, R06 and
R11 ran on R0, and MY was not checked.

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
positions change only if the outline does.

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
report measured the routed layout of run R11 with extracted parasitics, and
its figures are listed below in ps. Capture mode gives the same figures as
functional mode, and the report covers SS and FF only.

=====  ======  ====  ========  =====  ==========  ==========  ==========  =========  =====  ===
Mode   Corner  Tree  Clock     Sinks  Pin to      In          Controller  Insertion  Skew   Run
                                      controller  controller  to sinks
=====  ======  ====  ========  =====  ==========  ==========  ==========  =========  =====  ===
func   SS      dfi   clk_dfi   9,677  46.0        66.8        160.0       272.8      31.4   R11
func   SS      noc   clk_noc   351    27.9        63.3        82.3        173.4      17.4   R11
func   FF      dfi   clk_dfi   9,677  26.1        37.5        103.5       167.2      23.4   R11
func   FF      noc   clk_noc   351    16.7        37.5        55.1        109.3      14.9   R11
shift  SS      dfi   scan_clk  9,677  56.6        59.3        160.0       275.9      31.4   R11
shift  SS      noc   scan_clk  351    127.3       57.9        82.3        267.4      17.4   R11
shift  FF      dfi   scan_clk  9,677  32.3        35.7        103.5       171.5      23.4   R11
shift  FF      noc   scan_clk  351    74.8        34.7        55.1        164.7      14.9   R11
=====  ======  ====  ========  =====  ==========  ==========  ==========  =========  =====  ===

The largest insertion delay is 275.9 ps, in shift through the clk_dfi
controller at SS, because scan_clk enters on the west edge, far from both
controllers. The largest skew is 31.4 ps. The clock slew at the register
pins is at most 43.3 ps at TT against a limit of 60 ps (run R11).

4.3 Arrival at the port registers
---------------------------------

The port budgets of section 5 count from the mean arrival of each clock at
the registers behind the ports. The sign-off of run R11 gives the mean
arrivals below, in ps after the edge at the clock pin, with the largest
offset of any port register from that mean.

========  ==============  ==============  ======  ======  ======  =======  ===
Clock     Modes           Port registers  SS      TT      FF      Offset   Run
========  ==============  ==============  ======  ======  ======  =======  ===
clk_dfi   func, capture   912             241.5   179.6   146.9   7.1      R11
clk_noc   func, capture   192             157.4   118.8   97.9    4.3      R11
pclk      func            117             129.3   97.8    80.7    2.2      R11
scan_clk  shift           1,235           246.2   184.7   151.9   10.0     R11
scan_clk  capture         117             238.5   178.5   146.0   2.3      R11
========  ==============  ==============  ======  ======  ======  =======  ===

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
registers, which is 157.4 + 550 = 707.4 ps after the edge at the clk_noc
pin (run R11).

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
listed below with the worst port-path slack of run R11 (setup at SS, hold
at FF, func mode).

=====================================  ========  ===========  ===========  ==========  ===
Ports                                  Clock     Outside max  Setup slack  Hold slack  Run
                                                 (ps)         (ps)         (ps)
=====================================  ========  ===========  ===========  ==========  ===
igL_valid, igL_desc                    clk_noc   550          +142.9       +34.5       R11
igL_ready                              clk_noc   500          +297.1       +55.5       R11
egN_ready                              clk_dfi   450          +131.7       +21.8       R11
egN_valid, egN_desc, egN_refresh       clk_dfi   400          +395.0       +56.3       R11
APB inputs                             pclk      4,500        +4,482.1     +19.9       R11
apb_rdata, apb_ready, apb_slverr, irq  pclk      4,500        +5,204.1     +54.0       R11
=====================================  ========  ===========  ===========  ==========  ===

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

The worst port-path hold slack of run R11 in the test modes at FF is
listed below in ps. In capture mode the register file runs on scan_clk
through the pclk mux. scan_in is then bounded as an asynchronous input
(section 5.4), and scan_out is held low by scan_en, so neither has a hold
path.

=====================================  ==========  ==========  ===
Ports                                  Shift       Capture     Run
=====================================  ==========  ==========  ===
igL_valid, igL_desc                    +27.0       +34.5       R11
igL_ready                              +57.1       +55.5       R11
egN_ready                              +21.4       +21.8       R11
egN_valid, egN_desc, egN_refresh       +56.5       +56.3       R11
APB inputs                             +17.4       +13.5       R11
apb_rdata, apb_ready, apb_slverr, irq  +50.2       +54.0       R11
scan_in                                +21.3                   R11
scan_out                               +104.2                  R11
=====================================  ==========  ==========  ===

After routing, the layout repairs hold on extracted wires in func, shift
and capture together at SS and FF, each mode with its own constraints
(Block Specification, section 14.1). The test modes therefore keep the
same floor as func, and the worst hold of the whole block is +12.4 ps in
every mode at FF, on the scan connection between two egress flops of PC 2.

5.4 Asynchronous inputs
-----------------------

The inputs below have no port budget. Each is bounded inside the block by a
maximum delay from the pin to its first synchronizer stage, with clock
latency ignored and no hold check. The top needs only to meet the pulse
widths and overlaps of section 6 and section 7.

===================================  ===========  ================================
Pin                                  Bound (ps)   Reaches
===================================  ===========  ================================
rst_noc_n                            1,000        clk_noc reset synchronizer
rst_dfi_n                            1,111        clk_dfi reset synchronizer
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
sections 6.2 and 6.3. The same power-up sequence, counted from the fall of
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
scan_en tree (512 BUFx4 leaves under 72 BUFx8 in run R11), which is not
reported.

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

The layout stitches all flops but the select flops of the clock switches
and the unused spare flops (section 10) into 8 chains, from scan_in[k] to
scan_out[k]. Each scan flop (SDFHx1) passes the chain data inverted, so a
chain of an odd number of flops inverts from scan_in to scan_out. The
chains are listed below.

=====  =====  =======  ============  ==========================================  ===
Chain  Flops  Lockup   Polarity      Clock trees in order                        Run
              latches
=====  =====  =======  ============  ==========================================  ===
0      1,287  0        inverted      clk_dfi                                     R11
1      1,287  0        inverted      clk_dfi                                     R11
2      1,287  0        inverted      clk_dfi                                     R11
3      1,287  0        inverted      clk_dfi                                     R11
4      1,287  0        inverted      clk_dfi                                     R11
5      1,287  0        inverted      clk_dfi                                     R11
6      1,286  0        not inverted  clk_dfi                                     R11
7      1,290  5        not inverted  clk_dfi, clk_noc, pclk mux, clk_dfi         R16
                                     controller, clk_noc controller, scan_clk
=====  =====  =======  ============  ==========================================  ===

The chains hold 10,298 flops, and a full load takes 1,290 scan_clk cycles.
Release 1.1 has 1,286 flops on chain 7, 10,294 in all, and a full load of
1,287 cycles. In release 1.2 chain 7 passes through the two synchronizer
flops of each controller after its trigger synchronizer. Every load must
leave both synchronizers at test_mode_synced = 1 (Normanby-ARB Interface
Specification, section 7.4), and the scan description in views/eco gives
the same load constraint.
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
wires, against the tester's own minimum delay of 0 ps. The worst is
+21.3 ps, from scan_in[7] into the first flop of chain 7 (run R11).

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
positions. The straps are listed below with their centres in R0.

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
supplies at the M9 pins. The figures of run R11 are listed below.

==========================  ============================================  ===
Figure                      Value                                         Run
==========================  ============================================  ===
Drop on VDD                 1.24% (8.70 mV), worst at the queue RAM of    R11
                            PC 3 (80.152, 11.808)
Drop on VSS                 1.23% (8.63 mV), worst at the queue RAM of    R11
                            PC 1 (40.138, 11.040)
Limit                       3% on each net
Power, total                91.9 mW on the workload (5,752 ns) at TT      R11
RAMs                        73.0 mW                                       R11
Registers                   11.4 mW                                       R11
Clock trees                 4.7 mW                                        R11
Other logic                 2.8 mW                                        R11
Leakage, included above     1.6 mW                                        R11
Leakage at SS               1.80 mW, of which 1.55 mW in the RAMs         R11
==========================  ============================================  ===

The leakage at SS takes the RAMs from their typical view, the only one
that the kit gives (section 9).

The drop peaks at the RAMs, each of which draws about 8.6 mA on VDD
through the RAM grid given below (Block Specification, section 15.3). The
other supply pins see 0.23 mV on VDD on average.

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
Cells                       28,124 (DECAPx10 9,493, DECAPx6 4,290,        R11
                            DECAPx4 3,497, DECAPx2 6,162, DECAPx1 4,682)
Capacitance                 60.0 pF at TT, 49.2 pF at SS                  R11
Area                        5,242.6 um2 (29.2% of the core)               R11
Leakage                     0.25 uW at TT, 0.30 uW at SS                  R11
Fillers                     97,748 (280,856 in run R06, without decap)    R11
==========================  ============================================  ===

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
below, with positions of the lower-left corner in um.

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
R11).

Each clock controller has a further cluster four rows below the centre of
its pulse gate's sinks, where the controller itself is placed. The two
controller clusters are listed below, with their centres in um in R0 and
their Manhattan distance to the pulse gate.

=======  ==========  ======  =======  ===============  =====  ===
Cluster  Controller  x       y        To pulse gate    Cells  Run
                                      (um)
=======  ==========  ======  =======  ===============  =====  ===
dfi      clk_dfi     84.44   56.70    5.7              31     R11
noc      clk_noc     89.27   110.77   4.6              31     R11
=======  ==========  ======  =======  ===============  =====  ===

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
every layer above it are unchanged. The views of the
changed layout are in views/eco, and the spare table there marks the six
spares as used. The other 1,016 spares stay tied and open.

================
11 Known limits
================

The limits known in this release are listed below:

* Mutant 107 (long_reset stuck at 1) survives. Its second flush takes no
  longer than a legitimate one, so igL_ready still rises within the bound
  of the Interface Specification, section 6.3, and the testbench passes
  with it.
* The DRC deck runs on a sample of 10 um windows, not on the whole die.
  Markers outside the windows drawn are not known (see runs/ for the
  windows run so far).
* The kit has no device-level LVS deck, so LVS traced metal and vias to
  the cells' pins and extracted no device.
* The RAM views are typical only and have no layout, so paths that touch
  a RAM are estimates at every corner (section 9).
* The timing models in the views folder leave out exceptions with -to or
  -through, and the set_max_delay bounds of the asynchronous inputs
  (section 5.4 and Normanby-ARB views, section 4). Where the top depends on
  those paths, it must time them flat with the netlist, parasitics and SDC
  of the views folder.
* In release 1.1, test_mode rising with clk_noc running can clip one
  clk_noc pulse, and the tester must follow that release's rule. Release
  1.2 removes it, and release 1.4 drops the pclk rule and the rule on the
  ports around test modes (section 7.1).
* In release 1.2, a stuck-at-0 fault on the D pin of either synchronizer's
  second stage is not detected. test_mode is high in capture, so the QN
  of stage 1 drives that pin with 0 anyway, and shift uses the scan input.
* The IR drop and power figures rest on the RAM's typical Liberty power
  plus 1.0 mW a RAM, so both are estimates (sections 8.2 and 9).
* The decap's capacitance and leakage come from a simulation of the kit's
  transistor netlists, since the kit's Liberty has no decap cells
  (section 8.3).
* Release 1.2 used six spares of the two controller clusters (section
  10.5). The other clusters have not been used.

===================
12 Speed grade 8000
===================

Release 1.3 signs off the release 1.2 layout a second time, as the 8000
grade for HBM3 stacks at 8.0 Gb/s (Block Specification, section 18). The
GDS, abstract, timing models, netlist and parasitics are those of release
1.2 and serve both grades. The grade's own views are its constraints of
each mode and corner in views/8000, with a manifest that names the shared
views by checksum. The figures below come from the grade's sign-off of
record, run R35 on the locked testbench of release 1.2.1, unless a row
names another run. The runs behind each part of this section are listed
below.

==========================  ==================================================
Part                        Runs
==========================  ==================================================
Clocks, clk_noc condition   R35 (the grade's limits and constraints); the
                            condition from review row SG-1
Port budgets and slack      R35 (sign-off port items), R40 (flat timing of the
                            views check, equal to R22)
Slack per mode and corner   R35, again in R39 and R40; 7200 beside it from R40
Power and drop              R35, again in R39 and R40
Register values and rules   Interface Specification, section 8; the testbench
                            writes the values at 1.000 ns (R29, R35)
Verification                R35 (bench, coverage, mutants, netlist runs), R36
                            (the mutant survivor), R40 (seed sweep)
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
lose the whole 111 ps of the shorter period. The worst port-path slacks at
the grade are listed below, from the flat timing of the grade's views check
(setup at SS, hold at FF, func mode, run R40, equal to R22 after the added
bound).

=====================================  ========  ===========  ===========  ==========
Ports                                  Clock     Outside max  Setup slack  Hold slack
                                                 (ps)         (ps)         (ps)
=====================================  ========  ===========  ===========  ==========
igL_valid, igL_desc                    clk_noc   550          +138.8       +33.9
igL_ready                              clk_noc   500          +288.9       +57.5
egN_ready                              clk_dfi   450          +15.0        +24.8
egN_valid, egN_desc, egN_refresh       clk_dfi   400          +282.6       +54.8
APB inputs                             pclk      4,500        +4,468.5     +20.3
apb_rdata, apb_ready, apb_slverr, irq  pclk      4,500        +5,200.2     +54.5
=====================================  ========  ===========  ===========  ==========

The asynchronous inputs of section 5.4 are bounded at the grade to 995 ps
(rst_noc_n, test_trigger, scan_in outside shift) and 1,000 ps (rst_dfi_n,
presetn). The worst slack of each mode and corner in the grade's sign-off
(run R35) is listed below in ps, with that of release 1.2 at 7200 (run
R40) beside it.

=======  ======  ============  ============  ===========  ===========
Mode     Corner  Setup, 8000   Setup, 7200   Hold, 8000   Hold, 7200
=======  ======  ============  ============  ===========  ===========
func     SS      +16.0         +127.0        +47.3        +47.3
func     TT      +171.3        +237.7        +27.0        +27.0
func     FF      +252.3        +284.4        +12.4        +12.4
shift    SS      +750.9        +755.9        +47.3        +47.3
shift    TT      +831.9        +836.9        +27.0        +27.0
shift    FF      +874.9        +879.9        +12.4        +12.4
capture  SS      +16.0         +127.0        +47.3        +47.3
capture  TT      +171.3        +237.7        +27.0        +27.0
capture  FF      +252.3        +284.4        +12.4        +12.4
=======  ======  ============  ============  ===========  ===========

Setup in func and capture is set by clk_dfi at every corner. In shift the
worst path is a bound of the switch's clk_noc side, which loses the 5 ps of
the shorter clk_noc period. Hold does not depend on the fast clocks'
periods and did not move.

The grade's func constraints bound one more crossing than those of 7200:
the scan chain's passage from the clk_noc tree to the pclk tree, from a
lockup latch to the scan input of the pclk reset synchronizer, at 995 ps
with no hold check. At 7200 that path is timed as a half cycle (Block
Specification, section 18.3). A top that times the block flat at the grade
must use the grade's constraints.

12.3 Power and drop
-------------------

The grade's power and static drop are listed below, with the workload run
at TT at the grade's periods and each RAM counted at 1.0 mW. The workload
run of the corrected testbench takes clk_noc at 0.995 ns and starts its
window from filled queues, so the power is 0.3% below the 99.4 mW of the
release 1.2 testbench (run R23).

==========================  ============================================  =====
Figure                      Value                                         Run
==========================  ============================================  =====
Power, total                99.1 mW on the workload at TT (91.9 at 7200)  R35
Drop on VDD                 1.35% (9.48 mV), worst at the queue RAM of    R35
                            PC 3 (80.152, 11.808)
Drop on VSS                 1.34% (9.40 mV), worst at the queue RAM of    R35
                            PC 1 (40.138, 11.040)
==========================  ============================================  =====

Leakage, insertion delay, skew, the SLVT share and utilization are those
of the shared layout and do not depend on the period (sections 4.2 and
8.2): insertion at most 276.0 ps and skew 31.4 ps (run R16), SLVT 2.42%,
and leakage 1.80 mW at SS (run R11).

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

The grade is verified on the testbench of release 1.2.1, which is locked
for it. The testbench writes the register values of section 12.4 before
any traffic and after every presetn, and runs clk_noc at 0.995 ns, except
in the stalls run. In the grade's sign-off of record (R35) the 18 bench
runs pass on the RTL and the 24 netlist runs on both netlists, with 99.7%
of lines and 98.0% of branches covered. Mutants 28 of 30 and 19 of 20 of
control are caught. The survivors are 14 and 107, as at 7200, and 3,
which holds bit 4 of PC 7's count of reads waiting at 0. That fault leaves
the count wrong only after an odd number of fills of the queue with 16
reads, and the full-queue run fills it an even number of times at the
grade (run R36, review row SG-5). The seed sweep runs every entry at both
grades (R40).
