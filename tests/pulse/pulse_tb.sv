// ----------------------------------------------------------------------
// pulse_tb.sv: capture pulse test of both clock controllers
// ----------------------------------------------------------------------

`timescale 1ns/1ps

// clk_dfi period of the speed grade, given by the pulse test script
`ifndef PULSE_DFI_PERIOD_PS
`define PULSE_DFI_PERIOD_PS 1110
`endif

// Internal probes
// The defaults are the RTL names. A netlist run includes its own
// definitions, which probe the pulse gate cells and force the input pins
// of the controller flops.
`ifdef PULSE_NETLIST
`include "pulse_state.svh"
`else
`define PULSE_DFI_SWITCHED dut.u_clock_controller_dfi.switched_clk
`define PULSE_DFI_OUT      dut.u_clock_controller_dfi.clk_out
`define PULSE_NOC_SWITCHED dut.u_clock_controller_noc.switched_clk
`define PULSE_NOC_OUT      dut.u_clock_controller_noc.clk_out
`define PULSE_LOAD_FORCE \
  force dut.u_clock_controller_dfi.double_pulse = load_double[0]; \
  force dut.u_clock_controller_dfi.pulse_count = load_count[0]; \
  force dut.u_clock_controller_dfi.u_trigger_sync.sync_stage1 = load_sync[0][1]; \
  force dut.u_clock_controller_dfi.u_trigger_sync.sync_stage2 = load_sync[0][0]; \
  force dut.u_clock_controller_noc.double_pulse = load_double[1]; \
  force dut.u_clock_controller_noc.pulse_count = load_count[1]; \
  force dut.u_clock_controller_noc.u_trigger_sync.sync_stage1 = load_sync[1][1]; \
  force dut.u_clock_controller_noc.u_trigger_sync.sync_stage2 = load_sync[1][0];
`define PULSE_LOAD_RELEASE \
  release dut.u_clock_controller_dfi.double_pulse; \
  release dut.u_clock_controller_dfi.pulse_count; \
  release dut.u_clock_controller_dfi.u_trigger_sync.sync_stage1; \
  release dut.u_clock_controller_dfi.u_trigger_sync.sync_stage2; \
  release dut.u_clock_controller_noc.double_pulse; \
  release dut.u_clock_controller_noc.pulse_count; \
  release dut.u_clock_controller_noc.u_trigger_sync.sync_stage1; \
  release dut.u_clock_controller_noc.u_trigger_sync.sync_stage2;

// The two controllers as the top level connects them
module pulse_pair (
  input  logic clk_dfi,
  input  logic clk_noc,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic test_trigger
);

  arb_clock_controller u_clock_controller_dfi (
    .pll_clk      (clk_dfi),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .test_trigger (test_trigger),
    .clk_out      ()
  );

  arb_clock_controller u_clock_controller_noc (
    .pll_clk      (clk_noc),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .test_trigger (test_trigger),
    .clk_out      ()
  );

endmodule
`endif

// ----------------------------------------------------------------------
// Clock monitor
// ----------------------------------------------------------------------

// Every phase of the controller output and of its switch output is
// measured. A high phase is a full PLL or scan_clk half period, and a low
// phase is at least a PLL half period.
module pulse_monitor #(
  parameter string   NAME      = "",
  parameter realtime PLL_HALF  = 0.5,
  parameter realtime SCAN_HIGH = 5.0
) (
  input logic pll_clk,
  input logic switched_clk,
  input logic clk_out
);

  localparam realtime TOLERANCE = 0.002;

  int      errors        = 0;
  int      rises         = 0;
  int      pll_rises     = 0;
  realtime rise_times[$];
  realtime out_change    = 0.0;
  logic    out_level     = 1'bx;
  realtime switch_change = 0.0;
  logic    switch_level  = 1'bx;

  function automatic bit near(realtime value, realtime target);
    return (value > target - TOLERANCE) && (value < target + TOLERANCE);
  endfunction

  task automatic check_phase(string signal, logic level, logic previous, realtime width);
    if ($realtime == 0.0)
      return;
    if ($isunknown(level) || $isunknown(previous)) begin
      errors++;
      $error("%0.3f ns: %s %s is unknown", $realtime, NAME, signal);
    end
    else if (previous === 1'b1 && !near(width, PLL_HALF) && !near(width, SCAN_HIGH)) begin
      errors++;
      $error("%0.3f ns: %s %s high phase of %0.3f ns", $realtime, NAME, signal, width);
    end
    else if (previous === 1'b0 && width < PLL_HALF - TOLERANCE) begin
      errors++;
      $error("%0.3f ns: %s %s low phase of %0.3f ns", $realtime, NAME, signal, width);
    end
  endtask

  always @(clk_out) begin
    check_phase("clk_out", clk_out, out_level, $realtime - out_change);
    if (clk_out === 1'b1) begin
      rises++;
      rise_times.push_back($realtime);
    end
    out_change = $realtime;
    out_level  = clk_out;
  end

  always @(switched_clk) begin
    check_phase("switched clock", switched_clk, switch_level, $realtime - switch_change);
    switch_change = $realtime;
    switch_level  = switched_clk;
  end

  always @(posedge pll_clk)
    pll_rises++;

endmodule

// ----------------------------------------------------------------------
// Testbench
// ----------------------------------------------------------------------

module pulse_tb;

  // Tester timing
  // Every scan_en change and every trigger edge is followed by 20 ns with
  // scan_clk low, which covers the switch changeover (five PLL cycles) and
  // the return of the pulse counter to idle (three more).
  localparam realtime DFI_HALF     = `PULSE_DFI_PERIOD_PS / 2000.0;
  localparam realtime NOC_HALF     = 0.500;
  localparam realtime SCAN_PERIOD  = 10.0;
  localparam realtime SCAN_HIGH    = 5.0;
  localparam realtime QUIET_TIME   = 20.0;
  localparam realtime TRIGGER_TIME = 20.0;
  localparam realtime TOLERANCE    = 0.002;
  localparam int      SHIFT_PULSES = 6;

  logic clk_dfi      = 1'b0;
  logic clk_noc      = 1'b0;
  logic scan_clk     = 1'b0;
  logic test_mode    = 1'b0;
  logic scan_en      = 1'b0;
  logic test_trigger = 1'b0;

  // Values left by the last shift edge, index 0 for clk_dfi, 1 for clk_noc
  logic [1:0]      load_double;
  logic [1:0][1:0] load_count;
  logic [1:0][1:0] load_sync;

  always #(DFI_HALF) clk_dfi = ~clk_dfi;
  always #(NOC_HALF) clk_noc = ~clk_noc;

`ifdef PULSE_NETLIST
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
`else
  pulse_pair dut (
    .clk_dfi      (clk_dfi),
    .clk_noc      (clk_noc),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .test_trigger (test_trigger)
  );
`endif

  pulse_monitor #(.NAME("clk_dfi controller"), .PLL_HALF(DFI_HALF), .SCAN_HIGH(SCAN_HIGH)) dfi_monitor (
    .pll_clk      (clk_dfi),
    .switched_clk (`PULSE_DFI_SWITCHED),
    .clk_out      (`PULSE_DFI_OUT)
  );

  pulse_monitor #(.NAME("clk_noc controller"), .PLL_HALF(NOC_HALF), .SCAN_HIGH(SCAN_HIGH)) noc_monitor (
    .pll_clk      (clk_noc),
    .switched_clk (`PULSE_NOC_SWITCHED),
    .clk_out      (`PULSE_NOC_OUT)
  );

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------
  int errors = 0;
  int checks = 0;

  task automatic expect_true(bit condition, string message);
    checks++;
    if (!condition) begin
      errors++;
      $error("%0.3f ns: %s", $realtime, message);
    end
  endtask

  function automatic int rises(int controller);
    return controller == 0 ? dfi_monitor.rises : noc_monitor.rises;
  endfunction

  function automatic int pll_rises(int controller);
    return controller == 0 ? dfi_monitor.pll_rises : noc_monitor.pll_rises;
  endfunction

  function automatic realtime rise_time(int controller, int index);
    return controller == 0 ? dfi_monitor.rise_times[index] : noc_monitor.rise_times[index];
  endfunction

  function automatic string name(int controller);
    return controller == 0 ? "clk_dfi" : "clk_noc";
  endfunction

  function automatic realtime period(int controller);
    return controller == 0 ? 2.0 * DFI_HALF : 2.0 * NOC_HALF;
  endfunction

  // No controller output pulses for the given time
  task automatic expect_quiet(realtime duration, string message);
    int start [2];
    for (int controller = 0; controller < 2; controller++)
      start[controller] = rises(controller);
    #(duration);
    for (int controller = 0; controller < 2; controller++)
      expect_true(rises(controller) == start[controller], $sformatf("%s %s", name(controller), message));
  endtask

  // Every controller output follows its PLL clock for the given time
  task automatic expect_pll(realtime duration, string message);
    int start [2];
    int pll_start [2];
    for (int controller = 0; controller < 2; controller++) begin
      start[controller] = rises(controller);
      pll_start[controller] = pll_rises(controller);
    end
    #(duration);
    for (int controller = 0; controller < 2; controller++)
      expect_true(pll_rises(controller) > pll_start[controller] &&
                  rises(controller) - start[controller] == pll_rises(controller) - pll_start[controller],
                  $sformatf("%s %s", name(controller), message));
  endtask

  // ------------------------------------------------------------------
  // Tester steps
  // ------------------------------------------------------------------
  // Asynchronous pins move at a chosen fraction of the clk_dfi period after
  // a rising edge, so both clk_dfi phases are hit across the captures. The
  // clk_noc phase follows from the two periods.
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
    int start [2];
    dfi_phase(fraction);
    scan_en = 1'b1;
    expect_quiet(QUIET_TIME, "pulsed while its switch moved to scan_clk");
    for (int controller = 0; controller < 2; controller++)
      start[controller] = rises(controller);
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
    for (int controller = 0; controller < 2; controller++)
      expect_true(rises(controller) - start[controller] == SHIFT_PULSES,
                  $sformatf("%s: %0d of %0d shift pulses reached the controller output",
                            name(controller), rises(controller) - start[controller], SHIFT_PULSES));
  endtask

  // scan_clk stays low from the last shift pulse up to the optional capture
  // pulse of the pclk domain after the trigger, which the switches block
  task automatic capture(real fraction, realtime stop_time, bit scan_capture);
    int      start [2];
    realtime trigger_time;
    dfi_phase(fraction);
    scan_en = 1'b0;
    expect_quiet(QUIET_TIME + stop_time, "pulsed before the trigger");

    dfi_phase(1.0 - fraction);
    test_trigger = 1'b1;
    trigger_time = $realtime;
    for (int controller = 0; controller < 2; controller++)
      start[controller] = rises(controller);
    #(TRIGGER_TIME);
    test_trigger = 1'b0;
    #(QUIET_TIME);

    for (int controller = 0; controller < 2; controller++) begin
      int pulses;
      int programmed;
      pulses = rises(controller) - start[controller];
      programmed = load_double[controller] ? 2 : 1;
      expect_true(pulses == programmed,
                  $sformatf("%s: %0d capture pulses for %0d programmed", name(controller), pulses, programmed));
      if (pulses >= 1) begin
        realtime delay;
        delay = rise_time(controller, start[controller]) - trigger_time;
        expect_true(delay > 2.0 * period(controller) - TOLERANCE && delay < 4.0 * period(controller) + TOLERANCE,
                    $sformatf("%s: first capture pulse %0.3f ns after the trigger", name(controller), delay));
      end
      if (pulses >= 2)
        expect_true(rise_time(controller, start[controller] + 1) - rise_time(controller, start[controller]) >
                    period(controller) - TOLERANCE &&
                    rise_time(controller, start[controller] + 1) - rise_time(controller, start[controller]) <
                    period(controller) + TOLERANCE,
                    $sformatf("%s: capture pulses are not one PLL period apart", name(controller)));
    end

    if (scan_capture) begin
      scan_clk = 1'b1;
      expect_quiet(SCAN_HIGH, "passed the pclk capture pulse");
      scan_clk = 1'b0;
      expect_quiet(QUIET_TIME, "pulsed after the pclk capture pulse");
    end
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------
  initial begin
    $display("PULSE CLOCK clk_dfi period %0.3f ns, clk_noc period %0.3f ns", 2.0 * DFI_HALF, 2.0 * NOC_HALF);

    // Power-up in functional mode, select flops unknown, scan_clk low
    expect_pll(20.0, "does not follow its PLL clock after power-up");

    // Test mode, capture idle
    dfi_phase(0.3);
    test_mode = 1'b1;
    expect_quiet(QUIET_TIME, "pulsed in test mode without a trigger");

    // Captures after shifts that leave ones, zeros and a trigger in flight.
    // A count of 0 with the trigger stages at 1 is the load that would open
    // the gates at once without the test_trigger pin term.
    shift(0.2, 2'b00, {2'b11, 2'b11}, {2'b11, 2'b11});
    capture(0.2, 0.0, 1'b0);
    shift(0.6, 2'b11, {2'b00, 2'b00}, {2'b11, 2'b11});
    capture(0.7, 0.0, 1'b1);
    shift(0.9, 2'b01, {2'b00, 2'b00}, {2'b00, 2'b00});
    capture(0.4, 500.0, 1'b1);
    shift(0.1, 2'b10, {2'b01, 2'b00}, {2'b10, 2'b01});
    capture(0.8, 0.0, 1'b0);
    shift(0.5, 2'b11, {2'b01, 2'b10}, {2'b01, 2'b10});
    capture(0.5, 100.0, 1'b0);
    shift(0.35, 2'b00, {2'b00, 2'b00}, {2'b11, 2'b11});
    capture(0.65, 0.0, 1'b1);

    // Return to functional mode from capture
    dfi_phase(0.4);
    test_mode = 1'b0;
    @(negedge clk_dfi);
    expect_pll(20.0, "does not follow its PLL clock after test mode");

    errors += dfi_monitor.errors + noc_monitor.errors;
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
