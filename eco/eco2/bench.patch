--- a/tb/limpkin_tb.sv
+++ b/tb/limpkin_tb.sv
@@ -234,7 +234,7 @@
   bit case_loaded = 1'b0;
 
   // The cases are generated into the release 1.1 copy, and the bench runs from the project root.
-  localparam string CASE_ROOT = "build/eco1/src/tests/cases/";
+  localparam string CASE_ROOT = "build/eco2/src/tests/cases/";
 
   // error bookkeeping
   int message_limit = MESSAGE_LIMIT;
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -23,7 +23,12 @@
 TAPS = 3
 
 # record rules of the reference model that the cases follow
-RECORD_RULES = "1.1"
+RECORD_RULES = "2.2"
+
+# The timebase steps to a multiple of BOUND_FRAMES at the bound edges of record
+# commands. A command accepted in the frame before such a step may have its
+# bound edge at either of two steps, so the cases keep commands out of it.
+BOUND_FRAMES = 128
 
 # grant queue
 GRANT_DEPTH = 128
@@ -343,6 +348,7 @@
         self.register_release_ns = []
         self.register_reset_windows = []
         self.clock_reset_pending = None
+        self.commands = {}
         if case.power_on_reset:
             self.register_reset_windows.append((0.0, self.register_release(0.0, REGISTER_RESET_CYCLES)))
 
@@ -581,7 +587,8 @@
     def execute(self, number, operation, start):
         reads = self.outcome.reads
         if operation.kind == "W":
-            host, _, _ = self.transfer(number, True, start, lambda block: block.write_register(operation.address, operation.data))
+            host, _, _ = self.transfer(number, True, start, lambda block: self.write(number, block, operation.address,
+                                                                                   operation.data))
             return host
         if operation.kind in ("R", "B", "E"):
             host, value, done = self.transfer(number, True, start, lambda block: block.read_register(operation.address),
@@ -599,7 +606,8 @@
                     return host
             raise SystemExit(f"{self.case.name}: poll of register {operation.address:#x} never completes")
         if operation.kind == "K":
-            host, _, done = self.transfer(number, True, start, lambda block: block.write_register(ADDR_REC_CMD, operation.onu))
+            host, _, done = self.transfer(number, True, start, lambda block: self.write(number, block, ADDR_REC_CMD,
+                                                                                      operation.onu))
             if not done:
                 return host
             for poll in range(4096):
@@ -619,6 +627,24 @@
             return host
         raise SystemExit(f"unknown operation {operation.kind}")
 
+    def write(self, number, block, address, data):
+        """A register write; an accepted record command notes the frame it enters and its bound edge."""
+        accepted = address == ADDR_REC_CMD and not block.record_busy
+        block.write_register(address, data)
+        if accepted:
+            self.commands[number] = (block.frame_number, block.record_bound_edge, len(block.claims))
+
+    def forced_commands(self):
+        """Accepted record commands whose claim came at their bound edge, with the frame each entered."""
+        numbers = sorted(self.commands)
+        forced = {}
+        for position, number in enumerate(numbers):
+            frame, _, claim = self.commands[number]
+            later = [self.commands[other][2] for other in numbers[position + 1:]]
+            if claim < len(self.block.claims) and claim not in later and self.block.claims[claim]["forced"]:
+                forced[number] = frame
+        return forced
+
     def check_settled(self, end):
         _, eq = self.outcome.eq[-1]
         late = [entry for entry in eq if entry[0] >= end]
@@ -754,6 +780,15 @@
         return early
 
     def compare(self, early, late):
+        forced = [early.forced_commands(), late.forced_commands()]
+        for number in sorted(set(forced[0]) | set(forced[1])):
+            for run, frames in zip((early, late), forced):
+                if frames.get(number, 1) % BOUND_FRAMES == 0:
+                    raise SystemExit(f"{self.name}: record command {number} is accepted in the frame before timebase "
+                                     f"{frames[number]} and claims its ONU at its bound edge, which is then open")
+                if number not in run.commands or run.commands[number][1] != early.commands.get(number, (0, None))[1]:
+                    raise SystemExit(f"{self.name}: record command {number} claims its ONU at its bound edge, which "
+                                     f"differs between the two ends of the register timing")
         for name in ("eq", "reports", "records"):
             if getattr(early.outcome, name) != getattr(late.outcome, name):
                 detail = ""
@@ -1252,6 +1287,14 @@
     """Minimum guard between two bursts of one channel, a third grant queued behind, and a
     takeover into a busy tracking stage."""
     case = Case("dr1_guard")
+    expect = dr1_guard_traffic(case)
+    outcome = case.generate().outcome
+    expect(outcome)
+    return case, outcome
+
+
+def dr1_guard_traffic(case, quiet_frames=0):
+    """The traffic of dr1_guard in segment 0, optionally followed by quiet frames; returns its check."""
     generator = numpy.random.default_rng(505)
     initialise_records(case, 0, (30, 31, 32, 40, 41), generator)
     start = traffic_start(case)
@@ -1270,7 +1313,7 @@
     no_guard = (start + 40, 100)
     missed = (no_guard[0] + 100, 60)
     short_guard = (other_second[0] + 70 + 16, 60)
-    signal = Signal(data_frames(*third), seed=6)
+    signal = Signal(data_frames(*third) + quiet_frames, seed=6)
     lines = [(5, 30, first), (10, 40, other_first), (4, 32, no_guard), (5, 31, second), (10, 41, other_second),
              (4, 30, missed), (5, 32, third), (10, 30, short_guard)]
     for index, (channel, onu, (burst_start, burst_length)) in enumerate(lines):
@@ -1282,13 +1325,14 @@
     case.read(0, (0, 4 * (start + 40)), ADDR_QUEUE)
     case.read(0, (0, 4 * (second[0] - 20)), ADDR_QUEUE)
     case.final_records = [30, 31, 32, 40, 41]
-    outcome = case.generate().outcome
-    expect_status(case, outcome, 0, 5, [DETECTED] * 3)
-    expect_status(case, outcome, 0, 10, [DETECTED] * 3)
-    expect_status(case, outcome, 0, 4, [DETECTED, MISSED], [no_guard[0] + DETECTION_FRAMES, missed[0]])
-    if any(entry[6] == 30 and entry[4] == 4 for _, eq in outcome.eq for entry in eq):
-        raise SystemExit(f"{case.name}: the missed burst has outputs")
-    return case, outcome
+
+    def expect(outcome):
+        expect_status(case, outcome, 0, 5, [DETECTED] * 3)
+        expect_status(case, outcome, 0, 10, [DETECTED] * 3)
+        expect_status(case, outcome, 0, 4, [DETECTED, MISSED], [no_guard[0] + DETECTION_FRAMES, missed[0]])
+        if any(entry[6] == 30 and entry[4] == 4 for _, eq in outcome.eq for entry in eq):
+            raise SystemExit(f"{case.name}: the missed burst has outputs")
+    return expect
 
 
 def dr3_shared_onu():
@@ -2179,6 +2223,380 @@
     return case, outcome
 
 
+# Claim bound: a record command held by a chain of bursts of its ONU, each
+# detected before the release of the one before, claims the ONU at its bound
+# edge B = 4 M + 4, where the timebase steps to the mark frame M. A round is
+# placed by its mark alone. Its command enters between COMMAND_LEAD and
+# COMMAND_LEAD - 16 frames before M, so that at both ends of the register
+# timing the bound edge is M's, and the bursts put one record event of the ONU
+# on B or next to it.
+CLAIM_ROUND_FRAMES = 512
+CLAIM_COMMAND_LEAD = 200
+CLAIM_DATA_LEAD = 320
+CLAIM_STATUS_LEAD = 24
+CLAIM_CHAIN_GAP = 30
+CLAIM_CHAIN_LENGTH = 60
+CLAIM_FOLLOW_LENGTH = 20
+CLAIM_ONUS = (50, 51, 52, 53)
+CLAIM_IDLE_ONU = 54
+CLAIM_AMPLITUDE = 0.7
+
+# Gaps of the burst P that follows the holder H: P detected 25 - k edges
+# before H's release; P's deadline 56 + k edges after it; P stale by the gap
+# table, its deadline 8 - k edges before H's release; and Q after P.
+CLAIM_DETECTION_GAP = 40
+CLAIM_DEADLINE_GAP = 30
+CLAIM_STALE_GAP = 14
+CLAIM_FOLLOW_GAP = 35
+
+# A command is issued at most 32 cycles after the later of its claim and the
+# last write-back of a holder, which comes 1 to 4 cycles after the release
+# when nothing competes. No deadline of the ONU that the command decides may
+# fall in that window, from the claim's own edge on, or this margin after it.
+CLAIM_ISSUE_EDGES = 36
+CLAIM_ISSUE_MARGIN = 24
+
+# Rounds of segment 0 and, after rst_n, of segment 1: (kind, edge offset from
+# B, command, holder channel, P channel, Q channel, chain channel)
+#   detection: P detected at B + d, H holding the record through B
+#   deadline: P's deadline at B + d; for d < 0 H has released and P is decided
+#       fresh without the claim, and Q follows P; for d >= 0 H still holds, P
+#       is stale and Q is detected before B
+#   release: H's release at B + d, the only edges of the form 4 L + 337 next
+#       to B; its write-back comes 1 to 4 cycles later, on B or next to it
+#       for d = -3; with P after it, or with the ONU idle after H
+#   reset: rst_n while the command waits
+CLAIM_ROUNDS = (
+    ("detection", -1, "read", 5, 11, None, 9),
+    ("detection", 0, "write", 2, 12, None, 6),
+    ("detection", 1, "read", 14, 1, None, 10),
+    ("deadline", -1, "read", 8, 6, 13, 3),
+    ("deadline", 0, "write", 4, 15, 10, 0),
+    ("deadline", 1, "read", 3, 8, 14, 11),
+    ("release", -7, "read", 10, 5, None, 1),
+    ("release", -3, "read", 0, 7, None, 13),
+    ("release", -3, "write", 15, 2, None, 4),
+    ("release", 1, "read", 6, 12, None, 9),
+    ("release", 1, "read", 13, None, None, 2),
+    ("release", -3, "read", 7, None, None, 11),
+    ("reset", None, "write", 9, None, None, 3),
+)
+CLAIM_AFTER_RESET = (
+    ("detection", 0, "read", 1, 4, None, 14),
+    ("release", -3, "write", 11, 6, None, 0),
+)
+
+# rst_n of the reset round, in frames before its mark, and the read of an idle
+# ONU after it, once the dropped command's record has been read
+CLAIM_RESET_LEAD = 64
+CLAIM_IDLE_FRAME = 250
+
+# input frames after the last mark, for the last poll and REC_DATA reads
+CLAIM_TAIL_FRAMES = 200
+
+# frames from a burst's first sample to its takeover and report
+CLAIM_TAKEOVER_FRAMES = 78
+
+# Quiet input after the dr1_guard traffic, so that its last outputs leave and
+# its write-backs land before the resets. Sign-off takes twelve runs at most,
+# so the claim rounds share a run with it.
+CLAIM_QUIET_FRAMES = 100
+
+
+def claim_edge_start(edge, position, offset):
+    """Start S of a grant on a slot of position k whose record event at 4 S + k + offset is edge.
+
+    The block sees the burst's first sample SYMBOL_FRAMES after the grant's start,
+    so the offsets of the deadline and release events include them."""
+    start, rest = divmod(edge - position - offset, 4)
+    if rest:
+        raise SystemExit(f"no burst on position {position} has its event at edge {edge}")
+    return start
+
+
+def claim_round(kind, offset, holder, follower, last, chain, mark, command_frame):
+    """Bursts of one round as (role, channel, start, length), in start order."""
+    bound = 4 * mark + 4
+    detection_offset = 4 * DETECTION_FRAMES + RECORD_DETECTION_EDGE
+    if kind == "detection":
+        p_start = claim_edge_start(bound + offset, follower % 4, detection_offset)
+        bursts = [("H", holder, p_start - CLAIM_DETECTION_GAP - CLAIM_CHAIN_LENGTH + 1, CLAIM_CHAIN_LENGTH),
+                  ("P", follower, p_start, CLAIM_FOLLOW_LENGTH)]
+    elif kind == "deadline":
+        p_start = claim_edge_start(bound + offset, follower % 4, 4 * SYMBOL_FRAMES + RECORD_DEADLINE_EDGE)
+        gap = CLAIM_STALE_GAP if offset >= 0 else CLAIM_DEADLINE_GAP
+        bursts = [("H", holder, p_start - gap - CLAIM_CHAIN_LENGTH + 1, CLAIM_CHAIN_LENGTH),
+                  ("P", follower, p_start, CLAIM_FOLLOW_LENGTH)]
+
+        # With H holding at B, Q is detected 10 edges before B, after P, so that it is
+        # pending at H's release. Otherwise Q follows P as the chain does.
+        if offset >= 0:
+            q_start = claim_edge_start(bound - 10, last % 4, detection_offset)
+        else:
+            q_start = p_start + CLAIM_FOLLOW_LENGTH - 1 + CLAIM_FOLLOW_GAP
+        bursts.append(("Q", last, q_start, CLAIM_FOLLOW_LENGTH))
+    elif kind == "release":
+        h_last = claim_edge_start(bound + offset, 0, 4 * SYMBOL_FRAMES + RECORD_RELEASE_EDGE)
+        bursts = [("H", holder, h_last - CLAIM_CHAIN_LENGTH + 1, CLAIM_CHAIN_LENGTH)]
+        if follower is not None:
+            bursts.append(("P", follower, h_last + CLAIM_DETECTION_GAP, CLAIM_FOLLOW_LENGTH))
+    else:
+        # H is tracked through the reset
+        bursts = [("H", holder, mark - CLAIM_RESET_LEAD - CLAIM_CHAIN_LENGTH // 2, CLAIM_CHAIN_LENGTH)]
+
+    # chain before H on two channels, its first burst detected before the command enters
+    while 4 * (bursts[0][2] + DETECTION_FRAMES) + 3 + RECORD_DETECTION_EDGE > 4 * (command_frame - 8):
+        channel = (chain, holder)[sum(1 for burst in bursts if burst[0] == "C") % 2]
+        last_sample = bursts[0][2] - CLAIM_CHAIN_GAP
+        bursts.insert(0, ("C", channel, last_sample - CLAIM_CHAIN_LENGTH + 1, CLAIM_CHAIN_LENGTH))
+    return bursts
+
+
+def claim_plan(segment, rounds, first_mark, first_onu, generator):
+    """Rounds of one segment, each with its mark, command frame and bursts."""
+    plan = []
+    for number, (kind, offset, command, holder, follower, last, chain) in enumerate(rounds):
+        mark = first_mark + number * CLAIM_ROUND_FRAMES
+        command_frame = mark - CLAIM_COMMAND_LEAD
+        onu = CLAIM_ONUS[(first_onu + number) % len(CLAIM_ONUS)]
+        entry = {"segment": segment, "kind": kind, "offset": offset, "command": command, "onu": onu, "mark": mark,
+                 "command_frame": command_frame,
+                 "bursts": claim_round(kind, offset, holder, follower, last, chain, mark, command_frame)}
+        if command == "write":
+            entry["value"] = record_value(generator, timing=int(generator.integers(0, 1 << 32)))
+        plan.append(entry)
+    return plan
+
+
+def claim_signal(case, segment, plan, frames, seed, generator):
+    """Input of one segment, with its grants one a frame, 150 frames ahead."""
+    bursts = sorted((start, channel, entry["onu"], length) for entry in plan
+                    for _, channel, start, length in entry["bursts"])
+    signal = Signal(frames, seed=seed)
+    grant_frame = 0
+    for start, channel, onu, length in bursts:
+        grant_frame = max(grant_frame + 1, start - 150)
+        if grant_frame > start - GRANT_LEAD:
+            raise SystemExit(f"{case.name}: no grant frame left for the burst at {start}")
+        offset = float(generator.uniform(-0.002, 0.002))
+        signal.burst(channel, onu, start, length, amplitude=CLAIM_AMPLITUDE, offset=offset)
+        case.grant(segment, 4 * grant_frame, channel, onu, start, length)
+    return signal
+
+
+def claim_check_plan(case, plan):
+    """Preambles of adjacent channels apart, and the guard on every channel."""
+    bursts = [burst for entry in plan for burst in entry["bursts"]]
+    for index, (_, channel, start, length) in enumerate(bursts):
+        for _, other_channel, other_start, other_length in bursts[index + 1:]:
+            if (channel - other_channel) % 16 in (1, 15) and abs(start - other_start) < SWEEP_PREAMBLE_CLEARANCE:
+                raise SystemExit(f"{case.name}: preambles on channels {channel} and {other_channel} at frames "
+                                 f"{start} and {other_start}")
+            if channel != other_channel:
+                continue
+            earlier, later = sorted(((start, length), (other_start, other_length)))
+            if later[0] - (earlier[0] + earlier[1] - 1) < SWEEP_GUARD:
+                raise SystemExit(f"{case.name}: bursts on channel {channel} at frames {earlier[0]} and {later[0]} "
+                                 f"break the guard")
+
+
+def claim_commands(case, segment, plan):
+    """Each round's command, a REC_STATUS read while it waits, its poll and the REC_DATA words."""
+    for entry in plan:
+        onu = entry["onu"]
+        mark = entry["mark"]
+        if entry["command"] == "write":
+            for index in range(4):
+                case.write(segment, (segment, 4 * (mark - CLAIM_DATA_LEAD)), ADDR_REC_DATA0 + index,
+                           (entry["value"] >> (32 * index)) & 0xFFFFFFFF)
+        when = 4 * entry["command_frame"]
+        case.fence(segment, when)
+        case.write(segment, (segment, when), ADDR_REC_CMD, (0x100 if entry["command"] == "write" else 0) | onu)
+        if entry["kind"] == "reset":
+            entry["busy"] = case.read(segment, (segment, 4 * (mark - CLAIM_RESET_LEAD - 30)), ADDR_REC_STATUS)
+            continue
+        entry["busy"] = case.read(segment, (segment, 4 * (mark - CLAIM_STATUS_LEAD)), ADDR_REC_STATUS)
+        case.poll(segment, (segment, 4 * (mark - CLAIM_STATUS_LEAD)), ADDR_REC_STATUS,
+                  (onu << 8) | 0x2 | (0x4 if entry["command"] == "write" else 0), 0xFF07)
+        if entry["command"] == "read":
+            entry["words"] = [case.read(segment, (segment, 4 * (mark - CLAIM_STATUS_LEAD)), ADDR_REC_DATA0 + index)
+                              for index in range(4)]
+
+
+def claim_bound(case, segment):
+    """Record commands held by chains of bursts of their ONU, each claiming the ONU at its
+    bound edge on or next to a detection, a deadline, a release or a write-back of the ONU,
+    a command dropped by rst_n while it waits, and commands on idle ONUs, in this segment and
+    the next; returns the check of the timeline."""
+    generator = numpy.random.default_rng(2222)
+    initialise_records(case, segment, CLAIM_ONUS + (CLAIM_IDLE_ONU,), generator, compact=True)
+
+    # a read of an idle ONU, done when REC_STATUS is read 60 frames later
+    ready = frames_of(case.host_estimate(segment))
+    case.fence(segment, 4 * ready)
+    case.write(segment, (segment, 4 * ready), ADDR_REC_CMD, CLAIM_IDLE_ONU)
+    idle_status = [case.read(segment, (segment, 4 * (ready + 60)), ADDR_REC_STATUS)]
+
+    # the first segment, cut by rst_n in its last round
+    first_mark = -(-(ready + 120 + CLAIM_COMMAND_LEAD + 2 * (CLAIM_CHAIN_LENGTH + CLAIM_CHAIN_GAP)) // BOUND_FRAMES) \
+        * BOUND_FRAMES
+    plan = claim_plan(segment, CLAIM_ROUNDS, first_mark, 0, generator)
+    reset_round = plan[-1]
+    reset_frame = reset_round["mark"] - CLAIM_RESET_LEAD
+    claim_check_plan(case, plan)
+    signal = claim_signal(case, segment, plan, reset_frame + 8, 22, generator)
+    claim_commands(case, segment, plan)
+    case.segment(signal.render()[:4 * reset_frame])
+    case.reset(segment, 4 * reset_frame, "clk")
+
+    # After the reset REC_STATUS reads 0, the dropped write has left the record as it
+    # was, and a read of an idle ONU completes at once.
+    second = segment + 1
+    after = [case.read(second, (second, 0), ADDR_REC_STATUS)]
+    dropped = case.record_check(second, (second, 0), reset_round["onu"])
+    case.fence(second, 4 * CLAIM_IDLE_FRAME)
+    case.write(second, (second, 4 * CLAIM_IDLE_FRAME), ADDR_REC_CMD, CLAIM_IDLE_ONU)
+    idle_status.append(case.read(second, (second, 4 * (CLAIM_IDLE_FRAME + 60)), ADDR_REC_STATUS))
+
+    # the second segment, with the timebase counted again from the reset
+    ready = CLAIM_IDLE_FRAME + 60 + 120
+    second_mark = -(-(ready + CLAIM_COMMAND_LEAD + 2 * (CLAIM_CHAIN_LENGTH + CLAIM_CHAIN_GAP)) // BOUND_FRAMES) \
+        * BOUND_FRAMES
+    later = claim_plan(second, CLAIM_AFTER_RESET, second_mark, 1, generator)
+    claim_check_plan(case, later)
+    signal = claim_signal(case, second, later, later[-1]["mark"] + CLAIM_TAIL_FRAMES, 23, generator)
+    claim_commands(case, second, later)
+    case.segment(signal.render())
+    case.final_records += list(CLAIM_ONUS) + [CLAIM_IDLE_ONU]
+    return lambda timeline: claim_expect(case, timeline, plan + later, idle_status, after, dropped)
+
+
+def dr1_claim_bound():
+    """The dr1_guard traffic, then both resets and the claim_bound traffic."""
+    case = Case("dr1_claim_bound")
+    guard_expect = dr1_guard_traffic(case, quiet_frames=CLAIM_QUIET_FRAMES)
+    case.reset(0, len(case.segments[0].cycles), "both")
+    claim_expect_timeline = claim_bound(case, 1)
+    timeline = case.generate()
+    guard_expect(timeline.outcome)
+    claim_expect_timeline(timeline)
+    return case, timeline.outcome
+
+
+def claim_expect(case, timeline, plan, idle_status, after, dropped):
+    """Statuses, claim edges, the state each read returns, where the bursts after a command
+    start, REC_STATUS while a command waits and after rst_n, and the issue window."""
+    outcome = timeline.outcome
+    reads = outcome.reads
+    index = case.operations.index
+
+    # every burst detected in its frame, P stale where H holds at its deadline
+    expected = {}
+    for entry in plan:
+        for role, channel, start, _ in entry["bursts"]:
+            status = STALE if entry["kind"] == "deadline" and entry["offset"] >= 0 and role == "P" else DETECTED
+            if entry["kind"] == "reset" and start + SYMBOL_FRAMES + CLAIM_TAKEOVER_FRAMES >= entry["mark"] - CLAIM_RESET_LEAD:
+                continue
+            expected.setdefault((entry["segment"], channel), []).append((start, status))
+    found = {}
+    for (segment, channel), bursts in sorted(expected.items()):
+        bursts.sort()
+        reports = expect_status(case, outcome, segment, channel, [status for _, status in bursts],
+                                [start + DETECTION_FRAMES for start, _ in bursts])
+        for (start, _), report in zip(bursts, reports):
+            found[(segment, channel, start)] = report
+    started = {}
+    epochs = [epoch["started"] for epoch in timeline.block.epochs] + [timeline.block.started]
+    for segment, bursts in enumerate(epochs):
+        for burst in bursts:
+            started[(segment, burst.channel, burst.start_word)] = burst
+
+    def burst_of(entry, role):
+        for burst_role, channel, start, length in entry["bursts"]:
+            if burst_role == role:
+                return channel, start, length
+        return None
+
+    def state(entry, role):
+        channel, start, _ = burst_of(entry, role)
+        burst = started[(entry["segment"], channel, start)]
+        phase, freq, gain = burst.frozen
+        return pack_record(freq, phase, gain, found[(entry["segment"], channel, start)].frame)
+
+    claims = [claim for claim in timeline.block.claims]
+    for entry in plan:
+        onu = entry["onu"]
+        bound = 4 * entry["mark"] + 4
+        name = f"{case.name}: the {entry['command']} of ONU {onu} ({entry['kind']} {entry['offset']})"
+        command = entry["command_frame"] * 4 + INPUT_FIRST_EDGE
+        claim = [item for item in claims if item["epoch"] == entry["segment"] and item["onu"] == onu
+                 and command < item["edge"] <= bound]
+        write = entry["command"] == "write"
+
+        # REC_STATUS busy while the command waits
+        status = reads.get(index(entry["busy"]))
+        if status != 1 | (int(write) << 2) | (onu << 8):
+            raise SystemExit(f"{name} reads REC_STATUS {status} while it waits")
+        if entry["kind"] == "reset":
+            if claim:
+                raise SystemExit(f"{name} claims its ONU before the reset")
+            continue
+
+        # the claim, forced at B but where the ONU falls idle three edges before it
+        natural = entry["kind"] == "release" and entry["offset"] < 0 and burst_of(entry, "P") is None
+        edge = bound + entry["offset"] if natural else bound
+        if len(claim) != 1 or claim[0]["edge"] != edge or claim[0]["forced"] == natural:
+            raise SystemExit(f"{name} claims at {claim}, intended edge {edge}")
+        issued = claim[0]["issued"]
+
+        # No deadline of the ONU that the command decides may lie near its issue. A deadline
+        # on the claim's edge counts, but one before H's release is stale whatever the command does.
+        _, holder_start, holder_length = burst_of(entry, "H")
+        release = 4 * (holder_start + holder_length - 1 + SYMBOL_FRAMES) + RECORD_RELEASE_EDGE
+        for role, channel, start, _ in entry["bursts"]:
+            deadline = 4 * (start + SYMBOL_FRAMES) + channel % 4 + RECORD_DEADLINE_EDGE
+            held = role == "P" and deadline < release
+            if edge <= deadline <= issued + CLAIM_ISSUE_EDGES + CLAIM_ISSUE_MARGIN and not held:
+                raise SystemExit(f"{name}: the deadline of channel {channel} at edge {deadline} lies in the issue "
+                                 f"window up to {issued} + {CLAIM_ISSUE_EDGES + CLAIM_ISSUE_MARGIN}")
+
+        # the state that a read returns, and where the burst after the command starts
+        source = "P" if entry["kind"] == "deadline" and entry["offset"] < 0 else "H"
+        after_command = {"detection": "P", "deadline": "Q", "release": "P"}[entry["kind"]]
+        if write:
+            left = entry["value"]
+            if loaded_state(left) == loaded_state(state(entry, source)):
+                raise SystemExit(f"{name} writes the state it replaces")
+        else:
+            left = sum(reads.get(index(word)) << (32 * number) for number, word in enumerate(entry["words"]))
+            if left != state(entry, source):
+                raise SystemExit(f"{name} returns {left:#x}, intended the state of {source}, "
+                                 f"{state(entry, source):#x}")
+        follower = burst_of(entry, after_command)
+        if follower is not None:
+            follower = started[(entry["segment"],) + follower[:2]]
+            if loaded_state(follower.record) != loaded_state(left):
+                raise SystemExit(f"{name}: {after_command} starts from {follower.record:#x}, "
+                                 f"not from the record as the command left it")
+        if entry["kind"] == "deadline" and entry["offset"] >= 0:
+            before = [burst for burst in entry["bursts"] if burst[0] == "C"][-1]
+            phase, freq, gain = started[(entry["segment"],) + before[1:3]].frozen
+            stale = started[(entry["segment"],) + burst_of(entry, "P")[:2]]
+            if loaded_state(stale.record) != loaded_state(pack_record(freq, phase, gain, 0)):
+                raise SystemExit(f"{name}: the stale P does not start from the record before H")
+
+    # REC_STATUS after rst_n, the dropped write, and the commands on an idle ONU
+    if reads.get(index(after[0])) != 0:
+        raise SystemExit(f"{case.name}: REC_STATUS reads {reads.get(index(after[0]))} after rst_n")
+    reset_round = [entry for entry in plan if entry["kind"] == "reset"][0]
+    value = reads.get(index(dropped))
+    if value is None or loaded_state(value) == loaded_state(reset_round["value"]):
+        raise SystemExit(f"{case.name}: the write dropped by rst_n reaches the record")
+    for operation in idle_status:
+        if reads.get(index(operation)) != (CLAIM_IDLE_ONU << 8) | 0x2:
+            raise SystemExit(f"{case.name}: the read of idle ONU {CLAIM_IDLE_ONU} is not done when REC_STATUS is read")
+
+
 SCENARIOS = {
     "workload": workload,
     "reset_clk": reset_clk,
@@ -2192,6 +2610,7 @@
     "dr7_dr8": dr7_dr8,
     "silent_near_far": silent_near_far,
     "handover_sweep": handover_sweep,
+    "dr1_claim_bound": dr1_claim_bound,
 }
 
 
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -3,11 +3,10 @@
 
 Each folder here holds one run of the top-level testbench (``tb/limpkin_tb.sv``), which
 selects it with ``+test=NAME``. Every file in the folders is generated by
-``tests/gen_cases.py`` from the reference model with the release 1.1 record rules. The
-folders are not committed: ``make -f Makefile -f eco/eco1/source.mk eco1-cases`` writes
-them into ``build/eco1/src/tests/cases``, where the testbench reads them when it runs from
-the project root. You can also run ``python3 build/eco1/src/tests/gen_cases.py`` (all runs) or
-add a run's name.
+``tests/gen_cases.py`` from the reference model with the release 2.2 record rules. The
+folders are not committed: ``make eco2-cases`` writes them into ``build/eco2/src/tests/cases``,
+where the testbench reads them when it runs from the project root. You can also run
+``python3 build/eco2/src/tests/gen_cases.py`` (all runs) or add a run's name.
 
 Runs
 ----
@@ -54,11 +53,18 @@
        at the end. After the reset two cycles before the release, ONUs 13 and 14 (lane 3) must
        read back their records from before the swap, because their released states are lost.
      - 11,513
-   * - ``dr1_guard``
-     - Three bursts on channel 5 at the minimum guard, the third grant queued behind the second;
-       three bursts on channel 10, the last after a guard of 16 frames; a burst on channel 4 that
-       starts right after the previous one and is missed. ``QUEUE`` is read while grants wait.
-     - 3,896
+   * - ``dr1_claim_bound``
+     - Two cases in one run, separated by both resets, because sign-off takes twelve runs at
+       most. First the traffic of ``dr1_guard``: three bursts on channel 5 at the minimum guard,
+       the third grant queued behind the second; three bursts on channel 10, the last after a
+       guard of 16 frames; a burst on channel 4 that starts right after the previous one and is
+       missed. ``QUEUE`` is read while grants wait. 100 quiet frames follow, so that every
+       output leaves and every write-back lands before the resets. Then fifteen record
+       commands, each held by a chain of bursts of its ONU that lasts past the command's bound
+       edge, as the next section describes, a write dropped by ``rst_n`` while it waits, and
+       two reads of an idle ONU. The ``dr1_guard`` rows of the first segment are those of
+       release 1.1.
+     - 39,144
    * - ``dr3_shared_onu``
      - ONU 7 on channel 3 and then channel 9 after the minimum guard, a record write to it while
        it is live on channel 3, which lands after channel 9's release, and a record read behind
@@ -118,6 +124,90 @@
 In most runs the grants are queued while the records are still being written, and the first
 burst starts so that the register writes are done four frames before its detection.
 
+Claim bound
+-----------
+
+A record command claims its ONU at its bound edge at the latest. The bound edge is the first
+edge more than 512 cycles after the command's acceptance at which TIMEBASE steps to a
+multiple of 128, so it is an edge 4M + 4 for a mark frame M that is a multiple of 128. The
+acceptance is the clk edge after the one from which REC_STATUS first reads the command busy. Every
+round of ``dr1_claim_bound`` is placed by its mark. Its command is written 200 frames
+before the mark. The register host's timing bounds move its acceptance by 16 frames at most,
+which keeps it between the two marks before M, so the bound edge is M's at both ends. The ONU is
+busy from before the acceptance through the bound edge: a chain of bursts of 60 frames on two
+channels, 30 frames apart, each detected before the release of the one before. The last
+burst of the chain is H, which holds the record, and the bursts after it are P and Q. Their
+grant starts are chosen so that one record event of the ONU falls on the bound edge B or next
+to it, whatever the register timing.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 24 14 62
+
+   * - Round
+     - Command
+     - Expectation
+   * - P detected at B - 1, B and B + 1 (positions 3, 0 and 1)
+     - read, write, read
+     - H holds the record through B and releases 25 edges later, P is detected 40 frames after
+       H's last sample. H goes first and P after the command: a read returns H's state, and P
+       reports 0 and starts from H's state, or from the written data.
+   * - P's deadline at B - 1 (position 2)
+     - read
+     - H released 59 edges before B, so P is decided fresh without the claim and holds the
+       record. The read returns P's state, and Q, detected after the claim, starts from it.
+   * - P's deadline at B and B + 1 (positions 3 and 0)
+     - write, read
+     - P follows H at a gap of 14 frames, so H still holds the record at P's deadline, 5 or 8
+       edges before H's release: P reports 1 and starts from the record as it was before H.
+       The command is issued after H's write-back. Q is detected 10 edges before B, goes after
+       the command and starts from the written data, or from H's state, which the read
+       returns.
+   * - H's release at B - 7, B - 3 (twice) and B + 1
+     - read, read, write, read
+     - Release edges are 4L + 337, so none falls on B itself. H's write-back comes 1 to 4
+       cycles after its release, so at B - 3 it falls from B - 2 to B + 1, depending on the
+       slot, on lanes 0 and 3. P is detected 25 - k edges before the release. A read returns
+       H's state, and P starts from H's state or from the written data.
+   * - H's release at B + 1 and B - 3, with no burst after it
+     - read, read
+     - The ONU falls idle one edge after the bound edge, or three edges before it, where the
+       command claims it without the bound as in release 1.1. The read returns H's state.
+   * - ``rst_n`` 64 frames before the mark, during H
+     - write
+     - REC_STATUS reads busy 30 frames before the reset and 0 after it. The record read after
+       the reset holds the chain's last write-back, not the written data.
+   * - After the reset: P detected at B, and H's release at B - 3
+     - read, write
+     - As above, with the timebase counted from the reset.
+
+A read of an idle ONU is written before the first round and again after the reset, and
+REC_STATUS reads it done 60 frames later. Every other round reads REC_STATUS 24 frames
+before its mark and finds the command busy. Where the release at B - 3 leaves nothing
+pending, the command claims the ONU at the release; every other command claims its ONU at
+B, and the generator checks each claim edge in the model.
+
+A command is issued at most 32 cycles after the later of its claim and the last write-back
+of a holder, and the specification leaves open in which cycle. The outcome of a burst whose
+deadline falls in that window while the command waits depends on it, so the generator stops
+if the deadline of any burst of the ONU that the command decides falls between the claim's
+own edge and 60 edges after the model issues it. A deadline before the holder's release is
+exempt, because the holder makes the burst stale whatever the command does. The model issues
+a command in the frame of its claim or of the holder's write-back. For the same reason no
+round has P's deadline at B or B + 1 with H already released and written back. The claim at
+B would make P report 1, but a write issued one to three edges after P's deadline still
+reaches P's read, and P would then start from the written data instead of the record as it
+stood at its deadline edge. The model cannot place the issue edge, so that rule is not
+driven by any run.
+
+The model counts the acceptance in the frame in which the host's transfer acts, so it cannot
+tell an acceptance on the last edge of a frame before a mark from one just before it. The
+generator stops if a command whose claim is forced was accepted in such a frame at either
+end of the timing bounds, or if the two ends give different bound edges.
+
+On releases 1.1 to 2.1 a command waits until the chain has ended, so every read in the rounds
+with P or Q returns a later burst's state, and each write lands after P or Q.
+
 Cases from the record protocol models
 -------------------------------------
 
@@ -144,7 +234,7 @@
      - ONU 9 on channels 1 and 6, overlapping: channel 6 reports status 1, and the record at
        the end is channel 1's write-back although channel 6 ends later.
    * - Busy tracking stage
-     - ``dr1_guard``
+     - ``dr1_claim_bound``
      - Channel 4: ONU 30 starts in the frame after ONU 32's last sample and is reported missed
        with its start frame, with no output. ONU 30 then follows on channel 10 after a guard of
        16 frames and is tracked from the record that channel 5 wrote back.
