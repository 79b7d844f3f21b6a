// ----------------------------------------------------------------------
// reads_waiting_fills.sv: times each PC's read count reaches 16
// ----------------------------------------------------------------------

`timescale 1ns/1ps

// Bound into every direction engine. The count of reads waiting reaches
// 16 only with the queue full of reads, and the line comes from a final
// block, after the verdict.
module reads_waiting_fills (
  input logic       clk,
  input logic       rst,
  input logic [5:0] count_q,
  input logic [5:0] count_next
);

  int fills   = 0;
  int highest = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (int'(count_q) > highest) highest = int'(count_q);
      if (count_q < 6'd16 && count_next >= 6'd16) fills++;
    end
  end

  final $display("PROBE fills %m %0d highest %0d", fills, highest);

endmodule

bind arb_direction reads_waiting_fills u_reads_waiting_fills (
  .clk        (clk),
  .rst        (rst),
  .count_q    (reads_waiting_q),
  .count_next (reads_waiting_next)
);
