--- a/rtl/che_atom_out.sv
+++ b/rtl/che_atom_out.sv
@@ -101,8 +101,9 @@
   // swap once the other list has left completely
   assign swap = fill_done && !drain_reads_left && occupancy == 3'd0;
 
-  // issue a read while the queue has room for it
-  assign issue = drain_reads_left && occupancy != 3'(DEPTH);
+  // Issue a read while the queue and slots have room for it. The abort record holds the first slot
+  // until it is taken, and occupancy does not count it.
+  assign issue = drain_reads_left && occupancy != 3'(DEPTH) && !(abort_pending && occupancy == 3'(DEPTH - 1));
   assign issue_last = drain_next == drain_last;
 
   assign rec_ready = !fill_done && fill_count == 5'd0;
--- a/rtl/che_ring.sv
+++ b/rtl/che_ring.sv
@@ -332,9 +332,11 @@
     .q(core_alive)
   );
 
+  // Keep the request synchronizer running through a ring reset, so that every request raised before
+  // the release is acknowledged in reset and never copied after it.
   che_sync u_mirror_request_sync (
     .clk(ring_clk),
-    .rst_n(ring_rst_n),
+    .rst_n(1'b1),
     .d(mirror_request),
     .q(mirror_request_seen)
   );
@@ -377,19 +379,16 @@
       snapshot <= status;
   end
 
-  // copy the held snapshot, or clear the mirror while the core is in reset
+  // acknowledge every request, in reset too
+  always_ff @(posedge ring_clk)
+    mirror_ack <= mirror_request_seen;
+
+  // copy the held snapshot, or clear the mirror while either side is in reset
   always_ff @(posedge ring_clk) begin
-    if (!ring_rst_n) begin
-      mirror_ack <= 1'b0;
+    if (!ring_rst_n || !core_alive)
       mirror <= '0;
-    end else begin
-      if (mirror_request_seen != mirror_ack)
-        mirror_ack <= mirror_request_seen;
-      if (!core_alive)
-        mirror <= '0;
-      else if (mirror_request_seen != mirror_ack)
-        mirror <= snapshot;
-    end
+    else if (mirror_request_seen != mirror_ack)
+      mirror <= snapshot;
   end
 
   // committed set
@@ -401,9 +400,11 @@
     .q(config_ack_seen)
   );
 
+  // Keep the request synchronizer running through a core reset, so that a set sent before the release
+  // is acknowledged in reset and never taken after it. The ring sends its set again once the core is back.
   che_sync u_config_request_sync (
     .clk(core_clk),
-    .rst_n(core_rst_n),
+    .rst_n(1'b1),
     .d(config_request),
     .q(config_request_seen)
   );
@@ -434,15 +435,16 @@
     end
   end
 
-  // copy the set as the request arrives
+  // acknowledge every request, in reset too
+  always_ff @(posedge core_clk)
+    config_ack <= config_request_seen;
+
+  // mark the set taken as the request arrives
   always_ff @(posedge core_clk) begin
-    if (!core_rst_n) begin
-      config_ack <= 1'b0;
+    if (!core_rst_n)
       cfg_valid <= 1'b0;
-    end else if (config_request_seen != config_ack) begin
-      config_ack <= config_request_seen;
+    else if (config_request_seen != config_ack)
       cfg_valid <= 1'b1;
-    end
   end
 
   always_ff @(posedge core_clk) begin
