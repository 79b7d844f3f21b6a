#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_shift.py: shift simulation through every scan chain
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True

import netlist_sim  # noqa: E402

CHAIN_LINE = re.compile(r"^SCAN CHAIN (\d+) length=(\d+) inverted=(\d+) compared=(\d+) "
                        r"mismatches=(\d+) first_mismatch=(-?\d+)\s*$", re.M)


class ChainError(Exception):
    pass


# The half period must be whole ps at the 1 ps time step, so the 7200
# grade's 1111 ps runs as 1110 ps
DFI_PERIOD_PS = 1110


def dfi_half(period_ps):
    """Half the clk_dfi period in ns, as the testbenches write it."""
    if period_ps <= 0 or period_ps % 2:
        raise ChainError(f"the clk_dfi period must be an even number of ps, not {period_ps}")
    return f"{period_ps / 2000:.3f}"


# ----------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------

def read_chains(path):
    """Flop count and inversion parity of each chain, from scan_chains.tsv."""
    if not os.path.isfile(path):
        raise ChainError(f"no chain file {path}")
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not fields[0].isdigit() or not fields[1].isdigit() \
                    or fields[5] not in ("0", "1"):
                raise ChainError(f"{path}:{number}: unparsed line")
            chain, position, instance, cell, _, inverting = fields
            entries = chains.setdefault(int(chain), [])
            if int(position) != len(entries):
                raise ChainError(f"{path}:{number}: chain {chain} position {position} out of order")
            entries.append((instance, cell, inverting == "1"))

    result = {}
    for chain, entries in sorted(chains.items()):
        if entries[-1][1] != "port" or entries[-1][0] != f"scan_out[{chain}]":
            raise ChainError(f"chain {chain} does not end at scan_out[{chain}]")
        flops = [entry for entry in entries[:-1] if entry[1].startswith("SDF")]
        latches = [entry for entry in entries[:-1] if entry[1].startswith("DLL")]
        if len(flops) + len(latches) != len(entries) - 1:
            odd = [entry[1] for entry in entries[:-1] if not entry[1].startswith(("SDF", "DLL"))]
            raise ChainError(f"chain {chain} holds cells of unknown kind: {sorted(set(odd))}")
        if not flops:
            raise ChainError(f"chain {chain} has no flop")
        # Lockup latches pass data in the low clock phase, so they add no shift cycle
        inverted = sum(1 for entry in entries[:-1] if entry[2]) % 2
        result[chain] = (len(flops), inverted, len(latches))
    if sorted(result) != list(range(len(result))):
        raise ChainError(f"chain numbers are not 0 to {len(result) - 1}")
    return result


def scan_width(netlist):
    with open(netlist) as handle:
        text = handle.read()
    match = re.search(r"^\s*output\s+\[(\d+):0\]\s+scan_out\s*;", text, re.M)
    if not match:
        raise ChainError(f"{netlist} has no output scan_out vector")
    return int(match.group(1)) + 1


# ----------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------

TESTBENCH = """\
// ----------------------------------------------------------------------
// scan_shift_tb.sv: generated shift test of the scan chains
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = {chains};
  localparam int SHIFTS = {shifts};
  localparam int LENGTH   [CHAINS] = '{{{lengths}}};
  localparam bit INVERTED [CHAINS] = '{{{inverted}}};

  localparam realtime SCAN_PERIOD = 10.0;
  localparam realtime QUIET_TIME  = 20.0;
  localparam realtime DFI_HALF    = {dfi_half};

  logic clk_dfi = 1'b0;
  logic clk_noc = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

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

  // PLL clocks run, so the switches can change over
  always #(DFI_HALF) clk_dfi = ~clk_dfi;
  always #0.5        clk_noc = ~clk_noc;
  always #5.0        pclk    = ~pclk;

  // Chain data
  // sent[c][k] is the bit at scan_in[c] at shift edge k. After edge k the
  // chain shows bit k - LENGTH + 1 at scan_out, inverted once per flop.
  logic sent [CHAINS][SHIFTS + 1];
  int   compared   [CHAINS];
  int   mismatches [CHAINS];
  int   first      [CHAINS];
  logic [31:0] lfsr [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'hace1_0000 + 32'h0101_0135 * (chain + 1);
      compared[chain] = 0;
      mismatches[chain] = 0;
      first[chain] = -1;
    end

    $display("SCAN CLOCK clk_dfi period %0.3f ns", 2.0 * DFI_HALF);

    // Functional mode sets the switches to the PLL clocks, then shift
    // selects scan_clk on every chain flop
    #(QUIET_TIME);
    test_mode = 1'b1;
    #(QUIET_TIME);
    scan_en = 1'b1;
    #(QUIET_TIME);

    for (int edge_number = 1; edge_number <= SHIFTS; edge_number++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {{lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]}};
        sent[chain][edge_number] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      #(SCAN_PERIOD / 4);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b0;
      #(SCAN_PERIOD / 4);

      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = edge_number - LENGTH[chain] + 1;
        if (index >= 1) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[chain][index] ^ INVERTED[chain])) begin
            mismatches[chain]++;
            if (first[chain] < 0)
              first[chain] = edge_number;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("SCAN CHAIN %0d length=%0d inverted=%0d compared=%0d mismatches=%0d first_mismatch=%0d",
               chain, LENGTH[chain], INVERTED[chain], compared[chain], mismatches[chain], first[chain]);
    $display("SCAN DONE");
    $finish;
  end

endmodule
"""


def write_testbench(path, chains, half):
    longest = max(length for length, _, _ in chains.values())
    text = TESTBENCH.format(
        dfi_half=half,
        chains=len(chains),
        shifts=2 * longest + 16,
        lengths=", ".join(str(chains[chain][0]) for chain in sorted(chains)),
        inverted=", ".join(f"1'b{chains[chain][1]}" for chain in sorted(chains)),
    )
    with open(path, "w") as handle:
        handle.write(text)


# ----------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------

def run(args):
    half = dfi_half(args.dfi_period_ps)
    chains = read_chains(args.chains)
    width = scan_width(args.netlist)
    if width != len(chains):
        raise ChainError(f"{len(chains)} chains in {args.chains}, {width} scan outputs in the netlist")

    os.makedirs(args.work, exist_ok=True)
    files = netlist_sim.prepare(args.netlist, os.path.join(args.work, "src"))
    testbench = os.path.join(args.work, "scan_shift_tb.sv")
    write_testbench(testbench, chains, half)
    log = os.path.join(args.work, "scan_shift.log")
    status = netlist_sim.simulate(files + [testbench], "scan_shift_tb", log)

    with open(log) as handle:
        text = handle.read()
    found = {int(match.group(1)): match for match in CHAIN_LINE.finditer(text)}
    if status != 0 or "SCAN DONE" not in text or sorted(found) != sorted(chains):
        print(f"scan shift: simulation did not complete (exit {status}), see {log}", file=sys.stderr)
        print("\n".join(text.splitlines()[-20:]), file=sys.stderr)
        return 2

    failed = 0
    print(f"scan shift: clk_dfi period {args.dfi_period_ps / 1000:.3f} ns")
    print(f"{'chain':>5} {'flops':>6} {'latches':>7} {'inverted':>8} {'compared':>8} {'mismatches':>10}")
    for chain, (length, inverted, latches) in sorted(chains.items()):
        match = found[chain]
        compared, mismatches = int(match.group(4)), int(match.group(5))
        if int(match.group(2)) != length or compared < length:
            print(f"scan shift: chain {chain} compared {compared} bits for {length} flops", file=sys.stderr)
            return 2
        print(f"{chain:>5} {length:>6} {latches:>7} {inverted:>8} {compared:>8} {mismatches:>10}")
        if mismatches:
            failed += 1
            print(f"scan shift: chain {chain} FAILED, first mismatch after shift edge {match.group(6)}")
    print(f"scan shift: {len(chains) - failed} passed, {failed} failed, log {log}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Shift data through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="scan_chains.tsv of the layout")
    parser.add_argument("--work", required=True)
    parser.add_argument("--dfi-period-ps", type=int, default=DFI_PERIOD_PS)
    args = parser.parse_args()
    try:
        return run(args)
    except (ChainError, netlist_sim.SetupError, OSError) as error:
        print(f"scan shift: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
