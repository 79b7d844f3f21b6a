#!/usr/bin/env python3
# ----------------------------------------------------------------------
# xprop_test.py: four-state power-up simulation of the control outputs
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True

import netlist_sim  # noqa: E402

LANES = 4
CHANNELS = 8

CONTROL_OUTPUTS = (
    [f"ig{lane}_ready" for lane in range(LANES)]
    + [f"eg{channel}_valid" for channel in range(CHANNELS)]
    + [f"eg{channel}_refresh" for channel in range(CHANNELS)]
    + ["apb_ready", "apb_slverr", "irq"]
    + [f"scan_out[{bit}]" for bit in range(8)]
)

# The port enables are plain flops without reset, kept off the scan chains.
# They must be known once the overlapping power-up reset has passed.
ENABLE_FLOPS = [f"u_port_enable_{domain}.{flop}" for domain in ("dfi", "noc")
                for flop in ("enable", "overlap_seen", "test_history[0]", "test_history[1]")]

RESULT_LINE = re.compile(r"^XPROP (OUTPUT|FLOP) (\S+) unknown_samples=(\d+) first_unknown=(-?[\d.]+) final=(\S+)\s*$",
                         re.M)


class FlopError(Exception):
    pass


# ----------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------

HEADER = """\
// ----------------------------------------------------------------------
// xprop_tb.sv: generated four-state power-up test of normanby_arb
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module xprop_tb;

  // Power-up timing
  // All three resets are held low together from time zero with the clocks
  // running, well past 16 clk_dfi and 4 pclk cycles. The outputs and the
  // port enable flops are sampled from the time that every port has
  // reopened, which is 20 clk_noc cycles for igL_ready and 12 pclk cycles
  // for the register copy.
  localparam realtime RESET_TIME  = 200.0;
  localparam realtime SETTLE_TIME = 300.0;
  localparam realtime SAMPLE_TIME = 400.0;
  localparam realtime DFI_PERIOD  = 1.11;
  localparam int      OUTPUTS     = {outputs};

  logic clk_dfi = 1'b0;
  logic clk_noc = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;

  always #(DFI_PERIOD / 2) clk_dfi = ~clk_dfi;
  always #0.5   clk_noc = ~clk_noc;
  always #5.0   pclk    = ~pclk;

"""

FOOTER = """
  // Sampling
  logic [OUTPUTS-1:0] observed;
  string              names [OUTPUTS] = '{{{names}}};
  string              kinds [OUTPUTS] = '{{{kinds}}};
  int                 unknown [OUTPUTS];
  realtime            first [OUTPUTS];

  assign observed = {{{signals}}};

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown[index] = 0;
      first[index] = -1.0;
    end
    #(RESET_TIME);
    rst_n = 1'b1;
    #(SETTLE_TIME);
    repeat ($rtoi(SAMPLE_TIME / DFI_PERIOD)) begin
      @(negedge clk_dfi);
      for (int index = 0; index < OUTPUTS; index++)
        if ($isunknown(observed[OUTPUTS - 1 - index])) begin
          if (unknown[index] == 0)
            first[index] = $realtime;
          unknown[index]++;
        end
    end
    for (int index = 0; index < OUTPUTS; index++)
      $display("XPROP %s %s unknown_samples=%0d first_unknown=%0.3f final=%b",
               kinds[index], names[index], unknown[index], first[index], observed[OUTPUTS - 1 - index]);
    $display("XPROP DONE");
    $finish;
  end

endmodule
"""


def enable_states(netlist):
    """State of each port enable flop, the inverse of its QN, by its RTL name."""
    with open(netlist) as handle:
        text = handle.read()
    states = {}
    for name in ENABLE_FLOPS:
        found = re.findall(rf"^\s*(\w+)\s+(\\{re.escape(name)}\$\S*)\s+\(", text, re.M)
        if len(found) != 1:
            raise FlopError(f"expected one flop named {name} in {netlist}, found {len(found)}")
        cell, instance = found[0]
        if not cell.startswith(("DFF", "SDF")):
            raise FlopError(f"{instance} is a {cell}, not a flop")
        states[name] = f"~dut.{instance} .QN"
    return states


def write_testbench(path, states):
    observed = CONTROL_OUTPUTS + ENABLE_FLOPS
    lines = [HEADER.format(outputs=len(observed))]
    lines.append("  // Outputs")
    for lane in range(LANES):
        lines.append(f"  wire        ig{lane}_ready;")
    for channel in range(CHANNELS):
        lines.append(f"  wire        eg{channel}_valid;")
        lines.append(f"  wire        eg{channel}_refresh;")
        lines.append(f"  wire [45:0] eg{channel}_desc;")
    lines += ["  wire [31:0] apb_rdata;", "  wire        apb_ready;", "  wire        apb_slverr;",
              "  wire        irq;", "  wire [7:0]  scan_out;", ""]

    lines.append("  // Idle inputs, functional mode")
    lines.append("  normanby_arb dut (")
    ports = ["    .clk_dfi      (clk_dfi)", "    .clk_noc      (clk_noc)", "    .pclk         (pclk)",
             "    .scan_clk     (1'b0)", "    .rst_dfi_n    (rst_n)", "    .rst_noc_n    (rst_n)",
             "    .presetn      (rst_n)"]
    for lane in range(LANES):
        ports += [f"    .ig{lane}_valid    (1'b0)", f"    .ig{lane}_ready    (ig{lane}_ready)",
                  f"    .ig{lane}_desc     (46'd0)"]
    for channel in range(CHANNELS):
        ports += [f"    .eg{channel}_valid    (eg{channel}_valid)", f"    .eg{channel}_ready    (1'b1)",
                  f"    .eg{channel}_desc     (eg{channel}_desc)",
                  f"    .eg{channel}_refresh  (eg{channel}_refresh)"]
    ports += ["    .apb_sel      (1'b0)", "    .apb_enable   (1'b0)", "    .apb_write    (1'b0)",
              "    .apb_addr     (12'd0)", "    .apb_wdata    (32'd0)", "    .apb_rdata    (apb_rdata)",
              "    .apb_ready    (apb_ready)", "    .apb_slverr   (apb_slverr)", "    .irq          (irq)",
              "    .test_mode    (1'b0)", "    .scan_en      (1'b0)", "    .test_trigger (1'b0)",
              "    .scan_in      (8'd0)", "    .scan_out     (scan_out)"]
    lines.append(",\n".join(ports))
    lines.append("  );")
    lines.append(FOOTER.format(names=", ".join(f'"{name}"' for name in observed),
                               kinds=", ".join('"OUTPUT"' if name in CONTROL_OUTPUTS else '"FLOP"'
                                               for name in observed),
                               signals=", ".join(CONTROL_OUTPUTS + [states[name] for name in ENABLE_FLOPS])))
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# ----------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------

def run(args):
    os.makedirs(args.work, exist_ok=True)
    files = netlist_sim.prepare(args.netlist, os.path.join(args.work, "src"))
    testbench = os.path.join(args.work, "xprop_tb.sv")
    write_testbench(testbench, enable_states(os.path.join(args.work, "src", "netlist.v")))
    log = os.path.join(args.work, "xprop.log")
    status = netlist_sim.simulate(files + [testbench], "xprop_tb", log)

    with open(log) as handle:
        text = handle.read()
    found = {match.group(2): match for match in RESULT_LINE.finditer(text)}
    if status != 0 or "XPROP DONE" not in text or sorted(found) != sorted(CONTROL_OUTPUTS + ENABLE_FLOPS):
        print(f"xprop: simulation did not complete (exit {status}), see {log}", file=sys.stderr)
        print("\n".join(text.splitlines()[-20:]), file=sys.stderr)
        return 2

    failed = []
    for name in CONTROL_OUTPUTS + ENABLE_FLOPS:
        match = found[name]
        samples = int(match.group(3))
        if samples:
            failed.append(name)
            print(f"xprop: {name} unknown in {samples} samples from {match.group(4)} ns, final {match.group(5)}")
    flops_known = len([name for name in ENABLE_FLOPS if name not in failed])
    print(f"xprop: port enable flops known after reset: {flops_known} of {len(ENABLE_FLOPS)}")
    known = len(CONTROL_OUTPUTS) + len(ENABLE_FLOPS) - len(failed)
    print(f"xprop: {known} passed, {len(failed)} failed, log {log}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    try:
        return run(args)
    except (netlist_sim.SetupError, FlopError, OSError) as error:
        print(f"xprop: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
