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

The routed release 1.4 layout of run R42, 166.4 x 118.8 um: FIFO RAMs along
the north edge under their lanes, queue RAMs along the south edge beside
their egress pins, one slice of two pseudo-channels per lane from west to
east (`make routed-image`; [placed](doc/images/normanby_arb_placed.png) by
`make layout-image`).

## Status

Release 1.4 is a base-layer revision: the test_mode synchronizer of each
pulse gate is in the RTL, and each fast domain has a port enable that
holds igL_ready and egN_valid low from the gate's last edge after
test_mode rises until the power-up reset that must follow every test
mode, so the fabric and the bank sequencer need no rule around test
modes. **Release 1.4 is not released yet. Release 1.3 (commit 69e6ccd)
is the release for hand-off.** The run of record (R43, the layout of R42
rebuilt bit for bit from commit 45da020) wrote the figures of record, and
`signoff run --release` then ended in SIGNOFF PASS for both grades, with
30 checks each (R44, commit d36cb72). A clean clone of d36cb72 rebuilt
the layout bit for bit and passed both sign-offs with --release too. The own views check still misses on the
shift-mode hold of two egress inputs, where the timing models are 13.6 ps
(SS) and 8.6 ps (FF) more pessimistic than the flat layout against 5 ps
allowed, so `make signoff` stops there and release 1.4 is not released.
That row stands in [signoff/pending](signoff/pending). The RTL is frozen
at commit a9dc099. A later RTL change needs a reason from a report, a
review or a failing test, named in its commit.

The figures below are those of R42 and R43 at both grades, one layout.
Run records are in [runs/](runs/README.rst).

| Target | Limit | 7200 | 8000 | Run |
|---|---|---|---|---|
| Setup, func and capture | met at SS, TT, FF | +140.1 ps SS, +236.8 TT, +284.4 FF | +63.1 ps SS, +207.1 TT, +274.4 FF | R42, SS again in R43 |
| Setup, shift | met | +795.8 ps SS | +790.8 ps SS | R42 |
| Hold, every mode | met at FF with 8 ps | +11.2 ps FF | +11.2 ps FF | R42, R43 |
| Worst enable-to-port path | port budget less insertion | igL_ready +274.3, egN_valid +323.1 ps | +269.3, +212.1 ps | R42 |
| Insertion delay, skew | at most 350 ps, 80 ps | 294.9 ps (shift, SS), 42.5 ps | same layout | R42, R43 |
| IR drop | at most 3% per rail | 1.24% VDD | 1.36% VDD | R42 |
| Die, utilization | at most 19,800 um2, 52% | 19,772 um2; 52.7% placed, 53.9% routed | same layout | R42 |
| SLVT share | under 25% | 1.66% (968 of 58,332 routed logic cells) | same layout | R42 |
| Rates, latency | 500 and 1,000 per 1,000 cycles, at most 12 | 500, 1,000, 9 | 500, 1,000, 9 | R43 |
| Power at TT | reported | 91.6 mW | 98.8 mW | R43 |
| Leakage at SS (TT) | reported | 1.77 mW (1.57 mW), of which RAMs 1.55 mW | same layout | R43 |
| Spares, decap | all unused, 60 pF at TT | all unused, 60.00 pF (28,078 cells) | same layout | R43 |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 | | R42, R43 |
| Cells | about 50,000 | 51,469 synthesized, 59,354 placed with taps, trees and spares | same layout | R41, R43 |
| Outline and pins | those of release 1.2 | equal (`make views-pins-check`) | same layout | R41 |
| Hand-off views | equal to the layout's, within 5 ps | shift-mode egress hold 13.6 ps (SS), 8.6 ps (FF) off; rest within 2.6 ps | same views | R42, R43 |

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
| 1.4 | not released | base-layer revision: synchronizer in the RTL, quiet ports, one layout for both grades | SIGNOFF PASS with --release in R44 (d36cb72); views check open |

## Closed and open

Closed for release 1.4: the specification of the port enables, their edge
tables and failure rate, and the power-up reset rule after a test mode,
which replaces the port and pclk rules of release 1.3; review rows RB-1 to
RB-6 in the design review with their tests; the RTL, with the collision
assertion's reset condition (TB-13); the retirement of the metal-only
change's build; the layout from the same scripts with the outline and
pins of release 1.2, repaired at the 8000 grade's constraints; the run of
record of both grades (R43, runs/signoff.csv); the hand-off views of
release 1.4 (views/, views/8000), with the synchronizers' load constraint
in the scan description; the integration notes at release 1.4's figures.

Open:

- The views check's shift-mode egress hold (13.6 ps at SS and 8.6 ps at
  FF against 5 ps), in signoff/pending. At eg4_ready the timing-model
  writer is 13.2 ps tighter than its own timing on paths through a full
  adder cell, and at eg6_ready 8.3 ps come from the port drivers on routed
  against lumped port loads (runs/r43-rebuild-record.rst). The models are
  pessimistic there, but the release run stops on the miss.
- The release itself: `make signoff SIGNOFF_FLAGS=--release` from a clean
  clone stops at the views check (R44), so release 1.4 waits on it.
- Mutants 10 (clk_noc switch never selects scan_clk) and 16 (clk_noc
  pulse count bit 0 inverted) of the release 1.4 draw survive, since they
  act only inside a test mode, which the ports no longer show and the
  power-up reset clears; 106 (long_reset stuck at 1) survives as in
  earlier releases. Planted faults that act only inside the block (a
  transfer on the ungated valid, a second take, leaking gates) are caught
  by the probe of tests/probe, which the sign-off's bench may not hold.
- The routed pulse tests now take about 30 minutes a corner.
- The port enable reads the first synchronizer stage over a path that no
  mode times, since test_mode is a case constant. The routed pulse tests
  show it falling at the same edges as the RTL, but the margin of that
  path is not measured (Block Specification, section 10.6).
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
its bad input (scripts/ci.sh). On a clean clone of commit 81ee21c with an
empty HOME, `.ci/run` passed its 15 steps in 44 minutes 56 seconds on a
machine shared with a release run (R44). Alone, on the same files before
the machine was replaced, it took 17 minutes 9 seconds (function checks
477 s, the grade's bench 284 s, early sign-off 96 s, placement 54 s).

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
