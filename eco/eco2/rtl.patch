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
@@ -260,7 +263,9 @@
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
@@ -503,6 +508,17 @@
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
@@ -516,6 +532,9 @@
       if (command_pending & ~command_claimed & ~busy(pending_onu, unreleased, waiting_busy)) begin
         command_claimed <= 1'b1;
       end
+      if (command_forced) begin
+        command_claimed <= 1'b1;
+      end
       if (command_valid & ~command_busy) begin
         command_pending <= 1'b1;
         command_claimed <= 1'b0;
