.. ----------------------------------------------------------------------
.. r10-spares-decap.rst: spare cells and decap in the layout
.. ----------------------------------------------------------------------

=====================================
R10 and R11 Spare cells and decap
=====================================

Release 1.0 (R06 layout) had no spare cells, and its fill step placed
fillers only. R10 added the spare cell clusters after global placement
(flow files of commit c04262d), and R11 added the decap ahead of detailed
routing as well (flow files of commit 6694739). Both were built from the
floorplan on with 8 threads. A clean build of commit daf72b0 gave R11's
final DEF, netlist and database bit for bit (SHA-256 of 6_final.def
b9aa2784..., 6_final.v ed54ec81...). R11 was then signed off as a whole,
before the views were renewed.

1. Spare cells
==============

The first placement with a grid of tiles no larger than the 25 um reach
(7 by 5, 37 clusters) left three port buffers beyond it (25.1 to 25.8 um),
because RAM keep-outs pushed the corner clusters aside. The tiles were cut
to 0.9 times the reach (8 by 5), which leaves 3.8 um for such moves. On the
placed layout of R10 all 42 clusters hold their cells, and every logic cell
lies within 23.1 um of a cluster's centre. The controller clusters came out
3.7 um (dfi) and 3.3 um (noc) from their pulse gates, once the controllers
were centred on their sinks right after global placement rather than at
the clock tree step.

The placement check's timing setup failed on the first try with 76
unclocked register pins, the spare flops with their clocks tied low. It
now allows unclocked pins of spare flops alone. With the spare prefix set
to a name that matches nothing it failed as intended on the placed layout
of R11:

::

    Unclocked register pins: 86, all of them spare flops: 0
    [ERROR FLW-0950] Placed design fails: unclocked registers other than spares: spare_0_0_00 ...

2. Decap
========

The target of 60 pF is derived in the Block Specification, section 15.5.
The decap step of R11 reported the following.

::

    [INFO DPL-0056] Placed 28124 decap cells. Total capacitance: 0.000060
    Decap: 28124 cells, 60.0 pF at TT, 5242.6 um2, target 60.0 pF

Global routing runs before it and is the same in R10 and R11: 2 tracks of
overflow on 2 edges at its end, 392,318 um. Detailed routing gave 283,089
um in both, with no violation. The repair after routing then had less room
next to its hold buffers' loads, as the table shows.

3. Figures
==========

The table below compares the repair after routing (router's extraction,
ps) and the layout of R06, R10 and R11.

===============================  ==========  ==========  ==========
Figure                           R06         R10         R11
===============================  ==========  ==========  ==========
Setup at global route, clk_dfi   +35.7       +105.1      +105.1
Setup SS after repair            +54.2       +109.3      +109.1
Hold FF after repair, func       +15.3       +15.3       +13.3
Hold FF after repair, shift      +15.3       +15.3       +13.3
Hold FF after repair, capture    +15.3       +14.3       +13.3
Repair cells added               886         689         641
Repair wire added (um)           598         486         1,148
Spare cells                      0           1,022       1,022
Decap cells                      0           0           28,124
===============================  ==========  ==========  ==========

The setup gain comes with the new placement; it is there at global route
already, and the repair does not change it. The decap cost the repair
wire, not cells, and 2 ps of its hold margin, which stays over its target
of 10 ps.

4. Sign-off of R11
==================

The whole sign-off on the R11 layout (working tree of commit daf72b0 with
the views of R06 still committed) passed 28 checks and failed two, both as
expected. rebuilt failed because the views had not been written again, and
record because setup moved beyond the recorded figure's tolerance.

::

    fail setup_slack_ns: 0.12702, recorded as 0.062566 (within 0.0222)
    SIGNOFF FAIL normanby_arb (not signed off): 28 passed; failed: rebuilt, record

Its figures against R07, the run of record of release 1.0, are given below.

===============================  ==================  ==================
Figure                           R07                 R11
===============================  ==================  ==================
Setup SS, func and capture       +62.6 ps            +127.0 ps
Setup SS, shift                  +815.6 ps           +755.9 ps
Hold FF, every mode              +15.3 ps            +12.4 ps
Insertion delay, worst           296.7 ps            275.9 ps
Skew, worst                      35.7 ps             31.4 ps
IR drop VDD, VSS                 1.24%, 1.23%        1.24%, 1.23%
Power at TT, workload            91.68 mW            91.89 mW
Signal wire                      283,126 um          283,745 um
Logic cells, spares              58,643, 0           58,123, 1,022
===============================  ==================  ==================

Insertion delay and skew come from the clock report of make final on each
layout. The views were then written again from this layout (commit
2194c7c), and the sign-off of record follows in R12.
