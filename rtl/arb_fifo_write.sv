// ----------------------------------------------------------------------
// arb_fifo_write.sv: lane FIFO write side on clk_noc
// ----------------------------------------------------------------------

module arb_fifo_write (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_enable,

  // Ingress port
  input  logic        ig_valid,
  output logic        ig_ready,
  input  logic [45:0] ig_desc,

  // FIFO RAM write port
  output logic        ram_wen,
  output logic [4:0]  ram_waddr,
  output logic [45:0] ram_wdata,

  // To the read side
  output logic [5:0]  write_gray,
  output logic        write_reset,
  output logic        write_request,
  output logic        write_flush_ack,

  // From the read side, synchronized
  input  logic [5:0]  read_gray_seen,
  input  logic        read_flush_seen,
  input  logic        read_echo_seen
);

  function automatic logic [5:0] gray_to_binary(input logic [5:0] gray);
    logic [5:0] binary;
    for (int i = 0; i < 6; i++) begin
      binary[i] = ^(gray >> i);
    end
    return binary;
  endfunction

  logic        ready_q;
  logic        accept;
  logic        in_valid;
  logic [45:0] in_desc;
  logic [5:0]  write_addr;
  logic [5:0]  write_addr_next;
  logic [5:0]  read_addr_seen;
  logic [5:0]  pending;
  logic        space_idle;
  logic        space_accept;
  logic        write_flush;
  logic        round_pending;
  logic        busy;
  logic        request_rise;
  logic        request_fall;
  logic        port_open;

  // ------------------------------------------------------------------
  // Input register
  // ------------------------------------------------------------------

  // The port's ready is the registered ready gated by the domain's port
  // enable, and the lane counts only what the port shows. An accept on the
  // edge where rst rises is still written, so every descriptor taken with
  // ig_ready high reaches the FIFO.
  assign ig_ready = ready_q && port_enable;
  assign accept   = ig_valid && ig_ready;

  always_ff @(posedge clk) begin
    in_valid <= accept;
    in_desc  <= ig_desc;
  end

  // ------------------------------------------------------------------
  // FIFO write and pointers
  // ------------------------------------------------------------------

  assign ram_wen         = in_valid && !read_flush_seen;
  assign ram_waddr       = write_addr[4:0];
  assign ram_wdata       = in_desc;
  assign write_addr_next = write_addr + 6'd1;

  always_ff @(posedge clk) begin
    if (read_flush_seen) begin
      write_addr <= '0;
      write_gray <= '0;
    end else if (ram_wen) begin
      write_addr <= write_addr_next;
      write_gray <= write_addr_next ^ (write_addr_next >> 1);
    end
  end

  always_ff @(posedge clk) begin
    read_addr_seen <= gray_to_binary(read_gray_seen);
  end

  // ------------------------------------------------------------------
  // Ready
  // ------------------------------------------------------------------

  // Words still in the read stages count as used, because the read side
  // returns a word only when it leaves the output register.
  assign pending      = write_addr + {5'd0, in_valid} - read_addr_seen;
  assign space_idle   = !pending[5];
  assign space_accept = !pending[5] && (pending[4:0] != 5'd31);

  always_ff @(posedge clk) begin
    ready_q <= port_open && (accept ? space_accept : space_idle);
  end

  // ------------------------------------------------------------------
  // Reset and flush handshake
  // ------------------------------------------------------------------

  // The read side decides a flush from write_reset alone. After every
  // reset or flush the port stays closed for one four-phase round on
  // write_request and read_echo. write_request falls only after
  // write_reset, so the last read_echo low follows any flush that this
  // reset can still start.
  assign busy         = rst || write_reset || read_flush_seen;
  assign request_rise = round_pending && !write_request && !read_echo_seen;
  assign request_fall = write_request && read_echo_seen && !busy;
  assign port_open    = !busy && !round_pending && !write_request && !read_echo_seen;

  always_ff @(posedge clk) begin
    write_reset     <= rst;
    write_flush     <= read_flush_seen;
    write_flush_ack <= write_flush && read_flush_seen;
    round_pending   <= busy || (round_pending && !request_fall);
  end

  // Forced low during a flush, which also settles it after power-up
  always_ff @(posedge clk) begin
    if (read_flush_seen) begin
      write_request <= 1'b0;
    end else if (request_rise) begin
      write_request <= 1'b1;
    end else if (request_fall) begin
      write_request <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------

`ifndef SYNTHESIS
  // From a random start neither the flops nor what crosses from clk_dfi
  // mean anything until the first reset has settled the flush handshake.
  // Every check therefore waits until rst has been high at eight clk_noc
  // edges in a row, as at power-up.
  int reset_edges;

  initial reset_edges = 0;

  always @(posedge clk) begin
    if (reset_edges < 8) reset_edges <= rst ? reset_edges + 1 : 0;
  end

  port_closed_in_flush: assert property (@(posedge clk) disable iff (reset_edges < 8)
    ig_ready |-> !read_flush_seen && !write_flush);

  no_write_in_flush: assert property (@(posedge clk) disable iff (reset_edges < 8)
    write_flush |-> !ram_wen && write_addr == '0 && write_gray == '0);

  flush_left_after_ack: assert property (@(posedge clk) disable iff (reset_edges < 8)
    write_flush && !read_flush_seen |-> write_flush_ack);

  request_rises_on_echo_low: assert property (@(posedge clk) disable iff (reset_edges < 8)
    !$past(write_request) && write_request |-> !$past(read_echo_seen));

  request_falls_on_echo_high: assert property (@(posedge clk) disable iff (reset_edges < 8)
    $past(write_request) && !write_request |-> $past(read_echo_seen || read_flush_seen));

  gray_single_step: assert property (@(posedge clk) disable iff (reset_edges < 8)
    !$past(read_flush_seen) && !write_flush |-> $countones(write_gray ^ $past(write_gray)) <= 1);

  no_overflow: assert property (@(posedge clk) disable iff (reset_edges < 8)
    ig_ready |-> pending <= 6'd31);
`endif

endmodule
