// ----------------------------------------------------------------------
// arb_regs.sv: APB register file and clk_dfi configuration copy
// ----------------------------------------------------------------------

module arb_regs
  import arb_pkg::*;
(
  input  logic        pclk,
  input  logic        apb_rst,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  // The byte offset in a word and the unassigned write bits are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        irq,

  input  logic        clk_dfi,
  input  logic        dfi_rst,
  output config_t     cfg,
  output logic        cfg_loaded,
  input  logic [3:0]  parity_error
);

  localparam int COUNT_WIDTH = 16;

  typedef struct packed {
    logic    fresh;
    config_t values;
  } snapshot_t;

  typedef logic [LANES-1:0][COUNT_WIDTH-1:0] counts_t;

  // Word indexes of the register map
  localparam logic [9:0] WORD_CTRL       = 10'(ADDR_CTRL >> 2);
  localparam logic [9:0] WORD_TURNAROUND = 10'(ADDR_TURNAROUND >> 2);
  localparam logic [9:0] WORD_REFRESH    = 10'(ADDR_REFRESH >> 2);
  localparam logic [9:0] WORD_MODE       = 10'(ADDR_MODE >> 2);
  localparam logic [9:0] WORD_STARVE     = 10'(ADDR_STARVE >> 2);
  localparam logic [9:0] WORD_IRQ_STATUS = 10'(ADDR_IRQ_STATUS >> 2);
  localparam logic [9:0] WORD_IRQ_MASK   = 10'(ADDR_IRQ_MASK >> 2);
  localparam logic [9:0] WORD_PERR_COUNT = 10'(ADDR_PERR_COUNT >> 2);

  // Crossing signals
  logic      config_request;
  logic      config_request_seen;
  logic      config_ack;
  logic      config_ack_seen;
  snapshot_t config_hold;
  logic      load_request;
  logic      load_request_seen;
  logic      load_request_echo;
  logic      load_echo_seen;
  logic      status_request;
  logic      status_request_seen;
  logic      status_ack;
  logic      status_ack_seen;
  counts_t   status_hold;
  logic      copy_valid;
  logic      copy_valid_seen;
  logic      apb_rst_seen;
  logic      dfi_rst_seen;

  // ====================================================================
  // APB access
  // ====================================================================

  logic [9:0]  word;
  logic        setup;
  logic        access;
  logic        mapped;
  logic        read_only;
  logic        request_error;
  logic        write_access;
  logic [31:0] read_data;

  // apb_ready rises one cycle after the synchronized reset ends. A transfer
  // whose setup phase fell in reset waits in its access phase, and its read
  // data is taken in that waiting cycle. Out of reset every access phase
  // completes with no wait state.
  logic apb_live;

  always_ff @(posedge pclk) begin
    if (apb_rst) apb_live <= 1'b0;
    else         apb_live <= 1'b1;
  end

  assign apb_ready = apb_live;

  assign word          = apb_addr[11:2];
  assign setup         = apb_sel && !apb_enable;
  assign access        = apb_sel && apb_enable;
  assign read_only     = word >= WORD_PERR_COUNT && word < WORD_PERR_COUNT + 10'(LANES);
  assign mapped        = word <= WORD_IRQ_MASK || read_only;
  assign request_error = !mapped || (apb_write && read_only);
  assign write_access  = access && apb_live && apb_write && !request_error;

  // ====================================================================
  // Registers
  // ====================================================================

  config_t          registers;
  logic             config_write;
  logic [LANES-1:0] irq_status;
  logic [LANES-1:0] irq_status_next;
  logic [LANES-1:0] irq_mask;
  logic [LANES-1:0] irq_mask_next;
  logic [LANES-1:0] irq_set;
  counts_t          perr_copy;

  assign config_write = write_access && word <= WORD_STARVE;

  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      registers <= CONFIG_DEFAULT;
    end else if (write_access) begin
      case (word)
        WORD_CTRL: begin
          registers.enable <= apb_wdata[0];
        end
        WORD_TURNAROUND: begin
          registers.t_rtw   <= apb_wdata[5:0];
          registers.t_wtr_s <= apb_wdata[13:8];
          registers.t_wtr_l <= apb_wdata[21:16];
          registers.t_sid   <= apb_wdata[29:24];
        end
        WORD_REFRESH: begin
          registers.ref_interval   <= apb_wdata[9:0];
          registers.t_rfcpb        <= apb_wdata[25:16];
          registers.postpone_limit <= apb_wdata[31:28];
        end
        WORD_MODE: begin
          registers.wm_low    <= apb_wdata[4:0];
          registers.wm_high   <= apb_wdata[12:8];
          registers.sid_burst <= apb_wdata[19:16];
        end
        WORD_STARVE: begin
          registers.starve_limit <= apb_wdata[9:0];
        end
        default: ;
      endcase
    end
  end

  // Interrupt status and mask
  // A new event wins over a write-one-to-clear in the same cycle.
  always_comb begin
    irq_status_next = irq_status;
    irq_mask_next   = irq_mask;
    if (write_access && word == WORD_IRQ_STATUS)
      irq_status_next = irq_status & ~apb_wdata[LANES-1:0];
    if (write_access && word == WORD_IRQ_MASK)
      irq_mask_next = apb_wdata[LANES-1:0];
    irq_status_next = irq_status_next | irq_set;
  end

  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      irq_status <= '0;
      irq_mask   <= '0;
      irq        <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_mask   <= irq_mask_next;
      irq        <= |(irq_status_next & irq_mask_next);
    end
  end

  // Read data and error, taken in the setup phase for the access phase, or
  // in the waiting access phase of a transfer set up in reset
  always_comb begin
    read_data = '0;
    case (word)
      WORD_CTRL: begin
        read_data[0] = registers.enable;
      end
      WORD_TURNAROUND: begin
        read_data[5:0]   = registers.t_rtw;
        read_data[13:8]  = registers.t_wtr_s;
        read_data[21:16] = registers.t_wtr_l;
        read_data[29:24] = registers.t_sid;
      end
      WORD_REFRESH: begin
        read_data[9:0]   = registers.ref_interval;
        read_data[25:16] = registers.t_rfcpb;
        read_data[31:28] = registers.postpone_limit;
      end
      WORD_MODE: begin
        read_data[4:0]   = registers.wm_low;
        read_data[12:8]  = registers.wm_high;
        read_data[19:16] = registers.sid_burst;
      end
      WORD_STARVE: begin
        read_data[9:0] = registers.starve_limit;
      end
      WORD_IRQ_STATUS: begin
        read_data[LANES-1:0] = irq_status;
      end
      WORD_IRQ_MASK: begin
        read_data[LANES-1:0] = irq_mask;
      end
      default: begin
        for (int lane = 0; lane < LANES; lane++)
          if (word == WORD_PERR_COUNT + 10'(lane))
            read_data[COUNT_WIDTH-1:0] = perr_copy[lane];
      end
    endcase
  end

  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      apb_rdata  <= '0;
      apb_slverr <= 1'b0;
    end else if (setup || (access && !apb_live)) begin
      apb_rdata  <= read_data;
      apb_slverr <= request_error;
    end
  end

  // ====================================================================
  // Configuration snapshot, pclk side
  // ====================================================================

  logic config_dirty;
  logic config_answer;
  logic config_answered;
  logic config_send;

  // A snapshot goes when the registers have changed, or when clk_dfi asks
  // for a fresh copy, and only after the previous one has been acknowledged,
  // so the held copy never moves under the clk_dfi capture. One fresh
  // snapshot answers each request seen.
  assign config_answer = !load_request_seen && !config_answered;
  assign config_send   = (config_dirty || config_answer) && config_request == config_ack_seen;

  // The request keeps its level through presetn, so the reset itself never
  // looks like a new snapshot to clk_dfi. It clears only while clk_dfi is
  // in reset too, as at power-up.
  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      config_dirty    <= 1'b1;
      config_answered <= 1'b0;
      if (dfi_rst_seen)
        config_request <= 1'b0;
    end else begin
      config_dirty <= config_write || (config_dirty && !config_send);
      if (load_request_seen)
        config_answered <= 1'b0;
      else if (config_send)
        config_answered <= 1'b1;
      if (config_send)
        config_request <= !config_request;
    end
  end

  always_ff @(posedge pclk) begin
    if (!apb_rst && config_send) begin
      config_hold.fresh  <= config_answer;
      config_hold.values <= registers;
    end
  end

  // The echo tells clk_dfi which request level pclk has seen
  always_ff @(posedge pclk) begin
    load_request_echo <= load_request_seen;
  end

  // ====================================================================
  // Configuration copy, clk_dfi side
  // ====================================================================

  logic config_arrived;
  logic retrigger;
  logic apb_rst_late;
  logic pclk_in_reset;

  // load_request is a four-phase line. It falls to ask for a fresh snapshot
  // and rises once one has loaded, or when a reset has met the open request
  // (retrigger). Each level waits for the pclk echo before it changes, so
  // pclk answers every request exactly once and no snapshot sent before a
  // reset can set cfg_loaded. It is forced high only when both sides are in
  // reset, as at power-up.
  //
  // Nothing loads while pclk is in reset, plus one cycle for synchronizer
  // skew, because the request level cleared there can replay an old fresh
  // snapshot. pclk answers again once it is out of reset.
  assign config_arrived = config_request_seen != config_ack;
  assign pclk_in_reset  = apb_rst_seen || apb_rst_late;

  always_ff @(posedge clk_dfi) begin
    apb_rst_late <= apb_rst_seen;
  end

  always_ff @(posedge clk_dfi) begin
    if (dfi_rst && apb_rst_seen) begin
      load_request <= 1'b1;
      retrigger    <= 1'b0;
    end else if (load_request) begin
      if (!cfg_loaded && !dfi_rst && load_echo_seen && !config_arrived)
        load_request <= 1'b0;
    end else begin
      if (dfi_rst)
        retrigger <= 1'b1;
      if (!load_echo_seen && (cfg_loaded || retrigger)) begin
        load_request <= 1'b1;
        retrigger    <= 1'b0;
      end
    end
  end

  // During its reset the clk_dfi side acknowledges whatever arrives without
  // taking it.
  always_ff @(posedge clk_dfi) begin
    if (dfi_rst) begin
      cfg        <= CONFIG_DEFAULT;
      cfg_loaded <= 1'b0;
      config_ack <= config_request_seen;
    end else if (config_arrived) begin
      cfg        <= config_hold.values;
      cfg_loaded <= cfg_loaded || (config_hold.fresh && !load_request && !retrigger && !pclk_in_reset);
      config_ack <= config_request_seen;
    end
  end

  // ====================================================================
  // Parity error counters, clk_dfi side
  // ====================================================================

  logic [LANES-1:0] parity_error_seen;
  counts_t          perr_count;
  logic [LANES-1:0] count_enable;
  logic             status_dirty;
  logic             status_send;

  // The error pulses come from the far lanes, so they are registered first
  always_ff @(posedge clk_dfi) begin
    if (dfi_rst)
      parity_error_seen <= '0;
    else
      parity_error_seen <= parity_error;
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      count_enable[lane] = parity_error_seen[lane] && perr_count[lane] != '1;
  end

  always_ff @(posedge clk_dfi) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (dfi_rst)
        perr_count[lane] <= '0;
      else if (count_enable[lane])
        perr_count[lane] <= perr_count[lane] + 1'b1;
    end
  end

  // The counts go back the same way as the snapshot. A reset of either side
  // sends them again.
  assign status_send = status_dirty && status_request == status_ack_seen;

  always_ff @(posedge clk_dfi) begin
    if (dfi_rst) begin
      status_dirty   <= 1'b1;
      status_request <= 1'b0;
    end else begin
      status_dirty <= |parity_error_seen || !copy_valid_seen || (status_dirty && !status_send);
      if (status_send)
        status_request <= !status_request;
    end
  end

  always_ff @(posedge clk_dfi) begin
    if (!dfi_rst && status_send)
      status_hold <= perr_count;
  end

  // ====================================================================
  // Parity error counts, pclk side
  // ====================================================================

  logic status_arrived;

  // A count that differs from the last copy has risen, unless it is zero
  // after a clk_dfi reset. The first copy after a presetn raises nothing.
  assign status_arrived = status_request_seen != status_ack;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      irq_set[lane] = status_arrived
                   && copy_valid
                   && status_hold[lane] != perr_copy[lane]
                   && status_hold[lane] != '0;
  end

  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      copy_valid <= 1'b0;
      status_ack <= status_request_seen;
      perr_copy  <= '0;
    end else if (status_arrived) begin
      copy_valid <= 1'b1;
      status_ack <= status_request_seen;
      perr_copy  <= status_hold;
    end
  end

  // ====================================================================
  // Checks
  // ====================================================================

  config_held: assert property (@(posedge pclk) disable iff (apb_rst)
                                config_request != config_ack_seen |=> $stable(config_hold));
  status_held: assert property (@(posedge clk_dfi) disable iff (dfi_rst)
                                status_request != status_ack_seen |=> $stable(status_hold));

  // ====================================================================
  // Synchronizers
  // ====================================================================

  arb_sync #(
    .WIDTH (5)
  ) u_to_dfi_sync (
    .clk         (clk_dfi),
    .d           ({config_request, load_request_echo, status_ack, copy_valid, apb_rst}),
    .q           ({config_request_seen, load_echo_seen, status_ack_seen, copy_valid_seen, apb_rst_seen}),
    .first_stage ()
  );

  arb_sync #(
    .WIDTH (4)
  ) u_to_pclk_sync (
    .clk         (pclk),
    .d           ({config_ack, load_request, status_request, dfi_rst}),
    .q           ({config_ack_seen, load_request_seen, status_request_seen, dfi_rst_seen}),
    .first_stage ()
  );

endmodule
