# Polyphase filter

import numpy

from .arithmetic import rne
from .coefficient_data import COEFFICIENTS
from .constants import BRANCHES

FILTER_SHIFT = 5
SAMPLES_PER_FRAME = 8


def coefficients(taps):
    return COEFFICIENTS[taps]


def window_length(taps):
    return BRANCHES * taps


def filter_frame(window_i, window_q, taps):
    """Filter one frame.

    window_i, window_q hold x[8m+8-16*taps] .. x[8m+7], oldest first.
    Returns 16 (I, Q) branch outputs u[0..15].
    """
    length = window_length(taps)
    h = coefficients(taps)
    newest = length - 1
    outputs = []
    for p in range(BRANCHES):
        accumulator_i = 0
        accumulator_q = 0
        for t in range(taps):
            coefficient = h[BRANCHES * t + p]
            index = newest - p - BRANCHES * t
            accumulator_i += coefficient * window_i[index]
            accumulator_q += coefficient * window_q[index]
        outputs.append((rne(accumulator_i, FILTER_SHIFT), rne(accumulator_q, FILTER_SHIFT)))
    return outputs


def _branch_matrix(taps):
    # row p picks window position newest - p - 16 t with weight h[16 t + p]
    length = window_length(taps)
    h = coefficients(taps)
    matrix = numpy.zeros((BRANCHES, length), dtype=numpy.int64)
    for p in range(BRANCHES):
        for t in range(taps):
            matrix[p, length - 1 - p - BRANCHES * t] = h[BRANCHES * t + p]
    return matrix


def _rne_array(values, shift):
    quotient = values >> shift
    remainder = values - (quotient << shift)
    half = 1 << (shift - 1)
    carry = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
    return quotient + carry.astype(numpy.int64)


def filter_frames(samples_i, samples_q, taps):
    """Filter a whole record of samples x[0..8M-1]; samples before x[0] are 0.

    Returns two int64 arrays of shape (M, 16): u_I[m][p], u_Q[m][p].
    """
    samples_i = numpy.asarray(samples_i, dtype=numpy.int64)
    samples_q = numpy.asarray(samples_q, dtype=numpy.int64)
    frames = len(samples_i) // SAMPLES_PER_FRAME
    length = window_length(taps)
    padding = numpy.zeros(length - SAMPLES_PER_FRAME, dtype=numpy.int64)
    padded_i = numpy.concatenate((padding, samples_i[:frames * SAMPLES_PER_FRAME]))
    padded_q = numpy.concatenate((padding, samples_q[:frames * SAMPLES_PER_FRAME]))
    starts = numpy.arange(frames) * SAMPLES_PER_FRAME
    index = starts[:, None] + numpy.arange(length)[None, :]
    matrix = _branch_matrix(taps).T
    return _rne_array(padded_i[index] @ matrix, FILTER_SHIFT), _rne_array(padded_q[index] @ matrix, FILTER_SHIFT)


class Filterbank:
    """Input register and filter, one frame of eight samples per call."""

    def __init__(self, taps):
        self.taps = taps
        self.length = window_length(taps)
        self.matrix = _branch_matrix(taps).T
        self.window = numpy.zeros((self.length, 2), dtype=numpy.int64)
        self.invalid_age = 0
        self.frame_count = 0

    def step(self, samples):
        """samples: 8 tuples (valid, i, q), oldest first. Returns (valid, u)."""
        new = numpy.zeros((SAMPLES_PER_FRAME, 2), dtype=numpy.int64)
        for k, (valid, i, q) in enumerate(samples):
            if valid:
                new[k, 0] = i
                new[k, 1] = q
                self.invalid_age += 1
            else:
                self.invalid_age = 0
        self.window = numpy.concatenate((self.window[SAMPLES_PER_FRAME:], new))
        products = self.matrix.T @ self.window
        u = _rne_array(products, FILTER_SHIFT).tolist()
        self.frame_count += 1

        # valid once the last invalid sample has left the window
        valid = self.invalid_age >= self.length
        return valid, [tuple(pair) for pair in u]
