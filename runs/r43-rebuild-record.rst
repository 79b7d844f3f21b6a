.. ----------------------------------------------------------------------
.. r43-rebuild-record.rst: release 1.4 rebuilt, sign-off of record
.. ----------------------------------------------------------------------

===========================================================
R43: the release 1.4 layout rebuilt, and the run of record
===========================================================

The history of R41 and R42 never reached the main line, since the machine
was replaced while it was handed in. Its files were kept, and they stand
in commits a893fc3 to 45da020 with the same content. The build folder was
empty. R43 built the layout again from those commits on the new machine,
ran the sign-off of both grades with ``--record``, and measured leakage
and decap again. Layout runs used 8 threads, and the two sign-off runs
ran one after the other beside single-thread timing sessions.

1 The layout rebuilt
====================

``make synth equivalence final FLOW_THREADS=8`` took 8 minutes from an
empty build folder, and ``make -j4 views`` into a second folder 3
minutes. Synthesis gave 51,469 cells again, and equivalence passed. The
netlist and parasitics equal those of R42 by checksum, and so does every
line of the views' manifest, whose GDS line is the date-cleared GDS.

==================  ==================================================================
File                SHA-256 in R42 (views/manifest.txt) and in R43
==================  ==================================================================
normanby_arb.v      ec05eb6b4099a6ef7e1a81542e96d470d563fe69cd20b3bbd9faf7c7fa09d8c8
normanby_arb.spef   2f6cb6a435506ca7d7ea1bf9a57c58f03b6ff7c06313f807f58acf1ebb1cbc8f
normanby_arb.gds    c0bf2d68dca61ac0e7db5c450d3235a68df18a7bd8a764d7cef09461d5f6d1e0
==================  ==================================================================

2 Sign-off of record
====================

``signoff run`` of both configurations with ``--record`` took 31 and 35
minutes. Each passed every check but record, which wrote the 16 figures of
its configuration to runs/signoff.csv and then failed on the pending rows
of R42 that nothing failed under any more. Those rows were removed.

.. code-block:: text

   SIGNOFF FAIL normanby_arb (not signed off): 29 passed; failed: record;
     not applicable: frozen, antenna, levels, faults
   fail pending/excepted_endpoints: nothing fails under the pending row
     normanby_arb:record:excepted_endpoints: remove the row
   SIGNOFF FAIL normanby_arb_8000 (not signed off): 29 passed; failed: record;
     not applicable: frozen, antenna, levels, faults

The figures of record changed as follows against those of release 1.1
(7200) and release 1.3 (8000).

=====================  ==============  ==============  ==============  ==============
Figure                 7200 before     7200 R43        8000 before     8000 R43
=====================  ==============  ==============  ==============  ==============
setup_slack_ns         0.127016        0.14013         0.016011        0.063136
hold_slack_ns          0.01243         0.011247        0.01243         0.011247
power_mw               91.8728         91.601          99.0634         98.7671
cell_area_um2          8405.25         8490.01         8405.25         8490.01
synth_cells            52238           51457           51855           51457
timed_endpoints        65114           65178           65136           65178
excepted_endpoints     1190            1210            1192            1212
wire_length_um         283745          284817          284065          284817
=====================  ==============  ==============  ==============  ==============

The sign-off counts 51,457 synthesized cells where the synthesis report
gives 51,469, since it counts the netlist that it reads. The 8000 grade's
rebuilt and gatesim checks, which R42 left to later runs, passed.

3 Leakage and decap
===================

``make leakage-report`` reads the routed layout at TT and SS. The RAM
views give 1.55 mW of leakage at every corner, so the logic's own share is
small.

==========  ============  ============  ==========
Corner      Logic (uW)    RAMs (uW)     Total (mW)
==========  ============  ============  ==========
TT          25.75         1,550         1.570
SS          224.4         1,550         1.770
==========  ============  ============  ==========

The routed DEF holds 28,078 decap cells, which give 60.00 pF at TT by the
table of flow/decap_cells.tsv (28,124 cells in release 1.1 and 1.2). The
spare cells are all unused (views/normanby_arb_spares.tsv).

4 The views check's shift-mode egress hold
==========================================

``make views-check`` failed as in R42 on the hold of the egress inputs in
shift mode, with the same figures.

.. code-block:: text

   shift    ss     eg    in     hold       44.9      31.3    -13.6        5.0  FAIL
   shift    ff     eg    in     hold       25.8      17.1     -8.6        5.0  FAIL

Two ports make the difference at SS: eg4_ready (flat +44.9 ps, model
+31.3) and eg6_ready (+49.2 against +40.9). Every other egress input
agrees within 0.2 ps. Both causes were traced at SS in sessions of the
model's own kind (same database, constraints and parasitics, no port
drivers, a ramp at the pins), and FF was not traced.

eg4_ready. At zero slew on the data and clock pins, the model's hold arc
reads 163.24 ps (rising data) and 148.09 ps (falling), while the same
session times the worst path at 150.04 ps and 143.78 ps. The difference
is 13.2 ps and 4.3 ps at every clock slew tried (0, 40, 80 and 295 ps).
With the hold checks of all other endpoints disabled, PC 4's
store_count_q[1] alone gives the model 163.24 ps and 148.09 ps, against
130.69 ps and 111.21 ps timed. Every path to that flop passes the full
adder cell of its count (FAx1), whose sum output has conditional arcs
from each input and arcs from its own carry output. Each other endpoint
alone gives the model the session's figure to 0.01 ps. The model writer
is therefore tighter than the timer on paths through that cell, which is
pessimistic for the top level.

eg6_ready. The model's arcs equal the session's timing at six pairs of
data and clock slew. The 8.3 ps lies between the port drivers of the flat
layout, which drive the routed port nets, and those of the wrapper, which
drive the model pin's lumped load. scan_clk's root buffer stands 94 um
from its pin (8.1 ps of wire under a ramp), and eg6_ready's input buffer
21 um from its pin, beside PC 6's queue RAM.

OpenROAD's timing-model writer was tried as a stand-in on the same
layout. Its hold arcs for eg1_ready, eg4_ready and eg6_ready read 16.6 to
17.4 ps less than its own session's timing, which would make the model
optimistic, so it cannot stand in. The check and its 5 ps stay as they
are, and the row stays in signoff/pending. Since the own checks of
``make signoff`` stop at this miss, release 1.4 cannot pass its release
run until it is mended.
