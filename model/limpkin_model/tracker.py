# Carrier tracker, one slot

from collections import namedtuple

from .arithmetic import rne, sat, to_signed
from .constants import WRITEBACK_FRAMES
from .tables import ROTATOR_COS, ROTATOR_SIN

PHASE_BITS = 24
PHASE_MASK = (1 << PHASE_BITS) - 1
FREQUENCY_BITS = 24
ROTATOR_SHIFT = 11
GAIN_SHIFT = 12
OUTPUT_BITS = 12

TrackerOutput = namedtuple("TrackerOutput", "i q error writeback")
LoopState = namedtuple("LoopState", "phase freq gain")


def rotate(y, phase):
    """Derotate y by the top 8 bits of the phase. Returns 17-bit (rI, rQ)."""
    angle = (phase >> 16) & 255
    c = ROTATOR_COS[angle]
    s = ROTATOR_SIN[angle]
    r_i = rne(y[0] * c + y[1] * s, ROTATOR_SHIFT)
    r_q = rne(y[1] * c - y[0] * s, ROTATOR_SHIFT)
    return r_i, r_q


def apply_gain(r, gain):
    z_i = rne(r[0] * gain, GAIN_SHIFT)
    z_q = rne(r[1] * gain, GAIN_SHIFT)
    return sat(z_i, OUTPUT_BITS), sat(z_q, OUTPUT_BITS)


def phase_error(out_i, out_q):
    decision_i = 1 if out_i >= 0 else -1
    decision_q = 1 if out_q >= 0 else -1
    return decision_i * out_q - decision_q * out_i


def loop_update(phase, freq, error, kp, ki):
    next_phase = (phase + freq + (error << kp)) & PHASE_MASK
    next_freq = sat(freq + (error << ki), FREQUENCY_BITS)
    return next_phase, next_freq


def frequency_from_estimate(estimate):
    """Acquisition estimate (2^-16 turn) to loop frequency (2^-24 turn)."""
    return to_signed(estimate << 8, FREQUENCY_BITS)


class Tracker:
    """NCO, rotator, gain, slicer and second-order loop of one slot.

    Call step() once per frame. burst marks a burst sample, first the burst's
    first sample, on which load = (phase, freq, gain) is taken and used. The
    update from sample n reaches sample n + 2. The frozen state (after the
    update from the last sample's error) is returned as writeback three frames
    after the last burst sample.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.phase = 0
        self.freq = 0
        self.gain = 0
        self.error_previous = 0
        self.pending_updates = 0
        self.frozen = None
        self.steps = 0
        self.last_sample_step = None
        self.writebacks = []

    def _finish_burst(self, kp, ki):
        # last update, from the last sample's error
        self.phase, self.freq = loop_update(self.phase, self.freq, self.error_previous, kp, ki)
        self.error_previous = 0
        self.pending_updates = 0
        self.frozen = LoopState(self.phase, self.freq, self.gain)
        self.writebacks.append((self.last_sample_step + WRITEBACK_FRAMES, self.frozen))

    def step(self, y, burst, first, load=None, kp=7, ki=2):
        writeback = None
        if self.writebacks and self.writebacks[0][0] == self.steps:
            writeback = self.writebacks.pop(0)[1]
        self.steps += 1

        if not burst:
            if self.pending_updates:
                self._finish_burst(kp, ki)
            return TrackerOutput(0, 0, 0, writeback)

        if first:
            # a new burst before the last update keeps the two bursts apart
            if self.pending_updates:
                self._finish_burst(kp, ki)
            phase, freq, gain = load
            self.phase = phase & PHASE_MASK
            self.freq = to_signed(freq, FREQUENCY_BITS)
            self.gain = gain & 0xFFF
            self.error_previous = 0

        out_i, out_q = apply_gain(rotate(y, self.phase), self.gain)
        error = phase_error(out_i, out_q)
        self.phase, self.freq = loop_update(self.phase, self.freq, self.error_previous, kp, ki)
        self.error_previous = error
        self.pending_updates = 1
        self.last_sample_step = self.steps - 1
        return TrackerOutput(out_i, out_q, error, writeback)
