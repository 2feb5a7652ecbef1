diff -ruN a/rtl/ctrl.sv b/rtl/ctrl.sv
--- a/rtl/ctrl.sv
+++ b/rtl/ctrl.sv
@@ -403,9 +403,14 @@
   end
 
   // record engine
+  logic timebase_mark;
+
+  assign timebase_mark = (phase == 2'd3) & (timebase[6:0] == 7'd127);
+
   record_engine u_record_engine (
     .clk               (clk),
     .rst               (rst),
+    .timebase_mark     (timebase_mark),
     .lane_writeback    (lane_writeback),
     .writeback_onu     (lane_writeback_onu),
     .writeback_phase   (lane_writeback_phase),
diff -ruN a/rtl/record_engine.sv b/rtl/record_engine.sv
--- a/rtl/record_engine.sv
+++ b/rtl/record_engine.sv
@@ -3,6 +3,9 @@
   input  logic         clk,
   input  logic         rst,
 
+  // last cycle before the timebase steps to a multiple of 128 frames
+  input  logic         timebase_mark,
+
   // write-back of each lane's selected slot
   input  logic [3:0]   lane_writeback,
   input  logic [31:0]  writeback_onu,
@@ -73,6 +76,7 @@
   logic [7:0] pending_onu;
   logic       pending_write;
   logic       command_reading;
+  logic       command_issue;
 
   // An ONU is busy from the detection of its burst until that burst's state is released, or until its deadline
   // if that decided it stale.
@@ -102,7 +106,8 @@
     end
 
     for (int l = 0; l < 4; l++) begin
-      deadline_stale[l] = command_pending & command_claimed & (pending_onu == deadline_onu[l]);
+      // a command issued in the deadline cycle itself reaches the banks first
+      deadline_stale[l] = command_pending & command_claimed & ~command_issue & (pending_onu == deadline_onu[l]);
       for (int j = 0; j < 16; j++) begin
         // the deciding slot counts only the burst in its own tracking stage
         if ((reload_deadline[j] & (j / 4 == l) ? track_owner[j] & ~released[j] : unreleased[j])
@@ -199,7 +204,7 @@
   assign pick_late = late_request != 16'd0;
   assign pick_valid = candidate_request != 16'd0;
   assign pick_grant = pick_late ? late_grant : round_grant;
-  assign pick_command = ~pick_late & command_pending & command_claimed & ~command_reading
+  assign pick_command = ~pick_late & command_pending & command_claimed & ~command_issue & ~command_reading
                       & (~pick_valid | ~candidate_was_command);
 
   always_comb begin
@@ -260,7 +265,9 @@
         conflict = 1'b1;
       end
     end
-    if (~pick_stage_command & command_pending & command_claimed & (pending_onu == pick_stage_onu)) begin
+    // A reload of the ONU of a waiting command is served at its deadline, claimed or not, so that an early read
+    // never meets a claim forced while the burst is pending.
+    if (~pick_stage_command & command_pending & (pending_onu == pick_stage_onu)) begin
       conflict = 1'b1;
     end
   end
@@ -332,10 +339,14 @@
     end
   end
 
+  // A command also waits while a deadline read is on its way, so that a read decided stale finds the record as it
+  // stood at its deadline.
   assign candidate_go = candidate_valid & ~candidate_late & ~writeback_go & ~taken
-                      & (candidate_command ? (command_pending & ~command_reading)
+                      & (candidate_command ? (command_pending & ~command_reading & ~pick_late)
                                            : (candidate_waiting & ~reading[candidate_slot]));
 
+  assign command_issue = candidate_go & candidate_command;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       owner_issued <= 1'b0;
@@ -503,6 +514,17 @@
     end
   end
 
+  // claim bound
+  // A command armed at the first timebase mark after its acceptance claims its ONU at the next mark, busy or not.
+  logic command_armed;
+  logic command_forced;
+
+  always_ff @(posedge clk) begin
+    command_armed <= command_pending & (timebase_mark | command_armed);
+  end
+
+  assign command_forced = command_pending & command_armed & timebase_mark;
+
   // register command state
   // A waiting command claims its ONU in the first cycle in which no burst of that ONU is busy, and bursts
   // detected after that wait for it.
@@ -516,6 +538,9 @@
       if (command_pending & ~command_claimed & ~busy(pending_onu, unreleased, waiting_busy)) begin
         command_claimed <= 1'b1;
       end
+      if (command_forced) begin
+        command_claimed <= 1'b1;
+      end
       if (command_valid & ~command_busy) begin
         command_pending <= 1'b1;
         command_claimed <= 1'b0;
