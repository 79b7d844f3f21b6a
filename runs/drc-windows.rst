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


Release 1.2
===========

The change of release 1.2 (run R16) put new or moved shapes into 26
windows, which ``layer_diff.py --windows`` lists
(``make eco-layer-diff``). Each must be drawn at least once on the GDS of
R16. The draws ran at low priority with the release 1.2 configuration,
``signoff run signoff/normanby_arb_eco.toml --only drc --seed N``, each
with its own ``--out``. Seeds 2 to 5 were run first and drew 17 of the
26. Seeds 6 to 30 were then started one by one, the positions of the
window clips that each writes in its first two minutes were read, and the
run was stopped; none of these counts as a draw. Seeds 14, 21, 25 and 30 together held the nine windows still
missing and were run in full. ``make eco-drc-windows``
(``drc_windows.py --need``) gives the seed that first drew each window.

::

    build/signoff/eco_drc_s2/drc: 41 windows, 41 new, 41 in all
    build/signoff/eco_drc_s3/drc: 41 windows, 29 new, 70 in all
    build/signoff/eco_drc_s4/drc: 41 windows, 25 new, 95 in all
    build/signoff/eco_drc_s5/drc: 41 windows, 18 new, 113 in all
    build/signoff/eco_drc_s14/drc: 40 windows, 15 new, 128 in all
    build/signoff/eco_drc_s21/drc: 41 windows, 13 new, 141 in all
    build/signoff/eco_drc_s25/drc: 41 windows, 10 new, 151 in all
    build/signoff/eco_drc_s30/drc: 41 windows, 4 new, 155 in all
    needed windows drawn: 26 of 26

==========  ============================================  =====
Seed        Windows of the change that it drew first      Count
==========  ============================================  =====
2           c0r5 c5r5 c7r5 c0r9 c3r9 c7r9 c8r9 c9r11      8
3           c4r5 c0r6 c5r9 c6r9 c8r11                     5
4           c1r5 c2r5 c2r9 c4r9                           4
14          c8r5 c0r8 c8r10                               3
21          c6r5 c1r9                                     2
25          c9r10 c7r11                                   2
30          c3r5 c0r7                                     2
==========  ============================================  =====

Every draw passed, with no marker in a judged rule, and 25,303 to 26,918
markers in the rules that stock blocks break too, which are not judged.
Seed 5 drew no window of the change first. The eight draws ran 155 of the
204 windows of the GDS of release 1.2 in all. The windows of the change
lie along row 5 from the clk_dfi cluster to the west edge, up column 0,
along row 9 and up to the clk_noc cluster in rows 10 and 11
(doc/images/eco_changes_r16.png).
