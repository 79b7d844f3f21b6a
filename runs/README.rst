.. ----------------------------------------------------------------------
.. README.rst: run records of normanby_arb
.. ----------------------------------------------------------------------

==========
Run record
==========

Each run that decided something has a short record here. The first table
lists them with the commit that each ran on and what it decided.

=====  ==========================  ========  ==================================================
Run    Record                      Commit    Decision or result
=====  ==========================  ========  ==================================================
R01    r01-synthesis-depth.rst     f3de906   Queue depth 16: 51,781 cells, against 63,878 at 24
R02    r02-placement.rst           e1554c1   Placed at 52.3% on 166.4 x 118.8 um, setup met
                                             at SS by +110.9 ps (clk_dfi), scan_out gated
R03    r03-first-signoff.rst       cb46639   First routed layout and whole sign-off: 27 checks
                                             pass, M6.W.2 over the RAM grid, fixed in 16b3e09
R04    r04-signoff.rst             afd91d9   SIGNOFF PASS, hold +1.4 ps from scan_in in shift
R05    r05-signoff.rst             e89d675   SIGNOFF PASS, scan input hold repaired with a
                                             20 ps offset
R06    r06-closure.rst             57a908f   RAM grid drop 2.83% to 1.24%, repair after routing
                                             in every mode, hold +15.3 ps in each
R07    r07-signoff.rst             2ee18dd   SIGNOFF PASS with the outline goal and the rebuilt
                                             views, the run of record (runs/signoff.csv)
R08    r08-release.rst             bc214d2   Release 1.0: make signoff with --release from a
                                             clean clone, SIGNOFF PASS in 51 min 26 s
R09    r08-release.rst             bc214d2   Release 1.0: signoff run --release, SIGNOFF PASS
                                             with the lock compared
R10    r10-spares-decap.rst        c04262d   42 spare clusters (1,022 cells) after global
                                             placement, repair after routing 689 cells
R11    r10-spares-decap.rst        6694739   60 pF of decap (28,124 cells) before detailed
                                             routing, setup +127.0 ps, hold +12.4 ps
R12    r12-signoff.rst             89a2753   SIGNOFF PASS with --record on the R11 layout, the
                                             run of record of release 1.1 (runs/signoff.csv)
R13    r13-release.rst             3a85f31   Release 1.1: signoff run --release, SIGNOFF PASS
                                             with the lock compared
R14    r13-release.rst             3a85f31   Release 1.1: make signoff with --release from a
                                             clean clone, SIGNOFF PASS in 58 min 18 s
R15    r15-pulse-test.rst          944d888   Release 1.2 test_mode sweep on the release 1.1
                                             routed netlist at SS: fails at the clk_noc gate
R16    r16-eco-layout.rst          34aa3d9   Release 1.2 metal-only change: 6 spares, 16 nets
                                             rewired, M1 to M4, V1 to V4 and one M5 shape
R17    r17-signoff.rst             e911428   SIGNOFF PASS with --record of both releases, the
                                             run of record of release 1.2
R18    r18-release.rst             86e0740   Release 1.2: signoff run --release of both
                                             configurations, SIGNOFF PASS for both
R19    r18-release.rst             a2e04fe   Release 1.2: make signoff with --release from a
                                             clean clone, stopped on a make recursion before
                                             the sign-off; both layouts bit for bit, fixed
R20    r18-release.rst             64700df   Release 1.2: make signoff with --release from a
                                             clean clone, SIGNOFF PASS for both in 2 h 0 min,
                                             both layouts bit for bit
R21    r21-masks.rst               97589ff   Release 1.2 masks by merged GDS geometry: V1 to V4
                                             and M2 to M4 changed, M1 and M5 to M9 held
R22    r22-grade-timing.rst        d787842   The release 1.2 layout at the 8000 grade: clk_dfi
                                             +16.0 ps at SS, clk_noc to pclk missed by 189 ps
                                             and bounded; bench stalls race found
R23    r23-grade-release.rst       906ba28   The 8000 grade with --record: SIGNOFF OPEN, 26
                                             checks passed, bench stalls and what rests on it
                                             open, the run of record of the grade
R24    r23-grade-release.rst       10ff3b8   The 8000 grade: signoff run --release in the
                                             project folder, SIGNOFF FAIL on the open items
                                             only, 27 checks passed, record 18 of 18
R25    r23-grade-release.rst       10ff3b8   Release 1.3: make signoff with --release from a
                                             clean clone in 3 h 15 min: PASS for releases 1.1
                                             and 1.2, FAIL for the grade on its open items,
                                             both layouts bit for bit
R26    r26-seed-sweep.rst          6cd1f8a   Seed sweep of the testbench as it stood: the
                                             stalls run fails for 1 and 15 of 32 seeds of
                                             releases 1.1 and 1.2 at 1.111 ns
R27    r26-seed-sweep.rst          1e57707   Seed sweep of the corrected testbench: 2,448
                                             runs pass, 12 listed misses of the RAM assertion
R28    r26-seed-sweep.rst          80ddf1f   Planted faults: 12 runs caught, and the skipped
                                             grade registers break t_rfcpb
R29    r29-release-121.rst         1e57707   The 8000 grade's function checks on the corrected
                                             testbench: all pass, mutants 28 of 30
R30    r29-release-121.rst         1e57707   Release 1.1 with --record on the corrected
                                             testbench: SIGNOFF PASS, 29 checks
R31    r29-release-121.rst         1e57707   Release 1.2 with --record on the corrected
                                             testbench: SIGNOFF PASS, 30 checks
R32    r29-release-121.rst         d0c019f   Release 1.1: signoff run --release, SIGNOFF PASS
                                             with the records compared, 30 checks
R33    r29-release-121.rst         d0c019f   Release 1.2: signoff run --release, SIGNOFF PASS
                                             with the records compared, 31 checks
R34    r29-release-121.rst         d0c019f   Release 1.2.1: make signoff with --release from a
                                             clean clone in 3 h 0 min: PASS for releases 1.1
                                             and 1.2, and for the grade as evidence,
                                             both layouts bit for bit
R35    r35-release-13.rst          a55a531   The 8000 grade with --record on the locked
                                             testbench: SIGNOFF PASS, 30 checks, the run of
                                             record of release 1.3
R36    r35-release-13.rst          c12cb03   Mutant 3 at both grades: caught exactly where
                                             PC 7's queue filled an odd number of times
R37    r35-release-13.rst          69e6ccd   Release 1.1: signoff run --release, SIGNOFF PASS,
                                             30 checks
R38    r35-release-13.rst          69e6ccd   Release 1.2: signoff run --release, SIGNOFF PASS,
                                             31 checks
R39    r35-release-13.rst          69e6ccd   The 8000 grade: signoff run --release, SIGNOFF
                                             PASS, 31 checks
R40    r35-release-13.rst          69e6ccd   Release 1.3: make signoff with --release from a
                                             clean clone in 3 h 58 min: PASS for the
                                             three configurations, both layouts bit
                                             for bit
R41    r41-release-14-first-pass   de29634   Release 1.4 layouts: outline held in sites and
       .rst                                  rows, high synthesis effort for a routed 53.9%
R42    r41-release-14-first-pass   de29634   Release 1.4 first pass at both grades: 29 and 27
       .rst                                  checks pass, record, views and one grade
                                             netlist run pending
R43    r43-rebuild-record.rst      45da020   The R42 layout rebuilt bit for bit on a new
                                             machine, sign-off with --record of both grades
                                             (29 checks pass in each), leakage and decap
                                             again, the views check's shift hold miss traced
R44    r44-release-runs.rst        d36cb72   Release bars: SIGNOFF PASS with --release for
                                             both grades in the project folder and in a
                                             clean clone, layout bit for bit; the views
                                             check holds release 1.4 back
R45    r45-release-14-repairs.rst  8dd0b7d   Repairs in one new layout: record across a
                                             clk_dfi reset alone, rst_dfi_n bound, rates
                                             with forced refreshes (miss: 499 and 496/993),
                                             stitch rule for the test_mode synchronizers;
                                             views check passes; --record of both grades
R46    r46-release-14-layout.rst   b160d85   Layout of the t_rfcpb mend (3654092): 29 checks
                                             pass at each grade, the record too; rate goals
                                             open (499, 496/993); every own check passes
R47    r47-waiting-bound.rst       5febbc4   Bench cases of the section 6.5 bound: worst 358,
                                             203 and 204 cycles against rows of 900, 299, 299
=====  ==========================  ========  ==================================================

drc-windows.rst records the DRC windows drawn on the layout of R06 and R07
in 13 draws (169 of 204), on that of R11 to R14 in 20 draws (180 of 204),
and on that of R16 in 8 draws (155 of 204, with all 26 windows that hold a
changed wire), none with a marker in a judged rule.

The main figures of each run are given below. Setup is the worst at SS and
hold the worst at FF over the three modes, both from the sign-off command
where it ran and from the flow's own timing otherwise. Overflow is that of
global routing at its end, and DRC counts the markers in judged rules over
the windows drawn.

=====  ==============  ==========  =====  =========  ==========  ==================  ===================
Run    Stage reached   Setup (ps)  TNS    Hold (ps)  Overflow    DRC                 Die, utilization
=====  ==============  ==========  =====  =========  ==========  ==================  ===================
R01    synthesis       not timed   --     --         --          --                  8,009 um2 of cells
R02    placement       +110.9      0      --         --          --                  19,772 um2, 52.3%
R03    GDS, sign-off   not kept    0      +0.5       0           5 (M6.W.2)          19,772 um2, 52.3%
R04    GDS, sign-off   +55.1       0      +1.4       not kept    0, 3 draws of 41    19,772 um2, 52.3%
R05    GDS, sign-off   +102.5      0      +2.3       not kept    0, 41 windows       19,772 um2, 53.2%
R06    GDS, timing     +62.6       0      +15.3      1 track     not run             19,772 um2, 53.5%
       and layout
R07    GDS, sign-off   +62.6       0      +15.3      1 track     0, 41 windows       19,772 um2, 53.5%
R08    GDS, sign-off   +62.6       0      +15.3      1 track     0, 41 windows       19,772 um2, 53.5%
R09    sign-off        +62.6       0      +15.3      1 track     0, 41 windows       19,772 um2, 53.5%
R10    GDS, timing     +109.3      0      +14.3      2 tracks    not run             19,772 um2, 53.4%
R11    GDS, sign-off   +127.0      0      +12.4      2 tracks    0, 41 windows       19,772 um2, 53.4%
R12    GDS, sign-off   +127.0      0      +12.4      2 tracks    0, 41 windows       19,772 um2, 53.4%
R13    sign-off        +127.0      0      +12.4      2 tracks    0, 41 windows       19,772 um2, 53.4%
R14    GDS, sign-off   +127.0      0      +12.4      2 tracks    0, 41 windows       19,772 um2, 53.4%
R15    pulse test      --          --     --         --          --                  --
R16    GDS, timing     +109.1      0      +13.3      --          not run             19,772 um2, 53.4%
R17    GDS, sign-off   +127.0      0      +12.4      --          0, 41 windows       19,772 um2, 53.4%
R18    sign-off        +127.0      0      +12.4      --          0, 41 windows       19,772 um2, 53.4%
R19    GDS, checks     not run     --     not run    --          not run             19,772 um2, 53.4%
R20    GDS, sign-off   +127.0      0      +12.4      --          0, 41 windows       19,772 um2, 53.4%
R21    mask diff       --          --     --         --          --                  --
R22    timing, 8000    +16.0       0      +12.4      --          not run             19,772 um2, 53.4%
R23    sign-off, 8000  +16.0       0      +12.4      --          0, 41 windows       19,772 um2, 53.4%
R24    sign-off, 8000  +16.0       0      +12.4      --          0, 41 windows       19,772 um2, 53.4%
R25    GDS, sign-off   +16.0       0      +12.4      --          0, 41 windows       19,772 um2, 53.4%
R26    seed sweep      --          --     --         --          --                  --
R27    seed sweep      --          --     --         --          --                  --
R28    planted faults  --          --     --         --          --                  --
R29    function, 8000  --          --     --         --          --                  --
R30    sign-off        +127.0      0      +12.4      --          0, 41 windows       19,772 um2, 53.4%
R31    sign-off        +127.0      0      +12.4      --          0, 41 windows       19,772 um2, 53.4%
R32    sign-off        +127.0      0      +12.4      --          0, 41 windows       19,772 um2, 53.4%
R33    sign-off        +127.0      0      +12.4      --          0, 41 windows       19,772 um2, 53.4%
R34    GDS, sign-off   +127.0      0      +12.4      --          0, 41 windows       19,772 um2, 53.4%
R35    sign-off, 8000  +16.0       0      +12.4      --          0, 41 windows       19,772 um2, 53.4%
R36    mutant probe    --          --     --         --          --                  --
R37    sign-off        +127.0      0      +12.4      --          0, 41 windows       19,772 um2, 53.4%
R38    sign-off        +127.0      0      +12.4      --          0, 41 windows       19,772 um2, 53.4%
R39    sign-off, 8000  +16.0       0      +12.4      --          0, 41 windows       19,772 um2, 53.4%
R40    GDS, sign-off   +16.0       0      +12.4      --          0, 41 windows       19,772 um2, 53.4%
R41    GDS, flow       +48.2 at    0      +11.1      not kept    not run             19,772 um2, 53.9%
                       8000
R42    GDS, sign-off   +140.1,     0      +11.2      not kept    0, 41 windows       19,772 um2, 53.9%
                       +63.1 8000
R43    GDS, sign-off   +140.1,     0      +11.2      not kept    0, 41 windows       19,772 um2, 53.9%
                       +63.1 8000
R44    GDS, sign-off   +140.1,     0      +11.2      not kept    0, 41 windows       19,772 um2, 53.9%
                       +63.1 8000
R45    GDS, sign-off   +116.4,     0      +10.8      1 track     0, 41 windows       19,772 um2, 53.1%
                       +63.6 8000
R46    GDS, sign-off   +133.6,     0      +9.7       1 track     0, 41 windows       19,772 um2, 53.3%
                       +64.8 8000
=====  ==============  ==========  =====  =========  ==========  ==================  ===================

runs/signoff.csv holds the figures of the run of record of release 1.4,
R45, for both grades (rows normanby_arb and normanby_arb_8000), which the
sign-off command's record check compares each later run with; at 7200 the
slack figures are R45's and the others, within 2% of R45's, are R43's.
R46 passed the record check against them at both grades, so the file
was not renewed.
Before it held R43 for the first layout of release 1.4, R30 for release 1.1 (R12 before release 1.2.1, R07 for release 1.0)
and R35 for the 8000 grade (R23 before). The rows normanby_arb_eco stay
from R31, the run of record of release 1.2, whose configuration is
retired.
R16's figures are the ECO script's own timing after the change, on its own
extraction; the release 1.2 layout was routed incrementally, so it has no
global-route overflow of its own.
