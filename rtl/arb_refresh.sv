// ----------------------------------------------------------------------
// arb_refresh.sv: per-bank refresh due counts and release queue
// ----------------------------------------------------------------------

module arb_refresh
  import arb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  history_rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t               cfg,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                  ref_request,
  output logic                  ref_forced,
  output logic [BANK_WIDTH-1:0] ref_bank,
  input  logic                  ref_issue,
  input  logic                  ref_transfer,

  output logic [BANKS-1:0]      blocked,
  output logic                  release_valid,
  output logic [BANK_WIDTH-1:0] release_bank
);

  localparam int GROUPS      = 8;
  localparam int GROUP_SIZE  = BANKS / GROUPS;
  localparam int GROUP_WIDTH = $clog2(GROUP_SIZE);
  localparam int GROUP_BITS  = $clog2(GROUPS);
  localparam int PAIRS       = GROUP_SIZE / 2;
  localparam int ENTRIES     = 4;
  localparam int COUNT_MAX   = 15;

  typedef struct packed {
    logic [3:0]            count;
    logic [BANK_WIDTH-1:0] bank;
  } candidate_t;

  // Higher due count wins, the low side keeps ties
  function automatic candidate_t higher(candidate_t low, candidate_t high);
    return (high.count > low.count) ? high : low;
  endfunction

  // The release queue acts on a registered copy of the issue, to keep the
  // late issue decision off most of the unit. Only the blocked set, the
  // sweep restart and the candidate take ref_issue itself. ref_bank holds
  // the issued bank until the restarted sweep ends.
  //
  // The due counts, the interval, the blocked set and the release queue
  // record what the memory has been sent, so only history_rst clears them.
  // A clk_dfi reset alone restarts the search and cancels the refreshes
  // that have issued but not transferred, which stay due.
  logic issue_seen;

  // Release queue state, also read by the count update
  logic [ENTRIES-1:0]    entry_valid;
  logic [ENTRIES-1:0]    entry_started;
  logic [ENTRIES-1:0]    entry_expired;
  logic [BANK_WIDTH-1:0] entry_bank  [ENTRIES];
  logic [9:0]            entry_timer [ENTRIES];
  logic [1:0]            write_pointer;
  logic [1:0]            start_pointer;
  logic [1:0]            release_pointer;
  logic                  transfer_seen;
  logic [9:0]            transfer_rfcpb;

  always_ff @(posedge clk) begin
    if (history_rst)
      issue_seen <= 1'b0;
    else
      issue_seen <= ref_issue;
  end

  // ====================================================================
  // Interval timer
  // ====================================================================

  logic [9:0] interval_count;
  logic       interval_elapsed;

  // The count runs down from ref_interval, and an interval of zero acts as one
  assign interval_elapsed = interval_count <= 10'd1;

  always_ff @(posedge clk) begin
    if (history_rst || interval_elapsed)
      interval_count <= cfg.ref_interval;
    else
      interval_count <= interval_count - 10'd1;
  end

  // ====================================================================
  // Due counts
  // ====================================================================

  logic [3:0]            due_count [BANKS];
  logic                  decrement_seen;
  logic                  increment_owed;
  logic                  increment_done;
  logic [BANK_WIDTH-1:0] increment_bank;
  logic [BANK_WIDTH-1:0] increment_bank_next;
  logic                  update_valid;
  logic [BANK_WIDTH-1:0] update_bank;
  logic [3:0]            update_count;
  logic [3:0]            update_value;

  // The counts have one write port, whose bank is chosen a cycle ahead. A
  // count decrements at its refresh's transfer, so a refresh cancelled by a
  // reset stays due. The decrement lands two edges after the transfer,
  // while the bank is still blocked and ignored by the search, and an
  // increment that meets it waits one cycle. Only an interval of one cycle
  // can lose a tick that way.
  assign update_valid        = decrement_seen || increment_owed;
  assign update_count        = due_count[update_bank];
  assign increment_done      = increment_owed && !decrement_seen;
  assign increment_bank_next = increment_bank + BANK_WIDTH'(increment_done);

  always_comb begin
    if (decrement_seen)
      update_value = update_count - 4'd1;
    else if (update_count == 4'(COUNT_MAX))
      update_value = update_count;
    else
      update_value = update_count + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (history_rst) begin
      decrement_seen <= 1'b0;
      increment_owed <= 1'b0;
      increment_bank <= '0;
    end else begin
      decrement_seen <= transfer_seen;

      if (interval_elapsed)
        increment_owed <= 1'b1;
      else if (increment_done)
        increment_owed <= 1'b0;

      increment_bank <= increment_bank_next;
    end
    update_bank <= transfer_seen ? entry_bank[start_pointer] : increment_bank_next;
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (history_rst)
        due_count[bank] <= '0;
      else if (update_valid && update_bank == BANK_WIDTH'(bank))
        due_count[bank] <= update_value;
    end
  end

  // ====================================================================
  // Highest-count search
  // ====================================================================

  // A sweep reads one group of eight banks per cycle and keeps the best so
  // far. Ties stay with the earlier, lower-numbered bank.
  logic [GROUPS-1:0]      read_select;
  logic [GROUP_BITS-1:0]  read_group;
  candidate_t             window_leaf [GROUP_SIZE];
  candidate_t             window_pair [PAIRS];
  logic                   window_valid;
  logic [GROUP_BITS-1:0]  window_group;
  logic [3:0]             pair_count  [PAIRS];
  logic                   pair_bank   [PAIRS];
  candidate_t             window_best;
  candidate_t             sweep_best;
  candidate_t             sweep_next;
  logic                   sweep_done;

  // Window read and first compare level
  // The group select is one-hot in flops to shorten the read.
  always_comb begin
    read_group = '0;
    for (int group = 0; group < GROUPS; group++)
      if (read_select[group])
        read_group = read_group | GROUP_BITS'(group);

    for (int i = 0; i < GROUP_SIZE; i++) begin
      logic [3:0] count;
      logic       bank_blocked;

      count        = '0;
      bank_blocked = 1'b0;
      for (int group = 0; group < GROUPS; group++) begin
        if (read_select[group]) begin
          count        = count | due_count[group * GROUP_SIZE + i];
          bank_blocked = bank_blocked | blocked[group * GROUP_SIZE + i];
        end
      end
      window_leaf[i].count = bank_blocked ? 4'd0 : count;
      window_leaf[i].bank  = BANK_WIDTH'(i);
    end

    for (int i = 0; i < PAIRS; i++)
      window_pair[i] = higher(window_leaf[2 * i], window_leaf[2 * i + 1]);
  end

  // An issue restarts the sweep, because the blocked bits read so far
  // predate it
  always_ff @(posedge clk) begin
    if (rst || ref_issue) begin
      read_select  <= GROUPS'(1);
      window_valid <= 1'b0;
      sweep_done   <= 1'b0;
    end else begin
      read_select  <= {read_select[GROUPS-2:0], read_select[GROUPS-1]};
      window_valid <= 1'b1;
      sweep_done   <= window_valid && window_group == '1;
    end
  end

  always_ff @(posedge clk) begin
    window_group <= read_group;
    for (int i = 0; i < PAIRS; i++) begin
      pair_count[i] <= window_pair[i].count;
      pair_bank[i]  <= window_pair[i].bank[0];
    end
  end

  // Window best and running best
  always_comb begin
    candidate_t pair [PAIRS];
    candidate_t half [2];

    for (int i = 0; i < PAIRS; i++) begin
      pair[i].count = pair_count[i];
      pair[i].bank  = {window_group, (GROUP_WIDTH-1)'(i), pair_bank[i]};
    end
    for (int i = 0; i < 2; i++)
      half[i] = higher(pair[2 * i], pair[2 * i + 1]);
    window_best = higher(half[0], half[1]);

    if (window_group == '0)
      sweep_next = window_best;
    else
      sweep_next = higher(sweep_best, window_best);
  end

  always_ff @(posedge clk) begin
    sweep_best <= sweep_next;
  end

  // ====================================================================
  // Candidate outputs
  // ====================================================================

  logic release_full;
  logic candidate_valid;
  logic candidate_forced;
  logic candidate_valid_next;
  logic candidate_forced_next;
  logic request_next;

  // A finished sweep replaces the candidate. An issue withdraws it until the
  // next full sweep, and a full release queue holds the request low. The
  // queue entry of an issue is written a cycle late, which the withdrawn
  // candidate covers.
  always_comb begin
    if (sweep_done) begin
      candidate_valid_next  = sweep_best.count != 4'd0;
      candidate_forced_next = sweep_best.count >= cfg.postpone_limit;
    end else begin
      candidate_valid_next  = candidate_valid;
      candidate_forced_next = candidate_forced;
    end
    request_next = candidate_valid_next && !ref_issue && !release_full;
  end

  always_ff @(posedge clk) begin
    if (rst || ref_issue) begin
      candidate_valid  <= 1'b0;
      candidate_forced <= 1'b0;
    end else begin
      candidate_valid  <= candidate_valid_next;
      candidate_forced <= candidate_forced_next;
    end

    if (rst) begin
      ref_request <= 1'b0;
      ref_forced  <= 1'b0;
    end else begin
      ref_request <= request_next;
      ref_forced  <= request_next && candidate_forced_next;
    end

    // An issue on the edge that a reset arrives still writes its queue
    // entry with this bank one edge later
    if (history_rst)
      ref_bank <= '0;
    else if (sweep_done && !ref_issue)
      ref_bank <= sweep_best.bank;
  end

  // ====================================================================
  // Release queue
  // ====================================================================

  logic [ENTRIES-1:0]    entry_cancel;

  // ref_transfer follows egress ready, so it is registered before use. The
  // timer then starts one edge late and the entry releases at a count of two,
  // which still clears the bank t_rfcpb edges after its transfer (two at
  // least). The expired flag holds that comparison in a flop. t_rfcpb is
  // registered with the transfer, because a reset in the transfer's cycle
  // sets the register copy to its defaults on that same edge.
  //
  // From the second edge of a reset every entry that has not started is
  // cancelled, except one that its transfer starts on the same edge. The
  // port can still transfer in the first cycle of the reset, and after that
  // the egress pipeline has lost the other refreshes, so their entries
  // expire at once and release their banks in queue order. An entry written
  // while the reset lasts is cancelled as it is written.
  logic reset_seen;

  always_ff @(posedge clk) begin
    reset_seen <= rst;
  end

  assign release_valid = entry_valid[release_pointer] && entry_expired[release_pointer];
  assign release_bank  = entry_bank[release_pointer];
  assign release_full  = entry_valid == '1 && !release_valid;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++)
      entry_cancel[entry] = reset_seen && entry_valid[entry] && !entry_started[entry]
                            && !(transfer_seen && start_pointer == 2'(entry));
  end

  always_ff @(posedge clk) begin
    if (history_rst) begin
      transfer_seen   <= 1'b0;
      entry_valid     <= '0;
      entry_started   <= '0;
      write_pointer   <= '0;
      start_pointer   <= '0;
      release_pointer <= '0;
    end else begin
      transfer_seen <= ref_transfer;

      if (release_valid) begin
        entry_valid[release_pointer] <= 1'b0;
        release_pointer              <= release_pointer + 2'd1;
      end

      if (issue_seen) begin
        entry_valid[write_pointer]   <= 1'b1;
        entry_started[write_pointer] <= reset_seen;
        write_pointer                <= write_pointer + 2'd1;
      end

      if (transfer_seen) begin
        entry_started[start_pointer] <= 1'b1;
        start_pointer                <= start_pointer + 2'd1;
      end

      if (reset_seen) begin
        for (int entry = 0; entry < ENTRIES; entry++)
          if (entry_cancel[entry])
            entry_started[entry] <= 1'b1;
        start_pointer <= write_pointer + 2'(issue_seen);
      end
    end
  end

  always_ff @(posedge clk) begin
    transfer_rfcpb <= cfg.t_rfcpb;
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (issue_seen && write_pointer == 2'(entry))
        entry_bank[entry] <= ref_bank;

      if (transfer_seen && start_pointer == 2'(entry))
        entry_timer[entry] <= transfer_rfcpb;
      else if (entry_cancel[entry] || (reset_seen && issue_seen && write_pointer == 2'(entry)))
        entry_timer[entry] <= 10'd0;
      else if (entry_started[entry] && entry_timer[entry] != 10'd0)
        entry_timer[entry] <= entry_timer[entry] - 10'd1;

      if (history_rst)
        entry_expired[entry] <= 1'b0;
      else if (issue_seen && write_pointer == 2'(entry))
        entry_expired[entry] <= reset_seen;
      else if (transfer_seen && start_pointer == 2'(entry))
        entry_expired[entry] <= transfer_rfcpb <= 10'd2;
      else if (entry_cancel[entry])
        entry_expired[entry] <= 1'b1;
      else if (entry_started[entry] && entry_timer[entry] != 10'd0)
        entry_expired[entry] <= entry_timer[entry] <= 10'd3;
    end
  end

  // ====================================================================
  // Blocked set
  // ====================================================================

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (history_rst)
        blocked[bank] <= 1'b0;
      else if (ref_issue && ref_bank == BANK_WIDTH'(bank))
        blocked[bank] <= 1'b1;
      else if (release_valid && release_bank == BANK_WIDTH'(bank))
        blocked[bank] <= 1'b0;
    end
  end

  // ====================================================================
  // Checks
  // ====================================================================

`ifndef SYNTHESIS
  // From a random start the reset synchronizer can hold rst low for the
  // first edges while the flops hold anything. Every check therefore waits
  // until rst has been high at eight clk_dfi edges in a row, as at power-up.
  int reset_edges;

  initial reset_edges = 0;

  always @(posedge clk) begin
    if (reset_edges < 8) reset_edges <= rst ? reset_edges + 1 : 0;
  end

  issue_needs_request:  assert property (@(posedge clk) disable iff (rst || reset_edges < 8) ref_issue |-> ref_request);
  issue_not_blocked:    assert property (@(posedge clk) disable iff (rst || reset_edges < 8) ref_issue |-> !blocked[ref_bank]);
  issue_bank_held:      assert property (@(posedge clk) disable iff (rst || reset_edges < 8) ref_issue |=> $stable(ref_bank));
  issue_has_space:      assert property (@(posedge clk) disable iff (rst || reset_edges < 8) issue_seen |-> !entry_valid[write_pointer]);
  count_above_zero:     assert property (@(posedge clk) disable iff (history_rst || reset_edges < 8) decrement_seen |-> update_count != 4'd0);
  transfer_after_issue: assert property (@(posedge clk) disable iff (rst || reset_edges < 8)
                                         transfer_seen |-> entry_valid[start_pointer] && !entry_started[start_pointer]);
`endif

endmodule
