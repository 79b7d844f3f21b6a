Release 1.2: capture with a trigger and handshakes across test_mode in the stalls test, and the power-up allowance of the pulse gates (normanby_arb_tb)

--- a/tb/normanby_arb_tb.sv
+++ b/tb/normanby_arb_tb.sv
@@ -15,6 +15,7 @@
 
   localparam real LEAD         = 0.05;
   localparam int  RESET_EDGES  = 3;
+  localparam int  GATE_START_EDGES = 2;
   localparam int  LATENCY_MAX  = 12;
   localparam int  PC_RATE_MIN  = 500;
   localparam int  LANE_RATE_MIN = 1000;
@@ -262,6 +263,20 @@
   int            apb_low_edges;
   int            apb_high_edges;
 
+  // Each pulse gate may hold back the first two edges of its PLL clock
+  // after power-up, until its test_mode synchronizer has settled, so the
+  // first reset acts later
+  bit            dfi_released;
+  bit            noc_released;
+
+  function automatic int dfi_reset_edges();
+    return dfi_released ? RESET_EDGES : RESET_EDGES + GATE_START_EDGES;
+  endfunction
+
+  function automatic int noc_reset_edges();
+    return noc_released ? RESET_EDGES : RESET_EDGES + GATE_START_EDGES;
+  endfunction
+
   // Nothing at egress is judged before the first clk_dfi reset has acted,
   // because a random start state may offer anything until then.
   bit            dfi_reset_acted;
@@ -278,6 +293,44 @@
   logic        frozen_refresh [8];
   logic        frozen_ready   [4];
 
+  // Capture mode with a trigger: each pulse is seen by what it moved, and
+  // each domain judges its ports until its own restore edge
+  localparam longint NOT_REOPENED = longint'(1) << 60;
+  bit          dfi_capturing;
+  bit          noc_capturing;
+  bit          capture_withdrawn;
+  bit          capture_release;
+  longint      dfi_window_first;
+  longint      dfi_window_last;
+  longint      noc_window_first;
+  longint      noc_window_last;
+  longint      dfi_reopen_edge;
+  longint      noc_reopen_edge;
+  realtime     mode_fall_time;
+  longint      dfi_restore_edge;
+  longint      noc_restore_edge;
+
+  // Handshakes across a change of test_mode, seen by igL_ready falling on
+  // a lane with one free FIFO word
+  bit          across_active    [4];
+  arb_request  across_offer     [4];
+  logic        across_valid     [4];
+  logic        across_ready     [4];
+  longint      across_edge      [4];
+  bit          capture_sampled;
+  bit          capture_ig_sampled;
+  bit          capture_open     [4];
+  logic        capture_valid    [8];
+  logic [45:0] capture_desc     [8];
+  logic        capture_refresh  [8];
+  logic        capture_ready    [8];
+  logic        capture_offered  [4];
+  logic        capture_ig_ready [4];
+  int          capture_moves    [8];
+  longint      dfi_pulses       [$];
+  longint      noc_pulses       [$];
+  int          ready_grants     [8];
+
   // Reset episodes
   bit            episode_open;
   bit            episode_overlap;
@@ -439,6 +492,7 @@
 
   function automatic void dfi_sample(longint edge_index);
     bit quiet;
+    if (dfi_capturing) capture_dfi_sample(edge_index);
     scoreboard.tick(int'(edge_index), $realtime);
     quiet = rst_dfi_n === 1'b1 && dfi_low_edges == 0;
 
@@ -448,7 +502,7 @@
       logic        refresh = eg_refresh[port];
       bit          moved;
 
-      if (!dfi_reset_acted) continue;
+      if (!dfi_reset_acted || dfi_capturing) continue;
 
       if (frozen) begin
         if (valid !== frozen_valid[port] || desc !== frozen_desc[port] || refresh !== frozen_refresh[port])
@@ -458,7 +512,7 @@
       end
 
       // Reset and unknown values
-      if (dfi_low_edges >= RESET_EDGES && valid !== 1'b0)
+      if (dfi_low_edges >= dfi_reset_edges() && valid !== 1'b0)
         fail($sformatf("eg%0d_valid is %b while rst_dfi_n has been low for %0d edges", port, valid, dfi_low_edges));
       if (dfi_high_edges >= RESET_EDGES && $isunknown(valid))
         fail($sformatf("eg%0d_valid is unknown after reset", port));
@@ -537,17 +591,22 @@
     if (rst_dfi_n === 1'b1) begin
       dfi_high_edges++;
       dfi_low_edges = 0;
+      dfi_released  = 1'b1;
     end
     else begin
       dfi_low_edges++;
       dfi_high_edges = 0;
-      if (dfi_low_edges >= RESET_EDGES) dfi_reset_acted = 1'b1;
+      if (dfi_low_edges >= dfi_reset_edges()) dfi_reset_acted = 1'b1;
     end
     stop_on_errors();
   endfunction
 
   function automatic bit ready_next(int port, longint edge_index);
     if (ports_held) return ready_in_hold;
+    if (ready_grants[port] > 0 && eg_valid[port] === 1'b1) begin
+      ready_grants[port]--;
+      return 1'b1;
+    end
     if (edge_index < stall_until[port]) return 1'b0;
     case (ready_mode[port])
       READY_ALWAYS: return 1'b1;
@@ -557,6 +616,11 @@
   endfunction
 
   function automatic void dfi_drive(longint edge_index);
+    if (dfi_capturing && capture_release) begin
+      dfi_capturing    = 1'b0;
+      dfi_restore_edge = edge_index + 1;
+      for (int port = 0; port < 8; port++) egress_held[port] = 1'b0;
+    end
     for (int port = 0; port < 8; port++) begin
       middle_valid[port]   = eg_valid[port];
       middle_desc[port]    = eg_desc[port];
@@ -592,10 +656,16 @@
 
   function automatic void noc_sample(longint edge_index);
     realtime edge_time = noc_edge(edge_index);
+    if (noc_capturing) capture_noc_sample(edge_index);
     for (int lane = 0; lane < 4; lane++) begin
       logic ready = ig_ready[lane];
       bit   moved;
 
+      if (noc_capturing) continue;
+      if (across_active[lane]) begin
+        across_sample(lane, edge_index);
+        continue;
+      end
       if (frozen) begin
         if (ready !== frozen_ready[lane])
           fail($sformatf("ig%0d_ready changed %s", lane, frozen_mode));
@@ -603,7 +673,7 @@
       end
 
       // Reset and unknown values
-      if (noc_low_edges >= RESET_EDGES && ready !== 1'b0)
+      if (noc_low_edges >= noc_reset_edges() && ready !== 1'b0)
         fail($sformatf("ig%0d_ready is %b while rst_noc_n has been low for %0d edges", lane, ready, noc_low_edges));
       if (noc_high_edges >= RESET_EDGES && $isunknown(ready))
         fail($sformatf("ig%0d_ready is unknown after reset", lane));
@@ -638,7 +708,7 @@
     end
 
     // igL_ready after overlapping resets
-    if (reopen_armed && !frozen) begin
+    if (reopen_armed && !frozen && !noc_capturing) begin
       reopen_edges++;
       for (int lane = 0; lane < 4; lane++) begin
         if (!reopen_waiting[lane]) continue;
@@ -659,6 +729,7 @@
     if (rst_noc_n === 1'b1) begin
       noc_high_edges++;
       noc_low_edges = 0;
+      noc_released  = 1'b1;
     end
     else begin
       noc_low_edges++;
@@ -667,8 +738,27 @@
   endfunction
 
   function automatic void noc_drive(longint edge_index);
+    if (noc_capturing && capture_release) begin
+      noc_capturing    = 1'b0;
+      noc_restore_edge = edge_index + 1;
+    end
     for (int lane = 0; lane < 4; lane++) begin
       middle_ready[lane] = ig_ready[lane];
+
+      // Each lane offers once the lane before it has taken its descriptor,
+      // until the offers are withdrawn before test_mode falls
+      if (noc_capturing) begin
+        if (lane > 0 && !capture_open[lane] && capture_open[lane - 1] && ig_ready[lane - 1] === 1'b0)
+          capture_open[lane] = 1'b1;
+        ig_valid[lane] = capture_open[lane] && offer[lane] != null && !capture_withdrawn;
+        ig_desc[lane]  = ig_valid[lane] ? offer[lane].desc : {random_word(), random_word()};
+        continue;
+      end
+      if (across_active[lane]) begin
+        ig_valid[lane] = across_offer[lane] != null;
+        ig_desc[lane]  = ig_valid[lane] ? across_offer[lane].desc : {random_word(), random_word()};
+        continue;
+      end
       if (accepted_now[lane]) begin
         offer[lane]        = null;
         accepted_now[lane] = 1'b0;
@@ -1965,8 +2055,359 @@
     ready_all(READY_ALWAYS, 1000);
   endtask
 
+  // Edges at or before a time
+  function automatic longint noc_edges_at(realtime moment);
+    if (moment < noc_phase) return 0;
+    return longint'($floor((moment - noc_phase) / noc_period)) + 1;
+  endfunction
+
+  // An edge may move the ports in capture mode only inside the window that
+  // the trigger predicts for the largest pulse count, or once the gate may
+  // have reopened after test_mode fell.
+  function automatic bit capture_edge_allowed(longint clock_edge, longint first, longint last, longint reopen);
+    return (clock_edge >= first && clock_edge <= last) || clock_edge >= reopen;
+  endfunction
+
+  function automatic string capture_window_text(longint first, longint last, longint reopen);
+    string text = first > last ? "before the trigger" : $sformatf("outside the trigger's edges %0d to %0d", first, last);
+    if (reopen < NOT_REOPENED) text = $sformatf("%s and before the reopening at %0d", text, reopen);
+    return text;
+  endfunction
+
+  // A clk_dfi pulse shows as a change of the egress outputs across an edge.
+  // Every port that offered there with egN_ready high has transferred, and
+  // a unique descriptor leaves no transfer without a change.
+  function automatic void capture_dfi_sample(longint edge_index);
+    longint clock_edge   = edge_index - 1;
+    bit     pulsed = 1'b0;
+
+    if (capture_sampled) begin
+      for (int port = 0; port < 8; port++) begin
+        if (eg_valid[port] !== capture_valid[port] || eg_desc[port] !== capture_desc[port]
+            || eg_refresh[port] !== capture_refresh[port])
+          pulsed = 1'b1;
+      end
+      if (pulsed && !capture_edge_allowed(clock_edge, dfi_window_first, dfi_window_last, dfi_reopen_edge))
+        fail($sformatf("clk_dfi edge %0d moved the egress outputs in capture mode, %s",
+                       clock_edge, capture_window_text(dfi_window_first, dfi_window_last, dfi_reopen_edge)));
+      if (pulsed && clock_edge < dfi_reopen_edge) dfi_pulses.push_back(clock_edge);
+      for (int port = 0; port < 8; port++) begin
+        if (!pulsed || capture_valid[port] !== 1'b1 || capture_ready[port] !== 1'b1) continue;
+        if (eg_valid[port] === 1'b1 && eg_desc[port] === capture_desc[port] && eg_refresh[port] === capture_refresh[port]) begin
+          fail($sformatf("eg%0d kept its offer through a clk_dfi pulse with eg%0d_ready high", port, port));
+          continue;
+        end
+        scoreboard.transfer(port, capture_desc[port], capture_refresh[port]);
+        capture_moves[port]++;
+      end
+    end
+
+    for (int port = 0; port < 8; port++) begin
+      capture_valid[port]   = eg_valid[port];
+      capture_desc[port]    = eg_desc[port];
+      capture_refresh[port] = eg_refresh[port];
+      capture_ready[port]   = eg_ready[port];
+    end
+    capture_sampled = 1'b1;
+  endfunction
+
+  // A lane with one free FIFO word drops igL_ready on the clk_noc pulse
+  // that takes its offer, and on nothing else in capture mode. After the
+  // reopening igL_ready may rise as the queues take words from the FIFO.
+  function automatic void capture_noc_sample(longint edge_index);
+    longint  clock_edge      = edge_index - 1;
+    realtime edge_time = noc_edge(clock_edge);
+    bit      pulsed    = 1'b0;
+    bit      allowed   = capture_edge_allowed(clock_edge, noc_window_first, noc_window_last, noc_reopen_edge);
+
+    for (int lane = 0; lane < 4; lane++) begin
+      if (capture_ig_sampled && ig_ready[lane] !== capture_ig_ready[lane]) begin
+        if (capture_offered[lane] === 1'b1 && capture_ig_ready[lane] === 1'b1 && ig_ready[lane] === 1'b0) begin
+          if (!allowed)
+            fail($sformatf("lane %0d took a descriptor at clk_noc edge %0d in capture mode, %s",
+                           lane, clock_edge, capture_window_text(noc_window_first, noc_window_last, noc_reopen_edge)));
+          scoreboard.accept(offer[lane], edge_time, dfi_edges_at(edge_time), service_clock);
+          offer[lane] = null;
+          pulsed      = 1'b1;
+        end
+        else if (clock_edge < noc_reopen_edge) begin
+          fail($sformatf("ig%0d_ready went from %b to %b in capture mode with no descriptor taken",
+                         lane, capture_ig_ready[lane], ig_ready[lane]));
+        end
+      end
+      capture_offered[lane]  = ig_valid[lane];
+      capture_ig_ready[lane] = ig_ready[lane];
+    end
+    if (pulsed) noc_pulses.push_back(clock_edge);
+    capture_ig_sampled = 1'b1;
+  endfunction
+
+  // Each lane is left with one free FIFO word, behind a full queue of its
+  // even PC, and every egress port stalls on an offer. Reads of stack ID 0
+  // alone keep the egress spacing at the bus hold, so a port that has just
+  // transferred offers again one clk_dfi cycle later.
+  task automatic fill_to_one_free();
+    int quiet_edges = 0;
+    int waited      = 0;
+    int bound;
+
+    drain(3000);
+    for (int port = 0; port < 8; port++) stall(port, 100000);
+    for (int lane = 0; lane < 4; lane++) begin
+      for (int entry = 0; entry < 6; entry++)
+        send(lane, make_request(lane, 1, 0, bank_index(0, entry % 4, entry / 4), 1'b0), 0);
+      for (int entry = 0; entry < 80; entry++)
+        send(lane, make_request(lane, 0, 0, bank_index(0, entry % 4, (entry / 4) % 4), 1'b0), 0);
+    end
+
+    // Full FIFOs
+    while (quiet_edges < 32 && waited < 3000) begin
+      wait_noc(1);
+      waited++;
+      quiet_edges = ig_ready.or() === 1'b0 ? quiet_edges + 1 : 0;
+    end
+    if (quiet_edges < 32) fail("the lane FIFOs did not fill behind the stalled egress ports");
+    for (int lane = 0; lane < 4; lane++) begin
+      directed[lane].delete();
+      directed_after[lane].delete();
+      offer[lane] = null;
+    end
+
+    // One word out of each. A freed egress entry lets at most one
+    // descriptor out of the lane, or none where a refresh takes the credit,
+    // so the first rise of igL_ready marks exactly one free word. A grant
+    // waits for its port's offer, which a refresh may hold back.
+    bound = held_offer_bound();
+    for (int round = 0; round < 8 && ig_ready.and() !== 1'b1; round++) begin
+      for (int lane = 0; lane < 4; lane++) begin
+        if (ig_ready[lane] !== 1'b1) ready_grants[2 * lane]++;
+      end
+      waited = 0;
+      while (waited < bound && ready_grants.sum() > 0) begin
+        wait_dfi(1);
+        waited++;
+      end
+      wait_dfi(40);
+    end
+    for (int lane = 0; lane < 4; lane++) begin
+      if (ig_ready[lane] !== 1'b1) fail($sformatf("ig%0d_ready stayed low after its PC transferred", lane));
+    end
+  endtask
+
+  // test_mode rises with the PLL clocks running and scan_en low, then one
+  // trigger. pclk keeps running, so presetn is held low across both changes
+  // of test_mode, and its release is the reset that must follow. Lane L
+  // offers only once lane L-1 has taken its descriptor, so lane L takes one
+  // at pulse L+1 and the lanes count the clk_noc pulses. The ports carry
+  // nothing across either change of test_mode.
+  task automatic capture_with_trigger(output int dfi_count, output int noc_count);
+    longint  stopped_from;
+    realtime trigger_time;
+    longint  dfi_third;
+    longint  noc_third;
+    longint  dfi_fall_edge;
+    longint  noc_fall_edge;
+
+    fill_to_one_free();
+    for (int lane = 0; lane < 4; lane++) begin
+      offer[lane]          = make_request(lane, 0, 0, bank_index(0, 0, 3), 1'b0);
+      offer_directed[lane] = 1'b1;
+      capture_open[lane]   = 1'b0;
+    end
+    ports_held    = 1'b1;
+    offers_kept   = 1'b0;
+    ready_in_hold = 1'b0;
+    wait_noc(2);
+    wait_for_offers(1'b1, "capture with a trigger");
+
+    // Into capture mode, with the ports held
+    set_reset(2, 1'b0);
+    wait_pclk(8);
+    set_test_mode(1'b1);
+    stopped_from = dfi_edges;
+    wait_dfi(10);
+    wait_noc(4);
+    if (eg_valid.and() !== 1'b1) fail("not every egress port offered a descriptor when capture mode began");
+    if (ig_ready.and() !== 1'b1) fail("not every lane had igL_ready high when capture mode began");
+
+    // Ports open, nothing moves before the trigger
+    dfi_pulses.delete();
+    noc_pulses.delete();
+    for (int port = 0; port < 8; port++) capture_moves[port] = 0;
+    dfi_window_first   = 1;
+    dfi_window_last    = 0;
+    noc_window_first   = 1;
+    noc_window_last    = 0;
+    dfi_reopen_edge    = NOT_REOPENED;
+    noc_reopen_edge    = NOT_REOPENED;
+    capture_sampled    = 1'b0;
+    capture_ig_sampled = 1'b0;
+    capture_withdrawn  = 1'b0;
+    capture_release    = 1'b0;
+    dfi_capturing      = 1'b1;
+    noc_capturing      = 1'b1;
+    capture_open[0]    = 1'b1;
+    ready_in_hold      = 1'b1;
+    wait_dfi(10);
+
+    // Trigger, raised away from both clock edges. The first pulse comes on
+    // the third or fourth edge after it, and two pulses end one edge later.
+    while (edge_distance($realtime, dfi_phase, dfi_period) < EDGE_CLEARANCE
+           || edge_distance($realtime, noc_phase, noc_period) < EDGE_CLEARANCE) #0.07;
+    trigger_time     = $realtime;
+    dfi_third        = dfi_edges_at(trigger_time) + 3;
+    noc_third        = noc_edges_at(trigger_time) + 3;
+    dfi_window_first = dfi_third;
+    dfi_window_last  = dfi_third + 2;
+    noc_window_first = noc_third;
+    noc_window_last  = noc_third + 2;
+    test_trigger = 1'b1;
+    #30.0;
+    test_trigger = 1'b0;
+    #30.0;
+
+    // Offers and egN_ready withdrawn before test_mode falls
+    capture_withdrawn = 1'b1;
+    ready_in_hold     = 1'b0;
+    wait_noc(2);
+    wait_dfi(2);
+
+    // Pulses in each domain
+    dfi_count = dfi_pulses.size();
+    noc_count = noc_pulses.size();
+    $display("capture trigger at %0.3f ns: %0d clk_dfi pulses from edge %0d, %0d clk_noc pulses from edge %0d",
+             trigger_time, dfi_count, dfi_count > 0 ? dfi_pulses[0] : 0, noc_count, noc_count > 0 ? noc_pulses[0] : 0);
+    if (dfi_count < 1 || dfi_count > 2) fail($sformatf("the trigger gave %0d clk_dfi pulses, not one or two", dfi_count));
+    if (noc_count < 1 || noc_count > 2) fail($sformatf("the trigger gave %0d clk_noc pulses, not one or two", noc_count));
+    foreach (dfi_pulses[entry]) begin
+      if (dfi_pulses[entry] != dfi_pulses[0] + entry) fail("clk_dfi capture pulses on edges that do not follow each other");
+    end
+    foreach (noc_pulses[entry]) begin
+      if (noc_pulses[entry] != noc_pulses[0] + entry) fail("clk_noc capture pulses on edges that do not follow each other");
+    end
+    if (dfi_count > 0 && (dfi_pulses[0] < dfi_third || dfi_pulses[0] > dfi_third + 1))
+      fail($sformatf("first clk_dfi pulse at edge %0d, the trigger allows %0d or %0d", dfi_pulses[0], dfi_third, dfi_third + 1));
+    if (noc_count > 0 && (noc_pulses[0] < noc_third || noc_pulses[0] > noc_third + 1))
+      fail($sformatf("first clk_noc pulse at edge %0d, the trigger allows %0d or %0d", noc_pulses[0], noc_third, noc_third + 1));
+    for (int port = 0; port < 8; port++) begin
+      if (dfi_count > 0 && capture_moves[port] == 0) fail($sformatf("eg%0d transferred nothing on the clk_dfi pulses", port));
+    end
+
+    // Back to functional mode. Each gate first passes the third or fourth
+    // edge after the fall, and the ports are restored after the fourth.
+    set_test_mode(1'b0);
+    mode_fall_time  = $realtime;
+    dfi_fall_edge   = dfi_edges_at(mode_fall_time);
+    noc_fall_edge   = noc_edges_at(mode_fall_time);
+    dfi_reopen_edge = dfi_fall_edge + 3;
+    noc_reopen_edge = noc_fall_edge + 3;
+    scoreboard.clocks_stopped(int'(dfi_edges - stopped_from) + 2 - dfi_count);
+    wait_pclk(4);
+    set_reset(2, 1'b1);
+    grade_registers();
+    ready_all(READY_ALWAYS, 1000);
+    ports_held      = 1'b0;
+    capture_release = 1'b1;
+    while (dfi_capturing || noc_capturing) #(LEAD);
+    capture_release = 1'b0;
+    $display("test_mode fell at %0.3f ns, ports restored %0d clk_dfi edges (edge %0d) and %0d clk_noc edges (edge %0d) after it",
+             mode_fall_time, dfi_restore_edge - dfi_fall_edge, dfi_restore_edge, noc_restore_edge - noc_fall_edge, noc_restore_edge);
+    if (dfi_restore_edge - dfi_fall_edge <= 4 || noc_restore_edge - noc_fall_edge <= 4)
+      fail("ports restored before the fourth edge after test_mode fell");
+  endtask
+
+  // One handshake across each change of test_mode, in capture mode with no
+  // trigger. A lane with one free FIFO word drops igL_ready on the edge that
+  // takes its offer, so the take is seen at whichever edge the gate passes,
+  // and the descriptor must then leave exactly once. Across the rise the
+  // gate still passes the next edge; across the fall the lane takes on the
+  // third or fourth edge after it.
+  function automatic void across_sample(int lane, longint edge_index);
+    longint  clock_edge      = edge_index - 1;
+    realtime edge_time = noc_edge(clock_edge);
+
+    if (across_offer[lane] != null && across_valid[lane] === 1'b1 && across_ready[lane] === 1'b1 && ig_ready[lane] === 1'b0) begin
+      scoreboard.accept(across_offer[lane], edge_time, dfi_edges_at(edge_time), service_clock);
+      across_offer[lane] = null;
+      across_edge[lane]  = clock_edge;
+    end
+    else if (across_ready[lane] === 1'b1 && ig_ready[lane] !== 1'b1) begin
+      fail($sformatf("ig%0d_ready fell at clk_noc edge %0d with no descriptor offered", lane, clock_edge));
+    end
+    across_valid[lane] = ig_valid[lane];
+    across_ready[lane] = ig_ready[lane];
+  endfunction
+
+  task automatic handshakes_across_test_mode();
+    arb_request rise_request = make_request(3, 0, 0, bank_index(0, 2, 3), 1'b0);
+    arb_request fall_request = make_request(2, 0, 0, bank_index(0, 3, 3), 1'b0);
+    longint     stopped_from;
+    longint     rise_edge;
+    longint     fall_edge;
+    int         waited;
+
+    fill_to_one_free();
+    ports_held    = 1'b1;
+    offers_kept   = 1'b0;
+    ready_in_hold = 1'b0;
+    wait_noc(2);
+    for (int lane = 2; lane < 4; lane++) begin
+      across_offer[lane]  = null;
+      across_valid[lane]  = 1'b0;
+      across_ready[lane]  = ig_ready[lane];
+      across_edge[lane]   = 0;
+      across_active[lane] = 1'b1;
+    end
+
+    // Across the rise: lane 3 offers from the clk_noc falling edge before it
+    @(negedge pclk);
+    across_offer[3] = rise_request;
+    @(negedge clk_noc);
+    while (edge_distance($realtime, dfi_phase, dfi_period) < EDGE_CLEARANCE
+           || edge_distance($realtime, noc_phase, noc_period) < EDGE_CLEARANCE) #0.07;
+    test_mode    = 1'b1;
+    rise_edge    = noc_edges_at($realtime);
+    stopped_from = dfi_edges;
+    wait_noc(6);
+    if (across_offer[3] != null) fail("lane 3 did not take the descriptor offered as test_mode rose");
+    else $display("handshake across the rise of test_mode: taken at clk_noc edge %0d, edge %0d after the rise",
+                  across_edge[3], across_edge[3] - rise_edge);
+    wait_dfi(10);
+
+    // Across the fall: lane 2 offers with the clocks stopped
+    across_offer[2] = fall_request;
+    wait_noc(10);
+    set_test_mode(1'b0);
+    fall_edge = noc_edges_at($realtime);
+    scoreboard.clocks_stopped(int'(dfi_edges - stopped_from) + 2);
+    waited = 0;
+    while (across_offer[2] != null && waited < 8) begin
+      wait_noc(1);
+      waited++;
+    end
+    if (across_offer[2] != null) begin
+      fail("lane 2 did not take the descriptor offered across the fall of test_mode");
+    end
+    else begin
+      $display("handshake across the fall of test_mode: taken at clk_noc edge %0d, edge %0d after the fall",
+               across_edge[2], across_edge[2] - fall_edge);
+      if (across_edge[2] - fall_edge < 3 || across_edge[2] - fall_edge > 4)
+        fail($sformatf("lane 2 took its descriptor on clk_noc edge %0d after test_mode fell, not the third or fourth",
+                       across_edge[2] - fall_edge));
+    end
+
+    // Ports restored after the fourth edge
+    wait_noc(4);
+    wait_dfi(4);
+    for (int lane = 2; lane < 4; lane++) across_active[lane] = 1'b0;
+    ready_all(READY_ALWAYS, 1000);
+    ports_held = 1'b0;
+  endtask
+
   task automatic test_stalls();
-    int chosen [8];
+    int chosen    [8];
+    int dfi_count [2];
+    int noc_count [2];
 
     start_up();
     traffic(1000, 550, PC_RANDOM);
@@ -1995,6 +2436,16 @@
 
     // Shift mode with scan_clk stopped and a stray trigger
     shift_with_clock_stopped();
+
+    // Capture pulses from a trigger, twice with the same counts
+    capture_with_trigger(dfi_count[0], noc_count[0]);
+    capture_with_trigger(dfi_count[1], noc_count[1]);
+    if (dfi_count[1] != dfi_count[0] || noc_count[1] != noc_count[0])
+      fail($sformatf("the pulse counts changed from %0d and %0d to %0d and %0d between two captures",
+                     dfi_count[0], noc_count[0], dfi_count[1], noc_count[1]));
+
+    // One handshake across each change of test_mode
+    handshakes_across_test_mode();
     traffic(1000, 550, PC_RANDOM);
 
     // Ready toggling every cycle
@@ -2819,11 +3270,46 @@
     noc_high_edges      = 0;
     apb_low_edges       = 0;
     apb_high_edges      = 0;
+    dfi_released        = 1'b0;
+    noc_released        = 1'b0;
     dfi_reset_acted     = 1'b0;
     ports_held          = 1'b0;
     offers_kept         = 1'b0;
     ready_in_hold       = 1'b0;
     frozen              = 1'b0;
+    dfi_capturing       = 1'b0;
+    noc_capturing       = 1'b0;
+    capture_withdrawn   = 1'b0;
+    capture_release     = 1'b0;
+    dfi_window_first    = 1;
+    dfi_window_last     = 0;
+    noc_window_first    = 1;
+    noc_window_last     = 0;
+    dfi_reopen_edge     = 0;
+    noc_reopen_edge     = 0;
+    mode_fall_time      = 0.0;
+    dfi_restore_edge    = 0;
+    noc_restore_edge    = 0;
+    capture_sampled     = 1'b0;
+    capture_ig_sampled  = 1'b0;
+    for (int lane = 0; lane < 4; lane++) begin
+      capture_open[lane]     = 1'b0;
+      capture_offered[lane]  = 1'b0;
+      capture_ig_ready[lane] = 1'b0;
+      across_active[lane]    = 1'b0;
+      across_offer[lane]     = null;
+      across_valid[lane]     = 1'b0;
+      across_ready[lane]     = 1'b0;
+      across_edge[lane]      = 0;
+    end
+    for (int port = 0; port < 8; port++) begin
+      capture_valid[port]   = 1'b0;
+      capture_desc[port]    = '0;
+      capture_refresh[port] = 1'b0;
+      capture_ready[port]   = 1'b0;
+      capture_moves[port]   = 0;
+      ready_grants[port]    = 0;
+    end
     episode_open        = 1'b0;
     episode_overlap     = 1'b0;
     in_overlap          = 1'b0;
