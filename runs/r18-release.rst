.. ----------------------------------------------------------------------
.. r18-release.rst: release 1.2, release sign-off and clean build
.. ----------------------------------------------------------------------

======================================
R18 to R20 Release 1.2
======================================

Release 1.2 is commit 64700df: the sign-off inputs of commit 86e0740,
which R17 and R18 signed off, with commit a2e04fe, which fixes a make
recursion of the checks that R19 found and changes no input of the
sign-off, and records. It makes the test enable of each pulse gate
synchronous, as a metal-only change on the signed-off layout of release
1.1 (commit 3a85f31), and keeps release 1.1 buildable bit for bit beside
it. R18 ran ``signoff run --release`` of both configurations in the
project's folder on the layouts of R17, so that the lock check compared
the limits. R19 cloned the repository into an empty folder beside the
project's folder and ran ``make signoff SIGNOFF_FLAGS=--release``, which
builds release 1.1 from the RTL, runs its own checks and views, makes the
change of release 1.2 on it, runs the own checks and views of release 1.2,
and signs off both with the release bars. R19 stopped on the recursion,
and R20 made the same run on a clone of the fixed commit.

::

    R18  SIGNOFF PASS normanby_arb: 30 passed; not applicable: frozen, antenna,
         levels, faults
         SIGNOFF PASS normanby_arb_eco: 31 passed; not applicable: antenna,
         levels, faults
    R19  not completed: make recursion in eco-clock-report, stopped after
         1 h 40 min; fixed in commit a2e04fe
    R20  SIGNOFF PASS normanby_arb: 30 passed; not applicable: frozen, antenna,
         levels, faults
         SIGNOFF PASS normanby_arb_eco: 31 passed; not applicable: antenna,
         levels, faults

R18 took 25 minutes (release 1.1) and 24 minutes (release 1.2), one after
the other. Both record checks passed all 18 items against runs/signoff.csv,
which R17 wrote, and the lock check compared the limits. Release 1.2's
frozen check held ports, pins, pin order, outline, base layers and V5 to
M9, and its goals of zero cells added, removed, moved and resized held.
Mutant 14 survived again, as in R17.

R19 started at 14:01 on a clone of 86e0740 with an empty build folder,
beside R18 and a CI run. It synthesized and laid out release 1.1, passed
make final-checks (its own checks and views), made the change of release
1.2 (eco-layout) and passed its floorplan and scan checks, four-state
reset run, SLVT share, utilization and the pulse tests up to the routed
ones. In the step that runs the clock report, the routed pulse test, the
mask diff and the picture side by side, the sub-make of the clock report
named the release 1.1 target again. Its final step calls the clock
report, which needs the ECO layout, whose stamp names that target, and so
on: make reached 75 levels, and on the way it laid out release 1.1 once
more from synthesis; why a stamp took its inputs as changed there was not
found. The run was stopped at 15:41,
before the views of release 1.2 and before either sign-off. The R17 runs
in the project's folder did not meet it, because the checks there were
run with the base target left empty.

Commit a2e04fe passes the base target empty to every sub-make of the
release 1.2 checks, and writes the ECO layout's stamp under a name of its
own shell, so that two makes cannot compare each other's half-written
stamp. In the same clone, ``make eco-clock-report`` then ran with one
sub-make level in 10 minutes 47 seconds (the ECO layout made again, since
the stopped run had removed it) and gave the same clock report as R16.
The release 1.1 and release 1.2 layouts of the clone were bit for bit
those of R16 and R17 (6_final.v ed54ec81... and c3ffdd9c..., 6_final.def
b9aa2784... and 4289d27c...). The whole ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone of the fixed commit was left
to R20.

R20 cloned commit 64700df (a2e04fe and records only) into an empty folder
beside the project's folder, with an empty build folder, and ran ``make
signoff SIGNOFF_FLAGS=--release`` from 16:24 to 18:24 UTC on 2026-12-21:
1 h 59 min 59 s, beside a CI run (814 s) and the mask diff of R21 in the
project's folder. It synthesized and laid out release 1.1, passed make
final-checks, made the change of release 1.2, passed make
eco-final-checks, and signed off both, release 1.1 in 24.5 minutes and
release 1.2 in 23 minutes, one after the other. make went no deeper than
two sub-make levels. Both record checks passed 18 of 18 items against
runs/signoff.csv, and the lock check compared the limits. Release 1.2's
frozen check passed 13 of 13 items and its goals 8 of 8, with
nets_rerouted = 16. The mutant survivors were those of R17: 107 in
release 1.1, 14 and 107 in release 1.2. The figures equal R17's: setup
+127.02 ps (1.1) and +127.01 ps (1.2), hold +12.43 ps, power 91.887 and
91.879 mW, 52,238 and 51,855 synthesized cells.

Both layouts came out bit for bit those of R16 and R17: 6_final.v
ed54ec81... and c3ffdd9c..., 6_final.def b9aa2784... and 4289d27c... The
GDS files differ only in the dates that their library and structure
records carry; with those zeroed their SHA-256 are 30d3e2b1... and
46717eff..., the checksums of the GDS in views/manifest.txt and
views/eco/manifest.txt. After R20 the clone was brought to commit bacb265
and ran ``make eco-mask-diff eco-mask-diff-bad`` on its own layouts: the
same seven masks changed, the held layers unchanged, and the bad input
failed, as in R21.

1. Release 1.1 against release 1.2
==================================

The table compares the two releases on their sign-off of record (R17) and
the own checks of make final-checks and make eco-final-checks. Insertion
delay and skew are those of the clock report, over the sinks of each
controller's pulse gate, at SS and FF. The two synchronizer flops of each
controller sit on the ungated switched clock beside the trigger
synchronizer and are not among those sinks.

===================================  ======================  ======================
Figure                               Release 1.1             Release 1.2
===================================  ======================  ======================
Setup SS, func                       +127.02 ps              +127.01 ps
Setup SS, shift                      +755.86 ps              +755.91 ps
Setup SS, capture                    +127.02 ps              +127.01 ps
Hold FF, func                        +12.43 ps               +12.43 ps
Hold FF, shift                       +12.43 ps               +12.43 ps
Hold FF, capture                     +12.43 ps               +12.43 ps
Insertion SS, func (dfi, noc)        272.8, 173.4 ps         272.8, 173.4 ps
Insertion SS, shift (dfi, noc)       275.9, 267.4 ps         276.0, 267.4 ps
Insertion SS, capture (dfi, noc)     272.8, 173.4 ps         272.8, 173.4 ps
Insertion FF, func (dfi, noc)        167.2, 109.3 ps         167.2, 109.3 ps
Insertion FF, shift (dfi, noc)       171.5, 164.7 ps         171.5, 164.7 ps
Skew SS, every mode (dfi, noc)       31.4, 17.4 ps           31.4, 17.4 ps
Skew FF, every mode (dfi, noc)       23.4, 14.9 ps           23.4, 14.9 ps
IR drop VDD, VSS                     1.2436%, 1.2331%        1.2434%, 1.2329%
Power at TT, workload                91.89 mW                91.88 mW
Logic cells, routed                  58,123                  58,123
SLVT share                           2.42%                   2.42%
Utilization, logic                   53.4%                   53.4%
Spare cells used                     0 of 1,022              6 of 1,022
Chain 7, flops in all chains         1,286, 10,294           1,290, 10,298
Masks changed (GDS, R21)             --                      V1, M2, V2, M3, V3,
                                                             M4, V4
Wiring changed (DEF, R16)            --                      M1 to M4, V1 to V4,
                                                             one M5 via enclosure
Nets rewired                         --                      16, no neighbour
Signal wire                          283,745 um              284,065 um
DRC windows drawn, judged markers    180, 0                  155, 0, with the 26
                                                             windows of the change
Mutants                              30/30, 19/20            29/30, 19/20
===================================  ======================  ======================

The capture insertion at FF equals func's in both releases. Only the
shift insertion of clk_dfi at SS moved, by 0.1 ps, in the clock control
path ahead of the tree (59.3 to 59.4 ps in the report).

2. Not done
===========

The clean-clone sign-off R19 did not complete; R20 repeated it on the
fixed commit and passed (above). Mutant 14 survives
in release 1.2 (R17, section 2). M5 is held as a mask but not in the
wiring: one via of the change lands inside the M5 trunk of the test_mode
net (R16, R21). The pclk mux keeps its
rule.
