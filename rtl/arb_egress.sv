// ----------------------------------------------------------------------
// arb_egress.sv: issue pipeline, output buffer and spacing timers
// ----------------------------------------------------------------------

module arb_egress #(
  parameter int QUEUE_DEPTH = 16,
  parameter int PC_INDEX    = 0
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   history_rst,

  // Configuration
  input  logic [5:0]             t_rtw,
  input  logic [5:0]             t_wtr_s,
  input  logic [5:0]             t_wtr_l,
  input  logic [5:0]             t_sid,

  // Issue
  input  logic                   issue_data,
  input  logic                   issue_refresh,
  input  logic [QUEUE_DEPTH-1:0] pick,
  input  logic [5:0]             ref_bank,
  output logic                   credit_available,

  // Queue RAM read
  output logic                   ram_read_enable,
  output logic [4:0]             ram_read_address,
  input  logic [45:0]            ram_read_data,
  output logic [QUEUE_DEPTH-1:0] read_entry,
  input  logic                   read_entry_write,
  input  logic [1:0]             read_entry_sid,
  input  logic [1:0]             read_entry_group,

  // Egress port
  input  logic                   port_enable,
  output logic                   eg_valid,
  input  logic                   eg_ready,
  output logic [45:0]            eg_desc,
  output logic                   eg_refresh,
  output logic                   ref_transfer
);

  import arb_pkg::*;

  localparam int   STORE_DEPTH  = 3;
  localparam int   CREDITS      = STORE_DEPTH + 1;
  localparam logic PC_BIT       = 1'(PC_INDEX % 2);

  // Issue register
  logic                   issue_valid_q;
  logic                   issue_refresh_q;
  logic [QUEUE_DEPTH-1:0] issue_entry_q;
  logic [5:0]             issue_bank_q;

  // RAM read stage
  logic                   fetch_valid_q;
  logic                   fetch_refresh_q;
  logic                   fetch_write_q;
  logic [1:0]             fetch_sid_q;
  logic [1:0]             fetch_group_q;
  logic [5:0]             fetch_bank_q;
  logic [45:0]            refresh_desc;
  logic [45:0]            incoming_desc;

  // Output buffer: head register and store behind it
  logic                   head_full_q;
  logic [45:0]            head_desc_q;
  logic                   head_refresh_q;
  logic [STORE_DEPTH-1:0][45:0] store_desc_q;
  logic [STORE_DEPTH-1:0] store_refresh_q;
  logic [1:0]             store_count_q;
  logic [1:0]             store_read_q;
  logic [1:0]             store_write_q;
  logic                   store_nonempty;
  logic [45:0]            stored_desc;
  logic                   stored_refresh;
  logic [45:0]            refill_desc;
  logic                   refill_refresh;
  logic                   refill_present;
  logic                   head_free;
  logic                   head_load;
  logic                   store_push;
  logic                   store_pop;
  logic                   valid_q;
  logic                   valid_next;
  logic                   transfer;
  logic                   data_transfer;

  // Credits
  logic [2:0]             credit_q;
  logic [2:0]             credit_next;
  logic                   credit_available_q;

  // Spacing timers
  logic [5:0]             since_read_q;
  logic [3:0][5:0]        since_write_group_q;
  logic [3:0][5:0]        since_read_sid_q;
  logic                   head_write;
  logic [1:0]             head_sid;
  logic [1:0]             head_group;
  logic                   stored_write;
  logic [1:0]             stored_sid;
  logic [1:0]             stored_group;
  logic                   rtw_ok;
  logic [3:0]             wtr_l_ok;
  logic [3:0]             wtr_s_ok;
  logic [3:0]             sid_ok;
  logic [3:0]             read_ok_group;
  logic [3:0]             read_ok_sid;
  logic                   head_ok;
  logic                   stored_ok;
  logic                   incoming_ok;
  logic                   hold_valid;
  logic                   pop_present;
  logic                   pop_refresh;
  logic                   pop_ok;
  logic                   pop_valid;

  // ----------------------------------------------------------------------
  // Issue register
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid_q   <= 1'b0;
      issue_refresh_q <= 1'b0;
      issue_entry_q   <= '0;
    end else begin
      issue_valid_q   <= issue_data | issue_refresh;
      issue_refresh_q <= issue_refresh;
      issue_entry_q   <= pick;
    end
  end

  always_ff @(posedge clk) begin
    issue_bank_q <= ref_bank;
  end

  // ----------------------------------------------------------------------
  // Queue RAM read
  // ----------------------------------------------------------------------

  assign read_entry      = issue_entry_q;
  assign ram_read_enable = issue_valid_q & ~issue_refresh_q;

  always_comb begin
    ram_read_address = '0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (issue_entry_q[entry]) begin
        ram_read_address = ram_read_address | 5'(entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid_q   <= 1'b0;
      fetch_refresh_q <= 1'b0;
    end else begin
      fetch_valid_q   <= issue_valid_q;
      fetch_refresh_q <= issue_refresh_q;
    end
  end

  always_ff @(posedge clk) begin
    fetch_write_q <= read_entry_write;
    fetch_sid_q   <= read_entry_sid;
    fetch_group_q <= read_entry_group;
    fetch_bank_q  <= issue_bank_q;
  end

  // Refresh descriptor with even parity
  always_comb begin
    refresh_desc                           = '0;
    refresh_desc[DESC_BANK_HI:DESC_SID_LO] = fetch_bank_q;
    refresh_desc[DESC_PC]                  = PC_BIT;
    refresh_desc[DESC_PARITY]              = ^fetch_bank_q ^ PC_BIT;
  end

  assign incoming_desc = fetch_refresh_q ? refresh_desc : ram_read_data;

  // ----------------------------------------------------------------------
  // Output buffer
  // ----------------------------------------------------------------------

  // Oldest stored descriptor. The read pointer never reaches 3, which the
  // default arm covers without an out-of-range read.
  always_comb begin
    case (store_read_q)
      2'd1: begin
        stored_desc    = store_desc_q[1];
        stored_refresh = store_refresh_q[1];
      end
      2'd2: begin
        stored_desc    = store_desc_q[2];
        stored_refresh = store_refresh_q[2];
      end
      default: begin
        stored_desc    = store_desc_q[0];
        stored_refresh = store_refresh_q[0];
      end
    endcase
  end

  // The store keeps its order behind the head. An arriving descriptor is
  // always written into the store slot under the write pointer, and only
  // counted when it does not go straight to the head, so eg_ready selects
  // nothing but the head register and the counts. A transfer is what the
  // port shows, so the domain's port enable gates it too.
  assign transfer       = eg_valid & eg_ready;
  assign store_nonempty = store_count_q != '0;
  assign refill_desc    = store_nonempty ? stored_desc : incoming_desc;
  assign refill_refresh = store_nonempty ? stored_refresh : fetch_refresh_q;
  assign refill_present = store_nonempty | fetch_valid_q;
  assign head_free      = ~head_full_q | transfer;
  assign head_load      = transfer ? refill_present : (~head_full_q & refill_present);
  assign store_pop      = head_free & store_nonempty;
  assign store_push     = fetch_valid_q & ~(head_free & ~store_nonempty);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_full_q    <= 1'b0;
      head_refresh_q <= 1'b0;
      head_desc_q    <= '0;
    end else begin
      head_full_q <= refill_present | (head_full_q & ~transfer);
      if (head_load) begin
        head_refresh_q <= refill_refresh;
        head_desc_q    <= refill_desc;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      store_count_q <= '0;
      store_read_q  <= '0;
      store_write_q <= '0;
    end else begin
      store_count_q <= store_count_q + 2'(store_push) - 2'(store_pop);
      if (store_pop) begin
        store_read_q <= (store_read_q == 2'(STORE_DEPTH - 1)) ? '0 : store_read_q + 2'd1;
      end
      if (store_push) begin
        store_write_q <= (store_write_q == 2'(STORE_DEPTH - 1)) ? '0 : store_write_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < STORE_DEPTH; slot++) begin
      if (fetch_valid_q && store_write_q == 2'(slot)) begin
        store_desc_q[slot]    <= incoming_desc;
        store_refresh_q[slot] <= fetch_refresh_q;
      end
    end
  end

  assign eg_valid     = valid_q & port_enable;
  assign eg_desc      = head_desc_q;
  assign eg_refresh   = head_refresh_q;
  assign ref_transfer = transfer & head_refresh_q;

  // ----------------------------------------------------------------------
  // Spacing timers
  // ----------------------------------------------------------------------

  // Cycles since the last data transfer of each kind, saturating at 63.
  // The transfers are already on the memory's bus, so a clk_dfi reset alone
  // keeps the timers running and the first picks after it keep their
  // distance from the transfers before it.
  assign data_transfer = transfer & ~head_refresh_q;
  assign head_write    = head_desc_q[DESC_DIR];
  assign head_sid      = head_desc_q[DESC_SID_HI:DESC_SID_LO];
  assign head_group    = head_desc_q[DESC_BG_HI:DESC_BG_LO];

  always_ff @(posedge clk) begin
    if (history_rst) begin
      since_read_q <= '1;
    end else if (data_transfer && !head_write) begin
      since_read_q <= 6'd1;
    end else if (since_read_q != '1) begin
      since_read_q <= since_read_q + 6'd1;
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_timer
    always_ff @(posedge clk) begin
      if (history_rst) begin
        since_write_group_q[index] <= '1;
      end else if (data_transfer && head_write && head_group == 2'(index)) begin
        since_write_group_q[index] <= 6'd1;
      end else if (since_write_group_q[index] != '1) begin
        since_write_group_q[index] <= since_write_group_q[index] + 6'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (history_rst) begin
        since_read_sid_q[index] <= '1;
      end else if (data_transfer && !head_write && head_sid == 2'(index)) begin
        since_read_sid_q[index] <= 6'd1;
      end else if (since_read_sid_q[index] != '1) begin
        since_read_sid_q[index] <= since_read_sid_q[index] + 6'd1;
      end
    end

    // Distances met in the next cycle if nothing transfers now
    assign wtr_l_ok[index] = 7'(since_write_group_q[index]) + 7'd1 >= 7'(t_wtr_l);
    assign wtr_s_ok[index] = 7'(since_write_group_q[index]) + 7'd1 >= 7'(t_wtr_s);
    assign sid_ok[index]   = 7'(since_read_sid_q[index]) + 7'd1 >= 7'(t_sid);
  end

  assign rtw_ok = 7'(since_read_q) + 7'd1 >= 7'(t_rtw);

  // Read spacing by bank group and stack ID of the read
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      read_ok_group[index] = wtr_l_ok[index];
      read_ok_sid[index]   = 1'b1;
      for (int other = 0; other < 4; other++) begin
        if (other != index) begin
          read_ok_group[index] = read_ok_group[index] & wtr_s_ok[other];
          read_ok_sid[index]   = read_ok_sid[index] & sid_ok[other];
        end
      end
    end
  end

  // Candidates for the head in the next cycle
  assign stored_write = stored_desc[DESC_DIR];
  assign stored_sid   = stored_desc[DESC_SID_HI:DESC_SID_LO];
  assign stored_group = stored_desc[DESC_BG_HI:DESC_BG_LO];

  assign head_ok     = head_refresh_q | (head_write ? rtw_ok : read_ok_group[head_group] & read_ok_sid[head_sid]);
  assign stored_ok   = stored_refresh | (stored_write ? rtw_ok : read_ok_group[stored_group] & read_ok_sid[stored_sid]);
  assign incoming_ok = fetch_refresh_q | (fetch_write_q ? rtw_ok : read_ok_group[fetch_group_q] & read_ok_sid[fetch_sid_q]);

  // ----------------------------------------------------------------------
  // Egress valid
  // ----------------------------------------------------------------------

  // Head stays in place
  assign hold_valid = head_full_q ? head_ok : (fetch_valid_q & incoming_ok);

  // Head leaves now. A data transfer holds the bus for two cycles, so the
  // next cycle can carry a refresh only.
  assign pop_present = refill_present;
  assign pop_refresh = refill_refresh;
  assign pop_ok      = store_nonempty ? stored_ok : incoming_ok;
  assign pop_valid   = pop_present & (head_refresh_q ? pop_ok : pop_refresh);

  // Valid stays high until the transfer, even if a register write raises
  // a distance meanwhile
  assign valid_next = transfer ? pop_valid : (valid_q | hold_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= valid_next;
    end
  end

  // ----------------------------------------------------------------------
  // Credits
  // ----------------------------------------------------------------------

  // One credit for each buffer place. A credit is taken at issue and
  // returned at the transfer, so the issue register and the RAM read stage
  // are covered as well.
  assign credit_next = credit_q - 3'(issue_data | issue_refresh) + 3'(transfer);

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q           <= 3'(CREDITS);
      credit_available_q <= 1'b1;
    end else begin
      credit_q           <= credit_next;
      credit_available_q <= credit_next != '0;
    end
  end

  assign credit_available = credit_available_q;

  // ----------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------

`ifndef SYNTHESIS
  // From a random start the reset synchronizer can hold rst low for the
  // first edges while the flops hold anything. Every check therefore waits
  // until rst has been high at eight clk_dfi edges in a row, as at power-up.
  int reset_edges;

  initial reset_edges = 0;

  always @(posedge clk) begin
    if (reset_edges < 8) reset_edges <= rst ? reset_edges + 1 : 0;
  end

  store_no_overflow: assert property (@(posedge clk) disable iff (rst || reset_edges < 8) !(store_push && !store_pop && store_count_q == 2'(STORE_DEPTH)));

  store_behind_head: assert property (@(posedge clk) disable iff (rst || reset_edges < 8) store_nonempty |-> head_full_q);

  valid_with_head: assert property (@(posedge clk) disable iff (rst || reset_edges < 8) valid_q |-> head_full_q);

  issue_with_credit: assert property (@(posedge clk) disable iff (rst || reset_edges < 8) !((issue_data || issue_refresh) && !credit_available_q));
`endif

endmodule
