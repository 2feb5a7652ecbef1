# Block model

from collections import deque

from .acquisition import Acquisition
from .arithmetic import signed_difference, to_signed
from .constants import (
    ACQ_FRAME_OFFSET, ADDR_DROPPED, ADDR_ID, ADDR_LOOP, ADDR_PERM_APPLY, ADDR_PERM_HI, ADDR_PERM_LO,
    ADDR_PERM_STATUS, ADDR_QUEUE, ADDR_REC_CMD, ADDR_REC_DATA0, ADDR_REC_STATUS, ADDR_THRESHOLD,
    ADDR_TIMEBASE, CHANNELS, CYCLES_PER_FRAME, EVENT_FRAME_OFFSET, GRANT_DEPTH, GRANT_LEAD, ID_VALUE,
    KI_RESET, KP_RESET, NOT_DETECTED_FRAME, PERM_FRAME_OFFSET, POPS_PER_FRAME, PREAMBLE_DIFFS,
    REPORT_DEPTH, REPORTS_PER_FRAME, SLOTS, STATUS_DETECTED, STATUS_MISSED,
    STATUS_NOT_DETECTED, STATUS_STALE, THRESHOLD_RESET, TOTAL_LATENCY, TRACK_FRAME_OFFSET, WINDOW_CLOSE,
    WINDOW_OPEN, WRITEBACK_FRAMES,
)
from .fft import fft16
from .filterbank import Filterbank
from .permutation import IDENTITY, is_one_to_one, lane_position, pack_table, permute, unpack_table
from .tracker import Tracker, frequency_from_estimate
from .words import LATE_BIT, pack_record, pack_report, unpack_grant, unpack_record

WORD_MASK = (1 << 32) - 1

# A reload still waiting RELOAD_LEAD cycles before takeover is issued as a
# plain read. That cycle sits in frame first + 67 at the takeover's position
# within the frame, so decide it at the start of that frame, before the frame's
# write-backs land. On one slot a write-back event of that frame falls in the
# deadline cycle itself, and the write-back issues only after it.
RELOAD_LEAD = 44
RELOAD_DEADLINE = TRACK_FRAME_OFFSET - RELOAD_LEAD // CYCLES_PER_FRAME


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

    def __repr__(self):
        return (f"Burst(channel={self.channel}, onu={self.onu}, start={self.start}, length={self.length}, "
                f"best={self.best}, first={self.first})")

    @property
    def deadline(self):
        return self.first + RELOAD_DEADLINE


class Block:
    """Frame-level, bit-exact model of the whole block.

    Timebase frame m covers input cycles 4m .. 4m+3. Every call of frame()
    runs one timebase frame: the filter takes frame m's eight samples, the
    permutation data frame m - 11, the lanes' acquisition data frame m - 14
    and the trackers data frame m - 78. Within frame m the steps run in
    this order:

    1. register writes made before the frame are in force
    2. a requested permutation apply is decided, the new table taking data
       frame m - 11 on
    3. the permutation takes data frame m - 11
    4. a reload whose deadline frame (first + 67) is m and whose ONU is
       still owned, or has a record command waiting, reads the record as
       it stands and marks its burst stale
    5. write-backs due in frame m land (last sample in tracker frame L,
       L + 81); a stale burst writes nothing
    6. a waiting record command runs if its ONU has no owner
    7. reloads run, in channel order, for ONUs with no owner and no record
       command waiting
    8. the trackers take data frame m - 78, takeovers first (a burst whose
       channel still holds a burst, or whose write-back lands in frame m or
       later, is reported missed)
    9. windows open for acquisition frame n = m - 14 (missed if the
       acquisition stage is busy), then the acquisition units take frame n
    10. detection events of acquisition frame m - 16 arrive, and a window
        with S + 29 = m - 16 ends as not detected
    11. up to four grants pop
    12. grants accepted during frame m join the queue
    13. the MAC takes up to four reports (set_report_drain)

    An ONU is owned by a burst from its reload until its write-back lands.
    A stale burst never owns its ONU.
    """

    def __init__(self, taps=4):
        if taps not in (3, 4, 5, 6):
            raise ValueError(f"TAPS {taps} outside 3 to 6")
        self.taps = taps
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
        self.report_occupancy = 0
        self.report_drain = REPORTS_PER_FRAME

        # results
        self.eq_outputs = []
        self.reports = []
        self.report_events = []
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
        self._reload_deadlines(m)
        self._land_writebacks(m)
        self._record_command(m)
        self._reloads(m)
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
                fields = unpack_record(burst.record)
                load = (fields.phase, frequency_from_estimate(burst.freq), fields.gain)
            result = self.trackers[slot].step(slots[slot], in_burst, first, load, self.kp, self.ki)

            if in_burst and valid:
                lane, position = lane_position(slot)
                cycle = CYCLES_PER_FRAME * k + position + TOTAL_LATENCY
                outputs.append((cycle, lane, result.i, result.q, channel, 1 if first else 0, burst.onu))

            # frozen state is complete one frame after the last sample
            if burst is not None and k == burst.last + 1:
                burst.frozen = self.trackers[slot].frozen
                burst.writeback_frame = burst.last + TRACK_FRAME_OFFSET + WRITEBACK_FRAMES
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
