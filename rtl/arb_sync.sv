// ----------------------------------------------------------------------
// arb_sync.sv: two-stage clock domain crossing synchronizer
// ----------------------------------------------------------------------

module arb_sync #(
  parameter int WIDTH           = 1,
  parameter bit STAGE2_INVERTED = 1'b0
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q,
  output logic [WIDTH-1:0] first_stage
);

  logic [WIDTH-1:0] sync_stage1;
  logic [WIDTH-1:0] sync_stage2;

  // The second stage can hold the complement, so that a flop with only an
  // inverting output can drive the next one with no cell between them
  always_ff @(posedge clk) begin
    sync_stage1 <= d;
    sync_stage2 <= STAGE2_INVERTED ? ~sync_stage1 : sync_stage1;
  end

  assign q           = STAGE2_INVERTED ? ~sync_stage2 : sync_stage2;
  assign first_stage = sync_stage1;

endmodule
