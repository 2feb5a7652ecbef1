--- a/rtl/burst_slot.sv
+++ b/rtl/burst_slot.sv
@@ -10,6 +10,7 @@
   // frame tick of this slot
   input  logic        tick,
   input  logic        before_tick,
+  input  logic        release_point,
   input  logic [31:0] window_frame,
   input  logic [31:0] takeover_frame,
 
@@ -33,11 +34,14 @@
 
   // record engine
   output logic        writeback_request,
+  output logic        released,
   input  logic        writeback_done,
   output logic        reload_waiting,
   output logic        reload_request,
   output logic        reload_late,
   output logic        reload_fresh,
+  output logic        reload_pending,
+  output logic        reload_deadline,
   input  logic        reload_load,
   input  logic        reload_stale,
   input  logic [23:0] reload_phase,
@@ -104,6 +108,8 @@
   logic         reload_done;
   logic         stale;
   logic         conflict;
+  logic         frozen_ticked;
+  logic         frozen_released;
 
   // pending reports, the next stage's first
   logic report_next;
@@ -208,6 +214,8 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       track_state <= TRACK_FREE;
+      frozen_ticked <= 1'b0;
+      frozen_released <= 1'b0;
       reload_done <= 1'b0;
       reload_fresh <= 1'b0;
       report_track <= 1'b0;
@@ -240,6 +248,9 @@
         reload_fresh <= ~reload_stale;
       end
 
+      frozen_ticked <= (track_state == TRACK_WRITEBACK) & (frozen_ticked | tick);
+      frozen_released <= released;
+
       if (takeover) begin
         report_track <= 1'b1;
       end else if (report_taken & ~report_next) begin
@@ -281,11 +292,20 @@
   logic deadline;
 
   assign deadline = (count < 6'(LATE_COUNT)) | ((count == 6'(LATE_COUNT)) & before_tick);
-  assign writeback_request = track_state == TRACK_WRITEBACK;
+  // A frozen state is released to later bursts of its ONU at the first release point after the slot's next
+  // tick, which puts the release of every slot in the same cycle of a frame. The write-back waits for it, so
+  // that no reload of the ONU is served before the release.
+  assign released = (track_state == TRACK_WRITEBACK) & (frozen_released | ((frozen_ticked | tick) & release_point));
+  assign writeback_request = released;
   assign reload_waiting = held & (track_state == TRACK_FREE) & ~reload_done;
   assign reload_request = reload_waiting & ~deadline;
   assign reload_late = reload_waiting & deadline;
 
+  // The record engine decides a late reload's outcome in the deadline cycle itself, whether or not the slot is
+  // free by then, so that the outcome never depends on when other requests are served.
+  assign reload_pending = held & ~reload_done;
+  assign reload_deadline = reload_pending & (count == 6'(LATE_COUNT)) & before_tick;
+
   // a burst started from a stale record is never written back and owns nothing
   assign track_owner = (track_state != TRACK_FREE) & ~stale;
 
--- a/rtl/ctrl.sv
+++ b/rtl/ctrl.sv
@@ -237,11 +237,14 @@
   logic [511:0] slot_track_frame;
   logic [15:0]  slot_track_owner;
   logic [15:0]  writeback_request;
+  logic [15:0]  slot_released;
   logic [15:0]  writeback_done;
   logic [15:0]  reload_waiting;
   logic [15:0]  reload_request;
   logic [15:0]  reload_late;
   logic [15:0]  reload_fresh;
+  logic [15:0]  reload_pending;
+  logic [15:0]  reload_deadline;
   logic [15:0]  reload_load;
   logic         reload_stale;
   logic [23:0]  reload_phase;
@@ -277,6 +280,7 @@
       .rst               (rst),
       .tick              (tick_position == 2'(i % 4)),
       .before_tick       (tick_position == 2'((i + 3) % 4)),
+      .release_point     (tick_position == 2'd3),
       .window_frame      (window_frame),
       .takeover_frame    (takeover_frame),
       .pop_load          (pop_load[i]),
@@ -292,11 +296,14 @@
       .freeze_freq       (freeze_freq[i/4]),
       .freeze_gain       (freeze_gain[i/4]),
       .writeback_request (writeback_request[i]),
+      .released          (slot_released[i]),
       .writeback_done    (writeback_done[i]),
       .reload_waiting    (reload_waiting[i]),
       .reload_request    (reload_request[i]),
       .reload_late       (reload_late[i]),
       .reload_fresh      (reload_fresh[i]),
+      .reload_pending    (reload_pending[i]),
+      .reload_deadline   (reload_deadline[i]),
       .reload_load       (reload_load[i]),
       .reload_stale      (reload_stale),
       .reload_phase      (reload_phase),
@@ -407,6 +414,7 @@
     .writeback_frame   (lane_writeback_frame),
     .writeback_taken   (lane_writeback_taken),
     .writeback_issue   (writeback_done),
+    .writeback_select  (select),
     .track_owner       (slot_track_owner),
     .track_onu         (slot_track_onu),
     .held              (slot_held),
@@ -415,6 +423,11 @@
     .reload_request    (reload_request),
     .reload_late       (reload_late),
     .reload_fresh      (reload_fresh),
+    .reload_pending    (reload_pending),
+    .reload_deadline   (reload_deadline),
+    .released          (slot_released),
+    .buffer_phase      (slot_buffer_phase),
+    .buffer_gain       (slot_buffer_gain),
     .reload_load       (reload_load),
     .reload_stale      (reload_stale),
     .reload_phase      (reload_phase),
--- a/rtl/record_engine.sv
+++ b/rtl/record_engine.sv
@@ -12,6 +12,7 @@
   input  logic [127:0] writeback_frame,
   output logic [3:0]   writeback_taken,
   input  logic [15:0]  writeback_issue,
+  input  logic [1:0]   writeback_select,
 
   // slot state
   input  logic [15:0]  track_owner,
@@ -24,6 +25,11 @@
   input  logic [15:0]  reload_request,
   input  logic [15:0]  reload_late,
   input  logic [15:0]  reload_fresh,
+  input  logic [15:0]  reload_pending,
+  input  logic [15:0]  reload_deadline,
+  input  logic [15:0]  released,
+  input  logic [383:0] buffer_phase,
+  input  logic [191:0] buffer_gain,
   output logic [15:0]  reload_load,
   output logic         reload_stale,
   output logic [23:0]  reload_phase,
@@ -43,23 +49,99 @@
   logic [15:0] reading;
   logic [15:0] reading_fresh;
 
-  // An ONU is owned from the issue of its reload to the issue of its write-back.
+  // late reloads decided fresh, until the slot takes its burst over
+  logic [15:0] late_passed;
+  logic [15:0] late_stale;
+
+  // An ONU is owned from the issue of its reload, or from a deadline decided fresh, to the issue of its
+  // write-back. An owner that has released its frozen state no longer decides a reload's outcome.
   logic [15:0] owned;
+  logic [15:0] unreleased;
   logic [7:0]  owned_onu [16];
 
   always_comb begin
     for (int i = 0; i < 16; i++) begin
-      owned[i] = track_owner[i] | (held[i] & (reload_fresh[i] | reading_fresh[i]));
+      owned[i] = track_owner[i] | (held[i] & (reload_fresh[i] | reading_fresh[i] | (late_passed[i] & ~late_stale[i])));
+      unreleased[i] = owned[i] & ~released[i];
       owned_onu[i] = track_owner[i] ? track_onu[8*i +: 8] : held_onu[8*i +: 8];
     end
   end
 
   // register command waiting to run
   logic       command_pending;
+  logic       command_claimed;
   logic [7:0] pending_onu;
   logic       pending_write;
   logic       command_reading;
 
+  // An ONU is busy from the detection of its burst until that burst's state is released, or until its deadline
+  // if that decided it stale.
+  function automatic logic busy(logic [7:0] onu, logic [15:0] unreleased_slots, logic [15:0] pending_slots);
+    logic result;
+    result = 1'b0;
+    for (int i = 0; i < 16; i++) begin
+      if ((unreleased_slots[i] & (owned_onu[i] == onu)) | (pending_slots[i] & (held_onu[8*i +: 8] == onu))) begin
+        result = 1'b1;
+      end
+    end
+    return result;
+  endfunction
+
+  // decisions at each lane's deadline slot, at most one a lane in any cycle
+  logic [7:0] deadline_onu [4];
+  logic [3:0] deadline_stale;
+
+  always_comb begin
+    for (int l = 0; l < 4; l++) begin
+      deadline_onu[l] = 8'd0;
+      for (int s = 0; s < 4; s++) begin
+        if (reload_deadline[4*l + s]) begin
+          deadline_onu[l] = deadline_onu[l] | held_onu[8*(4*l + s) +: 8];
+        end
+      end
+    end
+
+    for (int l = 0; l < 4; l++) begin
+      deadline_stale[l] = command_pending & command_claimed & (pending_onu == deadline_onu[l]);
+      for (int j = 0; j < 16; j++) begin
+        // the deciding slot counts only the burst in its own tracking stage
+        if ((reload_deadline[j] & (j / 4 == l) ? track_owner[j] & ~released[j] : unreleased[j])
+            & (owned_onu[j] == deadline_onu[l])) begin
+          deadline_stale[l] = 1'b1;
+        end
+
+        // a slot still writing back its last burst may already hold the next burst's ONU
+        if (held[j] & late_passed[j] & ~late_stale[j] & (held_onu[8*j +: 8] == deadline_onu[l])) begin
+          deadline_stale[l] = 1'b1;
+        end
+      end
+      for (int m = 0; m < l; m++) begin
+        if ((reload_deadline[4*m +: 4] != 4'd0) & (deadline_onu[m] == deadline_onu[l])) begin
+          deadline_stale[l] = 1'b1;
+        end
+      end
+    end
+  end
+
+  // reloads still to be decided or served fresh
+  logic [15:0] waiting_busy;
+
+  assign waiting_busy = reload_pending & ~(late_passed & late_stale);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      late_passed <= '0;
+      late_stale <= '0;
+    end else begin
+      for (int i = 0; i < 16; i++) begin
+        late_passed[i] <= held[i] & (late_passed[i] | reload_deadline[i]);
+        if (reload_deadline[i]) begin
+          late_stale[i] <= deadline_stale[i / 4];
+        end
+      end
+    end
+  end
+
   // Candidates go through two register stages, a pick and an ownership check, before they issue.
   // Reloads past their deadline come first, then reloads and the command in turn.
   logic [15:0] late_seen;
@@ -117,7 +199,8 @@
   assign pick_late = late_request != 16'd0;
   assign pick_valid = candidate_request != 16'd0;
   assign pick_grant = pick_late ? late_grant : round_grant;
-  assign pick_command = ~pick_late & command_pending & ~command_reading & (~pick_valid | ~candidate_was_command);
+  assign pick_command = ~pick_late & command_pending & command_claimed & ~command_reading
+                      & (~pick_valid | ~candidate_was_command);
 
   always_comb begin
     pick_slot = 4'd0;
@@ -161,16 +244,23 @@
   end
 
   // check stage, where an owner whose write-back issues now no longer counts
-  logic conflict;
+  // A reload also waits for any other reload of its ONU, so that reloads of one ONU never race.
+  logic        conflict;
+  logic [15:0] forward_match;
 
   always_comb begin
     conflict = 1'b0;
     for (int i = 0; i < 16; i++) begin
+      forward_match[i] = owned[i] & released[i] & ~writeback_issue[i] & (owned_onu[i] == pick_stage_onu);
       if (owned[i] & ~writeback_issue[i] & (owned_onu[i] == pick_stage_onu)) begin
         conflict = 1'b1;
       end
+      if (~pick_stage_command & waiting_busy[i] & (pick_stage_slot != 4'(i))
+          & (held_onu[8*i +: 8] == pick_stage_onu)) begin
+        conflict = 1'b1;
+      end
     end
-    if (~pick_stage_command & command_pending & (pending_onu == pick_stage_onu)) begin
+    if (~pick_stage_command & command_pending & command_claimed & (pending_onu == pick_stage_onu)) begin
       conflict = 1'b1;
     end
   end
@@ -182,6 +272,7 @@
   logic [7:0] candidate_onu;
   logic       candidate_conflict;
   logic       candidate_waiting;
+  logic [15:0] candidate_forward;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -198,6 +289,7 @@
     candidate_onu <= pick_stage_onu;
     candidate_conflict <= conflict;
     candidate_waiting <= reload_waiting[pick_stage_slot];
+    candidate_forward <= forward_match;
   end
 
   // A fresh reload issued in the cycle of the check owns its ONU only from the next cycle.
@@ -207,23 +299,32 @@
 
   assign taken = candidate_conflict | (owner_issued & (owner_onu == candidate_onu));
 
-  // a read past its deadline goes at once, stale if the ONU is taken
+  // a read past its deadline goes at once, stale as decided in its deadline cycle
   logic late_go;
   logic candidate_go;
+  logic candidate_stale;
+
+  assign candidate_stale = late_stale[candidate_slot];
 
   // A burst taken over since the check ignores its read when it lands.
   assign late_go = candidate_valid & candidate_late & candidate_waiting & ~reading[candidate_slot];
 
   // write-backs next, lowest lane first
+  // A read decided stale must find the record as it stood at its deadline, so the write-backs of other slots
+  // wait while one is still to be issued.
   logic       writeback_go;
   logic [1:0] writeback_lane;
+  logic [15:0] stale_waiting;
+
+  assign stale_waiting = reload_waiting & late_passed & late_stale & ~reading;
 
   always_comb begin
     writeback_taken = '0;
     writeback_lane = 2'd0;
     writeback_go = 1'b0;
     for (int l = 0; l < 4; l++) begin
-      if (lane_writeback[l] & ~late_go & ~writeback_go) begin
+      if (lane_writeback[l] & ~late_go & ~writeback_go
+          & ((stale_waiting & ~(16'd1 << (4*l + 32'(writeback_select)))) == 16'd0)) begin
         writeback_taken[l] = 1'b1;
         writeback_lane = 2'(l);
         writeback_go = 1'b1;
@@ -239,7 +340,7 @@
     if (rst) begin
       owner_issued <= 1'b0;
     end else begin
-      owner_issued <= (late_go & ~taken) | (candidate_go & ~candidate_command);
+      owner_issued <= (late_go & ~candidate_stale) | (candidate_go & ~candidate_command);
     end
   end
 
@@ -313,9 +414,42 @@
 
   assign issue_read = late_go | (candidate_go & ~(candidate_command & pending_write));
   assign issue_command = candidate_command;
-  assign issue_stale = late_go & taken;
+  assign issue_stale = late_go & candidate_stale;
   assign issue_slot = candidate_slot;
 
+  // A fresh late reload whose ONU's owner has released its state but not yet written it back takes the
+  // frozen state itself.
+  logic        issue_forward;
+  logic [23:0] forward_phase;
+  logic [11:0] forward_gain;
+  logic        return_forward [3];
+  logic [23:0] return_phase [3];
+  logic [11:0] return_gain [3];
+
+  assign issue_forward = late_go & ~candidate_stale & (candidate_forward != 16'd0);
+
+  always_comb begin
+    forward_phase = 24'd0;
+    forward_gain = 12'd0;
+    for (int i = 0; i < 16; i++) begin
+      if (candidate_forward[i]) begin
+        forward_phase = forward_phase | buffer_phase[24*i +: 24];
+        forward_gain = forward_gain | buffer_gain[12*i +: 12];
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    return_forward[0] <= issue_forward;
+    return_phase[0] <= forward_phase;
+    return_gain[0] <= forward_gain;
+    for (int i = 1; i < 3; i++) begin
+      return_forward[i] <= return_forward[i-1];
+      return_phase[i] <= return_phase[i-1];
+      return_gain[i] <= return_gain[i-1];
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       for (int i = 0; i < 3; i++) begin
@@ -344,8 +478,8 @@
 
   assign reload_return = return_valid[2] & ~return_command[2];
   assign reload_stale = return_stale[2];
-  assign reload_phase = read_data[47:24];
-  assign reload_gain = read_data[59:48];
+  assign reload_phase = return_forward[2] ? return_phase[2] : read_data[47:24];
+  assign reload_gain = return_forward[2] ? return_gain[2] : read_data[59:48];
 
   always_comb begin
     reload_load = '0;
@@ -370,18 +504,26 @@
   end
 
   // register command state
+  // A waiting command claims its ONU in the first cycle in which no burst of that ONU is busy, and bursts
+  // detected after that wait for it.
   always_ff @(posedge clk) begin
     if (rst) begin
       command_pending <= 1'b0;
+      command_claimed <= 1'b0;
       command_reading <= 1'b0;
       command_done <= 1'b0;
     end else begin
+      if (command_pending & ~command_claimed & ~busy(pending_onu, unreleased, waiting_busy)) begin
+        command_claimed <= 1'b1;
+      end
       if (command_valid & ~command_busy) begin
         command_pending <= 1'b1;
+        command_claimed <= 1'b0;
         command_done <= 1'b0;
       end
       if (candidate_go & candidate_command) begin
         command_pending <= 1'b0;
+        command_claimed <= 1'b0;
         command_reading <= ~pending_write;
         command_done <= pending_write;
       end
