// ----------------------------------------------------------------------
// normanby_arb_tb.sv: self-checking top-level testbench
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module normanby_arb_tb;

  import arb_pkg::*;
  import arb_ref_model::*;

  // ----------------------------------------------------------------------
  // Run settings
  // ----------------------------------------------------------------------

  localparam real LEAD         = 0.05;
  localparam int  RESET_EDGES  = 3;
  localparam int  GATE_START_EDGES = 2;
  localparam int  LATENCY_MAX  = 12;
  localparam int  PC_RATE_MIN  = 500;
  localparam int  LANE_RATE_MIN = 1000;

  // igL_ready after overlapping resets, in clk_noc edges from the later
  // rise of rst_dfi_n and rst_noc_n (Interface Specification, section 6.3).
  // The bound is judged only on lanes with fewer than REOPEN_ROOM
  // descriptors left in them, so that a kept FIFO cannot be full.
  localparam int  REOPEN_BOUND = 32;
  localparam int  REOPEN_ROOM  = 24;

  localparam logic [31:0] DEFAULT_TURNAROUND_WORD =
    {2'b0, DEFAULT_T_SID, 2'b0, DEFAULT_T_WTR_L, 2'b0, DEFAULT_T_WTR_S, 2'b0, DEFAULT_T_RTW};

  // Timing registers of the 8000 grade (Interface Specification, section
  // 8), written at clk_dfi 1.000 ns before any traffic and after presetn
  localparam real         GRADE_PERIOD_MAX       = 1.05;
  localparam logic [31:0] GRADE_TURNAROUND_WORD  = 32'h050E_0709;
  localparam logic [31:0] GRADE_REFRESH_WORD     = 32'h80A0_003D;

  // test_mode and the resets change this far from every PLL edge
  localparam real         EDGE_CLEARANCE         = 0.15;

  // The test_mode steps of the stalls test, and the stretch in which a reset
  // of one domain alone after a test mode must leave the ports low
  localparam int          STEP_PS                = 10;
  localparam int          STEP_SPAN_PS           = 150;
  localparam int          LONE_QUIET             = 400;

  // Edges after a change of scan_en in which a netlist's switch returns to
  // the PLL clock, four falling edges, and its gate may pass two more
  localparam int          SHIFT_EDGES            = 8;

  // Longest wait in the SG-5 case for a descriptor behind 20 reads on its
  // lane, or for those reads to drain at the bus hold
  localparam int          SG5_MARKER_BOUND       = 200;

  // A request still waiting after this many cycles of full egress service
  // is starved. The largest bound of the Block Specification, section 6.5,
  // is at most 3,504 cycles, with every register field at its largest value
  // and QUEUE_DEPTH 32, and the lane ahead of a request holds at most 32
  // FIFO words and a few stage registers.
  localparam int  SERVICE_BOUND = 4000;

  // Queue depth of the instance, which keeps its default parameters
  localparam int  QUEUE_DEPTH = 16;

  string   test_name;
  int      seed;
  int      window;
  real     dfi_period;
  real     noc_period;
  real     apb_period;
  real     dfi_phase;
  real     noc_phase;
  real     apb_phase;
  longint  watchdog_cycles;
  int      max_errors;
  bit      at_grade;
  bit      grade_writes_skipped;

  // ----------------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------------

  logic        clk_noc;
  logic        clk_dfi;
  logic        pclk;
  logic        scan_clk;
  logic        rst_noc_n;
  logic        rst_dfi_n;
  logic        presetn;

  logic        ig_valid   [4];
  logic        ig_ready   [4];
  logic [45:0] ig_desc    [4];

  logic        eg_valid   [8];
  logic        eg_ready   [8];
  logic [45:0] eg_desc    [8];
  logic        eg_refresh [8];

  logic        apb_sel;
  logic        apb_enable;
  logic        apb_write;
  logic [11:0] apb_addr;
  logic [31:0] apb_wdata;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        irq;

  logic        test_mode;
  logic        scan_en;
  logic        test_trigger;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  normanby_arb dut (
    .clk_noc      (clk_noc),
    .clk_dfi      (clk_dfi),
    .pclk         (pclk),
    .scan_clk     (scan_clk),
    .rst_noc_n    (rst_noc_n),
    .rst_dfi_n    (rst_dfi_n),
    .presetn      (presetn),
    .ig0_valid    (ig_valid[0]),
    .ig0_ready    (ig_ready[0]),
    .ig0_desc     (ig_desc[0]),
    .ig1_valid    (ig_valid[1]),
    .ig1_ready    (ig_ready[1]),
    .ig1_desc     (ig_desc[1]),
    .ig2_valid    (ig_valid[2]),
    .ig2_ready    (ig_ready[2]),
    .ig2_desc     (ig_desc[2]),
    .ig3_valid    (ig_valid[3]),
    .ig3_ready    (ig_ready[3]),
    .ig3_desc     (ig_desc[3]),
    .eg0_valid    (eg_valid[0]),
    .eg0_ready    (eg_ready[0]),
    .eg0_desc     (eg_desc[0]),
    .eg0_refresh  (eg_refresh[0]),
    .eg1_valid    (eg_valid[1]),
    .eg1_ready    (eg_ready[1]),
    .eg1_desc     (eg_desc[1]),
    .eg1_refresh  (eg_refresh[1]),
    .eg2_valid    (eg_valid[2]),
    .eg2_ready    (eg_ready[2]),
    .eg2_desc     (eg_desc[2]),
    .eg2_refresh  (eg_refresh[2]),
    .eg3_valid    (eg_valid[3]),
    .eg3_ready    (eg_ready[3]),
    .eg3_desc     (eg_desc[3]),
    .eg3_refresh  (eg_refresh[3]),
    .eg4_valid    (eg_valid[4]),
    .eg4_ready    (eg_ready[4]),
    .eg4_desc     (eg_desc[4]),
    .eg4_refresh  (eg_refresh[4]),
    .eg5_valid    (eg_valid[5]),
    .eg5_ready    (eg_ready[5]),
    .eg5_desc     (eg_desc[5]),
    .eg5_refresh  (eg_refresh[5]),
    .eg6_valid    (eg_valid[6]),
    .eg6_ready    (eg_ready[6]),
    .eg6_desc     (eg_desc[6]),
    .eg6_refresh  (eg_refresh[6]),
    .eg7_valid    (eg_valid[7]),
    .eg7_ready    (eg_ready[7]),
    .eg7_desc     (eg_desc[7]),
    .eg7_refresh  (eg_refresh[7]),
    .apb_sel      (apb_sel),
    .apb_enable   (apb_enable),
    .apb_write    (apb_write),
    .apb_addr     (apb_addr),
    .apb_wdata    (apb_wdata),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .irq          (irq),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .test_trigger (test_trigger),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ----------------------------------------------------------------------
  // Random numbers
  // ----------------------------------------------------------------------

  // Own generator, so a run repeats whatever the simulator seeds
  longint unsigned random_state;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int below(int limit);
    return limit <= 1 ? 0 : int'(random_word() % limit);
  endfunction

  function automatic int between(int low, int high);
    return low + below(high - low + 1);
  endfunction

  function automatic bit chance(int permille);
    return below(1000) < permille;
  endfunction

  function automatic void shuffle(ref int values [8], input int count);
    for (int entry = count - 1; entry > 0; entry--) begin
      int other = below(entry + 1);
      int value = values[entry];
      values[entry] = values[other];
      values[other]  = value;
    end
  endfunction

  // ----------------------------------------------------------------------
  // Scoreboard and stimulus state
  // ----------------------------------------------------------------------

  arb_scoreboard scoreboard;

  typedef enum int {
    PC_ALTERNATE,
    PC_RANDOM,
    PC_EVEN,
    PC_ODD
  } pc_mode_t;

  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_TOGGLE
  } ready_mode_t;

  typedef struct {
    bit       enable;
    int       rate;
    int       reads;
    pc_mode_t pc_mode;
    int       sid       [2];
    int       group_low;
    int       group_high;
    int       cap       [2];
    int       parity;
    int       withdraw;
    int       hot;
    bit       alternate_write;
    bit       rotate_sid;
  } lane_profile_t;

  lane_profile_t profile        [4];
  arb_request    offer          [4];
  bit            offer_directed [4];
  bit            accepted_now   [4];
  arb_request    directed       [4][$];
  longint        directed_after [4][$];
  int            lane_serial    [4];
  bit            alternate      [4];
  arb_request    watched        [$];
  int            hot_bank       [8];
  bit            next_write     [8];

  ready_mode_t   ready_mode     [8];
  int            ready_permille [8];
  longint        stall_until    [8];

  // Domain time
  longint        dfi_edges;
  longint        noc_edges;
  longint        apb_edges;
  longint        service_clock;

  // Reset pins seen at the edges
  int            dfi_low_edges;
  int            dfi_high_edges;
  int            noc_low_edges;
  int            noc_high_edges;
  int            apb_low_edges;
  int            apb_high_edges;

  // Each pulse gate may hold back the first two edges of its PLL clock
  // after power-up, until its test_mode synchronizer has settled, so the
  // first reset acts later
  bit            dfi_released;
  bit            noc_released;

  function automatic int dfi_reset_edges();
    return dfi_released ? RESET_EDGES : RESET_EDGES + GATE_START_EDGES;
  endfunction

  function automatic int noc_reset_edges();
    return noc_released ? RESET_EDGES : RESET_EDGES + GATE_START_EDGES;
  endfunction

  // Nothing at egress is judged before the first clk_dfi reset has acted,
  // because a random start state may offer anything until then.
  bit            dfi_reset_acted;
  bit            noc_reset_acted;

  // The ports are held low around presetn at the 8000 grade, until the
  // grade's values are back in the registers
  bit            ports_held;
  bit            ready_in_hold;

  // Test modes. The ports may hand over at the first and second edge of
  // their clock after test_mode rises, and stay low from the third until the
  // power-up reset that follows. While the pulse gate is shut the egress
  // descriptors stand still, but for the edges that a trigger may pulse.
  localparam longint NOT_REOPENED = longint'(1) << 60;
  bit            test_seen;
  bit            dfi_quiet;
  bit            noc_quiet;
  longint        dfi_quiet_from;
  longint        noc_quiet_from;
  longint        dfi_window_first;
  longint        dfi_window_last;
  longint        noc_window_first;
  longint        noc_window_last;
  longint        dfi_reopen_edge;
  longint        noc_reopen_edge;
  realtime       mode_rise_time;
  int            mode_rises;
  longint        dfi_shift_window;
  int            dfi_rise_takes;
  int            noc_rise_takes;
  int            dfi_second_takes;
  int            noc_second_takes;
  logic [45:0]   still_desc     [8];
  logic          still_refresh  [8];
  int            ready_grants   [8];

  // Reset episodes
  bit            episode_open;
  bit            episode_overlap;
  bit            in_overlap;
  realtime       dfi_fall_time;
  realtime       noc_fall_time;
  realtime       episode_dfi_fall;
  realtime       overlap_end_time;
  int            episode_loss_base;

  // Overlap of the two resets seen from each clk_dfi reset. A clk_dfi reset
  // clears the record of transfers only when rst_noc_n is low with it at a
  // clk_dfi edge, and either outcome is allowed within RECORD_MARGIN cycles
  // of that.
  localparam int RECORD_MARGIN = 2;
  realtime       noc_rise_time;
  realtime       dfi_rise_time;
  real           dfi_overlap;
  bit            dfi_near;
  record_kind_t  record_kind;

  // igL_ready after overlapping resets
  bit            reopen_armed;
  int            reopen_edges;
  bit            reopen_waiting [4];
  int            reopen_latest;
  int            reopen_episodes;

  // ----------------------------------------------------------------------
  // Clock edges
  // ----------------------------------------------------------------------

  function automatic realtime dfi_edge(longint index);
    return dfi_phase + real'(index - 1) * dfi_period;
  endfunction

  function automatic realtime noc_edge(longint index);
    return noc_phase + real'(index - 1) * noc_period;
  endfunction

  function automatic realtime apb_edge(longint index);
    return apb_phase + real'(index - 1) * apb_period;
  endfunction

  // clk_dfi rising edges at or before a time
  function automatic longint dfi_edges_at(realtime moment);
    if (moment < dfi_phase) return 0;
    return longint'($floor((moment - dfi_phase) / dfi_period)) + 1;
  endfunction

  function automatic longint noc_edges_at(realtime moment);
    if (moment < noc_phase) return 0;
    return longint'($floor((moment - noc_phase) / noc_period)) + 1;
  endfunction

  // clk_dfi rising edges at or before a time, as simulated: every edge
  // lands on the 1 ps grid, and an edge in the same time step as a write
  // samples the old value
  function automatic longint dfi_edges_at_step(realtime moment);
    longint step  = longint'(moment * 1000.0);
    longint count = dfi_edges_at(moment);
    while (count > 0 && longint'(dfi_edge(count) * 1000.0) > step) count--;
    while (longint'(dfi_edge(count + 1) * 1000.0) <= step) count++;
    return count;
  endfunction

  function automatic longint noc_edges_at_step(realtime moment);
    longint step  = longint'(moment * 1000.0);
    longint count = noc_edges_at(moment);
    while (count > 0 && longint'(noc_edge(count) * 1000.0) > step) count--;
    while (longint'(noc_edge(count + 1) * 1000.0) <= step) count++;
    return count;
  endfunction

  function automatic real edge_distance(realtime moment, real phase, real period);
    real offset = (moment - phase) / period;
    real part   = offset - $floor(offset);
    return (part < 0.5 ? part : 1.0 - part) * period;
  endfunction

  // ----------------------------------------------------------------------
  // Errors and verdict
  // ----------------------------------------------------------------------

  function automatic void fail(string message);
    scoreboard.error(message);
  endfunction

  function automatic void stop_on_errors();
    if (scoreboard.errors >= max_errors) begin
      $display("BENCH FAIL: %0d errors in test %s, seed %0d", scoreboard.errors, test_name, seed);
      $finish;
    end
  endfunction

  // ----------------------------------------------------------------------
  // Descriptors
  // ----------------------------------------------------------------------

  // Row bits 14:12 extend the tag, so every descriptor of a run is unique
  function automatic arb_request make_request(int lane, int pc_bit, int write, int bank, bit bad_parity);
    logic [45:0] desc;
    int          serial = lane_serial[lane]++;
    arb_request  request;
    desc          = '0;
    desc[0]       = write[0];
    desc[1]       = pc_bit[0];
    desc[7:2]     = bank[5:0];
    desc[22:8]    = {serial[14:12], random_word() % 4096};
    desc[28:23]   = random_word() % 64;
    desc[40:29]   = serial[11:0];
    desc[44:41]   = random_word() % 16;
    desc          = with_parity(desc);
    if (bad_parity) desc[45] = ~desc[45];
    request = new(desc, lane);
    return request;
  endfunction

  function automatic int bank_index(int sid, int group, int bank);
    return (bank << 4) | (group << 2) | sid;
  endfunction

  function automatic arb_request random_request(int lane);
    lane_profile_t p = profile[lane];
    int pc_bit;
    int port;
    int sid;
    int bank;
    if (!p.enable || !chance(p.rate)) return null;
    case (p.pc_mode)
      PC_ALTERNATE: pc_bit = alternate[lane];
      PC_RANDOM:    pc_bit = below(2);
      PC_EVEN:      pc_bit = 0;
      default:      pc_bit = 1;
    endcase
    port = 2 * lane + pc_bit;
    if (p.cap[pc_bit] > 0 && scoreboard.ports[port].outstanding >= p.cap[pc_bit]) return null;
    alternate[lane] = !alternate[lane];
    if (p.hot > 0 && hot_bank[port] >= 0 && chance(p.hot)) begin
      bank = hot_bank[port];
    end
    else begin
      sid  = p.rotate_sid ? lane_serial[lane] % 4 : p.sid[pc_bit] >= 0 ? p.sid[pc_bit] : below(4);
      bank = (between(p.group_low, p.group_high) << 2) | sid;
    end
    if (p.alternate_write) begin
      next_write[port] = !next_write[port];
      return make_request(lane, pc_bit, next_write[port], bank, chance(p.parity));
    end
    return make_request(lane, pc_bit, chance(p.reads) ? 0 : 1, bank, chance(p.parity));
  endfunction

  function automatic void send(int lane, arb_request request, longint after_noc_edge);
    directed[lane].push_back(request);
    directed_after[lane].push_back(after_noc_edge);
  endfunction

  function automatic void watch(arb_request request, string name, int bound);
    request.watch    = name;
    request.deadline = bound;
    watched.push_back(request);
  endfunction

  // ----------------------------------------------------------------------
  // clk_dfi domain: egress ports
  // ----------------------------------------------------------------------

  bit          egress_held      [8];
  logic [45:0] egress_held_desc [8];
  logic        egress_held_ref  [8];
  logic        middle_valid     [8];
  logic [45:0] middle_desc      [8];
  logic        middle_refresh   [8];
  bit          middle_seen;

  // Transfer counts over a chosen window
  int          pc_window_count  [8];
  int          pc_window_start  [8];
  int          pc_window_end    [8];

  // From the third clk_dfi edge after test_mode rose every egN_valid is low
  // until the power-up reset. The descriptors stand still while the pulse
  // gate is shut, that is from the fourth edge, which the gate never passes,
  // until the third edge after the fall, but for the edges of a trigger.
  function automatic void dfi_test_mode_sample(longint edge_index);
    longint clock_edge = edge_index - 1;
    bit     still;
    if (!dfi_reset_acted) return;
    still = dfi_quiet && clock_edge > dfi_quiet_from && clock_edge < dfi_reopen_edge
         && !(clock_edge >= dfi_window_first && clock_edge <= dfi_window_last)
         && !(clock_edge > dfi_shift_window && clock_edge <= dfi_shift_window + SHIFT_EDGES);
    for (int port = 0; port < 8; port++) begin
      if (dfi_quiet && edge_index >= dfi_quiet_from && eg_valid[port] !== 1'b0)
        fail($sformatf("eg%0d_valid is %b with eg%0d_ready %b at clk_dfi edge %0d, edge %0d after test_mode rose at %0.3f ns, before the power-up reset",
                       port, eg_valid[port], port, eg_ready[port], edge_index, edge_index - dfi_quiet_from + 3, mode_rise_time));
      if (still && (eg_desc[port] !== still_desc[port] || eg_refresh[port] !== still_refresh[port]))
        fail($sformatf("eg%0d_desc moved at clk_dfi edge %0d in a test mode, with the pulse gate shut (%012h, was %012h), edge %0d after test_mode rose at %0.3f ns",
                       port, clock_edge, eg_desc[port], still_desc[port], clock_edge - dfi_quiet_from + 3, mode_rise_time));
      still_desc[port]    = eg_desc[port];
      still_refresh[port] = eg_refresh[port];
    end
  endfunction

  function automatic void dfi_sample(longint edge_index);
    bit quiet;
    bit closed;
    scoreboard.tick(int'(edge_index), $realtime);
    dfi_test_mode_sample(edge_index);
    quiet  = rst_dfi_n === 1'b1 && dfi_low_edges == 0 && !test_seen;
    closed = dfi_quiet && edge_index >= dfi_quiet_from;

    for (int port = 0; port < 8; port++) begin
      logic        valid   = eg_valid[port];
      logic [45:0] desc    = eg_desc[port];
      logic        refresh = eg_refresh[port];
      bit          moved;

      if (!dfi_reset_acted) continue;

      // Reset and unknown values
      if (dfi_low_edges >= dfi_reset_edges() && valid !== 1'b0)
        fail($sformatf("eg%0d_valid is %b while rst_dfi_n has been low for %0d edges", port, valid, dfi_low_edges));
      if (dfi_high_edges >= RESET_EDGES && $isunknown(valid))
        fail($sformatf("eg%0d_valid is unknown after reset", port));
      if (dfi_high_edges >= RESET_EDGES && valid === 1'b1 && ($isunknown(desc) || $isunknown(refresh)))
        fail($sformatf("eg%0d_desc or eg%0d_refresh is unknown while eg%0d_valid is high", port, port, port));

      // Outputs come from flops
      if (middle_seen && (valid !== middle_valid[port]
          || (valid === 1'b1 && (desc !== middle_desc[port] || refresh !== middle_refresh[port]))))
        fail($sformatf("eg%0d outputs changed between the falling and the rising clk_dfi edge", port));

      // Held until the transfer
      if (egress_held[port] && quiet) begin
        if (valid !== 1'b1 || desc !== egress_held_desc[port] || refresh !== egress_held_ref[port])
          fail($sformatf("eg%0d dropped or changed an offer before its transfer (was %012h, now valid %b %012h)",
                         port, egress_held_desc[port], valid, desc));
      end
      if (valid === 1'b1 && !egress_held[port]) scoreboard.offer(port, desc, refresh, dfi_edges);

      // Transfer at this edge, up to the second edge after test_mode rose
      moved = valid === 1'b1 && eg_ready[port] === 1'b1 && !closed;
      if (moved && dfi_quiet) dfi_rise_takes++;
      if (moved && dfi_quiet && edge_index == dfi_quiet_from - 1) dfi_second_takes++;
      if (moved) begin
        scoreboard.transfer(port, desc, refresh);
        if (refresh) hot_bank[port] = desc_bank(desc);
      end
      egress_held[port]      = valid === 1'b1 && eg_ready[port] !== 1'b1 && quiet;
      egress_held_desc[port] = desc;
      egress_held_ref[port]  = refresh;

      // Transfer counts over a chosen window
      if (moved && !refresh && edge_index >= pc_window_start[port] && edge_index < pc_window_end[port])
        pc_window_count[port]++;
    end

    // Watched requests
    foreach (watched[entry]) begin
      if (watched[entry].accepted && !watched[entry].departed && watched[entry].deadline >= 0
          && edge_index > watched[entry].deadline) begin
        fail($sformatf("%s still waiting at its bound, cycle %0d: %s", watched[entry].watch,
                       watched[entry].deadline, watched[entry].text()));
        watched[entry].deadline = -1;
      end
    end

    // Starvation under full egress service
    if (edge_index % 64 == 0) begin
      foreach (scoreboard.ports[port]) begin
        foreach (scoreboard.ports[port].pending[desc]) begin
          arb_request request = scoreboard.ports[port].pending[desc];
          if (request.loss_event < 0 && service_clock - request.accept_service > SERVICE_BOUND) begin
            fail($sformatf("request starved for %0d cycles of full egress service: %s", SERVICE_BOUND, request.text()));
            request.accept_service = service_clock;
          end
        end
      end
    end
    if (rst_dfi_n === 1'b1 && rst_noc_n === 1'b1 && presetn === 1'b1 && scoreboard.settled() && scoreboard.current.enable == 1
        && eg_ready.and() === 1'b1 && !test_seen)
      service_clock++;

    // Reset pin at this edge
    if (rst_dfi_n === 1'b1) begin
      dfi_high_edges++;
      dfi_low_edges = 0;
      dfi_released  = 1'b1;
    end
    else begin
      dfi_low_edges++;
      dfi_high_edges = 0;
      if (dfi_low_edges >= dfi_reset_edges()) dfi_reset_acted = 1'b1;
    end
    stop_on_errors();
  endfunction

  function automatic bit ready_next(int port, longint edge_index);
    if (ports_held) return ready_in_hold;
    if (ready_grants[port] > 0 && eg_valid[port] === 1'b1) begin
      ready_grants[port]--;
      return 1'b1;
    end
    if (edge_index < stall_until[port]) return 1'b0;
    case (ready_mode[port])
      READY_ALWAYS: return 1'b1;
      READY_RANDOM: return chance(ready_permille[port]);
      default:      return edge_index[0];
    endcase
  endfunction

  function automatic void dfi_drive(longint edge_index);
    for (int port = 0; port < 8; port++) begin
      middle_valid[port]   = eg_valid[port];
      middle_desc[port]    = eg_desc[port];
      middle_refresh[port] = eg_refresh[port];
      eg_ready[port]       = ready_next(port, edge_index + 1);
    end
    middle_seen = dfi_high_edges >= RESET_EDGES;
  endfunction

  task automatic dfi_domain();
    for (longint edge_index = 1; ; edge_index++) begin
      #(dfi_edge(edge_index) - LEAD - $realtime);
      dfi_sample(edge_index);
      #(dfi_edge(edge_index) - $realtime);
      clk_dfi   = 1'b1;
      dfi_edges = edge_index;
      #(dfi_edge(edge_index) + dfi_period / 2.0 - $realtime);
      clk_dfi = 1'b0;
      dfi_drive(edge_index);
    end
  endtask

  // ----------------------------------------------------------------------
  // clk_noc domain: ingress lanes
  // ----------------------------------------------------------------------

  logic    middle_ready       [4];
  int      lane_measure_state [4];
  realtime lane_measure_arm   [4];
  realtime lane_measure_start [4];
  realtime lane_measure_end   [4];
  int      lane_measure_count [4];

  function automatic void noc_sample(longint edge_index);
    realtime edge_time = noc_edge(edge_index);
    bit      closed    = noc_quiet && edge_index >= noc_quiet_from;
    for (int lane = 0; lane < 4; lane++) begin
      logic ready = ig_ready[lane];
      bit   moved;

      // Low from the third edge after test_mode rose until the power-up reset
      if (closed && noc_reset_acted && ready !== 1'b0)
        fail($sformatf("ig%0d_ready is %b with ig%0d_valid %b at clk_noc edge %0d, edge %0d after test_mode rose at %0.3f ns, before the power-up reset",
                       lane, ready, lane, ig_valid[lane], edge_index, edge_index - noc_quiet_from + 3, mode_rise_time));

      // Reset and unknown values
      if (noc_low_edges >= noc_reset_edges() && ready !== 1'b0)
        fail($sformatf("ig%0d_ready is %b while rst_noc_n has been low for %0d edges", lane, ready, noc_low_edges));
      if (noc_high_edges >= RESET_EDGES && $isunknown(ready))
        fail($sformatf("ig%0d_ready is unknown after reset", lane));
      if (noc_high_edges >= RESET_EDGES && ready !== middle_ready[lane])
        fail($sformatf("ig%0d_ready changed between the falling and the rising clk_noc edge", lane));

      // Transfer at this edge, up to the second edge after test_mode rose
      moved = ig_valid[lane] === 1'b1 && ready === 1'b1 && !closed;
      accepted_now[lane] = moved;
      if (moved && noc_quiet) noc_rise_takes++;
      if (moved && noc_quiet && edge_index == noc_quiet_from - 1) noc_second_takes++;
      if (moved) begin
        scoreboard.accept(offer[lane], edge_time, dfi_edges_at(edge_time), service_clock);
        if (offer[lane].deadline > 0) offer[lane].deadline += scoreboard.cycle;
      end

      // Steady-state rate, between edges at which the FIFO is full
      case (lane_measure_state[lane])
        1: if (edge_time >= lane_measure_arm[lane] && (ready === 1'b0 || edge_time >= lane_measure_arm[lane] + 300.0 * dfi_period)) begin
          lane_measure_state[lane] = 2;
          lane_measure_start[lane] = edge_time;
          lane_measure_count[lane] = 0;
        end
        2: begin
          if (moved) lane_measure_count[lane]++;
          if (edge_time >= lane_measure_start[lane] + real'(window) * dfi_period
              && (ready === 1'b0 || edge_time >= lane_measure_start[lane] + real'(window + 300) * dfi_period)) begin
            lane_measure_state[lane] = 3;
            lane_measure_end[lane]   = edge_time;
          end
        end
        default: ;
      endcase
    end

    // igL_ready after overlapping resets
    if (reopen_armed) begin
      reopen_edges++;
      for (int lane = 0; lane < 4; lane++) begin
        if (!reopen_waiting[lane]) continue;
        if (ig_ready[lane] === 1'b1) begin
          reopen_waiting[lane] = 1'b0;
          if (reopen_edges - 1 > reopen_latest) reopen_latest = reopen_edges - 1;
        end
        else if (reopen_edges > REOPEN_BOUND) begin
          fail($sformatf("ig%0d_ready did not rise within %0d clk_noc edges after the later of rst_dfi_n and rst_noc_n rose",
                         lane, REOPEN_BOUND));
          reopen_waiting[lane] = 1'b0;
        end
      end
      if (reopen_waiting.or() == 1'b0) reopen_armed = 1'b0;
    end

    // Reset pin at this edge
    if (rst_noc_n === 1'b1) begin
      noc_high_edges++;
      noc_low_edges = 0;
      noc_released  = 1'b1;
    end
    else begin
      noc_low_edges++;
      noc_high_edges = 0;
      if (noc_low_edges >= noc_reset_edges()) noc_reset_acted = 1'b1;
    end
  endfunction

  function automatic void noc_drive(longint edge_index);
    for (int lane = 0; lane < 4; lane++) begin
      middle_ready[lane] = ig_ready[lane];
      if (accepted_now[lane]) begin
        offer[lane]        = null;
        accepted_now[lane] = 1'b0;
      end

      // The fabric may withdraw an offer between transfers
      if (offer[lane] != null && !offer_directed[lane] && profile[lane].withdraw > 0 && chance(profile[lane].withdraw))
        offer[lane] = null;

      if (offer[lane] == null) begin
        if (directed[lane].size() > 0 && directed_after[lane][0] <= edge_index) begin
          offer[lane]          = directed[lane].pop_front();
          offer_directed[lane] = 1'b1;
          void'(directed_after[lane].pop_front());
        end
        else begin
          offer[lane]          = random_request(lane);
          offer_directed[lane] = 1'b0;
        end
      end

      if (offer[lane] != null && !ports_held) begin
        ig_valid[lane] = 1'b1;
        ig_desc[lane]  = offer[lane].desc;
      end
      else begin
        ig_valid[lane] = 1'b0;
        ig_desc[lane]  = {random_word(), random_word()};
      end
    end
  endfunction

  task automatic noc_domain();
    for (longint edge_index = 1; ; edge_index++) begin
      #(noc_edge(edge_index) - LEAD - $realtime);
      noc_sample(edge_index);
      #(noc_edge(edge_index) - $realtime);
      clk_noc   = 1'b1;
      noc_edges = edge_index;
      #(noc_edge(edge_index) + noc_period / 2.0 - $realtime);
      clk_noc = 1'b0;
      noc_drive(edge_index);
    end
  endtask

  // ----------------------------------------------------------------------
  // Handshake outputs move on their own clock's rising edge only
  // ----------------------------------------------------------------------

  // igL_ready and egN_valid come from flops through the port enable's AND
  // gate. A change at any other moment is what an enable held by the raw
  // test_mode would give, at any phase of the clock.
  function automatic bit at_rising_edge(logic clock, realtime edge_time);
    real distance = $realtime - edge_time;
    return clock === 1'b1 && distance < 0.0006 && distance > -0.0006;
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : g_ready_moves
    always @(ig_ready[lane]) begin
      if (noc_edges > 0 && !at_rising_edge(clk_noc, noc_edge(noc_edges)))
        fail($sformatf("ig%0d_ready moved to %b at %0.3f ns, %0.3f ns after clk_noc edge %0d and not on a rising edge",
                       lane, ig_ready[lane], $realtime, $realtime - noc_edge(noc_edges), noc_edges));
    end
  end

  for (genvar port = 0; port < 8; port++) begin : g_valid_moves
    always @(eg_valid[port]) begin
      if (dfi_edges > 0 && !at_rising_edge(clk_dfi, dfi_edge(dfi_edges)))
        fail($sformatf("eg%0d_valid moved to %b at %0.3f ns, %0.3f ns after clk_dfi edge %0d and not on a rising edge",
                       port, eg_valid[port], $realtime, $realtime - dfi_edge(dfi_edges), dfi_edges));
    end
  end

  // ----------------------------------------------------------------------
  // pclk domain: APB master and interrupt
  // ----------------------------------------------------------------------

  typedef enum int {
    APB_IDLE,
    APB_SETUP,
    APB_ACCESS
  } apb_state_t;

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    int          number;
  } apb_item_t;

  apb_item_t   apb_queue [$];
  apb_item_t   apb_current;
  apb_state_t  apb_state;
  int          apb_issued;
  int          apb_completed;
  logic [31:0] apb_last_rdata;
  logic        apb_last_slverr;
  longint      irq_quiet_from;
  bit          apb_release_request;

  function automatic void apb_complete();
    logic [31:0] data  = apb_rdata;
    logic        error = apb_slverr;
    logic [11:0] address = apb_current.address;
    if ($isunknown(error) || (!apb_current.write && $isunknown(data)))
      fail($sformatf("APB access to %03h completed with unknown apb_rdata or apb_slverr", address));
    if (apb_current.write) begin
      if (register_mapped(address) && !register_read_only(address)) begin
        if (error !== 1'b0) fail($sformatf("write to %03h gave apb_slverr", address));
        scoreboard.apb_write(address, apb_current.data);
        if (address == ADDR_IRQ_MASK || address == ADDR_IRQ_STATUS) irq_quiet_from = apb_edges + 3;
      end
      else if (error !== 1'b1) begin
        fail($sformatf("write to %s address %03h completed without apb_slverr",
                       register_mapped(address) ? "read-only" : "unmapped", address));
      end
    end
    else begin
      scoreboard.apb_read(address, data, error);
    end
    apb_last_rdata  = data;
    apb_last_slverr = error;
    apb_completed   = apb_current.number;
  endfunction

  // The APB outputs carry nothing from the rise of test_mode until the
  // power-up reset has ended, and the pclk domain takes the stopped scan_clk
  // while test_mode is high, so presetn counts only the edges after the fall
  function automatic void apb_sample(longint edge_index);
    if (test_seen) begin
      if (presetn !== 1'b1 && test_mode === 1'b1) apb_low_edges = 0;
      else if (presetn !== 1'b1) apb_low_edges++;
      apb_high_edges = 0;
      if (apb_state == APB_ACCESS && apb_ready === 1'b1) begin
        apb_complete();
        apb_state = APB_IDLE;
      end
      return;
    end

    // Reset, ready and unknown values
    if (apb_low_edges >= RESET_EDGES && apb_ready !== 1'b0)
      fail($sformatf("apb_ready is %b while presetn has been low for %0d edges", apb_ready, apb_low_edges));
    if (apb_high_edges >= RESET_EDGES && apb_ready !== 1'b1)
      fail($sformatf("apb_ready is %b although presetn has been high for %0d edges", apb_ready, apb_high_edges));
    if (apb_high_edges >= RESET_EDGES && $isunknown(irq))
      fail("irq is unknown after reset");
    if (apb_low_edges >= RESET_EDGES && irq !== 1'b0)
      fail($sformatf("irq is %b while presetn has been low for %0d edges", irq, apb_low_edges));

    // Interrupt from the status and mask
    if (apb_high_edges >= RESET_EDGES && edge_index >= irq_quiet_from) begin
      if ((scoreboard.status_possible & scoreboard.irq_mask) == 0 && irq !== 1'b0)
        fail($sformatf("irq is high with IRQ_MASK %04b and no parity error possible (%04b)",
                       scoreboard.irq_mask, scoreboard.status_possible));
      if ((scoreboard.status_known & scoreboard.irq_mask) != 0 && irq !== 1'b1)
        fail($sformatf("irq is low with IRQ_STATUS %04b and IRQ_MASK %04b", scoreboard.status_known, scoreboard.irq_mask));
    end

    // Transfer at this edge
    if (apb_state == APB_ACCESS && apb_ready === 1'b1) begin
      apb_complete();
      apb_state = APB_IDLE;
    end

    if (presetn === 1'b1) begin
      apb_high_edges++;
      apb_low_edges = 0;
    end
    else begin
      apb_low_edges++;
      apb_high_edges = 0;
    end
  endfunction

  function automatic void apb_drive();
    if (apb_release_request) begin
      apb_release_request = 1'b0;
      presetn             = 1'b1;
      reset_pins_changed(2, 1'b1);
    end
    case (apb_state)
      APB_SETUP: begin
        apb_enable = 1'b1;
        apb_state  = APB_ACCESS;
      end
      APB_ACCESS: ;
      default: begin
        if (apb_queue.size() > 0) begin
          apb_current = apb_queue.pop_front();
          apb_sel     = 1'b1;
          apb_enable  = 1'b0;
          apb_write   = apb_current.write;
          apb_addr    = apb_current.address;
          apb_wdata   = apb_current.write ? apb_current.data : random_word();
          apb_state   = APB_SETUP;
        end
        else begin
          apb_sel    = 1'b0;
          apb_enable = 1'b0;
          apb_write  = random_word() % 2;
          apb_addr   = random_word() % 4096;
          apb_wdata  = random_word();
        end
      end
    endcase
  endfunction

  task automatic apb_domain();
    for (longint edge_index = 1; ; edge_index++) begin
      #(apb_edge(edge_index) - LEAD - $realtime);
      apb_sample(edge_index);
      #(apb_edge(edge_index) - $realtime);
      pclk      = 1'b1;
      apb_edges = edge_index;
      #(apb_edge(edge_index) + apb_period / 2.0 - $realtime);
      pclk = 1'b0;
      apb_drive();
    end
  endtask

  // ----------------------------------------------------------------------
  // Reset pins and what each reset may lose
  // ----------------------------------------------------------------------

  // which: 0 rst_dfi_n, 1 rst_noc_n, 2 presetn
  function automatic void reset_pins_changed(int which, bit value);
    realtime moment   = $realtime;
    bit      both_low = rst_dfi_n === 1'b0 && rst_noc_n === 1'b0;

    if (which == 2) begin
      if (value) scoreboard.apb_reset_release();
      return;
    end

    if (!episode_open && (rst_dfi_n === 1'b0 || rst_noc_n === 1'b0)) begin
      episode_open      = 1'b1;
      episode_overlap   = 1'b0;
      episode_dfi_fall  = -1.0;
      episode_loss_base = scoreboard.loss_events;
    end
    if (!value) reopen_armed = 1'b0;
    if (which == 0 && !value) begin
      dfi_fall_time = moment;
      dfi_overlap   = 0.0;
      dfi_near      = moment - noc_rise_time < real'(RECORD_MARGIN) * dfi_period;
      if (episode_dfi_fall < 0.0) episode_dfi_fall = moment;
    end
    if (which == 1 && !value) noc_fall_time = moment;

    // Longest stretch with both resets low in this clk_dfi reset
    if (value && (which == 0 ? rst_noc_n === 1'b0 : which == 1 && rst_dfi_n === 1'b0)) begin
      real together = moment - (noc_fall_time > dfi_fall_time ? noc_fall_time : dfi_fall_time);
      if (together > dfi_overlap) dfi_overlap = together;
    end
    if (which == 1 && value) noc_rise_time = moment;

    // rst_noc_n falling just after a clk_dfi reset alone may still count
    if (which == 1 && !value && rst_dfi_n === 1'b1 && record_kind == RECORD_KEPT
        && moment - dfi_rise_time < real'(RECORD_MARGIN) * dfi_period) begin
      record_kind = RECORD_EITHER;
      scoreboard.dfi_record_unsure();
    end
    if (both_low) begin
      episode_overlap = 1'b1;
      in_overlap      = 1'b1;
    end
    if (in_overlap && !both_low) begin
      in_overlap       = 1'b0;
      overlap_end_time = moment;
    end

    // The power-up reset after a test mode opens each domain's ports as its
    // own reset ends. A reset of one domain alone leaves them shut.
    if (value && episode_overlap && test_mode === 1'b0) begin
      if (which == 0) dfi_quiet = 1'b0;
      if (which == 1) noc_quiet = 1'b0;
    end

    // One side alone
    if (which == 0 && value) begin
      if (dfi_overlap > real'(1 + RECORD_MARGIN) * dfi_period) record_kind = RECORD_CLEARED;
      else if (dfi_overlap > 0.0 || dfi_near) record_kind = RECORD_EITHER;
      else record_kind = RECORD_KEPT;
      dfi_rise_time = moment;
      scoreboard.lose_dfi(dfi_fall_time + 4.0 * dfi_period);
      scoreboard.dfi_reset_release(record_kind);
    end
    if (which == 1 && value) scoreboard.lose_noc(noc_fall_time - noc_period, moment);

    // Overlap: a FIFO flush may start up to two synchronizer delays each
    // way after the overlap ends, and takes whatever was accepted before.
    if (episode_open && rst_dfi_n === 1'b1 && rst_noc_n === 1'b1) begin
      if (episode_overlap && test_seen && test_mode === 1'b0) begin
        scoreboard.lose_test_mode();
        test_seen = 1'b0;
        arm_reopen();
      end
      else if (episode_overlap) begin
        arm_reopen();
        scoreboard.lose_overlap(episode_dfi_fall + 4.0 * dfi_period, overlap_end_time + 10.0 * dfi_period);
      end
      episode_open = 1'b0;
    end
  endfunction

  // Descriptors lost in an earlier episode may still count when this one
  // kept its FIFO, so only those lost since it began are left out.
  function automatic void arm_reopen();
    reopen_armed = 1'b1;
    reopen_edges = 0;
    reopen_episodes++;
    for (int lane = 0; lane < 4; lane++) begin
      int held = 0;
      foreach (scoreboard.lane_log[lane][entry]) begin
        arb_request request = scoreboard.lane_log[lane][entry];
        if (!request.departed && !request.test_lost
            && (request.first_loss_event < 0 || request.first_loss_event >= episode_loss_base)) held++;
      end
      reopen_waiting[lane] = held < REOPEN_ROOM;
    end
  endfunction

  task automatic wait_safe(int which);
    real phase  = which == 0 ? dfi_phase  : which == 1 ? noc_phase  : apb_phase;
    real period = which == 0 ? dfi_period : which == 1 ? noc_period : apb_period;
    while (edge_distance($realtime, phase, period) < EDGE_CLEARANCE) #0.13;
  endtask

  task automatic set_reset(int which, bit value);
    wait_safe(which);
    case (which)
      0: rst_dfi_n = value;
      1: rst_noc_n = value;
      default: presetn = value;
    endcase
    reset_pins_changed(which, value);
  endtask

  // ----------------------------------------------------------------------
  // Sequencing tasks
  // ----------------------------------------------------------------------

  task automatic wait_dfi(int cycles);
    repeat (cycles) @(posedge clk_dfi);
  endtask

  task automatic wait_noc(int cycles);
    repeat (cycles) @(posedge clk_noc);
  endtask

  task automatic wait_pclk(int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  task automatic reset_pulse(int which, int cycles);
    set_reset(which, 1'b0);
    case (which)
      0: wait_dfi(cycles);
      1: wait_noc(cycles);
      default: wait_pclk(cycles);
    endcase
    set_reset(which, 1'b1);
  endtask

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] rdata);
    apb_item_t item;
    item.write   = write;
    item.address = address;
    item.data    = data;
    item.number  = ++apb_issued;
    apb_queue.push_back(item);
    while (apb_completed < item.number) @(posedge pclk);
    rdata = apb_last_rdata;
  endtask

  task automatic apb_write_word(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    apb_access(1'b1, address, data, ignored);
  endtask

  task automatic apb_read_word(logic [11:0] address, output logic [31:0] data);
    apb_access(1'b0, address, '0, data);
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected);
    logic [31:0] data;
    apb_read_word(address, data);
    if (data !== expected) fail($sformatf("register %03h read %08h, expected %08h", address, data, expected));
  endtask

  task automatic write_settings(arb_settings settings);
    apb_write_word(ADDR_TURNAROUND, settings.word(ADDR_TURNAROUND));
    apb_write_word(ADDR_REFRESH,    settings.word(ADDR_REFRESH));
    apb_write_word(ADDR_MODE,       settings.word(ADDR_MODE));
    apb_write_word(ADDR_STARVE,     settings.word(ADDR_STARVE));
    apb_write_word(ADDR_CTRL,       settings.word(ADDR_CTRL));
  endtask

  task automatic settle();
    while (!scoreboard.settled()) @(posedge clk_dfi);
  endtask

  // REFRESH with a new ref_interval. With +skip_grade_writes the design
  // keeps the reset values of the other fields and the model the grade's,
  // as after start-up.
  task automatic refresh_write(arb_settings settings);
    arb_settings kept = new();
    kept.ref_interval = settings.ref_interval;
    if (at_grade && grade_writes_skipped) begin
      apb_write_word(ADDR_REFRESH, kept.word(ADDR_REFRESH));
      scoreboard.apb_write(ADDR_REFRESH, settings.word(ADDR_REFRESH));
    end
    else begin
      apb_write_word(ADDR_REFRESH, settings.word(ADDR_REFRESH));
    end
  endtask

  // With +skip_grade_writes the model alone takes the grade's values, so
  // the design keeps its reset values and must break a bound
  task automatic grade_registers();
    if (!at_grade) return;
    if (grade_writes_skipped) begin
      scoreboard.apb_write(ADDR_TURNAROUND, GRADE_TURNAROUND_WORD);
      scoreboard.apb_write(ADDR_REFRESH, GRADE_REFRESH_WORD);
    end
    else begin
      apb_write_word(ADDR_TURNAROUND, GRADE_TURNAROUND_WORD);
      apb_write_word(ADDR_REFRESH, GRADE_REFRESH_WORD);
    end
    if (grade_writes_skipped)
      $display("8000 grade registers at %0.3f ns: TURNAROUND %08h and REFRESH %08h given to the model only",
               $realtime, GRADE_TURNAROUND_WORD, GRADE_REFRESH_WORD);
    else
      $display("8000 grade registers at %0.3f ns: TURNAROUND %08h and REFRESH %08h written",
               $realtime, GRADE_TURNAROUND_WORD, GRADE_REFRESH_WORD);
    settle();
  endtask

  // At the grade presetn comes only with the ports held, until the grade's
  // values are back in the registers
  task automatic hold_for_presetn();
    if (!at_grade) return;
    ports_held    = 1'b1;
    ready_in_hold = 1'b0;
    wait_noc(2);
    wait_dfi(2);
  endtask

  task automatic resume_after_presetn();
    if (!at_grade) return;
    grade_registers();
    ports_held = 1'b0;
  endtask

  // Every change of test_mode goes through here. The first edge of each
  // clock after the change is edge 1. An edge in the same time step as the
  // change may see either value, so it counts as before the rise and as
  // after the fall.
  function automatic void mode_pin(bit value);
    realtime moment = $realtime;
    test_mode = value;
    if (value) begin
      test_seen        = 1'b1;
      dfi_quiet        = 1'b1;
      noc_quiet        = 1'b1;
      mode_rise_time   = moment;
      mode_rises++;
      dfi_quiet_from   = dfi_edges_at_step(moment) + 3;
      noc_quiet_from   = noc_edges_at_step(moment) + 3;
      dfi_reopen_edge  = NOT_REOPENED;
      noc_reopen_edge  = NOT_REOPENED;
      dfi_window_first = 1;
      dfi_window_last  = 0;
      noc_window_first = 1;
      noc_window_last  = 0;
    end
    else begin
      dfi_reopen_edge = dfi_edges_at_step(moment - 0.001) + 3;
      noc_reopen_edge = noc_edges_at_step(moment - 0.001) + 3;
    end
  endfunction

  // In a netlist the synchronizer stages are chain flops, and they shift on
  // the PLL edges that each switch passes around a change of scan_en. A
  // shift that loads nothing can so leave test_mode_synced at 0, and the
  // gate then passes up to two PLL edges once the switch is back on the PLL
  // clock (Interface 7.4). The egress descriptors are not judged for a few
  // edges after each change of scan_en. The probe of the RTL runs still
  // judges every tree edge.
  function automatic void scan_en_pin(bit value);
    scan_en          = value;
    dfi_shift_window = dfi_edges_at_step($realtime);
  endfunction

  // test_mode changes while pclk is low, because the pclk domain then
  // moves to the idle scan_clk, and away from every PLL edge
  task automatic set_test_mode(bit value);
    @(negedge pclk);
    while (edge_distance($realtime, dfi_phase, dfi_period) < EDGE_CLEARANCE
           || edge_distance($realtime, noc_phase, noc_period) < EDGE_CLEARANCE) #0.07;
    mode_pin(value);
  endtask

  // test_mode changes at a chosen phase against one PLL clock (0 clk_dfi,
  // 1 clk_noc): its first edge at least 0.3 ns after pclk falls, or rises,
  // moved by the offset. Each phase of pclk lasts 5 ns, which covers every
  // offset.
  task automatic set_test_mode_at(bit value, int clock, int offset_ps, bit pclk_high);
    real    period = clock == 0 ? dfi_period : noc_period;
    real    phase  = clock == 0 ? dfi_phase : noc_phase;
    longint index;
    if (pclk_high) @(posedge pclk);
    else @(negedge pclk);
    index = longint'($floor(($realtime + 0.3 - phase) / period)) + 2;
    #(phase + real'(index - 1) * period + real'(offset_ps) / 1000.0 - $realtime);
    mode_pin(value);
  endtask

  // Longest wait for a port's next offer with egN_ready low: its bank
  // blocked by a refresh that has just transferred, the release slack,
  // the spacing from the last transfer and the path from the lane
  function automatic int held_offer_bound();
    arb_settings limit   = scoreboard.ceiling();
    int          rfcpb   = limit.t_rfcpb;
    int          spacing = limit.t_rtw;
    foreach (scoreboard.ports[port]) begin
      if (scoreboard.ports[port].rfcpb_ceiling > rfcpb) rfcpb = scoreboard.ports[port].rfcpb_ceiling;
    end
    if (limit.t_wtr_l > spacing) spacing = limit.t_wtr_l;
    if (limit.t_sid > spacing) spacing = limit.t_sid;
    return rfcpb + RELEASE_SLACK + spacing + LATENCY_MAX + BOUND_MARGIN;
  endfunction

  // Every port, or at least one, offers within the bound
  task automatic wait_for_offers(bit every, string episode);
    int bound  = held_offer_bound();
    int waited = 0;
    while ((every ? eg_valid.and() : eg_valid.or()) !== 1'b1 && waited < bound) begin
      wait_dfi(1);
      waited++;
    end
    if ((every ? eg_valid.and() : eg_valid.or()) !== 1'b1)
      fail($sformatf("%s: %s egress port offered within %0d clk_dfi cycles", episode, every ? "not every" : "no", bound));
  endtask

  function automatic lane_profile_t quiet_profile();
    lane_profile_t p;
    p.enable     = 1'b0;
    p.rate       = 1000;
    p.reads      = 500;
    p.pc_mode    = PC_RANDOM;
    p.sid[0]     = -1;
    p.sid[1]     = -1;
    p.group_low  = 0;
    p.group_high = 15;
    p.cap[0]     = 0;
    p.cap[1]     = 0;
    p.parity     = 0;
    p.withdraw   = 0;
    p.hot        = 0;
    p.rotate_sid = 1'b0;
    p.alternate_write = 1'b0;
    return p;
  endfunction

  function automatic void traffic(int rate, int reads, pc_mode_t pc_mode);
    for (int lane = 0; lane < 4; lane++) begin
      profile[lane]         = quiet_profile();
      profile[lane].enable  = 1'b1;
      profile[lane].rate    = rate;
      profile[lane].reads   = reads;
      profile[lane].pc_mode = pc_mode;
    end
  endfunction

  function automatic void traffic_off();
    for (int lane = 0; lane < 4; lane++) profile[lane].enable = 1'b0;
  endfunction

  function automatic void ready_all(ready_mode_t mode, int permille);
    for (int port = 0; port < 8; port++) begin
      ready_mode[port]     = mode;
      ready_permille[port] = permille;
      stall_until[port]    = 0;
    end
  endfunction

  function automatic void stall(int port, int cycles);
    stall_until[port] = dfi_edges + 1 + cycles;
  endfunction

  function automatic bit lanes_idle();
    for (int lane = 0; lane < 4; lane++) begin
      if (offer[lane] != null || directed[lane].size() > 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Every accepted request leaves unless a reset may have lost it
  task automatic drain(int limit);
    int waited = 0;
    traffic_off();
    ready_all(READY_ALWAYS, 1000);
    while ((scoreboard.outstanding_total() > 0 || !lanes_idle()) && waited < limit) begin
      wait_dfi(1);
      waited++;
    end
    if (waited >= limit) begin
      int shown = 0;
      fail($sformatf("%0d requests still outstanding %0d cycles after the traffic stopped", scoreboard.outstanding_total(), limit));
      foreach (scoreboard.ports[port]) begin
        foreach (scoreboard.ports[port].pending[desc]) begin
          if (shown < 4 && scoreboard.ports[port].pending[desc].loss_event < 0)
            fail($sformatf("outstanding: %s", scoreboard.ports[port].pending[desc].text()));
          shown++;
        end
      end
    end
  endtask

  task automatic wait_departed(arb_request requests [$], int limit);
    int waited = 0;
    bit done   = 1'b0;
    while (!done && waited < limit) begin
      done = 1'b1;
      foreach (requests[entry]) begin
        if (!requests[entry].departed) done = 1'b0;
      end
      wait_dfi(1);
      waited++;
    end
    if (!done) begin
      foreach (requests[entry]) begin
        if (!requests[entry].departed)
          fail($sformatf("no transfer within %0d cycles of %s", limit, requests[entry].text()));
      end
    end
  endtask

  // Next refresh transfer on each listed port, at most one interval and a
  // release later
  task automatic await_refresh(int ports [$], string episode);
    int earlier [8];
    int bound  = scoreboard.ceiling().ref_interval + held_offer_bound();
    int waited = 0;
    bit done   = 1'b0;
    foreach (ports[entry]) earlier[ports[entry]] = scoreboard.ports[ports[entry]].refresh_transfers;
    while (!done && waited < bound) begin
      wait_dfi(1);
      waited++;
      done = 1'b1;
      foreach (ports[entry]) if (scoreboard.ports[ports[entry]].refresh_transfers == earlier[ports[entry]]) done = 1'b0;
    end
    foreach (ports[entry]) begin
      if (scoreboard.ports[ports[entry]].refresh_transfers == earlier[ports[entry]])
        fail($sformatf("%s: PC %0d made no refresh within %0d cycles", episode, ports[entry], bound));
    end
  endtask

  function automatic int latest_refresh(int port);
    int latest = NEVER;
    foreach (scoreboard.ports[port].last_refresh[bank])
      if (scoreboard.ports[port].last_refresh[bank] > latest) latest = scoreboard.ports[port].last_refresh[bank];
    return latest;
  endfunction

  // Refreshes must keep pace with the due counts while the ports are idle
  task automatic refresh_idle_window();
    int longest = 0;
    int first;
    int last;
    int length;
    foreach (scoreboard.ports[port]) begin
      if (scoreboard.ports[port].rfcpb_ceiling > longest) longest = scoreboard.ports[port].rfcpb_ceiling;
    end
    length = 3 * (longest + RELEASE_SLACK);
    first  = scoreboard.cycle + 1;
    wait_dfi(length);
    last   = scoreboard.cycle;
    if (scoreboard.current.enable == 0 || !scoreboard.settled()) return;
    foreach (scoreboard.ports[port]) begin
      arb_port state    = scoreboard.ports[port];
      int      slots    = 4 * ((last - first) / (state.rfcpb_ceiling + RELEASE_SLACK) - 1);
      int      owed     = state.gained_at_least(last - RELEASE_SLACK) - state.refreshes_between(NEVER, first);
      int      required = (owed < slots ? owed : slots) - 1;
      int      seen     = state.refreshes_between(first, last);
      if (first < state.liveness_start) continue;
      if (seen < required)
        fail($sformatf("PC %0d made %0d refreshes in %0d idle cycles, at least %0d were due and could issue",
                       port, seen, last - first, required));
    end
  endtask

  // ----------------------------------------------------------------------
  // Power-up and end of run
  // ----------------------------------------------------------------------

  // The resets overlap for at least four pclk cycles. The snapshot request
  // clears only while presetn and the clk_dfi reset are both seen, so a
  // shorter overlap leaves it unknown in a four-state simulation.
  task automatic start_up();
    wait_pclk(5);
    fork
      begin
        wait_dfi(between(6, 20));
        set_reset(0, 1'b1);
      end
      begin
        wait_noc(between(6, 20));
        set_reset(1, 1'b1);
      end
      begin
        wait_pclk(between(4, 6));
        set_reset(2, 1'b1);
      end
    join
    wait_pclk(4);
    apb_expect(ADDR_CTRL, 32'h1);
    grade_registers();
    settle();
  endtask

  task automatic finish_run();
    drain(6000);
    if (scoreboard.current.enable == 0) fail("test ended with CTRL.enable low");
    refresh_idle_window();
    scoreboard.final_checks();
    for (int port = 0; port < 8; port++)
      $display("PC %0d: %0d data transfers (%0d reads, %0d writes), %0d refreshes", port,
               scoreboard.ports[port].data_transfers, scoreboard.ports[port].reads,
               scoreboard.ports[port].writes, scoreboard.ports[port].refresh_transfers);
    for (int lane = 0; lane < 4; lane++)
      $display("lane %0d: %0d descriptors accepted", lane, scoreboard.lane_seq[lane]);
    if (reopen_episodes > 0)
      $display("igL_ready rose at most %0d clk_noc edges after %0d overlapping resets (bound %0d)",
               reopen_latest, reopen_episodes, REOPEN_BOUND);
    if (scoreboard.errors > 0) begin
      $display("BENCH FAIL: %0d errors in test %s, seed %0d", scoreboard.errors, test_name, seed);
    end
    else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // ----------------------------------------------------------------------
  // Settings for the tests
  // ----------------------------------------------------------------------

  // Reset values, or the grade's timing values at the 8000 grade
  function automatic arb_settings base_settings();
    arb_settings s = new();
    if (at_grade) begin
      s.write(ADDR_TURNAROUND, GRADE_TURNAROUND_WORD);
      s.write(ADDR_REFRESH, GRADE_REFRESH_WORD);
    end
    return s;
  endfunction

  function automatic arb_settings random_settings();
    arb_settings s = base_settings();
    s.t_rtw          = between(2, 24);
    s.t_wtr_s        = between(2, 16);
    s.t_wtr_l        = between(s.t_wtr_s, 28);
    s.t_sid          = between(2, 12);
    s.ref_interval   = between(20, 120);
    s.t_rfcpb        = between(40, 180);
    s.postpone_limit = between(1, 8);
    s.wm_low         = between(1, 8);
    s.wm_high        = between(s.wm_low + 2, 24);
    s.sid_burst      = between(1, 8);
    s.starve_limit   = between(16, 200);
    return s;
  endfunction

  task automatic random_register_write();
    arb_settings s = random_settings();
    logic [11:0] address;
    case (below(4))
      0: address = ADDR_TURNAROUND;
      1: address = ADDR_REFRESH;
      2: address = ADDR_MODE;
      default: address = ADDR_STARVE;
    endcase
    apb_write_word(address, s.word(address));
    apb_expect(address, s.word(address));
  endtask

  // ----------------------------------------------------------------------
  // Test: workload
  // ----------------------------------------------------------------------

  // Windows of the rate measurement, each of +window clk_dfi cycles
  localparam int RATE_WINDOWS  = 3;

  // Cycles beyond one round of the banks before the first window, for the
  // queues to fill and the release queue to turn over
  localparam int SETTLE_MARGIN = 500;

  task automatic test_workload();
    arb_settings s = base_settings();
    int pc_rate   = 1000;
    int lane_rate = 100000;
    int build_start;
    int stream_start;
    logic [31:0] data;

    // Due counts built up with picks off, at one gain per cycle. The counts
    // stop one below postpone_limit, so that each bank is forced in its own
    // turn as in a long stream. Counts at postpone_limit would force every
    // bank at once, and that backlog takes over 12,000 cycles to clear at
    // the release queue's pace.
    start_up();
    s.enable = 0;
    apb_write_word(ADDR_CTRL, s.word(ADDR_CTRL));
    settle();
    s.ref_interval = 1;
    build_start    = scoreboard.cycle;
    refresh_write(s);
    wait_dfi(build_start + BANKS * (s.postpone_limit - 1) - scoreboard.cycle);
    s.ref_interval = base_settings().ref_interval;
    refresh_write(s);
    settle();

    // Read stream from empty queues, one stack ID per PC, PCs alternating
    // on each lane
    s.enable = 1;
    apb_write_word(ADDR_CTRL, s.word(ADDR_CTRL));
    stream_start = scoreboard.cycle;
    traffic(1000, 1000, PC_ALTERNATE);
    for (int lane = 0; lane < 4; lane++) begin
      profile[lane].sid[0] = (2 * lane) % 4;
      profile[lane].sid[1] = (2 * lane + 1) % 4;
    end
    ready_all(READY_ALWAYS, 1000);

    // The interval timer runs out its old count before it takes an interval
    // of one, so the build-up loses up to one interval of gains and some
    // banks end a count short. Those are first forced a round later, so the
    // windows start a round of the banks after the stream.
    wait_dfi(BANKS * s.ref_interval + SETTLE_MARGIN);
    for (int port = 0; port < 8; port++)
      $display("PC %0d: %0d data transfers and %0d refreshes in the %0d cycles before the windows", port,
               scoreboard.ports[port].data_transfers,
               scoreboard.ports[port].refreshes_between(stream_start, scoreboard.cycle + 1),
               scoreboard.cycle - stream_start);

    for (int index = 0; index < RATE_WINDOWS; index++) begin
      int first = scoreboard.cycle + 1;
      int refreshes [8];
      bit done = 1'b0;
      for (int port = 0; port < 8; port++) begin
        pc_window_count[port] = 0;
        pc_window_start[port] = first;
        pc_window_end[port]   = first + window;
        refreshes[port]       = scoreboard.ports[port].refresh_transfers;
      end
      for (int lane = 0; lane < 4; lane++) begin
        lane_measure_state[lane] = 1;
        lane_measure_arm[lane]   = $realtime;
      end
      for (int waited = 0; waited < window + 1000 && !done; waited++) begin
        wait_dfi(1);
        done = scoreboard.cycle >= first + window;
        for (int lane = 0; lane < 4; lane++) if (lane_measure_state[lane] != 3) done = 1'b0;
      end

      for (int port = 0; port < 8; port++) begin
        int rate = pc_window_count[port] * 1000 / window;
        refreshes[port] = scoreboard.ports[port].refresh_transfers - refreshes[port];
        $display("window %0d, PC %0d: %0d data transfers and %0d refreshes in %0d cycles from cycle %0d",
                 index, port, pc_window_count[port], refreshes[port], window, first);
        if (refreshes[port] == 0)
          fail($sformatf("window %0d of the rate had no refresh on PC %0d, so refreshes were not yet forced", index, port));
        if (rate < pc_rate) pc_rate = rate;
      end
      $display("window %0d: %0d to %0d refreshes on a PC, one each ref_interval of %0d gives %0d", index,
               refreshes.min()[0], refreshes.max()[0], s.ref_interval, window / s.ref_interval);
      for (int lane = 0; lane < 4; lane++) begin
        real cycles = (lane_measure_end[lane] - lane_measure_start[lane]) / dfi_period;
        int  rate   = lane_measure_state[lane] == 3 ? int'($floor(real'(lane_measure_count[lane]) * 1000.0 / cycles + 0.5)) : 0;
        $display("window %0d, lane %0d: %0d descriptors accepted in %0.1f clk_dfi cycles", index, lane, lane_measure_count[lane], cycles);
        if (rate < lane_rate) lane_rate = rate;
      end
    end

    // Fewest per 1,000 clk_dfi cycles over every window. A PC window spans a
    // fixed number of cycles. A lane window runs between clk_noc edges with
    // the FIFO full, and is rounded to the nearest permille.
    $display("FIGURE pc_rate_permille %0d", pc_rate);
    $display("FIGURE lane_rate_permille %0d", lane_rate);
    if (pc_rate < PC_RATE_MIN)
      $display("pc_rate_permille %0d is below the target of %0d, and the sign-off's goal judges this figure", pc_rate, PC_RATE_MIN);
    if (lane_rate < LANE_RATE_MIN)
      $display("lane_rate_permille %0d is below the target of %0d, and the sign-off's goal judges this figure", lane_rate, LANE_RATE_MIN);

    // Mixed traffic for activity
    traffic(900, 600, PC_RANDOM);
    ready_all(READY_RANDOM, 850);
    for (int step = 0; step < 6; step++) begin
      wait_dfi(250);
      apb_read_word(ADDR_PERR_COUNT + 12'(4 * (step % 4)), data);
      apb_read_word(ADDR_IRQ_STATUS, data);
    end
    finish_run();
  endtask

  // ----------------------------------------------------------------------
  // Test: latency
  // ----------------------------------------------------------------------

  task automatic test_latency();
    localparam int ROUNDS           = 32;
    localparam int ROUND_CYCLES_MAX = 300 + 80;
    arb_settings s = base_settings();
    arb_request  batch [$];
    int          worst      = 0;
    int          first_bank = 0;

    // Refresh far apart, and banks above every bank that can gain a due
    // count before the last round, so that no request meets a refresh
    start_up();
    s.ref_interval = 1023;
    write_settings(s);
    settle();
    ready_all(READY_ALWAYS, 1000);
    foreach (scoreboard.ports[port]) begin
      int gains = (scoreboard.cycle - scoreboard.ports[port].epoch_start) / scoreboard.ports[port].interval_floor + 1;
      if (gains > first_bank) first_bank = gains;
    end
    first_bank += ROUNDS * (ROUND_CYCLES_MAX + 1) / s.ref_interval + 1;
    if (first_bank > 48) fail($sformatf("latency banks would start at %0d", first_bank));

    for (int round = 0; round < ROUNDS; round++) begin
      batch.delete();
      for (int lane = 0; lane < 4; lane++) begin
        arb_request request = make_request(lane, below(2), below(2), between(first_bank, 63), 1'b0);
        send(lane, request, noc_edges + between(0, 7));
        batch.push_back(request);
      end
      wait_departed(batch, 300);
      foreach (batch[entry]) begin
        int latency = int'(batch[entry].offer_edge - batch[entry].accept_edge);
        if (latency > worst) worst = latency;
        if (latency > LATENCY_MAX)
          fail($sformatf("latency %0d clk_dfi cycles above %0d: %s", latency, LATENCY_MAX, batch[entry].text()));
      end
      wait_dfi(between(70, 80));
    end
    $display("FIGURE latency_cycles %0d", worst);

    write_read_history(s);
    saturated_timers(s);
    write_after_lone_read(s);
    finish_run();
  endtask

  // The write flag of the queue entry under RAM read sets the spacing of a
  // descriptor that enters an empty egress straight from the RAM read stage.
  // On each PC and for each queue entry in turn, reads to a bank that a
  // refresh has just blocked hold the entries below it, a lone read leaves,
  // and a write of the same stack ID then takes that entry. It issues into
  // the empty egress and must still keep t_rtw after the read (Block 6.3).
  // At the largest refresh interval the next refresh of each PC leaves one
  // blocked bank and no other refresh for about 1,000 cycles, which takes
  // one PC of each lane at a time. One waiting write is above the high
  // watermark, so it does not wait for the blocked reads, and starvation
  // lies beyond the block.
  task automatic write_after_lone_read(arb_settings s);
    s.t_rtw        = 40;
    s.t_rfcpb      = 1023;
    s.ref_interval = 1023;
    s.wm_low       = 0;
    s.wm_high      = 1;
    s.starve_limit = 1023;
    write_settings(s);
    settle();
    ready_all(READY_ALWAYS, 1000);
    for (int pc_bit = 0; pc_bit < 2; pc_bit++) begin
      int refreshes [8];
      foreach (refreshes[port]) refreshes[port] = scoreboard.ports[port].refresh_transfers;
      fork
        begin
          for (int lane = 0; lane < 4; lane++) begin
            fork
              automatic int port = 2 * lane + pc_bit;
              write_at_each_entry(port, refreshes[port], s.t_rtw);
            join_none
          end
          wait fork;
        end
      join
    end
    s = base_settings();
    s.ref_interval = 1023;
    write_settings(s);
    settle();
  endtask

  task automatic write_at_each_entry(int port, int refreshes, int t_rtw);
    arb_request blockers [$];
    arb_request pair     [$];
    int         waited = 0;
    int         blocked_bank;
    int         nearest = 1000;
    int         bound   = scoreboard.current.ref_interval + held_offer_bound();

    while (scoreboard.ports[port].refresh_transfers == refreshes && waited < bound) begin
      wait_dfi(1);
      waited++;
    end
    if (scoreboard.ports[port].refresh_transfers == refreshes) begin
      fail($sformatf("PC %0d made no refresh within %0d cycles at the largest refresh interval", port, bound));
      return;
    end
    blocked_bank = hot_bank[port];
    for (int entry = 0; entry < 16; entry++) begin
      if (entry > 0) begin
        blockers.push_back(make_request(port / 2, port % 2, 0, blocked_bank, 1'b0));
        send(port / 2, blockers[entry - 1], 0);
      end
      pair.delete();
      pair.push_back(make_request(port / 2, port % 2, 0, bank_index(blocked_bank % 4, 2, 3), 1'b0));
      send(port / 2, pair[0], 0);
      wait_departed(pair, 300);
      pair.push_back(make_request(port / 2, port % 2, 1, bank_index(blocked_bank % 4, 2, 3), 1'b0));
      send(port / 2, pair[1], 0);
      wait_departed(pair, 300);
      if (pair[1].depart_cycle - pair[0].depart_cycle < nearest) nearest = pair[1].depart_cycle - pair[0].depart_cycle;
    end
    $display("PC %0d: writes in each queue entry at least %0d cycles after a lone read (t_rtw %0d)", port, nearest, t_rtw);
    wait_departed(blockers, 1500);
  endtask

  // Every spacing register at its largest value, 63, and single requests
  // further apart than that. Each timer must have saturated, so every
  // request leaves within the latency limit whatever came before it.
  task automatic saturated_timers(arb_settings s);
    // Write, stack ID, bank group and bank
    int shape [6][4] = '{'{0, 0, 0, 2}, '{1, 1, 1, 2}, '{0, 2, 2, 2}, '{0, 3, 1, 2}, '{1, 0, 0, 2}, '{0, 1, 3, 2}};
    s.t_rtw   = 63;
    s.t_wtr_s = 63;
    s.t_wtr_l = 63;
    s.t_sid   = 63;
    write_settings(s);
    settle();
    foreach (shape[step]) begin
      arb_request batch [$];
      for (int port = 0; port < 8; port++) begin
        arb_request request = make_request(port / 2, port % 2, shape[step][0],
                                           bank_index(shape[step][1], shape[step][2], shape[step][3]), 1'b0);
        send(port / 2, request, noc_edges + between(0, 3));
        batch.push_back(request);
      end
      wait_departed(batch, 200);
      foreach (batch[entry]) begin
        int latency = int'(batch[entry].offer_edge - batch[entry].accept_edge);
        if (batch[entry].departed && latency > LATENCY_MAX)
          fail($sformatf("latency %0d clk_dfi cycles with every spacing timer saturated: %s", latency, batch[entry].text()));
      end
      wait_dfi(80);
    end
    s.set_defaults();
    write_settings(s);
    settle();
  endtask

  // Every PC gets two short sequences, all to stack ID 0. In the first,
  // writes to bank groups 0 and 1 are followed by a read to bank group 0.
  // In the second, a write to bank group 0 is followed by reads to bank
  // groups 1 and 0. The last read must keep t_wtr_l from the first write.
  // A sequence only counts when its middle transfer comes early enough
  // that spacing from the last transfer alone would let the read go first.
  task automatic write_read_history(arb_settings s);
    arb_request first  [8];
    arb_request middle [8];
    arb_request last   [8];
    arb_request batch  [$];

    for (int variant = 0; variant < 2; variant++) begin
      batch.delete();
      for (int port = 0; port < 8; port++) begin
        first[port]  = make_request(port / 2, port % 2, 1, bank_index(0, 0, 3), 1'b0);
        middle[port] = make_request(port / 2, port % 2, variant == 0 ? 1 : 0, bank_index(0, 1, 3), 1'b0);
        last[port]   = make_request(port / 2, port % 2, 0, bank_index(0, 0, 2), 1'b0);
        send(port / 2, first[port], 0);
        send(port / 2, middle[port], 0);
        send(port / 2, last[port], 0);
        batch.push_back(first[port]);
        batch.push_back(middle[port]);
        batch.push_back(last[port]);
      end
      wait_departed(batch, 300);

      for (int port = 0; port < 8; port++) begin
        int to_middle = middle[port].depart_cycle - first[port].depart_cycle;
        int to_last   = last[port].depart_cycle - first[port].depart_cycle;
        int allowed   = to_middle + (variant == 0 ? s.t_wtr_s : 2);
        if (!first[port].departed || !middle[port].departed || !last[port].departed) continue;
        $display("PC %0d write history %0d: middle %0d and read %0d cycles after the first write (t_wtr_l %0d)",
                 port, variant, to_middle, to_last, s.t_wtr_l);
        if (to_last < s.t_wtr_l)
          fail($sformatf("PC %0d read to bank group 0 left %0d cycles after the write to bank group 0, t_wtr_l %0d",
                         port, to_last, s.t_wtr_l));
        if (to_middle <= 0 || to_last <= to_middle || allowed >= s.t_wtr_l)
          fail($sformatf("PC %0d write history %0d not reached: middle transfer %0d cycles and read %0d cycles after the first write",
                         port, variant, to_middle, to_last));
      end
      wait_dfi(40);
    end
  endtask

  // ----------------------------------------------------------------------
  // Test: resets
  // ----------------------------------------------------------------------

  // Requests that expose the default spacing if it were used
  arb_request probes [$];

  task automatic spacing_probe();
    // Write, stack ID, bank group and bank
    int shape [6][4] = '{'{0, 0, 0, 1}, '{1, 0, 0, 2}, '{0, 0, 0, 3}, '{0, 1, 1, 1}, '{1, 0, 2, 1}, '{0, 2, 3, 1}};
    probes.delete();
    for (int lane = 0; lane < 4; lane++) begin
      for (int pc_bit = 0; pc_bit < 2; pc_bit++) begin
        foreach (shape[entry]) begin
          arb_request request = make_request(lane, pc_bit, shape[entry][0],
                                             bank_index(shape[entry][1], shape[entry][2], shape[entry][3]), 1'b0);
          send(lane, request, 0);
          probes.push_back(request);
        end
      end
    end
  endtask

  // The probes of each PC must include a read followed by a write at exactly
  // t_rtw, so that the spacing timers, not the traffic, set the distances
  // that the scoreboard checks. Reads of other stack IDs are judged by the
  // rule alone, from the egress transfer cycles: each read that follows a
  // read of another stack ID leaves at least t_sid cycles after it.
  function automatic void probe_distances(arb_settings s);
    for (int port = 0; port < 8; port++) begin
      arb_request left [$];
      arb_request last_read;
      int         rtw = 1000;
      int         sid = 1000;
      foreach (probes[entry]) begin
        if (probes[entry].port == port && probes[entry].departed) left.push_back(probes[entry]);
      end
      left.sort(request) with (request.depart_cycle);
      for (int entry = 1; entry < left.size(); entry++) begin
        int gap = left[entry].depart_cycle - left[entry - 1].depart_cycle;
        if (!left[entry - 1].is_write() && left[entry].is_write() && gap < rtw) rtw = gap;
      end

      // Stack ID changes between consecutive reads
      last_read = null;
      foreach (left[entry]) begin
        if (left[entry].is_write()) continue;
        if (last_read != null && last_read.desc[3:2] != left[entry].desc[3:2]) begin
          int gap = left[entry].depart_cycle - last_read.depart_cycle;
          if (gap < sid) sid = gap;
          if (gap < s.t_sid)
            fail($sformatf("PC %0d probe read of stack ID %0d left %0d cycles after a read of stack ID %0d, below t_sid %0d (%s)",
                           port, left[entry].desc[3:2], gap, last_read.desc[3:2], s.t_sid, left[entry].text()));
        end
        last_read = left[entry];
      end

      $display("PC %0d probes: read to write %0d cycles, stack ID change at least %0d cycles (t_sid %0d)", port, rtw, sid, s.t_sid);
      if (rtw != s.t_rtw)
        fail($sformatf("PC %0d probes not spaced by their timers: read to write %0d (t_rtw %0d)", port, rtw, s.t_rtw));
      if (sid == 1000)
        fail($sformatf("PC %0d probes gave no two consecutive reads of different stack IDs", port));
    end
  endfunction

  // The due counts run on through rst_dfi_n alone, so refreshes that busy
  // traffic has put off still wait behind the release queue after it. A
  // refresh that has issued when the reset arrives never transfers, yet its
  // bank can stay blocked until the release queue reaches it, which the
  // ports do not show. Before a reset whose first picks are judged, the
  // refreshes put off drain at a short t_rfcpb, and the reset then follows
  // a refresh at the largest interval, so that none is due for about 1,000
  // cycles.
  task automatic refreshes_caught_up(arb_settings s);
    arb_settings quiet = s.copy();
    int          seen  = -1;
    int          since = 0;
    int          waited = 0;
    quiet.ref_interval = 1023;
    quiet.t_rfcpb      = 8;
    apb_write_word(ADDR_REFRESH, quiet.word(ADDR_REFRESH));
    settle();
    while (since < 4 * (quiet.t_rfcpb + RELEASE_SLACK) && waited < 6000) begin
      int made = 0;
      foreach (scoreboard.ports[port]) made += scoreboard.ports[port].refresh_transfers;
      since = made == seen ? since + 1 : 0;
      seen  = made;
      wait_dfi(1);
      waited++;
    end
    if (since < 4 * (quiet.t_rfcpb + RELEASE_SLACK))
      fail($sformatf("refreshes put off by traffic still came %0d cycles after it stopped", waited));
    await_refresh('{0, 1, 2, 3, 4, 5, 6, 7}, "refreshes caught up");
  endtask

  // rst_dfi_n alone while the probes wait in the lane FIFOs. The first picks
  // after the reset show the reset spacing unless they wait for a fresh
  // register snapshot.
  task automatic probes_across_dfi_reset(arb_settings s, bit burst);
    int waited = 0;
    drain(3000);
    refreshes_caught_up(s);
    set_reset(0, 1'b0);
    wait_dfi(RESET_EDGES + 2);
    if (burst) burst_probe(s);
    else spacing_probe();
    while (!lanes_idle() && waited < 200) begin
      wait_noc(1);
      waited++;
    end
    if (!lanes_idle()) fail("the lanes did not take the probes during the clk_dfi reset");
    wait_dfi(between(2, 20));
    set_reset(0, 1'b1);
    wait_departed(probes, 1000);
    if (burst) burst_order();
    else probe_distances(s);
    apb_write_word(ADDR_REFRESH, s.word(ADDR_REFRESH));
    settle();
  endtask

  // Reads of stack ID 0, one for each place of the burst but the last, then
  // one read of stack ID 1, all in the queue before the first pick after a
  // clk_dfi reset. No read has issued since the reset, so the burst is not
  // full and the picker takes them oldest first.
  task automatic burst_probe(arb_settings s);
    probes.delete();
    for (int port = 0; port < 8; port++) begin
      for (int entry = 0; entry < s.sid_burst; entry++) begin
        arb_request request = make_request(port / 2, port % 2, 0,
                                           bank_index(entry < s.sid_burst - 1 ? 0 : 1, entry % 4, 1 + entry / 4), 1'b0);
        send(port / 2, request, 0);
        probes.push_back(request);
      end
    end
  endtask

  // A bank refreshed shortly before the reset stays blocked through it, so
  // a read to it may be passed. Only the reads to banks with no refresh
  // near the first pick are judged.
  function automatic void burst_order();
    for (int port = 0; port < 8; port++) begin
      arb_port    state = scoreboard.ports[port];
      arb_request left [$];
      int         first = NEVER;
      foreach (probes[entry]) begin
        if (probes[entry].port == port && probes[entry].departed) left.push_back(probes[entry]);
      end
      left.sort(request) with (request.depart_cycle);
      if (left.size() > 0) first = left[0].depart_cycle;
      left = left.find(request) with (state.last_refresh[request.bank()] + state.refresh_rfcpb[request.bank()] + RELEASE_SLACK < first);
      foreach (left[entry]) begin
        if (left[entry].seq < left[0].seq || (entry > 0 && left[entry].seq < left[entry - 1].seq))
          fail($sformatf("PC %0d read burst after a clk_dfi reset left out of age order at place %0d (%s)",
                         port, entry, left[entry].text()));
      end
    end
  endfunction

  // A refresh and then a write on PC 0, and rst_dfi_n alone just after the
  // write's transfer. Two reads that wait in lane 0's FIFO through the reset
  // go to the refreshed bank and to another bank of its group and stack ID.
  // The first must keep t_wtr_l from the write and the second must leave
  // more than t_rfcpb after the refresh, because the reset keeps the record
  // of what was sent. The reads are accepted once the reset has reached the
  // logic, so that it cannot lose them.
  task automatic record_across_dfi_reset();
    localparam int LOW_CYCLES = 6;
    arb_settings s = base_settings();
    arb_request  write;
    arb_request  reads [$];
    int          refreshes;
    int          refresh_cycle;
    int          bank;
    int          waited = 0;

    s.t_rtw          = 63;
    s.t_wtr_s        = 63;
    s.t_wtr_l        = 63;
    s.t_sid          = 63;
    s.ref_interval   = 200;
    s.t_rfcpb        = 1000;
    s.postpone_limit = 8;
    write_settings(s);
    settle();
    ready_all(READY_ALWAYS, 1000);

    // Next refresh on eg0
    refreshes = scoreboard.ports[0].refresh_transfers;
    while (scoreboard.ports[0].refresh_transfers == refreshes && waited < s.ref_interval + 200) begin
      wait_dfi(1);
      waited++;
    end
    if (scoreboard.ports[0].refresh_transfers == refreshes) begin
      fail($sformatf("record across a clk_dfi reset: no refresh on eg0 within %0d cycles", waited));
      return;
    end
    bank          = hot_bank[0];
    refresh_cycle = scoreboard.ports[0].last_refresh[bank];

    // Write to the refreshed bank's group, rst_dfi_n just after its transfer
    write = make_request(0, 0, 1, bank ^ 6'h20, 1'b0);
    send(0, write, 0);
    waited = 0;
    while (!write.departed && waited < 200) begin
      wait_dfi(1);
      waited++;
    end
    if (!write.departed) begin
      fail($sformatf("record across a clk_dfi reset: the write did not leave (%s)", write.text()));
      return;
    end
    set_reset(0, 1'b0);
    wait_dfi(RESET_EDGES + 2);
    reads.push_back(make_request(0, 0, 0, bank ^ 6'h30, 1'b0));
    reads.push_back(make_request(0, 0, 0, bank, 1'b0));
    foreach (reads[entry]) send(0, reads[entry], 0);
    wait_dfi(LOW_CYCLES - RESET_EDGES - 2);
    set_reset(0, 1'b1);
    wait_departed(reads, s.t_rfcpb + 300);
    if (!reads[0].departed || !reads[1].departed) return;

    $display("record across a clk_dfi reset: refresh of bank %0d at cycle %0d, write to bank %0d at %0d, reads to banks %0d and %0d at %0d and %0d",
             bank, refresh_cycle, write.bank(), write.depart_cycle, reads[0].bank(), reads[1].bank(),
             reads[0].depart_cycle, reads[1].depart_cycle);
    if (reads[0].accept_time < dfi_fall_time + 4.0 * dfi_period || reads[1].accept_time < dfi_fall_time + 4.0 * dfi_period)
      fail("record across a clk_dfi reset: a read was accepted before the reset reached the logic");
    if (reads[0].depart_cycle - write.depart_cycle < s.t_wtr_l)
      fail($sformatf("record across a clk_dfi reset: read to bank %0d left %0d cycles after the write to its bank group, t_wtr_l %0d",
                     reads[0].bank(), reads[0].depart_cycle - write.depart_cycle, s.t_wtr_l));
    if (reads[1].depart_cycle - refresh_cycle <= s.t_rfcpb)
      fail($sformatf("record across a clk_dfi reset: read to bank %0d left %0d cycles after its refresh, t_rfcpb %0d",
                     reads[1].bank(), reads[1].depart_cycle - refresh_cycle, s.t_rfcpb));
  endtask

  task automatic overlap_resets(int kind);
    case (kind)
      // rst_noc_n first
      0: begin
        set_reset(1, 1'b0);
        wait_noc(between(1, 6));
        set_reset(0, 1'b0);
        wait_dfi(between(4, 12));
        if (chance(500)) begin
          set_reset(1, 1'b1);
          wait_noc(between(0, 10));
          set_reset(0, 1'b1);
        end
        else begin
          set_reset(0, 1'b1);
          wait_noc(between(0, 10));
          set_reset(1, 1'b1);
        end
      end
      // rst_dfi_n first
      1: begin
        set_reset(0, 1'b0);
        wait_dfi(between(1, 6));
        set_reset(1, 1'b0);
        wait_noc(between(4, 12));
        if (chance(500)) begin
          set_reset(0, 1'b1);
          wait_dfi(between(0, 10));
          set_reset(1, 1'b1);
        end
        else begin
          set_reset(1, 1'b1);
          wait_dfi(between(0, 10));
          set_reset(0, 1'b1);
        end
      end
      // rst_dfi_n falls one clk_noc cycle before rst_noc_n rises
      2: begin
        set_reset(1, 1'b0);
        wait_noc(between(4, 10));
        while (edge_distance($realtime, dfi_phase, dfi_period) < 0.15
               || edge_distance($realtime + noc_period, noc_phase, noc_period) < 0.15) #0.07;
        rst_dfi_n = 1'b0;
        reset_pins_changed(0, 1'b0);
        #(noc_period);
        rst_noc_n = 1'b1;
        reset_pins_changed(1, 1'b1);
        wait_dfi(between(4, 20));
        set_reset(0, 1'b1);
      end
      // Both within a few ns, at random phases
      default: begin
        #(real'(between(0, 3000)) / 1000.0);
        set_reset(0, 1'b0);
        #(real'(between(0, 3000)) / 1000.0);
        set_reset(1, 1'b0);
        wait_noc(between(5, 9));
        #(real'(between(0, 3000)) / 1000.0);
        set_reset(1, 1'b1);
        #(real'(between(0, 3000)) / 1000.0);
        set_reset(0, 1'b1);
      end
    endcase
  endtask

  // Egress stalls until every lane has closed on a full FIFO, with its
  // pointers wrapped. A part-full FIFO then drains a little. rst_dfi_n falls
  // one clk_noc cycle before rst_noc_n rises, and the scoreboard catches any
  // descriptor that leaves twice or was never accepted.
  task automatic overlap_with_backlog(bit part_full);
    int         closed = 0;
    int         waited = 0;
    arb_request in_flight [4][$];
    traffic(1000, 500, PC_RANDOM);
    ready_all(READY_ALWAYS, 1000);
    for (int port = 0; port < 8; port++) stall(port, 100000);
    while (closed < 8 && waited < 2000) begin
      bit all_closed = 1'b1;
      wait_noc(1);
      waited++;
      for (int lane = 0; lane < 4; lane++) begin
        if (ig_ready[lane] !== 1'b0 || ig_valid[lane] !== 1'b1) all_closed = 1'b0;
      end
      closed = all_closed ? closed + 1 : 0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (scoreboard.lane_seq[lane] < 2 * RAM_WORDS)
        fail($sformatf("lane %0d took %0d descriptors, too few to wrap its FIFO pointers", lane, scoreboard.lane_seq[lane]));
    end
    if (closed < 8) fail("the lanes did not close on full FIFOs behind the stalled ports");
    if (part_full) begin
      traffic_off();
      ready_all(READY_ALWAYS, 1000);
      wait_dfi(between(6, 16));
      for (int port = 0; port < 8; port++) stall(port, 100000);
    end
    traffic_off();
    foreach (in_flight[lane]) begin
      foreach (scoreboard.lane_log[lane][entry]) begin
        arb_request request = scoreboard.lane_log[lane][entry];
        if (!request.bad_parity && !request.departed && request.loss_event < 0) in_flight[lane].push_back(request);
      end
    end
    overlap_resets(2);
    ready_all(READY_ALWAYS, 1000);
    wait_dfi(between(250, 300));
    for (int lane = 0; lane < 4; lane++) begin
      int held = 0;
      foreach (in_flight[lane][entry]) held += in_flight[lane][entry].departed;
      $display("lane %0d overlap with a %s FIFO: %0d descriptors in flight, %0d left after it, %0d lost",
               lane, part_full ? "part-full" : "full", in_flight[lane].size(), held, in_flight[lane].size() - held);
    end
    traffic(700, 600, PC_RANDOM);
    ready_all(READY_RANDOM, 800);
    wait_dfi(200);
  endtask

  // rst_noc_n falls while rst_dfi_n is low, and rst_dfi_n rises a few
  // clk_noc cycles later, so that some rounds start a flush just before the
  // clk_dfi reset ends. The flush must last until the write side has cleared
  // its pointer. Each round first passes three descriptors through every
  // lane, and a read side that left the flush early would send them again.
  task automatic flush_race();
    for (int delay = 2; delay <= 11; delay++) begin
      arb_request batch [$];
      for (int lane = 0; lane < 4; lane++) begin
        for (int entry = 0; entry < 3; entry++) begin
          arb_request request = make_request(lane, entry % 2, 0, bank_index(entry, 1, 2), 1'b0);
          send(lane, request, 0);
          batch.push_back(request);
        end
      end
      wait_departed(batch, 400);
      set_reset(0, 1'b0);
      wait_dfi(10);
      set_reset(1, 1'b0);
      wait_noc(delay);
      set_reset(0, 1'b1);
      wait_noc(6);
      set_reset(1, 1'b1);
    end
    wait_dfi(300);
  endtask

  // rst_dfi_n falls again one to six cycles after the end of an overlap,
  // while rst_noc_n is still low, for fewer than eight clk_dfi cycles. A
  // second flush starts only if the clk_dfi side sees the acknowledgement
  // of the first one fall before its reset ends, and igL_ready must meet
  // its bound either way.
  task automatic dfi_reset_after_flush();
    for (int gap = 1; gap <= 6; gap++) begin
      set_reset(1, 1'b0);
      wait_noc(2);
      set_reset(0, 1'b0);
      wait_dfi(20);
      set_reset(0, 1'b1);
      wait_dfi(gap);
      set_reset(0, 1'b0);
      wait_dfi(1);
      set_reset(1, 1'b1);
      wait_dfi(4);
      set_reset(0, 1'b1);
      wait_dfi(80);
    end
  endtask

  // Refreshes wait at stalled ports, then rst_dfi_n falls alone and each
  // port's egN_ready rises one to five edges after the fall, so that some
  // refreshes transfer before the reset reaches the logic, some in its
  // first cycle and some never. A refresh that transfers in that first
  // cycle keeps its bank blocked for t_rfcpb, which reads sent to it during
  // the reset must respect. Every refresh still queued behind it is
  // cancelled and stays due, so every PC must refresh again once the
  // registers are loaded.
  task automatic refreshes_into_dfi_reset(arb_settings kept);
    localparam int ROUNDS  = 3;
    localparam int OFFSETS = 5;
    localparam int FILL    = 64;
    arb_settings s = base_settings();
    int          first_cycle = 0;

    drain(3000);
    s.ref_interval   = 30;
    s.t_rfcpb        = 400;
    s.postpone_limit = 1;
    write_settings(s);
    settle();

    for (int round = 0; round < ROUNDS; round++) begin
      arb_request reads [$];
      int         held [8];
      int         bound  = held_offer_bound();
      int         waited = 0;
      longint     fall;
      int         taken;

      // Refreshes gather behind the stalled ports
      for (int port = 0; port < 8; port++) stall(port, 100000);
      while ((eg_valid.and() & eg_refresh.and()) !== 1'b1 && waited < bound) begin
        wait_dfi(1);
        waited++;
      end
      for (int port = 0; port < 8; port++) begin
        if (eg_valid[port] !== 1'b1 || eg_refresh[port] !== 1'b1)
          fail($sformatf("refreshes into a clk_dfi reset: PC %0d offered no refresh within %0d cycles, round %0d", port, bound, round));
      end
      wait_dfi(FILL);

      // rst_dfi_n alone, early in a clk_dfi cycle
      @(posedge clk_dfi);
      #(real'(between(150, 400)) / 1000.0);
      fall = dfi_edges;
      for (int port = 0; port < 8; port++) begin
        held[port]        = desc_bank(eg_desc[port]);
        stall_until[port] = fall + 1 + (port + round) % OFFSETS;
      end
      rst_dfi_n = 1'b0;
      reset_pins_changed(0, 1'b0);

      // Reads to the held and the last refreshed banks, accepted in the reset
      wait_dfi(RESET_EDGES + 2);
      for (int port = 0; port < 8; port++) begin
        reads.push_back(make_request(port / 2, port % 2, 0, held[port], 1'b0));
        if (hot_bank[port] >= 0 && hot_bank[port] != held[port])
          reads.push_back(make_request(port / 2, port % 2, 0, hot_bank[port], 1'b0));
      end
      foreach (reads[entry]) send(reads[entry].lane, reads[entry], 0);
      wait_dfi(between(1, 4));
      set_reset(0, 1'b1);

      taken = 0;
      for (int port = 0; port < 8; port++) begin
        if (latest_refresh(port) == fall + RESET_EDGES) taken++;
      end
      first_cycle += taken;
      $display("refreshes into a clk_dfi reset: round %0d, rst_dfi_n fell after clk_dfi edge %0d, %0d PCs transferred a refresh in the first cycle of the reset",
               round, fall, taken);

      await_refresh('{0, 1, 2, 3, 4, 5, 6, 7}, "refreshes into a clk_dfi reset");
      wait_departed(reads, s.t_rfcpb + 300);
    end

    // The phase is void unless some refresh met the reset
    if (first_cycle == 0)
      fail("refreshes into a clk_dfi reset: no refresh transferred in the first cycle of any reset");
    write_settings(kept);
    settle();
  endtask

  task automatic test_resets();
    arb_settings s = base_settings();
    arb_settings near_max;
    int          order [8];
    logic [31:0] data;

    // The record of transfers across rst_dfi_n alone
    start_up();
    record_across_dfi_reset();

    // Programmed spacing above the defaults
    s.t_rtw          = 20;
    s.t_wtr_s        = 10;
    s.t_wtr_l        = 24;
    s.t_sid          = 9;
    s.ref_interval   = 40;
    s.t_rfcpb        = 100;
    s.postpone_limit = 6;
    s.wm_low         = 3;
    s.wm_high        = 12;
    s.sid_burst      = 5;
    s.starve_limit   = 96;
    write_settings(s);
    settle();
    traffic(700, 600, PC_RANDOM);
    ready_all(READY_RANDOM, 800);
    wait_dfi(400);

    // rst_dfi_n alone, programmed spacing after it
    reset_pulse(0, between(4, 40));
    ready_all(READY_ALWAYS, 1000);
    spacing_probe();
    wait_dfi(between(20, 60));
    ready_all(READY_RANDOM, 800);
    wait_dfi(500);

    // rst_dfi_n alone every few hundred cycles, with traffic aimed at the
    // last refreshed banks and spacing near the largest values, which the
    // first transfers after each reset must keep against those before it
    near_max = s.copy();
    near_max.t_rtw   = between(40, 63);
    near_max.t_wtr_s = between(30, 50);
    near_max.t_wtr_l = between(near_max.t_wtr_s, 63);
    near_max.t_sid   = between(30, 63);
    write_settings(near_max);
    settle();
    traffic(700, 600, PC_RANDOM);
    for (int lane = 0; lane < 4; lane++) profile[lane].hot = 400;
    ready_all(READY_RANDOM, 900);
    for (int pulse = 0; pulse < 5; pulse++) begin
      wait_dfi(between(300, 700));
      reset_pulse(0, between(4, 12));
    end
    wait_dfi(300);
    traffic(700, 600, PC_RANDOM);
    ready_all(READY_RANDOM, 800);
    write_settings(s);
    settle();

    // rst_noc_n alone, offers held through it
    reset_pulse(1, between(4, 30));
    wait_dfi(400);

    // presetn alone, a read set up in the first cycle after it
    hold_for_presetn();
    set_reset(2, 1'b0);
    wait_pclk(between(4, 8));
    @(negedge pclk);
    fork
      apb_read_word(ADDR_TURNAROUND, data);
      apb_release_request = 1'b1;
    join
    if (data !== DEFAULT_TURNAROUND_WORD)
      fail($sformatf("TURNAROUND read %08h after presetn, expected the default %08h", data, DEFAULT_TURNAROUND_WORD));
    resume_after_presetn();
    wait_dfi(300);
    write_settings(s);
    settle();
    wait_dfi(200);

    // Refreshes at the ports as rst_dfi_n alone arrives
    refreshes_into_dfi_reset(s);

    // Probes held in the FIFOs across rst_dfi_n alone
    probes_across_dfi_reset(s, 1'b0);
    probes_across_dfi_reset(s, 1'b1);

    // A flush decided just before the clk_dfi reset ends
    flush_race();

    // A short clk_dfi reset right after a flush
    dfi_reset_after_flush();

    // Overlapping resets in a random order
    traffic(700, 600, PC_RANDOM);
    foreach (order[entry]) order[entry] = entry;
    shuffle(order, 4);
    for (int entry = 0; entry < 4; entry++) begin
      overlap_resets(order[entry]);
      ready_all(READY_ALWAYS, 1000);
      wait_dfi(between(20, 60));
      ready_all(READY_RANDOM, 800);
      wait_dfi(350);
    end

    // Brief overlaps with full and part-full FIFOs
    for (int round = 0; round < 3; round++) overlap_with_backlog(round == 1);

    // rst_dfi_n alone with full, wrapped FIFOs
    traffic(1000, 500, PC_RANDOM);
    ready_all(READY_RANDOM, 300);
    wait_dfi(300);
    reset_pulse(0, between(4, 12));
    ready_all(READY_RANDOM, 800);
    wait_dfi(400);
    finish_run();
  endtask

  // ----------------------------------------------------------------------
  // Test: stalls
  // ----------------------------------------------------------------------

  // The power-up reset that must follow every test mode: rst_dfi_n and
  // rst_noc_n together for at least four pclk cycles with presetn, as at
  // power-up, counted from here, after test_mode has fallen. Resets that
  // are already low stay low. The ports then come up from an empty block.
  task automatic power_up_reset();
    hold_for_presetn();
    if (rst_dfi_n !== 1'b0) set_reset(0, 1'b0);
    if (rst_noc_n !== 1'b0) set_reset(1, 1'b0);
    if (presetn !== 1'b0) set_reset(2, 1'b0);
    wait_pclk(4);
    fork
      begin
        wait_dfi(between(0, 20));
        set_reset(0, 1'b1);
      end
      begin
        wait_noc(between(0, 20));
        set_reset(1, 1'b1);
      end
      begin
        wait_pclk(between(0, 2));
        set_reset(2, 1'b1);
      end
    join
    wait_pclk(4);
    apb_expect(ADDR_CTRL, 32'h1);
    resume_after_presetn();
    settle();
  endtask

  // One trigger, raised away from both clock edges. The first pulse comes on
  // the third or fourth edge after it, and two pulses end one edge later.
  task automatic capture_trigger();
    realtime trigger_time;
    while (edge_distance($realtime, dfi_phase, dfi_period) < EDGE_CLEARANCE
           || edge_distance($realtime, noc_phase, noc_period) < EDGE_CLEARANCE) #0.07;
    trigger_time     = $realtime;
    dfi_window_first = dfi_edges_at(trigger_time) + 3;
    dfi_window_last  = dfi_window_first + 2;
    noc_window_first = noc_edges_at(trigger_time) + 3;
    noc_window_last  = noc_window_first + 2;
    test_trigger = 1'b1;
    #30.0;
    test_trigger = 1'b0;
    #30.0;
  endtask

  // test_mode rises with scan_en low, so each controller keeps its PLL clock
  // and closes its pulse gate until a trigger, which never comes. Every port
  // stalls on an offer into the rise, and egN_ready is then high for most of
  // the stop, when a running clk_dfi would move the egress outputs.
  task automatic capture_without_trigger();
    for (int port = 0; port < 8; port++) stall(port, 100000);
    wait_for_offers(1'b1, "capture without a trigger");
    set_test_mode(1'b1);
    wait_dfi(10);
    ready_all(READY_ALWAYS, 1000);
    wait_dfi(100);
    set_test_mode(1'b0);
    wait_dfi(10);
    power_up_reset();
  endtask

  // Shift mode with scan_clk stopped low. Both switches select scan_clk, so
  // a pulse on test_trigger must reach no flop. Every port holds an offer
  // and every lane offers a descriptor into the rise, with egN_ready high
  // from then on. scan_en rises and falls with test_mode high, and each step
  // waits 20 ns, as the tester does.
  task automatic shift_with_clock_stopped();
    drain(3000);
    for (int port = 0; port < 8; port++) stall(port, 100000);
    for (int port = 0; port < 8; port++) begin
      for (int entry = 0; entry < 2; entry++)
        send(port / 2, make_request(port / 2, port % 2, 0, bank_index(entry, 0, 1), 1'b0), 0);
    end
    while (!lanes_idle()) wait_noc(1);
    wait_for_offers(1'b1, "shift mode");
    for (int lane = 0; lane < 4; lane++) send(lane, make_request(lane, 0, 0, bank_index(2, 1, 1), 1'b0), 0);

    // Into shift mode
    set_test_mode(1'b1);
    ready_all(READY_ALWAYS, 1000);
    #20.0;
    scan_en_pin(1'b1);
    #20.0;

    // A stray trigger
    test_trigger = 1'b1;
    #30.0;
    test_trigger = 1'b0;
    wait_dfi(40);

    // Back to functional mode
    scan_en_pin(1'b0);
    #20.0;
    set_test_mode(1'b0);
    wait_dfi(10);
    power_up_reset();
  endtask

  // Each lane is left with one free FIFO word, behind a full queue of its
  // even PC, and every egress port stalls on an offer. Reads of stack ID 0
  // alone keep the egress spacing at the bus hold, so a port that has just
  // transferred offers again one clk_dfi cycle later.
  task automatic fill_to_one_free();
    int quiet_edges = 0;
    int waited      = 0;
    int bound;

    drain(3000);
    for (int port = 0; port < 8; port++) stall(port, 100000);
    for (int lane = 0; lane < 4; lane++) begin
      for (int entry = 0; entry < 6; entry++)
        send(lane, make_request(lane, 1, 0, bank_index(0, entry % 4, entry / 4), 1'b0), 0);
      for (int entry = 0; entry < 80; entry++)
        send(lane, make_request(lane, 0, 0, bank_index(0, entry % 4, (entry / 4) % 4), 1'b0), 0);
    end

    // Full FIFOs
    while (quiet_edges < 32 && waited < 3000) begin
      wait_noc(1);
      waited++;
      quiet_edges = ig_ready.or() === 1'b0 ? quiet_edges + 1 : 0;
    end
    if (quiet_edges < 32) fail("the lane FIFOs did not fill behind the stalled egress ports");
    for (int lane = 0; lane < 4; lane++) begin
      directed[lane].delete();
      directed_after[lane].delete();
      offer[lane] = null;
    end

    // One word out of each. A freed egress entry lets at most one
    // descriptor out of the lane, or none where a refresh takes the credit,
    // so the first rise of igL_ready marks exactly one free word. A grant
    // waits for its port's offer, which a refresh may hold back.
    bound = held_offer_bound();
    for (int round = 0; round < 8 && ig_ready.and() !== 1'b1; round++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (ig_ready[lane] !== 1'b1) ready_grants[2 * lane]++;
      end
      waited = 0;
      while (waited < bound && ready_grants.sum() > 0) begin
        wait_dfi(1);
        waited++;
      end
      wait_dfi(40);
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (ig_ready[lane] !== 1'b1) fail($sformatf("ig%0d_ready stayed low after its PC transferred", lane));
    end
  endtask

  // test_mode rises with the PLL clocks running and scan_en low, then one
  // trigger. pclk keeps running, so presetn is held low across both changes
  // of test_mode, and the power-up reset releases it. Every lane offers and
  // every egN_ready is high into the rise. The port enables are low by then,
  // so the capture pulses move nothing at the ports, and the egress
  // descriptors may change only on the edges that the trigger opens.
  task automatic capture_with_trigger();
    traffic(1000, 550, PC_RANDOM);
    ready_all(READY_ALWAYS, 1000);
    wait_dfi(between(50, 150));
    hold_for_presetn();
    set_reset(2, 1'b0);
    wait_pclk(8);
    set_test_mode(1'b1);
    wait_dfi(10);
    wait_noc(4);
    wait_dfi(10);
    capture_trigger();
    set_test_mode(1'b0);
    wait_pclk(4);
    power_up_reset();
  endtask

  // One handshake across each change of test_mode, in capture mode with no
  // trigger. Lane 3 has one free FIFO word and offers from the clk_noc
  // falling edge before the rise, so the first edge takes it. Lane 2 offers
  // with the clocks stopped and must wait for the power-up reset, after which
  // its descriptor is a new one. The descriptor taken at the rise is lost in
  // that reset and must never leave.
  task automatic handshakes_across_test_mode();
    arb_request rise_request = make_request(3, 0, 0, bank_index(0, 2, 3), 1'b0);
    arb_request fall_request = make_request(2, 0, 0, bank_index(0, 3, 3), 1'b0);
    longint     rise_edge;
    longint     taken_edge;
    int         waited;

    fill_to_one_free();

    // Across the rise
    @(negedge pclk);
    send(3, rise_request, 0);
    @(negedge clk_noc);
    while (edge_distance($realtime, dfi_phase, dfi_period) < EDGE_CLEARANCE
           || edge_distance($realtime, noc_phase, noc_period) < EDGE_CLEARANCE) #0.07;
    mode_pin(1'b1);
    rise_edge = noc_edges_at($realtime);
    wait_noc(6);
    if (!rise_request.accepted) begin
      fail("lane 3 did not take the descriptor offered as test_mode rose");
    end
    else begin
      taken_edge = noc_edges_at(rise_request.accept_time);
      $display("handshake across the rise of test_mode: taken at clk_noc edge %0d, edge %0d after the rise",
               taken_edge, taken_edge - rise_edge);
    end
    wait_dfi(10);

    // Across the fall
    send(2, fall_request, 0);
    wait_noc(10);
    set_test_mode(1'b0);
    wait_noc(8);
    ready_all(READY_ALWAYS, 1000);
    power_up_reset();
    waited = 0;
    while (!fall_request.accepted && waited < REOPEN_BOUND + 8) begin
      wait_noc(1);
      waited++;
    end
    if (!fall_request.accepted)
      fail("lane 2 did not take the descriptor offered across the fall of test_mode after the power-up reset");
  endtask

  // test_mode rises and falls at a chosen phase against one PLL clock, with
  // every lane offering and every egN_ready high across both changes,
  // mid-traffic, and pclk low or high at both. scan_en rises no earlier
  // than 20 ns after test_mode, as the tester must. After the fall, a reset
  // of one domain alone (lone 1 rst_noc_n, 2 rst_dfi_n, 3 both in turn)
  // must leave every port low for a long stretch, until the power-up reset.
  // With early set, the resets of the power-up reset fall before test_mode
  // does.
  typedef enum int {
    STEP_CAPTURE,
    STEP_SHIFT,
    STEP_TRIGGER
  } step_mode_t;

  task automatic test_mode_step(int clock, int offset_ps, step_mode_t mode, int lone, bit early, bit pclk_high);
    traffic(1000, 550, PC_RANDOM);
    ready_all(READY_ALWAYS, 1000);
    wait_dfi(between(40, 160));
    set_test_mode_at(1'b1, clock, offset_ps, pclk_high);
    #20.0;
    case (mode)
      STEP_SHIFT: begin
        scan_en_pin(1'b1);
        #20.0;
        test_trigger = 1'b1;
        #30.0;
        test_trigger = 1'b0;
        #20.0;
        scan_en_pin(1'b0);
        #20.0;
      end
      STEP_TRIGGER: begin
        wait_dfi(10);
        capture_trigger();
      end
      default: wait_dfi(20);
    endcase
    if (early) begin
      set_reset(0, 1'b0);
      set_reset(1, 1'b0);
      set_reset(2, 1'b0);
      wait_dfi(between(4, 20));
    end
    set_test_mode_at(1'b0, clock, offset_ps, pclk_high);
    wait_dfi(10);
    if (lone == 1 || lone == 3) begin
      reset_pulse(1, between(4, 20));
      wait_dfi(between(10, 40));
    end
    if (lone == 2 || lone == 3) reset_pulse(0, between(4, 20));
    if (lone != 0) wait_dfi(LONE_QUIET);
    power_up_reset();
  endtask

  // Offsets in 10 ps steps over 150 ps each side of an edge of each clock,
  // finer than the setup window of a pulse gate's latch
  task automatic test_mode_steps();
    int steps = 0;
    for (int clock = 0; clock < 2; clock++) begin
      for (int offset_ps = -STEP_SPAN_PS; offset_ps <= STEP_SPAN_PS; offset_ps += STEP_PS) begin
        test_mode_step(clock, offset_ps, step_mode_t'(steps % 3), steps % 8 == 7 ? (steps / 8) % 3 + 1 : 0,
                       steps % 8 == 3, steps % 2 == 1);
        steps++;
      end
    end
    $display("test_mode changed at %0d phases, %0d ps apart over %0d ps each side of a clk_dfi and a clk_noc edge",
             steps, STEP_PS, STEP_SPAN_PS);
    $display("handshakes at the first two edges after test_mode rose: %0d ingress (%0d at edge 2), %0d egress (%0d at edge 2), in %0d rises",
             noc_rise_takes, noc_second_takes, dfi_rise_takes, dfi_second_takes, mode_rises);
  endtask

  task automatic test_stalls();
    int chosen [8];

    start_up();
    traffic(1000, 550, PC_RANDOM);

    // Random stalls of every density
    for (int port = 0; port < 8; port++) begin
      ready_mode[port]     = READY_RANDOM;
      ready_permille[port] = 150 + 110 * port;
    end
    wait_dfi(1200);

    // Long stalls on some PCs while the others run
    ready_all(READY_RANDOM, 700);
    foreach (chosen[entry]) chosen[entry] = entry;
    shuffle(chosen, 8);
    for (int entry = 0; entry < 3; entry++) stall(chosen[entry], between(300, 800));
    wait_dfi(1000);

    // Every PC stalled at once, then released
    ready_all(READY_ALWAYS, 1000);
    for (int port = 0; port < 8; port++) stall(port, 250);
    wait_dfi(650);

    // Every request of the functional phases leaves before the first test
    // mode, whose power-up reset empties the block
    drain(3000);
    traffic(1000, 550, PC_RANDOM);
    wait_dfi(200);

    // Both PLL clocks stopped in capture mode
    capture_without_trigger();

    // Shift mode with scan_clk stopped and a stray trigger
    traffic(1000, 550, PC_RANDOM);
    shift_with_clock_stopped();

    // Capture pulses from a trigger, twice
    capture_with_trigger();
    capture_with_trigger();

    // One handshake across each change of test_mode
    handshakes_across_test_mode();

    // Changes of test_mode at phase steps against both clocks
    test_mode_steps();
    traffic(1000, 550, PC_RANDOM);

    // Ready toggling every cycle
    ready_all(READY_TOGGLE, 500);
    wait_dfi(400);
    finish_run();
  endtask

  // ----------------------------------------------------------------------
  // Test: starvation
  // ----------------------------------------------------------------------

  // The bounds need a free queue entry at acceptance, so each PC keeps at
  // most one request fewer than the smallest queue depth outstanding.
  localparam int STREAM_CAP = 15;

  // Each lane feeds one PC of its pair at twice the egress rate, so the
  // queue never runs dry.
  function automatic void stream(int reads, int sid_mode, int cap, pc_mode_t pc_mode);
    traffic(1000, reads, pc_mode);
    for (int lane = 0; lane < 4; lane++) begin
      profile[lane].group_low = 2;
      profile[lane].cap[0]    = cap;
      profile[lane].cap[1]    = cap;
      profile[lane].sid[0]    = sid_mode >= 0 ? sid_mode : (2 * lane) % 4;
      profile[lane].sid[1]    = sid_mode >= 0 ? sid_mode : (2 * lane + 1) % 4;
    end
  endfunction

  task automatic lone_requests(int write, int sid, int bound, int floor, string name, int odd);
    arb_request batch [$];
    for (int port = odd; port < 8; port += 2) begin
      int          request_sid = sid >= 0 ? sid : port % 4;
      arb_request  request     = make_request(port / 2, port % 2, write, bank_index(request_sid, below(4), between(1, 3)), 1'b0);
      watch(request, name, bound);
      send(port / 2, request, 0);
      batch.push_back(request);
    end
    wait_departed(batch, bound + 400);
    foreach (batch[entry]) $display("%s: left %0d cycles after acceptance (bound %0d)", name, batch[entry].depart_cycle - batch[entry].accept_cycle, bound);
    if (floor > 0) starved_at_least(batch, floor, name);
  endtask

  // A lone request of the other direction may only switch the mode by
  // starvation, so it waits at least starve_limit cycles in its queue.
  function automatic void starved_at_least(arb_request batch [$], int limit, string name);
    foreach (batch[entry]) begin
      int waited = batch[entry].depart_cycle - batch[entry].accept_cycle;
      if (batch[entry].departed && waited < limit)
        fail($sformatf("%s left %0d cycles after acceptance, before starvation at %0d cycles (%s)",
                       name, waited, limit, batch[entry].text()));
    end
  endfunction

  // Queues full of reads and writes, every egN_ready low for a while, then
  // the rate in three windows from the end of the stall. A PC that switches
  // back after one request gives about two transfers per t_rtw + t_wtr_l.
  // Batches of at least four requests each way give 2B transfers per
  // 4B + t_rtw + t_wtr_l, which every window must reach. A batch takes the
  // requests waiting at its switch, so for the judged rate each PC gets
  // reads and writes in turn, and its cap keeps a lane from waiting on the
  // other PC's full queue, which would let this one run low. Unjudged, the
  // lanes alternate their PCs with random directions and no cap, so a
  // queue also fills with one direction alone.
  task automatic stall_recovery(arb_settings s, int stall_cycles, bit judged);
    localparam int SPAN = 200;
    int threshold = 1000 * 8 / (16 + s.t_rtw + s.t_wtr_l);
    write_settings(s);
    settle();
    if (judged) begin
      stream(500, -1, STREAM_CAP, PC_RANDOM);
      for (int lane = 0; lane < 4; lane++) profile[lane].alternate_write = 1'b1;
    end
    else begin
      stream(500, -1, 0, PC_ALTERNATE);
    end
    wait_dfi(400);
    for (int port = 0; port < 8; port++) stall(port, stall_cycles);
    wait_dfi(stall_cycles);
    for (int span = 0; span < 3; span++) begin
      for (int port = 0; port < 8; port++) begin
        pc_window_count[port] = 0;
        pc_window_start[port] = scoreboard.cycle + 1;
        pc_window_end[port]   = scoreboard.cycle + 1 + SPAN;
      end
      wait_dfi(SPAN);
      for (int port = 0; port < 8; port++) begin
        int rate = pc_window_count[port] * 1000 / SPAN;
        $display("PC %0d: %0d data transfers per 1,000 cycles in window %0d after a %0d-cycle stall (starve_limit %0d)",
                 port, rate, span, stall_cycles, s.starve_limit);
        if (judged && rate < threshold)
          fail($sformatf("PC %0d rate %0d per 1,000 cycles in window %0d after a long stall, below %0d for batches of four",
                         port, rate, span, threshold));
      end
    end
    drain(2000);
  endtask

  // Write starvation outranks the low watermark. The next refresh of each
  // PC blocks its bank for a long t_rfcpb. A write to that bank switches the
  // PC to write mode and starves there. A read that arrives then is below
  // wm_low, yet it must wait for its own starvation before the mode changes.
  task automatic read_behind_starved_write(arb_settings s);
    arb_request writes [$];
    arb_request reads  [$];

    drain(2000);
    s.t_rfcpb = 600;
    write_settings(s);
    settle();
    ready_all(READY_ALWAYS, 1000);
    await_refresh('{0, 1, 2, 3, 4, 5, 6, 7}, "bank blocked for the starved write");

    for (int port = 0; port < 8; port++) begin
      arb_request request = make_request(port / 2, port % 2, 1, hot_bank[port], 1'b0);
      send(port / 2, request, 0);
      writes.push_back(request);
    end
    while (!lanes_idle()) wait_noc(1);
    wait_dfi(s.starve_limit + 20);
    for (int port = 0; port < 8; port++) begin
      arb_request request = make_request(port / 2, port % 2, 0, hot_bank[port] ^ 6'h20, 1'b0);
      send(port / 2, request, 0);
      reads.push_back(request);
    end
    wait_departed(reads, 3 * s.starve_limit + 100);
    starved_at_least(reads, s.starve_limit, "read behind a starved write");
    wait_departed(writes, s.t_rfcpb + 200);
    s.t_rfcpb = int'(DEFAULT_T_RFCPB);
    write_settings(s);
    settle();
  endtask

  // With sid_burst at 1, a read of another stack ID takes the first pick at
  // which it is eligible. One PC of every lane is stalled with four stack
  // ID 0 reads picked and a few more waiting in the lowest queue entries,
  // so the stack ID 1 read that arrives next takes the entry after them.
  // It is eligible from the fifth clk_dfi edge after the first edge that
  // follows its FIFO write, one clk_noc cycle after acceptance (Block
  // Specification, section 4.1). The stall ends so that the first transfer
  // comes on that edge or two cycles before it. A pick follows each
  // transfer by one cycle, and transfers come every two cycles, so the place
  // of the read at egress is known exactly. A clk_dfi reset before each PC
  // of the pair clears the engines. At the largest refresh interval a round
  // starts only where no due count can fall within it, so that no refresh
  // takes a credit.
  localparam int ROUND_CYCLES = 160;

  // A PC gains a due count every ref_interval cycles and, while idle,
  // refreshes at once. Where the next count of a PC of the pair could fall
  // within the coming cycles, its refresh is awaited first.
  task automatic refresh_gap(int pc_bit, int cycles);
    int due [$];
    for (int lane = 0; lane < 4; lane++) begin
      int port = 2 * lane + pc_bit;
      if (scoreboard.cycle + cycles + RELEASE_SLACK > latest_refresh(port) + scoreboard.current.ref_interval) due.push_back(port);
    end
    if (due.size() > 0) await_refresh(due, "stack ID read on arrival");
  endtask

  task automatic stack_id_read_on_arrival(arb_settings s);
    s.sid_burst = 1;
    s.t_sid     = 2;
    write_settings(s);
    settle();

    for (int pc_bit = 0; pc_bit < 2; pc_bit++) begin
      drain(2000);
      reset_pulse(0, 6);
      wait_dfi(LOAD_CYCLES + 2 * int'(DEFAULT_REF_INTERVAL));
      for (int waiting = 2; waiting <= 8; waiting++) begin
        for (int shift = -2; shift <= 0; shift += 2) begin
          arb_request stream   [4][$];
          arb_request other    [4];
          arb_request batch    [$];
          int         eligible [4];
          bit         set      [4];
          int         refreshes [4];
          int         pending = 4;

          refresh_gap(pc_bit, ROUND_CYCLES);

          // Four reads picked, then the waiting reads
          for (int group = 0; group < 2; group++) begin
            for (int lane = 0; lane < 4; lane++) begin
              int port = 2 * lane + pc_bit;
              if (group == 0) begin
                stall(port, 100000);
                refreshes[lane] = scoreboard.ports[port].refresh_transfers;
              end
              for (int entry = 0; entry < (group == 0 ? 4 : waiting); entry++) begin
                int         number  = group == 0 ? entry : 4 + entry;
                arb_request request = make_request(lane, pc_bit, 0, bank_index(0, number % 4, 1 + number / 4), 1'b0);
                send(lane, request, 0);
                stream[lane].push_back(request);
                batch.push_back(request);
              end
            end
            while (!lanes_idle()) wait_noc(1);
            wait_dfi(12);
          end

          // The stack ID 1 read and the end of the stall
          for (int lane = 0; lane < 4; lane++) begin
            other[lane] = make_request(lane, pc_bit, 0, bank_index(1, 2, 3), 1'b0);
            send(lane, other[lane], 0);
            batch.push_back(other[lane]);
            set[lane] = 1'b0;
          end
          while (pending > 0) begin
            wait_noc(1);
            for (int lane = 0; lane < 4; lane++) begin
              if (other[lane].accepted && !set[lane]) begin
                eligible[lane] = int'(dfi_edges_at_step(other[lane].accept_time + noc_period)) + 5;
                stall_until[2 * lane + pc_bit] = eligible[lane] + shift;
                set[lane] = 1'b1;
                pending--;
              end
            end
          end
          wait_departed(batch, 300);

          for (int lane = 0; lane < 4; lane++) begin
            int port    = 2 * lane + pc_bit;
            int first   = eligible[lane] + shift + 1;
            int earlier = 0;
            int place   = 1;
            for (int pick = first; pick <= eligible[lane]; pick += 2) earlier++;
            foreach (stream[lane][entry]) begin
              if (stream[lane][entry].departed && stream[lane][entry].depart_cycle < other[lane].depart_cycle) place++;
            end
            if (scoreboard.ports[port].refresh_transfers != refreshes[lane])
              fail($sformatf("PC %0d refreshed while the stack ID order was measured, which needs every credit for the reads", port));
            else if (other[lane].departed && place != 5 + earlier)
              fail($sformatf("PC %0d read of stack ID 1 left in place %0d, expected %0d: queue entry %0d, eligible from edge %0d, first pick after the stall at edge %0d, sid_burst 1",
                             port, place, 5 + earlier, waiting, eligible[lane], first));
          end
          ready_all(READY_ALWAYS, 1000);
        end
      end
    end
  endtask

  // Bound of one request among a stream of the other direction, when a
  // starvation switch may capture a full queue of that direction ahead of it
  function automatic int batch_bound(arb_settings s);
    int turnaround = s.t_rtw;
    if (s.t_wtr_s > turnaround) turnaround = s.t_wtr_s;
    if (s.t_wtr_l > turnaround) turnaround = s.t_wtr_l;
    return s.starve_limit + 3 * turnaround + (QUEUE_DEPTH + 4) * (s.t_sid > 2 ? s.t_sid : 2) + 24;
  endfunction

  // Two lone requests on the chosen PC of every lane, among a stream of the
  // other direction. The second is sent gap[lane] cycles after the first
  // left, or after it was accepted. The stream keeps two entries of the
  // queue free, one for each of the pair.
  task automatic lone_pairs(int write, int pc_bit, bit rotate, int gap [4], bit after_departure, int bound, string name);
    arb_request first  [4];
    arb_request second [4];
    arb_request batch  [$];
    string      since  = after_departure ? "left" : "was accepted";
    int         waited = 0;

    stream(write ? 1000 : 0, -1, QUEUE_DEPTH - 2, pc_bit ? PC_ODD : PC_EVEN);
    for (int lane = 0; lane < 4; lane++) profile[lane].rotate_sid = rotate;
    wait_dfi(100);

    for (int lane = 0; lane < 4; lane++) begin
      first[lane] = make_request(lane, pc_bit, write, bank_index(below(4), below(4), between(1, 3)), 1'b0);
      watch(first[lane], name, bound);
      send(lane, first[lane], 0);
      batch.push_back(first[lane]);
    end

    // Second of each pair
    while (batch.size() < 8 && waited < 2 * bound) begin
      wait_dfi(1);
      waited++;
      for (int lane = 0; lane < 4; lane++) begin
        bit due   = after_departure ? first[lane].departed : first[lane].accepted;
        int start = after_departure ? first[lane].depart_cycle : first[lane].accept_cycle;
        if (second[lane] == null && due && scoreboard.cycle >= start + gap[lane]) begin
          second[lane] = make_request(lane, pc_bit, write, bank_index(below(4), below(4), between(1, 3)), 1'b0);
          watch(second[lane], name, bound);
          send(lane, second[lane], 0);
          batch.push_back(second[lane]);
        end
      end
    end
    wait_departed(batch, bound + 400);

    for (int lane = 0; lane < 4; lane++) begin
      $display("%s: PC %0d first left %0d cycles after acceptance (bound %0d)", name, first[lane].port,
               first[lane].depart_cycle - first[lane].accept_cycle, bound);
      if (second[lane] != null)
        $display("%s: PC %0d second accepted %0d cycles after the first %s, left %0d cycles after acceptance (bound %0d)",
                 name, second[lane].port,
                 second[lane].accept_cycle - (after_departure ? first[lane].depart_cycle : first[lane].accept_cycle),
                 since, second[lane].depart_cycle - second[lane].accept_cycle, bound);
    end
    drain(2000);
  endtask

  task automatic test_starvation();
    arb_settings s = base_settings();
    arb_settings pair;
    int          bound;

    start_up();
    s.ref_interval = 1023;
    s.starve_limit = 48;
    s.t_rtw        = 10;
    s.t_wtr_s      = 6;
    s.t_wtr_l      = 12;
    s.t_sid        = 4;
    write_settings(s);
    settle();
    ready_all(READY_ALWAYS, 1000);

    // One write among a read stream
    stream(1000, -1, STREAM_CAP, PC_EVEN);
    wait_dfi(300);
    bound = s.starve_limit + (s.t_rtw > s.t_wtr_l ? s.t_rtw : s.t_wtr_l) + BOUND_MARGIN;
    lone_requests(1, -1, bound, s.starve_limit, "write among reads", 0);
    drain(2000);

    // One read among writes above wm_high
    s.wm_low  = 1;
    s.wm_high = 5;
    write_settings(s);
    settle();
    stream(0, -1, STREAM_CAP, PC_ODD);
    wait_dfi(300);
    lone_requests(0, -1, bound, s.starve_limit, "read among writes", 1);
    drain(2000);

    // One stack ID 1 read among a stack ID 0 stream
    s.sid_burst = 4;
    s.t_sid     = 6;
    write_settings(s);
    settle();
    stream(1000, 0, STREAM_CAP, PC_EVEN);
    wait_dfi(300);
    bound = 2 * s.sid_burst + s.t_sid + BOUND_MARGIN;
    lone_requests(0, 1, bound, 0, "stack ID 1 read among stack ID 0 reads", 0);
    drain(2000);

    // Saturated mixed traffic after a long stall, first with a starvation
    // limit below the turnaround, then with both directions starving
    // during a stall as long as the limit
    s.starve_limit = 16;
    s.t_rtw        = 12;
    s.t_wtr_l      = 16;
    s.t_wtr_s      = 8;
    s.wm_low       = 4;
    s.wm_high      = 16;
    stall_recovery(s, 200, 1'b1);
    stall_recovery(s, 200, 1'b0);
    s.starve_limit = 200;
    s.t_rtw        = 8;
    s.t_wtr_l      = 14;
    s.t_wtr_s      = 14;
    stall_recovery(s, 200, 1'b1);
    stall_recovery(s, 200, 1'b0);

    // A read behind a starved write
    s.starve_limit = 48;
    s.wm_low       = 4;
    s.wm_high      = 16;
    read_behind_starved_write(s);

    // A read of another stack ID at the first pick after its arrival
    stack_id_read_on_arrival(s);

    // Lone writes behind a read batch captured at a long t_sid
    pair = base_settings();
    pair.ref_interval = 1023;
    pair.t_rfcpb      = 20;
    pair.starve_limit = 40;
    pair.t_rtw        = 8;
    pair.t_wtr_s      = 6;
    pair.t_wtr_l      = 12;
    pair.t_sid        = 40;
    pair.wm_low       = 0;
    pair.wm_high      = 31;
    drain(2000);
    write_settings(pair);
    settle();
    lone_pairs(1, 1, 1'b1, '{2, 8, 20, 40}, 1'b1, batch_bound(pair), "write behind a read batch");

    // Lone writes while an earlier write waits or is buffered, with the
    // turnarounds at their largest
    pair.starve_limit = 6;
    pair.t_rtw        = 63;
    pair.t_wtr_s      = 63;
    pair.t_wtr_l      = 63;
    pair.t_sid        = 4;
    write_settings(pair);
    settle();
    for (int pass = 0; pass < 4; pass++) begin
      int gap [4];
      for (int lane = 0; lane < 4; lane++) gap[lane] = 3 + 5 * (4 * pass + lane);
      lone_pairs(1, pass % 2, 1'b0, gap, 1'b0, batch_bound(pair), "write while a write is buffered");
    end

    // The same for reads among writes above wm_high
    pair.wm_low  = 1;
    pair.wm_high = 5;
    apb_write_word(ADDR_MODE, pair.word(ADDR_MODE));
    settle();
    lone_pairs(0, 0, 1'b0, '{3, 8, 13, 43}, 1'b0, batch_bound(pair), "read while a read is buffered");

    write_settings(s);
    settle();
    finish_run();
  endtask

  // ----------------------------------------------------------------------
  // Test: refresh
  // ----------------------------------------------------------------------

  task automatic test_refresh();
    arb_settings s = base_settings();
    arb_request  batch [$];
    int          first;
    int          enabled;

    // Every due count saturates while picks are off, at an interval of one
    // cycle, whatever the counts were. The lowest banks then go first.
    start_up();
    s.enable       = 0;
    s.ref_interval = 1;
    s.t_rfcpb      = 80;
    write_settings(s);
    settle();
    wait_dfi(15 * BANKS + LOAD_CYCLES);
    s.ref_interval = 12;
    apb_write_word(ADDR_REFRESH, s.word(ADDR_REFRESH));
    settle();

    // Refreshes issue in consecutive idle cycles into stalled ports, then a
    // read to each of the first banks arrives while they are blocked
    ready_all(READY_ALWAYS, 1000);
    for (int port = 0; port < 8; port++) stall(port, 100);
    s.enable = 1;
    apb_write_word(ADDR_CTRL, 32'h1);
    enabled = scoreboard.cycle;
    for (int port = 0; port < 8; port++) begin
      for (int bank = 0; bank < 2; bank++) begin
        arb_request request = make_request(port / 2, port % 2, 0, bank, 1'b0);
        send(port / 2, request, 0);
        batch.push_back(request);
      end
      begin
        arb_request request = make_request(port / 2, port % 2, 0, 40, 1'b0);
        send(port / 2, request, 0);
        batch.push_back(request);
      end
    end
    wait_dfi(100);
    ready_all(READY_RANDOM, 700);
    wait_departed(batch, 600);
    for (int port = 0; port < 8; port++) begin
      if (scoreboard.ports[port].last_refresh[0] < enabled || scoreboard.ports[port].last_refresh[1] < enabled)
        fail($sformatf("PC %0d did not refresh banks 0 and 1 after enable, with every count saturated", port));
    end

    // Mixed traffic on few banks, with reads aimed at refreshed banks
    traffic(800, 600, PC_RANDOM);
    for (int lane = 0; lane < 4; lane++) begin
      profile[lane].group_high = 3;
      profile[lane].hot        = 300;
    end
    wait_dfi(1500);

    // Forced refreshes under a saturated stream
    s.postpone_limit = 1;
    write_settings(s);
    settle();
    traffic(1000, 1000, PC_ALTERNATE);
    for (int lane = 0; lane < 4; lane++) begin
      profile[lane].sid[0] = 0;
      profile[lane].sid[1] = 1;
    end
    ready_all(READY_ALWAYS, 1000);
    wait_dfi(200);
    first = scoreboard.cycle;
    wait_dfi(1000);
    foreach (scoreboard.ports[port]) begin
      arb_port state    = scoreboard.ports[port];
      int      slots    = 4 * (1000 / (s.t_rfcpb + RELEASE_SLACK) - 1);
      int      seen     = state.refreshes_between(first, scoreboard.cycle);
      if (seen < slots - 1)
        fail($sformatf("PC %0d made %0d forced refreshes in 1,000 saturated cycles, at least %0d were due and could issue",
                       port, seen, slots - 1));
    end

    forced_after_dfi_reset(s);
    refresh_while_blocked(s);
    every_bank_in_turn(s);
    finish_run();
  endtask

  // Each lane feeds its even PC at twice the egress rate, so those queues
  // stay full and refreshes issue only when forced. With a short interval
  // every count reaches postpone_limit and refreshes turn over the release
  // queue. rst_dfi_n alone then keeps the counts, so forced refreshes go on
  // once the registers are loaded again and the queues have refilled. Counts
  // that started again from zero would force nothing for about
  // (postpone_limit - 1) x 64 x ref_interval cycles.
  task automatic forced_after_dfi_reset(arb_settings s);
    localparam int SPAN = 900;
    int build;
    int first;

    drain(3000);
    s.ref_interval   = 3;
    s.t_rfcpb        = 40;
    s.postpone_limit = 8;
    write_settings(s);
    settle();
    traffic(1000, 1000, PC_EVEN);
    ready_all(READY_ALWAYS, 1000);
    build = s.postpone_limit * BANKS * s.ref_interval;
    wait_dfi(build + 200);

    reset_pulse(0, between(4, 12));
    wait_dfi(LOAD_CYCLES + 100);
    first = scoreboard.cycle;
    wait_dfi(SPAN);
    for (int port = 0; port < 8; port += 2) begin
      int slots = 4 * (SPAN / (s.t_rfcpb + RELEASE_SLACK) - 1);
      int seen  = scoreboard.ports[port].refreshes_between(first, scoreboard.cycle);
      $display("PC %0d forced refreshes after rst_dfi_n alone: %0d in %0d cycles from cycle %0d", port, seen, SPAN, first);
      if (seen < slots - 1)
        fail($sformatf("PC %0d made %0d forced refreshes in %0d cycles after rst_dfi_n alone, at least %0d were due and could issue (the due counts must be kept)",
                       port, seen, SPAN, slots - 1));
    end
    drain(3000);
  endtask

  // Every bank gets a due count of one while picks are off, then steady
  // traffic with isolated idle cycles runs, first with refreshes in idle
  // cycles only and then with every refresh forced. At a ref_interval of 2
  // the release queue cannot keep up, so a bank is due again while its own
  // refresh runs and must stay out of the search. The scoreboard checks the
  // distance between two refreshes of a bank and from a refresh to the next
  // request to its bank. Idle-cycle refreshes must fill the release queue at
  // least once, forced ones must keep it turning over, and reads aimed at
  // the last refreshed bank must reach some banks right after their release.
  task automatic refresh_while_blocked(arb_settings s);
    int refreshes [8];
    int phase_start;

    drain(3000);
    s.enable         = 0;
    s.ref_interval   = 2;
    s.t_rfcpb        = 100;
    s.postpone_limit = 8;
    write_settings(s);
    settle();
    reset_pulse(0, 6);
    wait_dfi(64 * s.ref_interval + LOAD_CYCLES);

    for (int forced = 0; forced < 2; forced++) begin
      if (forced == 1) begin
        s.postpone_limit = 1;
        apb_write_word(ADDR_REFRESH, s.word(ADDR_REFRESH));
      end
      for (int port = 0; port < 8; port++) begin
        refreshes[port]             = scoreboard.ports[port].refresh_transfers;
        scoreboard.ports[port].near = 0;
      end
      traffic(800, 700, PC_ALTERNATE);
      for (int lane = 0; lane < 4; lane++) profile[lane].hot = 300;
      ready_all(READY_ALWAYS, 1000);
      s.enable = 1;
      apb_write_word(ADDR_CTRL, 32'h1);
      phase_start = scoreboard.cycle;
      wait_dfi(1200);

      // A request meets a release only by chance, so the phase runs on
      // until every PC has sent one within RELEASE_SLACK of a release
      for (int waited = 0; waited < 3 * 1200; waited++) begin
        bit every = 1'b1;
        foreach (scoreboard.ports[port]) if (scoreboard.ports[port].near == 0) every = 1'b0;
        if (every) break;
        wait_dfi(1);
      end
      for (int port = 0; port < 8; port++) begin
        int made = scoreboard.ports[port].refresh_transfers - refreshes[port];
        int want = forced ? 4 * ((scoreboard.cycle - phase_start) / (s.t_rfcpb + RELEASE_SLACK) - 1) : 4;
        $display("PC %0d %s refreshes with banks due while blocked: %0d refreshes, %0d requests within %0d cycles of a release",
                 port, forced ? "forced" : "idle-cycle", made, scoreboard.ports[port].near, RELEASE_SLACK);
        if (made < want)
          fail($sformatf("PC %0d made %0d refreshes in %0d cycles with every bank due, expected at least %0d",
                         port, made, scoreboard.cycle - phase_start, want));
        if (scoreboard.ports[port].near == 0)
          fail($sformatf("PC %0d sent no request to a bank within %0d cycles of its release", port, RELEASE_SLACK));
      end
      if (forced == 0) drain(3000);
    end
  endtask

  // Due counts gather with refreshes off and an interval of two cycles,
  // from rst_dfi_n alone, so that every bank gains at least two. The
  // refreshes then run with a long interval and a short t_rfcpb, and every
  // bank must be refreshed at least as often as it gained a count. The
  // counts and the turn of the banks run on through the reset, so any bank
  // may be the last in turn, and while the copy of the registers is
  // reloaded the timer may run three default intervals.
  task automatic every_bank_in_turn(arb_settings s);
    localparam int GATHER_CYCLES  = 450;
    localparam int REFRESH_CYCLES = 4000;
    int due [BANKS];
    int counted [8][BANKS];
    int start;
    int first_count;
    int waited = 0;
    bit done   = 1'b0;

    drain(3000);
    s.enable         = 0;
    s.ref_interval   = 2;
    s.t_rfcpb        = 4;
    s.postpone_limit = 8;
    write_settings(s);
    settle();
    ready_all(READY_ALWAYS, 1000);
    reset_pulse(0, 6);
    start       = scoreboard.cycle;
    first_count = start + RESET_EDGES + 1 + 3 * int'(DEFAULT_REF_INTERVAL) + s.ref_interval;
    for (int bank = 0; bank < BANKS; bank++) begin
      due[bank] = 0;
      for (int count = 1; count <= 15; count++) begin
        if (first_count + (BANKS * count - 1) * s.ref_interval <= start + GATHER_CYCLES) due[bank] = count;
      end
    end
    foreach (counted[port, bank]) counted[port][bank] = scoreboard.ports[port].bank_refreshes[bank];
    wait_dfi(GATHER_CYCLES);

    s.ref_interval = 1023;
    s.enable       = 1;
    apb_write_word(ADDR_REFRESH, s.word(ADDR_REFRESH));
    apb_write_word(ADDR_CTRL, 32'h1);
    while (!done && waited < REFRESH_CYCLES) begin
      wait_dfi(50);
      waited += 50;
      done = 1'b1;
      foreach (scoreboard.ports[port]) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          if (scoreboard.ports[port].bank_refreshes[bank] - counted[port][bank] < due[bank]) done = 1'b0;
        end
      end
    end

    foreach (scoreboard.ports[port]) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (scoreboard.ports[port].bank_refreshes[bank] - counted[port][bank] < due[bank])
          fail($sformatf("PC %0d refreshed bank %0d %0d times in %0d cycles, but it had been due %0d times",
                         port, bank, scoreboard.ports[port].bank_refreshes[bank] - counted[port][bank], waited, due[bank]));
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Test: full queue
  // ----------------------------------------------------------------------

  task automatic test_full_queue();
    start_up();
    one_fill_then_write();

    // Each lane feeds one PC, stalled until the queue and FIFO are full,
    // then drained at full rate
    traffic(1000, 700, PC_EVEN);
    ready_all(READY_ALWAYS, 1000);
    for (int port = 0; port < 8; port += 2) stall(port, 300);
    wait_dfi(1500);

    // Head-of-line blocking behind a stalled odd PC
    traffic(1000, 600, PC_ALTERNATE);
    for (int port = 1; port < 8; port += 2) begin
      ready_mode[port]     = READY_RANDOM;
      ready_permille[port] = 300;
    end
    wait_dfi(1000);

    // Full-rate reads with the queues full of reads
    traffic(1000, 1000, PC_ALTERNATE);
    ready_all(READY_ALWAYS, 1000);
    for (int port = 0; port < 8; port++) stall(port, 100);
    wait_dfi(600);
    if (lane_serial[0] >= 4096) $display("note: tags of lane 0 wrapped, uniqueness rests on row bits 14:12");
    drain(3000);
    lone_after_full();
    finish_run();
  endtask

  // Review row SG-5: bit 4 of a count of reads waiting stuck at 0 leaves the
  // count 32 high after an odd number of fills of the queue with 16 reads.
  // A clk_dfi reset clears PC 7's count, then its queue fills with reads
  // exactly once: four reads fill its egress behind a stalled eg7_ready and
  // sixteen more its queue, which a write to PC 6 behind them on lane 3
  // proves by leaving. The reads drain, and a lone write to PC 7 must leave
  // within the bound of lone_after_full.
  task automatic one_fill_then_write();
    arb_settings s = base_settings();
    arb_request  reads [$];
    arb_request  marker [$];
    arb_request  lone;
    int          bound;
    int          waited;

    // The largest refresh interval, so that after PC 7's next refresh no
    // refresh takes an egress credit for about 1,000 cycles, and starvation
    // far beyond the bound
    s.ref_interval = 1023;
    s.starve_limit = 1023;
    write_settings(s);
    settle();
    reset_pulse(0, between(4, 12));
    ready_all(READY_ALWAYS, 1000);
    wait_dfi(LOAD_CYCLES + 2 * int'(DEFAULT_REF_INTERVAL));
    await_refresh('{7}, "one fill of PC 7's queue");

    // Four reads in PC 7's egress, sixteen in its queue
    stall(7, 100000);
    for (int entry = 0; entry < 20; entry++) begin
      reads.push_back(make_request(3, 1, 0, bank_index(1, 2 + entry % 2, 3), 1'b0));
      send(3, reads[entry], 0);
      if (entry == 3) begin
        while (!lanes_idle() || eg_valid[7] !== 1'b1) wait_noc(1);
        wait_dfi(20);
      end
    end
    marker.push_back(make_request(3, 0, 1, bank_index(1, 3, 3), 1'b0));
    send(3, marker[0], 0);
    wait_departed(marker, SG5_MARKER_BOUND);
    if (!marker[0].departed) fail("PC 7 did not take 16 reads into its queue and four into its egress behind a stalled eg7_ready");
    wait_dfi(20);

    // Drain, then the lone write
    ready_all(READY_ALWAYS, 1000);
    wait_departed(reads, SG5_MARKER_BOUND);
    wait_dfi(20);
    bound = s.t_rfcpb + RELEASE_SLACK + LATENCY_MAX;
    lone  = make_request(3, 1, 1, bank_index(2, 1, 2), 1'b0);
    send(3, lone, 0);
    waited = 0;
    while (!lone.departed && waited < bound) begin
      wait_dfi(1);
      waited++;
    end
    if (!lone.departed)
      fail($sformatf("PC 7's lone write after one fill of its queue with 16 reads did not leave within %0d cycles: %s",
                     bound, lone.text()));
    wait_departed('{lone}, 2000);
    s = base_settings();
    write_settings(s);
    settle();
  endtask

  // After the queues have been full, a lone write and then a lone read go
  // into each empty queue. The waiting counts must be back at zero, so
  // each switches the mode at once, with no starvation needed. The bound
  // allows for a refresh of its bank, and starve_limit lies far beyond it.
  task automatic lone_after_full();
    arb_settings s = base_settings();
    int          bound;
    s.starve_limit = 1023;
    write_settings(s);
    settle();
    bound = s.t_rfcpb + RELEASE_SLACK + LATENCY_MAX;
    for (int write = 1; write >= 0; write--) begin
      arb_request batch [$];
      for (int port = 0; port < 8; port++) begin
        arb_request request = make_request(port / 2, port % 2, write, bank_index(below(4), below(4), below(4)), 1'b0);
        send(port / 2, request, 0);
        batch.push_back(request);
      end
      wait_departed(batch, bound);
      wait_dfi(80);
    end
    s.set_defaults();
    write_settings(s);
    settle();
  endtask

  // ----------------------------------------------------------------------
  // Test: parity errors and registers
  // ----------------------------------------------------------------------

  task automatic test_parity();
    logic [11:0] addresses [12];
    logic [11:0] unmapped  [4];
    logic [31:0] data;
    arb_settings s = base_settings();

    // Defaults and access rules
    start_up();
    addresses = '{ADDR_CTRL, ADDR_TURNAROUND, ADDR_REFRESH, ADDR_MODE, ADDR_STARVE, ADDR_IRQ_STATUS,
                   ADDR_IRQ_MASK, ADDR_PERR_COUNT, ADDR_PERR_COUNT + 12'h4, ADDR_PERR_COUNT + 12'h8,
                   ADDR_PERR_COUNT + 12'hC, ADDR_CTRL};
    foreach (addresses[entry]) apb_read_word(addresses[entry], data);
    unmapped = '{12'h01C, 12'h030, 12'h100, 12'hFFC};
    foreach (unmapped[entry]) begin
      apb_read_word(unmapped[entry], data);
      apb_write_word(unmapped[entry], random_word());
    end
    apb_write_word(ADDR_PERR_COUNT + 12'h4, 32'hFFFF);
    apb_expect(ADDR_PERR_COUNT + 12'h4, 32'h0);
    for (int entry = 1; entry < 5; entry++) begin
      apb_write_word(addresses[entry], 32'hFFFF_FFFF);
      apb_read_word(addresses[entry], data);
    end
    apb_write_word(ADDR_IRQ_MASK, 32'hFFFF_FFFF);
    apb_read_word(ADDR_IRQ_MASK, data);
    apb_write_word(ADDR_IRQ_MASK, 32'h0);
    write_settings(s);
    settle();

    // Bad parity on lanes 1 and 3, register writes in mid-traffic
    traffic(800, 600, PC_RANDOM);
    profile[1].parity = 40;
    profile[3].parity = 15;
    ready_all(READY_RANDOM, 800);
    for (int step = 0; step < 12; step++) begin
      wait_dfi(150);
      random_register_write();
      apb_read_word(ADDR_PERR_COUNT + 12'(4 * (step % 4)), data);
      apb_read_word(ADDR_IRQ_STATUS, data);
    end
    write_settings(s);
    settle();
    profile[1].parity = 0;
    profile[3].parity = 0;
    wait_dfi(200);
    drain(3000);
    wait_pclk(10);

    // Counts and status after every bad descriptor is dropped
    for (int lane = 0; lane < 4; lane++) apb_expect(ADDR_PERR_COUNT + 12'(4 * lane), scoreboard.parity_expected(lane));
    apb_expect(ADDR_IRQ_STATUS, {28'b0, scoreboard.status_possible});
    if (scoreboard.status_possible != 4'b1010) fail($sformatf("test expected errors on lanes 1 and 3, saw %04b", scoreboard.status_possible));

    // Interrupt mask and clear
    apb_write_word(ADDR_IRQ_MASK, 32'h2);
    wait_pclk(4);
    apb_write_word(ADDR_IRQ_STATUS, 32'h2);
    apb_expect(ADDR_IRQ_STATUS, 32'h8);
    wait_pclk(4);
    apb_write_word(ADDR_IRQ_MASK, 32'h8);
    wait_pclk(4);
    apb_write_word(ADDR_IRQ_STATUS, 32'hF);
    apb_expect(ADDR_IRQ_STATUS, 32'h0);
    wait_pclk(4);

    // Enable off in mid-traffic, requests already picked still leave
    traffic(800, 600, PC_RANDOM);
    ready_all(READY_ALWAYS, 1000);
    wait_dfi(200);
    s.enable = 0;
    apb_write_word(ADDR_CTRL, 32'h0);
    wait_dfi(SETTLE_CYCLES + 300);
    s.enable = 1;
    apb_write_word(ADDR_CTRL, 32'h1);
    wait_dfi(300);

    // rst_dfi_n clears the counts, IRQ_STATUS stays clear
    drain(3000);
    for (int entry = 0; entry < 3; entry++) send(0, make_request(0, entry % 2, 0, 12, 1'b1), 0);
    send(0, make_request(0, 0, 0, 13, 1'b0), 0);
    drain(1000);
    wait_pclk(10);
    apb_expect(ADDR_PERR_COUNT, scoreboard.parity_expected(0));
    apb_write_word(ADDR_IRQ_STATUS, 32'hF);
    reset_pulse(0, 8);
    wait_dfi(LOAD_CYCLES);
    wait_pclk(10);
    for (int lane = 0; lane < 4; lane++) apb_expect(ADDR_PERR_COUNT + 12'(4 * lane), 32'h0);
    apb_expect(ADDR_IRQ_STATUS, 32'h0);

    // presetn with an access pending across it
    traffic(600, 500, PC_RANDOM);
    hold_for_presetn();
    set_reset(2, 1'b0);
    fork
      apb_read_word(ADDR_MODE, data);
      begin
        wait_pclk(6);
        set_reset(2, 1'b1);
      end
    join
    resume_after_presetn();
    wait_dfi(300);
    finish_run();
  endtask

  // ----------------------------------------------------------------------
  // Test: random
  // ----------------------------------------------------------------------

  function automatic void random_traffic();
    for (int lane = 0; lane < 4; lane++) begin
      profile[lane]            = quiet_profile();
      profile[lane].enable     = 1'b1;
      profile[lane].rate       = between(300, 1000);
      profile[lane].reads      = between(200, 900);
      profile[lane].pc_mode    = pc_mode_t'(below(4));
      profile[lane].sid[0]     = chance(300) ? below(4) : -1;
      profile[lane].sid[1]     = chance(300) ? below(4) : -1;
      profile[lane].group_low  = below(8);
      profile[lane].group_high = between(profile[lane].group_low, 15);
      profile[lane].parity     = chance(500) ? between(1, 20) : 0;
      profile[lane].withdraw   = chance(500) ? between(1, 50) : 0;
      profile[lane].hot        = chance(300) ? between(50, 300) : 0;
    end
    for (int port = 0; port < 8; port++) begin
      ready_mode[port]     = ready_mode_t'(below(3));
      ready_permille[port] = between(200, 1000);
      stall_until[port]    = 0;
    end
  endfunction

  task automatic test_random();
    arb_settings s;

    start_up();
    s = random_settings();
    write_settings(s);
    settle();
    $display("settings: %s", s.text());
    for (int phase = 0; phase < 4; phase++) begin
      random_traffic();
      if (chance(400)) stall(below(8), between(100, 500));
      wait_dfi(between(300, 600));
      random_register_write();
      wait_dfi(between(300, 600));
    end
    for (int lane = 0; lane < 4; lane++) profile[lane].parity = 0;
    drain(6000);
    wait_pclk(10);
    for (int lane = 0; lane < 4; lane++) apb_expect(ADDR_PERR_COUNT + 12'(4 * lane), scoreboard.parity_expected(lane));
    finish_run();
  endtask

  // ----------------------------------------------------------------------
  // Main
  // ----------------------------------------------------------------------

  task automatic watchdog();
    #(real'(watchdog_cycles) * dfi_period);
    fail($sformatf("watchdog: test %s did not finish within %0d clk_dfi cycles", test_name, watchdog_cycles));
    $display("BENCH FAIL: %0d errors in test %s, seed %0d", scoreboard.errors, test_name, seed);
    $finish;
  endtask

  initial begin
    // Plusargs
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", dfi_period)) dfi_period = 1.111;
    if (!$value$plusargs("window=%d", window)) window = 4000;
    if (!$value$plusargs("watchdog=%d", watchdog_cycles))
      watchdog_cycles = test_name == "stalls" ? 150000 : 40000;
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 5;
    if (!$value$plusargs("noc_period_ns=%f", noc_period)) noc_period = 1.0;
    at_grade             = dfi_period < GRADE_PERIOD_MAX;
    grade_writes_skipped = $test$plusargs("skip_grade_writes");
    apb_period      = 10.0;
    random_state    = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hD1B5_4A32_D192_ED03);
    if (random_state == 0) random_state = 1;
    dfi_phase = 0.3 + real'(below(1000)) / 1000.0 * dfi_period;
    noc_phase = 0.3 + real'(below(1000)) / 1000.0 * noc_period;
    apb_phase = 1.0 + real'(below(1000)) / 1000.0 * apb_period;
    $display("test %s, seed %0d, clk_dfi %0.3f ns, clk_noc %0.3f ns", test_name, seed, dfi_period, noc_period);

    // Pins at power-up
    clk_dfi      = 1'b0;
    clk_noc      = 1'b0;
    pclk         = 1'b0;
    scan_clk     = 1'b0;
    rst_dfi_n    = 1'b0;
    rst_noc_n    = 1'b0;
    presetn      = 1'b0;
    test_mode    = 1'b0;
    scan_en      = 1'b0;
    test_trigger = 1'b0;
    scan_in      = '0;
    apb_sel      = 1'b0;
    apb_enable   = 1'b0;
    apb_write    = 1'b0;
    apb_addr     = '0;
    apb_wdata    = '0;
    for (int lane = 0; lane < 4; lane++) begin
      ig_valid[lane]           = 1'b0;
      ig_desc[lane]            = '0;
      offer[lane]              = null;
      offer_directed[lane]     = 1'b0;
      accepted_now[lane]       = 1'b0;
      lane_serial[lane]        = 0;
      alternate[lane]          = 1'b0;
      middle_ready[lane]       = 1'b0;
      lane_measure_state[lane] = 0;
      lane_measure_count[lane] = 0;
      lane_measure_arm[lane]   = 0.0;
      lane_measure_start[lane] = 0.0;
      lane_measure_end[lane]   = 0.0;
      profile[lane]            = quiet_profile();
    end
    for (int port = 0; port < 8; port++) begin
      eg_ready[port]         = 1'b0;
      ready_mode[port]       = READY_ALWAYS;
      ready_permille[port]   = 1000;
      stall_until[port]      = 0;
      egress_held[port]      = 1'b0;
      egress_held_desc[port] = '0;
      egress_held_ref[port]  = 1'b0;
      middle_valid[port]     = 1'b0;
      middle_desc[port]      = '0;
      middle_refresh[port]   = 1'b0;
      pc_window_count[port]  = 0;
      pc_window_start[port]  = 0;
      pc_window_end[port]    = 0;
      hot_bank[port]         = -1;
      next_write[port]       = 1'b0;
    end
    middle_seen         = 1'b0;
    dfi_edges           = 0;
    noc_edges           = 0;
    apb_edges           = 0;
    service_clock       = 0;
    dfi_low_edges       = 0;
    dfi_high_edges      = 0;
    noc_low_edges       = 0;
    noc_high_edges      = 0;
    apb_low_edges       = 0;
    apb_high_edges      = 0;
    dfi_released        = 1'b0;
    noc_released        = 1'b0;
    dfi_reset_acted     = 1'b0;
    noc_reset_acted     = 1'b0;
    ports_held          = 1'b0;
    ready_in_hold       = 1'b0;
    test_seen           = 1'b0;
    dfi_quiet           = 1'b0;
    noc_quiet           = 1'b0;
    dfi_quiet_from      = NOT_REOPENED;
    noc_quiet_from      = NOT_REOPENED;
    dfi_window_first    = 1;
    dfi_window_last     = 0;
    noc_window_first    = 1;
    noc_window_last     = 0;
    dfi_reopen_edge     = NOT_REOPENED;
    noc_reopen_edge     = NOT_REOPENED;
    mode_rise_time      = 0.0;
    mode_rises          = 0;
    dfi_shift_window    = -NOT_REOPENED;
    dfi_rise_takes      = 0;
    noc_rise_takes      = 0;
    dfi_second_takes    = 0;
    noc_second_takes    = 0;
    for (int port = 0; port < 8; port++) begin
      still_desc[port]    = '0;
      still_refresh[port] = 1'b0;
      ready_grants[port]  = 0;
    end
    episode_open        = 1'b0;
    episode_overlap     = 1'b0;
    in_overlap          = 1'b0;
    dfi_fall_time       = 0.0;
    noc_fall_time       = 0.0;
    episode_dfi_fall    = 0.0;
    overlap_end_time    = 0.0;
    episode_loss_base   = 0;
    noc_rise_time       = -1.0e9;
    dfi_rise_time       = -1.0e9;
    dfi_overlap         = 0.0;
    dfi_near            = 1'b0;
    record_kind         = RECORD_CLEARED;
    reopen_armed        = 1'b0;
    reopen_edges        = 0;
    reopen_latest       = 0;
    reopen_episodes     = 0;
    for (int lane = 0; lane < 4; lane++) reopen_waiting[lane] = 1'b0;
    apb_state           = APB_IDLE;
    apb_issued          = 0;
    apb_completed       = 0;
    apb_last_rdata      = '0;
    apb_last_slverr     = 1'b0;
    irq_quiet_from      = 0;
    apb_release_request = 1'b0;
    scoreboard          = new();

    // Power-up counts as an overlap of both resets
    reset_pins_changed(0, 1'b0);
    reset_pins_changed(1, 1'b0);

    fork
      dfi_domain();
      noc_domain();
      apb_domain();
      watchdog();
    join_none

    case (test_name)
      "workload":   test_workload();
      "latency":    test_latency();
      "resets":     test_resets();
      "stalls":     test_stalls();
      "starvation": test_starvation();
      "refresh":    test_refresh();
      "fullqueue":  test_full_queue();
      "parity":     test_parity();
      "random":     test_random();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $display("BENCH FAIL: unknown test");
        $finish;
      end
    endcase
  end

endmodule
