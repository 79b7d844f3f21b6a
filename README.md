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

The routed layout of run R05, 166.4 x 118.8 um: FIFO RAMs along the north
edge under their lanes, queue RAMs along the south edge beside their
egress pins, one slice of two pseudo-channels per lane from west to east.
The picture is made by `make routed-image` (flow/scripts/image.tcl) from
the final DEF, and [the placed layout](doc/images/normanby_arb_placed.png)
by `make layout-image` from the placed DEF of run R02.

## Status

The whole sign-off passes: `signoff run signoff/normanby_arb.toml` ended
in SIGNOFF PASS (28 checks passed, none failed) on commit e89d675, in run
R05. The RTL is frozen at commit afd91d9; its last RTL change is f3de906.
Later RTL changes need a reason from a report, a review or a failing test,
named in the commit. Nothing stands in signoff/pending.

The figures below come from the runs named in the last columns. Run
records are in [runs/](runs/README.rst), with the figures of record in
runs/signoff.csv.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Cells | about 50,000 (ceiling 100,000) | 52,238 synthesized, 57,496 routed with taps, trees and repair | R05 | e89d675 |
| Queue depth | 16 to 32, nearest 50,000 cells | 16 | R01 | f3de906 |
| Egress rate per PC | at least 500 per 1,000 cycles | 500 | R05 | e89d675 |
| Ingress rate per lane | at least 1,000 per 1,000 cycles | 1,000 | R05 | e89d675 |
| Latency, empty queues | at most 12 clk_dfi cycles | 9 | R05 | e89d675 |
| Outline | 1.4:1 at 52% | die 166.428 x 118.800 um (19,772 um2), 52.3% placed, 53.2% routed | R05 | e89d675 |
| Setup, func and capture | met at SS, TT, FF | +102.5 ps at SS, TNS 0 | R05 | e89d675 |
| Setup, shift | met | +758.4 ps at SS, TNS 0 | R05 | e89d675 |
| Hold, every mode | met at SS, TT, FF with 8 ps | +2.3 ps (capture, FF), TNS 0 | R05 | e89d675 |
| Insertion delay | at most 350 ps | 292.0 ps (shift, SS) | R05 | e89d675 |
| Skew | at most 80 ps | 35.0 ps | R05 | e89d675 |
| IR drop | at most 3% per rail | 2.83% VDD, 2.62% VSS | R05 | e89d675 |
| SLVT share | at most 25% | 1.2% (712 of 57,496 routed cells) | R05 | e89d675 |
| Mutants | 85% of 30, 70% of 20 control | 30 of 30, 19 of 20 | R05 | e89d675 |
| Coverage | 90% of lines and branches | 99.4%, 98.9% | R05 | e89d675 |
| Netlist runs | every run on both netlists | 24 of 24 | R05 | e89d675 |
| Power, workload at TT | reported | 91.5 mW (RAMs 73.0 mW) | R05 | e89d675 |

## Closed and open

Closed: the specification, interface and review table with every row
passed; the reference model; the full RTL, frozen; the testbench with
twelve runs; the constraints of the three modes; the layout through
routing, fill and GDS with scan chains and the project's clock trees; the
whole sign-off; the project's own checks on the final netlist and layout
(floorplan and scan, clock insertion and skew, pulse test, four-state reset
run, scan shift, SLVT share, utilization), each seen to fail on its bad
input.

Open, and the weaknesses known:

- Hold at FF is thin at the input ports in the test modes: +2.3 ps in
  capture from apb_wdata[11], where the register file runs on scan_clk and
  the layout repairs no hold, and +4.5 ps in shift from ig0_valid.
- IR drop on VDD is 2.83% against 3%, with the RAM power taken from its
  Liberty view and 1.0 mW a RAM.
- The DRC deck ran on 41 of the die's 204 windows in R05, and on two
  further draws of 41 (--seed 2 and 3, on the layout of R04) without a
  marker in a judged rule;
  the other windows were not run. The kit has no LVS deck, so LVS traced
  metal to pins without device extraction.
- Mutant 107 (long_reset stuck at 1) survives. It only delays igL_ready
  while a flush runs, which the interface leaves open.
- Assertions in the FIFO pointer logic fire from a random start state
  before reset reaches the flops. Sign-off's RTL runs start from zero and
  its netlist runs carry no assertions, so no check is affected.
- The testbench's stack ID check depends on exact pipeline timing, and
  fails, by design, if a register is added.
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
final netlist and layout, and then the whole sign-off.

`make views` writes the hand-off views of the routed block (abstract,
timing models, constraints, scan chains and manifest) into views/, and
`make views-check` compares them with the routed layout. Both are
described in [views/README.rst](views/README.rst).

The project needs, on the path or at their usual places:

- the sign-off command `signoff`, which judges every result; only
  SIGNOFF PASS is signed off,
- OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), OpenROAD,
  KLayout and Verilator,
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
| flow/ | layout settings and Tcl hooks (floorplan, pins, RAMs, grid, scan) |
| scripts/ | own checks and the CI steps |
| tools/ | everything that names a tool: make include, synthesis script, hooks |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | records of the runs that decided something |
| doc/ | specification, interface, review table |
| views/ | hand-off views of the routed block and their manifest |
