// ----------------------------------------------------------------------
// pulse_monitors.sv: phase widths, gate edges and ports of the pulse tests
// ----------------------------------------------------------------------

`timescale 1ns/1ps

// ----------------------------------------------------------------------
// Phase width monitor
// ----------------------------------------------------------------------

// A phase is checked only when checking was high and excused low for the
// whole of it. excused covers a clock that a rule lets clip, such as the
// pclk mux output while presetn is held. A phase that select changed in,
// or up to SELECT_DELAY before, is a cut that the clock's own mux allows:
// it is counted and printed in ps, not failed. A clock without a mux ties
// select.
module pulse_width #(
  parameter string   NAME         = "",
  parameter realtime MIN_PHASE    = 0.5,
  parameter realtime TOLERANCE    = 0.002,
  parameter realtime SELECT_DELAY = 0.0
) (
  input logic clk,
  input logic checking,
  input logic excused,
  input logic select
);

  localparam int MESSAGES = 10;

  int      errors        = 0;
  int      phases        = 0;
  int      cuts          = 0;
  realtime high_min      = 1.0e9;
  realtime low_min       = 1.0e9;
  realtime cut_min       = 1.0e9;
  realtime last_change   = 0.0;
  realtime select_change = -1.0e9;
  logic    last_level    = 1'bx;
  bit      clean         = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MESSAGES)
      $error("%0.3f ns: %s %s", $realtime, NAME, message);
  endfunction

  always @(negedge checking or posedge excused)
    clean = 1'b0;

  always @(select)
    select_change = $realtime;

  always @(clk) begin
    realtime width;
    string   level;
    width = $realtime - last_change;
    level = last_level === 1'b1 ? "high" : "low";
    if (checking && !excused && $isunknown(clk))
      fail("is unknown");
    else if (clean && !$isunknown(last_level)) begin
      phases++;
      if (width < MIN_PHASE - TOLERANCE && select_change >= last_change - SELECT_DELAY - TOLERANCE) begin
        cuts++;
        if (width < cut_min)
          cut_min = width;
        $display("PULSE CUT %s %0d %0d", NAME, longint'(last_change * 1000.0), longint'($realtime * 1000.0));
      end
      else begin
        if (last_level === 1'b1 && width < high_min)
          high_min = width;
        if (last_level === 1'b0 && width < low_min)
          low_min = width;
        if (width < MIN_PHASE - TOLERANCE)
          fail($sformatf("%s phase of %0.3f ns, %0.3f ns is the least", level, width, MIN_PHASE - TOLERANCE));
      end
    end
    clean       = checking && !excused;
    last_change = $realtime;
    last_level  = clk;
  end

  // A probe on the wrong net would see no phase at all
  function automatic void report();
    if (phases == 0)
      fail("showed no whole phase to measure");
    $display("PULSE WIDTH %s phases=%0d high_min=%0.3f low_min=%0.3f least=%0.3f cut_at_select=%0d cut_min=%0.3f errors=%0d",
             NAME, phases, high_min, low_min, MIN_PHASE - TOLERANCE, cuts, cuts > 0 ? cut_min : 0.0, errors);
  endfunction

endmodule

// ----------------------------------------------------------------------
// Gate edge record
// ----------------------------------------------------------------------

// Every rising edge at the gate's clock pin, marked passed if the output
// rose before the next clock edge. Output edges wait in a queue until the
// clock edge after them is known. The rising edges at the clock pin of the
// test_mode synchronizer give its skew to the gate. mode_in is the first
// stage's D, where test_mode enters the controller's timing, and its last
// change gives the delay of the test_mode path. first_stage is the state
// of that stage.
module pulse_gate_edges (
  input logic gate_clk,
  input logic gate_out,
  input logic sync_clk,
  input logic mode_in,
  input logic first_stage
);

  realtime clock_rises[$];
  bit      passes[$];
  realtime out_rises[$];
  realtime sync_rises[$];
  realtime stage_rises[$];
  realtime mode_change = -1.0;

  // Settles the previous edge. An output edge at the same time as the new
  // clock edge belongs to the new one.
  always @(posedge gate_clk) begin
    if (clock_rises.size() > 0) begin
      while (out_rises.size() > 0 && out_rises[0] < clock_rises[$])
        void'(out_rises.pop_front());
      passes.push_back(out_rises.size() > 0 && out_rises[0] < $realtime);
    end
    clock_rises.push_back($realtime);
  end

  always @(posedge gate_out)
    out_rises.push_back($realtime);

  always @(posedge sync_clk)
    sync_rises.push_back($realtime);

  always @(mode_in)
    mode_change = $realtime;

  always @(posedge first_stage)
    stage_rises.push_back($realtime);

  function automatic bit passed(int index);
    if (index < passes.size())
      return passes[index];
    foreach (out_rises[rise])
      if (out_rises[rise] >= clock_rises[index])
        return 1'b1;
    return 1'b0;
  endfunction

  // Clock edges from start up to finish as passed (1) or blocked (0)
  function automatic void pattern(realtime start, realtime finish, ref bit edges[$]);
    int first;
    edges.delete();
    first = clock_rises.size();
    while (first > 0 && clock_rises[first - 1] >= start)
      first--;
    for (int index = first; index < clock_rises.size() && clock_rises[index] < finish; index++)
      edges.push_back(passed(index));
  endfunction

  // Delay from a rising edge of the PLL clock at its pin to the gate, or
  // to the synchronizer
  function automatic realtime first_after(realtime pin_rise, ref realtime rises[$]);
    int index;
    index = rises.size();
    while (index > 0 && rises[index - 1] >= pin_rise)
      index--;
    return index < rises.size() ? rises[index] - pin_rise : -1.0;
  endfunction

  function automatic realtime latency(realtime pin_rise);
    return first_after(pin_rise, clock_rises);
  endfunction

  function automatic realtime sync_latency(realtime pin_rise);
    return first_after(pin_rise, sync_rises);
  endfunction

  // Gate clock edge, counted from the first at or after start, whose
  // synchronizer edge set the first stage, or 0 if it has not set. The
  // stage's output follows its clock edge by less than a period.
  function automatic int stage_edge(realtime start, realtime skew);
    realtime set_time;
    int      count;
    set_time = -1.0;
    foreach (stage_rises[rise])
      if (set_time < 0.0 && stage_rises[rise] >= start)
        set_time = stage_rises[rise];
    if (set_time < 0.0)
      return 0;
    count = 0;
    foreach (clock_rises[index])
      if (clock_rises[index] >= start && clock_rises[index] + skew <= set_time)
        count++;
    return count;
  endfunction

endmodule

// ----------------------------------------------------------------------
// Port monitor
// ----------------------------------------------------------------------

// The neighbour samples igL_ready or egN_valid at each rising edge of the
// PLL clock at its pin, and the block takes a transfer only at an edge that
// its pulse gate passes. A pin edge belongs to the first gate clock edge at
// or after it, because the clock latency to the gate is less than a period.
// A port that is high at a pin edge whose gate edge is blocked shows the
// neighbour a transfer that the block never takes. A port may change only
// within DELAY after a rise at the gate output, and while quiet is high it
// must be low at every pin edge.
module pulse_ports #(
  parameter string   NAME      = "",
  parameter string   PORT      = "ig",
  parameter string   SIGNAL    = "ready",
  parameter int      WIDTH     = 4,
  parameter realtime PERIOD    = 1.0,
  parameter realtime DELAY     = 0.0,
  parameter realtime TOLERANCE = 0.001
) (
  input logic             pll_clk,
  input logic             gate_clk,
  input logic             gate_out,
  input logic [WIDTH-1:0] ports,
  input logic             checking,
  input logic             quiet
);

  localparam int      MESSAGES = 10;
  localparam realtime KEEP     = 50.0;

  int      errors      = 0;
  int      changes     = 0;
  int      high_edges  = 0;
  int      blocked     = 0;
  int      quiet_edges = 0;
  realtime delay_min   = 1.0e9;
  realtime delay_max   = 0.0;

  // Edge history, and the samples and changes still to be judged
  realtime          gate_rises[$];
  realtime          out_rises[$];
  realtime          pin_rises[$];
  logic [WIDTH-1:0] pin_levels[$];
  realtime          open_rises[$];
  logic [WIDTH-1:0] open_levels[$];
  realtime          open_changes[$];

  function automatic void fail(string message);
    errors++;
    if (errors <= MESSAGES)
      $error("%0.3f ns: %s %s", $realtime, NAME, message);
  endfunction

  function automatic string high_ports(logic [WIDTH-1:0] levels);
    string names;
    names = "";
    for (int port = 0; port < WIDTH; port++)
      if (levels[port] !== 1'b0)
        names = {names, names == "" ? "" : " ", $sformatf("%s%0d_%s", PORT, port, SIGNAL)};
    return names;
  endfunction

  // First gate clock rise at or after the given time
  function automatic int gate_after(realtime time_ns);
    foreach (gate_rises[index])
      if (gate_rises[index] >= time_ns)
        return index;
    return -1;
  endfunction

  // An output rise from this gate clock edge up to the next one
  function automatic bit passed(int index);
    realtime finish;
    finish = index + 1 < gate_rises.size() ? gate_rises[index + 1] : gate_rises[index] + PERIOD;
    foreach (out_rises[rise])
      if (out_rises[rise] >= gate_rises[index] && out_rises[rise] < finish)
        return 1'b1;
    return 1'b0;
  endfunction

  // Latest output rise at or before the given time, or -1
  function automatic realtime out_before(realtime time_ns);
    realtime found;
    found = -1.0;
    foreach (out_rises[rise])
      if (out_rises[rise] <= time_ns)
        found = out_rises[rise];
    return found;
  endfunction

  // Samples and changes are judged a few periods late, once every gate and
  // output edge that they depend on is recorded
  function automatic void settle(realtime limit);
    while (open_rises.size() > 0 && open_rises[0] < limit) begin
      realtime          pin_time;
      logic [WIDTH-1:0] levels;
      int               index;
      pin_time = open_rises.pop_front();
      levels   = open_levels.pop_front();
      if (levels !== '0) begin
        high_edges++;
        index = gate_after(pin_time);
        if (index < 0 || gate_rises[index] >= pin_time + PERIOD || !passed(index)) begin
          blocked++;
          fail($sformatf("%s high at the edge at %0.3f ns, which the pulse gate did not pass",
                         high_ports(levels), pin_time));
        end
      end
    end

    while (open_changes.size() > 0 && open_changes[0] < limit) begin
      realtime change_time;
      realtime edge_time;
      change_time = open_changes.pop_front();
      edge_time = out_before(change_time);
      if (edge_time < 0.0 || change_time - edge_time > DELAY + TOLERANCE)
        fail($sformatf("changed at %0.3f ns, %0.3f ns after the last edge that the pulse gate passed, %0.3f ns at most",
                       change_time, change_time - edge_time, DELAY));
      else begin
        if (change_time - edge_time < delay_min) delay_min = change_time - edge_time;
        if (change_time - edge_time > delay_max) delay_max = change_time - edge_time;
      end
    end

    while (gate_rises.size() > 0 && gate_rises[0] < $realtime - KEEP)
      void'(gate_rises.pop_front());
    while (out_rises.size() > 1 && out_rises[1] < $realtime - KEEP)
      void'(out_rises.pop_front());
    while (pin_rises.size() > 0 && pin_rises[0] < $realtime - KEEP) begin
      void'(pin_rises.pop_front());
      void'(pin_levels.pop_front());
    end
  endfunction

  always @(posedge gate_clk)
    gate_rises.push_back($realtime);

  always @(posedge gate_out)
    out_rises.push_back($realtime);

  always @(posedge pll_clk) begin
    settle($realtime - 3.0 * PERIOD);
    if (checking) begin
      if ($isunknown(ports))
        fail($sformatf("unknown at the edge at %0.3f ns", $realtime));
      pin_rises.push_back($realtime);
      pin_levels.push_back(ports);
      open_rises.push_back($realtime);
      open_levels.push_back(ports);
      if (quiet) begin
        quiet_edges++;
        if (ports !== '0)
          fail($sformatf("%s high at %0.3f ns, after a test mode and before the power-up reset",
                         high_ports(ports), $realtime));
      end
    end
  end

  always @(ports)
    if (checking) begin
      changes++;
      open_changes.push_back($realtime);
    end

  // Port level at each gate clock edge from start up to finish, taken at
  // the pin edge that belongs to it: 1 where a port was high
  function automatic void pattern(realtime start, realtime finish, ref bit levels[$]);
    levels.delete();
    foreach (gate_rises[index])
      if (gate_rises[index] >= start && gate_rises[index] < finish) begin
        bit level;
        level = 1'b0;
        foreach (pin_rises[pin])
          if (pin_rises[pin] <= gate_rises[index] && pin_rises[pin] > gate_rises[index] - PERIOD)
            level = pin_levels[pin] !== '0;
        levels.push_back(level);
      end
  endfunction

  function automatic void report();
    settle($realtime + 1.0);
    if (changes == 0 || high_edges == 0)
      fail("showed no handshake to judge");
    $display("PULSE PORTS %s changes=%0d delay_min=%0.3f delay_max=%0.3f most=%0.3f high_edges=%0d blocked=%0d quiet_edges=%0d errors=%0d",
             NAME, changes, changes > 0 ? delay_min : 0.0, delay_max, DELAY, high_edges, blocked, quiet_edges, errors);
  endfunction

endmodule
