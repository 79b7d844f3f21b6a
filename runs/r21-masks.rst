.. ----------------------------------------------------------------------
.. r21-masks.rst: release 1.2, masks changed by merged GDS geometry
.. ----------------------------------------------------------------------

======================================
R21 Masks of release 1.2
======================================

R16 counted the change of release 1.2 in wires and vias of the DEF, shape
by shape, and found M1 to M4, V1 to V4 and one M5 shape changed: a V4 via
from the new D wire of the clk_noc stage 1 onto the M5 trunk of the
buffered test_mode net (net6030), which the router split at the via. A
mask, though, changes only when the merged geometry of its layer changes.
R21 compares the two GDS files layer by layer: scripts/mask_diff.py merges
each metal and via layer of both, flat, and reports the exclusive-or.
``make eco-mask-diff`` runs it with M5 to M9 and V5 to V8 held, and
``make eco-mask-diff-bad`` adds one M5 shape to a copy of the ECO GDS and
requires the miss. Both are part of ``make eco-final-checks`` from commit
97589ff.

R21 ran on commit 97589ff in the project's folder, on the layouts of
R16 and R17 (release 1.1 6_final.def b9aa2784 and 6_final.gds fcea9cfe;
release 1.2 6_final.def 4289d27c and 6_final.gds 9952a5ae; first eight
digits of SHA-256). Report build/flow/reports/asap7/normanby_arb/eco/
mask_diff.txt, in part::

    layer      gds  polygons  changed   area um2  status
    V0        18/0   2218108        0     0.0000  unchanged
    M1        19/0    571626        0     0.0000  unchanged
    V1        21/0   2070084       83     0.0269  CHANGED
    M2        20/0    269973       68     0.5586  CHANGED
    V2        25/0    269760       99     0.0321  CHANGED
    M3        30/0    142397       89     1.4693  CHANGED
    V3        35/0     96048       98     0.0423  CHANGED
    M4        40/0     54760       50     5.8131  CHANGED
    V4        45/0     50226        1     0.0006  CHANGED (87.744 110.784 87.768 110.808)
    M5        50/0     25548        0     0.0000  unchanged (held)
    V5 to M9                        0     0.0000  unchanged (held)
    V9        95/0         -        -          -  absent in both

    masks changed: 7 (V1, M2, V2, M3, V3, M4, V4)
    mask diff: 9 held layers unchanged: PASS

The bad input (one 1 um by 0.024 um M5 shape added at the die centre)
failed as required: ``mask diff: held layers changed: M5: FAIL``.

Findings:

* **M5 and every layer above it are held as masks.** The one V4 via of
  the change has its M5 enclosure inside the existing M5 trunk of
  net6030, so the merged M5 geometry is unchanged. The via itself is the
  one V4 polygon that changed, at (87.756, 110.796) um.
* **M1 is unchanged as a mask.** The 45 M1 wires added and 40 removed
  that R16 counts lie inside M1 geometry that both layouts draw.
* Seven masks changed: V1, M2, V2, M3, V3, M4 and V4.

The sign-off command's frozen check counts the same via as an M5 change.
A scratch configuration with M5 added to the held layers, run with
``signoff run ... --only frozen`` into its own folder and not kept, gave
``fail layer/M5: 1 changes: net6030 (VIA45 new at 87.756 110.796)``. The
command compares wires and vias, not merged geometry; that is a choice of
what it compares, not an error, so signoff/normanby_arb_eco.toml keeps
holding V5 to M9 and the M5 mask is shown held by this check alone.

The check took 1 min 42 s with 4 workers (3 min 31 s with the bad input).
It reads the layer map of the platform's KLayout technology file.
