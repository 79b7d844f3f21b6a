// ----------------------------------------------------------------------
// arb_fifo_read.sv: lane FIFO read side on clk_dfi
// ----------------------------------------------------------------------

module arb_fifo_read (
  input  logic        clk,
  input  logic        rst,

  // FIFO RAM read port
  output logic        ram_ren,
  output logic [4:0]  ram_raddr,
  input  logic [45:0] ram_rdata,

  // Output port
  output logic        out_valid,
  output logic [45:0] out_desc,
  input  logic [1:0]  pc_ready,
  output logic        parity_error,

  // To the write side
  output logic [5:0]  read_gray,
  output logic        read_flush,
  output logic        read_echo,

  // From the write side, synchronized
  input  logic [5:0]  write_gray_seen,
  input  logic        write_reset_seen,
  input  logic        write_request_seen,
  input  logic        write_flush_ack_seen
);

  function automatic logic [5:0] binary_to_gray(input logic [5:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [5:0] gray_to_binary(input logic [5:0] gray);
    logic [5:0] binary;
    for (int i = 0; i < 6; i++) begin
      binary[i] = ^(gray >> i);
    end
    return binary;
  endfunction

  logic       active;
  logic       empty;
  logic       ram_valid;
  logic       rdata_bad;
  logic       transfer;
  logic       output_free;
  logic       move;
  logic       out_bad;
  logic       commit;
  logic [5:0] fetch_addr;
  logic [5:0] fetch_gray;
  logic [5:0] read_addr;
  logic [1:0] flush_age;
  logic [7:0] reset_run;
  logic       long_reset;
  logic       flush_start;
  logic       flush_exit;

  // ------------------------------------------------------------------
  // Read stages
  // ------------------------------------------------------------------

  // The RAM output register is the prefetch stage. It holds its word
  // while ren is low, and ram_valid marks it full.
  assign active      = !rst && !read_flush;
  assign empty       = fetch_gray == write_gray_seen;
  assign rdata_bad   = ^ram_rdata;
  assign transfer    = out_valid && pc_ready[out_desc[1]];
  assign output_free = !out_valid || transfer;
  assign move        = ram_valid && output_free;
  assign ram_ren     = active && !empty && (!ram_valid || output_free);
  assign ram_raddr   = fetch_addr[4:0];

  always_ff @(posedge clk) begin
    if (!active) begin
      ram_valid <= 1'b0;
    end else if (ram_ren) begin
      ram_valid <= 1'b1;
    end else if (move) begin
      ram_valid <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Output register
  // ------------------------------------------------------------------

  // Every word moves into the output register. A word with bad parity
  // stays there for one cycle with out_bad set instead of out_valid and
  // is then dropped, so the parity tree reaches only these two flops.
  always_ff @(posedge clk) begin
    if (!active) begin
      out_valid <= 1'b0;
      out_bad   <= 1'b0;
    end else if (move) begin
      out_valid <= !rdata_bad;
      out_bad   <= rdata_bad;
    end else begin
      out_valid <= out_valid && !transfer;
      out_bad   <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      out_desc <= ram_rdata;
    end
  end

  always_ff @(posedge clk) begin
    parity_error <= active && out_bad;
  end

  // ------------------------------------------------------------------
  // Pointers
  // ------------------------------------------------------------------

  // read_addr advances when a word leaves the output register (transfer
  // or drop), fetch_addr when the RAM is read. A clk_dfi reset restarts
  // the fetch from read_addr, so the words held in the read stages are
  // read again.
  assign commit = active && (transfer || out_bad);

  always_ff @(posedge clk) begin
    if (read_flush) begin
      read_addr <= '0;
      read_gray <= '0;
    end else if (commit) begin
      read_addr <= read_addr + 6'd1;
      read_gray <= binary_to_gray(read_addr + 6'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (read_flush) begin
      fetch_addr <= '0;
      fetch_gray <= '0;
    end else if (rst) begin
      fetch_addr <= read_addr;
      fetch_gray <= read_gray;
    end else if (ram_ren) begin
      fetch_addr <= fetch_addr + 6'd1;
      fetch_gray <= binary_to_gray(fetch_addr + 6'd1);
    end
  end

  // ------------------------------------------------------------------
  // Reset and flush handshake
  // ------------------------------------------------------------------

  // read_flush and write_flush_ack are a four-phase pair, so that a flush
  // never ends on the acknowledgement of the one before. A flush ends
  // only after read_echo is low, so that no echo of a request cut short
  // by the flush arrives after it.
  //
  // The acknowledgement is unknown at power-up, so after eight cycles of
  // reset a flush may start with it still seen high. After a flush it is
  // seen low again within five cycles.
  assign long_reset  = &reset_run;
  assign flush_start = rst && write_reset_seen && (!write_flush_ack_seen || long_reset);
  assign flush_exit  = flush_age[1] && write_flush_ack_seen && !read_echo && !rst;

  always_ff @(posedge clk) begin
    reset_run  <= {reset_run[6:0], rst};
    read_flush <= flush_start || (read_flush && !flush_exit);
    flush_age  <= read_flush ? {flush_age[0], 1'b1} : 2'b00;
    read_echo  <= write_request_seen;
  end

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------

`ifndef SYNTHESIS
  // From a random start neither the flops nor what crosses from clk_noc
  // mean anything until the first reset has settled the flush handshake.
  // Every check therefore waits until rst has been high at eight clk_dfi
  // edges in a row, as at power-up.
  int reset_edges;

  initial reset_edges = 0;

  always @(posedge clk) begin
    if (reset_edges < 8) reset_edges <= rst ? reset_edges + 1 : 0;
  end

  port_closed_in_flush: assert property (@(posedge clk) disable iff (reset_edges < 8)
    out_valid |-> !read_flush);

  one_word_in_output: assert property (@(posedge clk) disable iff (reset_edges < 8)
    out_valid |-> !out_bad);

  flush_left_after_ack: assert property (@(posedge clk) disable iff (reset_edges < 8)
    $past(read_flush) && !read_flush |-> $past(write_flush_ack_seen && flush_age[1] && !rst));

  flush_entered_on_ack_low: assert property (@(posedge clk) disable iff (reset_edges < 8)
    !$past(read_flush) && read_flush |-> !$past(write_flush_ack_seen) || $past(long_reset));

  pointers_clear_in_flush: assert property (@(posedge clk) disable iff (reset_edges < 8)
    read_flush && flush_age[0] |-> read_addr == '0 && fetch_addr == '0 && read_gray == '0);

  gray_single_step: assert property (@(posedge clk) disable iff (reset_edges < 8)
    !$past(read_flush) |-> $countones(read_gray ^ $past(read_gray)) <= 1);

  fetch_within_written: assert property (@(posedge clk) disable iff (reset_edges < 8)
    active |-> 6'(gray_to_binary(write_gray_seen) - fetch_addr) <= 6'd32);

  fetch_after_commit: assert property (@(posedge clk) disable iff (reset_edges < 8)
    active |-> 6'(fetch_addr - read_addr) <= 6'd2);
`endif

endmodule
