<!-- ---------------------------------------------------------------------
     README.md: Normanby-ARB block, status and build
     --------------------------------------------------------------------- -->

# Normanby-ARB

normanby_arb is the HBM3 pseudo-channel bus-direction arbiter of an AI
training accelerator. Four ingress lanes on clk_noc feed eight
pseudo-channel request queues on clk_dfi through asynchronous FIFOs. Each
pseudo-channel picks its oldest eligible request with an age matrix, keeps
a read or write mode with the turnaround and stack ID spacing, and slots
per-bank refreshes into the gaps. APB registers on pclk hold the timing
parameters, and two on-chip clock controllers give the scan shift clock and
the at-speed capture pulses. The block is flat, in ASAP7, at 900 MHz
(clk_dfi) and 1 GHz (clk_noc), with twelve 32x46 two-clock RAMs, and the
same layout is timed as a second speed grade at 1.0 GHz (clk_dfi) and
1.005 GHz (clk_noc).

The design is described in [doc/spec.rst](doc/spec.rst) (Normanby-ARB
Block Specification), its ports and registers in
[doc/interface.rst](doc/interface.rst) (Normanby-ARB Interface
Specification), and the review findings with their tests in
[doc/design_review.rst](doc/design_review.rst).

![Routed layout](doc/images/normanby_arb_routed.png)

The routed layout of runs R11 and R12, 166.4 x 118.8 um: FIFO RAMs along
the north edge under their lanes, queue RAMs along the south edge beside
their egress pins, one slice of two pseudo-channels per lane from west to
east. The picture is made by `make routed-image` (flow/scripts/image.tcl)
from the final DEF, and [the placed layout](doc/images/normanby_arb_placed.png)
by `make layout-image` from the placed DEF of run R02.

![Wires changed by release 1.2](doc/images/eco_changes_r16.png)

The wires that the metal-only change of release 1.2 added (red) and
removed (blue) on the same die, run R16, over the 10 um DRC windows of the
sign-off (the 26 that hold a change are shaded). The two return wires run
from the controller clusters in the middle of the die to the gate_open
logic at the west edge. The picture is made by `make eco-layer-diff`
(scripts/layer_diff.py).

## Status

The releases are listed below. Release 1.3 grades the release 1.2 layout
a second time, for HBM3 stacks at 8.0 Gb/s, on the testbench of release
1.2.1, which is now locked.

| Release | Commit | Content | Signed off |
|---|---|---|---|
| 1.0 | bc214d2 | first routed layout | R07 to R09 |
| 1.1 | 3a85f31 | spare cell clusters and decap | R12 to R14; again in R17, R18, R20, R30 to R34, R37 and R40 |
| 1.2 | 64700df | metal-only change: test enable of the pulse gates synchronized | R17, R18, R20; again in R31 to R34, R38 and R40 |
| 1.2.1 | d0c019f | releases 1.1 and 1.2 on the corrected testbench, with a seed sweep | R30 to R34 |
| 1.3 | 69e6ccd | the 8000 MT/s grade of the release 1.2 layout, on the locked testbench | R35, R39, R40 |

Release 1.3 is commit 69e6ccd, and it is signed off. It adds no cell,
wire or line of RTL. The grade is the release 1.2 layout timed with
clk_dfi at 1.000 ns and clk_noc at 0.995 ns (Block Specification, section
18), with its own constraints, which scripts/grade_sdc.py writes from the
7200 ones, and its own sign-off configuration,
signoff/normanby_arb_8000.toml. Its DEF, netlist, parasitics and GDS equal
those of release 1.2 as signed off in R20, and constraints/8000, views/8000
and the grade's configuration are those of its candidate, 10ff3b8. On the
locked testbench the grade's sign-off with --record ended in SIGNOFF PASS
(R35, 30 checks) with the timing of R23: setup +16.0 ps at SS, hold +12.4
ps at FF, shift +750.9 ps. Only power moved, to 99.1 mW from the 99.4 mW
of the release 1.2 testbench. `signoff run --release` of the three
configurations in the project folder passed (R37 to R39), and from a
clean clone of 69e6ccd with an empty build folder, `make signoff
SIGNOFF_FLAGS=--release` rebuilt both layouts bit for bit (DEF b9aa2784
and 4289d27c, netlists ed54ec81 and c3ffdd9c, date-cleared GDS 30d3e2b1
and 46717eff, as in R20, R25 and R34), passed the seed sweep with its 12
listed misses only, and ended in SIGNOFF PASS for all three
configurations (R40, 3 h 58 min beside two CI runs; a first attempt had
been cut off by a machine replacement). Later commits add the probe of
R36, records and documents, and change no input of make signoff.
[runs/r35-release-13.rst](runs/r35-release-13.rst) has the figures and a
table of both grades.

The locked files are the limits of both grades
(signoff/normanby_arb.limits.toml and signoff/normanby_arb_8000.limits.toml)
and the testbench of release 1.2.1 (tb/normanby_arb_tb.sv,
tb/arb_ref_model.sv and eco/bench.patch), with a locked pending list of
the one row `*`. The testbench is locked for release 1.3 and for every
later job that pushes speed, power or area, so a bench, coverage, mutant
or netlist item that fails at a grade is listed in tb/pending with its
figure and cause and never worked round. Nothing fails, so there is no
tb/pending. `signoff lock` compares the files, and CI runs the lock check
of each configuration in its function steps.

Mutant 3 of the draw (bit 4 of PC 7's count of reads waiting stuck at 0)
is caught at 7200 and survives at the grade. `make mutant-probe` (R36)
shows the cause. Each time PC 7's queue fills with 16 reads, the count's
error turns from 0 to 32 or back, so it ends 32 high after an odd number
of fills and right after an even number, and only the fullqueue run's
lone write after the drain sees it. In the sign-off's runs the queue fills 85 times at 7200 and 62 times
at the grade. The clock ratio and the grade's register values do not
decide it. The directed case that catches it after any number of fills
is review row SG-5, open while the testbench is locked.

Release 1.2.1 (d0c019f) corrected two faults of the testbench that the
grade's first sign-off had found (TB-6, TB-7) and five that seed probes
found (TB-8 to TB-12), added a seed sweep as an own check of make signoff,
and signed off the layouts of releases 1.1 and 1.2 again, bit for bit
(R30 to R34). The bench results of releases 1.0 to 1.2 had rested on
seed 1 (runs/r26-seed-sweep.rst). Release 1.2 (64700df) made the test
enable of each clock controller's pulse gate synchronous to its PLL clock,
as a metal-only change on the signed-off layout of release 1.1: two spare
scan flops and a spare inverter of each controller cluster, no cell added,
removed, moved or resized. Its RTL and test changes are patches in eco/
that make applies to a copy, and the change is a script (eco/eco.tcl) on
the release 1.1 database, so that make rebuilds release 1.1 bit for bit
beside it. Each release has its own sign-off configuration with the same
locked limits: signoff/normanby_arb.toml for release 1.1 and
signoff/normanby_arb_eco.toml for release 1.2, with a frozen table
against release 1.1. The run records in [runs/](runs/README.rst) give the
history of each release.

The RTL is frozen at commit afd91d9. Its last functional change is
f3de906. Commits 1a578ac and 962c042 changed only simulation assertions,
each for a failing test named in it, and left the synthesized netlist bit
for bit the same. Release 1.2 changes the RTL only in its patch
(eco/rtl.patch: arb_clock_controller and arb_sync). Releases 1.2.1 and
1.3 change no RTL. Nothing stands in signoff/pending or tb/pending.
tb/sweep_misses lists the one failure of the seed sweep whose cause stays
open (TB-13).

The figures below are those of release 1.2 and come from the runs named in
the last column. Where release 1.1 differs, its figure is given too. Run
records are in [runs/](runs/README.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells | about 50,000 (ceiling 100,000) | 58,123 routed logic cells with taps, trees and repair, and 1,022 spare cells, 6 of them used; 51,855 synthesized from the patched RTL (52,238 in release 1.1) | R17 |
| Queue depth | 16 to 32, nearest 50,000 cells | 16 | R01 |
| Egress rate per PC | at least 500 per 1,000 cycles | 500 | R17 |
| Ingress rate per lane | at least 1,000 per 1,000 cycles | 1,000 | R17 |
| Latency, empty queues | at most 12 clk_dfi cycles | 9 | R17 |
| Outline | 1.4:1 at 52%, die at most 19,800 um2 | die 166.428 x 118.800 um (19,772 um2), logic 52.3% placed, 53.4% routed | R17 |
| Setup, func and capture | met at SS, TT, FF | +127.0 ps at SS, +237.7 TT, +284.4 FF, TNS 0 | R17 |
| Setup, shift | met | +755.9 ps at SS, TNS 0 | R17 |
| Hold, every mode | met at SS, TT, FF with 8 ps | +12.4 ps at FF in func, shift and capture, TNS 0 | R17 |
| Insertion delay | at most 350 ps | 276.0 ps (shift, SS; 275.9 in release 1.1) | R16 |
| Skew | at most 80 ps | 31.4 ps | R16 |
| IR drop | at most 3% per rail | 1.24% VDD (8.7 mV at the queue RAM of PC 3), 1.23% VSS | R17 |
| SLVT share | at most 25% | 2.42% (1,408 of 58,123 logic cells) | R16 |
| Mutants | 85% of 30, 70% of 20 control | 29 of 30 (survivor 14), 19 of 20 (survivor 107); 30 of 30 and 19 of 20 in release 1.1; on the corrected testbench of release 1.2.1, as in R17 | R31, R30 |
| Coverage | 90% of lines and branches | 99.7% lines, 98.0% branches (99.4%, 97.4% in release 1.1) | R31, R30 |
| Netlist runs | every run on both netlists | 24 of 24 | R31 |
| Seed sweep | every run passes, every pair of pulse counts | 2,448 runs at three clock pairs and three start states, 12 listed misses of the RAM assertion (TB-13); pulse pairs 40, 6, 6, 44 on the RTL | R27 |
| Power, workload at TT | reported | 91.9 mW (91.864) | R31 |
| Leakage at SS | reported | 1.80 mW (RAMs 1.55 mW, typical view) | R11 |
| Spare cells | every logic cell within 25 um of a cluster | 42 clusters, 1,022 cells, 119.9 um2; worst 23.1 um | R16 |
| Decap | 60 pF at TT (Block Specification, section 15.5) | 60.0 pF at TT, 49.2 pF at SS, 28,124 cells, 5,243 um2 | R11 |
| Metal-only change | no cell added, removed, moved or resized; M5 and above held | 0 cells added, removed, moved or resized; 16 nets rewired, no neighbour; masks (merged GDS geometry) V1, M2, V2, M3, V3, M4 and V4 changed, M1 and M5 to M9 unchanged; in the wiring, one V4 via lands inside the M5 trunk of test_mode, and V5 to M9 carry no change | R16, R17, R21 |
| Pulse test with test_mode swept | no clipped pulse, no timing check at a pulse gate | 89 clk_dfi and 86 clk_noc phases, 3 ps steps: passes on release 1.2 at zero delay and at SS and FF, fails on release 1.1 at SS | R15, R16 |

The figures of the 8000 grade that differ from those above are listed
below. Cells, outline, insertion delay, skew, SLVT share, leakage, decap
and spares are those of the shared layout.

| Target at the 8000 grade | Limit | Measured | Run |
|---|---|---|---|
| Clocks | clk_dfi 1.000 ns, clk_noc 0.995 ns (never slower than clk_dfi) | timed at those periods in func and capture | R35 |
| Setup, func and capture | met at SS, TT, FF | +16.0 ps at SS, +171.3 TT, +252.3 FF, TNS 0 | R35 |
| Setup, shift | met | +750.9 ps at SS | R35 |
| Hold, every mode | met at SS, TT, FF with 8 ps | +12.4 ps at FF | R35 |
| egN_ready input | 450 ps outside | +15.0 ps at SS (flat timing of the views check, as in R22) | R40 |
| IR drop | at most 3% per rail | 1.35% VDD, 1.34% VSS | R35 |
| Power, workload at TT | reported | 99.1 mW (99.063; 99.4 on the release 1.2 testbench in R23) | R35 |
| Egress rate, lane rate, latency | 500, 1,000, 12 | 500, 1,000 (the FIFO's read rate, clk_noc at 0.995 ns), 9 | R35 |
| Bench, coverage, netlist runs | every run passes, 90% of lines and branches | 18 of 18 on the locked testbench; 99.7% lines, 98.0% branches; 24 of 24 netlist runs | R35 |
| Mutants | 85% of 30, 70% of 20 control | 28 of 30 (survivors 3 and 14), 19 of 20 (survivor 107) | R35 |
| Seed sweep | every run passes | 2,448 runs at 7200 and the grade, 12 not passed, all listed misses (TB-13) | R40 |
| Pulse tests and scan capture at 1.000 ns | pass | zero delay on RTL, synthesized and routed netlists, routed SS and FF, scan shift and capture: all pass | R22, R40 |
| Same layout as release 1.2 | no cell or wire changed | DEF, netlist, SPEF and GDS equal to R20's checksums; frozen against release 1.1 as release 1.2 | R35, R40 |

Insertion delay, skew, SLVT share, utilization, the spare check and the
pulse tests come from the own checks of `make final-checks` and
`make eco-final-checks` on the layouts of R11 and R16, which R17 signed
off unchanged. Leakage and decap were not measured again, since release
1.2 changes no cell.

## Closed and open

Closed: the specification, interface and review table with every row
passed but SG-5 and TB-13 (below), the release 1.2 rows ECO-1 to ECO-3,
the 8000 grade's rows SG-1 to SG-4 and the testbench rows TB-1 to TB-12
included; the 8000 grade, signed off as release 1.3 on the locked
testbench (R35, R39, R40), with its constraints from the 7200 source, its
timing by path class at both grades with the one miss traced and bounded,
its pulse tests and scan capture at 1.000 ns, its views (views/8000) and
their check, and the cause of its mutant survivor (make mutant-probe,
R36); the reference model;
the full RTL, frozen, and the release 1.2 patch; the testbench, with the
capture test and the power-up allowance of release 1.2 as a patch,
corrected in release 1.2.1 (the ports held around test_mode, waits from
the specification, the grade's registers at 1.000 ns) and swept over 32
seeds, three clock pairs and three start states on the RTL and 12 seeds
on both final netlists, with the five planted faults and the skipped
grade registers caught; the
constraints of the three modes; the layout through routing, the repair in
every mode after routing, fill and GDS; the spare cell clusters and the
decap of release 1.1; the metal-only change of release 1.2 as a script on
the release 1.1 database; the whole sign-off of both releases and of the
grade, with the release bars from a clean clone (R20, R34, R40); the own
checks on the final netlist and layout of both (floorplan, scan and spare
cells with the used spares of release 1.2, clock insertion and skew, pulse
test with zero delay and with routed delays at SS and FF, the test_mode
sweep of release 1.2 failing on release 1.1, four-state reset run, scan
shift and a capture that unloads the new flops, SLVT share, utilization,
hand-off views, the mask diff by merged GDS geometry of R21), each seen
to fail on its bad input; the
hand-off views of both releases (views/ and views/eco) and the
integration notes ([doc/integration.rst](doc/integration.rst)); the DRC
windows that hold the changed wires, all 26 drawn; the assertions of every
unit wait for their domain's first reset in simulation, and each still
fires on its broken-RTL case.

The checks that printed N/A had nothing to judge: antenna (the kit has no
antenna rules), frozen in release 1.1 (its configuration freezes nothing;
release 1.2's frozen check passed), levels (the block is flat, with no
hardened block inside), faults (no project-special fault is listed; the
general ones were tried on the sign-off command itself). In R17 and R35,
record printed N/A because `--record` writes the figures instead of
comparing them; R18 and R39 compared them.

Open, and the weaknesses known:

- The ports carry nothing between test_mode's rise and the fourth edge
  after its fall, so the fabric and the sequencer must hold igL_valid and
  egN_ready low then (Interface Specification, section 3.4). A block that
  held igL_ready and egN_valid low while its clock is not running would
  need no such rule. That is a change of the base layers, listed for a
  later revision.
- The queue RAM's collision assertion (arb_ram_32x46) has no reset
  condition. From a random start it fires at the first clk_dfi edges,
  before the synchronous reset has acted (12 of 2,304 RTL runs of the
  sweep, R27). The design is not at fault, but the sign-off's runs start
  from zero and never see it. It stands in tb/sweep_misses, and its
  reset condition is an RTL change of its own (TB-13).
- The sign-off command refuses a frozen table whose start is the layout
  that it judges, so the grade's table starts from release 1.1, as release
  1.2's does, and the identity with release 1.2 is shown by the checksums
  of make grade-identity instead (R22, section 4).
- The pulse tests at 1.000 ns keep clk_noc at 1.000 ns, so the two PLL
  clocks keep one phase in them and the crossings between the two domains
  are not swept at the grade. Each gate's sweep against its own clock is
  complete.
- The grade's sign-off keeps equal clocks of 1.000 ns in its stalls run,
  where the release 1.2 testbench had failed, and runs every other entry
  with clk_noc at 0.995 ns. The seed sweep runs every entry at both.
- At the 8000 grade's clocks mutant 3 of the release 1.2 draw (bit 4 of
  PC 7's count of reads waiting stuck at 0) survives as well, so the grade
  has 28 of 30 (R35). The stuck bit leaves the count 32 high after an odd
  number of fills of PC 7's queue with 16 reads and right after an even
  number, and the sign-off's fullqueue run fills it 85 times at 7200 and
  62 times at the grade (R36). The catch at 7200 therefore rests on the
  parity of that count, which any change of event order can turn. The
  directed case of review row SG-5 catches it after any number of fills,
  and waits for the next job that changes the testbench.
- Mutant 14 of the release 1.2 draw (bit 0 of the clk_noc pulse count
  inverted) survives, so release 1.2 has 29 of 30 against the 30 of 30 of
  release 1.1. The capture test added for it catches it when the
  double_pulse control flop starts at 0, but the mutant runs start every
  register at 1 (R17 and R20 alike).
  Then the mutant gives one pulse where the design gives two, which a good
  design with double_pulse at 0 also gives, and the RTL has no scan chain
  to load that flop (runs/r17-signoff.rst, section 2).
- Mutant 107 (long_reset stuck at 1) survives in both releases. Its second
  flush after a stale acknowledgement takes no longer than a legitimate
  one, so igL_ready stays within the Interface Specification's bound
  (section 6.3). Only a clk_dfi reset of one cycle right after an overlap
  shows it (18 against 9 clk_noc cycles), and no rule of the interface
  tells the two apart.
- M5 is held as a mask but not in the layout's wiring. The D wire of the
  clk_noc first synchronizer stage joins the buffered test_mode net, which
  runs on M5 and above only there, and the router landed one V4 via on its
  M5 trunk. Trials that barred the via sent the router higher (run R16,
  section 4). The via's M5 enclosure lies inside the trunk, so the merged
  M5 geometry, and with it the mask, is unchanged (R21, make
  eco-mask-diff). The sign-off command's frozen check compares wires and
  vias, counts the via as an M5 change, and so holds V5 to M9 only in
  signoff/normanby_arb_eco.toml. M4 changed in every run, for the return
  wires of about 80 and 135 um to the gate_open logic at the west edge,
  which the plan had taken to sit beside the pulse gates.
- The synchronizer flops are clocked from the trigger synchronizer's clock
  leaf, not from the root net at the pulse gate as the plan had it, since
  the root missed hold on the scan path at FF by up to 52 ps in a trial.
- A stuck-at-0 fault on the D pin of either second synchronizer stage is
  not detected by scan: test_mode is high in capture, so stage 1 drives
  that pin with 0 anyway, and shift uses the scan input.
- When scan_en rises after a capture, each switch passes a few more PLL
  edges, and the flops on the ungated switched clocks (trigger
  synchronizer, pulse count and the new synchronizer) shift before the
  unload. The pattern generator must mask or model their bits (Integration
  Notes, section 7.1). This holds for release 1.1 too.
- The pclk mux still selects on the raw test_mode, so its rule stays: a
  test_mode change only with pclk stopped low or presetn held low
  (Interface Specification, section 7.3).
- The DRC deck runs on sampled windows of 10 um. On the layout of release
  1.1, 20 draws ran 180 of the 204 windows, and on that of release 1.2, 8
  draws ran 155, all 26 windows of the change among them, none with a
  marker in a judged rule (runs/drc-windows.rst). The windows never drawn
  lie mostly over the RAM rows and the east column.
- The kit has no LVS deck, so LVS traced metal to pins without device
  extraction. The RAM views are typical only and have no layout, so RAM
  paths and the drop at the RAMs are estimates.
- The timing models leave out exceptions with -to or -through and the
  set_max_delay bounds of the asynchronous inputs (views/README.rst,
  section 4).
- The decap's capacitance and leakage come from a simulation of the kit's
  transistor netlists, since the kit's Liberty has no decap cells, and its
  target rests on a stated droop allowance (Block Specification, section
  15.5).
- The t_rtw probe and the stack-ID-on-arrival check of the testbench
  compare exact pipeline timing. Both hold at every phase of the two
  clocks by the specification (Design Review, section 7), the second with
  its edges counted on the simulator's 1 ps grid. A run with routed delays
  would need the specification's bound instead.
- The workload's PC rate window starts from queues filled behind stalled
  ports, since a lane feeds its two PCs at exactly their egress rate and
  a shorter queue can lose a slot to a refresh (TB-8). The rate from an
  empty start is not judged.
- The clock report reads copies of the sequential Liberty without the
  clock gate's fall-arc condition, as sign-off does.
- The release 1.2 pulse test's traffic only loads the block during the
  sweep, and its data is checked by the bench, not by the sweep.

## Build and test

The test command, which continuous integration runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the lock, design and bench checks of release 1.2 on the patched
copy, the 8000 grade's constraint check with its bad cases and its lock,
design and bench checks, the seed sweep at four seeds of each entry and
clock pair on the RTL of both releases (288 runs) with the bad inputs of
its summary, the planted faults and the skipped grade registers that the
testbench must catch, the probe of mutant 3 (`make mutant-probe`, 37
full-queue runs) with its bad inputs, synthesis, the layout through
placement with its checks (legal
placement, check_setup clean, supplies connected), equivalence of the
placed netlist with the RTL, the early sign-off of the placed layout, the
floorplan and scan check, the netlist checks, and the bad case of each own
check. `make signoff` builds the release 1.1 layout to GDS, runs its own
checks, writes its views again beside the committed ones and checks them,
makes the change of release 1.2 on it (`make eco-layout`), runs the own
checks and views of release 1.2 (`make eco-final-checks`), runs the own
checks of the 8000 grade on that layout (`make grade-checks`: identity
with release 1.2, constraints, timing by path class at both grades, pulse
tests and scan capture at 1.000 ns, views), runs the testbench's own
checks (`make bench-checks`: the seed sweep of 2,448 runs on the RTL and
both final netlists, its bad inputs, the planted faults and the skipped
grade registers), and then runs the whole sign-off of the three
configurations;
`make signoff SIGNOFF_FLAGS=--release` runs them with the release bars.
The DRC draws over the windows of the change are made by
`make eco-drc-draws` and listed by `make eco-drc-windows`.

On a clean clone of the release commit, 69e6ccd, with an empty HOME,
`.ci/run` passed its 15 steps in 26 minutes 58 seconds on 15 cores, beside
the clean release build of R40. On commit 129f30d, which adds the probe of
mutant 3 as a 16th step, it passed 16 steps in 21 minutes 44 seconds, also
beside R40 (function checks of release 1.1 333 s, early sign-off 376 s,
placement 167 s, probe of mutant 3 15 s). Alone, on commit 219844d and
the machine that ran R40, it passed 16 steps in 23 minutes 18 seconds
(function checks 360 s, early sign-off 384 s, placement 184 s), against
14 minutes 2 seconds for 15 steps on d0c019f on an earlier machine. The full
seed sweep of `make signoff` took 9 min 40 s alone on 13 jobs (R27's first
run).

`make views` writes the hand-off views of the routed block (abstract,
timing models, constraints, scan chains, spare cells and manifest) into
views/, and
`make views-check` compares them with the routed layout. Both are
described in [views/README.rst](views/README.rst).

The decap cells' capacitance and leakage, which the kit's Liberty lacks,
are in flow/decap_cells.tsv. It is written by
`scripts/decap_cells.py --out flow/decap_cells.tsv`, which simulates the
kit's transistor netlists in ngspice, and the layout reads the table.

The project needs, on the path or at their usual places:

- the sign-off command `signoff`, which judges every result; only
  SIGNOFF PASS is signed off,
- OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), OpenROAD,
  KLayout and Verilator, and ngspice for the decap table,
- the synthesis, layout, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), which also says which tool runs
  each step.

## Files

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| models/ | the RAM's own simulation model |
| tb/ | top-level testbench and transaction-level reference model (locked), and the pending list of the 8000 grade |
| constraints/ | SDC for the func, shift and capture modes; the 8000 grade's, written from them, in constraints/8000 |
| flow/ | layout settings and Tcl hooks (floorplan, pins, RAMs, grid, scan, spares, decap), and the decap cells' table |
| scripts/ | own checks and the CI steps |
| tools/ | everything that names a tool: make include, synthesis script, hooks |
| signoff/ | sign-off configurations of both releases and of the 8000 grade, locked limits |
| eco/ | release 1.2: the RTL and test patches, the change's script, the list of used spares, its make include |
| grade/ | the 8000 grade: design description, release 1.2 checksums, make includes of its checks and views |
| runs/ | records of the runs that decided something |
| doc/ | specification, interface, integration notes, review table |
| views/ | hand-off views of the routed block and their manifest, release 1.2 in views/eco, the 8000 grade's constraints and manifest in views/8000 |
