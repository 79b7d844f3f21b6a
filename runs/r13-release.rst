.. ----------------------------------------------------------------------
.. r13-release.rst: release 1.1, release sign-off and clean build
.. ----------------------------------------------------------------------

======================================
R13 and R14 Release 1.1
======================================

Release 1.1 is commit 3a85f31. It adds the spare cell clusters and the
decap to the layout of release 1.0 (commit bc214d2), on the frozen RTL.
R13 ran ``signoff run signoff/normanby_arb.toml --release`` in the
project's folder on the layout of R11 and R12, so that the lock check
compared the limits. R14 cloned the repository into an empty folder beside
the project's folder and ran ``make signoff SIGNOFF_FLAGS=--release``,
which synthesizes, lays out, runs the own checks, writes the views again
beside the committed ones, checks them and runs the whole sign-off with
the release bars.

::

    R13  SIGNOFF PASS normanby_arb: 30 passed; not applicable: frozen,
         antenna, levels, faults
    R14  SIGNOFF PASS normanby_arb: 30 passed; not applicable: frozen,
         antenna, levels, faults

R14 took 58 minutes 18 seconds of wall time on 15 cores, with the seeded
DRC draws at low priority beside it. Its clone stood beside the project's
folder, so its lock check compared the limits too. The rebuilt layout
equals the one of R11 and R12 bit for bit (6_final.def b9aa2784...,
6_final.v ed54ec81...), and the rebuilt manifest equals the committed
one, the SPEF and GDS checksums included. Both record checks passed all
18 items against runs/signoff.csv, which R12 wrote.

R13 took 30 minutes 19 seconds beside a CI run on a clean clone of the
same commit (.ci/run with an empty HOME: 10 of 10 steps passed in 20
minutes 1 second) and the seeded DRC draws at low priority.

The table below compares release 1.0 (R06 layout, sign-off figures of
R07) with release 1.1 (R11 layout, sign-off figures of R12 and R13).
Insertion delay and skew come from the clock report, leakage at SS from
the leakage report, and the cell counts from the utilization script, all
of make final-checks.

==============================  ====================  ====================
Figure                          Release 1.0           Release 1.1
==============================  ====================  ====================
Setup SS, func and capture      +62.6 ps              +127.0 ps
Setup SS, shift                 +815.6 ps             +755.9 ps
Hold FF, func                   +15.3 ps              +12.4 ps
Hold FF, shift                  +15.3 ps              +12.4 ps
Hold FF, capture                +15.3 ps              +12.4 ps
Insertion, func SS (dfi, noc)   268.1, 170.5 ps       272.8, 173.4 ps
Insertion, shift SS (dfi, noc)  296.7, 291.2 ps       275.9, 267.4 ps
Skew, worst                     35.7 ps               31.4 ps
IR drop VDD, VSS                1.24%, 1.23%          1.24%, 1.23%
Power at TT, workload           91.68 mW              91.89 mW
Leakage at SS                   1.75 mW               1.80 mW
Leakage at SS, logic only       0.20 mW               0.25 mW
Signal wire                     283,126 um            283,745 um
Logic cells                     58,643                58,123
SLVT share                      1.46%                 2.42%
Spare cells                     0                     1,022 in 42 clusters
Decap                           0                     28,124 cells, 60.0 pF
Fillers                         280,856               97,748
Utilization, logic              53.5%                 53.4%
DRC, judged rules               0 in 169 windows      0 in 180 windows
==============================  ====================  ====================

Leakage at SS rose by 0.05 mW, all of it in the logic. The repair of the
new layout took more SLVT cells (1,408 against 854), and the spare cells
leak as well; the decap adds 0.30 uW. The RAMs' 1.55 mW come from their
typical view in both releases. The DRC row counts the markers in judged
rules over the windows that 13 draws (release 1.0) and 20 draws (release
1.1) covered, which runs/drc-windows.rst lists.
