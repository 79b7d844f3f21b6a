// ----------------------------------------------------------------------
// arb_reset_sync.sv: reset synchronizer, active-high synchronous output
// ----------------------------------------------------------------------

module arb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic rst_n_synced;

  arb_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk         (clk),
    .d           (rst_n),
    .q           (rst_n_synced),
    .first_stage ()
  );

  assign rst = !rst_n_synced;

endmodule
