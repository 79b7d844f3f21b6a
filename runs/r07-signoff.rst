.. ----------------------------------------------------------------------
.. r07-signoff.rst: whole sign-off of record of the closed layout
.. ----------------------------------------------------------------------

===========================================
R07 Whole sign-off of record
===========================================

R07 is the whole sign-off of the R06 layout on commit 2ee18dd, with the
testbench's new checks (1a578ac, 8ff6026), the hand-off views and the
locked outline goal, run with ``--record`` from a checkout of that commit
whose layout had been built from the committed scripts. The synthesized
netlist of 2ee18dd is bit for bit the one that the layout was built from.
The views were written again from the final database into
build/views/rebuilt before the run, and were equal to the committed ones.
The run took 26 minutes 7 seconds, beside one DRC draw.

::

    SIGNOFF PASS normanby_arb: 29 passed; not applicable: frozen, antenna,
    levels, faults, record

The figures of record are in runs/signoff.csv. Those that moved from R05
are compared below, and TNS is zero in every mode and corner.

=========================  ===============  ===============
Figure                     R05              R07
=========================  ===============  ===============
Setup, func SS             +102.5 ps        +62.6 ps
Setup, shift SS            +758.4 ps        +815.6 ps
Hold, func FF              +8.3 ps          +15.3 ps
Hold, shift FF             +4.5 ps          +15.3 ps
Hold, capture FF           +2.3 ps          +15.3 ps
Drop, VDD                  2.83%            1.24%
Drop, VSS                  2.62%            1.23%
Power, workload at TT      91.5 mW          91.7 mW
Signal wire                282,412 um       283,126 um
Routed logic cells         57,496           58,643
Mutants                    30 of 30, 19/20  30 of 30, 19/20
Coverage, lines/branches   99.4%, 98.9%     99.4%, 98.3%
Die area (goal 19,800)     19,772 um2       19,772 um2
=========================  ===============  ===============

The only surviving mutant is still 107 (long_reset stuck at 1), whose
effect stays within the Interface Specification's bound on igL_ready after
a flush. Branch coverage went from 98.9% to 98.3% because the assertions'
reset counters of 1a578ac add two branches that a run from a zero start
never takes (rst low before eight edges, arb_fifo_read.sv line 187 and
arb_fifo_write.sv line 151). The other three branches not covered are the
scan_clk-side pulse logic of arb_clock_controller.sv, as in R05.

The checks that printed N/A had nothing to judge. The kit has no antenna
rules. Nothing is frozen, since no ECO of a frozen database was asked
for. The block is flat and holds no hardened block. No project-special
fault is listed. The record check wrote the figures instead of comparing
them, as ``--record`` does.

The DRC deck ran on 41 of the 204 windows of 10 um. Further draws with
``--seed`` on the same GDS are counted in runs/drc-windows.rst.
