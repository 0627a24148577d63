--- a/rtl/che.sv
+++ b/rtl/che.sv
@@ -65,7 +65,11 @@
     .far_port_rst_n_out(core_far_port_rst_n)
   );
 
-  che_reset_sync u_ring_rst_sync (
+  // The ring's registers enter reset with its port gates, at the third ring_clk edge after the pin falls, so
+  // that no packet ending at that edge takes effect. They leave it at the fourth, as before.
+  che_reset_sync #(
+    .LOGIC_ENTERS_WITH_STAGE(1)
+  ) u_ring_rst_sync (
     .clk(ring_clk),
     .rst_n_in(ring_rst_n),
     .scan_mode(scan_mode),
--- a/rtl/che_reset_sync.sv
+++ b/rtl/che_reset_sync.sv
@@ -4,7 +4,10 @@
   parameter int HOLD_CYCLES = 1,
   // 1 gives far_port_rst_n_out a copy of its own, which the layout can place next to distant port gates.
   // 0 drives it from port_rst_n_out and adds no register.
-  parameter bit FAR_PORT_COPY = 0
+  parameter bit FAR_PORT_COPY = 0,
+  // 1 takes the logic's reset low with the second stage as well as with the logic's copy, so that the
+  // registers enter reset at the same edge as the port gates. They still leave it with the logic's copy.
+  parameter bit LOGIC_ENTERS_WITH_STAGE = 0
 ) (
   input  logic clk,
   input  logic rst_n_in,
@@ -44,13 +47,24 @@
     assign release_ok = 1'b1;
   end
 
-  // Load the logic's copy and the port gates' copies from the same stage, so that the
-  // ports and every register enter and leave reset at one edge.
+  // Load the logic's copy and the port gates' copies from the same stage, so that they change
+  // at one edge.
   always_ff @(posedge clk) begin
     logic_copy <= stage[1] && release_ok;
     port_copy <= stage[1] && release_ok;
   end
 
+  // The registers take a synchronous reset, so a reset from the logic's copy acts at the edge after the
+  // one at which the port gates close. Where the domain needs both at one edge, the logic's reset also
+  // falls with the second stage, after the pin has passed both stages, and it rises with the copy.
+  logic logic_level;
+
+  if (LOGIC_ENTERS_WITH_STAGE) begin : g_enter_with_stage
+    assign logic_level = logic_copy && stage[1];
+  end else begin : g_enter_with_copy
+    assign logic_level = logic_copy;
+  end
+
   // Hand the pin straight through in scan test. Each select is an instantiated AND-OR cell,
   // because synthesis may add a consensus term that passes the pin whatever scan_mode holds.
   logic scan_mode_n;
@@ -60,7 +74,7 @@
     .A1(scan_mode),
     .A2(rst_n_in),
     .B1(scan_mode_n),
-    .B2(logic_copy),
+    .B2(logic_level),
     .Y(rst_n_out)
   );
 
