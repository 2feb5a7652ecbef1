# Preamble acquisition, one slot

from collections import namedtuple

from .arithmetic import rotate_minus_j
from .constants import CONFIRM_FRAMES, ENERGY_FLOOR, PREAMBLE_DIFFS
from .cordic import cordic_angle
from .tables import PREAMBLE_EXPONENTS

Detection = namedtuple("Detection", "frame best peak freq c_i c_q")
Correlation = namedtuple("Correlation", "c_i c_q metric energy q_i q_q")


def scale(y):
    """Scale a 16-bit sample to 8-bit I and Q by its own bit length, keeping the angle."""
    largest = max(abs(y[0]), abs(y[1]))
    shift = max(0, largest.bit_length() - 7)
    return y[0] >> shift, y[1] >> shift


def quantize(d_i, d_q):
    """Normalize a differential product to 4-bit I and Q."""
    largest = max(abs(d_i), abs(d_q))
    shift = max(0, largest.bit_length() - 3)
    return d_i >> shift, d_q >> shift


def differential(y, previous):
    """y * conj(previous), exact; both are scaled samples in the acquisition."""
    d_i = y[0] * previous[0] + y[1] * previous[1]
    d_q = y[1] * previous[0] - y[0] * previous[1]
    return d_i, d_q


def correlate(history):
    """history: the last 16 quantized products, oldest first."""
    c_i = 0
    c_q = 0
    energy = 0
    for (q_i, q_q), exponent in zip(history, PREAMBLE_EXPONENTS):
        i, q = rotate_minus_j(q_i, q_q, exponent)
        c_i += i
        c_q += q
        energy += abs(q_i) + abs(q_q)
    return c_i, c_q, abs(c_i) + abs(c_q), energy


class Acquisition:
    """Differential correlator, threshold and peak pick of one slot.

    Call step() once per frame in frame order. It returns a Detection in the
    frame that confirms a peak (frame = best + 4), else None.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.previous = (0, 0)
        self.history = [(0, 0)] * PREAMBLE_DIFFS
        self.armed_before = False
        self.best = None
        self.last = None

    def step(self, frame, y, armed, threshold):
        w = scale(y)
        d_i, d_q = differential(w, self.previous)
        self.previous = w
        q = quantize(d_i, d_q)
        self.history = self.history[1:] + [q]
        c_i, c_q, metric, energy = correlate(self.history)
        self.last = Correlation(c_i, c_q, metric, energy, q[0], q[1])

        # a new window drops any peak left from before
        if armed and not self.armed_before:
            self.best = None
        self.armed_before = armed

        qualifies = (armed
                     and metric >= 1
                     and 16 * metric >= threshold * max(energy, ENERGY_FLOOR)
                     and (self.best is None or metric > self.best[0]))
        if qualifies:
            self.best = (metric, c_i, c_q, frame)
            return None

        if self.best is not None and frame - self.best[3] >= CONFIRM_FRAMES:
            metric_best, best_i, best_q, best_frame = self.best
            self.best = None
            return Detection(frame, best_frame, metric_best, cordic_angle(best_i, best_q), best_i, best_q)
        return None
