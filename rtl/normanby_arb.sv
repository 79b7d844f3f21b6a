// ----------------------------------------------------------------------
// normanby_arb.sv: HBM3 pseudo-channel bus-direction arbiter
// ----------------------------------------------------------------------

module normanby_arb #(
  parameter int QUEUE_DEPTH = 16
) (
  // Clocks and resets
  input  logic        clk_noc,
  input  logic        clk_dfi,
  input  logic        pclk,
  input  logic        scan_clk,
  input  logic        rst_noc_n,
  input  logic        rst_dfi_n,
  input  logic        presetn,

  // Ingress lanes
  input  logic        ig0_valid,
  output logic        ig0_ready,
  input  logic [45:0] ig0_desc,
  input  logic        ig1_valid,
  output logic        ig1_ready,
  input  logic [45:0] ig1_desc,
  input  logic        ig2_valid,
  output logic        ig2_ready,
  input  logic [45:0] ig2_desc,
  input  logic        ig3_valid,
  output logic        ig3_ready,
  input  logic [45:0] ig3_desc,

  // Egress ports
  output logic        eg0_valid,
  input  logic        eg0_ready,
  output logic [45:0] eg0_desc,
  output logic        eg0_refresh,
  output logic        eg1_valid,
  input  logic        eg1_ready,
  output logic [45:0] eg1_desc,
  output logic        eg1_refresh,
  output logic        eg2_valid,
  input  logic        eg2_ready,
  output logic [45:0] eg2_desc,
  output logic        eg2_refresh,
  output logic        eg3_valid,
  input  logic        eg3_ready,
  output logic [45:0] eg3_desc,
  output logic        eg3_refresh,
  output logic        eg4_valid,
  input  logic        eg4_ready,
  output logic [45:0] eg4_desc,
  output logic        eg4_refresh,
  output logic        eg5_valid,
  input  logic        eg5_ready,
  output logic [45:0] eg5_desc,
  output logic        eg5_refresh,
  output logic        eg6_valid,
  input  logic        eg6_ready,
  output logic [45:0] eg6_desc,
  output logic        eg6_refresh,
  output logic        eg7_valid,
  input  logic        eg7_ready,
  output logic [45:0] eg7_desc,
  output logic        eg7_refresh,

  // APB
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        irq,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        test_trigger,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  import arb_pkg::*;

  // ----------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------

  logic clk_dfi_tree;
  logic clk_noc_tree;
  logic pclk_tree;
  logic dfi_rst;
  logic noc_rst;
  logic apb_rst;
  logic dfi_test_mode_seen;
  logic noc_test_mode_seen;
  logic dfi_scan_selected;
  logic noc_scan_selected;

  arb_clock_controller u_clock_controller_dfi (
    .pll_clk        (clk_dfi),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .test_trigger   (test_trigger),
    .clk_out        (clk_dfi_tree),
    .test_mode_seen (dfi_test_mode_seen),
    .scan_selected  (dfi_scan_selected)
  );

  arb_clock_controller u_clock_controller_noc (
    .pll_clk        (clk_noc),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .test_trigger   (test_trigger),
    .clk_out        (clk_noc_tree),
    .test_mode_seen (noc_test_mode_seen),
    .scan_selected  (noc_scan_selected)
  );

  arb_clock_mux u_clock_mux_apb (
    .clk_functional (pclk),
    .clk_test       (scan_clk),
    .select_test    (test_mode),
    .clk_out        (pclk_tree)
  );

  arb_reset_sync u_reset_sync_dfi (
    .clk   (clk_dfi_tree),
    .rst_n (rst_dfi_n),
    .rst   (dfi_rst)
  );

  arb_reset_sync u_reset_sync_noc (
    .clk   (clk_noc_tree),
    .rst_n (rst_noc_n),
    .rst   (noc_rst)
  );

  arb_reset_sync u_reset_sync_apb (
    .clk   (pclk_tree),
    .rst_n (presetn),
    .rst   (apb_rst)
  );

  // ----------------------------------------------------------------------
  // Port enables
  // ----------------------------------------------------------------------

  logic noc_rst_seen_dfi;
  logic dfi_rst_seen_noc;
  logic dfi_port_enable;
  logic noc_port_enable;

  arb_reset_sync u_reset_sync_noc_on_dfi (
    .clk   (clk_dfi_tree),
    .rst_n (rst_noc_n),
    .rst   (noc_rst_seen_dfi)
  );

  arb_reset_sync u_reset_sync_dfi_on_noc (
    .clk   (clk_noc_tree),
    .rst_n (rst_dfi_n),
    .rst   (dfi_rst_seen_noc)
  );

  // The record of transfers already sent to the memory clears only in a
  // reset that overlaps rst_noc_n, as at power-up. A clk_dfi reset alone
  // keeps it, since the memory does not see that reset.
  logic dfi_history_rst;

  assign dfi_history_rst = dfi_rst & noc_rst_seen_dfi;

  arb_port_enable u_port_enable_dfi (
    .clk            (clk_dfi_tree),
    .rst            (dfi_rst),
    .other_rst      (noc_rst_seen_dfi),
    .test_mode_seen (dfi_test_mode_seen),
    .scan_selected  (dfi_scan_selected),
    .enable         (dfi_port_enable)
  );

  arb_port_enable u_port_enable_noc (
    .clk            (clk_noc_tree),
    .rst            (noc_rst),
    .other_rst      (dfi_rst_seen_noc),
    .test_mode_seen (noc_test_mode_seen),
    .scan_selected  (noc_scan_selected),
    .enable         (noc_port_enable)
  );

  // ----------------------------------------------------------------------
  // Port arrays
  // ----------------------------------------------------------------------

  logic [LANES-1:0]                 ig_valid;
  logic [LANES-1:0]                 ig_ready;
  logic [LANES-1:0][DESC_WIDTH-1:0] ig_desc;
  logic [CHANNELS-1:0]                 eg_valid;
  logic [CHANNELS-1:0]                 eg_ready;
  logic [CHANNELS-1:0][DESC_WIDTH-1:0] eg_desc;
  logic [CHANNELS-1:0]                 eg_refresh;

  assign ig_valid[0] = ig0_valid;
  assign ig_desc[0]  = ig0_desc;
  assign ig0_ready   = ig_ready[0];
  assign ig_valid[1] = ig1_valid;
  assign ig_desc[1]  = ig1_desc;
  assign ig1_ready   = ig_ready[1];
  assign ig_valid[2] = ig2_valid;
  assign ig_desc[2]  = ig2_desc;
  assign ig2_ready   = ig_ready[2];
  assign ig_valid[3] = ig3_valid;
  assign ig_desc[3]  = ig3_desc;
  assign ig3_ready   = ig_ready[3];

  assign eg_ready[0]  = eg0_ready;
  assign eg0_valid    = eg_valid[0];
  assign eg0_desc     = eg_desc[0];
  assign eg0_refresh  = eg_refresh[0];
  assign eg_ready[1]  = eg1_ready;
  assign eg1_valid    = eg_valid[1];
  assign eg1_desc     = eg_desc[1];
  assign eg1_refresh  = eg_refresh[1];
  assign eg_ready[2]  = eg2_ready;
  assign eg2_valid    = eg_valid[2];
  assign eg2_desc     = eg_desc[2];
  assign eg2_refresh  = eg_refresh[2];
  assign eg_ready[3]  = eg3_ready;
  assign eg3_valid    = eg_valid[3];
  assign eg3_desc     = eg_desc[3];
  assign eg3_refresh  = eg_refresh[3];
  assign eg_ready[4]  = eg4_ready;
  assign eg4_valid    = eg_valid[4];
  assign eg4_desc     = eg_desc[4];
  assign eg4_refresh  = eg_refresh[4];
  assign eg_ready[5]  = eg5_ready;
  assign eg5_valid    = eg_valid[5];
  assign eg5_desc     = eg_desc[5];
  assign eg5_refresh  = eg_refresh[5];
  assign eg_ready[6]  = eg6_ready;
  assign eg6_valid    = eg_valid[6];
  assign eg6_desc     = eg_desc[6];
  assign eg6_refresh  = eg_refresh[6];
  assign eg_ready[7]  = eg7_ready;
  assign eg7_valid    = eg_valid[7];
  assign eg7_desc     = eg_desc[7];
  assign eg7_refresh  = eg_refresh[7];

  // ----------------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------------

  config_t          config_dfi;
  logic             config_loaded;
  logic [LANES-1:0] parity_error;

  arb_regs u_regs (
    .pclk          (pclk_tree),
    .apb_rst       (apb_rst),
    .apb_sel       (apb_sel),
    .apb_enable    (apb_enable),
    .apb_write     (apb_write),
    .apb_addr      (apb_addr),
    .apb_wdata     (apb_wdata),
    .apb_rdata     (apb_rdata),
    .apb_ready     (apb_ready),
    .apb_slverr    (apb_slverr),
    .irq           (irq),
    .clk_dfi       (clk_dfi_tree),
    .dfi_rst       (dfi_rst),
    .cfg           (config_dfi),
    .cfg_loaded    (config_loaded),
    .parity_error  (parity_error)
  );

  // ----------------------------------------------------------------------
  // Ingress lanes
  // ----------------------------------------------------------------------

  logic [LANES-1:0]                 lane_valid;
  logic [LANES-1:0][DESC_WIDTH-1:0] lane_desc;
  logic [CHANNELS-1:0]              pc_ready;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    arb_lane u_lane (
      .clk_noc      (clk_noc_tree),
      .noc_rst      (noc_rst),
      .clk_dfi      (clk_dfi_tree),
      .dfi_rst      (dfi_rst),
      .port_enable  (noc_port_enable),
      .ig_valid     (ig_valid[lane]),
      .ig_ready     (ig_ready[lane]),
      .ig_desc      (ig_desc[lane]),
      .out_valid    (lane_valid[lane]),
      .out_desc     (lane_desc[lane]),
      .pc_ready     (pc_ready[2*lane+1:2*lane]),
      .parity_error (parity_error[lane])
    );
  end

  // ----------------------------------------------------------------------
  // Pseudo-channels
  // ----------------------------------------------------------------------

  for (genvar pc = 0; pc < CHANNELS; pc++) begin : g_pc
    logic in_valid;

    assign in_valid = lane_valid[pc/2] & (lane_desc[pc/2][DESC_PC] == 1'(pc % 2));

    arb_pc #(
      .QUEUE_DEPTH (QUEUE_DEPTH),
      .PC_INDEX    (pc)
    ) u_pc (
      .clk         (clk_dfi_tree),
      .rst         (dfi_rst),
      .history_rst (dfi_history_rst),
      .cfg         (config_dfi),
      .cfg_loaded  (config_loaded),
      .port_enable (dfi_port_enable),
      .in_valid    (in_valid),
      .in_desc     (lane_desc[pc/2]),
      .in_ready    (pc_ready[pc]),
      .eg_valid    (eg_valid[pc]),
      .eg_ready    (eg_ready[pc]),
      .eg_desc     (eg_desc[pc]),
      .eg_refresh  (eg_refresh[pc])
    );
  end

  // ----------------------------------------------------------------------
  // Scan
  // ----------------------------------------------------------------------

  // Chains are stitched in the layout; the outputs stay low until then.
  assign scan_out = '0;

endmodule
