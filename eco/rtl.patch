Release 1.2: the test_mode synchronizer ahead of each pulse gate (arb_clock_controller)

--- a/rtl/arb_clock_controller.sv
+++ b/rtl/arb_clock_controller.sv
@@ -20,6 +20,7 @@
   logic [1:0] pulse_limit;
   logic       pulses_pending;
   logic       gate_enable;
+  logic       test_mode_synced;
   logic       gate_open;
 
   // Clock switch
@@ -63,12 +64,24 @@
       pulse_count <= pulse_count + 2'd1;
   end
 
+  // Test mode synchronizer
+  // test_mode changes with the PLL clock running, so the gate's test enable
+  // takes it two switched clock edges late and never inside the latch's setup
+  // window. The switch keeps the raw test_mode for its asynchronous clear.
+  arb_sync #(
+    .WIDTH (1)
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
