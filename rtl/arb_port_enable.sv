// ----------------------------------------------------------------------
// arb_port_enable.sv: port enable of one fast clock domain
// ----------------------------------------------------------------------

module arb_port_enable (
  input  logic clk,
  input  logic rst,
  input  logic other_rst,
  input  logic test_mode_seen,
  input  logic scan_selected,
  output logic enable
);

  logic       test_active;
  logic [1:0] test_history;
  logic       both_in_reset;
  logic       overlap_seen;

  // These flops stay off the scan chains, so that no shift, capture or load
  // can set them. The controller's first synchronizer stage clears them at
  // the edge at which its second stage sets, which the pulse gate still
  // passes. The raw test_mode is never sampled here, because a flop that
  // drives the ports could not resolve it within the port budget. In shift
  // the first stage holds chain data, so the switch's scan select holds
  // them clear instead. In capture the first stage takes test_mode again
  // from the first PLL edge, ahead of any capture pulse.
  assign test_active = test_mode_seen || scan_selected;

  // Reset synchronizers hold scan data for two edges after a test mode, so an
  // overlap counts only once two edges have passed without one
  always_ff @(posedge clk) begin
    test_history <= {test_history[0], test_active};
  end

  assign both_in_reset = rst && other_rst && (test_history == 2'b00);

  // Enable
  // Cleared by a test mode and by an overlapping reset, and set at the first
  // edge after a reset that overlapped the other domain's. A reset of this
  // domain alone leaves it as it was.
  always_ff @(posedge clk) begin
    if (test_active) begin
      overlap_seen <= 1'b0;
      enable       <= 1'b0;
    end else if (rst) begin
      overlap_seen <= overlap_seen || both_in_reset;
      enable       <= enable && !both_in_reset;
    end else begin
      overlap_seen <= 1'b0;
      enable       <= enable || overlap_seen;
    end
  end

endmodule
