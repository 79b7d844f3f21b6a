.. ----------------------------------------------------------------------
.. r08-release.rst: release 1.0, clean build and release sign-off
.. ----------------------------------------------------------------------

======================================
R08 and R09 Release 1.0
======================================

Release 1.0 is commit bc214d2. Two runs were made on it. R08 cloned the
repository into an empty folder outside the project's folder and ran
``make signoff SIGNOFF_FLAGS=--release``, which synthesizes, lays out,
runs the own checks, writes the views again beside the committed ones,
checks them and runs the whole sign-off with the release bars. R09 ran
``signoff run signoff/normanby_arb.toml --release`` in a checkout of the
same commit inside the project's folder, on the layout of R06 and R07, so
that the lock check could compare the limits.

::

    R08  SIGNOFF PASS normanby_arb: 29 passed; not applicable: lock,
         frozen, antenna, levels, faults
    R09  SIGNOFF PASS normanby_arb: 30 passed; not applicable: frozen,
         antenna, levels, faults

In R08 the lock check printed N/A because a clone outside the project's
folder has no locked limits beside it to compare with. R09 compared them
and passed. The record check passed in both, with every main figure
within 2% of runs/signoff.csv, which R07 wrote.

R08 took 51 minutes 26 seconds of wall time on 15 cores, with seeded DRC
draws at low priority beside it. The synthesized netlist and the layout
came out the same as those of R07: the netlist, SPEF, LEF, timing models,
constraints and scan views were bit for bit equal to the committed views,
and the GDS too once its dates were cleared. In a first attempt at R08,
on 5fadac3, the rebuilt manifest gave another GDS checksum than the
committed one, because the stream writer puts the time of writing into
the GDS headers. That attempt was stopped, commit c5b1c7d clears those dates in
the hand-off copy, and bc214d2 renewed the manifest.

The figures of R08 and R09 equal those of R07.

=========================  ===============  ===============  ===============
Figure                     R07              R08              R09
=========================  ===============  ===============  ===============
Setup, worst at SS         +62.6 ps         +62.6 ps         +62.6 ps
Hold, worst at FF          +15.3 ps         +15.3 ps         +15.3 ps
Drop, VDD                  1.24%            1.24%            1.24%
Power, workload at TT      91.7 mW          91.7 mW          91.7 mW
Signal wire                283,126 um       283,126 um       283,126 um
Die area                   19,772 um2       19,772 um2       19,772 um2
Wall time                  26 min 7 s       51 min 26 s      26 min 43 s
=========================  ===============  ===============  ===============

Continuous integration (.ci/run with an empty HOME) passed its 10 steps
on a clean clone of d64916b in 19 minutes 42 seconds, beside R09.
