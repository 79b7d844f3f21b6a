// ----------------------------------------------------------------------
// pulse_tb.sv: capture pulse test of both clock controllers
// ----------------------------------------------------------------------

`timescale 1ns/1ps

// clk_dfi period of the speed grade, given by the pulse test script
`ifndef PULSE_DFI_PERIOD_PS
`define PULSE_DFI_PERIOD_PS 1110
`endif

// Internal probes
// The defaults are the RTL names. A netlist run includes its own
// definitions, which probe the pulse gate cells, the synchronizer flops
// and the pclk mux cell and force the input pins of the controller flops.
`ifdef PULSE_NETLIST
`include "pulse_state.svh"
`else
`define PULSE_DFI_SWITCHED dut.u_clock_controller_dfi.switched_clk
`define PULSE_DFI_OUT      dut.u_clock_controller_dfi.clk_out
`define PULSE_NOC_SWITCHED dut.u_clock_controller_noc.switched_clk
`define PULSE_NOC_OUT      dut.u_clock_controller_noc.clk_out
`define PULSE_DFI_SYNC_CLK dut.u_clock_controller_dfi.switched_clk
`define PULSE_NOC_SYNC_CLK dut.u_clock_controller_noc.switched_clk
`define PULSE_PCLK_OUT     dut.u_clock_mux_apb.clk_out
`define PULSE_PCLK_SELECT  dut.u_clock_mux_apb.select_test
`define PULSE_DFI_MODE_IN  dut.u_clock_controller_dfi.u_test_mode_sync.d
`define PULSE_NOC_MODE_IN  dut.u_clock_controller_noc.u_test_mode_sync.d
`define PULSE_DFI_STAGE1   dut.u_clock_controller_dfi.u_test_mode_sync.sync_stage1
`define PULSE_NOC_STAGE1   dut.u_clock_controller_noc.u_test_mode_sync.sync_stage1
`define PULSE_SYNC_FORCE \
  force dut.u_clock_controller_dfi.u_test_mode_sync.sync_stage1 = 1'b1; \
  force dut.u_clock_controller_dfi.u_test_mode_sync.sync_stage2 = 1'b0; \
  force dut.u_clock_controller_noc.u_test_mode_sync.sync_stage1 = 1'b1; \
  force dut.u_clock_controller_noc.u_test_mode_sync.sync_stage2 = 1'b0;
`define PULSE_SYNC_RELEASE \
  release dut.u_clock_controller_dfi.u_test_mode_sync.sync_stage1; \
  release dut.u_clock_controller_dfi.u_test_mode_sync.sync_stage2; \
  release dut.u_clock_controller_noc.u_test_mode_sync.sync_stage1; \
  release dut.u_clock_controller_noc.u_test_mode_sync.sync_stage2;
`define PULSE_LOAD_FORCE \
  force dut.u_clock_controller_dfi.double_pulse = load_double[0]; \
  force dut.u_clock_controller_dfi.pulse_count = load_count[0]; \
  force dut.u_clock_controller_dfi.u_trigger_sync.sync_stage1 = load_sync[0][1]; \
  force dut.u_clock_controller_dfi.u_trigger_sync.sync_stage2 = load_sync[0][0]; \
  force dut.u_clock_controller_noc.double_pulse = load_double[1]; \
  force dut.u_clock_controller_noc.pulse_count = load_count[1]; \
  force dut.u_clock_controller_noc.u_trigger_sync.sync_stage1 = load_sync[1][1]; \
  force dut.u_clock_controller_noc.u_trigger_sync.sync_stage2 = load_sync[1][0]; \
  `PULSE_SYNC_FORCE
`define PULSE_LOAD_RELEASE \
  release dut.u_clock_controller_dfi.double_pulse; \
  release dut.u_clock_controller_dfi.pulse_count; \
  release dut.u_clock_controller_dfi.u_trigger_sync.sync_stage1; \
  release dut.u_clock_controller_dfi.u_trigger_sync.sync_stage2; \
  release dut.u_clock_controller_noc.double_pulse; \
  release dut.u_clock_controller_noc.pulse_count; \
  release dut.u_clock_controller_noc.u_trigger_sync.sync_stage1; \
  release dut.u_clock_controller_noc.u_trigger_sync.sync_stage2; \
  `PULSE_SYNC_RELEASE
`endif

// ----------------------------------------------------------------------
// Clock monitor
// ----------------------------------------------------------------------

// Every phase of the controller output and of its switch output is
// measured while checking is high. A high phase is a full PLL or scan_clk
// half period, and a low phase is at least a PLL half period.
module pulse_monitor #(
  parameter string   NAME      = "",
  parameter realtime PLL_HALF  = 0.5,
  parameter realtime SCAN_HIGH = 5.0
) (
  input logic pll_clk,
  input logic switched_clk,
  input logic clk_out,
  input logic checking
);

  localparam realtime TOLERANCE = 0.002;

  int      errors        = 0;
  int      rises         = 0;
  int      pll_rises     = 0;
  realtime rise_times[$];
  realtime out_change    = 0.0;
  logic    out_level     = 1'bx;
  realtime switch_change = 0.0;
  logic    switch_level  = 1'bx;

  function automatic bit near(realtime value, realtime target);
    return (value > target - TOLERANCE) && (value < target + TOLERANCE);
  endfunction

  task automatic check_phase(string signal, logic level, logic previous, realtime width);
    if (!checking)
      return;
    if ($isunknown(level) || $isunknown(previous)) begin
      errors++;
      $error("%0.3f ns: %s %s is unknown", $realtime, NAME, signal);
    end
    else if (previous === 1'b1 && !near(width, PLL_HALF) && !near(width, SCAN_HIGH)) begin
      errors++;
      $error("%0.3f ns: %s %s high phase of %0.3f ns", $realtime, NAME, signal, width);
    end
    else if (previous === 1'b0 && width < PLL_HALF - TOLERANCE) begin
      errors++;
      $error("%0.3f ns: %s %s low phase of %0.3f ns", $realtime, NAME, signal, width);
    end
  endtask

  always @(clk_out) begin
    check_phase("clk_out", clk_out, out_level, $realtime - out_change);
    if (clk_out === 1'b1) begin
      rises++;
      rise_times.push_back($realtime);
    end
    out_change = $realtime;
    out_level  = clk_out;
  end

  always @(switched_clk) begin
    check_phase("switched clock", switched_clk, switch_level, $realtime - switch_change);
    switch_change = $realtime;
    switch_level  = switched_clk;
  end

  always @(posedge pll_clk)
    pll_rises++;

endmodule

// ----------------------------------------------------------------------
// Testbench
// ----------------------------------------------------------------------

module pulse_tb;

  // Tester timing
  // Every scan_en change and every trigger edge is followed by 20 ns with
  // scan_clk low, which covers the switch changeover (five PLL cycles) and
  // the return of the pulse counter to idle (three more).
  localparam realtime DFI_HALF     = `PULSE_DFI_PERIOD_PS / 2000.0;
  localparam realtime NOC_HALF     = 0.500;
  localparam realtime PCLK_HALF    = 5.0;
  localparam realtime SCAN_PERIOD  = 10.0;
  localparam realtime SCAN_HIGH    = 5.0;
  localparam realtime QUIET_TIME   = 20.0;
  localparam realtime TRIGGER_TIME = 20.0;
  localparam realtime TOLERANCE    = 0.002;
  localparam int      SHIFT_PULSES = 6;

  // Power-up and traffic
  // The gates are unknown for two PLL edges after power-up, until the
  // test_mode synchronizers have filled. The first resets are held for
  // 200 ns. Every later power-up reset holds presetn and both fast resets
  // low together for 40 ns with every clock running, past the 16 clk_dfi
  // and three pclk cycles of the reset rules (Normanby-ARB Interface
  // Specification, section 6.1). The fast resets fall and rise 3 ns apart,
  // in turns of both orders. Traffic must then pass both ways within
  // TRAFFIC_LIMIT, which holds the register copy of 12 pclk cycles.
  localparam realtime SETTLE_TIME   = 5.0;
  localparam realtime RESET_TIME    = 200.0;
  localparam realtime RESET_HOLD    = 40.0;
  localparam realtime RESET_SKEW    = 3.0;
  localparam realtime TRAFFIC_LIMIT = 400.0;
  localparam realtime TIME_LIMIT    = 250000.0;

  // Mode changes
  // test_mode takes SYNC_EDGES edges at each gate to act, or one more when
  // it lands in the first stage's setup window. The ports may show a
  // handshake up to the edge at which the second stage sets.
  localparam int      SYNC_EDGES   = 2;
  localparam realtime CHANGE_TIME  = 8.0;
  localparam realtime EDGE_MARGIN  = 0.2;

  // Phases of the mode changes, in ps after the PLL clock's rising edge at
  // its pin. The centre is the phase at which test_mode reaches the first
  // synchronizer stage, or the gate's SE without a synchronizer, together
  // with the clock edge there. Steps of 3 ps run from 150 ps before to
  // 60 ps after it, which holds the setup and hold windows, and steps of
  // 50 ps cover the rest of the period. Runs R06 and R11 raised test_mode
  // at 26.418 ns, 333 ps after a clk_dfi edge and 918 ps after a clk_noc
  // edge, and the same two phases recur every 111 ns. At another clk_dfi
  // period the replay keeps its time and both phases stay in the lists.
  localparam int      DFI_PERIOD_PS = `PULSE_DFI_PERIOD_PS;
  localparam int      NOC_PERIOD_PS = 1000;
  localparam int      FINE_BEFORE   = 150;
  localparam int      FINE_AFTER    = 60;
  localparam int      FINE_STEP     = 3;
  localparam int      COARSE_STEP   = 50;
  localparam int      R11_DFI_PHASE = 333;
  localparam int      R11_NOC_PHASE = 918;
  localparam realtime R11_TIME      = 26.418;
  localparam realtime REPEAT_TIME   = 111.0;

  logic clk_dfi      = 1'b0;
  logic clk_noc      = 1'b0;
  logic pclk         = 1'b0;
  logic scan_clk     = 1'b0;
  logic test_mode    = 1'b0;
  logic scan_en      = 1'b0;
  logic test_trigger = 1'b0;
  logic rst_dfi_n    = 1'b0;
  logic rst_noc_n    = 1'b0;
  logic presetn      = 1'b0;
  logic checking     = 1'b0;
  logic ports_on     = 1'b0;
  logic [1:0] quiet  = 2'b00;
  bit   pclk_running = 1'b1;

  // Values left by the last shift edge, index 0 for clk_dfi, 1 for clk_noc
  logic [1:0]      load_double;
  logic [1:0][1:0] load_count;
  logic [1:0][1:0] load_sync;

  always #(DFI_HALF) clk_dfi = ~clk_dfi;
  always #(NOC_HALF) clk_noc = ~clk_noc;

  // pclk stops at pclk_stop_level and starts from it
  bit pclk_stop_level = 1'b0;

  always #(PCLK_HALF)
    if (pclk_running || pclk != pclk_stop_level)
      pclk = ~pclk;

  logic [3:0]       ig_valid;
  logic [3:0]       ig_ready;
  logic [3:0][45:0] ig_desc;
  logic [7:0]       eg_valid;
  logic [7:0]       eg_ready;

  pulse_traffic traffic (
    .clk_noc  (clk_noc),
    .clk_dfi  (clk_dfi),
    .running  (rst_dfi_n && rst_noc_n),
    .ig_ready (ig_ready),
    .ig_valid (ig_valid),
    .ig_desc  (ig_desc),
    .eg_valid (eg_valid),
    .eg_ready (eg_ready)
  );

  normanby_arb dut (
    .clk_dfi      (clk_dfi),
    .clk_noc      (clk_noc),
    .pclk         (pclk),
    .scan_clk     (scan_clk),
    .rst_dfi_n    (rst_dfi_n),
    .rst_noc_n    (rst_noc_n),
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
    .eg1_valid    (eg_valid[1]),
    .eg1_ready    (eg_ready[1]),
    .eg2_valid    (eg_valid[2]),
    .eg2_ready    (eg_ready[2]),
    .eg3_valid    (eg_valid[3]),
    .eg3_ready    (eg_ready[3]),
    .eg4_valid    (eg_valid[4]),
    .eg4_ready    (eg_ready[4]),
    .eg5_valid    (eg_valid[5]),
    .eg5_ready    (eg_ready[5]),
    .eg6_valid    (eg_valid[6]),
    .eg6_ready    (eg_ready[6]),
    .eg7_valid    (eg_valid[7]),
    .eg7_ready    (eg_ready[7]),
    .apb_sel      (1'b0),
    .apb_enable   (1'b0),
    .apb_write    (1'b0),
    .apb_addr     (12'd0),
    .apb_wdata    (32'd0),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .test_trigger (test_trigger),
    .scan_in      (8'd0)
  );

  // ------------------------------------------------------------------
  // Monitors
  // ------------------------------------------------------------------

  pulse_monitor #(.NAME("clk_dfi controller"), .PLL_HALF(DFI_HALF), .SCAN_HIGH(SCAN_HIGH)) dfi_monitor (
    .pll_clk      (clk_dfi),
    .switched_clk (`PULSE_DFI_SWITCHED),
    .clk_out      (`PULSE_DFI_OUT),
    .checking     (checking)
  );

  pulse_monitor #(.NAME("clk_noc controller"), .PLL_HALF(NOC_HALF), .SCAN_HIGH(SCAN_HIGH)) noc_monitor (
    .pll_clk      (clk_noc),
    .switched_clk (`PULSE_NOC_SWITCHED),
    .clk_out      (`PULSE_NOC_OUT),
    .checking     (checking)
  );

  // Phase widths at the gate outputs and the pclk mux output. Without
  // delays every phase is exact, and the tolerance of 2 ps covers the
  // rounding of the half periods to the 1 ps time step. The mux output
  // may clip while presetn is held, and in the phase that test_mode
  // changes in at its select pin.
  pulse_width #(.NAME("clk_dfi gate output"), .MIN_PHASE(DFI_HALF), .TOLERANCE(TOLERANCE)) dfi_width (
    .clk      (`PULSE_DFI_OUT),
    .checking (checking),
    .excused  (1'b0),
    .select   (1'b0)
  );

  pulse_width #(.NAME("clk_noc gate output"), .MIN_PHASE(NOC_HALF), .TOLERANCE(TOLERANCE)) noc_width (
    .clk      (`PULSE_NOC_OUT),
    .checking (checking),
    .excused  (1'b0),
    .select   (1'b0)
  );

  pulse_width #(.NAME("pclk mux output"), .MIN_PHASE(PCLK_HALF), .TOLERANCE(TOLERANCE),
                .SELECT_DELAY(0.0)) pclk_width (
    .clk      (`PULSE_PCLK_OUT),
    .checking (checking),
    .excused  (!presetn),
    .select   (`PULSE_PCLK_SELECT)
  );

  pulse_gate_edges dfi_edges (
    .gate_clk    (`PULSE_DFI_SWITCHED),
    .gate_out    (`PULSE_DFI_OUT),
    .sync_clk    (`PULSE_DFI_SYNC_CLK),
    .mode_in     (`PULSE_DFI_MODE_IN),
    .first_stage (`PULSE_DFI_STAGE1)
  );

  pulse_gate_edges noc_edges (
    .gate_clk    (`PULSE_NOC_SWITCHED),
    .gate_out    (`PULSE_NOC_OUT),
    .sync_clk    (`PULSE_NOC_SYNC_CLK),
    .mode_in     (`PULSE_NOC_MODE_IN),
    .first_stage (`PULSE_NOC_STAGE1)
  );

  // Handshakes at the ports. Without delays a port changes in the time
  // step of the gate output's rise.
  pulse_ports #(.NAME("egress ports"), .PORT("eg"), .SIGNAL("valid"), .WIDTH(8), .PERIOD(2.0 * DFI_HALF),
                .DELAY(0.0)) dfi_ports (
    .pll_clk  (clk_dfi),
    .gate_clk (`PULSE_DFI_SWITCHED),
    .gate_out (`PULSE_DFI_OUT),
    .ports    (eg_valid),
    .checking (ports_on),
    .quiet    (quiet[0])
  );

  pulse_ports #(.NAME("ingress lanes"), .PORT("ig"), .SIGNAL("ready"), .WIDTH(4), .PERIOD(2.0 * NOC_HALF),
                .DELAY(0.0)) noc_ports (
    .pll_clk  (clk_noc),
    .gate_clk (`PULSE_NOC_SWITCHED),
    .gate_out (`PULSE_NOC_OUT),
    .ports    (ig_ready),
    .checking (ports_on),
    .quiet    (quiet[1])
  );

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------
  int errors        = 0;
  int checks        = 0;

  // Changes by controller, by the number of edges before they acted, and
  // rises by the last edge with a port high and by the edge at which the
  // first stage set
  int closed_after [2][4];
  int opened_after [2][4];
  int ports_until [2][4];
  int stage_at [2][4];

  // Traffic phases, each after a power-up reset, and the longest wait for
  // traffic in both directions
  int      traffic_phases = 0;
  realtime traffic_wait   = 0.0;

  // Clock latency and skew measured before the first change, and the
  // test_mode delay at it
  int      latency_ps [2];
  realtime sync_skew [2] = '{0.0, 0.0};
  int      mode_delay_ps [2] = '{0, 0};

  task automatic expect_true(bit condition, string message);
    checks++;
    if (!condition) begin
      errors++;
      $error("%0.3f ns: %s", $realtime, message);
    end
  endtask

  function automatic int rises(int controller);
    return controller == 0 ? dfi_monitor.rises : noc_monitor.rises;
  endfunction

  function automatic int pll_rises(int controller);
    return controller == 0 ? dfi_monitor.pll_rises : noc_monitor.pll_rises;
  endfunction

  function automatic realtime rise_time(int controller, int index);
    return controller == 0 ? dfi_monitor.rise_times[index] : noc_monitor.rise_times[index];
  endfunction

  function automatic string name(int controller);
    return controller == 0 ? "clk_dfi" : "clk_noc";
  endfunction

  function automatic realtime period(int controller);
    return controller == 0 ? 2.0 * DFI_HALF : 2.0 * NOC_HALF;
  endfunction

  // No controller output pulses for the given time
  task automatic expect_quiet(realtime duration, string message);
    int start [2];
    for (int controller = 0; controller < 2; controller++)
      start[controller] = rises(controller);
    #(duration);
    for (int controller = 0; controller < 2; controller++)
      expect_true(rises(controller) == start[controller], $sformatf("%s %s", name(controller), message));
  endtask

  // Every controller output follows its PLL clock for the given time
  task automatic expect_pll(realtime duration, string message);
    int start [2];
    int pll_start [2];
    for (int controller = 0; controller < 2; controller++) begin
      start[controller] = rises(controller);
      pll_start[controller] = pll_rises(controller);
    end
    #(duration);
    for (int controller = 0; controller < 2; controller++)
      expect_true(pll_rises(controller) > pll_start[controller] &&
                  rises(controller) - start[controller] == pll_rises(controller) - pll_start[controller],
                  $sformatf("%s %s", name(controller), message));
  endtask

  // After a test_mode change each gate passes its edges until the change
  // acts and blocks them all from then on when closing, or the reverse
  // when opening. The count starts at the first gate edge whose
  // synchronizer edge follows the change. At the rise the ports fall at
  // the latest at the edge at which the second stage sets, which the gate
  // still passes, and they stay low from then on.
  task automatic check_change(realtime start, bit closing);
    for (int controller = 0; controller < 2; controller++) begin
      bit    edges[$];
      int    waited;
      bit    settled;
      string shown;
      if (controller == 0)
        dfi_edges.pattern(start - sync_skew[0], $realtime - EDGE_MARGIN, edges);
      else
        noc_edges.pattern(start - sync_skew[1], $realtime - EDGE_MARGIN, edges);
      if (closing)
        check_ports(controller, start);
      waited = 0;
      while (waited < edges.size() && edges[waited] == closing)
        waited++;
      settled = edges.size() > waited + 1;
      shown = "";
      foreach (edges[index]) begin
        shown = {shown, edges[index] ? "1" : "0"};
        if (index >= waited && edges[index] == closing)
          settled = 1'b0;
      end
      expect_true(settled && waited >= SYNC_EDGES && waited <= SYNC_EDGES + 1,
                  $sformatf("%s: test_mode %s at %0.3f ns, gate edges passed %s, %0d or %0d edges before it acts",
                            name(controller), closing ? "rose" : "fell", start, shown, SYNC_EDGES,
                            SYNC_EDGES + 1));
      if (closing)
        closed_after[controller][waited > 3 ? 3 : waited]++;
      else
        opened_after[controller][waited > 3 ? 3 : waited]++;
    end
  endtask

  task automatic check_ports(int controller, realtime start);
    bit    levels[$];
    int    last_high;
    int    stage;
    string shown;
    if (controller == 0) begin
      dfi_ports.pattern(start - sync_skew[0], $realtime - EDGE_MARGIN, levels);
      stage = dfi_edges.stage_edge(start - sync_skew[0], sync_skew[0]);
    end
    else begin
      noc_ports.pattern(start - sync_skew[1], $realtime - EDGE_MARGIN, levels);
      stage = noc_edges.stage_edge(start - sync_skew[1], sync_skew[1]);
    end
    last_high = 0;
    shown = "";
    foreach (levels[index]) begin
      shown = {shown, levels[index] ? "1" : "0"};
      if (levels[index])
        last_high = index + 1;
    end
    expect_true(stage > 0 && stage <= SYNC_EDGES && last_high <= stage + 1,
                $sformatf("%s: test_mode rose at %0.3f ns, ports high at gate edges %s, first stage set at edge %0d",
                          name(controller), start, shown, stage));
    ports_until[controller][last_high > 3 ? 3 : last_high]++;
    stage_at[controller][stage > 3 ? 3 : stage]++;
    quiet[controller] = 1'b1;
  endtask

  // Traffic both ways after a reset, with a wait bounded by TRAFFIC_LIMIT
  task automatic wait_traffic(string after);
    int      taken;
    int      transfers;
    realtime start;
    taken     = traffic.taken;
    transfers = traffic.transfers;
    start     = $realtime;
    while ((traffic.taken == taken || traffic.transfers == transfers) && $realtime - start < TRAFFIC_LIMIT)
      @(posedge clk_dfi);
    expect_true(traffic.taken > taken, $sformatf("no ingress handshake within %0.0f ns %s", TRAFFIC_LIMIT, after));
    expect_true(traffic.transfers > transfers,
                $sformatf("no egress transfer within %0.0f ns %s", TRAFFIC_LIMIT, after));
    traffic_phases++;
    if ($realtime - start > traffic_wait)
      traffic_wait = $realtime - start;
  endtask

  // ------------------------------------------------------------------
  // Tester steps
  // ------------------------------------------------------------------
  // Asynchronous pins move at a chosen fraction of the clk_dfi period after
  // a rising edge, so both clk_dfi phases are hit across the captures. The
  // clk_noc phase follows from the two periods.
  task automatic dfi_phase(real fraction);
    @(posedge clk_dfi);
    #(fraction * 2.0 * DFI_HALF);
  endtask

  // A phase in ps after a rising edge of one PLL clock at its pin
  task automatic pll_phase(int controller, int phase_ps);
    if (controller == 0)
      @(posedge clk_dfi);
    else
      @(posedge clk_noc);
    #(phase_ps / 1000.0);
  endtask

  task automatic scan_pulse();
    scan_clk = 1'b1;
    #(SCAN_HIGH);
    scan_clk = 1'b0;
    #(SCAN_PERIOD - SCAN_HIGH);
  endtask

  // pclk stays low, or high, for 20 ns before a test_mode change
  task automatic stop_pclk(bit level = 1'b0);
    if (!pclk_running)
      return;
    if (level)
      @(posedge pclk);
    else
      @(negedge pclk);
    pclk_stop_level = level;
    pclk_running    = 1'b0;
    #(QUIET_TIME);
  endtask

  task automatic start_pclk();
    if (pclk_running)
      return;
    #(QUIET_TIME);
    pclk_running = 1'b1;
  endtask

  // The power-up reset, required after every test mode, with pclk running.
  // Each domain's ports may come up once its own reset has ended.
  bit reset_order = 1'b0;

  task automatic power_up_reset();
    start_pclk();
    rst_dfi_n = 1'b0;
    presetn   = 1'b0;
    #(RESET_SKEW);
    rst_noc_n = 1'b0;
    #(RESET_HOLD);
    presetn = 1'b1;
    if (reset_order) begin
      rst_noc_n = 1'b1;
      quiet[1]  = 1'b0;
      #(RESET_SKEW);
      rst_dfi_n = 1'b1;
      quiet[0]  = 1'b0;
    end
    else begin
      rst_dfi_n = 1'b1;
      quiet[0]  = 1'b0;
      #(RESET_SKEW);
      rst_noc_n = 1'b1;
      quiet[1]  = 1'b0;
    end
    reset_order = !reset_order;
  endtask

  // A reset of one domain alone, with both clocks and pclk running
  task automatic lone_reset(int controller);
    start_pclk();
    if (controller == 0)
      rst_dfi_n = 1'b0;
    else
      rst_noc_n = 1'b0;
    #(RESET_HOLD);
    rst_dfi_n = 1'b1;
    rst_noc_n = 1'b1;
  endtask

  // One test_mode change, checked after the gates have settled
  task automatic change_mode(logic value);
    realtime start;
    test_mode = value;
    start = $realtime;
    #(CHANGE_TIME);
    check_change(start, value);
  endtask

  // ------------------------------------------------------------------
  // Mode change sweep
  // ------------------------------------------------------------------

  function automatic int wrap(int value, int period_ps);
    return ((value % period_ps) + period_ps) % period_ps;
  endfunction

  // The centre is the phase at which test_mode reaches its first flop, or
  // the gate, together with the clock edge there
  function automatic int centre(int controller);
    return latency_ps[controller] + int'(sync_skew[controller] * 1000.0) - mode_delay_ps[controller];
  endfunction

  function automatic void plan(int controller, ref int phases[$]);
    int period_ps;
    period_ps = controller == 0 ? DFI_PERIOD_PS : NOC_PERIOD_PS;
    phases.delete();
    for (int offset = -FINE_BEFORE; offset < FINE_AFTER; offset += FINE_STEP)
      phases.push_back(wrap(centre(controller) + offset, period_ps));
    for (int offset = FINE_AFTER; offset <= period_ps - FINE_BEFORE - COARSE_STEP; offset += COARSE_STEP)
      phases.push_back(wrap(centre(controller) + offset, period_ps));
    phases.push_back(controller == 0 ? R11_DFI_PHASE : R11_NOC_PHASE);
  endfunction

  // Clock latency from the PLL pin to each gate, and the skew from the
  // gate to its synchronizer
  task automatic measure_clocks();
    for (int controller = 0; controller < 2; controller++) begin
      realtime pin_rise;
      realtime latency;
      realtime sync_latency;
      if (controller == 0)
        @(posedge clk_dfi);
      else
        @(posedge clk_noc);
      pin_rise = $realtime;
      #(period(controller));
      latency      = controller == 0 ? dfi_edges.latency(pin_rise) : noc_edges.latency(pin_rise);
      sync_latency = controller == 0 ? dfi_edges.sync_latency(pin_rise) : noc_edges.sync_latency(pin_rise);
      expect_true(latency >= 0.0 && sync_latency >= 0.0,
                  $sformatf("%s: no clock edge at the gate or the synchronizer within a period", name(controller)));
      latency_ps[controller] = int'(latency * 1000.0);
      sync_skew[controller]  = sync_latency - latency;
      $display("PULSE SWEEP %s gate latency=%0d ps synchronizer skew=%0d ps", name(controller),
               latency_ps[controller], int'(sync_skew[controller] * 1000.0));
    end
  endtask

  // R06 and R11, both phases at once. The rise also gives the delay of
  // each test_mode path.
  task automatic replay_r11();
    realtime target;
    realtime start;
    target = R11_TIME + REPEAT_TIME * $ceil(($realtime - R11_TIME) / REPEAT_TIME);
    #(target - $realtime);
    $display("PULSE SWEEP R06/R11 phases at %0.3f ns", $realtime);
    start = $realtime;
    change_mode(1'b1);
    for (int controller = 0; controller < 2; controller++) begin
      realtime arrival;
      arrival = controller == 0 ? dfi_edges.mode_change : noc_edges.mode_change;
      expect_true(arrival >= start, $sformatf("%s: test_mode did not reach the controller", name(controller)));
      mode_delay_ps[controller] = arrival >= start ? int'((arrival - start) * 1000.0) : 0;
      $display("PULSE SWEEP %s test_mode delay=%0d ps", name(controller), mode_delay_ps[controller]);
    end
    pll_phase(1, R11_NOC_PHASE);
    change_mode(1'b0);
    power_up_reset();
    wait_traffic("of the power-up reset after R06 and R11");
  endtask

  // pclk at both changes of a phase step, in turns: running, stopped low
  // and stopped high. No rule on pclk remains at a change of test_mode
  // (Normanby-ARB Interface Specification, section 7.3), so the pclk
  // monitor allows only the cut of the phase that a change falls in.
  int pclk_turn = 0;
  int pclk_cases [3];

  task automatic pclk_at_change();
    case (pclk_turn % 3)
      0: start_pclk();
      1: stop_pclk(1'b0);
      2: stop_pclk(1'b1);
    endcase
    pclk_cases[pclk_turn % 3]++;
    pclk_turn++;
  endtask

  task automatic sweep(int controller);
    int    phases[$];
    string listed;
    plan(controller, phases);
    listed = "";
    foreach (phases[index])
      listed = {listed, $sformatf(" %0d", phases[index])};
    $display("PULSE SWEEP %s phases=%0d changes=%0d, steps of %0d ps from %0d to %0d ps around %0d ps",
             name(controller), phases.size(), 2 * phases.size(), FINE_STEP, -FINE_BEFORE, FINE_AFTER,
             wrap(centre(controller), controller == 0 ? DFI_PERIOD_PS : NOC_PERIOD_PS));
    $display("PULSE PHASES %s (ps):%s", name(controller), listed);
    foreach (phases[index]) begin
      pclk_at_change();
      pll_phase(controller, phases[index]);
      change_mode(1'b1);
      pll_phase(controller, phases[index]);
      change_mode(1'b0);
      power_up_reset();
      wait_traffic($sformatf("of the power-up reset after the %s phase of %0d ps", name(controller),
                             phases[index]));
    end
  endtask

  // ------------------------------------------------------------------
  // Shift and capture
  // ------------------------------------------------------------------

  // The last shift edge leaves the given values in the controller flops
  task automatic shift(real fraction, logic [1:0] two, logic [1:0][1:0] count, logic [1:0][1:0] sync);
    int start [2];
    dfi_phase(fraction);
    scan_en = 1'b1;
    expect_quiet(QUIET_TIME, "pulsed while its switch moved to scan_clk");
    for (int controller = 0; controller < 2; controller++)
      start[controller] = rises(controller);
    repeat (SHIFT_PULSES - 1)
      scan_pulse();
    load_double = two;
    load_count  = count;
    load_sync   = sync;
    `PULSE_LOAD_FORCE
    #(SCAN_HIGH / 2);
    scan_clk = 1'b1;
    #(SCAN_HIGH / 2);
    `PULSE_LOAD_RELEASE
    #(SCAN_HIGH / 2);
    scan_clk = 1'b0;
    #(SCAN_PERIOD - SCAN_HIGH);
    for (int controller = 0; controller < 2; controller++)
      expect_true(rises(controller) - start[controller] == SHIFT_PULSES,
                  $sformatf("%s: %0d of %0d shift pulses reached the controller output",
                            name(controller), rises(controller) - start[controller], SHIFT_PULSES));
  endtask

  // scan_clk stays low from the last shift pulse up to the optional capture
  // pulse of the pclk domain after the trigger, which the switches block
  task automatic capture(real fraction, realtime stop_time, bit scan_capture);
    int      start [2];
    realtime trigger_time;
    dfi_phase(fraction);
    scan_en = 1'b0;
    expect_quiet(QUIET_TIME + stop_time, "pulsed before the trigger");

    dfi_phase(1.0 - fraction);
    test_trigger = 1'b1;
    trigger_time = $realtime;
    for (int controller = 0; controller < 2; controller++)
      start[controller] = rises(controller);
    #(TRIGGER_TIME);
    test_trigger = 1'b0;
    #(QUIET_TIME);

    for (int controller = 0; controller < 2; controller++) begin
      int pulses;
      int programmed;
      pulses = rises(controller) - start[controller];
      programmed = load_double[controller] ? 2 : 1;
      expect_true(pulses == programmed,
                  $sformatf("%s: %0d capture pulses for %0d programmed", name(controller), pulses, programmed));
      if (pulses >= 1) begin
        realtime delay;
        delay = rise_time(controller, start[controller]) - trigger_time;
        expect_true(delay > 2.0 * period(controller) - TOLERANCE && delay < 4.0 * period(controller) + TOLERANCE,
                    $sformatf("%s: first capture pulse %0.3f ns after the trigger", name(controller), delay));
      end
      if (pulses >= 2)
        expect_true(rise_time(controller, start[controller] + 1) - rise_time(controller, start[controller]) >
                    period(controller) - TOLERANCE &&
                    rise_time(controller, start[controller] + 1) - rise_time(controller, start[controller]) <
                    period(controller) + TOLERANCE,
                    $sformatf("%s: capture pulses are not one PLL period apart", name(controller)));
    end

    if (scan_capture) begin
      scan_clk = 1'b1;
      expect_quiet(SCAN_HIGH, "passed the pclk capture pulse");
      scan_clk = 1'b0;
      expect_quiet(QUIET_TIME, "pulsed after the pclk capture pulse");
    end
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  task automatic report();
    $display("PULSE SWEEP traffic phases=%0d, longest wait for traffic both ways %0.1f ns, ingress taken=%0d, egress transfers=%0d",
             traffic_phases, traffic_wait, traffic.taken, traffic.transfers);
    $display("PULSE SWEEP pclk at the changes of a phase step running/stopped low/stopped high %0d/%0d/%0d",
             pclk_cases[0], pclk_cases[1], pclk_cases[2]);
    for (int controller = 0; controller < 2; controller++) begin
      $display("PULSE SWEEP %s closed after 0/1/2/3+ edges %0d/%0d/%0d/%0d, opened after %0d/%0d/%0d/%0d",
               name(controller), closed_after[controller][0], closed_after[controller][1],
               closed_after[controller][2], closed_after[controller][3], opened_after[controller][0],
               opened_after[controller][1], opened_after[controller][2], opened_after[controller][3]);
      $display("PULSE SWEEP %s ports high up to edge 0/1/2/3+ %0d/%0d/%0d/%0d, first stage set at edge 0/1/2/3+ %0d/%0d/%0d/%0d",
               name(controller), ports_until[controller][0], ports_until[controller][1],
               ports_until[controller][2], ports_until[controller][3], stage_at[controller][0],
               stage_at[controller][1], stage_at[controller][2], stage_at[controller][3]);
    end
    dfi_width.report();
    noc_width.report();
    pclk_width.report();
    dfi_ports.report();
    noc_ports.report();
  endtask

  initial begin
    $display("PULSE CLOCK clk_dfi period %0.3f ns, clk_noc period %0.3f ns", 2.0 * DFI_HALF, 2.0 * NOC_HALF);

    // Power-up in functional mode with the resets low, select flops
    // unknown and scan_clk low
    #(SETTLE_TIME);
    checking = 1'b1;
    expect_pll(20.0, "does not follow its PLL clock after power-up");
    #(RESET_TIME - $realtime);
    rst_dfi_n = 1'b1;
    rst_noc_n = 1'b1;
    presetn   = 1'b1;
    ports_on  = 1'b1;
    wait_traffic("of the first reset");

    // test_mode raised and lowered at many phases of both PLL clocks with
    // traffic running, each pair followed by the power-up reset and new
    // traffic. R06 and R11 replay with pclk stopped low, as they ran.
    stop_pclk();
    measure_clocks();
    replay_r11();
    sweep(0);
    sweep(1);

    // pclk mux with pclk stopped low around each change, and pclk running
    // in test mode under pclk-domain capture pulses
    stop_pclk();
    dfi_phase(0.5);
    change_mode(1'b1);
    start_pclk();
    #(2.0 * PCLK_HALF);
    @(posedge pclk);
    #(PCLK_HALF / 2.0);
    repeat (3)
      scan_pulse();
    stop_pclk();
    dfi_phase(0.2);
    change_mode(1'b0);
    start_pclk();
    #(4.0 * PCLK_HALF);

    // pclk mux with presetn held, where the mux may clip a pclk pulse
    @(negedge pclk);
    presetn = 1'b0;
    @(posedge pclk);
    #(PCLK_HALF / 2.0);
    change_mode(1'b1);
    #(6.0 * PCLK_HALF);
    presetn = 1'b1;
    repeat (2)
      scan_pulse();
    presetn = 1'b0;
    @(posedge pclk);
    #(PCLK_HALF / 3.0);
    change_mode(1'b0);
    #(6.0 * PCLK_HALF);
    presetn = 1'b1;
    expect_pll(20.0, "does not follow its PLL clock after the pclk cases");

    // Test mode, capture idle
    stop_pclk();
    dfi_phase(0.3);
    change_mode(1'b1);
    expect_quiet(QUIET_TIME, "pulsed in test mode without a trigger");

    // Captures after shifts that leave ones, zeros and a trigger in flight.
    // A count of 0 with the trigger stages at 1 is the load that would open
    // the gates at once without the test_trigger pin term.
    shift(0.2, 2'b00, {2'b11, 2'b11}, {2'b11, 2'b11});
    capture(0.2, 0.0, 1'b0);
    shift(0.6, 2'b11, {2'b00, 2'b00}, {2'b11, 2'b11});
    capture(0.7, 0.0, 1'b1);
    shift(0.9, 2'b01, {2'b00, 2'b00}, {2'b00, 2'b00});
    capture(0.4, 500.0, 1'b1);
    shift(0.1, 2'b10, {2'b01, 2'b00}, {2'b10, 2'b01});
    capture(0.8, 0.0, 1'b0);
    shift(0.5, 2'b11, {2'b01, 2'b10}, {2'b01, 2'b10});
    capture(0.5, 100.0, 1'b0);
    shift(0.35, 2'b00, {2'b00, 2'b00}, {2'b11, 2'b11});
    capture(0.65, 0.0, 1'b1);

    // Return to functional mode from capture
    dfi_phase(0.4);
    change_mode(1'b0);
    start_pclk();
    expect_pll(20.0, "does not follow its PLL clock after test mode");

    // A reset of one domain alone after a test mode leaves every port
    // quiet, and only the power-up reset brings traffic back
    lone_reset(1);
    #(TRAFFIC_LIMIT / 4.0);
    lone_reset(0);
    #(TRAFFIC_LIMIT);
    power_up_reset();
    wait_traffic("of the power-up reset after the captures");

    // In functional use a reset of one domain alone keeps the ports
    lone_reset(1);
    wait_traffic("of a clk_noc reset alone");
    lone_reset(0);
    wait_traffic("of a clk_dfi reset alone");

    report();
    errors += dfi_monitor.errors + noc_monitor.errors + dfi_width.errors + noc_width.errors + pclk_width.errors
              + dfi_ports.errors + noc_ports.errors;
    if (errors == 0)
      $display("PULSE RESULT pass checks=%0d time=%0.1f us", checks, $realtime / 1000.0);
    else
      $fatal(1, "PULSE RESULT fail errors=%0d checks=%0d", errors, checks);
    $finish;
  end

  initial begin
    #(TIME_LIMIT);
    $fatal(1, "PULSE RESULT fail time-out");
  end

endmodule
