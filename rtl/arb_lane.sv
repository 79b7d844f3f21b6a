// ----------------------------------------------------------------------
// arb_lane.sv: ingress lane with clock-crossing FIFO
// ----------------------------------------------------------------------

module arb_lane (
  input  logic        clk_noc,
  input  logic        noc_rst,
  input  logic        clk_dfi,
  input  logic        dfi_rst,
  input  logic        port_enable,

  // Ingress, clk_noc
  input  logic        ig_valid,
  output logic        ig_ready,
  input  logic [45:0] ig_desc,

  // Toward the pseudo-channels, clk_dfi
  output logic        out_valid,
  output logic [45:0] out_desc,
  input  logic [1:0]  pc_ready,
  output logic        parity_error
);

  logic        ram_wen;
  logic [4:0]  ram_waddr;
  logic [45:0] ram_wdata;
  logic        ram_ren;
  logic [4:0]  ram_raddr;
  logic [45:0] ram_rdata;

  logic [5:0]  write_gray;
  logic        write_reset;
  logic        write_request;
  logic        write_flush_ack;
  logic [5:0]  read_gray;
  logic        read_flush;
  logic        read_echo;

  logic [5:0]  write_gray_seen;
  logic        write_reset_seen;
  logic        write_request_seen;
  logic        write_flush_ack_seen;
  logic [5:0]  read_gray_seen;
  logic        read_flush_seen;
  logic        read_echo_seen;

  // ------------------------------------------------------------------
  // Write side
  // ------------------------------------------------------------------

  arb_fifo_write u_write (
    .clk             (clk_noc),
    .rst             (noc_rst),
    .port_enable     (port_enable),
    .ig_valid        (ig_valid),
    .ig_ready        (ig_ready),
    .ig_desc         (ig_desc),
    .ram_wen         (ram_wen),
    .ram_waddr       (ram_waddr),
    .ram_wdata       (ram_wdata),
    .write_gray      (write_gray),
    .write_reset     (write_reset),
    .write_request   (write_request),
    .write_flush_ack (write_flush_ack),
    .read_gray_seen  (read_gray_seen),
    .read_flush_seen (read_flush_seen),
    .read_echo_seen  (read_echo_seen)
  );

  // ------------------------------------------------------------------
  // FIFO RAM
  // ------------------------------------------------------------------

  arb_ram_32x46 u_ram (
    .wclk  (clk_noc),
    .wen   (ram_wen),
    .waddr (ram_waddr),
    .wdata (ram_wdata),
    .rclk  (clk_dfi),
    .ren   (ram_ren),
    .raddr (ram_raddr),
    .rdata (ram_rdata)
  );

  // ------------------------------------------------------------------
  // Synchronizers
  // ------------------------------------------------------------------

  arb_sync #(
    .WIDTH (6)
  ) u_sync_write_gray (
    .clk         (clk_dfi),
    .d           (write_gray),
    .q           (write_gray_seen),
    .first_stage ()
  );

  arb_sync #(
    .WIDTH (1)
  ) u_sync_write_reset (
    .clk         (clk_dfi),
    .d           (write_reset),
    .q           (write_reset_seen),
    .first_stage ()
  );

  arb_sync #(
    .WIDTH (1)
  ) u_sync_write_request (
    .clk         (clk_dfi),
    .d           (write_request),
    .q           (write_request_seen),
    .first_stage ()
  );

  arb_sync #(
    .WIDTH (1)
  ) u_sync_write_flush_ack (
    .clk         (clk_dfi),
    .d           (write_flush_ack),
    .q           (write_flush_ack_seen),
    .first_stage ()
  );

  arb_sync #(
    .WIDTH (6)
  ) u_sync_read_gray (
    .clk         (clk_noc),
    .d           (read_gray),
    .q           (read_gray_seen),
    .first_stage ()
  );

  arb_sync #(
    .WIDTH (1)
  ) u_sync_read_flush (
    .clk         (clk_noc),
    .d           (read_flush),
    .q           (read_flush_seen),
    .first_stage ()
  );

  arb_sync #(
    .WIDTH (1)
  ) u_sync_read_echo (
    .clk         (clk_noc),
    .d           (read_echo),
    .q           (read_echo_seen),
    .first_stage ()
  );

  // ------------------------------------------------------------------
  // Read side
  // ------------------------------------------------------------------

  arb_fifo_read u_read (
    .clk                  (clk_dfi),
    .rst                  (dfi_rst),
    .ram_ren              (ram_ren),
    .ram_raddr            (ram_raddr),
    .ram_rdata            (ram_rdata),
    .out_valid            (out_valid),
    .out_desc             (out_desc),
    .pc_ready             (pc_ready),
    .parity_error         (parity_error),
    .read_gray            (read_gray),
    .read_flush           (read_flush),
    .read_echo            (read_echo),
    .write_gray_seen      (write_gray_seen),
    .write_reset_seen     (write_reset_seen),
    .write_request_seen   (write_request_seen),
    .write_flush_ack_seen (write_flush_ack_seen)
  );

endmodule
