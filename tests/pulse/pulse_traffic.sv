// ----------------------------------------------------------------------
// pulse_traffic.sv: random ingress and egress traffic at the pins
// ----------------------------------------------------------------------

`timescale 1ns/1ps

// The neighbours sample the block's outputs at the rising edge of their
// clock at the pin and drive their inputs a fixed delay later, inside the
// port budgets of both corners. A lane holds its offer until the edge that
// takes it, and every descriptor has good parity. Neither neighbour keeps
// a rule around test modes, so offers and egN_ready stay up across every
// change of test_mode, and drop only while running is low.
module pulse_traffic #(
  parameter int      LANES     = 4,
  parameter int      CHANNELS  = 8,
  parameter realtime NOC_DRIVE = 0.400,
  parameter realtime DFI_DRIVE = 0.350
) (
  input  logic                      clk_noc,
  input  logic                      clk_dfi,
  input  logic                      running,
  input  logic [LANES-1:0]          ig_ready,
  output logic [LANES-1:0]          ig_valid,
  output logic [LANES-1:0][45:0]    ig_desc,
  input  logic [CHANNELS-1:0]       eg_valid,
  output logic [CHANNELS-1:0]       eg_ready
);

  int taken     = 0;
  int transfers = 0;

  initial begin
    ig_valid = '0;
    ig_desc  = '0;
    eg_ready = '0;
  end

  // Ingress lanes
  always @(posedge clk_noc) begin
    logic [LANES-1:0] handshake;
    logic [45:0]      descriptor;
    handshake = ig_valid & ig_ready;
    taken += $countones(handshake);
    #(NOC_DRIVE);
    for (int lane = 0; lane < LANES; lane++)
      if (!running)
        ig_valid[lane] = 1'b0;
      else if (!ig_valid[lane] || handshake[lane] === 1'b1) begin
        descriptor     = 46'({$urandom, $urandom});
        descriptor[45] = ^descriptor[44:0];
        ig_valid[lane] = $urandom_range(3) != 0;
        ig_desc[lane]  = descriptor;
      end
  end

  // Egress ports
  always @(posedge clk_dfi) begin
    transfers += $countones(eg_valid & eg_ready);
    #(DFI_DRIVE);
    eg_ready = running ? CHANNELS'($urandom) : '0;
  end

endmodule
