// ----------------------------------------------------------------------
// port_takes.sv: internal takes and tree clock edges against the ports
// ----------------------------------------------------------------------

`timescale 1ns/1ps

// Bound into the testbench for runs on the RTL only. The sign-off's bench
// may not reach inside the design, and the netlists lose these names, so
// those runs rest on the port checks of the testbench alone. Errors go to
// the testbench's scoreboard and fail its run.
module port_takes;

  localparam longint NEVER_EDGE = longint'(1) << 60;

  // ----------------------------------------------------------------------
  // PLL edges and what the pulse gates may pass
  // ----------------------------------------------------------------------

  // Index of the PLL edge at this moment, or 0 where none is
  function automatic longint pll_edge_now(int domain);
    real    phase  = domain == 0 ? normanby_arb_tb.dfi_phase : normanby_arb_tb.noc_phase;
    real    period = domain == 0 ? normanby_arb_tb.dfi_period : normanby_arb_tb.noc_period;
    longint index  = longint'($floor(($realtime - phase) / period + 0.5)) + 1;
    real    offset = $realtime - (phase + real'(index - 1) * period);
    return (index > 0 && offset < 0.0006 && offset > -0.0006) ? index : 0;
  endfunction

  // PLL edges at or before a moment, as simulated on the 1 ps grid
  function automatic longint pll_edges_at(int domain, realtime moment);
    return domain == 0 ? normanby_arb_tb.dfi_edges_at_step(moment) : normanby_arb_tb.noc_edges_at_step(moment);
  endfunction

  // Per domain, 0 clk_dfi and 1 clk_noc: the last edge that the gate may
  // pass after test_mode rose (the third), the edges that a trigger may
  // pulse, and the first edge after the fall at which it may reopen
  longint  rise_last    [2] = '{NEVER_EDGE, NEVER_EDGE};
  longint  window_first [2] = '{1, 1};
  longint  window_last  [2] = '{0, 0};
  longint  reopen       [2] = '{0, 0};
  longint  pulses       [2][$];
  bit      triggered;
  realtime trigger_time;
  int      first_counts [2] = '{-1, -1};
  int      captures;

  function automatic string domain_name(int domain);
    return domain == 0 ? "clk_dfi" : "clk_noc";
  endfunction

  always @(posedge normanby_arb_tb.test_mode) begin
    for (int domain = 0; domain < 2; domain++) begin
      rise_last[domain]    = pll_edges_at(domain, $realtime) + 3;
      window_first[domain] = 1;
      window_last[domain]  = 0;
      reopen[domain]       = NEVER_EDGE;
      pulses[domain].delete();
    end
    triggered = 1'b0;
  end

  // An edge in the same time step as a change of test_mode may see either
  // value, so it counts as before the rise and as after the fall
  always @(negedge normanby_arb_tb.test_mode) begin
    for (int domain = 0; domain < 2; domain++) reopen[domain] = pll_edges_at(domain, $realtime - 0.001) + 3;
    if (triggered) capture_report();
  end

  // A trigger in capture mode opens the third to fifth edge after it
  always @(posedge normanby_arb_tb.test_trigger) begin
    if (normanby_arb_tb.test_mode === 1'b1 && normanby_arb_tb.scan_en === 1'b0) begin
      triggered    = 1'b1;
      trigger_time = $realtime;
      for (int domain = 0; domain < 2; domain++) begin
        window_first[domain] = pll_edges_at(domain, $realtime) + 3;
        window_last[domain]  = window_first[domain] + 2;
      end
    end
  end

  // Every edge of a domain's tree is a PLL edge that the gate may pass
  function automatic void tree_edge(int domain);
    longint index = pll_edge_now(domain);
    bit     judged = domain == 0 ? normanby_arb_tb.dfi_reset_acted : normanby_arb_tb.noc_reset_acted;
    if (!judged) return;
    if (index == 0) begin
      normanby_arb_tb.fail($sformatf("the %s tree clock rose at %0.3f ns, on no edge of its PLL clock",
                                     domain_name(domain), $realtime));
      return;
    end
    if (index >= window_first[domain] && index <= window_last[domain]) begin
      pulses[domain].push_back(index);
      return;
    end
    if (index > rise_last[domain] && index < reopen[domain])
      normanby_arb_tb.fail($sformatf("the %s pulse gate passed edge %0d in a test mode, %s", domain_name(domain), index,
                                     reopen[domain] < NEVER_EDGE
                                       ? $sformatf("before its reopening at edge %0d", reopen[domain])
                                       : window_last[domain] >= window_first[domain]
                                         ? $sformatf("outside the trigger's edges %0d to %0d", window_first[domain], window_last[domain])
                                         : "with no trigger"));
  endfunction

  always @(posedge normanby_arb_tb.dut.clk_dfi_tree) tree_edge(0);
  always @(posedge normanby_arb_tb.dut.clk_noc_tree) tree_edge(1);

  // One or two pulses in each domain, on consecutive edges from the third or
  // fourth after the trigger, and the same counts at every capture of a run
  function automatic void capture_report();
    int count [2];
    for (int domain = 0; domain < 2; domain++) count[domain] = pulses[domain].size();
    $display("capture trigger at %0.3f ns: %0d clk_dfi pulses from edge %0d, %0d clk_noc pulses from edge %0d",
             trigger_time, count[0], count[0] > 0 ? pulses[0][0] : 0, count[1], count[1] > 0 ? pulses[1][0] : 0);
    for (int domain = 0; domain < 2; domain++) begin
      if (count[domain] < 1 || count[domain] > 2)
        normanby_arb_tb.fail($sformatf("the trigger gave %0d %s pulses, not one or two", count[domain], domain_name(domain)));
      foreach (pulses[domain][entry]) begin
        if (pulses[domain][entry] != pulses[domain][0] + entry)
          normanby_arb_tb.fail($sformatf("%s capture pulses on edges that do not follow each other", domain_name(domain)));
      end
      if (count[domain] > 0 && pulses[domain][0] > window_first[domain] + 1)
        normanby_arb_tb.fail($sformatf("first %s pulse at edge %0d, the trigger allows %0d or %0d", domain_name(domain),
                                       pulses[domain][0], window_first[domain], window_first[domain] + 1));
      if (captures > 0 && count[domain] != first_counts[domain])
        normanby_arb_tb.fail($sformatf("the %s pulse count changed from %0d to %0d between captures", domain_name(domain),
                                       first_counts[domain], count[domain]));
      if (captures == 0) first_counts[domain] = count[domain];
    end
    captures++;
    triggered = 1'b0;
  endfunction

  // ----------------------------------------------------------------------
  // Takes against handshakes
  // ----------------------------------------------------------------------

  // A port handshake at a PLL edge needs a tree edge at the same moment. The
  // check looks 1 ps after the edge, once the tree has settled.
  realtime tree_rise [2] = '{-1.0, -1.0};

  always @(posedge normanby_arb_tb.dut.clk_dfi_tree) tree_rise[0] = $realtime;
  always @(posedge normanby_arb_tb.dut.clk_noc_tree) tree_rise[1] = $realtime;

  // Variables of these blocks are static, so each is set apart from its
  // declaration
  always @(posedge normanby_arb_tb.clk_noc) begin
    bit      shown [4];
    realtime edge_time;
    edge_time = $realtime;
    for (int lane = 0; lane < 4; lane++)
      shown[lane] = normanby_arb_tb.ig_valid[lane] === 1'b1 && normanby_arb_tb.ig_ready[lane] === 1'b1;
    #0.001;
    for (int lane = 0; lane < 4; lane++) begin
      if (shown[lane] && tree_rise[1] != edge_time && normanby_arb_tb.noc_reset_acted)
        normanby_arb_tb.fail($sformatf("ig%0d handshake at clk_noc edge %0d, which the pulse gate did not pass",
                                       lane, normanby_arb_tb.noc_edges));
    end
  end

  always @(posedge normanby_arb_tb.clk_dfi) begin
    bit      shown [8];
    realtime edge_time;
    edge_time = $realtime;
    for (int port = 0; port < 8; port++)
      shown[port] = normanby_arb_tb.eg_valid[port] === 1'b1 && normanby_arb_tb.eg_ready[port] === 1'b1;
    #0.001;
    for (int port = 0; port < 8; port++) begin
      if (shown[port] && tree_rise[0] != edge_time && normanby_arb_tb.dfi_reset_acted)
        normanby_arb_tb.fail($sformatf("eg%0d handshake at clk_dfi edge %0d, which the pulse gate did not pass",
                                       port, normanby_arb_tb.dfi_edges));
    end
  end

  // A lane takes a descriptor exactly when its port shows the handshake, and
  // writes its input register with exactly that descriptor one edge later
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic        shown_before;
    logic [45:0] desc_before;
    bit          primed;

    always @(posedge normanby_arb_tb.dut.clk_noc_tree) begin
      logic        valid;
      logic        ready;
      logic        shown;
      logic        take;
      logic        kept;
      logic [45:0] word;
      valid = normanby_arb_tb.ig_valid[lane];
      ready = normanby_arb_tb.ig_ready[lane];
      shown = valid === 1'b1 && ready === 1'b1;
      take  = normanby_arb_tb.dut.g_lane[lane].u_lane.u_write.accept;
      kept  = normanby_arb_tb.dut.g_lane[lane].u_lane.u_write.in_valid;
      word  = normanby_arb_tb.dut.g_lane[lane].u_lane.u_write.in_desc;
      if (primed && normanby_arb_tb.noc_reset_acted) begin
        if (take !== shown)
          normanby_arb_tb.fail($sformatf("lane %0d took %b at clk_noc edge %0d with igL_valid %b and igL_ready %b at its port",
                                         lane, take, normanby_arb_tb.noc_edges, valid, ready));
        if (kept !== shown_before || (shown_before && word !== desc_before))
          normanby_arb_tb.fail($sformatf("lane %0d wrote %b (%012h) into its FIFO input at clk_noc edge %0d after a port handshake of %b (%012h)",
                                         lane, kept, word, normanby_arb_tb.noc_edges, shown_before, desc_before));
      end
      shown_before = shown;
      desc_before  = normanby_arb_tb.ig_desc[lane];
      primed       = 1'b1;
    end
  end

  // An egress port transfers exactly when it shows the handshake
  for (genvar port = 0; port < 8; port++) begin : g_port
    always @(posedge normanby_arb_tb.dut.clk_dfi_tree) begin
      logic valid;
      logic ready;
      logic take;
      valid = normanby_arb_tb.eg_valid[port];
      ready = normanby_arb_tb.eg_ready[port];
      take  = normanby_arb_tb.dut.g_pc[port].u_pc.u_egress.transfer;
      if (normanby_arb_tb.dfi_reset_acted && take !== (valid === 1'b1 && ready === 1'b1))
        normanby_arb_tb.fail($sformatf("PC %0d transferred %b at clk_dfi edge %0d with eg%0d_valid %b and eg%0d_ready %b at its port",
                                       port, take, normanby_arb_tb.dfi_edges, port, valid, port, ready));
    end
  end

endmodule

bind normanby_arb_tb port_takes u_port_takes ();
