// ----------------------------------------------------------------------
// arb_ref_model.sv: transaction-level reference model and scoreboard
// ----------------------------------------------------------------------

package arb_ref_model;

  import arb_pkg::*;

  // ----------------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------------

  localparam int NEVER           = -1000000;
  localparam int PORTS           = CHANNELS;
  localparam int BUFFER_ENTRIES  = 4;

  // Cycles after a register write or presetn in which either the old or
  // the new configuration may apply. The snapshot needs at most a few pclk
  // cycles, and requests already picked may carry the old spacing.
  localparam int SETTLE_CYCLES   = 128;

  // Cycles after a clk_dfi reset within which the copy of the registers is
  // loaded again and the refresh interval timer is known to run.
  localparam int LOAD_CYCLES     = 100;

  // A refresh slot of the release queue turns over within t_rfcpb plus
  // this many cycles while egN_ready is high.
  localparam int RELEASE_SLACK   = 24;

  // Spacing above the bus hold given by the bounds of the Block
  // Specification, section 6.5.
  localparam int BOUND_MARGIN    = 32;

  // A request is in its queue this many cycles after its acceptance, or
  // one cycle after the previous descriptor of its lane has left, if no
  // full queue holds up the lane.
  localparam int LATENCY_MAX     = 12;

  // Most descriptors of one lane that a clk_dfi reset alone can hold
  // beyond its FIFO: the queues of both PCs at the largest depth, four
  // credits each, and the lane's read stages. A clk_noc reset alone can
  // only lose its input register.
  localparam int QUEUE_DEPTH_MIN = 16;
  localparam int QUEUE_DEPTH_MAX = 32;
  localparam int DFI_LOSS_MAX    = 2 * (QUEUE_DEPTH_MAX + BUFFER_ENTRIES) + 4;
  localparam int NOC_LOSS_MAX    = 1;

  typedef enum int {
    LOSS_DFI,
    LOSS_NOC,
    LOSS_OVERLAP,
    LOSS_TEST
  } loss_kind_t;

  // What a clk_dfi reset leaves of the record of transfers. Only a reset
  // that overlaps rst_noc_n clears it, and one that comes within two
  // clk_dfi cycles of an overlap may do either.
  typedef enum int {
    RECORD_KEPT,
    RECORD_EITHER,
    RECORD_CLEARED
  } record_kind_t;

  // ----------------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------------

  function automatic bit register_mapped(logic [11:0] address);
    case (address)
      ADDR_CTRL, ADDR_TURNAROUND, ADDR_REFRESH, ADDR_MODE, ADDR_STARVE,
      ADDR_IRQ_STATUS, ADDR_IRQ_MASK,
      ADDR_PERR_COUNT, ADDR_PERR_COUNT + 12'h4,
      ADDR_PERR_COUNT + 12'h8, ADDR_PERR_COUNT + 12'hC: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit register_read_only(logic [11:0] address);
    return address >= ADDR_PERR_COUNT && address <= ADDR_PERR_COUNT + 12'hC && address[1:0] == 2'b00;
  endfunction

  function automatic bit register_config(logic [11:0] address);
    return address == ADDR_CTRL || address == ADDR_TURNAROUND || address == ADDR_REFRESH
        || address == ADDR_MODE || address == ADDR_STARVE;
  endfunction

  // ----------------------------------------------------------------------
  // Descriptors
  // ----------------------------------------------------------------------

  function automatic logic [45:0] with_parity(logic [45:0] desc);
    logic [45:0] result;
    result     = desc;
    result[45] = ^desc[44:0];
    return result;
  endfunction

  function automatic int desc_bank(logic [45:0] desc);
    return int'(desc[7:2]);
  endfunction

  function automatic string desc_text(logic [45:0] desc);
    return $sformatf("%s sid %0d bg %0d bank %0d tag %03h row %04h (%012h)",
                     desc[0] ? "write" : "read", desc[3:2], desc[5:4], desc[7:6],
                     desc[40:29], desc[22:8], desc);
  endfunction

  // ----------------------------------------------------------------------
  // Configuration fields
  // ----------------------------------------------------------------------

  class arb_settings;

    int enable;
    int t_rtw;
    int t_wtr_s;
    int t_wtr_l;
    int t_sid;
    int ref_interval;
    int t_rfcpb;
    int postpone_limit;
    int wm_low;
    int wm_high;
    int sid_burst;
    int starve_limit;

    function new();
      set_defaults();
    endfunction

    function void set_defaults();
      enable         = int'(DEFAULT_ENABLE);
      t_rtw          = int'(DEFAULT_T_RTW);
      t_wtr_s        = int'(DEFAULT_T_WTR_S);
      t_wtr_l        = int'(DEFAULT_T_WTR_L);
      t_sid          = int'(DEFAULT_T_SID);
      ref_interval   = int'(DEFAULT_REF_INTERVAL);
      t_rfcpb        = int'(DEFAULT_T_RFCPB);
      postpone_limit = int'(DEFAULT_POSTPONE);
      wm_low         = int'(DEFAULT_WM_LOW);
      wm_high        = int'(DEFAULT_WM_HIGH);
      sid_burst      = int'(DEFAULT_SID_BURST);
      starve_limit   = int'(DEFAULT_STARVE_LIMIT);
    endfunction

    function arb_settings copy();
      arb_settings result = new();
      result.enable         = enable;
      result.t_rtw          = t_rtw;
      result.t_wtr_s        = t_wtr_s;
      result.t_wtr_l        = t_wtr_l;
      result.t_sid          = t_sid;
      result.ref_interval   = ref_interval;
      result.t_rfcpb        = t_rfcpb;
      result.postpone_limit = postpone_limit;
      result.wm_low         = wm_low;
      result.wm_high        = wm_high;
      result.sid_burst      = sid_burst;
      result.starve_limit   = starve_limit;
      return result;
    endfunction

    // Register image
    function logic [31:0] word(logic [11:0] address);
      logic [31:0] value = '0;
      case (address)
        ADDR_CTRL: value[0] = enable[0];
        ADDR_TURNAROUND: begin
          value[5:0]   = t_rtw[5:0];
          value[13:8]  = t_wtr_s[5:0];
          value[21:16] = t_wtr_l[5:0];
          value[29:24] = t_sid[5:0];
        end
        ADDR_REFRESH: begin
          value[9:0]   = ref_interval[9:0];
          value[25:16] = t_rfcpb[9:0];
          value[31:28] = postpone_limit[3:0];
        end
        ADDR_MODE: begin
          value[4:0]   = wm_low[4:0];
          value[12:8]  = wm_high[4:0];
          value[19:16] = sid_burst[3:0];
        end
        ADDR_STARVE: value[9:0] = starve_limit[9:0];
        default: value = '0;
      endcase
      return value;
    endfunction

    function void write(logic [11:0] address, logic [31:0] data);
      case (address)
        ADDR_CTRL: enable = int'(data[0]);
        ADDR_TURNAROUND: begin
          t_rtw   = int'(data[5:0]);
          t_wtr_s = int'(data[13:8]);
          t_wtr_l = int'(data[21:16]);
          t_sid   = int'(data[29:24]);
        end
        ADDR_REFRESH: begin
          ref_interval   = int'(data[9:0]);
          t_rfcpb        = int'(data[25:16]);
          postpone_limit = int'(data[31:28]);
        end
        ADDR_MODE: begin
          wm_low    = int'(data[4:0]);
          wm_high   = int'(data[12:8]);
          sid_burst = int'(data[19:16]);
        end
        ADDR_STARVE: starve_limit = int'(data[9:0]);
        default: ;
      endcase
    endfunction

    // Fieldwise bounds over configurations that may apply together
    function void lower_to(arb_settings other);
      enable         = enable         < other.enable         ? enable         : other.enable;
      t_rtw          = t_rtw          < other.t_rtw          ? t_rtw          : other.t_rtw;
      t_wtr_s        = t_wtr_s        < other.t_wtr_s        ? t_wtr_s        : other.t_wtr_s;
      t_wtr_l        = t_wtr_l        < other.t_wtr_l        ? t_wtr_l        : other.t_wtr_l;
      t_sid          = t_sid          < other.t_sid          ? t_sid          : other.t_sid;
      ref_interval   = ref_interval   < other.ref_interval   ? ref_interval   : other.ref_interval;
      t_rfcpb        = t_rfcpb        < other.t_rfcpb        ? t_rfcpb        : other.t_rfcpb;
      postpone_limit = postpone_limit < other.postpone_limit ? postpone_limit : other.postpone_limit;
      wm_low         = wm_low         < other.wm_low         ? wm_low         : other.wm_low;
      wm_high        = wm_high        < other.wm_high        ? wm_high        : other.wm_high;
      sid_burst      = sid_burst      < other.sid_burst      ? sid_burst      : other.sid_burst;
      starve_limit   = starve_limit   < other.starve_limit   ? starve_limit   : other.starve_limit;
    endfunction

    function void raise_to(arb_settings other);
      enable         = enable         > other.enable         ? enable         : other.enable;
      t_rtw          = t_rtw          > other.t_rtw          ? t_rtw          : other.t_rtw;
      t_wtr_s        = t_wtr_s        > other.t_wtr_s        ? t_wtr_s        : other.t_wtr_s;
      t_wtr_l        = t_wtr_l        > other.t_wtr_l        ? t_wtr_l        : other.t_wtr_l;
      t_sid          = t_sid          > other.t_sid          ? t_sid          : other.t_sid;
      ref_interval   = ref_interval   > other.ref_interval   ? ref_interval   : other.ref_interval;
      t_rfcpb        = t_rfcpb        > other.t_rfcpb        ? t_rfcpb        : other.t_rfcpb;
      postpone_limit = postpone_limit > other.postpone_limit ? postpone_limit : other.postpone_limit;
      wm_low         = wm_low         > other.wm_low         ? wm_low         : other.wm_low;
      wm_high        = wm_high        > other.wm_high        ? wm_high        : other.wm_high;
      sid_burst      = sid_burst      > other.sid_burst      ? sid_burst      : other.sid_burst;
      starve_limit   = starve_limit   > other.starve_limit   ? starve_limit   : other.starve_limit;
    endfunction

    function string text();
      return $sformatf("enable %0d t_rtw %0d t_wtr_s %0d t_wtr_l %0d t_sid %0d ref_interval %0d t_rfcpb %0d postpone %0d wm %0d/%0d sid_burst %0d starve %0d",
                       enable, t_rtw, t_wtr_s, t_wtr_l, t_sid, ref_interval, t_rfcpb,
                       postpone_limit, wm_low, wm_high, sid_burst, starve_limit);
    endfunction

  endclass

  // ----------------------------------------------------------------------
  // One descriptor from acceptance to departure
  // ----------------------------------------------------------------------

  class arb_request;

    logic [45:0] desc;
    int          lane;
    int          port;
    int          seq;
    bit          bad_parity;
    bit          accepted;
    realtime     accept_time;
    longint      accept_edge;
    int          accept_cycle;
    longint      accept_service;
    bit          departed;
    realtime     depart_time;
    int          depart_cycle;
    longint      offer_edge;
    int          loss_event;
    int          first_loss_event;
    bit          presumed_lost;
    bit          test_lost;
    bit          lane_free;
    arb_request  previous;
    int          deadline;
    string       watch;

    function new(logic [45:0] value, int lane_index);
      desc           = value;
      lane           = lane_index;
      port           = 2 * lane_index + int'(value[1]);
      seq            = -1;
      bad_parity     = ^value;
      accepted       = 1'b0;
      accept_time    = 0.0;
      accept_edge    = 0;
      accept_cycle   = 0;
      accept_service = 0;
      departed       = 1'b0;
      depart_time    = 0.0;
      depart_cycle   = 0;
      offer_edge     = -1;
      loss_event       = -1;
      first_loss_event = -1;
      presumed_lost    = 1'b0;
      test_lost        = 1'b0;
      lane_free        = 1'b0;
      previous         = null;
      deadline       = -1;
      watch          = "";
    endfunction

    function bit is_write();
      return desc[0];
    endfunction

    function int bank();
      return desc_bank(desc);
    endfunction

    function string text();
      return $sformatf("lane %0d seq %0d PC %0d %s", lane, seq, port, desc_text(desc));
    endfunction

  endclass

  // ----------------------------------------------------------------------
  // Egress port state
  // ----------------------------------------------------------------------

  class arb_port;

    int index;

    // Spacing history
    int last_data;
    int last_read;
    int last_write_group [4];
    int last_read_sid    [4];
    int last_refresh     [64];
    int refresh_rfcpb    [64];

    // Requests in flight and bank order
    arb_request pending [logic [45:0]];
    arb_request order   [128][$];
    int         outstanding;

    // Release of the last clk_dfi reset that kept the record
    int kept_release;

    // Reads of one stack ID in a row
    int run_sid;
    int run_cycles [$];

    // Counts
    int data_transfers;
    int refresh_transfers;
    int reads;
    int writes;
    int near;

    // Refresh accounting since the due counts last started from zero. Where
    // a reset may or may not have cleared them, the counts that it may have
    // kept are a credit on top of those gained since.
    int epoch_start;
    int epoch_refreshes [64];
    int epoch_credit    [64];
    int bank_refreshes  [64];
    int interval_floor;
    int liveness_start;
    int interval_ceiling;
    int rfcpb_ceiling;
    int refresh_cycles [$];

    function new(int port_index);
      index             = port_index;
      outstanding       = 0;
      data_transfers    = 0;
      refresh_transfers = 0;
      reads             = 0;
      writes            = 0;
      near              = 0;
      foreach (bank_refreshes[bank]) bank_refreshes[bank] = 0;
      clear_history();
      clear_burst();
      start_epoch(0, null, null);
    endfunction

    function void clear_history();
      last_data    = NEVER;
      last_read    = NEVER;
      kept_release = NEVER;
      foreach (last_write_group[group]) last_write_group[group] = NEVER;
      foreach (last_read_sid[sid]) last_read_sid[sid] = NEVER;
      foreach (last_refresh[bank]) begin
        last_refresh[bank]  = NEVER;
        refresh_rfcpb[bank] = 0;
      end
    endfunction

    // The direction engine clears at every clk_dfi reset
    function void clear_burst();
      run_sid = -1;
      run_cycles.delete();
    endfunction

    // The interval timer restarts with the refresh counts. Before the new
    // snapshot it may run with the default interval, which only matters for
    // the earliest refresh, because the due counts are only relied on once
    // the registers have surely been loaded.
    function void start_epoch(int cycle, arb_settings low, arb_settings high);
      epoch_start = cycle;
      foreach (epoch_refreshes[bank]) begin
        epoch_refreshes[bank] = 0;
        epoch_credit[bank]    = 0;
      end
      interval_floor   = int'(DEFAULT_REF_INTERVAL);
      interval_ceiling = int'(DEFAULT_REF_INTERVAL);
      rfcpb_ceiling    = int'(DEFAULT_T_RFCPB);
      if (low != null && low.ref_interval < interval_floor) interval_floor = low.ref_interval;
      if (high != null) begin
        interval_ceiling = high.ref_interval;
        rfcpb_ceiling    = high.t_rfcpb;
      end
      liveness_start = cycle + LOAD_CYCLES;
      refresh_cycles.delete();
    endfunction

    // Due counts and the interval timer run on through a clk_dfi reset
    // alone, while the copy of the registers may hold the defaults until it
    // is loaded again. The counts carried over are not relied on, so the
    // refreshes owed are counted again from the load.
    function void carry_epoch(int cycle, arb_settings low, arb_settings high);
      if (DEFAULT_REF_INTERVAL < interval_floor) interval_floor = int'(DEFAULT_REF_INTERVAL);
      if (low.ref_interval < interval_floor) interval_floor = low.ref_interval;
      if (high.t_rfcpb > rfcpb_ceiling) rfcpb_ceiling = high.t_rfcpb;
      interval_ceiling = high.ref_interval;
      liveness_start   = cycle + LOAD_CYCLES;
      refresh_cycles.delete();
    endfunction

    // Most due counts that bank can have gained by a cycle: its k-th count
    // comes no earlier than (64 (k - 1) + bank) intervals after the epoch
    // starts, beyond the credit
    function int due_at_most(int bank, int cycle);
      int intervals;
      if (cycle < epoch_start) return epoch_credit[bank];
      intervals = (cycle - epoch_start) / interval_floor;
      return epoch_credit[bank] + (intervals < bank ? 0 : (intervals - bank) / 64 + 1);
    endfunction

    // A reset that may have cleared the counts or kept them. A cleared count
    // restarts the turn of the banks from bank 0, so a new epoch starts with
    // all that may have been kept as its credit, and one count more for the
    // bank that the running turn would reach next.
    function void fork_epoch(int cycle, arb_settings low, arb_settings high);
      foreach (epoch_credit[bank]) epoch_credit[bank] = due_at_most(bank, cycle) - epoch_refreshes[bank] + 1;
      foreach (epoch_refreshes[bank]) epoch_refreshes[bank] = 0;
      epoch_start = cycle;
      carry_epoch(cycle, low, high);
    endfunction

    // Suffix for a distance that reaches back across a clk_dfi reset
    function string across(int earlier);
      return earlier < kept_release ? ", the first before a clk_dfi reset alone" : "";
    endfunction

    // Due counts that must have been gained by a cycle
    function int gained_at_least(int cycle);
      int span = cycle - liveness_start;
      if (span <= 0 || interval_ceiling <= 0) return 0;
      return span / interval_ceiling > 1 ? span / interval_ceiling - 1 : 0;
    endfunction

    function int refreshes_between(int first, int last);
      int count = 0;
      foreach (refresh_cycles[entry]) begin
        if (refresh_cycles[entry] >= first && refresh_cycles[entry] < last) count++;
      end
      return count;
    endfunction

  endclass

  // ----------------------------------------------------------------------
  // Scoreboard
  // ----------------------------------------------------------------------

  class arb_scoreboard;

    int errors;
    int cycle;
    realtime now;

    // Registers on the pclk side
    arb_settings registers;
    bit [3:0]    irq_mask;
    bit [3:0]    status_possible;
    bit [3:0]    status_known;
    int          parity_total [4];
    int          parity_base [4];
    int          parity_last_read [4];

    // Configuration that applies at clk_dfi, with bounds during a change
    arb_settings current;
    arb_settings low;
    arb_settings high;
    int          settle_until;

    // Ports and lanes
    arb_port     ports [PORTS];
    arb_request  lane_log [4][$];
    int          lane_seq [4];
    arb_request  lane_last [4];
    arb_request  bad_pending [logic [45:0]];
    int          loss_events;
    loss_kind_t  loss_kinds [$];

    // Latency
    int          latency_worst;
    int          latency_count;

    function new();
      errors       = 0;
      cycle        = 0;
      now          = 0.0;
      registers    = new();
      current      = new();
      low          = new();
      high         = new();
      settle_until = NEVER;
      irq_mask     = '0;
      status_possible = '0;
      status_known    = '0;
      foreach (parity_total[lane]) begin
        parity_total[lane]     = 0;
        parity_base[lane]      = 0;
        parity_last_read[lane] = 0;
      end
      foreach (ports[port]) ports[port] = new(port);
      foreach (lane_seq[lane]) begin
        lane_seq[lane]  = 0;
        lane_last[lane] = null;
      end
      loss_events   = 0;
      latency_worst = 0;
      latency_count = 0;
    endfunction

    function void error(string message);
      errors++;
      $display("ERROR at %0.3f ns, clk_dfi cycle %0d: %s", now, cycle, message);
    endfunction

    // ------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------

    function void settings_change(arb_settings next);
      if (cycle >= settle_until) begin
        low  = current.copy();
        high = current.copy();
      end
      low.lower_to(next);
      high.raise_to(next);
      current      = next.copy();
      settle_until = cycle + SETTLE_CYCLES;

      // A bank blocked across the change may be released by either value
      foreach (ports[port]) begin
        foreach (ports[port].refresh_rfcpb[bank]) begin
          if (low.t_rfcpb < ports[port].refresh_rfcpb[bank]) ports[port].refresh_rfcpb[bank] = low.t_rfcpb;
        end
      end

      foreach (ports[port]) begin
        if (high.ref_interval > ports[port].interval_ceiling) ports[port].interval_ceiling = high.ref_interval;
        if (high.t_rfcpb > ports[port].rfcpb_ceiling) ports[port].rfcpb_ceiling = high.t_rfcpb;
        if (low.ref_interval < ports[port].interval_floor) ports[port].interval_floor = low.ref_interval;
        if (current.enable == 1 && low.enable == 0) begin
          ports[port].liveness_start   = settle_until + LOAD_CYCLES;
          ports[port].interval_ceiling = high.ref_interval;
          ports[port].rfcpb_ceiling    = high.t_rfcpb;
          ports[port].refresh_cycles.delete();
        end
      end
    endfunction

    function void tick(int dfi_cycle, realtime time_now);
      cycle = dfi_cycle;
      now   = time_now;
      if (cycle == settle_until) begin
        low  = current.copy();
        high = current.copy();
      end
    endfunction

    // The refresh interval timers stood still while the clocks were stopped
    function void clocks_stopped(int cycles);
      foreach (ports[port]) begin
        ports[port].epoch_start    += cycles;
        ports[port].liveness_start += cycles;
      end
    endfunction

    function bit settled();
      return cycle >= settle_until;
    endfunction

    // ------------------------------------------------------------------
    // APB side
    // ------------------------------------------------------------------

    function void apb_write(logic [11:0] address, logic [31:0] data);
      if (register_config(address)) begin
        registers.write(address, data);
        settings_change(registers);
      end
      else if (address == ADDR_IRQ_MASK) begin
        irq_mask = data[3:0];
      end
      else if (address == ADDR_IRQ_STATUS) begin
        status_known    &= ~data[3:0];
        status_possible &= ~data[3:0];
      end
    endfunction

    // Checks a completed read against the register image
    function void apb_read(logic [11:0] address, logic [31:0] data, bit slave_error);
      bit [3:0] status;
      int       lane;
      if (!register_mapped(address)) begin
        if (!slave_error) error($sformatf("read of unmapped address %03h completed without apb_slverr", address));
        return;
      end
      if (slave_error) error($sformatf("read of mapped address %03h gave apb_slverr", address));
      if (register_config(address) || address == ADDR_IRQ_MASK) begin
        logic [31:0] expected = address == ADDR_IRQ_MASK ? {28'b0, irq_mask} : registers.word(address);
        if (data !== expected)
          error($sformatf("register %03h read %08h, expected %08h", address, data, expected));
      end
      else if (address == ADDR_IRQ_STATUS) begin
        status = data[3:0];
        if (data[31:4] !== '0 || (status & ~status_possible) != 0 || (status_known & ~status) != 0)
          error($sformatf("IRQ_STATUS read %08h, bits outside %04b or missing %04b", data, status_possible, status_known));
        status_known |= status;
      end
      else begin
        lane = int'(address - ADDR_PERR_COUNT) / 4;
        if (data[31:16] !== '0 || int'(data[15:0]) > parity_total[lane])
          error($sformatf("PERR_COUNT%0d read %08h, but only %0d bad descriptors were sent",
                          lane, data, parity_total[lane]));
        if (int'(data[15:0]) < parity_last_read[lane])
          error($sformatf("PERR_COUNT%0d fell from %0d to %0d without a clk_dfi reset", lane, parity_last_read[lane], data[15:0]));
        parity_last_read[lane] = int'(data[15:0]);
      end
    endfunction

    // The pclk copy of the counts restarts from zero, so a lane with errors
    // may see its count rise again.
    function void apb_reset_release();
      registers.set_defaults();
      irq_mask        = '0;
      status_possible = '0;
      status_known    = '0;
      foreach (parity_total[lane]) begin
        if (parity_total[lane] > 0) status_possible[lane] = 1'b1;
        parity_last_read[lane] = 0;
      end
      settings_change(registers);
    endfunction

    // Exact count once every bad descriptor has been dropped, valid when
    // the lanes were empty at the last clk_dfi reset
    function int parity_expected(int lane);
      return parity_total[lane] - parity_base[lane];
    endfunction

    // ------------------------------------------------------------------
    // Ingress
    // ------------------------------------------------------------------

    function void accept(arb_request request, realtime edge_time, longint dfi_edges, longint service);
      arb_port port = ports[request.port];
      request.accepted       = 1'b1;
      request.seq            = lane_seq[request.lane]++;
      request.accept_time    = edge_time;
      request.accept_edge    = dfi_edges;
      request.accept_cycle   = cycle;
      request.accept_service = service;
      request.lane_free      = ports[2 * request.lane].outstanding < QUEUE_DEPTH_MIN
                            && ports[2 * request.lane + 1].outstanding < QUEUE_DEPTH_MIN;
      lane_log[request.lane].push_back(request);
      if (request.bad_parity) begin
        parity_total[request.lane]++;
        status_possible[request.lane] = 1'b1;
        bad_pending[request.desc] = request;
        return;
      end
      if (port.pending.exists(request.desc)) begin
        error($sformatf("testbench sent a descriptor twice: %s", request.text()));
        return;
      end
      request.previous        = lane_last[request.lane];
      lane_last[request.lane] = request;
      port.pending[request.desc] = request;
      port.order[2 * request.bank() + int'(request.is_write())].push_back(request);
      port.outstanding++;
    endfunction

    // ------------------------------------------------------------------
    // Egress
    // ------------------------------------------------------------------

    // First cycle in which a descriptor is offered
    function void offer(int port_index, logic [45:0] desc, bit refresh, longint dfi_edges);
      arb_request request;
      if (refresh || !ports[port_index].pending.exists(desc)) return;
      request = ports[port_index].pending[desc];
      if (request.offer_edge < 0) request.offer_edge = dfi_edges;
    endfunction

    function void transfer(int port_index, logic [45:0] desc, bit refresh);
      if (cycle < settle_until ? low.enable == 0 && high.enable == 0 : current.enable == 0)
        error($sformatf("PC %0d transferred %s while CTRL.enable is low", port_index, refresh ? "a refresh" : "a request"));
      if (refresh) refresh_transfer(port_index, desc);
      else data_transfer(port_index, desc);
    endfunction

    // Lowest and highest values that may apply in this cycle
    function arb_settings rules();
      return cycle < settle_until ? low : current;
    endfunction

    function arb_settings ceiling();
      return cycle < settle_until ? high : current;
    endfunction

    function void data_transfer(int port_index, logic [45:0] desc);
      arb_port     port = ports[port_index];
      arb_settings limit = rules();
      arb_request  request;
      int          key;
      int          position;
      int          group = int'(desc[5:4]);
      int          sid   = int'(desc[3:2]);
      int          bank  = desc_bank(desc);
      int          blocked;

      // Identity
      if (!port.pending.exists(desc)) begin
        string origin = "never accepted on its lane";
        foreach (lane_log[lane]) begin
          for (int entry = 0; entry < lane_log[lane].size(); entry++) begin
            if (lane_log[lane][entry].desc == desc) begin
              arb_request seen = lane_log[lane][entry];
              if (seen.bad_parity) origin = $sformatf("accepted with bad parity on lane %0d", lane);
              else if (seen.test_lost) origin = "accepted before a test mode, whose power-up reset empties the block";
              else if (seen.departed) origin = $sformatf("already left at cycle %0d", seen.depart_cycle);
              else origin = $sformatf("accepted for PC %0d", seen.port);
            end
          end
        end
        error($sformatf("PC %0d data transfer of %s, %s", port_index, desc_text(desc), origin));
        return;
      end
      request = port.pending[desc];
      if (request.presumed_lost)
        error($sformatf("PC %0d sent %s after a younger request to its bank and direction had left, so a reset had lost it",
                        port_index, request.text()));

      // Spacing against every earlier transfer
      if (cycle - port.last_data < 2)
        error($sformatf("PC %0d bus hold: data transfers %0d cycles apart%s (%s)", port_index, cycle - port.last_data,
                        port.across(port.last_data), request.text()));
      if (request.is_write()) begin
        if (cycle - port.last_read < limit.t_rtw)
          error($sformatf("PC %0d t_rtw: write %0d cycles after a read, t_rtw %0d%s (%s)",
                          port_index, cycle - port.last_read, limit.t_rtw, port.across(port.last_read), request.text()));
      end
      else begin
        for (int other = 0; other < 4; other++) begin
          int need = other == group ? limit.t_wtr_l : limit.t_wtr_s;
          if (cycle - port.last_write_group[other] < need)
            error($sformatf("PC %0d %s: read to bank group %0d %0d cycles after a write to bank group %0d, limit %0d%s (%s)",
                            port_index, other == group ? "t_wtr_l" : "t_wtr_s", group,
                            cycle - port.last_write_group[other], other, need,
                            port.across(port.last_write_group[other]), request.text()));
        end
        for (int other = 0; other < 4; other++) begin
          if (other != sid && cycle - port.last_read_sid[other] < limit.t_sid)
            error($sformatf("PC %0d t_sid: read to stack ID %0d %0d cycles after a read to stack ID %0d, t_sid %0d%s (%s)",
                            port_index, sid, cycle - port.last_read_sid[other], other, limit.t_sid,
                            port.across(port.last_read_sid[other]), request.text()));
        end
      end
      // The bank is blocked until t_rfcpb cycles after the refresh's
      // transfer, so a data transfer at exactly that distance is early.
      blocked = limit.t_rfcpb < port.refresh_rfcpb[bank] ? limit.t_rfcpb : port.refresh_rfcpb[bank];
      if (cycle - port.last_refresh[bank] <= blocked)
        error($sformatf("PC %0d t_rfcpb: data transfer to bank %0d %0d cycles after its refresh, t_rfcpb %0d%s (%s)",
                        port_index, bank, cycle - port.last_refresh[bank], blocked,
                        port.across(port.last_refresh[bank]), request.text()));
      else if (cycle - port.last_refresh[bank] < blocked + RELEASE_SLACK)
        port.near++;

      // Order within one bank and direction
      key      = 2 * bank + int'(request.is_write());
      position = -1;
      for (int entry = 0; entry < port.order[key].size(); entry++) begin
        if (port.order[key][entry] == request) position = entry;
      end
      for (int older = 0; older < position; older++) begin
        arb_request ahead = port.order[key][older];
        if (ahead.loss_event >= 0) ahead.presumed_lost = 1'b1;
        else error($sformatf("PC %0d order: %s left before the older %s", port_index, request.text(), ahead.text()));
      end
      if (position >= 0) begin
        for (int older = 0; older <= position; older++) void'(port.order[key].pop_front());
      end

      // Deadline of a watched request
      if (request.deadline >= 0 && cycle > request.deadline)
        error($sformatf("PC %0d %s left at cycle %0d, after its bound at cycle %0d (%s)",
                        port_index, request.watch, cycle, request.deadline, request.text()));

      // Stack ID burst
      if (!request.is_write()) stack_id_burst(port, request);

      // Bookkeeping
      request.departed     = 1'b1;
      request.depart_time  = now;
      request.depart_cycle = cycle;
      port.pending.delete(desc);
      if (request.loss_event < 0) port.outstanding--;
      port.data_transfers++;
      port.last_data = cycle;
      if (request.is_write()) begin
        port.writes++;
        port.last_write_group[group] = cycle;
      end
      else begin
        port.reads++;
        port.last_read          = cycle;
        port.last_read_sid[sid] = cycle;
      end
    endfunction

    // A read of another stack ID that waits, unblocked, in the queue stops
    // the current stack ID after sid_burst picks. Up to four reads picked
    // before it arrived may still be in the egress buffer.
    function void stack_id_burst(arb_port port, arb_request request);
      int sid   = int'(request.desc[3:2]);
      int limit = ceiling().sid_burst + BUFFER_ENTRIES;
      int rfcpb = ceiling().t_rfcpb;
      if (sid != port.run_sid) begin
        port.run_sid = sid;
        port.run_cycles.delete();
      end
      port.run_cycles.push_back(cycle);
      if (port.run_cycles.size() > 32) void'(port.run_cycles.pop_front());
      if (port.run_cycles.size() <= limit) return;
      foreach (port.pending[desc]) begin
        arb_request other = port.pending[desc];
        int         since = other.accept_cycle + LATENCY_MAX;
        int         count = 0;
        if (other.is_write() || other == request || int'(other.desc[3:2]) == sid || other.loss_event >= 0 || !other.lane_free) continue;
        if (other.previous != null) begin
          if (!other.previous.departed) continue;
          if (other.previous.depart_cycle + 1 > since) since = other.previous.depart_cycle + 1;
        end
        if (port.last_refresh[other.bank()] >= since - rfcpb - RELEASE_SLACK) continue;
        foreach (port.run_cycles[entry]) begin
          if (port.run_cycles[entry] > since) count++;
        end
        if (count > limit) begin
          error($sformatf("PC %0d stack ID burst: %0d reads of stack ID %0d in a row while a read to stack ID %0d waited from cycle %0d (%s)",
                          port.index, count, sid, other.desc[3:2], since, other.text()));
          return;
        end
      end
    endfunction

    function void refresh_transfer(int port_index, logic [45:0] desc);
      arb_port     port  = ports[port_index];
      arb_settings limit = rules();
      int          bank  = desc_bank(desc);
      logic [45:0] expected;
      int          count;
      int          blocked;
      longint      earliest;

      // Format
      expected      = '0;
      expected[7:2] = desc[7:2];
      expected[1]   = port_index[0];
      expected      = with_parity(expected);
      if (desc !== expected)
        error($sformatf("PC %0d refresh descriptor %012h, expected %012h", port_index, desc, expected));

      // Blocked bank
      blocked = limit.t_rfcpb < port.refresh_rfcpb[bank] ? limit.t_rfcpb : port.refresh_rfcpb[bank];
      if (cycle - port.last_refresh[bank] < blocked)
        error($sformatf("PC %0d refreshed bank %0d again %0d cycles after its last refresh, t_rfcpb %0d%s",
                        port_index, bank, cycle - port.last_refresh[bank], blocked, port.across(port.last_refresh[bank])));

      // Due counts
      count    = ++port.epoch_refreshes[bank];
      earliest = port.epoch_start + longint'(64 * (count - port.epoch_credit[bank] - 1) + bank) * port.interval_floor;
      port.bank_refreshes[bank]++;
      if (count > port.due_at_most(bank, cycle))
        error($sformatf("PC %0d refresh number %0d of bank %0d at cycle %0d, before it can be due (cycle %0d, interval %0d)",
                        port_index, count, bank, cycle, earliest, port.interval_floor));

      port.last_refresh[bank]  = cycle;
      port.refresh_rfcpb[bank] = limit.t_rfcpb;
      port.refresh_transfers++;
      port.refresh_cycles.push_back(cycle);
    endfunction

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------

    // At the end of a clk_dfi reset. The record of transfers and the due
    // counts are kept unless the reset overlapped rst_noc_n. Where either
    // outcome is allowed, the spacing history is dropped and the due counts
    // may have been kept or cleared.
    function void dfi_reset_release(record_kind_t kind);
      foreach (ports[port]) begin
        ports[port].clear_burst();
        if (kind == RECORD_CLEARED) begin
          ports[port].clear_history();
          ports[port].start_epoch(cycle, rules(), ceiling());
        end
        else if (kind == RECORD_EITHER) begin
          ports[port].clear_history();
          ports[port].fork_epoch(cycle, rules(), ceiling());
        end
        else begin
          ports[port].kept_release = cycle;
          ports[port].carry_epoch(cycle, rules(), ceiling());
        end
      end
      foreach (parity_total[lane]) begin
        parity_base[lane]      = parity_total[lane];
        parity_last_read[lane] = 0;
      end
    endfunction

    // rst_noc_n fell so soon after the end of a clk_dfi reset that the block
    // may have cleared the record after all
    function void dfi_record_unsure();
      foreach (ports[port]) begin
        ports[port].clear_history();
        ports[port].fork_epoch(cycle, rules(), ceiling());
      end
    endfunction

    // The latest reset that may have lost a request answers for it. One
    // lost in an earlier reset stays pending, so it is not counted again.
    function void mark_lost(arb_request request, int loss_event);
      if (request.bad_parity || request.departed) return;
      if (request.loss_event < 0) begin
        ports[request.port].outstanding--;
        request.first_loss_event = loss_event;
      end
      request.loss_event = loss_event;
    endfunction

    // Requests not gone by the cutoff may be lost in the lanes' read stages
    // and queues.
    function void lose_dfi(realtime cutoff);
      int loss_event = loss_events++;
      loss_kinds.push_back(LOSS_DFI);
      foreach (lane_log[lane]) begin
        for (int entry = 0; entry < lane_log[lane].size(); entry++) begin
          arb_request request = lane_log[lane][entry];
          if (request.accept_time < cutoff && (!request.departed || request.depart_time >= cutoff))
            mark_lost(request, loss_event);
        end
      end
    endfunction

    // Requests accepted shortly before and during the reset may be lost in
    // the input register.
    function void lose_noc(realtime first, realtime last);
      int loss_event = loss_events++;
      loss_kinds.push_back(LOSS_NOC);
      foreach (lane_log[lane]) begin
        for (int entry = 0; entry < lane_log[lane].size(); entry++) begin
          arb_request request = lane_log[lane][entry];
          if (request.accept_time >= first && request.accept_time < last) mark_lost(request, loss_event);
        end
      end
    endfunction

    // An overlap may flush every FIFO
    function void lose_overlap(realtime egress_stop, realtime cutoff);
      int loss_event = loss_events++;
      loss_kinds.push_back(LOSS_OVERLAP);
      foreach (lane_log[lane]) begin
        for (int entry = 0; entry < lane_log[lane].size(); entry++) begin
          arb_request request = lane_log[lane][entry];
          if (request.accept_time < cutoff && (!request.departed || request.depart_time >= egress_stop))
            mark_lost(request, loss_event);
        end
      end
    endfunction

    // The power-up reset after a test mode empties the block. Nothing that
    // was accepted before it may leave afterwards.
    function void lose_test_mode();
      int loss_event = loss_events++;
      loss_kinds.push_back(LOSS_TEST);
      foreach (lane_log[lane]) begin
        for (int entry = 0; entry < lane_log[lane].size(); entry++) begin
          arb_request request = lane_log[lane][entry];
          if (request.bad_parity || request.departed || request.test_lost) continue;
          mark_lost(request, loss_event);
          request.test_lost = 1'b1;
          ports[request.port].pending.delete(request.desc);
        end
      end
      foreach (ports[port]) begin
        foreach (ports[port].order[key]) ports[port].order[key].delete();
      end
      bad_pending.delete();
    endfunction

    // ------------------------------------------------------------------
    // End of run
    // ------------------------------------------------------------------

    function int outstanding_total();
      int total = 0;
      foreach (ports[port]) total += ports[port].outstanding;
      return total;
    endfunction

    function void final_checks();
      int shown = 0;

      // Every request left unless a reset may have lost it
      foreach (lane_log[lane]) begin
        for (int entry = 0; entry < lane_log[lane].size(); entry++) begin
          arb_request request = lane_log[lane][entry];
          if (request.bad_parity || request.departed || request.loss_event >= 0) continue;
          if (shown < 8) error($sformatf("accepted and never left: %s", request.text()));
          shown++;
        end
      end
      if (shown > 8) error($sformatf("%0d accepted requests never left in all", shown));

      // Which requests of one reset left
      for (int loss_event = 0; loss_event < loss_events; loss_event++) begin
        foreach (lane_log[lane]) begin
          int first_left = -1;
          int last_left  = -1;
          int first_lost = -1;
          int last_lost  = -1;
          int lost       = 0;
          for (int entry = 0; entry < lane_log[lane].size(); entry++) begin
            arb_request request = lane_log[lane][entry];
            if (request.loss_event != loss_event) continue;
            if (request.departed) begin
              if (first_left < 0) first_left = request.seq;
              last_left = request.seq;
            end
            else begin
              if (first_lost < 0) first_lost = request.seq;
              last_lost = request.seq;
              if (request.first_loss_event == loss_event) lost++;
            end
          end
          if (loss_kinds[loss_event] == LOSS_DFI && lost > DFI_LOSS_MAX)
            error($sformatf("lane %0d lost %0d descriptors in a clk_dfi reset alone, more than its read stages and queues hold (%0d)",
                            lane, lost, DFI_LOSS_MAX));
          if (loss_kinds[loss_event] == LOSS_NOC && lost > NOC_LOSS_MAX)
            error($sformatf("lane %0d lost %0d descriptors in a clk_noc reset alone, more than its input register holds",
                            lane, lost));
          if (first_left < 0 || first_lost < 0 || loss_kinds[loss_event] == LOSS_TEST) continue;
          case (loss_kinds[loss_event])
            LOSS_DFI: if (last_lost > first_left)
              error($sformatf("lane %0d clk_dfi reset: seq %0d was lost but the older seq %0d left after the reset",
                              lane, last_lost, first_left));
            LOSS_NOC: if (first_lost < last_left)
              error($sformatf("lane %0d clk_noc reset: seq %0d was lost but the younger seq %0d left",
                              lane, first_lost, last_left));
            default: begin
              for (int entry = 0; entry < lane_log[lane].size(); entry++) begin
                arb_request request = lane_log[lane][entry];
                if (request.loss_event == loss_event && !request.departed
                    && request.seq > first_left && request.seq < last_left)
                  error($sformatf("lane %0d overlapping resets: seq %0d was lost between seq %0d and %0d, which left",
                                  lane, request.seq, first_left, last_left));
              end
            end
          endcase
        end
      end

      // Bad parity never leaves (a departure would not match any request)
      foreach (ports[port]) begin
        if (ports[port].outstanding < 0) error($sformatf("PC %0d outstanding count below zero", port));
      end
    endfunction

  endclass

endpackage
