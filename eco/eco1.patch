ECO 1: define the array reads that can pass an array's end

Each read whose index can leave its array's range gets an explicit range test, and an index outside
the range reads zero. Nothing else changes. Apply with: patch -p1 in a copy of the source tree.

--- a/rtl/che_refit.sv
+++ b/rtl/che_refit.sv
@@ -324,8 +324,8 @@
       new_pos_a <= pos_a;
       new_pos_d <= pos_d;
     end
-    delta_a <= position_a[gram_entry] - new_pos_a;
-    delta_d <= position_d[gram_entry] - new_pos_d;
+    delta_a <= ((gram_entry < 4'(ATOMS)) ? position_a[gram_entry] : 8'd0) - new_pos_a;
+    delta_d <= ((gram_entry < 4'(ATOMS)) ? position_d[gram_entry] : 9'd0) - new_pos_d;
     read_delay <= gram_read[0];
   end
 
@@ -702,14 +702,14 @@
 
   assign next_plan_slot = (slot >= 3'd1) ? slot - 3'd1 : 3'd5;
   assign next_decide_slot = (slot >= 3'd2) ? slot - 3'd2 : slot + 3'd4;
-  assign next_deciding = threads[next_decide_slot];
+  assign next_deciding = (next_decide_slot < 3'(THREADS)) ? threads[next_decide_slot] : '0;
 
   always_ff @(posedge clk) begin
     if (!rst_n || state != RUN) begin
       planned_thread <= '0;
       deciding <= '0;
     end else begin
-      planned_thread <= threads[next_plan_slot];
+      planned_thread <= (next_plan_slot < 3'(THREADS)) ? threads[next_plan_slot] : '0;
       deciding <= next_deciding;
     end
   end
@@ -792,7 +792,7 @@
       plan.kind = PLAN_JOB;
       case (planned_thread.job)
         WORK_S1: plan.ready = (gram_written > planned_thread.m);
-        WORK_S5: plan.ready = lrow_ready[planned_thread.m];
+        WORK_S5: plan.ready = (planned_thread.m < 4'(ACCS)) && lrow_ready[planned_thread.m];
         WORK_SZ: plan.ready = r_ready;
         default: plan.ready = 1'b1;
       endcase
@@ -832,7 +832,7 @@
     end else if (ready_update_e != '0 || ready_move_e != '0) begin
       plan.kind = PLAN_UPDATE_E;
       plan.index = slack_index;
-      if (ready_move_e[slack_index]) begin
+      if ((slack_index < 4'(ACCS)) && ready_move_e[slack_index]) begin
         plan.kind = PLAN_LOAD_E;
       end
     end else if (ready_square) begin
@@ -1420,7 +1420,7 @@
   logic [63:0] operand_keep [THREADS];
   logic [63:0] stored_operand;
 
-  assign stored_operand = issue.use_keep ? operand_keep[slot] : store_data;
+  assign stored_operand = issue.use_keep ? ((slot < 3'(THREADS)) ? operand_keep[slot] : 64'd0) : store_data;
 
   always_ff @(posedge clk) begin
     if (issue.valid && issue.read_store) begin
--- a/rtl/che_rowfactor.sv
+++ b/rtl/che_rowfactor.sv
@@ -202,8 +202,8 @@
 
   assign step_row = step_correlate ? step >> 1 : step;
   assign step_high = step_correlate && step[0];
-  assign part_re = rounded_re[step_row];
-  assign part_im = rounded_im[step_row];
+  assign part_re = (step_row < STEP_BITS'(SLOTS)) ? rounded_re[step_row] : 25'sd0;
+  assign part_im = (step_row < STEP_BITS'(SLOTS)) ? rounded_im[step_row] : 25'sd0;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -217,8 +217,8 @@
     m1_correlate <= step_correlate;
     m1_high <= step_high;
     m1_row <= step_row;
-    m1_y_re <= ka_row_value[step_row][31:16];
-    m1_y_im <= ka_row_value[step_row][15:0];
+    m1_y_re <= (step_row < STEP_BITS'(SLOTS)) ? ka_row_value[step_row][31:16] : 16'd0;
+    m1_y_im <= (step_row < STEP_BITS'(SLOTS)) ? ka_row_value[step_row][15:0] : 16'd0;
     if (!step_correlate) begin
       m1_x_re <= dq_hold[35:18];
       m1_x_im <= dq_hold[17:0];
