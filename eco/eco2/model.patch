diff -ruN a/model/limpkin_model/block.py b/model/limpkin_model/block.py
--- a/model/limpkin_model/block.py
+++ b/model/limpkin_model/block.py
@@ -21,8 +21,9 @@
 
 WORD_MASK = (1 << 32) - 1
 
-# Record rules: "1.0" as signed off, "1.1" with the hand-over decided by edges
-RECORD_RULES = ("1.0", "1.1")
+# Record rules: "1.0" as signed off, "1.1" with the hand-over decided by edges,
+# "2.2" with a bound on a record command's wait for its ONU
+RECORD_RULES = ("1.0", "1.1", "2.2")
 
 # 1.0: a reload still waiting RELOAD_LEAD cycles before takeover is issued as a
 # plain read. That cycle sits in frame first + 67 at the takeover's position
@@ -49,6 +50,12 @@
 # deadline reads, which take the write-back turn in their own cycle.
 RELEASE_FRAMES = (RELEASE_EDGE - FIRST_EDGE) // CYCLES_PER_FRAME - TRACK_FRAME_OFFSET
 
+# 2.2: the timebase steps to a multiple of BOUND_FRAMES at the last edge of the
+# frame before, edge 4 m + 4 for the new frame m. A command accepted before
+# that step into frame m claims its ONU by the second such step from frame m
+# on, 513 to 1,024 cycles after its acceptance.
+BOUND_FRAMES = 128
+
 
 class Burst:
     """A granted burst on its way through the next, acquisition and tracking stages."""
@@ -112,7 +119,9 @@
           ONU, and their frozen state becomes the ONU's state; so do bursts
           whose takeover edge 4S + k + 314 has come and that the takeover
           will report missed
-       b. bursts whose deadline edge 4S + k + 273 has come are decided,
+       b. at its bound edge a waiting record command claims its ONU
+          whatever the ONU's bursts are doing
+       c. bursts whose deadline edge 4S + k + 273 has come are decided,
           lowest lane first (an order that only overlapping bursts of one
           ONU see, and that the specification leaves open): status 1 if
           another burst of the ONU holds the
@@ -121,16 +130,18 @@
           frozen state where the holder is on the same channel; status 0
           otherwise, from the ONU's state, and the burst holds the record
           until its release
-       c. a waiting record command claims its ONU if no burst of the ONU
+       d. a waiting record command claims its ONU if no burst of the ONU
           holds the record or is pending (detection edge 4F + k + 88
           reached, not yet decided)
     5. write-backs of frame m land (release frame L + 83); a stale burst
        writes nothing
-    6. a claimed record command runs, but while a window of its ONU is
-       armed only once the detection events up to its claim have arrived
-       (frame F + 20 for detection frame F); the event of a burst that was
-       pending at the claim's edge takes the claim back (a detection edge
-       of position 0 is the last edge of frame F + 20)
+    6. a claimed record command runs once no burst of the ONU holds the
+       record and no released state of it waits for its write-back, but
+       while a window of its ONU is armed only once the detection events
+       up to its claim have arrived (frame F + 20 for detection frame F);
+       the event of a burst that was pending at the claim's edge takes the
+       claim back unless the claim was forced at the bound edge (a
+       detection edge of position 0 is the last edge of frame F + 20)
     7. the trackers take data frame m - 78, takeovers first (a burst whose
        channel still holds a burst, or whose write-back lands in frame m or
        later, is reported missed and releases its ONU unwritten)
@@ -144,9 +155,25 @@
 
     The block may serve a reload before its deadline where no other burst
     of the ONU is pending or holds the record, no write-back of it is
-    outstanding and no command has claimed it. The outcome and the state
+    outstanding and no command for it waits. The outcome and the state
     are then those of the deadline, so the model decides every burst there.
 
+    The bound edge applies under records="2.2", the default. A command
+    accepted before the step into frame m has its bound edge at the second
+    step to a multiple of 128 frames from frame m on (edge 4 M + 4 for that
+    multiple M). A command accepted in the last frame before such a step
+    cannot be placed by the model, so a case keeps its commands out of
+    those frames. The acceptance edge is the one after the edge from which
+    REC_STATUS first reads the command busy, which that margin covers.
+    A forced claim counts for the deadlines of its own edge, so those
+    bursts report 1. A command issued one to three edges after such a
+    deadline still reaches the burst's read, but the model issues
+    commands by frame and cannot place that, so a case keeps every
+    deadline that a command decides away from its issue. Under records="1.1" a command waits as long as its ONU
+    stays busy, and step 6 never finds a holder. Block.claims lists every
+    claim with its edge, its ONU, whether the bound edge forced it, and
+    the last edge of the frame in which the model issued the command.
+
     Block(taps, records="1.0") keeps the signed-off rules, with steps 4 to
     6 replaced by these:
 
@@ -163,7 +190,7 @@
     lands, and a stale burst never owns its ONU.
     """
 
-    def __init__(self, taps=4, records="1.1"):
+    def __init__(self, taps=4, records="2.2"):
         if taps not in (3, 4, 5, 6):
             raise ValueError(f"TAPS {taps} outside 3 to 6")
         if records not in RECORD_RULES:
@@ -172,6 +199,7 @@
         self.record_rules = records
         self.records = [0] * 256
         self.epochs = []
+        self.claims = []
         self._clear()
 
     # state after a clk reset
@@ -198,6 +226,7 @@
         self.record_command = None
         self.record_claimed = False
         self.record_claim_edge = None
+        self.record_bound_edge = None
         self.record_busy = 0
         self.record_done = 0
         self.record_write = 0
@@ -235,7 +264,7 @@
         outputs = [entry for entry in self.eq_outputs if entry[0] < cutoff]
         reports = self.reports[:len(self.reports) - self.report_occupancy]
         self.epochs.append({"frames": self.frame_number, "eq_outputs": outputs, "reports": reports,
-                            "dropped": self.dropped})
+                            "dropped": self.dropped, "started": self.started})
         self._clear()
 
     def reset_register_port(self):
@@ -269,6 +298,9 @@
                     value |= word << (32 * index)
                 self.record_command = (self.record_onu, self.record_write, value)
                 self.record_claimed = False
+                if self.record_rules == "2.2":
+                    mark = -(-self.frame_number // BOUND_FRAMES) * BOUND_FRAMES + BOUND_FRAMES
+                    self.record_bound_edge = CYCLES_PER_FRAME * mark + FIRST_EDGE - 1
         elif ADDR_REC_DATA0 <= address < ADDR_REC_DATA0 + 4:
             if not self.record_busy:
                 self.record_data[address - ADDR_REC_DATA0] = data
@@ -506,6 +538,10 @@
                 if self.acquisition_stage[burst.channel] is burst and self._takeover_missed(burst):
                     self.holding.remove(burst)
 
+            # a claim forced at this edge counts for the edge's deadlines
+            if edge == self.record_bound_edge:
+                self._claim(edge)
+
             due = [burst for burst in self.acquisition_stage
                    if burst is not None and not burst.reloaded and burst.deadline_edge <= edge]
             for burst in sorted(due, key=lambda burst: (burst.deadline_edge, burst.lane)):
@@ -555,7 +591,14 @@
     def _claim(self, edge):
         if self.record_command is None or self.record_claimed:
             return
+
+        # at the bound edge whatever the ONU's bursts are doing
         onu = self.record_command[0]
+        if edge == self.record_bound_edge:
+            self.record_claimed = True
+            self.record_claim_edge = edge
+            self._log_claim(edge, onu, True)
+            return
         if any(burst.onu == onu for burst in self.holding):
             return
         for burst in self.acquisition_stage:
@@ -563,6 +606,10 @@
                 return
         self.record_claimed = True
         self.record_claim_edge = edge
+        self._log_claim(edge, onu, False)
+
+    def _log_claim(self, edge, onu, forced):
+        self.claims.append({"epoch": len(self.epochs), "edge": edge, "onu": onu, "forced": forced, "issued": None})
 
     def _revoke_claim(self, burst):
         """Take back a claim made before the model saw a burst that was pending at the claim's edge.
@@ -571,9 +618,13 @@
         event only reaches the model in frame F + 20.
         """
         if (self.record_claimed and self.record_command[0] == burst.onu
-                and burst.detection_edge <= self.record_claim_edge):
+                and burst.detection_edge <= self.record_claim_edge and not self._claim_forced()):
             self.record_claimed = False
             self.record_claim_edge = None
+            self.claims.pop()
+
+    def _claim_forced(self):
+        return self.record_claim_edge is not None and self.record_claim_edge == self.record_bound_edge
 
     def _claimed_command(self):
         if self.record_command is None or not self.record_claimed:
@@ -583,7 +634,11 @@
         onu, write, value = self.record_command
         detection = (self.record_claim_edge - DETECTION_EDGE) // CYCLES_PER_FRAME
         armed = any(burst is not None and burst.onu == onu and burst.armed for burst in self.next_stage)
-        if armed and self.frame_number <= detection + CONFIRM_FRAMES + EVENT_FRAME_OFFSET:
+        if armed and self.frame_number <= detection + CONFIRM_FRAMES + EVENT_FRAME_OFFSET and not self._claim_forced():
+            return
+
+        # holders at a forced claim go first, each up to its write-back
+        if any(burst.onu == onu for burst in self.holding):
             return
         if any(burst.onu == onu and burst.released and not burst.stale for burst in self.writeback_pending):
             return
@@ -592,9 +647,11 @@
         else:
             value = self.records[onu]
             self.record_data = [(value >> (32 * index)) & WORD_MASK for index in range(4)]
+        self.claims[-1]["issued"] = CYCLES_PER_FRAME * self.frame_number + FIRST_EDGE + CYCLES_PER_FRAME - 1
         self.record_command = None
         self.record_claimed = False
         self.record_claim_edge = None
+        self.record_bound_edge = None
         self.record_busy = 0
         self.record_done = 1
 
@@ -707,7 +764,7 @@
             burst.peak = event.peak
             burst.first = event.best - PREAMBLE_DIFFS
             burst.last = burst.first + burst.length - 1
-            if self.record_rules == "1.1":
+            if self.record_rules != "1.0":
                 self._place(burst, channel)
                 self._revoke_claim(burst)
             self.acquisition_stage[channel] = burst
