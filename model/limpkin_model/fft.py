# Sixteen-point FFT with phase correction

from .arithmetic import rne, rotate_minus_j
from .tables import TWIDDLES

TWIDDLE_SHIFT = 16
STAGE2_SHIFT = 2


def phase_correct(u, odd):
    if not odd:
        return list(u)
    return [u[(p + 8) % 16] for p in range(16)]


def stage1(v):
    """First radix-4 stage with twiddles. Returns s1[n1][k1] as (I, Q)."""
    s1 = []
    for n1 in range(4):
        row = []
        for k1 in range(4):
            b_i = 0
            b_q = 0
            for n2 in range(4):
                i, q = rotate_minus_j(v[n1 + 4 * n2][0], v[n1 + 4 * n2][1], n2 * k1)
                b_i += i
                b_q += q
            w_i, w_q = TWIDDLES[n1 * k1]
            t_i = b_i * w_i - b_q * w_q
            t_q = b_i * w_q + b_q * w_i
            row.append((rne(t_i, TWIDDLE_SHIFT), rne(t_q, TWIDDLE_SHIFT)))
        s1.append(row)
    return s1


def stage2(s1):
    """Second radix-4 stage after the corner turn. Returns X[0..15]."""
    x = [None] * 16
    for k1 in range(4):
        for k2 in range(4):
            c_i = 0
            c_q = 0
            for n1 in range(4):
                i, q = rotate_minus_j(s1[n1][k1][0], s1[n1][k1][1], n1 * k2)
                c_i += i
                c_q += q
            x[k1 + 4 * k2] = (rne(c_i, STAGE2_SHIFT), rne(c_q, STAGE2_SHIFT))
    return x


def fft16(u, odd):
    """u: 16 (I, Q) filter outputs of one frame; odd: frame number is odd.

    Returns the 16 bins X[0..15] as (I, Q).
    """
    return stage2(stage1(phase_correct(u, odd)))


def output_words(bins):
    """Bins in output order: cycle k1 carries X[k1 + 4 j] as element j."""
    return [[bins[k1 + 4 * j] for j in range(4)] for k1 in range(4)]
