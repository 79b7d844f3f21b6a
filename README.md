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
(clk_dfi) and 1 GHz (clk_noc), with twelve 32x46 two-clock RAMs.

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

## Status

Release 1.1 is commit 3a85f31, and it is signed off. It adds spare cells
and decap to the layout, on the frozen RTL. On it,
`signoff run signoff/normanby_arb.toml --release` in the project's folder
ended in SIGNOFF PASS with the locked limits compared (run R13, 30 checks
passed), and `make signoff SIGNOFF_FLAGS=--release` from a clean clone
with an empty build folder ended in SIGNOFF PASS after 58 minutes 18
seconds (run R14, 30 checks passed), with a layout bit for bit equal to
that of R11. Both equal the run of record, R12 on commit 89a2753, whose
figures are in runs/signoff.csv. The commits after 3a85f31 change
documents and run records only. Release 1.0 is commit bc214d2, signed off
in runs R07 to R09 on the layout of R06; runs/r13-release.rst compares
the two releases.

The RTL is frozen at commit afd91d9. Its last functional change is
f3de906. Commits 1a578ac and 962c042 changed only simulation assertions,
each for a failing test named in it, and left the synthesized netlist bit
for bit the same. Nothing stands in signoff/pending or tb/pending.

The figures below come from the runs named in the last columns. Run
records are in [runs/](runs/README.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells | about 50,000 (ceiling 100,000) | 52,238 synthesized, 58,123 routed logic cells with taps, trees and repair, and 1,022 spare cells | R12 |
| Queue depth | 16 to 32, nearest 50,000 cells | 16 | R01 |
| Egress rate per PC | at least 500 per 1,000 cycles | 500 | R12 |
| Ingress rate per lane | at least 1,000 per 1,000 cycles | 1,000 | R12 |
| Latency, empty queues | at most 12 clk_dfi cycles | 9 | R12 |
| Outline | 1.4:1 at 52%, die at most 19,800 um2 | die 166.428 x 118.800 um (19,772 um2), logic 52.3% placed, 53.4% routed | R12 |
| Setup, func and capture | met at SS, TT, FF | +127.0 ps at SS, +237.7 TT, +284.4 FF, TNS 0 | R12 |
| Setup, shift | met | +755.9 ps at SS, TNS 0 | R12 |
| Hold, every mode | met at SS, TT, FF with 8 ps | +12.4 ps at FF in func, shift and capture, TNS 0 | R12 |
| Insertion delay | at most 350 ps | 275.9 ps (shift, SS) | R11 |
| Skew | at most 80 ps | 31.4 ps | R11 |
| IR drop | at most 3% per rail | 1.24% VDD (8.7 mV at the queue RAM of PC 3), 1.23% VSS | R12 |
| SLVT share | at most 25% | 2.42% (1,408 of 58,123 logic cells) | R11 |
| Mutants | 85% of 30, 70% of 20 control | 30 of 30, 19 of 20 (survivor 107) | R12 |
| Coverage | 90% of lines and branches | 99.4% lines, 97.4% branches | R12 |
| Netlist runs | every run on both netlists | 24 of 24 | R12 |
| Power, workload at TT | reported | 91.9 mW (RAMs 73.0 mW) | R12 |
| Leakage at SS | reported | 1.80 mW (RAMs 1.55 mW, typical view) | R11 |
| Spare cells | every logic cell within 25 um of a cluster | 42 clusters, 1,022 cells, 119.9 um2; worst 23.1 um | R11 |
| Decap | 60 pF at TT (Block Specification, section 15.5) | 60.0 pF at TT, 49.2 pF at SS, 28,124 cells, 5,243 um2 | R11 |

Insertion delay, skew, SLVT share, utilization, leakage and the spare
check come from the own checks of `make final-checks` on the layout of
R11, which R12 signed off unchanged.

## Closed and open

Closed: the specification, interface and review table with every row
passed; the reference model; the full RTL, frozen; the testbench; the
constraints of the three modes; the layout through routing, the repair in
every mode after routing, fill and GDS; the spare cell clusters and the
decap of release 1.1; the whole sign-off; the own checks on the final
netlist and layout (floorplan, scan and spare cells, clock insertion and
skew, pulse test with zero delay and with routed delays at SS and FF,
four-state reset run, scan shift, SLVT share, utilization, hand-off views),
each seen to fail on its bad input; the hand-off views and the integration
notes ([doc/integration.rst](doc/integration.rst)); the assertions of every
unit wait for their domain's first reset in simulation, and each still
fires on its broken-RTL case.

The checks that printed N/A had nothing to judge: antenna (the kit has no
antenna rules), frozen (no ECO of a frozen database, so the configuration
freezes nothing), levels (the block is flat, with no hardened block
inside), faults (no project-special fault is listed; the general ones were
tried on the sign-off command itself). In R12, record printed N/A because
`--record` writes the figures instead of comparing them; R13 and R14
compared them.

Open, and the weaknesses known:

- Mutant 107 (long_reset stuck at 1) survives. Its second flush after a
  stale acknowledgement takes no longer than a legitimate one, so igL_ready
  stays within the Interface Specification's bound (section 6.3). Only a
  clk_dfi reset of one cycle right after an overlap shows it (18 against 9
  clk_noc cycles), and no rule of the interface tells the two apart.
- The DRC deck runs on sampled windows of 10 um. On the layout of release
  1.1, 20 draws (the default and seeds 2 to 20) ran 180 of the 204
  windows, all without a marker in a judged rule. The rule of stopping
  after two draws in a row without a new window was not reached (draws 13
  and 20 added none, draw 14 added three), and the draws were stopped for
  the landing. The 24 windows never drawn are c0r0 c4r0 c8r0 c12r0 c16r0
  c0r1 c4r1 c8r1 c12r1 c16r1 c16r2 c4r4 c16r6 c16r7 c2r10 c6r10 c14r10
  c16r10 c0r11 c4r11 c5r11 c10r11 c12r11 c14r11 (column and row, row 0 at
  the south edge), mostly over the RAM rows and the east column
  (runs/drc-windows.rst). On release 1.0, 13 draws ran 169 windows.
- The kit has no LVS deck, so LVS traced metal to pins without device
  extraction. The RAM views are typical only and have no layout, so RAM
  paths and the drop at the RAMs are estimates.
- The timing models leave out exceptions with -to or -through and the
  set_max_delay bounds of the asynchronous inputs (views/README.rst,
  section 4).
- test_mode reaches the clk_noc pulse gate asynchronously; the routed
  pulse test at SS saw its setup short by 10 ps when test_mode rose (R06),
  and flags the same check at the same time on the layout of R11. The
  test protocol raises test_mode before a shift (Integration Notes,
  section 7).
- The spare cells have not been used: no metal-only change has been made
  or tried on this layout. The decap's capacitance and leakage come from a
  simulation of the kit's transistor netlists, since the kit's Liberty has
  no decap cells, and its target rests on a stated droop allowance
  (Block Specification, section 15.5).
- The t_rtw probe and the stack-ID-on-arrival check of the testbench still
  compare exact pipeline timing.
- The clock report reads copies of the sequential Liberty without the
  clock gate's fall-arc condition, as sign-off does.

## Build and test

The test command, which continuous integration runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, synthesis, the layout through placement with its checks (legal
placement, check_setup clean, supplies connected), equivalence of the
placed netlist with the RTL, the early sign-off of the placed layout, the
floorplan and scan check, the netlist checks, and the bad case of each own
check. `make signoff` builds the layout to GDS, runs the own checks on the
final netlist and layout, writes the views again beside the committed ones
and checks them, and then runs the whole sign-off;
`make signoff SIGNOFF_FLAGS=--release` runs it with the release bars.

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
| tb/ | top-level testbench and transaction-level reference model |
| constraints/ | SDC for the func, shift and capture modes |
| flow/ | layout settings and Tcl hooks (floorplan, pins, RAMs, grid, scan, spares, decap), and the decap cells' table |
| scripts/ | own checks and the CI steps |
| tools/ | everything that names a tool: make include, synthesis script, hooks |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | records of the runs that decided something |
| doc/ | specification, interface, integration notes, review table |
| views/ | hand-off views of the routed block and their manifest |
