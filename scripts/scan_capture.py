#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_capture.py: capture of the synchronizers, and off-chain flops
# ----------------------------------------------------------------------

import argparse
import os
import random
import re
import sys

sys.dont_write_bytecode = True

import netlist_sim  # noqa: E402
from scan_shift import DFI_PERIOD_PS, ChainError, dfi_half, scan_width  # noqa: E402

STAGE_1 = "test_mode_sync_stage1"
STAGE_2 = "test_mode_sync_stage2"

# Flop state (Q, the inverse of QN) of each stage after a capture with
# test_mode high
CAPTURED = {STAGE_1: 1, STAGE_2: 0}
SWITCHED_ROOT = ".u_switch.u_clock_or"
SEED = 12

STAGE_NAME = re.compile(r"^u_clock_controller_(dfi|noc)\.u_test_mode_sync\.sync_stage([12])\$")
SAMPLE_LINE = re.compile(r"^(STATE|EDGES|UNLOAD) (\d+) (\S+)(?: (\S+))?$")

# Flops kept off the scan chains on purpose. The switches' select flops are
# set and cleared by test_mode, and the port enables must never be loaded.
# Unused spare cells stay tied off, which the floorplan check covers.
CONTROLLERS = ("dfi", "noc")
OFF_CHAIN = {
    "clock switch select flops": [f"u_clock_controller_{domain}.u_switch.{flop}" for domain in CONTROLLERS
                                  for flop in ("u_pll_sync", "u_pll_select", "u_scan_sync", "u_scan_select")],
    "port enable flops": [f"u_port_enable_{domain}.{flop}" for domain in CONTROLLERS
                          for flop in ("enable", "overlap_seen", "test_history[0]", "test_history[1]")],
}
SPARE_PREFIX = "spare_"
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ASYNC")
CELL_LINE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9]*)_ASAP7_75t_(?:R|L|SL)\s+(\S+)\s*\(", re.M)


# ----------------------------------------------------------------------
# Chains and flops
# ----------------------------------------------------------------------

class Chain:
    """Flops of one chain in shift order, with the inversions around them."""

    def __init__(self, entries):
        self.members = [entry[0] for entry in entries]
        self.flops = []
        total = sum(entry[3] for entry in entries)
        inverted = 0
        previous = None
        for instance, cell, root, inverting in entries:
            if cell.startswith("SDF"):
                # A flop holds its SI inverted once for each inverting element
                # ahead of it, and reaches scan_out inverted by its own QN and
                # by every element after it. Flops next to each other on one
                # clock form a run that shifts together.
                joined = previous is not None and previous[1].startswith("SDF") and previous[2] == root
                self.flops.append({"instance": instance, "root": root, "inverting": inverting,
                                   "before": inverted, "after": (total - inverted) % 2, "joined": joined})
            inverted = (inverted + inverting) % 2
            previous = (instance, cell, root)

    def __len__(self):
        return len(self.flops)

    def index(self, instance):
        return next((index for index, flop in enumerate(self.flops) if flop["instance"] == instance), None)

    def run(self, index):
        """Indices of the run of flops on one clock that holds index."""
        first = index
        while self.flops[first]["joined"]:
            first -= 1
        last = index
        while last + 1 < len(self.flops) and self.flops[last + 1]["joined"]:
            last += 1
        return list(range(first, last + 1))

    def stimulus(self, states, shifts):
        """scan_in bit at each shift edge 1..shifts that loads the states."""
        bits = [0] * (shifts + 1)
        for index, flop in enumerate(self.flops):
            bits[shifts - index] = states[index] ^ flop["before"]
        return bits[1:]

    def unloaded(self, samples):
        """Flop states from scan_out sampled ahead of each unload edge."""
        states = []
        for index, flop in enumerate(self.flops):
            value = samples[len(self.flops) - 1 - index]
            states.append(int(value) ^ flop["after"] if value in "01" else None)
        return states


def read_chains(path):
    if not os.path.isfile(path):
        raise ChainError(f"no chain file {path}")
    entries = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not fields[0].isdigit() or not fields[1].isdigit() \
                    or fields[5] not in ("0", "1"):
                raise ChainError(f"{path}:{number}: unparsed line")
            chain, position, instance, cell, root, inverting = fields
            items = entries.setdefault(int(chain), [])
            if int(position) != len(items):
                raise ChainError(f"{path}:{number}: chain {chain} position {position} out of order")
            items.append((instance.replace("\\", ""), cell, root, inverting == "1"))

    chains = {}
    for chain, items in sorted(entries.items()):
        if items[-1][1] != "port" or items[-1][0] != f"scan_out[{chain}]":
            raise ChainError(f"chain {chain} does not end at scan_out[{chain}]")
        odd = sorted({item[1] for item in items[:-1] if not item[1].startswith(("SDF", "DLL"))})
        if odd:
            raise ChainError(f"chain {chain} holds cells of unknown kind: {odd}")
        chains[chain] = Chain(items[:-1])
    if sorted(chains) != list(range(len(chains))):
        raise ChainError(f"chain numbers are not 0 to {len(chains) - 1}")
    return chains


def find_stages(chains):
    """{instance: (controller, role)} of the synchronizer stages on the chains."""
    stages = {}
    for chain in chains.values():
        for flop in chain.flops:
            match = STAGE_NAME.match(flop["instance"])
            if match:
                stages[flop["instance"]] = (match.group(1), f"test_mode_sync_stage{match.group(2)}")
    wanted = {(controller, role) for controller in CONTROLLERS for role in CAPTURED}
    if sorted(stages.values()) != sorted(wanted):
        raise ChainError(f"expected both synchronizer stages of each controller on the chains, found:"
                         f" {', '.join(sorted(stages)) or 'none'}")
    return stages


def off_chain(netlist, chains):
    """Failures of the netlist's flops against the chains and OFF_CHAIN."""
    with open(netlist) as handle:
        text = handle.read()
    flops = {name.lstrip("\\"): cell for cell, name in CELL_LINE.findall(text) if cell.startswith(SEQUENTIAL)}
    if not flops:
        raise ChainError(f"{netlist} holds no flop")
    stitched = {member for chain in chains.values() for member in chain.members}
    missing = sorted(stitched - set(flops))
    if missing:
        raise ChainError(f"chain flops not in the netlist: {', '.join(missing[:4])}")

    failed = []
    left = {name for name in flops if name not in stitched}
    print(f"  {'flops kept off the chains':<28} {'expected':>8} {'off':>5} {'on a chain':>10} {'missing':>8}")
    for group, names in OFF_CHAIN.items():
        found = {name: [flop for flop in flops if flop.split("$")[0] == name] for name in names}
        absent = [name for name in names if len(found[name]) != 1]
        chained = [flop for name in names for flop in found[name] if flop in stitched]
        print(f"  {group:<28} {len(names):>8} {len(names) - len(absent) - len(chained):>5}"
              f" {len(chained):>10} {len(absent):>8}")
        failed += [f"{name} not found once in the netlist" for name in absent]
        failed += [f"{flop} is on a chain, expected off the chains" for flop in chained]
        left -= {flop for name in names for flop in found[name]}
    spares = {name for name in left if name.startswith(SPARE_PREFIX)}
    print(f"  {'unused spare cells':<28} {'-':>8} {len(spares):>5}")
    left -= spares
    failed += [f"{name} ({flops[name]}) is off the chains and not expected there" for name in sorted(left)]
    print(f"  {len(stitched)} flops and latches on the chains, {len(flops) - len(stitched)} off them")
    return failed


# ----------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------

TESTBENCH = """\
// ----------------------------------------------------------------------
// scan_capture_tb.sv: generated capture and unload of the scan chains
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scan_capture_tb;

  localparam int CHAINS      = {chains};
  localparam int SHIFTS      = {shifts};
  localparam int LOADS       = {loads};
  localparam int CONTROLLERS = {controllers};

  localparam realtime SCAN_PERIOD = 10.0;
  localparam realtime QUIET_TIME  = 20.0;
  localparam realtime DFI_HALF    = {dfi_half};
  localparam realtime NOC_HALF    = 0.5;
  localparam realtime EDGE_MARGIN = 0.1;

  logic clk_dfi = 1'b0;
  logic clk_noc = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] stimulus [(LOADS + 1) * SHIFTS];
  int      samples;
  bit      counting = 1'b0;
  int      extra_edges [CONTROLLERS];
  realtime dfi_edge = 0.0;
  realtime noc_edge = 0.0;

  normanby_arb dut (
    .clk_dfi      (clk_dfi),
    .clk_noc      (clk_noc),
    .pclk         (pclk),
    .scan_clk     (scan_clk),
    .rst_dfi_n    (1'b1),
    .rst_noc_n    (1'b1),
    .presetn      (1'b1),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .test_trigger (1'b0),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // pclk stays low, so test_mode rises as the pclk rule asks. The pclk
  // domain takes scan_clk in test mode.
  always #(DFI_HALF) clk_dfi = ~clk_dfi;
  always #(NOC_HALF) clk_noc = ~clk_noc;

  always @(clk_dfi) dfi_edge = $realtime;
  always @(clk_noc) noc_edge = $realtime;

  // Switched clock edges at each controller's first stage from scan_en
  // rising to the first unload edge
{edge_counters}

  // scan_en moves clear of every PLL clock edge, so that no edge races it.
  // It rises with both PLL clocks high, so each switch passes exactly one
  // more rising edge before its second falling edge hands over to scan_clk.
  function automatic bit near_edge(realtime last, realtime half);
    return ($realtime - last) < EDGE_MARGIN || (last + half - $realtime) < EDGE_MARGIN;
  endfunction

  task automatic set_scan_en(input logic value);
    while (near_edge(dfi_edge, DFI_HALF) || near_edge(noc_edge, NOC_HALF)
           || (value && !(clk_dfi && clk_noc)))
      #0.01;
    scan_en = value;
  endtask

  // One load, or one unload with the next load, with scan_out sampled ahead
  // of each edge
  task automatic shift(input int load, input bit sample);
    counting = 1'b0;
    if (sample) begin
      for (int controller = 0; controller < CONTROLLERS; controller++)
        $fdisplay(samples, "EDGES %0d %0d %0d", load, controller, extra_edges[controller]);
    end
    for (int edge_number = 0; edge_number < SHIFTS; edge_number++) begin
      scan_in = stimulus[load * SHIFTS + edge_number];
      if (sample)
        $fdisplay(samples, "UNLOAD %0d %b", load, scan_out);
      #(SCAN_PERIOD / 4);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b0;
      #(SCAN_PERIOD / 4);
    end
  endtask

  // Capture in the tester's order with scan_clk stopped low. test_trigger
  // stays low where the tester would pulse it, so only the flops on the
  // ungated switched clocks capture.
  task automatic capture(input int load);
    set_scan_en(1'b0);
    #(QUIET_TIME);

    // Trigger window
    #(QUIET_TIME);

    #(QUIET_TIME);
    // Flops next to the stages, as captured
{snapshot}
    for (int controller = 0; controller < CONTROLLERS; controller++)
      extra_edges[controller] = 0;
    counting = 1'b1;
    set_scan_en(1'b1);
    #(QUIET_TIME);
  endtask

  initial begin
    $display("CAPTURE CLOCK clk_dfi period %0.3f ns", 2.0 * DFI_HALF);
    $readmemb("{stimulus}", stimulus);
    samples = $fopen("{samples}", "w");

    #(QUIET_TIME);
    test_mode = 1'b1;
    #(QUIET_TIME);
    scan_en = 1'b1;
    #(QUIET_TIME);

    shift(0, 1'b0);
    for (int load = 1; load <= LOADS; load++) begin
      capture(load);
      shift(load, 1'b1);
    end

    $fclose(samples);
    $display("CAPTURE DONE");
    $finish;
  end

endmodule
"""


def escaped(instance):
    return f"\\{instance} "


def write_testbench(path, half, chains, shifts, loads, counted, watched, stimulus, samples):
    counters = "\n".join(
        f"  always @(posedge dut.{escaped(instance)}.CLK) if (counting && scan_en) extra_edges[{number}]++;"
        for number, instance in enumerate(counted))
    snapshot = "\n".join(
        f'    $fdisplay(samples, "STATE %0d {instance} %b", load, dut.{escaped(instance)}.QN);'
        for instance in watched)
    with open(path, "w") as handle:
        handle.write(TESTBENCH.format(chains=len(chains), shifts=shifts, loads=loads, controllers=len(counted),
                                      dfi_half=half, edge_counters=counters, snapshot=snapshot,
                                      stimulus=stimulus, samples=samples))


def write_stimulus(path, chains, loads, shifts):
    """scan_in words of each load, then of a last unload, scan_in[0] last."""
    rows = []
    for load in loads + [None]:
        columns = {number: chain.stimulus(load[number] if load else [0] * len(chain), shifts)
                   for number, chain in chains.items()}
        rows += ["".join(str(columns[number][row]) for number in sorted(chains, reverse=True))
                 for row in range(shifts)]
    with open(path, "w") as handle:
        handle.write("\n".join(rows) + "\n")


def read_samples(path, loads, controllers, shifts, width):
    """Per capture: flop states (QN inverted), extra edges and unload rows."""
    found = [{"state": {}, "edges": {}, "unload": []} for _ in range(loads)]
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = SAMPLE_LINE.match(line.strip())
            if not match or not 1 <= int(match.group(2)) <= loads:
                raise ChainError(f"{path}:{number}: unparsed sample")
            kind, load, first, second = match.group(1), int(match.group(2)) - 1, match.group(3), match.group(4)
            if kind == "STATE":
                found[load]["state"][first] = 1 - int(second) if second in ("0", "1") else None
            elif kind == "EDGES":
                found[load]["edges"][int(first)] = int(second)
            elif len(first) == width:
                found[load]["unload"].append(first)
            else:
                raise ChainError(f"{path}:{number}: {len(first)} scan outputs, {width} expected")
    for load, block in enumerate(found, 1):
        if len(block["unload"]) != shifts or len(block["edges"]) != controllers:
            raise ChainError(f"{path}: capture {load} has {len(block['unload'])} unload samples of {shifts}"
                             f" and {len(block['edges'])} edge counts of {controllers}")
    return found


# ----------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------

def run(args):
    half = dfi_half(args.dfi_period_ps)
    chains = read_chains(args.chains)
    stages = find_stages(chains)
    width = scan_width(args.netlist)
    if width != len(chains):
        raise ChainError(f"{len(chains)} chains in {args.chains}, {width} scan outputs in the netlist")
    shifts = max(len(chain) for chain in chains.values())

    where = {}
    for instance in stages:
        for number, chain in chains.items():
            if chain.index(instance) is not None:
                where[instance] = (number, chain.index(instance))
    missing = sorted(instance for instance in stages if instance not in where)
    if missing:
        raise ChainError(f"not on a chain of {args.chains}: {', '.join(missing)}")

    # Each controller's stages sit in a run of flops on its ungated switched
    # clock, which the test watches as a whole
    runs = {}
    for instance, (controller, _) in stages.items():
        number, index = where[instance]
        runs.setdefault(controller, set()).add((number, tuple(chains[number].run(index))))
    if any(len(found) != 1 for found in runs.values()):
        raise ChainError(f"a controller's stages lie on more than one run of flops: {runs}")
    runs = {controller: found.pop() for controller, found in sorted(runs.items())}
    controllers = sorted(runs)
    counted = [min((instance for instance, (owner, _) in stages.items() if owner == controller),
                   key=lambda name: where[name][1]) for controller in controllers]
    watched = [chains[number].flops[index]["instance"] for number, indices in runs.values() for index in indices]

    # The first load keeps the load constraint (test_mode_synced = 1), as a
    # tester load does. The second loads every stage against its captured
    # value, so each stage must change in the capture to pass. That opens
    # the gates for up to two PLL edges, so its unload compares the runs
    # alone.
    generator = random.Random(SEED)
    loads = []
    for constrained in (True, False):
        states = {number: [generator.randint(0, 1) for _ in range(len(chain))] for number, chain in chains.items()}
        for instance, (_, role) in stages.items():
            number, index = where[instance]
            states[number][index] = CAPTURED[role] if constrained else 1 - CAPTURED[role]
        loads.append(states)

    os.makedirs(args.work, exist_ok=True)
    files = netlist_sim.prepare(args.netlist, os.path.join(args.work, "src"))
    stimulus = os.path.abspath(os.path.join(args.work, "stimulus.mem"))
    samples = os.path.abspath(os.path.join(args.work, "samples.txt"))
    write_stimulus(stimulus, chains, loads, shifts)
    if os.path.exists(samples):
        os.remove(samples)
    testbench = os.path.join(args.work, "scan_capture_tb.sv")
    write_testbench(testbench, half, chains, shifts, len(loads), counted, watched, stimulus, samples)
    log = os.path.join(args.work, "scan_capture.log")
    status = netlist_sim.simulate(files + [testbench], "scan_capture_tb", log)

    with open(log) as handle:
        text = handle.read()
    if status != 0 or "CAPTURE DONE" not in text or not os.path.isfile(samples):
        print(f"scan capture: simulation did not complete (exit {status}), see {log}", file=sys.stderr)
        print("\n".join(text.splitlines()[-20:]), file=sys.stderr)
        return 2
    captures = read_samples(samples, len(loads), len(controllers), shifts, len(chains))

    print(f"scan capture: clk_dfi period {args.dfi_period_ps / 1000:.3f} ns")
    failed = off_chain(args.netlist, chains)
    for capture, (load, found) in enumerate(zip(loads, captures), 1):
        unloaded = {number: chain.unloaded([row[len(chains) - 1 - number] for row in found["unload"]])
                    for number, chain in chains.items()}
        print(f"capture {capture}: stages loaded {'with' if capture == 1 else 'against'} the load constraint")
        print(f"  {'instance':<60} {'chain':>5} {'flop':>5} {'loaded':>6} {'captured':>8} {'expected':>8}")
        for instance, (controller, role) in sorted(stages.items(), key=lambda item: where[item[0]]):
            number, index = where[instance]
            state = found["state"].get(instance)
            print(f"  {instance:<60} {number:>5} {index:>5} {load[number][index]:>6}"
                  f" {'X' if state is None else state:>8} {CAPTURED[role]:>8}")
            if state != CAPTURED[role]:
                failed.append(f"{instance} captured {'X' if state is None else state} in capture {capture},"
                              f" {CAPTURED[role]} expected")

        # The switch holds the PLL clock for two falling edges after scan_en
        # rises, so each run shifts once more before the unload, or twice
        # where scan_en rises in a low phase. Where the run itself feeds the
        # shifted bits, the unload is known: the stages as they should
        # capture, their neighbours as they did.
        print(f"  {'controller':<10} {'extra edges':>11} {'compared':>8} {'mismatches':>10}")
        for edge_index, controller in enumerate(controllers):
            number, indices = runs[controller]
            chain = chains[number]
            extra = found["edges"][edge_index]
            expected = {}
            for index in indices:
                name = chain.flops[index]["instance"]
                expected[index] = CAPTURED[stages[name][1]] if name in stages else found["state"].get(name)
            compared = 0
            wrong = []
            for index in indices[extra:]:
                value = expected[index - extra]
                for source in range(index - extra, index):
                    value = None if value is None else value ^ chain.flops[source]["inverting"]
                compared += 1
                if value is None or unloaded[number][index] != value:
                    wrong.append(f"place of {chain.flops[index]['instance']} unloaded {unloaded[number][index]},"
                                 f" {value} expected from {chain.flops[index - extra]['instance']}"
                                 f" after {extra} more edge{'s' if extra != 1 else ''}")
            print(f"  {controller:<10} {extra:>11} {compared:>8} {len(wrong):>10}")
            if extra != 1:
                failed.append(f"{controller} switch gave {extra} clock edges after scan_en rose in capture {capture},"
                              " one expected")
            failed += [f"{item} in capture {capture}" for item in wrong]

        # With the load constraint kept, the gated trees and scan_clk give
        # no edge in the capture, so every flop off the switched clocks
        # unloads as loaded
        if capture == 1:
            compared = 0
            changed = []
            for number, chain in chains.items():
                for index, flop in enumerate(chain.flops):
                    if flop["root"].endswith(SWITCHED_ROOT):
                        continue
                    compared += 1
                    if unloaded[number][index] != load[number][index]:
                        changed.append(f"{flop['instance']} (chain {number})")
            print(f"  {compared - len(changed)} of {compared} flops off the switched clocks unloaded as loaded")
            if changed:
                failed.append(f"{len(changed)} flops off the switched clocks changed in capture 1:"
                              f" {', '.join(changed[:4])}")

    for item in failed:
        print(f"scan capture: FAILED: {item}")
    print(f"scan capture: {'FAILED' if failed else 'passed'}, log {log}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Capture and unload the test_mode synchronizer flops, and"
                                                 " check which flops are off the chains.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="scan_chains.tsv of the layout")
    parser.add_argument("--work", required=True)
    parser.add_argument("--dfi-period-ps", type=int, default=DFI_PERIOD_PS)
    args = parser.parse_args()
    try:
        return run(args)
    except (ChainError, netlist_sim.SetupError, OSError) as error:
        print(f"scan capture: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
