Release 1.2: the test_mode synchronizer ahead of each pulse gate (arb_clock_controller, arb_sync)

--- a/rtl/arb_clock_controller.sv
+++ b/rtl/arb_clock_controller.sv
@@ -20,6 +20,7 @@
   logic [1:0] pulse_limit;
   logic       pulses_pending;
   logic       gate_enable;
+  logic       test_mode_synced;
   logic       gate_open;
 
   // Clock switch
@@ -63,12 +64,27 @@
       pulse_count <= pulse_count + 2'd1;
   end
 
+  // Test mode synchronizer
+  // test_mode changes with the PLL clock running, so the gate's test enable
+  // takes it two switched clock edges late and never inside the latch's setup
+  // window. The switch keeps the raw test_mode for its asynchronous clear.
+  // The second stage holds the complement, as the two spare scan flops of
+  // the metal-only change do.
+  arb_sync #(
+    .WIDTH           (1),
+    .STAGE2_INVERTED (1'b1)
+  ) u_test_mode_sync (
+    .clk (switched_clk),
+    .d   (test_mode),
+    .q   (test_mode_synced)
+  );
+
   // Pulse gate
   // The gate opens for shift on the switch's scan select, not on scan_en,
   // because the PLL clock stays selected for a few cycles after scan_en rises.
   // test_trigger qualifies the count to mask whatever a shift left in it.
   assign gate_enable = pulses_pending && test_trigger;
-  assign gate_open   = !test_mode || scan_selected;
+  assign gate_open   = !test_mode_synced || scan_selected;
 
   arb_clock_gate u_pulse_gate (
     .clk         (switched_clk),
--- a/rtl/arb_sync.sv
+++ b/rtl/arb_sync.sv
@@ -3,7 +3,8 @@
 // ----------------------------------------------------------------------
 
 module arb_sync #(
-  parameter int WIDTH = 1
+  parameter int WIDTH           = 1,
+  parameter bit STAGE2_INVERTED = 1'b0
 ) (
   input  logic             clk,
   input  logic [WIDTH-1:0] d,
@@ -13,11 +14,13 @@
   logic [WIDTH-1:0] sync_stage1;
   logic [WIDTH-1:0] sync_stage2;
 
+  // The second stage can hold the complement, so that a flop with only an
+  // inverting output can drive the next one with no cell between them
   always_ff @(posedge clk) begin
     sync_stage1 <= d;
-    sync_stage2 <= sync_stage1;
+    sync_stage2 <= STAGE2_INVERTED ? ~sync_stage1 : sync_stage1;
   end
 
-  assign q = sync_stage2;
+  assign q = STAGE2_INVERTED ? ~sync_stage2 : sync_stage2;
 
 endmodule
