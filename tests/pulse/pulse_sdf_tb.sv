// ----------------------------------------------------------------------
// pulse_sdf_tb.sv: capture pulses with the layout's delays
// ----------------------------------------------------------------------

`timescale 1ns/1ps

// clk_dfi period of the speed grade, given by the pulse test script
`ifndef PULSE_DFI_PERIOD_PS
`define PULSE_DFI_PERIOD_PS 1110
`endif

// Probes and flop loads of the netlist under test
`include "pulse_state.svh"

// ----------------------------------------------------------------------
// Tallies
// ----------------------------------------------------------------------

// Groups by domain: 0 to 2 are the clk_dfi switch, gate and sinks, 3 to 5
// the same for clk_noc
package pulse_sdf_tally;

  localparam int GROUPS = 6;
  localparam int MESSAGES = 20;

  int      errors;
  int      phases [GROUPS];
  int      pulses [GROUPS];
  realtime high_min [GROUPS];
  realtime high_max [GROUPS];
  realtime low_min [GROUPS];

  function automatic void clear();
    errors = 0;
    for (int group = 0; group < GROUPS; group++) begin
      phases[group]   = 0;
      pulses[group]   = 0;
      high_min[group] = 1.0e9;
      high_max[group] = 0.0;
      low_min[group]  = 1.0e9;
    end
  endfunction

  // Only the first messages are printed, because one fault in the tree
  // repeats at every sink below it
  function automatic void fail(string message);
    errors++;
    if (errors <= MESSAGES)
      $error("%0.3f ns: %s", $realtime, message);
    else if (errors == MESSAGES + 1)
      $display("pulse sdf: further errors counted, not printed");
  endfunction

endpackage

// ----------------------------------------------------------------------
// Edge monitor
// ----------------------------------------------------------------------

// Every phase of one clock signal is measured while checking is high. A
// high phase is a PLL half period or the scan_clk high time, and a low
// phase is at least a PLL half period, each within TOLERANCE. A window
// counts the rising edges, which must equal expected unless it is negative.
// Only phases after the first rising edge in a window enter the tallies.
module pulse_edges #(
  parameter int      GROUP     = 0,
  parameter realtime PLL_HALF  = 0.5,
  parameter realtime SCAN_HIGH = 5.0,
  parameter realtime TOLERANCE = 0.05
) (
  input logic clk,
  input logic checking,
  input logic window,
  input int   expected
);

  import pulse_sdf_tally::*;

  int      rises        = 0;
  int      window_start = 0;
  realtime first_rise   = 0.0;
  realtime second_rise  = 0.0;
  realtime last_change  = 0.0;
  logic    last_level   = 1'bx;

  function automatic bit near(realtime value, realtime target);
    return value > target - TOLERANCE && value < target + TOLERANCE;
  endfunction

  always @(clk) begin
    realtime width;
    string   label;
    bit      tallied;
    width   = $realtime - last_change;
    label   = $sformatf("%m");
    tallied = window && rises > window_start;
    if (checking) begin
      if ($isunknown(clk) || $isunknown(last_level))
        fail($sformatf("%s is unknown", label));
      else if (last_level === 1'b1) begin
        if (!near(width, PLL_HALF) && !near(width, SCAN_HIGH))
          fail($sformatf("%s high phase of %0.3f ns", label, width));
        if (tallied && width < 2.0 * PLL_HALF) begin
          phases[GROUP]++;
          if (width < high_min[GROUP]) high_min[GROUP] = width;
          if (width > high_max[GROUP]) high_max[GROUP] = width;
        end
      end
      else begin
        if (width < PLL_HALF - TOLERANCE)
          fail($sformatf("%s low phase of %0.3f ns", label, width));
        if (tallied && width < low_min[GROUP]) low_min[GROUP] = width;
      end
    end
    if (clk === 1'b1) begin
      rises++;
      if (window && rises == window_start + 1) first_rise = $realtime;
      if (window && rises == window_start + 2) second_rise = $realtime;
    end
    last_change = $realtime;
    last_level  = clk;
  end

  always @(posedge window)
    window_start = rises;

  always @(negedge window)
    if (expected >= 0) begin
      if (rises - window_start != expected)
        fail($sformatf("%m pulsed %0d times for %0d expected", rises - window_start, expected));
      pulses[GROUP] += rises - window_start;
    end

endmodule

// ----------------------------------------------------------------------
// Testbench
// ----------------------------------------------------------------------

module pulse_sdf_tb;

  import pulse_sdf_tally::*;

  // Tester timing as in the zero-delay test. The tolerance on each phase
  // is 5% of the PLL period.
  localparam realtime DFI_HALF     = `PULSE_DFI_PERIOD_PS / 2000.0;
  localparam realtime NOC_HALF     = 0.500;
  localparam realtime PCLK_HALF    = 5.0;
  localparam realtime SCAN_PERIOD  = 10.0;
  localparam realtime SCAN_HIGH    = 5.0;
  localparam realtime QUIET_TIME   = 20.0;
  localparam realtime TRIGGER_TIME = 20.0;
  localparam realtime SETTLE_TIME  = 5.0;
  localparam int      SHIFT_PULSES = 6;

  // Power-up, resets and traffic as in the zero-delay test
  localparam realtime RESET_TIME    = 200.0;
  localparam realtime RESET_HOLD    = 40.0;
  localparam realtime RESET_SKEW    = 3.0;
  localparam realtime TRAFFIC_LIMIT = 400.0;
  localparam realtime TIME_LIMIT    = 250000.0;

  // Mode changes as in the zero-delay test. The test_mode path from the pin
  // to the synchronizer is taken to be shorter than a PLL period less the
  // setup time, so that the spread stays one edge.
  localparam int      SYNC_EDGES   = 2;
  localparam realtime CHANGE_TIME  = 8.0;
  localparam realtime EDGE_MARGIN  = 0.2;

  // A port must settle within its clock period less its output budget
  // (400 ps for egN_valid, 500 ps for igL_ready) after the gate's output
  // edge. The budgets count from the mean clock arrival at the registers,
  // which lies later than the gate, so this bound is the tighter one.
  localparam realtime DFI_PORT_DELAY = 2.0 * DFI_HALF - 0.400;
  localparam realtime NOC_PORT_DELAY = 2.0 * NOC_HALF - 0.500;

  // Phases of the mode changes as in the zero-delay test, with the window
  // of 3 ps steps placed by the clock latency and test_mode delay measured
  // in the layout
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

  // Phase widths at the gate outputs and the pclk mux output may be 5% of
  // the half period short, for the unequal rise and fall delays of the
  // switch, the gate and the mux. The gate's cell model cannot clip a pulse
  // when its enable misses setup, so the timing checks are what find that.
  // The pclk mux output may also be cut in the phase that test_mode
  // changes in at its select pin, up to the mux's own delay later.
  localparam real     WIDTH_SHARE  = 0.05;
  localparam realtime SELECT_DELAY = 0.1;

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
  logic ports_on     = 1'b0;
  logic [1:0] quiet  = 2'b00;
  bit   pclk_running = 1'b1;

  logic [1:0]      load_double;
  logic [1:0][1:0] load_count;
  logic [1:0][1:0] load_sync;

  logic checking = 1'b0;
  logic window   = 1'b0;
  int   expected [2] = '{-1, -1};
  int   no_count = -1;
  int   checks   = 0;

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

  // Sink clock pins by domain, dfi_sink and noc_sink
`include "pulse_sinks.svh"

  pulse_edges #(.GROUP(0), .PLL_HALF(DFI_HALF), .TOLERANCE(0.1 * DFI_HALF)) dfi_switch (
    .clk (`PULSE_DFI_SWITCHED), .checking (checking), .window (window), .expected (no_count));

  pulse_edges #(.GROUP(1), .PLL_HALF(DFI_HALF), .TOLERANCE(0.1 * DFI_HALF)) dfi_gate (
    .clk (`PULSE_DFI_OUT), .checking (checking), .window (window), .expected (expected[0]));

  pulse_edges #(.GROUP(3), .PLL_HALF(NOC_HALF), .TOLERANCE(0.1 * NOC_HALF)) noc_switch (
    .clk (`PULSE_NOC_SWITCHED), .checking (checking), .window (window), .expected (no_count));

  pulse_edges #(.GROUP(4), .PLL_HALF(NOC_HALF), .TOLERANCE(0.1 * NOC_HALF)) noc_gate (
    .clk (`PULSE_NOC_OUT), .checking (checking), .window (window), .expected (expected[1]));

  for (genvar sink = 0; sink < DFI_SINKS; sink++) begin : g_dfi_sink
    pulse_edges #(.GROUP(2), .PLL_HALF(DFI_HALF), .TOLERANCE(0.1 * DFI_HALF)) monitor (
      .clk (dfi_sink[sink]), .checking (checking), .window (window), .expected (expected[0]));
  end

  for (genvar sink = 0; sink < NOC_SINKS; sink++) begin : g_noc_sink
    pulse_edges #(.GROUP(5), .PLL_HALF(NOC_HALF), .TOLERANCE(0.1 * NOC_HALF)) monitor (
      .clk (noc_sink[sink]), .checking (checking), .window (window), .expected (expected[1]));
  end

  pulse_width #(.NAME("clk_dfi gate output"), .MIN_PHASE(DFI_HALF), .TOLERANCE(WIDTH_SHARE * DFI_HALF)) dfi_width (
    .clk      (`PULSE_DFI_OUT),
    .checking (checking),
    .excused  (1'b0),
    .select   (1'b0)
  );

  pulse_width #(.NAME("clk_noc gate output"), .MIN_PHASE(NOC_HALF), .TOLERANCE(WIDTH_SHARE * NOC_HALF)) noc_width (
    .clk      (`PULSE_NOC_OUT),
    .checking (checking),
    .excused  (1'b0),
    .select   (1'b0)
  );

  pulse_width #(.NAME("pclk mux output"), .MIN_PHASE(PCLK_HALF), .TOLERANCE(WIDTH_SHARE * PCLK_HALF),
                .SELECT_DELAY(SELECT_DELAY)) pclk_width (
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

  pulse_ports #(.NAME("egress ports"), .PORT("eg"), .SIGNAL("valid"), .WIDTH(8), .PERIOD(2.0 * DFI_HALF),
                .DELAY(DFI_PORT_DELAY)) dfi_ports (
    .pll_clk  (clk_dfi),
    .gate_clk (`PULSE_DFI_SWITCHED),
    .gate_out (`PULSE_DFI_OUT),
    .ports    (eg_valid),
    .checking (ports_on),
    .quiet    (quiet[0])
  );

  pulse_ports #(.NAME("ingress lanes"), .PORT("ig"), .SIGNAL("ready"), .WIDTH(4), .PERIOD(2.0 * NOC_HALF),
                .DELAY(NOC_PORT_DELAY)) noc_ports (
    .pll_clk  (clk_noc),
    .gate_clk (`PULSE_NOC_SWITCHED),
    .gate_out (`PULSE_NOC_OUT),
    .ports    (ig_ready),
    .checking (ports_on),
    .quiet    (quiet[1])
  );

  // PLL rising edges, for the functional-mode count
  int pll_rises [2] = '{0, 0};
  always @(posedge clk_dfi) pll_rises[0]++;
  always @(posedge clk_noc) pll_rises[1]++;

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  function automatic string name(int controller);
    return controller == 0 ? "clk_dfi" : "clk_noc";
  endfunction

  function automatic realtime period(int controller);
    return controller == 0 ? 2.0 * DFI_HALF : 2.0 * NOC_HALF;
  endfunction

  task automatic expect_true(bit condition, string message);
    checks++;
    if (!condition)
      fail(message);
  endtask

  // Every gate output and sink pulses the given number of times in the
  // window
  task automatic count_window(realtime duration, int dfi_count, int noc_count);
    expected = '{dfi_count, noc_count};
    window = 1'b1;
    #(duration);
    window = 1'b0;
    checks++;
    #0;
  endtask

  // In functional mode each gate output follows its PLL clock. The count
  // may differ by one, because the tree's delay moves edges across the
  // ends of the window.
  task automatic expect_pll(realtime duration, string message);
    int start [2];
    int pll_start [2];
    start     = '{dfi_gate.rises, noc_gate.rises};
    pll_start = pll_rises;
    #(duration);
    expect_true(pll_rises[0] > pll_start[0] &&
                dfi_gate.rises - start[0] >= pll_rises[0] - pll_start[0] - 1 &&
                dfi_gate.rises - start[0] <= pll_rises[0] - pll_start[0] + 1,
                $sformatf("clk_dfi %s", message));
    expect_true(pll_rises[1] > pll_start[1] &&
                noc_gate.rises - start[1] >= pll_rises[1] - pll_start[1] - 1 &&
                noc_gate.rises - start[1] <= pll_rises[1] - pll_start[1] + 1,
                $sformatf("clk_noc %s", message));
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

  // The last shift edge leaves the given values in the controller flops
  task automatic shift(real fraction, logic [1:0] two, logic [1:0][1:0] count, logic [1:0][1:0] sync);
    dfi_phase(fraction);
    scan_en = 1'b1;
    count_window(QUIET_TIME, 0, 0);
    expected = '{SHIFT_PULSES, SHIFT_PULSES};
    window = 1'b1;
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
    window = 1'b0;
    checks++;
    #0;
  endtask

  // Capture pulses counted from the trigger, after a quiet time in which
  // no pulse may pass
  task automatic capture(real fraction, realtime stop_time);
    realtime trigger_time;
    dfi_phase(fraction);
    scan_en = 1'b0;
    count_window(QUIET_TIME + stop_time, 0, 0);

    dfi_phase(1.0 - fraction);
    expected = '{load_double[0] ? 2 : 1, load_double[1] ? 2 : 1};
    window = 1'b1;
    test_trigger = 1'b1;
    trigger_time = $realtime;
    #(TRIGGER_TIME);
    test_trigger = 1'b0;
    #(QUIET_TIME);
    window = 1'b0;
    checks++;
    #0;
    $display("PULSE SDF capture window %0d %0d", longint'(trigger_time * 1000.0), longint'($realtime * 1000.0));

    for (int controller = 0; controller < 2; controller++) begin
      realtime first;
      realtime second;
      first  = controller == 0 ? dfi_gate.first_rise : noc_gate.first_rise;
      second = controller == 0 ? dfi_gate.second_rise : noc_gate.second_rise;
      expect_true(first - trigger_time > 2.0 * period(controller) &&
                  first - trigger_time < 4.0 * period(controller),
                  $sformatf("%s: first capture pulse %0.3f ns after the trigger", name(controller),
                            first - trigger_time));
      if (load_double[controller])
        expect_true(second - first > period(controller) - 0.002 && second - first < period(controller) + 0.002,
                    $sformatf("%s: capture pulses %0.3f ns apart", name(controller), second - first));
    end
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
  // Sequence
  // ------------------------------------------------------------------

  // Group statistics as one line each, for the run record
  task automatic report();
    string groups [GROUPS] = '{"clk_dfi_switch", "clk_dfi_gate", "clk_dfi_sinks",
                               "clk_noc_switch", "clk_noc_gate", "clk_noc_sinks"};
    for (int group = 0; group < GROUPS; group++)
      $display("PULSE SDF %s capture_pulses=%0d window_edges=%0d high_min=%0.3f high_max=%0.3f low_min=%0.3f",
               groups[group], phases[group], pulses[group], high_min[group], high_max[group],
               low_min[group]);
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
    clear();
    $display("PULSE CLOCK clk_dfi period %0.3f ns, clk_noc period %0.3f ns", 2.0 * DFI_HALF, 2.0 * NOC_HALF);
    $display("PULSE SDF sinks clk_dfi=%0d clk_noc=%0d", DFI_SINKS, NOC_SINKS);

    // Power-up in functional mode with the resets low. The select flops,
    // the synchronizers and the tree are unknown until the first edges
    // have passed.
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
    count_window(QUIET_TIME, 0, 0);

    // The zero-delay test's loads and phases, one and two pulses each
    shift(0.2, 2'b00, {2'b11, 2'b11}, {2'b11, 2'b11});
    capture(0.2, 0.0);
    shift(0.6, 2'b11, {2'b00, 2'b00}, {2'b11, 2'b11});
    capture(0.7, 0.0);
    shift(0.9, 2'b01, {2'b00, 2'b00}, {2'b00, 2'b00});
    capture(0.4, 500.0);
    shift(0.1, 2'b10, {2'b01, 2'b00}, {2'b10, 2'b01});
    capture(0.8, 0.0);
    shift(0.5, 2'b11, {2'b01, 2'b10}, {2'b01, 2'b10});
    capture(0.5, 100.0);
    shift(0.35, 2'b00, {2'b00, 2'b00}, {2'b11, 2'b11});
    capture(0.65, 0.0);

    // Return to functional mode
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
    errors += dfi_width.errors + noc_width.errors + pclk_width.errors + dfi_ports.errors + noc_ports.errors;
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
