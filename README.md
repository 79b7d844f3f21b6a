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
parameters, and two on-chip clock controllers give the scan shift clock
and the at-speed capture pulses. The block is flat, in ASAP7, with twelve
32x46 two-clock RAMs, and one layout serves two speed grades: 7200
(clk_dfi 1.111 ns, clk_noc 1.000 ns) and 8000 (clk_dfi 1.000 ns, clk_noc
0.995 ns).

The design is described in [doc/spec.rst](doc/spec.rst) (Normanby-ARB
Block Specification), its ports and registers in
[doc/interface.rst](doc/interface.rst) (Normanby-ARB Interface
Specification), its integration in
[doc/integration.rst](doc/integration.rst), and the review findings with
their tests in [doc/design_review.rst](doc/design_review.rst).

![Routed layout of release 1.4](doc/images/normanby_arb_routed.png)

The routed release 1.4 layout of run R46, 166.4 x 118.8 um: FIFO RAMs along
the north edge under their lanes, queue RAMs along the south edge beside
their egress pins, one slice of two pseudo-channels per lane from west to
east (`make routed-image`; [placed](doc/images/normanby_arb_placed.png) by
`make layout-image`).

## Status

Release 1.4 is a base-layer revision: the test_mode synchronizer of each
pulse gate is in the RTL, and each fast domain has a port enable that
holds igL_ready and egN_valid low from the gate's last edge after
test_mode rises until the power-up reset that must follow every test
mode. Its layout was built again in run R45 (commit 8dd0b7d) with three
repairs: a clk_dfi reset alone now keeps the record of what was sent to
the memory (spacing, refresh blocks and due counts), rst_dfi_n is bounded
to one clk_noc period, and the workload run measures the rates with forced
refreshes. The same layout needed a scan stitch rule for the test_mode
synchronizers, which the pulse test found (runs/r45-release-14-repairs.rst).
Run R46 laid out and signed off the RTL of commit 3654092, which times a
refresh with the t_rfcpb registered at its transfer
(runs/r46-release-14-layout.rst); its views are commit b160d85.

**Release 1.4 is not signed off and not released. Release 1.3 (commit
69e6ccd) is the release for hand-off.** With forced refreshes the block
gives 499 transfers per 1,000 cycles on the worst PC port against the
target of 500 at 7200, and 496 and 993 per lane against 500 and 1,000 at
8000, so the sign-off's rate goals miss. These misses stand in
[signoff/pending](signoff/pending), and the sign-offs of R46 end SIGNOFF
OPEN on them alone: 29 checks pass at each grade, the record check
included, and every own check passes, the routed pulse tests at both
grades and the full seed sweep among them. The RTL was frozen at commit
a9dc099; the mends after it (aceb559, 3654092) name their failing tests.

The figures below are those of R46 at both grades, one layout (commit b160d85). Run
records are in [runs/](runs/README.rst).

| Target | Limit | 7200 | 8000 | Run |
|---|---|---|---|---|
| Setup, func and capture | met at SS, TT, FF | +133.6 ps SS, +234.1 TT, +284.4 FF | +64.8 ps SS, +206.1 TT, +271.6 FF | R46 |
| Setup, shift | met | +772.4 ps SS | +767.4 ps SS | R46 |
| Hold, every mode | met at FF with 8 ps | +9.7 ps FF | +9.7 ps FF | R46 |
| Insertion delay, skew | at most 350 ps, 80 ps | 287.2 ps (shift, SS), 40.4 ps | same layout | R46 |
| IR drop | at most 3% per rail | 1.24% VDD, 1.23% VSS | 1.36% VDD, 1.35% VSS | R46 |
| Die, utilization | at most 19,800 um2, 52% | 19,772 um2; 52.3% placed, 53.3% routed | same layout | R46 |
| SLVT share | under 25% | 3.86% (2,227 of 57,683 routed logic cells) | same layout | R46 |
| PC rate with forced refreshes | at least 500 per 1,000 cycles | **499 (miss)** | **496 (miss)** | R46 |
| Lane rate with forced refreshes | at least 1,000 per 1,000 cycles | 1,000 | **993 (miss)** | R46 |
| Latency | at most 12 cycles | 9 | 9 | R46 |
| Power at TT | reported | 92.7 mW | 100.2 mW | R46 |
| Leakage at SS (TT) | reported | 1.84 mW (1.58 mW) | same layout | R46 |
| Spares, decap | all unused, 60 pF at TT | all unused, 60.0 pF (27,942 cells) | same layout | R46 |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | R46 |
| Cells | about 50,000 | 51,298 synthesized, 58,705 placed with taps, trees and spares | same layout | R46 |
| Outline and pins | those of release 1.2 | equal (`make views-pins-check`) | same layout | R46 |
| Hand-off views | equal to the layout's, within 5 ps | within 3.0 ps in every mode and port group | within 3.0 ps | R46 |

Against release 1.2 and 1.3 (runs R11, R16 and R35): setup +127.0 ps at
7200 and +16.0 ps at 8000, hold +12.4 ps, insertion 276.0 ps and skew
31.4 ps, power 91.9 and 99.1 mW, leakage at SS 1.80 mW, SLVT 2.42%,
routed utilization 53.4%, 52,238 synthesized cells, six spares used and
60.0 pF of decap from 28,124 cells.

Commit 69e6ccd builds releases 1.1 to 1.3, which the main line no longer
builds: check it out and run `make signoff SIGNOFF_FLAGS=--release` in an
empty build folder (release 1.1, the metal-only change of release 1.2 on
it, and the 8000 grade of that layout; run R40 rebuilt all three bit for
bit). Their status at their close is kept in
[runs/releases-1.0-1.3.rst](runs/releases-1.0-1.3.rst).

| Release | Commit | Content | Signed off |
|---|---|---|---|
| 1.0 | bc214d2 | first routed layout | R07 to R09 |
| 1.1 | 3a85f31 | spare cell clusters and decap | R12 to R14, again up to R40 |
| 1.2 | 64700df | metal-only change: test enable of the pulse gates synchronized | R17, R18, R20, again up to R40 |
| 1.2.1 | d0c019f | releases 1.1 and 1.2 on the corrected testbench, with a seed sweep | R30 to R34 |
| 1.3 | 69e6ccd | the 8000 grade of the release 1.2 layout | R35, R39, R40 |
| 1.4 | not released | base-layer revision: synchronizer in the RTL, quiet ports, one layout for both grades | first layout SIGNOFF PASS with --release in R44 (d36cb72); the repaired layouts R45 (8dd0b7d) and R46 (b160d85) miss the rate goals with forced refreshes |

## Closed and open

Closed in R45 (commits dab7771 to 8dd0b7d): a clk_dfi reset alone keeps
the spacing timers, the refresh blocks and the due counts, and only a
reset that overlaps rst_noc_n clears them, with its directed test and
the model's checks across such a reset; rst_dfi_n bounded to one clk_noc
period at both grades, and capture's clk_dfi to scan_clk bound equal to
the one in force; the workload run measuring the rates from empty queues
with forced refreshes; each test_mode synchronizer's second stage stitched
behind its first stage, with its check; the views of the new layout, and
the own views check, which now passes at both grades (within 4.1 ps); the
record of both grades renewed; the specification corrections of resets
close together, the waiting-time bound, irq and the rules that were left
to the reader (6292c56).

Closed in R46 (commits 3654092 to b160d85): a refresh is timed with the
t_rfcpb registered at its transfer. One that transferred in the first
cycle of a clk_dfi reset was timed with the default t_rfcpb, because the
register copy takes its defaults on that same edge; the resets run's new
phase, which also catches mutant 102, shows it (a read 149 cycles after
its bank's refresh with t_rfcpb 400). Its layout passes every check of
both sign-offs but the rate goals (SIGNOFF OPEN, not signed off), and
every own check: the routed pulse
tests at SS and FF at both grades (their limit is now two hours) with
their four bad inputs (gate_raw's netlist edit mended, d66da9d), the
grade timing tables, the views checks (within 3.0 ps), and the full seed
sweep, 1,224 of 1,224 runs on the RTL and the final netlist. The scan
shift check's bad case matches its flop whatever the cell's suffix
(191c513).

Open:

- The rates with forced refreshes: 499 per 1,000 cycles on the worst PC
  at 7200, and 496 per PC and 993 per lane at 8000, against 500 and 1,000
  (signoff/pending). A full-rate stream uses 16 banks per PC, a forced
  refresh holds the reads to its bank for t_rfcpb, and neither the port
  nor the lane has the surplus to make up a lost slot (Block
  Specification, section 17.2). No mend that fits the outline was found.
- The release bars (`--release`) and a rebuild from a clean clone were
  not run on R46, since release 1.4 is not released while its rate goals
  miss.
- Mutants 10 and 16 (the clk_noc switch and pulse count, inside a test
  mode) and 107 (long_reset stuck at 1) survive as before. Planted faults
  that act only inside the block are caught by the probe of tests/probe,
  which the sign-off's bench may not hold.
- The port enable reads the first synchronizer stage over a path that no
  mode times, since test_mode is a case constant (Block Specification,
  section 10.6).
- The tester raises scan_en at least 20 ns after test_mode (Interface
  Specification, section 7.3).
- The DRC deck runs on sampled windows, and the kit has no LVS deck and
  typical-only RAM views, so RAM paths and drop are estimates.

## Build and test

The test command, which continuous integration runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at 7200, the 8000 grade's constraint check and its lock, design and
bench checks, the seed sweep at four seeds of each entry and clock pair,
the planted faults that the testbench must catch, the probe of mutant 3,
synthesis, the layout through placement with its checks, equivalence of
the placed netlist with the RTL, the early sign-off of the placed layout,
the floorplan and scan check and the netlist checks, each own check with
its bad input (scripts/ci.sh). The function checks, the grade's and
testbench's checks, and the layout with its checks run as three lines side
by side. On a clean clone of commit 8d53e2c with an empty HOME, `.ci/run`
passed its 15 steps in 21 minutes 1 second, alone on the machine, against
49 minutes 50 seconds one step after another (18218de, beside routed pulse
tests). The function checks take 1,260 s of it and the grade's bench
1,052 s, most of that in compiling the testbench.

`make signoff` builds the layout to GDS, runs the own checks
(`make final-checks`, `make grade-checks`, `make bench-checks`) and then
the whole sign-off of both configurations, signoff/normanby_arb.toml and
signoff/normanby_arb_8000.toml; `make signoff SIGNOFF_FLAGS=--release`
runs them with the release bars.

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
| tb/ | top-level testbench and transaction-level reference model |
| constraints/ | SDC for the func, shift and capture modes; the 8000 grade's, written from them, in constraints/8000 |
| flow/ | layout settings and Tcl hooks (floorplan, pins, RAMs, grid, scan, spares, decap), and the decap cells' table |
| scripts/ | own checks and the CI steps |
| tools/ | everything that names a tool: make include, synthesis script, hooks |
| signoff/ | sign-off configurations of both grades, locked limits, pending list |
| grade/ | the 8000 grade: design description, make includes of its checks and views |
| tests/ | planted faults, bad inputs of the own checks, pulse tests, probes |
| runs/ | records of the runs that decided something |
| doc/ | specification, interface, integration notes, review table |
| views/ | hand-off views of the routed block and their manifest; the 8000 grade's constraints and manifest in views/8000 |
