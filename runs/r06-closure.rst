.. ----------------------------------------------------------------------
.. r06-closure.rst: RAM grid and the repair after routing
.. ----------------------------------------------------------------------

==============================================
R06 RAM grid and repair in every mode
==============================================

R05 passed with thin margins in two places. The static drop on VDD was
2.83% against 3%, and hold at FF rested in the test modes on repairs made
for other modes or on an offset before routing (+2.3 ps in capture, +4.5 ps
in shift). R06 is the layout of commits bed482d and 57a908f, built from the
floorplan on with 8 threads, timed by the sign-off command with
``--only timing,layout`` (14 checks passed, antenna N/A).

1. Static drop
==============

Sign-off's voltage file of R05 put every peak at a RAM, and the logic at
0.25 mV on average. The worst was the queue RAM of PC 3:

::

    19.83 mV at (  80.15,  11.81) g_pc\[3\].u_pc.u_queue_ram.u_ram
    17.31 mV at (  40.14,  11.81) g_pc\[1\].u_pc.u_queue_ram.u_ram
    17.27 mV at ( 120.11,  11.81) g_pc\[5\].u_pc.u_queue_ram.u_ram

Each RAM draws its Liberty power at the workload plus the specification's
1.0 mW, about 6.0 mW or 8.6 mA. The current file showed all of it passing
through the M5 to M8 stacks over the RAM, six crossings of about 1.45 mA
each, and each stack had four cuts of V5, V6 and V7 (7 ohm, so 10 mV). The
four rows had been the fix for M6.W.2 in R03, before which the drop was
1.9%.

The RAM grid's M5 straps went from 0.12 to 0.312 um, which takes four
columns of cuts, and the stacks from four rows to seven. The M6 landing is
then 0.522 um high (the deck's limit is 0.64 um and its forbidden widths
are multiples of 64 nm), and the V5, V6 and V7 cuts stay at 46 nm spacing.
The M4 to M5 vias under the wider straps take five cuts. The core grid did
not change.

==================  ===========  ===========
Figure              R05          R06
==================  ===========  ===========
Drop, VDD           2.83%        1.24%
Drop, VSS           2.62%        1.23%
Worst place         PC 3 RAM     PC 3 RAM
==================  ===========  ===========

The drop maps (``scripts/ir_map.py``, scale 0 to 21 mV, pins above 3 mV
drawn as 5 um squares) are doc/images/ir_vdd_r05.png and
doc/images/ir_vdd_r06.png. The routing cost of the wider straps is small:
global routing of R06 ended with 1 track of overflow on 1 edge, its wire
length was 392,979 um against 392,544 um in R05, and the routed signal
wire is 283,126 um against 282,412 um.

2. Repair after routing
=======================

A new stage on the detail-routed database, ahead of the fillers
(``flow/scripts/eco_route.tcl``), loads func, shift and capture at once,
each at SS and FF, reads the router's extraction and repairs all six
scenes together, so that no repair undoes another mode's. Hold is repaired
to 10 ps past the uncertainty and setup to 50 ps, and the changed nets are
routed incrementally. Each mode's constraints are first resolved in a
session of their own (``mode_sdc.tcl``): with several modes loaded, the
port budgets' reference pin would be taken from the clock arrivals of all
of them. The 20 ps offset on scan_in before routing is gone.

The stage's own report (``5_3_eco.rpt``), on the router's extraction:

========  =============  ============  ===========  ===========  ==========
Mode      Scene          Setup before  Setup after  Hold before  Hold after
========  =============  ============  ===========  ===========  ==========
func      slow           +38.61        +54.17       +36.02       +49.45
func      fast           +293.32       +277.57      +10.60       +15.25
shift     shift_slow     +814.04       +814.04      +11.01       +47.16
shift     shift_fast     +906.37       +906.37      +1.71        +15.25
capture   capture_slow   +38.61        +54.17       +36.02       +49.45
capture   capture_fast   +293.32       +277.57      +7.04        +15.25
========  =============  ============  ===========  ===========  ==========

It added 886 cells (60,629 to 61,515 with fillers left out) and 598 um of
signal wire. Sign-off then read the following, in ps.

=====================  ===========  ===========
Figure                 R05          R06
=====================  ===========  ===========
Setup, func SS         +102.5       +62.6
Setup, shift SS        +758.4       +815.6
Hold, func FF          +8.3         +15.3
Hold, shift FF         +4.5         +15.3
Hold, capture FF       +2.3         +15.3
=====================  ===========  ===========

Hold now has the same floor in every mode, set by the repair and not by
another mode. Setup at SS is 40 ps below R05's. The new placement came out
of global routing at +35.7 ps on clk_dfi against +66.4 ps in R05, on a path
through the refresh slotting of PC 5, and R04 to R05 had already moved the
same figure by 47 ps with no change to placement settings. The repair
after routing took it from +38.6 to +54.2 ps on the router's extraction.

3. Own checks on the layout
===========================

On this layout the clock report gives an insertion delay of at most
296.7 ps (shift, through the clk_dfi controller, SS) and a skew of at most
35.7 ps. Utilization is 52.30% placed and 53.52% routed, the SLVT share
1.46% (854 of 58,643 logic cells), the pulse test passes on the RTL and
both netlists, the capture pulse test with routed delays passes at SS and
FF, the scan shift passes on all 8 chains and the four-state reset run on
31 outputs. The 1,263 decap cells of R05 are gone, because the platform
appended them to the filler list, which is now given on make's command
line.
