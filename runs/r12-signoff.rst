.. ----------------------------------------------------------------------
.. r12-signoff.rst: sign-off of record of the layout with spares and decap
.. ----------------------------------------------------------------------

=========================================
R12 Sign-off of record, spares and decap
=========================================

R12 is the whole sign-off with ``--record`` of the R11 layout, run as
``signoff run signoff/normanby_arb.toml --record`` in a work tree of commit
89a2753 (the views of commit 2194c7c committed), after ``make final``
rebuilt the layout from an empty build folder and ``make final-checks``
passed. It took 23 minutes.

::

    PASS  rebuilt      14 of 14 items passed, 8 s
    PASS  slack        54 of 54 items passed, 444 s
    PASS  drc          3 of 3 items passed, 1053 s
    PASS  ir           2 of 2 items passed, 1370 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS normanby_arb: 29 passed; not applicable: frozen, antenna, levels, faults, record

The own checks of ``make final-checks`` all passed on the same layout: the
netlist checks (pulse test on RTL and both netlists, four-state reset run,
scan shift through all eight chains), the floorplan and scan check on the
final DEF with the spare clusters, the clock report, the SLVT share and
utilization, the pulse test with routed delays at SS and FF, the leakage
report, and the views written again and compared with the flat layout
(largest difference 1.9 ps, tolerance 5 ps).

The drop maps of R06 and R12 put the worst pin at the same place, the
queue RAM of PC 3 at 8.70 mV, and the mean over all supply pins fell from
0.26 to 0.23 mV because fewer fillers are counted. The decap does not
enter a static analysis. doc/images/ir_vdd_r12.png is the map of R12
(``scripts/ir_map.py`` with the scale of R06, 0 to 21 mV), and
doc/images/decap_r11.png shows where the decap lies (``scripts/cell_map.py``
on the final DEF, blue for none to red for 60% of a 2 um bin, spare cells
white, RAMs grey). The decap is spread over the whole core, 22% to 27% in
each quarter from west to east, and 21% of it lies in the RAM rows along
the north and south edges.

Figures of record, against R07 of release 1.0, are given below.

==============================  ==============  ==============
Figure                          R07             R12
==============================  ==============  ==============
Setup SS, func and capture      +62.6 ps        +127.0 ps
Setup TT, FF                    +226.6, +275.8  +237.7, +284.4
Setup SS, shift                 +815.6 ps       +755.9 ps
Hold FF, every mode             +15.3 ps        +12.4 ps
Hold SS, TT                     +47.0, +28.9    +47.3, +27.0
IR drop VDD                     1.2436%         1.2436%
Power at TT                     91.68 mW        91.89 mW
Clock tree power                4.48 mW         4.71 mW
Signal wire                     283,126 um      283,745 um
Vias                            577,243         582,783
Placed cells (with spares)      58,643          59,145
Coverage, lines and branches    99.4%, 98.3%    99.4%, 97.4%
Mutants                         30/30, 19/20    30/30, 19/20
DRC, judged rules               0 in 41         0 in 41
==============================  ==============  ==============

Branch coverage fell by the three counters that hold the egress, queue and
refresh assertions until the first reset (commit 962c042), which a run from
a zero start never takes. runs/signoff.csv now holds the figures of R12.
