// ----------------------------------------------------------------------
// pulse_sdf_tb.sv: capture pulses with the layout's delays
// ----------------------------------------------------------------------

`timescale 1ns/1ps

// clk_dfi period of the speed grade, given by the pulse test script
`ifndef PULSE_DFI_PERIOD_PS
`define PULSE_DFI_PERIOD_PS 1110
`endif

// Probes and flop loads of the netlist under test
`include "pulse_state.svh"

// ----------------------------------------------------------------------
// Tallies
// ----------------------------------------------------------------------

// Groups by domain: 0 to 2 are the clk_dfi switch, gate and sinks, 3 to 5
// the same for clk_noc
package pulse_sdf_tally;

  localparam int GROUPS = 6;
  localparam int MESSAGES = 20;

  int      errors;
  int      phases [GROUPS];
  int      pulses [GROUPS];
  realtime high_min [GROUPS];
  realtime high_max [GROUPS];
  realtime low_min [GROUPS];

  function automatic void clear();
    errors = 0;
    for (int group = 0; group < GROUPS; group++) begin
      phases[group]   = 0;
      pulses[group]   = 0;
      high_min[group] = 1.0e9;
      high_max[group] = 0.0;
      low_min[group]  = 1.0e9;
    end
  endfunction

  // Only the first messages are printed, because one fault in the tree
  // repeats at every sink below it
  function automatic void fail(string message);
    errors++;
    if (errors <= MESSAGES)
      $error("%0.3f ns: %s", $realtime, message);
    else if (errors == MESSAGES + 1)
      $display("pulse sdf: further errors counted, not printed");
  endfunction

endpackage

// ----------------------------------------------------------------------
// Edge monitor
// ----------------------------------------------------------------------

// Every phase of one clock signal is measured while checking is high. A
// high phase is a PLL half period or the scan_clk high time, and a low
// phase is at least a PLL half period, each within TOLERANCE. A window
// counts the rising edges, which must equal expected unless it is negative.
// Only phases after the first rising edge in a window enter the tallies.
module pulse_edges #(
  parameter int      GROUP     = 0,
  parameter realtime PLL_HALF  = 0.5,
  parameter realtime SCAN_HIGH = 5.0,
  parameter realtime TOLERANCE = 0.05
) (
  input logic clk,
  input logic checking,
  input logic window,
  input int   expected
);

  import pulse_sdf_tally::*;

  int      rises        = 0;
  int      window_start = 0;
  realtime first_rise   = 0.0;
  realtime second_rise  = 0.0;
  realtime last_change  = 0.0;
  logic    last_level   = 1'bx;

  function automatic bit near(realtime value, realtime target);
    return value > target - TOLERANCE && value < target + TOLERANCE;
  endfunction

  always @(clk) begin
    realtime width;
    string   label;
    bit      tallied;
    width   = $realtime - last_change;
    label   = $sformatf("%m");
    tallied = window && rises > window_start;
    if (checking) begin
      if ($isunknown(clk) || $isunknown(last_level))
        fail($sformatf("%s is unknown", label));
      else if (last_level === 1'b1) begin
        if (!near(width, PLL_HALF) && !near(width, SCAN_HIGH))
          fail($sformatf("%s high phase of %0.3f ns", label, width));
        if (tallied && width < 2.0 * PLL_HALF) begin
          phases[GROUP]++;
          if (width < high_min[GROUP]) high_min[GROUP] = width;
          if (width > high_max[GROUP]) high_max[GROUP] = width;
        end
      end
      else begin
        if (width < PLL_HALF - TOLERANCE)
          fail($sformatf("%s low phase of %0.3f ns", label, width));
        if (tallied && width < low_min[GROUP]) low_min[GROUP] = width;
      end
    end
    if (clk === 1'b1) begin
      rises++;
      if (window && rises == window_start + 1) first_rise = $realtime;
      if (window && rises == window_start + 2) second_rise = $realtime;
    end
    last_change = $realtime;
    last_level  = clk;
  end

  always @(posedge window)
    window_start = rises;

  always @(negedge window)
    if (expected >= 0) begin
      if (rises - window_start != expected)
        fail($sformatf("%m pulsed %0d times for %0d expected", rises - window_start, expected));
      pulses[GROUP] += rises - window_start;
    end

endmodule

// ----------------------------------------------------------------------
// Testbench
// ----------------------------------------------------------------------

module pulse_sdf_tb;

  import pulse_sdf_tally::*;

  // Tester timing as in the zero-delay test. The tolerance on each phase
  // is 5% of the PLL period.
  localparam realtime DFI_HALF     = `PULSE_DFI_PERIOD_PS / 2000.0;
  localparam realtime NOC_HALF     = 0.500;
  localparam realtime SCAN_PERIOD  = 10.0;
  localparam realtime SCAN_HIGH    = 5.0;
  localparam realtime QUIET_TIME   = 20.0;
  localparam realtime TRIGGER_TIME = 20.0;
  localparam realtime SETTLE_TIME  = 5.0;
  localparam int      SHIFT_PULSES = 6;

  logic clk_dfi      = 1'b0;
  logic clk_noc      = 1'b0;
  logic scan_clk     = 1'b0;
  logic test_mode    = 1'b0;
  logic scan_en      = 1'b0;
  logic test_trigger = 1'b0;

  logic [1:0]      load_double;
  logic [1:0][1:0] load_count;
  logic [1:0][1:0] load_sync;

  logic checking = 1'b0;
  logic window   = 1'b0;
  int   expected [2] = '{-1, -1};
  int   no_count = -1;
  int   checks   = 0;

  always #(DFI_HALF) clk_dfi = ~clk_dfi;
  always #(NOC_HALF) clk_noc = ~clk_noc;

  normanby_arb dut (
    .clk_dfi      (clk_dfi),
    .clk_noc      (clk_noc),
    .pclk         (1'b0),
    .scan_clk     (scan_clk),
    .rst_dfi_n    (1'b0),
    .rst_noc_n    (1'b0),
    .presetn      (1'b0),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .test_trigger (test_trigger),
    .scan_in      (8'd0)
  );

  // ------------------------------------------------------------------
  // Monitors
  // ------------------------------------------------------------------

  // Sink clock pins by domain, dfi_sink and noc_sink
`include "pulse_sinks.svh"

  pulse_edges #(.GROUP(0), .PLL_HALF(DFI_HALF), .TOLERANCE(0.1 * DFI_HALF)) dfi_switch (
    .clk (`PULSE_DFI_SWITCHED), .checking (checking), .window (window), .expected (no_count));

  pulse_edges #(.GROUP(1), .PLL_HALF(DFI_HALF), .TOLERANCE(0.1 * DFI_HALF)) dfi_gate (
    .clk (`PULSE_DFI_OUT), .checking (checking), .window (window), .expected (expected[0]));

  pulse_edges #(.GROUP(3), .PLL_HALF(NOC_HALF), .TOLERANCE(0.1 * NOC_HALF)) noc_switch (
    .clk (`PULSE_NOC_SWITCHED), .checking (checking), .window (window), .expected (no_count));

  pulse_edges #(.GROUP(4), .PLL_HALF(NOC_HALF), .TOLERANCE(0.1 * NOC_HALF)) noc_gate (
    .clk (`PULSE_NOC_OUT), .checking (checking), .window (window), .expected (expected[1]));

  for (genvar sink = 0; sink < DFI_SINKS; sink++) begin : g_dfi_sink
    pulse_edges #(.GROUP(2), .PLL_HALF(DFI_HALF), .TOLERANCE(0.1 * DFI_HALF)) monitor (
      .clk (dfi_sink[sink]), .checking (checking), .window (window), .expected (expected[0]));
  end

  for (genvar sink = 0; sink < NOC_SINKS; sink++) begin : g_noc_sink
    pulse_edges #(.GROUP(5), .PLL_HALF(NOC_HALF), .TOLERANCE(0.1 * NOC_HALF)) monitor (
      .clk (noc_sink[sink]), .checking (checking), .window (window), .expected (expected[1]));
  end

  // PLL rising edges, for the functional-mode count
  int pll_rises [2] = '{0, 0};
  always @(posedge clk_dfi) pll_rises[0]++;
  always @(posedge clk_noc) pll_rises[1]++;

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  function automatic string name(int controller);
    return controller == 0 ? "clk_dfi" : "clk_noc";
  endfunction

  function automatic realtime period(int controller);
    return controller == 0 ? 2.0 * DFI_HALF : 2.0 * NOC_HALF;
  endfunction

  task automatic expect_true(bit condition, string message);
    checks++;
    if (!condition)
      fail(message);
  endtask

  // Every gate output and sink pulses the given number of times in the
  // window
  task automatic count_window(realtime duration, int dfi_count, int noc_count);
    expected = '{dfi_count, noc_count};
    window = 1'b1;
    #(duration);
    window = 1'b0;
    checks++;
    #0;
  endtask

  // In functional mode each gate output follows its PLL clock. The count
  // may differ by one, because the tree's delay moves edges across the
  // ends of the window.
  task automatic expect_pll(realtime duration, string message);
    int start [2];
    int pll_start [2];
    start     = '{dfi_gate.rises, noc_gate.rises};
    pll_start = pll_rises;
    #(duration);
    expect_true(pll_rises[0] > pll_start[0] &&
                dfi_gate.rises - start[0] >= pll_rises[0] - pll_start[0] - 1 &&
                dfi_gate.rises - start[0] <= pll_rises[0] - pll_start[0] + 1,
                $sformatf("clk_dfi %s", message));
    expect_true(pll_rises[1] > pll_start[1] &&
                noc_gate.rises - start[1] >= pll_rises[1] - pll_start[1] - 1 &&
                noc_gate.rises - start[1] <= pll_rises[1] - pll_start[1] + 1,
                $sformatf("clk_noc %s", message));
  endtask

  // ------------------------------------------------------------------
  // Tester steps
  // ------------------------------------------------------------------

  task automatic dfi_phase(real fraction);
    @(posedge clk_dfi);
    #(fraction * 2.0 * DFI_HALF);
  endtask

  task automatic scan_pulse();
    scan_clk = 1'b1;
    #(SCAN_HIGH);
    scan_clk = 1'b0;
    #(SCAN_PERIOD - SCAN_HIGH);
  endtask

  // The last shift edge leaves the given values in the controller flops
  task automatic shift(real fraction, logic [1:0] two, logic [1:0][1:0] count, logic [1:0][1:0] sync);
    dfi_phase(fraction);
    scan_en = 1'b1;
    count_window(QUIET_TIME, 0, 0);
    expected = '{SHIFT_PULSES, SHIFT_PULSES};
    window = 1'b1;
    repeat (SHIFT_PULSES - 1)
      scan_pulse();
    load_double = two;
    load_count  = count;
    load_sync   = sync;
    `PULSE_LOAD_FORCE
    #(SCAN_HIGH / 2);
    scan_clk = 1'b1;
    #(SCAN_HIGH / 2);
    `PULSE_LOAD_RELEASE
    #(SCAN_HIGH / 2);
    scan_clk = 1'b0;
    #(SCAN_PERIOD - SCAN_HIGH);
    window = 1'b0;
    checks++;
    #0;
  endtask

  // Capture pulses counted from the trigger, after a quiet time in which
  // no pulse may pass
  task automatic capture(real fraction, realtime stop_time);
    realtime trigger_time;
    dfi_phase(fraction);
    scan_en = 1'b0;
    count_window(QUIET_TIME + stop_time, 0, 0);

    dfi_phase(1.0 - fraction);
    expected = '{load_double[0] ? 2 : 1, load_double[1] ? 2 : 1};
    window = 1'b1;
    test_trigger = 1'b1;
    trigger_time = $realtime;
    #(TRIGGER_TIME);
    test_trigger = 1'b0;
    #(QUIET_TIME);
    window = 1'b0;
    checks++;
    #0;
    $display("PULSE SDF capture window %0d %0d", longint'(trigger_time * 1000.0), longint'($realtime * 1000.0));

    for (int controller = 0; controller < 2; controller++) begin
      realtime first;
      realtime second;
      first  = controller == 0 ? dfi_gate.first_rise : noc_gate.first_rise;
      second = controller == 0 ? dfi_gate.second_rise : noc_gate.second_rise;
      expect_true(first - trigger_time > 2.0 * period(controller) &&
                  first - trigger_time < 4.0 * period(controller),
                  $sformatf("%s: first capture pulse %0.3f ns after the trigger", name(controller),
                            first - trigger_time));
      if (load_double[controller])
        expect_true(second - first > period(controller) - 0.002 && second - first < period(controller) + 0.002,
                    $sformatf("%s: capture pulses %0.3f ns apart", name(controller), second - first));
    end
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  // Group statistics as one line each, for the run record
  task automatic report();
    string groups [GROUPS] = '{"clk_dfi_switch", "clk_dfi_gate", "clk_dfi_sinks",
                               "clk_noc_switch", "clk_noc_gate", "clk_noc_sinks"};
    for (int group = 0; group < GROUPS; group++)
      $display("PULSE SDF %s capture_pulses=%0d window_edges=%0d high_min=%0.3f high_max=%0.3f low_min=%0.3f",
               groups[group], phases[group], pulses[group], high_min[group], high_max[group],
               low_min[group]);
  endtask

  initial begin
    clear();
    $display("PULSE CLOCK clk_dfi period %0.3f ns, clk_noc period %0.3f ns", 2.0 * DFI_HALF, 2.0 * NOC_HALF);
    $display("PULSE SDF sinks clk_dfi=%0d clk_noc=%0d", DFI_SINKS, NOC_SINKS);

    // Power-up in functional mode. The select flops and the tree are
    // unknown until the first edges have passed.
    #(SETTLE_TIME);
    checking = 1'b1;
    expect_pll(20.0, "does not follow its PLL clock after power-up");

    dfi_phase(0.3);
    test_mode = 1'b1;
    count_window(QUIET_TIME, 0, 0);

    // The zero-delay test's loads and phases, one and two pulses each
    shift(0.2, 2'b00, {2'b11, 2'b11}, {2'b11, 2'b11});
    capture(0.2, 0.0);
    shift(0.6, 2'b11, {2'b00, 2'b00}, {2'b11, 2'b11});
    capture(0.7, 0.0);
    shift(0.9, 2'b01, {2'b00, 2'b00}, {2'b00, 2'b00});
    capture(0.4, 500.0);
    shift(0.1, 2'b10, {2'b01, 2'b00}, {2'b10, 2'b01});
    capture(0.8, 0.0);
    shift(0.5, 2'b11, {2'b01, 2'b10}, {2'b01, 2'b10});
    capture(0.5, 100.0);
    shift(0.35, 2'b00, {2'b00, 2'b00}, {2'b11, 2'b11});
    capture(0.65, 0.0);

    dfi_phase(0.4);
    test_mode = 1'b0;
    @(negedge clk_dfi);
    expect_pll(20.0, "does not follow its PLL clock after test mode");

    report();
    if (errors == 0)
      $display("PULSE RESULT pass checks=%0d", checks);
    else
      $fatal(1, "PULSE RESULT fail errors=%0d checks=%0d", errors, checks);
    $finish;
  end

  initial begin
    #(20us);
    $fatal(1, "PULSE RESULT fail time-out");
  end

endmodule
