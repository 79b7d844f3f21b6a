.. ----------------------------------------------------------------------
.. r35-release-13.rst: release 1.3 sign-off, R35 to R40
.. ----------------------------------------------------------------------

=====================================
R35 to R40: release 1.3 sign-off
=====================================

Release 1.3 is the 8000 grade of the release 1.2 layout, signed off on
the testbench of release 1.2.1, which is locked for this release and for
every later job that pushes speed, power or area. The locked files are
the limits of the two grades and the testbench (tb/normanby_arb_tb.sv,
tb/arb_ref_model.sv and eco/bench.patch), with a locked pending list of
the one row ``*``. ``signoff lock`` passed with 0 of 5 files missing or
changed and no pending row, and each run below compared the lock again.

1 The run of record (R35)
=========================

``signoff run signoff/normanby_arb_8000.toml --record`` ran on commit
a55a531, in the project folder, on the build folder of R34, in 24 min 12
s. Its inputs equal those of commit 69e6ccd, which holds the figures that
it wrote.

.. code-block:: text

   PASS  bench        18 of 18 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 3 (all): arb_direction.sv:109: bit 4 of the value after
         'if (rst) begin' stuck at 0, in the logic of
         g_pc[7].u_pc.u_direction.reads_waiting_q
   PASS  gatesim      24 of 24 items passed
   PASS  frozen       14 of 14 items passed
   PASS  goals        9 of 9 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS normanby_arb_8000: 30 passed; not applicable: antenna, levels,
   faults, record

Of the 16 recorded figures only power moved, from 99.366 mW in R23 to
99.063 mW (-0.30%). R23 ran the release 1.2 testbench. The workload run of
the corrected testbench takes clk_noc at 0.995 ns and starts its window
from queues filled behind stalled ports (TB-8), so the activity differs.
Setup (+16.0 ps), hold (+12.4 ps), cells, areas, wire length, endpoints and
exceptions are those of R23. The drop moved with the power, from 1.36% to
1.35% on VDD and stayed at 1.34% on VSS.

The layout is unchanged since the grade's candidate, 10ff3b8. Between
10ff3b8 and 69e6ccd no file of rtl/, flow/, constraints/, signoff/ or
views/8000 changed, and of eco/ only the test patch of release 1.2.1. On
the same build folder ``make grade-identity`` checked the final DEF,
netlist, SPEF and date-cleared GDS against the checksums of release 1.2
as signed off in R20, and ``make grade-checks`` passed every own check of
the grade, with the flat timing of the views check equal to R22's: egN_ready
+15.0 ps at SS, egN outputs +282.6 ps, igL_valid and igL_desc +138.8 ps.
R40 repeated both from a clean clone.

2 Mutant 3 at the grade's clocks (R36)
======================================

Mutant 3 of the draw holds bit 4 of PC 7's count of reads waiting at 0.
The sign-off's mutant runs catch it at 7200 with the fullqueue run
(mutants.csv of R34: caught, run test=fullqueue) and miss it at the grade.
The failing line at 7200 is the lone write after the drain:

.. code-block:: text

   ERROR at 4282.172 ns, clk_dfi cycle 3855: no transfer within 180 cycles
   of lane 3 seq 1087 PC 7 write sid 2 bg 1 bank 2 tag 43f row 07e3

The count reaches 16 only with PC 7's queue full of reads. The stuck bit
then stores 0, the first read issued wraps it to 63 and stores 47, and
from then on the count is 32 above the reads waiting. The next fill stores
48 as 32 and the next issue brings the count back to the truth. The count
therefore ends 32 high after an odd number of fills and exact after an
even number. With 32 reads counted and none waiting, read mode holds, so
the lone write of the fullqueue run waits for the starvation limit of
1,023 cycles and breaks its bound. The traffic phases before it see no
difference that the bench checks.

``make mutant-probe`` builds the fullqueue run of release 1.2 twice, as
the seed sweep builds it, once fault-free with a monitor that counts PC
7's fills and once with the bit held by a force (tests/probe), and runs
both over 16 seeds at each grade and one seed at each split of clock
ratio and register values. A copy of the bench inside the probe's folder
takes two more plusargs, which set the grade's register values apart
from the clk_dfi period. The locked bench itself is unchanged.

.. code-block:: text

   condition          clk_dfi  clk_noc  values  runs  caught  odd fills  rule holds
   7200               1.111    1.000    own       16       9          9  16 of 16
   8000               1.000    0.995    own       16       6          6  16 of 16
   8000_equal         1.000    1.000    own        1       0          0  1 of 1
   7200_ratio_8000    1.111    1.105    own        1       1          1  1 of 1
   8000_ratio_7200    1.000    0.900    own        1       0          0  1 of 1
   7200_values_8000   1.111    1.000    8000       1       1          1  1 of 1
   8000_values_7200   1.000    0.995    7200       1       1          1  1 of 1
   mutant probe: PASS, caught exactly where PC 7's queue filled with reads an
   odd number of times

A scratch build with the sign-off's own compile command, cell models and
mutated netlist gave the same rule in 32 of 32 runs (16 seeds at each
grade), and at seed 1 it counted 85 fills at 7200 and 62 at the grade,
which is the sign-off's verdict in both. The probe's build uses the kit's
cell models in the clock controllers, so events at the clock gates fall
in another order, and it counts 72 and 65 fills at seed 1, with the
verdicts the other way round. Neither the clock ratio nor the grade's
register values decide the catch. Its parity does, and any change of
event order can turn it.

The case that would catch the fault at any number of fills comes from the
mode rule of the Block Specification, section 6.1: after each fill of a
queue with 16 reads and its drain, a lone write with starve_limit at 1,023
must issue within the turnaround bound, with no starvation. It is row SG-5
of the review table, open, since the testbench is locked. The draw and its
seed stay, and no design file changed.

3 Release bars in the project folder (R37 to R39)
=================================================

``signoff run --release`` ran for each configuration in turn in the project
folder, on commit 69e6ccd, beside the clean build of R40.

.. code-block:: text

   SIGNOFF PASS normanby_arb: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS normanby_arb_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS normanby_arb_8000: 31 passed; not applicable: antenna, levels, faults

R37 took 24 min 40 s and R38 27 min 17 s. The record check compared every
figure with runs/signoff.csv and passed in each (18 of 18), so releases
1.1 and 1.2 were not recorded again: their figures did not move from R30
and R31. The time of R39 and the three output folders were lost when the
machine was replaced; the verdicts above are those that the runs printed.

4 Clean clone (R40)
===================

The first run of `make signoff SIGNOFF_FLAGS=--release` from a clean
clone of 69e6ccd was cut off, before its sign-offs, when its machine was
replaced. It runs again from a new clone with an empty build folder.

5 The two grades
================

The table of both grades comes from the sign-offs of R40, which runs
again.
