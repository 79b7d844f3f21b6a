.. ----------------------------------------------------------------------
.. drc-windows.rst: DRC windows drawn on the layout of record
.. ----------------------------------------------------------------------

=================
DRC windows drawn
=================

The sign-off command runs the kit's rule deck on 41 of the die's 204
windows of 10 um and draws others with ``--seed``. On the GDS of R06,
which R07 signed off unchanged, the default draw of R07 and twelve more
(``signoff run signoff/normanby_arb.toml --only drc --seed N`` for N from
2 to 13, each with its own ``--out``, beside other work) all passed, with
no marker in a judged rule. The markers in the rules that stock blocks
break too, which are not judged, numbered 24,519 to 26,556 a draw.

``scripts/drc_windows.py`` places each window clip of a run on the die's
grid of 17 columns by 12 rows (row 0 at the south edge) and counts the
union. Its output on the thirteen runs follows.

::

    build/signoff/full/drc: 41 windows, 41 new, 41 in all
    build/signoff/drc_s2/drc: 40 windows, 26 new, 67 in all
    build/signoff/drc_s3/drc: 41 windows, 25 new, 92 in all
    build/signoff/drc_s4/drc: 41 windows, 18 new, 110 in all
    build/signoff/drc_s5/drc: 41 windows, 19 new, 129 in all
    build/signoff/drc_s6/drc: 41 windows, 12 new, 141 in all
    build/signoff/drc_s7/drc: 41 windows, 9 new, 150 in all
    build/signoff/drc_s8/drc: 39 windows, 4 new, 154 in all
    build/signoff/drc_s9/drc: 41 windows, 6 new, 160 in all
    build/signoff/drc_s10/drc: 41 windows, 3 new, 163 in all
    build/signoff/drc_s11/drc: 40 windows, 2 new, 165 in all
    build/signoff/drc_s12/drc: 41 windows, 4 new, 169 in all
    build/signoff/drc_s13/drc: 41 windows, 0 new, 169 in all
    windows drawn: 169 of 204 (17 columns, 12 rows)
      .#.#..####.#...##
      ######.###.###.#.
      #################
      .################
      .###############.
      ################.
      #################
      ####.###########.
      #################
      ##########.#####.
      .###..#..###.###.
      .##..###..##.##..
    never drawn: c0r0 c3r0 c4r0 c8r0 c9r0 c12r0 c15r0 c16r0 c0r1 c4r1 c5r1 c7r1 c8r1 c12r1 c16r1 c10r2 c16r2 c4r4 c16r4 c16r6 c0r7 c16r7 c0r8 c6r10 c10r10 c14r10 c16r10 c0r11 c2r11 c4r11 c5r11 c10r11 c12r11 c13r11 c14r11

169 of the 204 windows ran at least once; the last draw added none, so the
draws were not continued. The 35 windows listed above never ran. Most lie
in the south and north rows, over the queue RAMs, the lane RAMs and the
supply ring, and in the east column. The script places a clip by the
layers that end near it, and in four draws two clips fell into one grid
cell, so a few windows of the list may have run after all.

The RAM grid changed in R06. Windows over a RAM that ran include those
over the queue RAMs of PC 1 (column 3, row 1), PC 3 (column 7, row 0),
PC 5 (column 11, rows 0 and 1) and PC 7 (column 15, row 1), and over every
lane RAM in row 9. Each RAM has the same grid, and no marker of M6.W.2,
M6.W.3, M7.W.3 or V5 to V7 spacing was seen in any of them.

Release 1.1, layout of R11 to R14
=================================

On the GDS of release 1.1 the default draw of R12 and nineteen more
(``--seed`` 2 to 20, run one after another at low priority beside the
release runs) all passed, with no marker in a judged rule. The markers in
the rules that stock blocks break too numbered 24,824 to 27,451 a draw.
The draws were to stop once two in a row added no window. Draw 13 added
none but draw 14 added three, and the draws were stopped after draw 20,
which added none, so that the release could land. ``scripts/drc_windows.py``
on the twenty runs gives:

::

    build/signoff/full/drc: 41 windows, 41 new, 41 in all
    build/signoff/drc_s2/drc: 41 windows, 28 new, 69 in all
    build/signoff/drc_s3/drc: 41 windows, 24 new, 93 in all
    build/signoff/drc_s4/drc: 41 windows, 18 new, 111 in all
    build/signoff/drc_s5/drc: 41 windows, 17 new, 128 in all
    build/signoff/drc_s6/drc: 41 windows, 13 new, 141 in all
    build/signoff/drc_s7/drc: 41 windows, 9 new, 150 in all
    build/signoff/drc_s8/drc: 40 windows, 4 new, 154 in all
    build/signoff/drc_s9/drc: 41 windows, 6 new, 160 in all
    build/signoff/drc_s10/drc: 41 windows, 4 new, 164 in all
    build/signoff/drc_s11/drc: 41 windows, 3 new, 167 in all
    build/signoff/drc_s12/drc: 41 windows, 4 new, 171 in all
    build/signoff/drc_s13/drc: 41 windows, 0 new, 171 in all
    build/signoff/drc_s14/drc: 40 windows, 3 new, 174 in all
    build/signoff/drc_s15/drc: 41 windows, 1 new, 175 in all
    build/signoff/drc_s16/drc: 41 windows, 1 new, 176 in all
    build/signoff/drc_s17/drc: 41 windows, 1 new, 177 in all
    build/signoff/drc_s18/drc: 40 windows, 2 new, 179 in all
    build/signoff/drc_s19/drc: 41 windows, 1 new, 180 in all
    build/signoff/drc_s20/drc: 41 windows, 0 new, 180 in all
    windows drawn: 180 of 204 (17 columns, 12 rows)
      .###..####.#.#.##
      ##.###.#######.#.
      #################
      #################
      ################.
      ################.
      #################
      ####.############
      #################
      ################.
      .###.###.###.###.
      .###.###.###.###.
    never drawn: c0r0 c4r0 c8r0 c12r0 c16r0 c0r1 c4r1 c8r1 c12r1 c16r1 c16r2 c4r4 c16r6 c16r7 c2r10 c6r10 c14r10 c16r10 c0r11 c4r11 c5r11 c10r11 c12r11 c14r11

180 of the 204 windows ran at least once, and the 24 listed never ran.
Most of them lie in columns 0, 4, 8, 12 and 16 of the two south rows and
of the two north rows, which hold the queue and lane RAMs and the supply
ring, and in the east column. The spare clusters and the decap lie in the
core's rows, and every row from 2 to 9 except four windows ran.

