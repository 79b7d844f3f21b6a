// ----------------------------------------------------------------------
// arb_clock_controller.sv: on-chip clock controller for capture pulses
// ----------------------------------------------------------------------

module arb_clock_controller (
  input  logic pll_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic test_trigger,
  output logic clk_out,
  output logic test_mode_seen,
  output logic scan_selected
);

  logic       switched_clk;
  (* keep *)
  logic       double_pulse;
  logic       trigger_synced;
  logic [1:0] pulse_count;
  logic [1:0] pulse_limit;
  logic       pulses_pending;
  logic       gate_enable;
  logic       test_mode_synced;
  logic       gate_open;

  // Clock switch
  arb_clock_switch u_switch (
    .pll_clk       (pll_clk),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_selected (scan_selected),
    .clk_out       (switched_clk)
  );

  // Pulse count control
  // Loaded by the scan chain only, and held in every other mode. It is kept
  // because synthesis otherwise takes a held flop without reset for a
  // constant and removes it with the second count bit.
  always_ff @(posedge scan_clk) begin
    double_pulse <= double_pulse;
  end

  assign pulse_limit = double_pulse ? 2'd2 : 2'd1;

  // Trigger synchronizer
  arb_sync #(
    .WIDTH (1)
  ) u_trigger_sync (
    .clk         (switched_clk),
    .d           (test_trigger),
    .q           (trigger_synced),
    .first_stage ()
  );

  // Pulse counter
  // The count clears while the synchronized trigger is low, so whatever a
  // shift leaves here is gone three switched clock edges after capture starts.
  assign pulses_pending = trigger_synced && (pulse_count < pulse_limit);

  always_ff @(posedge switched_clk) begin
    if (!trigger_synced)
      pulse_count <= 2'd0;
    else if (pulses_pending)
      pulse_count <= pulse_count + 2'd1;
  end

  // Test mode synchronizer
  // test_mode changes with the PLL clock running, so the gate's test enable
  // takes it two switched clock edges late and never inside the latch's setup
  // window. The switch keeps the raw test_mode for its asynchronous clear.
  // The second stage holds the complement. The first stage also leaves the
  // controller, so that the port enables fall on an edge that the gate passes.
  arb_sync #(
    .WIDTH           (1),
    .STAGE2_INVERTED (1'b1)
  ) u_test_mode_sync (
    .clk         (switched_clk),
    .d           (test_mode),
    .q           (test_mode_synced),
    .first_stage (test_mode_seen)
  );

  // Pulse gate
  // The gate opens for shift on the switch's scan select, not on scan_en,
  // because the PLL clock stays selected for a few cycles after scan_en rises.
  // test_trigger qualifies the count to mask whatever a shift left in it.
  assign gate_enable = pulses_pending && test_trigger;
  assign gate_open   = !test_mode_synced || scan_selected;

  arb_clock_gate u_pulse_gate (
    .clk         (switched_clk),
    .enable      (gate_enable),
    .test_enable (gate_open),
    .gated_clk   (clk_out)
  );

  // Checks
  idle_without_trigger: assert property (@(posedge switched_clk) disable iff (scan_en) !trigger_synced |=> pulse_count == 2'd0);

endmodule
