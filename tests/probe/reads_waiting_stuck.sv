// ----------------------------------------------------------------------
// reads_waiting_stuck.sv: bit 4 of PC 7's read count held at 0
// ----------------------------------------------------------------------

`timescale 1ns/1ps

// The same fault as mutant 3 of the sign-off's draw, whose stuck bit is
// the register's next value. Holding the register's output has the same
// effect from the first edge on.
module reads_waiting_stuck;

  initial force normanby_arb_tb.dut.g_pc[7].u_pc.u_direction.reads_waiting_q[4] = 1'b0;

endmodule

bind normanby_arb_tb reads_waiting_stuck u_reads_waiting_stuck ();
