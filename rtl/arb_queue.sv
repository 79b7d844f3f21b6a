// ----------------------------------------------------------------------
// arb_queue.sv: request queue entry state and free-entry finder
// ----------------------------------------------------------------------

module arb_queue #(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic                        clk,
  input  logic                        rst,

  // Write side
  input  logic                        in_valid,
  input  logic                        in_write,
  input  logic [5:0]                  in_bank,
  output logic                        in_ready,
  output logic                        accept,
  output logic [QUEUE_DEPTH-1:0]      alloc,
  output logic [4:0]                  write_address,

  // Refresh state
  input  logic [63:0]                 blocked,
  input  logic                        ref_issue,
  input  logic [5:0]                  ref_bank,
  input  logic                        release_valid,
  input  logic [5:0]                  release_bank,

  // Pick side
  input  logic [QUEUE_DEPTH-1:0]      pick,
  output logic [QUEUE_DEPTH-1:0]      read_candidate,
  output logic [QUEUE_DEPTH-1:0]      write_candidate,
  output logic [QUEUE_DEPTH-1:0][1:0] entry_sid,
  output logic [3:0]                  sid_reads_waiting,

  // Entry under RAM read
  input  logic [QUEUE_DEPTH-1:0]      read_entry,
  output logic                        read_entry_write,
  output logic [1:0]                  read_entry_sid,
  output logic [1:0]                  read_entry_group
);

  // Entry state
  logic [QUEUE_DEPTH-1:0]      valid_q;
  logic [QUEUE_DEPTH-1:0]      busy_q;
  logic [QUEUE_DEPTH-1:0]      write_q;
  logic [QUEUE_DEPTH-1:0]      blocked_q;
  logic [QUEUE_DEPTH-1:0][5:0] bank_q;

  logic [QUEUE_DEPTH-1:0]      valid_next;
  logic [QUEUE_DEPTH-1:0]      busy_next;
  logic [QUEUE_DEPTH-1:0]      blocked_next;
  logic                        in_blocked;
  logic                        in_blocked_held;
  logic [QUEUE_DEPTH-1:0]      blocked_held;
  logic [QUEUE_DEPTH-1:0]      release_match;
  logic [QUEUE_DEPTH-1:0]      issue_match;
  logic [QUEUE_DEPTH-1:0]      read_waiting_next;
  logic [QUEUE_DEPTH-1:0][1:0] sid_next;
  logic [3:0]                  sid_reads_next;
  logic [3:0]                  sid_reads_q;

  // Free-entry finder
  logic [QUEUE_DEPTH-1:0]      free_q;
  logic [QUEUE_DEPTH-1:0]      free_next;
  logic [4:0]                  free_address_q;
  logic [4:0]                  free_address_next;
  logic                        ready_q;
  logic                        ready_next;

  // ----------------------------------------------------------------------
  // Allocation
  // ----------------------------------------------------------------------

  assign in_ready      = ready_q;
  assign accept        = in_valid & ready_q;
  assign alloc         = accept ? free_q : '0;
  assign write_address = free_address_q;

  // An entry stays busy until its RAM read, so the finder offers it no
  // earlier than the edge after that read and the RAM never reads and
  // writes one word on one edge.
  assign busy_next = (busy_q & ~read_entry) | alloc;

  // Lowest free entry
  always_comb begin
    logic found;
    found             = 1'b0;
    free_next         = '0;
    free_address_next = '0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (!busy_next[entry] && !found) begin
        free_next[entry]  = 1'b1;
        free_address_next = 5'(entry);
      end
      found = found | ~busy_next[entry];
    end
  end

  assign ready_next = ~&busy_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_q         <= '0;
      free_address_q <= '0;
      ready_q        <= 1'b0;
    end else begin
      free_q         <= free_next;
      free_address_q <= free_address_next;
      ready_q        <= ready_next;
    end
  end

  // ----------------------------------------------------------------------
  // Blocked banks
  // ----------------------------------------------------------------------

  always_comb begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      release_match[entry] = release_valid && release_bank == bank_q[entry];
      issue_match[entry]   = ref_issue && ref_bank == bank_q[entry];
    end
  end

  // Lookup at write, including the bank released and the refresh issued
  // at the same edge
  assign in_blocked_held = blocked[in_bank] & ~(release_valid && release_bank == in_bank);
  assign in_blocked      = in_blocked_held | (ref_issue && ref_bank == in_bank);
  assign blocked_held    = blocked_q & ~release_match;

  always_comb begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      blocked_next[entry] = alloc[entry] ? in_blocked : (blocked_held[entry] | issue_match[entry]);
    end
  end

  // ----------------------------------------------------------------------
  // Entry flops
  // ----------------------------------------------------------------------

  assign valid_next = (valid_q & ~pick) | alloc;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q   <= '0;
      busy_q    <= '0;
      blocked_q <= '0;
    end else begin
      valid_q   <= valid_next;
      busy_q    <= busy_next;
      blocked_q <= blocked_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (alloc[entry]) begin
        write_q[entry] <= in_write;
        bank_q[entry]  <= in_bank;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Reads waiting per stack ID
  // ----------------------------------------------------------------------

  // Registered for the stack ID burst mask, to keep the compare and the
  // reduction out of the pick loop. Picks and refresh issues at this edge
  // are left out on purpose. A picked read becomes the stack ID that the
  // burst follows, so the other stack IDs are still counted exactly, and a
  // bank blocked at this edge can only mask the burst one cycle longer.
  always_comb begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      read_waiting_next[entry] = alloc[entry] ? (~in_write & ~in_blocked_held) : (valid_q[entry] & ~write_q[entry] & ~blocked_held[entry]);
      sid_next[entry]          = alloc[entry] ? in_bank[1:0] : bank_q[entry][1:0];
    end
  end

  always_comb begin
    sid_reads_next = '0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (read_waiting_next[entry]) begin
        sid_reads_next[sid_next[entry]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sid_reads_q <= '0;
    end else begin
      sid_reads_q <= sid_reads_next;
    end
  end

  assign sid_reads_waiting = sid_reads_q;

  // ----------------------------------------------------------------------
  // Outputs
  // ----------------------------------------------------------------------

  assign read_candidate  = valid_q & ~blocked_q & ~write_q;
  assign write_candidate = valid_q & ~blocked_q & write_q;

  // Bank index is {bank, bank group, stack ID}, as in descriptor bits 7:2
  always_comb begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      entry_sid[entry] = bank_q[entry][1:0];
    end
  end

  // Fields of the entry under RAM read
  always_comb begin
    read_entry_write = 1'b0;
    read_entry_sid   = '0;
    read_entry_group = '0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (read_entry[entry]) begin
        read_entry_write = read_entry_write | write_q[entry];
        read_entry_sid   = read_entry_sid | bank_q[entry][1:0];
        read_entry_group = read_entry_group | bank_q[entry][3:2];
      end
    end
  end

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

  pick_only_valid: assert property (@(posedge clk) disable iff (rst || reset_edges < 8) (pick & ~valid_q) == '0);

  alloc_only_free: assert property (@(posedge clk) disable iff (rst || reset_edges < 8) (alloc & busy_q) == '0);

  one_pick: assert property (@(posedge clk) disable iff (rst || reset_edges < 8) $onehot0(pick));
`endif

endmodule
