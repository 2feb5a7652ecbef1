# Fixed tables of the datapath

import math

from .arithmetic import round_half_away

TWIDDLE_SCALE = 16384
ROTATOR_SCALE = 2047
ROTATOR_STEPS = 256

# differential preamble pattern, r_i = j^e_i
PREAMBLE_EXPONENTS = (3, 0, 1, 1, 2, 2, 1, 3, 2, 2, 1, 1, 0, 3, 1, 3)

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81)


def preamble_symbols():
    symbols = [(1, 1)]
    for exponent in PREAMBLE_EXPONENTS:
        i, q = symbols[-1]
        for _ in range(exponent):
            i, q = -q, i
        symbols.append((i, q))
    return symbols


def _twiddles():
    table = []
    for e in range(10):
        angle = 2.0 * math.pi * e / 16.0
        real = round_half_away(TWIDDLE_SCALE * math.cos(angle))
        imaginary = round_half_away(-TWIDDLE_SCALE * math.sin(angle))
        table.append((real, imaginary))
    return tuple(table)


def _rotator():
    cosine = []
    sine = []
    for a in range(ROTATOR_STEPS):
        angle = 2.0 * math.pi * a / ROTATOR_STEPS
        cosine.append(round_half_away(ROTATOR_SCALE * math.cos(angle)))
        sine.append(round_half_away(ROTATOR_SCALE * math.sin(angle)))
    return tuple(cosine), tuple(sine)


TWIDDLES = _twiddles()
ROTATOR_COS, ROTATOR_SIN = _rotator()
