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

Release 1.4 holds the test_mode synchronizer of each pulse gate in the
RTL, and each fast domain has a port enable that holds igL_ready and
egN_valid low from the gate's last edge after test_mode rises until the
power-up reset that must follow every test mode. A clk_dfi reset alone
keeps the record of what was sent to the memory (spacing timers, refresh
blocks and due counts); only a reset that overlaps rst_noc_n clears it,
and a refresh is timed with the t_rfcpb registered at its transfer. One
layout serves both grades. The current layout is that of run R46, built
from the RTL of commit 3654092, with its views at commit b160d85
([runs/r46-release-14-layout.rst](runs/r46-release-14-layout.rst)).

**Release 1.4 is not signed off and not released. Release 1.3 (commit
69e6ccd) is the release for hand-off.** The sign-offs of both grades end
SIGNOFF OPEN on the rate goals with forced refreshes alone, which stand in
[signoff/pending](signoff/pending): 29 checks pass at each grade. Every
own check passes on the R46 layout: the floorplan, scan and netlist
checks, the routed pulse tests at SS and FF at both grades with their bad
inputs, the grade timing tables, the views checks and the full seed sweep
(1,224 of 1,224 runs on the RTL and the final netlist). The RTL is frozen;
each change after the freeze names its failing test in its commit.

The figures below are those of R46 at both grades, one layout (commit
b160d85), except where a cell names another run. Run records are in
[runs/](runs/README.rst).

| Target | Limit | 7200 | 8000 | Run |
|---|---|---|---|---|
| Setup, func and capture | met at SS, TT, FF | +133.6 ps SS, +234.1 TT, +284.4 FF | +64.8 ps SS, +206.1 TT, +271.6 FF | R46 |
| Setup, shift | met | +772.4 ps SS | +767.4 ps SS | R46 |
| Hold, every mode | met at FF with 8 ps | +9.7 ps FF | +9.7 ps FF | R46 |
| Insertion delay, skew | at most 350 ps, 80 ps | 287.2 ps (shift, SS), 40.4 ps | same layout | R46 |
| IR drop | at most 3% per rail | 1.24% VDD, 1.23% VSS | 1.36% VDD, 1.35% VSS | R46 |
| Die, utilization | at most 19,800 um2, 52% | 19,772 um2; 52.3% placed, 53.3% routed | same layout | R46 |
| SLVT share | under 25% | 3.86% (2,227 of 57,683 routed logic cells) | same layout | R46 |
| PC rate with forced refreshes | at least 500 per 1,000 cycles | **499, miss (495 to 499 over 12 seeds in R45)** | **496, miss (496 to 499 over 6 seeds in R45)** | R46, R45 |
| Lane rate with forced refreshes | at least 1,000 per 1,000 cycles | **1,000, miss (993 to 1,000 over 12 seeds in R45)** | **993, miss (993 to 1,000 over 6 seeds in R45)** | R46, R45 |
| Latency | at most 12 cycles | 9 | 9 | R46 |
| Power at TT | reported | 92.7 mW | 100.2 mW | R46 |
| Leakage at SS (TT) | reported | 1.84 mW (1.58 mW) | same layout | R46 |
| Spares, decap | all unused, 60 pF at TT | all unused, 60.0 pF (27,942 cells) | same layout | R46 |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | R46 |
| Cells | about 50,000 | 51,298 synthesized, 58,705 placed with taps, trees and spares | same layout | R46 |
| Outline and pins | those of release 1.2 | equal (`make views-pins-check`) | same layout | R46 |
| Hand-off views | equal to the layout's, within 5 ps | within 3.0 ps in every mode and port group | within 3.0 ps | R46 |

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
| 1.4 | not released | base-layer revision: synchronizer in the RTL, quiet ports, one layout for both grades | not signed off: the layout of R46 (b160d85) misses the rate goals with forced refreshes |

## Open

- The rates with forced refreshes miss both targets at both grades: 495
  to 499 per 1,000 cycles on the worst PC and 993 to 1,000 on the worst
  lane over the seeds of R45, against 500 and 1,000. The sign-off's own
  runs give 499 and 1,000 at 7200 and 496 and 993 at 8000, and
  signoff/pending lists the three of these that miss. A full-rate stream
  uses 16 banks per PC, a forced refresh holds the reads to its bank for
  t_rfcpb, and neither the port nor the lane has the surplus to make up a
  lost slot (Block Specification, section 17.2). No mend within the
  outline is known.
- The bound of one request among a stream (Block Specification, section
  6.5) is derived from the rules of sections 6.1 and 6.4. The starvation
  run judges it behind a read batch captured at t_sid 40 and with an
  earlier request still buffered, where the worst waits are 40% and 68%
  of it (run R47), so the cases do not show how tight it is. They run at
  QUEUE_DEPTH 16 only.
- The release bars (`--release`) and a rebuild from a clean clone were
  not run on R46, since release 1.4 is not released while its rate goals
  miss.
- Mutants 10 and 16 (the clk_noc switch and pulse count, inside a test
  mode) and 107 (long_reset stuck at 1) survive. Planted faults that act
  only inside the block are caught by the probe of tests/probe, which the
  sign-off's bench may not hold.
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
by side. On a clean clone of commit e8d8e96 with an empty HOME, `.ci/run`
passed its 15 steps in 17 minutes 54 seconds, alone on the machine. The
function checks take 1,075 s of it and the grade's bench 875 s, most of
that in compiling the testbench.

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
