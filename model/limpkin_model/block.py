# Block model

from collections import deque

from .acquisition import Acquisition
from .arithmetic import signed_difference, to_signed
from .constants import (
    ACQ_FRAME_OFFSET, ADDR_DROPPED, ADDR_ID, ADDR_LOOP, ADDR_PERM_APPLY, ADDR_PERM_HI, ADDR_PERM_LO,
    ADDR_PERM_STATUS, ADDR_QUEUE, ADDR_REC_CMD, ADDR_REC_DATA0, ADDR_REC_STATUS, ADDR_THRESHOLD,
    ADDR_TIMEBASE, CHANNELS, CONFIRM_FRAMES, CYCLES_PER_FRAME, EVENT_FRAME_OFFSET, GRANT_DEPTH, GRANT_LEAD,
    ID_VALUE, KI_RESET, KP_RESET, NOT_DETECTED_FRAME, PERM_FRAME_OFFSET, POPS_PER_FRAME, PREAMBLE_DIFFS,
    REPORT_DEPTH, REPORTS_PER_FRAME, SLOTS, STATUS_DETECTED, STATUS_MISSED,
    STATUS_NOT_DETECTED, STATUS_STALE, THRESHOLD_RESET, TOTAL_LATENCY, TRACK_FRAME_OFFSET, WINDOW_CLOSE,
    WINDOW_OPEN, WRITEBACK_FRAMES,
)
from .fft import fft16
from .filterbank import Filterbank
from .permutation import IDENTITY, inverse, is_one_to_one, lane_position, pack_table, permute, unpack_table
from .tracker import Tracker, frequency_from_estimate
from .words import LATE_BIT, pack_record, pack_report, unpack_grant, unpack_record

WORD_MASK = (1 << 32) - 1

# Record rules: "1.0" as signed off, "1.1" with the hand-over decided by edges
RECORD_RULES = ("1.0", "1.1")

# 1.0: a reload still waiting RELOAD_LEAD cycles before takeover is issued as a
# plain read. That cycle sits in frame first + 67 at the takeover's position
# within the frame, so decide it at the start of that frame, before the frame's
# write-backs land. On one slot a write-back event of that frame falls in the
# deadline cycle itself, and the write-back issues only after it.
RELOAD_LEAD = 44
RELOAD_DEADLINE = TRACK_FRAME_OFFSET - RELOAD_LEAD // CYCLES_PER_FRAME

# 1.1: record events at clk edges, counted so that input cycle t is sampled at
# edge FIRST_EDGE + t and frame m spans edges 4 m + 5 to 4 m + 8. A burst on a
# slot of position k, detected in frame F, with its first sample in frame S and
# its last in frame L, is pending from edge 4 F + k + 88, decided by edge
# 4 S + k + 273, taken over at edge 4 S + k + 314 and released at edge
# 4 L + 337 whatever its slot.
FIRST_EDGE = 5
DETECTION_EDGE = 88
DEADLINE_EDGE = 273
TAKEOVER_EDGE = 314
RELEASE_EDGE = 337

# 1.1: the release edge opens frame L + 83. The write-back issues 1 to 4 cycles
# later, so the model lands it at the end of that frame, after the frame's
# deadline reads, which take the write-back turn in their own cycle.
RELEASE_FRAMES = (RELEASE_EDGE - FIRST_EDGE) // CYCLES_PER_FRAME - TRACK_FRAME_OFFSET


class Burst:
    """A granted burst on its way through the next, acquisition and tracking stages."""

    def __init__(self, grant, start):
        self.channel = grant.channel
        self.onu = grant.onu
        self.start_word = grant.start
        self.start = start
        # lengths below 17 are outside the grant rules; 0 is taken as 1
        self.length = max(grant.length, 1)
        self.armed = False
        self.best = None
        self.freq = 0
        self.peak = 0
        self.first = None
        self.last = None
        self.record = None
        self.reloaded = False
        self.owner = False
        self.stale = False
        self.frozen = None
        self.writeback_frame = None
        self.slot = None

        # 1.1 record events, set at detection
        self.lane = None
        self.detection_edge = None
        self.deadline_edge = None
        self.takeover_edge = None
        self.release_edge = None
        self.released = False
        self.source = None

    def __repr__(self):
        return (f"Burst(channel={self.channel}, onu={self.onu}, start={self.start}, length={self.length}, "
                f"best={self.best}, first={self.first})")

    @property
    def deadline(self):
        return self.first + RELOAD_DEADLINE


class Block:
    """Frame-level, bit-exact model of the whole block.

    Timebase frame m covers input cycles 4m .. 4m+3, sampled at clk edges
    4m + 5 to 4m + 8. Every call of frame() runs one timebase frame: the
    filter takes frame m's eight samples, the permutation data frame m - 11,
    the lanes' acquisition data frame m - 14 and the trackers data frame
    m - 78. Within frame m the steps run in this order:

    1. register writes made before the frame are in force
    2. a requested permutation apply is decided, the new table taking data
       frame m - 11 on
    3. the permutation takes data frame m - 11
    4. record events at each of the frame's four edges in turn, for a burst
       on a slot of position k, detected in frame F, with first sample S
       and last sample L:
       a. bursts whose release edge 4L + 337 has come stop holding their
          ONU, and their frozen state becomes the ONU's state; so do bursts
          whose takeover edge 4S + k + 314 has come and that the takeover
          will report missed
       b. bursts whose deadline edge 4S + k + 273 has come are decided,
          lowest lane first (an order that only overlapping bursts of one
          ONU see, and that the specification leaves open): status 1 if
          another burst of the ONU holds the
          record or a record command has claimed the ONU and not completed,
          starting from the record as it stands, or from the holder's
          frozen state where the holder is on the same channel; status 0
          otherwise, from the ONU's state, and the burst holds the record
          until its release
       c. a waiting record command claims its ONU if no burst of the ONU
          holds the record or is pending (detection edge 4F + k + 88
          reached, not yet decided)
    5. write-backs of frame m land (release frame L + 83); a stale burst
       writes nothing
    6. a claimed record command runs, but while a window of its ONU is
       armed only once the detection events up to its claim have arrived
       (frame F + 20 for detection frame F); the event of a burst that was
       pending at the claim's edge takes the claim back (a detection edge
       of position 0 is the last edge of frame F + 20)
    7. the trackers take data frame m - 78, takeovers first (a burst whose
       channel still holds a burst, or whose write-back lands in frame m or
       later, is reported missed and releases its ONU unwritten)
    8. windows open for acquisition frame n = m - 14 (missed if the
       acquisition stage is busy), then the acquisition units take frame n
    9. detection events of acquisition frame m - 16 arrive, and a window
       with S + 29 = m - 16 ends as not detected
    10. up to four grants pop
    11. grants accepted during frame m join the queue
    12. the MAC takes up to four reports (set_report_drain)

    The block may serve a reload before its deadline where no other burst
    of the ONU is pending or holds the record, no write-back of it is
    outstanding and no command has claimed it. The outcome and the state
    are then those of the deadline, so the model decides every burst there.

    Block(taps, records="1.0") keeps the signed-off rules, with steps 4 to
    6 replaced by these:

    4. a reload whose deadline frame (first + 67) is m and whose ONU is
       still owned, or has a record command waiting, reads the record as
       it stands and marks its burst stale
    5. write-backs due in frame m land (last sample in tracker frame L,
       L + 81); a stale burst writes nothing
    6. a waiting record command runs if its ONU has no owner, then reloads
       run, in channel order, for ONUs with no owner and no record command
       waiting

    There an ONU is owned by a burst from its reload until its write-back
    lands, and a stale burst never owns its ONU.
    """

    def __init__(self, taps=4, records="1.1"):
        if taps not in (3, 4, 5, 6):
            raise ValueError(f"TAPS {taps} outside 3 to 6")
        if records not in RECORD_RULES:
            raise ValueError(f"record rules {records} not one of {', '.join(RECORD_RULES)}")
        self.taps = taps
        self.record_rules = records
        self.records = [0] * 256
        self.epochs = []
        self._clear()

    # state after a clk reset
    def _clear(self):
        self.frame_number = 0
        self.filterbank = Filterbank(self.taps)
        self.fft_frames = {}
        self.lane_frames = {}
        self.acquisition = [Acquisition() for _ in range(SLOTS)]
        self.trackers = [Tracker() for _ in range(SLOTS)]
        self.pending_events = {}

        # registers
        self.threshold = THRESHOLD_RESET
        self.kp = KP_RESET
        self.ki = KI_RESET
        self.shadow_table = IDENTITY
        self.active_table = IDENTITY
        self.perm_request = False
        self.perm_refused = 0
        self.perm_applied = 0
        self.perm_tracker_frame = None
        self.record_data = [0, 0, 0, 0]
        self.record_command = None
        self.record_claimed = False
        self.record_claim_edge = None
        self.record_busy = 0
        self.record_done = 0
        self.record_write = 0
        self.record_onu = 0
        self.dropped = 0

        # controller
        self.queue = deque()
        self.arrivals = []
        self.next_stage = [None] * CHANNELS
        self.acquisition_stage = [None] * CHANNELS
        self.tracking_stage = [None] * CHANNELS
        self.stage_free_from = [0] * CHANNELS
        self.writeback_pending = []
        self.holding = []
        self.report_occupancy = 0
        self.report_drain = REPORTS_PER_FRAME

        # results
        self.eq_outputs = []
        self.reports = []
        self.report_events = []
        self.started = []
        self.refused_grants = []

    # public interface
    def reset(self):
        """clk-domain reset between frames: records kept, all else cleared.

        The lists of this run are kept in epochs. Outputs that the reset cuts
        off (at or after the current input cycle) and reports still queued are
        removed first, because they never leave the block.
        """
        cutoff = self.frame_number * CYCLES_PER_FRAME
        outputs = [entry for entry in self.eq_outputs if entry[0] < cutoff]
        reports = self.reports[:len(self.reports) - self.report_occupancy]
        self.epochs.append({"frames": self.frame_number, "eq_outputs": outputs, "reports": reports,
                            "dropped": self.dropped})
        self._clear()

    def reset_register_port(self):
        """reg_clk-domain reset: clk-side registers and record commands are unaffected."""

    def write_register(self, address, data):
        data &= WORD_MASK
        if address == ADDR_THRESHOLD:
            self.threshold = data & 0x1F
        elif address == ADDR_LOOP:
            self.kp = data & 0xF
            self.ki = (data >> 4) & 0xF
        elif address == ADDR_PERM_LO:
            self.shadow_table = unpack_table(data | (pack_table(self.shadow_table) & (WORD_MASK << 32)))
        elif address == ADDR_PERM_HI:
            self.shadow_table = unpack_table((pack_table(self.shadow_table) & WORD_MASK) | (data << 32))
        elif address == ADDR_PERM_APPLY:
            if data & 1:
                self.perm_request = True
                self.perm_refused = 0
                self.perm_applied = 0
        elif address == ADDR_REC_CMD:
            # ignored while a command is in progress; a write takes its data now
            if not self.record_busy:
                self.record_onu = data & 0xFF
                self.record_write = (data >> 8) & 1
                self.record_busy = 1
                self.record_done = 0
                value = 0
                for index, word in enumerate(self.record_data):
                    value |= word << (32 * index)
                self.record_command = (self.record_onu, self.record_write, value)
                self.record_claimed = False
        elif ADDR_REC_DATA0 <= address < ADDR_REC_DATA0 + 4:
            if not self.record_busy:
                self.record_data[address - ADDR_REC_DATA0] = data

    def read_register(self, address):
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_THRESHOLD:
            return self.threshold
        if address == ADDR_LOOP:
            return self.kp | (self.ki << 4)
        if address == ADDR_PERM_LO:
            return pack_table(self.shadow_table) & WORD_MASK
        if address == ADDR_PERM_HI:
            return pack_table(self.shadow_table) >> 32
        if address == ADDR_PERM_STATUS:
            return self._perm_busy() | (self.perm_refused << 1) | (self.perm_applied << 2)
        if address == ADDR_TIMEBASE:
            # frames completed so far, which is the frame now entering
            return self.frame_number & WORD_MASK
        if address == ADDR_DROPPED:
            return self.dropped
        if address == ADDR_QUEUE:
            return len(self.queue) & 0xFF
        if address == ADDR_REC_STATUS:
            return self.record_busy | (self.record_done << 1) | (self.record_write << 2) | (self.record_onu << 8)
        if ADDR_REC_DATA0 <= address < ADDR_REC_DATA0 + 4:
            return self.record_data[address - ADDR_REC_DATA0]
        return 0

    def grant(self, word, arrival_frame):
        """A grant accepted at the port during timebase frame arrival_frame."""
        if arrival_frame < self.frame_number:
            raise ValueError(f"grant for frame {arrival_frame} after frame {self.frame_number - 1} has run")
        self.arrivals.append((arrival_frame, word & ((1 << 64) - 1)))

    @property
    def complete_before(self):
        """Every eq output with an output cycle below this value is in eq_outputs."""
        return CYCLES_PER_FRAME * (self.frame_number - TRACK_FRAME_OFFSET) + TOTAL_LATENCY

    def record(self, onu):
        return self.records[onu & 0xFF]

    def preload_record(self, onu, value):
        """Set a record directly, for unit tests of the model."""
        self.records[onu & 0xFF] = value & ((1 << 128) - 1)

    def set_report_drain(self, reports_per_frame):
        """Reports the MAC takes per frame (0 holds report_ready low, 4 is always ready)."""
        self.report_drain = reports_per_frame

    def frame(self, samples):
        """Run one timebase frame. samples: 4 tuples (valid, i0, q0, i1, q1), one per input cycle."""
        self._datapath(self.frame_number, samples)
        self._control()

    def frame_bins(self, bins, valid=True):
        """Run one timebase frame with its FFT output given directly (16 (I, Q) bins).

        The filter and FFT are bypassed, for tests of the lanes and the controller.
        """
        self.fft_frames[self.frame_number] = (valid, [(int(i), int(q)) for i, q in bins])
        self._control()

    def _control(self):
        m = self.frame_number
        self._perm_apply(m)
        self._permute(m)
        if self.record_rules == "1.0":
            self._reload_deadlines(m)
            self._land_writebacks(m)
            self._record_command(m)
            self._reloads(m)
        else:
            self._record_edges(m)
            self._land_writebacks(m)
            self._claimed_command()
        self._track(m)
        self._acquire(m)
        self._events(m)
        self._pop(m)
        self._arrive(m)
        self.report_occupancy -= min(self.report_occupancy, self.report_drain)
        self.frame_number += 1

    def run(self, cycles):
        """Run whole frames from a list of per-cycle tuples (valid, i0, q0, i1, q1)."""
        for start in range(0, len(cycles) - CYCLES_PER_FRAME + 1, CYCLES_PER_FRAME):
            self.frame(cycles[start:start + CYCLES_PER_FRAME])

    # datapath
    def _datapath(self, m, samples):
        inputs = []
        for valid, i0, q0, i1, q1 in samples:
            inputs.append((valid, to_signed(i0, 8), to_signed(q0, 8)))
            inputs.append((valid, to_signed(i1, 8), to_signed(q1, 8)))
        valid, u = self.filterbank.step(inputs)
        self.fft_frames[m] = (valid, fft16(u, m & 1))

    def _permute(self, m):
        n = m - PERM_FRAME_OFFSET
        if n < 0:
            return
        valid, bins = self.fft_frames.pop(n)
        self.lane_frames[n] = (valid, permute(bins, self.active_table), self.active_table)

    # permutation apply
    def _perm_busy(self):
        pending = self.perm_tracker_frame is not None and self.frame_number <= self.perm_tracker_frame
        return 1 if (self.perm_request or pending) else 0

    def _channel_idle(self, channel):
        for stage in (self.next_stage, self.acquisition_stage, self.tracking_stage):
            if stage[channel] is not None:
                return False
        return not self._writeback_waiting(channel)

    def _writeback_waiting(self, channel):
        return any(burst.channel == channel for burst in self.writeback_pending)

    def _perm_apply(self, m):
        if not self.perm_request:
            return
        self.perm_request = False
        new = self.shadow_table
        old = self.active_table
        allowed = is_one_to_one(new)
        if self.perm_tracker_frame is not None and m <= self.perm_tracker_frame:
            allowed = False
        for slot in range(SLOTS):
            if new[slot] != old[slot]:
                if not (self._channel_idle(old[slot]) and self._channel_idle(new[slot])):
                    allowed = False
        if allowed:
            # the new table takes the data frame that enters the permutation in this frame
            self.active_table = new
            self.perm_tracker_frame = m - PERM_FRAME_OFFSET + TRACK_FRAME_OFFSET
            self.perm_applied = 1
            self.perm_refused = 0
        else:
            self.perm_applied = 0
            self.perm_refused = 1

    # reports
    def _report(self, m, channel, onu, status, frame, freq=0, peak=0):
        word = pack_report(channel, onu, status, frame, freq, peak)
        if self.report_occupancy >= REPORT_DEPTH:
            self.dropped = min(self.dropped + 1, 0xFFFF)
            self.report_events.append((m, word, True))
            return
        self.report_occupancy += 1
        self.reports.append(word)
        self.report_events.append((m, word, False))

    # records
    def _owned_onus(self):
        onus = set()
        for stage in (self.acquisition_stage, self.tracking_stage):
            for burst in stage:
                if burst is not None and burst.owner:
                    onus.add(burst.onu)
        for burst in self.writeback_pending:
            if burst.owner:
                onus.add(burst.onu)
        return onus

    def _reload_waits(self, onu):
        if onu in self._owned_onus():
            return True
        return self.record_command is not None and self.record_command[0] == onu

    def _reload(self, burst, stale):
        burst.record = self.records[burst.onu]
        burst.reloaded = True
        burst.stale = stale
        burst.owner = not stale

    def _reload_deadlines(self, m):
        for burst in self.acquisition_stage:
            if burst is None or burst.reloaded or m < burst.deadline:
                continue
            if self._reload_waits(burst.onu):
                self._reload(burst, stale=True)

    def _land_writebacks(self, m):
        remaining = []
        for burst in self.writeback_pending:
            if burst.writeback_frame > m:
                remaining.append(burst)
                continue

            # a stale burst frees its stage here but writes nothing
            if not burst.stale:
                phase, freq, gain = burst.frozen
                self.records[burst.onu] = pack_record(freq, phase, gain, burst.best)
        self.writeback_pending = remaining

    def _record_command(self, m):
        if self.record_command is None:
            return
        onu, write, value = self.record_command
        if onu in self._owned_onus():
            return
        if write:
            self.records[onu] = value
        else:
            value = self.records[onu]
            self.record_data = [(value >> (32 * index)) & WORD_MASK for index in range(4)]
        self.record_command = None
        self.record_busy = 0
        self.record_done = 1

    def _reloads(self, m):
        for channel in range(CHANNELS):
            burst = self.acquisition_stage[channel]
            if burst is None or burst.reloaded:
                continue

            # the preload copy waits for the ONU alone, never for the slot
            if not self._reload_waits(burst.onu):
                self._reload(burst, stale=False)
            elif m >= burst.deadline:
                self._reload(burst, stale=True)

    # records, 1.1
    def _record_edges(self, m):
        for edge in range(CYCLES_PER_FRAME * m + FIRST_EDGE, CYCLES_PER_FRAME * (m + 1) + FIRST_EDGE):
            for burst in [burst for burst in self.holding if burst.release_edge <= edge]:
                self.holding.remove(burst)
                burst.released = True

            # a burst that its takeover will report missed holds the record up to that edge
            for burst in [burst for burst in self.holding if burst.takeover_edge <= edge]:
                if self.acquisition_stage[burst.channel] is burst and self._takeover_missed(burst):
                    self.holding.remove(burst)

            due = [burst for burst in self.acquisition_stage
                   if burst is not None and not burst.reloaded and burst.deadline_edge <= edge]
            for burst in sorted(due, key=lambda burst: (burst.deadline_edge, burst.lane)):
                self._decide(burst)
            self._claim(edge)

    def _onu_state(self, onu):
        """The record, or the frozen state of a released burst not yet written back."""
        value = self.records[onu]
        for burst in self.writeback_pending:
            if burst.onu == onu and burst.released and not burst.stale:
                phase, freq, gain = burst.frozen
                value = pack_record(freq, phase, gain, burst.best)
        return value

    def _takeover_missed(self, burst):
        """Whether the takeover of a burst in the acquisition stage will find its channel busy.

        The tracking stage is free from the frame after the write-back of the
        channel's last burst, so this is known from that burst's last sample.
        """
        takeover = burst.first + TRACK_FRAME_OFFSET
        channel = burst.channel
        tracked = self.tracking_stage[channel]
        if tracked is not None and tracked.last + TRACK_FRAME_OFFSET + RELEASE_FRAMES + 1 > takeover:
            return True
        return takeover < self.stage_free_from[channel]

    def _decide(self, burst):
        onu = burst.onu
        holders = [other for other in self.holding if other.onu == onu]
        claimed = self.record_claimed and self.record_command is not None and self.record_command[0] == onu
        if holders or claimed:
            self._reload(burst, stale=True)

            # On one channel the slot writes the holder's state back before its
            # own read, so the burst starts from that state. It is only known
            # at the holder's freeze, and is taken at the first sample.
            for holder in holders:
                if holder.channel == burst.channel:
                    burst.source = holder
            return
        self._reload(burst, stale=False)
        burst.record = self._onu_state(onu)
        self.holding.append(burst)

    def _claim(self, edge):
        if self.record_command is None or self.record_claimed:
            return
        onu = self.record_command[0]
        if any(burst.onu == onu for burst in self.holding):
            return
        for burst in self.acquisition_stage:
            if burst is not None and burst.onu == onu and not burst.reloaded and burst.detection_edge <= edge:
                return
        self.record_claimed = True
        self.record_claim_edge = edge

    def _revoke_claim(self, burst):
        """Take back a claim made before the model saw a burst that was pending at the claim's edge.

        The detection edge of frame F lies in frame F + 17 or F + 18, but the
        event only reaches the model in frame F + 20.
        """
        if (self.record_claimed and self.record_command[0] == burst.onu
                and burst.detection_edge <= self.record_claim_edge):
            self.record_claimed = False
            self.record_claim_edge = None

    def _claimed_command(self):
        if self.record_command is None or not self.record_claimed:
            return

        # wait for the events that could take the claim back, from armed windows of the ONU
        onu, write, value = self.record_command
        detection = (self.record_claim_edge - DETECTION_EDGE) // CYCLES_PER_FRAME
        armed = any(burst is not None and burst.onu == onu and burst.armed for burst in self.next_stage)
        if armed and self.frame_number <= detection + CONFIRM_FRAMES + EVENT_FRAME_OFFSET:
            return
        if any(burst.onu == onu and burst.released and not burst.stale for burst in self.writeback_pending):
            return
        if write:
            self.records[onu] = value
        else:
            value = self.records[onu]
            self.record_data = [(value >> (32 * index)) & WORD_MASK for index in range(4)]
        self.record_command = None
        self.record_claimed = False
        self.record_claim_edge = None
        self.record_busy = 0
        self.record_done = 1

    def _place(self, burst, channel):
        """Slot, lane and record edges of a detected burst, from the table its first sample sees."""
        entry = self.lane_frames.get(burst.first)
        table = entry[2] if entry is not None else self.active_table
        burst.slot = inverse(table)[channel]
        lane, position = lane_position(burst.slot)
        burst.lane = lane
        burst.detection_edge = CYCLES_PER_FRAME * burst.best + position + DETECTION_EDGE
        burst.deadline_edge = CYCLES_PER_FRAME * burst.first + position + DEADLINE_EDGE
        burst.takeover_edge = CYCLES_PER_FRAME * burst.first + position + TAKEOVER_EDGE
        burst.release_edge = CYCLES_PER_FRAME * burst.last + RELEASE_EDGE

    # tracker side
    def _track(self, m):
        k = m - TRACK_FRAME_OFFSET
        if k not in self.lane_frames:
            return
        valid, slots, table = self.lane_frames.pop(k)
        outputs = []
        for slot in range(SLOTS):
            channel = table[slot]

            # takeover
            burst = self.acquisition_stage[channel]
            if burst is not None and burst.first == k:
                self.acquisition_stage[channel] = None
                if self.tracking_stage[channel] is not None or m < self.stage_free_from[channel]:
                    # The stage is free only from the frame after its write-back,
                    # because on one slot the write-back event and a takeover in the
                    # same frame fall in the same cycle. The dropped burst releases
                    # its ONU.
                    self._report(m, channel, burst.onu, STATUS_MISSED, burst.start_word)
                    if burst in self.holding:
                        self.holding.remove(burst)
                else:
                    if not burst.reloaded:
                        self._reload(burst, stale=True)
                    burst.slot = slot
                    self.tracking_stage[channel] = burst
                    status = STATUS_STALE if burst.stale else STATUS_DETECTED
                    self._report(m, channel, burst.onu, status, burst.best, burst.freq, burst.peak)

            burst = self.tracking_stage[channel]
            in_burst = burst is not None and burst.first <= k <= burst.last
            first = in_burst and k == burst.first
            load = None
            if first:
                if burst.source is not None:
                    phase, freq, gain = burst.source.frozen
                    burst.record = pack_record(freq, phase, gain, burst.source.best)
                fields = unpack_record(burst.record)
                load = (fields.phase, frequency_from_estimate(burst.freq), fields.gain)
                self.started.append(burst)
            result = self.trackers[slot].step(slots[slot], in_burst, first, load, self.kp, self.ki)

            if in_burst and valid:
                lane, position = lane_position(slot)
                cycle = CYCLES_PER_FRAME * k + position + TOTAL_LATENCY
                outputs.append((cycle, lane, result.i, result.q, channel, 1 if first else 0, burst.onu))

            # frozen state is complete one frame after the last sample
            if burst is not None and k == burst.last + 1:
                burst.frozen = self.trackers[slot].frozen
                delay = WRITEBACK_FRAMES if self.record_rules == "1.0" else RELEASE_FRAMES
                burst.writeback_frame = burst.last + TRACK_FRAME_OFFSET + delay
                self.writeback_pending.append(burst)
                self.tracking_stage[channel] = None
                self.stage_free_from[channel] = burst.writeback_frame + 1
        outputs.sort()
        self.eq_outputs.extend(outputs)

    # acquisition side
    def _acquire(self, m):
        n = m - ACQ_FRAME_OFFSET
        if n < 0:
            return
        valid, slots, table = self.lane_frames[n]

        # window opening; a takeover earlier in this frame has freed the stage
        for channel in range(CHANNELS):
            burst = self.next_stage[channel]
            if burst is None or burst.armed or n != burst.start + WINDOW_OPEN:
                continue
            if self.acquisition_stage[channel] is not None:
                self.next_stage[channel] = None
                self._report(m, channel, burst.onu, STATUS_MISSED, burst.start_word)
            else:
                burst.armed = True

        for slot in range(SLOTS):
            channel = table[slot]
            burst = self.next_stage[channel]
            armed = (burst is not None and burst.armed
                     and burst.start + WINDOW_OPEN <= n <= burst.start + WINDOW_CLOSE)
            event = self.acquisition[slot].step(n, slots[slot], armed, self.threshold)
            if event is not None:
                arrival = event.frame + EVENT_FRAME_OFFSET
                self.pending_events.setdefault(arrival, []).append((channel, event))

    def _events(self, m):
        for channel, event in self.pending_events.pop(m, []):
            burst = self.next_stage[channel]
            if burst is None or not burst.armed:
                continue
            burst.best = event.best
            burst.freq = event.freq
            burst.peak = event.peak
            burst.first = event.best - PREAMBLE_DIFFS
            burst.last = burst.first + burst.length - 1
            if self.record_rules == "1.1":
                self._place(burst, channel)
                self._revoke_claim(burst)
            self.acquisition_stage[channel] = burst
            self.next_stage[channel] = None

        # no detection, decided once the events up to S + 28 are in
        event_frame = m - EVENT_FRAME_OFFSET
        for channel in range(CHANNELS):
            burst = self.next_stage[channel]
            if burst is not None and burst.armed and event_frame == burst.start + NOT_DETECTED_FRAME:
                self.next_stage[channel] = None
                self._report(m, channel, burst.onu, STATUS_NOT_DETECTED, burst.start_word)

    # grant queue
    def _pop(self, m):
        n = m - ACQ_FRAME_OFFSET
        for _ in range(POPS_PER_FRAME):
            if not self.queue:
                return
            word = self.queue[0]
            grant = unpack_grant(word)

            # a late or expired head still waits for its channel's next stage
            if self.next_stage[grant.channel] is not None:
                return
            self.queue.popleft()
            late = (word >> LATE_BIT) & 1
            offset = signed_difference(grant.start, n)
            if late or offset <= -WINDOW_OPEN:
                self._report(m, grant.channel, grant.onu, STATUS_MISSED, grant.start)
                continue
            self.next_stage[grant.channel] = Burst(grant, n + offset)

    def _arrive(self, m):
        remaining = []
        for arrival, word in self.arrivals:
            if arrival != m:
                remaining.append((arrival, word))
                continue
            if len(self.queue) >= GRANT_DEPTH:
                self.refused_grants.append((m, word))
                continue

            # bits 63:60 are ignored, bit 63 keeps the late flag
            word &= (1 << 60) - 1
            start = (word >> 12) & WORD_MASK
            if signed_difference(start, m) < GRANT_LEAD:
                word |= 1 << LATE_BIT
            self.queue.append(word)
        self.arrivals = remaining
