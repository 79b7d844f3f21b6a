// ----------------------------------------------------------------------
// arb_pc.sv: pseudo-channel queue, picker, refresh and egress
// ----------------------------------------------------------------------

module arb_pc #(
  parameter int QUEUE_DEPTH = 16,
  parameter int PC_INDEX    = 0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             history_rst,

  // Configuration
  input  arb_pkg::config_t cfg,
  input  logic             cfg_loaded,

  // Requests from the lane
  input  logic             in_valid,
  input  logic [45:0]      in_desc,
  output logic             in_ready,

  // Egress port
  input  logic             port_enable,
  output logic             eg_valid,
  input  logic             eg_ready,
  output logic [45:0]      eg_desc,
  output logic             eg_refresh
);

  import arb_pkg::*;

  // Queue
  logic                        accept;
  logic [QUEUE_DEPTH-1:0]      alloc;
  logic [4:0]                  write_address;
  logic [QUEUE_DEPTH-1:0]      read_candidate;
  logic [QUEUE_DEPTH-1:0]      write_candidate;
  logic [QUEUE_DEPTH-1:0][1:0] entry_sid;
  logic [3:0]                  sid_reads_waiting;

  // Picker and engine
  logic [QUEUE_DEPTH-1:0]      read_mask;
  logic [QUEUE_DEPTH-1:0]      oldest_read;
  logic                        any_read;
  logic                        any_write;
  logic                        pick_enable;
  logic                        pick_write;
  logic [QUEUE_DEPTH-1:0]      pick;
  logic                        issue_data;

  // Refresh
  logic                        ref_request;
  logic                        ref_forced;
  logic [BANK_WIDTH-1:0]       ref_bank;
  logic                        ref_issue;
  logic                        ref_transfer;
  logic [BANKS-1:0]            blocked;
  logic                        release_valid;
  logic [BANK_WIDTH-1:0]       release_bank;

  // Egress and queue RAM read
  logic                        credit_available;
  logic                        ram_read_enable;
  logic [4:0]                  ram_read_address;
  logic [45:0]                 ram_read_data;
  logic [QUEUE_DEPTH-1:0]      read_entry;
  logic                        read_entry_write;
  logic [1:0]                  read_entry_sid;
  logic [1:0]                  read_entry_group;

  // ----------------------------------------------------------------------
  // Request queue
  // ----------------------------------------------------------------------

  arb_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk               (clk),
    .rst               (rst),
    .in_valid          (in_valid),
    .in_write          (in_desc[DESC_DIR]),
    .in_bank           (in_desc[DESC_BANK_HI:DESC_SID_LO]),
    .in_ready          (in_ready),
    .accept            (accept),
    .alloc             (alloc),
    .write_address     (write_address),
    .blocked           (blocked),
    .ref_issue         (ref_issue),
    .ref_bank          (ref_bank),
    .release_valid     (release_valid),
    .release_bank      (release_bank),
    .pick              (pick),
    .read_candidate    (read_candidate),
    .write_candidate   (write_candidate),
    .entry_sid         (entry_sid),
    .sid_reads_waiting (sid_reads_waiting),
    .read_entry        (read_entry),
    .read_entry_write  (read_entry_write),
    .read_entry_sid    (read_entry_sid),
    .read_entry_group  (read_entry_group)
  );

  arb_ram_32x46 u_queue_ram (
    .wclk  (clk),
    .wen   (accept),
    .waddr (write_address),
    .wdata (in_desc),
    .rclk  (clk),
    .ren   (ram_read_enable),
    .raddr (ram_read_address),
    .rdata (ram_read_data)
  );

  // ----------------------------------------------------------------------
  // Pick loop
  // ----------------------------------------------------------------------

  arb_age_picker #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_picker (
    .clk             (clk),
    .alloc           (alloc),
    .read_candidate  (read_candidate),
    .read_mask       (read_mask),
    .write_candidate (write_candidate),
    .pick_enable     (pick_enable),
    .pick_write      (pick_write),
    .oldest_read     (oldest_read),
    .any_read        (any_read),
    .any_write       (any_write),
    .pick            (pick)
  );

  arb_direction #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_direction (
    .clk               (clk),
    .rst               (rst),
    .enable            (cfg_loaded & cfg.enable),
    .wm_low            (cfg.wm_low),
    .wm_high           (cfg.wm_high),
    .sid_burst         (cfg.sid_burst),
    .starve_limit      (cfg.starve_limit),
    .accept            (accept),
    .accept_write      (in_desc[DESC_DIR]),
    .entry_sid         (entry_sid),
    .sid_reads_waiting (sid_reads_waiting),
    .oldest_read       (oldest_read),
    .any_read          (any_read),
    .any_write         (any_write),
    .read_mask         (read_mask),
    .pick_enable       (pick_enable),
    .pick_write        (pick_write),
    .credit_available  (credit_available),
    .ref_request       (ref_request),
    .ref_forced        (ref_forced),
    .issue_data        (issue_data),
    .ref_issue         (ref_issue)
  );

  // ----------------------------------------------------------------------
  // Refresh slotting
  // ----------------------------------------------------------------------

  arb_refresh u_refresh (
    .clk           (clk),
    .rst           (rst),
    .history_rst   (history_rst),
    .cfg           (cfg),
    .ref_request   (ref_request),
    .ref_forced    (ref_forced),
    .ref_bank      (ref_bank),
    .ref_issue     (ref_issue),
    .ref_transfer  (ref_transfer),
    .blocked       (blocked),
    .release_valid (release_valid),
    .release_bank  (release_bank)
  );

  // ----------------------------------------------------------------------
  // Egress
  // ----------------------------------------------------------------------

  arb_egress #(
    .QUEUE_DEPTH (QUEUE_DEPTH),
    .PC_INDEX    (PC_INDEX)
  ) u_egress (
    .clk              (clk),
    .rst              (rst),
    .history_rst      (history_rst),
    .t_rtw            (cfg.t_rtw),
    .t_wtr_s          (cfg.t_wtr_s),
    .t_wtr_l          (cfg.t_wtr_l),
    .t_sid            (cfg.t_sid),
    .issue_data       (issue_data),
    .issue_refresh    (ref_issue),
    .pick             (pick),
    .ref_bank         (ref_bank),
    .credit_available (credit_available),
    .ram_read_enable  (ram_read_enable),
    .ram_read_address (ram_read_address),
    .ram_read_data    (ram_read_data),
    .read_entry       (read_entry),
    .read_entry_write (read_entry_write),
    .read_entry_sid   (read_entry_sid),
    .read_entry_group (read_entry_group),
    .port_enable      (port_enable),
    .eg_valid         (eg_valid),
    .eg_ready         (eg_ready),
    .eg_desc          (eg_desc),
    .eg_refresh       (eg_refresh),
    .ref_transfer     (ref_transfer)
  );

  // ----------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------

`ifndef SYNTHESIS
  // From a random start the queue can read and write one word before the
  // synchronous reset has acted, so the check waits for eight reset edges.
  int reset_edges;

  initial reset_edges = 0;

  always @(posedge clk) begin
    if (reset_edges < 8) reset_edges <= rst ? reset_edges + 1 : 0;
  end

  queue_ram_collision: assert property (@(posedge clk) disable iff (reset_edges < 8)
    accept && ram_read_enable |-> write_address != ram_read_address);
`endif

endmodule
