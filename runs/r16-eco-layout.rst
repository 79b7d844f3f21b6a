.. ----------------------------------------------------------------------
.. r16-eco-layout.rst: metal-only change of release 1.2 on release 1.1
.. ----------------------------------------------------------------------

=========================================
R16 Metal-only change of release 1.2
=========================================

R16 is the change of release 1.2 on the routed database of release 1.1,
made by ``make eco-layout``. The script eco/eco.tcl loads the release 1.1
6_final.odb as make rebuilds it (6_final.v ed54ec81..., equal to R11),
connects six spares of the two controller clusters as the test_mode
synchronizers (Block Specification, section 15.4), routes the touched nets
incrementally and writes 6_1_fill.odb of the flow variant eco, from which
the stock final step writes the DEF, netlist and parasitics and the GDS
merge follows. The script took about 20 seconds before the final step.

1. What the script finds
========================

Every net is found by query, and the script stops on anything unexpected:
the cluster of each controller within reach of its pulse gate, its two
SDFHx1, an INVx3 and the tie cell, the OR2 that drives the gate's SE and
the inverter that feeds it, the buffered test_mode net with the nearest
load, the nearest scan_en leaf routed on M4 or below, the clock leaf of the
trigger synchronizer's second stage (traced to the root at the gate's
clock pin), and the chain element after that stage. On this layout these
were the following.

===============  ====================================  =================================
Item             clk_dfi                               clk_noc
===============  ====================================  =================================
Clock leaf       clknet_leaf_1__010851_                clknet_leaf_2__010850_
scan_en leaf     scan_en_0_298                         scan_en_0_427
test_mode net    net6030                               net6030
Next on chain 7  scan_lockup_7_3 (D)                   pulse_count[1] (SI)
OR2 input        _013814_, from the shared INVx1       _013814_, from the shared INVx1
===============  ====================================  =================================

2. Timing
=========

The script times all six scenes before and after the change on its own
extraction, and fails if any ends worse than it started by more than 1 ps
or any path through a new net misses. The table is from
reports/.../eco/6_0_eco_timing.rpt.

::

    mode     scene         setup_before  setup_after  hold_before   hold_after
    func     slow                109.12       109.11        47.48        47.49
    func     fast                285.11       285.11        13.27        13.27
    shift    shift_slow          750.99       750.96        47.48        47.49
    shift    shift_fast          877.54       877.52        13.27        13.27
    capture  capture_slow        109.12       109.11        47.48        47.49
    capture  capture_fast        285.11       285.11        13.27        13.27

The worst hold through the new nets is +22.4 ps at FF, into the scan
input of spare_dfi_02 from stage 1, against the plan's estimate of about
30 ps. No path needed a hold buffer, so no spare buffer was used. The gate enable of each controller, now timed from stage 2,
has +496.2 ps (clk_dfi) and +513.0 ps (clk_noc) of setup at SS in func.

3. Masks and nets
=================

scripts/layer_diff.py compares the wiring of the two DEFs per layer
(``make eco-layer-diff``).

::

    layer    added  removed   nets
    M1          45       40     14
    V1          45       40     14
    M2         200      143     16
    V2          71       36     16
    M3         270       80     16
    V3          97        7     11
    M4         151       13     11
    V4           1        0      1
    M5           3        1      1
    V5 to M9     0        0      0
    nets rewired: 16 (16 touched by the change, 0 neighbours)

The M5 row is one via from the new D wire of spare_noc_01 onto the M5 trunk
of net6030, which the router split into two wires at the via. V5 and every
layer above are unchanged, and the sign-off configuration holds them.

4. Trials before this run
=========================

The trials below led to the script as it stands. Their logs were not kept.

=====  =============================================  ========================================
Trial  Change                                         Result
=====  =============================================  ========================================
a      both flops on the root net of the gate's       hold at FF -51.7 ps at scan_lockup_7_3/D
       clock pin, as the plan has it                  and -30.1 ps at pulse_count[1]/SI
b      layer range M2 to M4 on every touched net      the router stripped net6030's M5 to M7
                                                      wires and rewired 18 nets, 2 neighbours
c      routing layers M2 to M4 for the whole block    9,606 nets rewired
d      scan_en leaf chosen by distance alone          a V4 via and M5 wire on scan_en_0_42
e      V4 blockages under net6030 near the cluster    the router went up through M6 (a V5
                                                      via) and changed net6030 elsewhere
=====  =============================================  ========================================

Trial a is why the flops are clocked from the trigger synchronizer's leaf.
Trial d is why the scan_en leaf must be routed on M4 or below. Trials b and
e show that the router could not be kept off M5 for the D wire of stage 1.
It joins net6030 at its M5 trunk over the clk_noc cluster, and when barred
there it went higher, so M5 is not held.
M4 is not held either, because every run used it for the long wires back
to the OR2 inputs at the west edge, about 80 um (clk_dfi) and 135 um
(clk_noc) away.
