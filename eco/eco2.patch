diff -ru a/rtl/che.sv b/rtl/che.sv
--- a/rtl/che.sv
+++ b/rtl/che.sv
@@ -48,7 +48,11 @@
   logic core_port_rst_n;
   logic ring_port_rst_n;
 
-  che_reset_sync u_core_rst_sync (
+  // The core's reset lasts at least eight core cycles (5.44 ns), more than a ring_clk period and the
+  // set-up and hold of the ring's synchronizer, so that the ring takes every core reset.
+  che_reset_sync #(
+    .HOLD_CYCLES(8)
+  ) u_core_rst_sync (
     .clk(core_clk),
     .rst_n_in(core_rst_n),
     .scan_mode(scan_mode),
diff -ru a/rtl/che_reset_sync.sv b/rtl/che_reset_sync.sv
--- a/rtl/che_reset_sync.sv
+++ b/rtl/che_reset_sync.sv
@@ -1,5 +1,8 @@
 // Reset synchronizer
-module che_reset_sync (
+module che_reset_sync #(
+  // Cycles for which both copies stay low after any low pulse that the stages take; 1 follows the stages
+  parameter int HOLD_CYCLES = 1
+) (
   input  logic clk,
   input  logic rst_n_in,
   input  logic scan_mode,
@@ -15,11 +18,32 @@
   always_ff @(posedge clk)
     stage <= {stage[0], rst_n_in};
 
+  // Stretch every reset that the stages take to HOLD_CYCLES cycles, so that the other
+  // domain's synchronizer takes it too. A pulse starts where the stage falls while the copies
+  // are high; it loads a thermometer that drains one cycle at a time. Zeros shift in, so the
+  // thermometer leaves an unknown state within HOLD_CYCLES - 1 cycles of reset. A pulse of
+  // HOLD_CYCLES cycles or longer releases at the same edge as without the stretch.
+  logic release_ok;
+
+  if (HOLD_CYCLES > 1) begin : g_hold
+    logic [HOLD_CYCLES-2:0] hold;
+    logic start;
+
+    assign start = !stage[1] && logic_copy;
+
+    always_ff @(posedge clk)
+      hold <= {start, {(HOLD_CYCLES-2){start}} | hold[HOLD_CYCLES-2:1]};
+
+    assign release_ok = !hold[0];
+  end else begin : g_no_hold
+    assign release_ok = 1'b1;
+  end
+
   // Load the logic's copy and the port gates' copy from the same stage, so that the
   // ports and every register enter and leave reset at one edge.
   always_ff @(posedge clk) begin
-    logic_copy <= stage[1];
-    port_copy <= stage[1];
+    logic_copy <= stage[1] && release_ok;
+    port_copy <= stage[1] && release_ok;
   end
 
   // Hand the pin straight through in scan test. Each select is an instantiated AND-OR cell,
