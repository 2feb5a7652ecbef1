# Test signal synthesis

import math
import random

from .tables import preamble_symbols

SAMPLES_PER_FRAME = 8


def burst_symbols(length, seed=1):
    """Preamble P_0 .. P_16 followed by random QPSK symbols, length in total."""
    generator = random.Random(seed)
    symbols = preamble_symbols()[:length]
    while len(symbols) < length:
        symbols.append((generator.choice((-1, 1)), generator.choice((-1, 1))))
    return symbols


def add_burst(signal, channel, start_frame, symbols, amplitude, offset=0.0, phase=0.0, delay=4):
    """Add a burst to a complex float signal (list of complex), one symbol per frame.

    The channel's carrier is exp(-j 2 pi channel n / 16), which the filterbank
    puts into bin channel. offset is the frequency offset in turns per frame.
    delay is in input samples.
    """
    first = SAMPLES_PER_FRAME * start_frame + delay
    for index, (symbol_i, symbol_q) in enumerate(symbols):
        value = complex(symbol_i, symbol_q) * amplitude / math.sqrt(2.0)
        for k in range(SAMPLES_PER_FRAME):
            n = first + SAMPLES_PER_FRAME * index + k
            if n >= len(signal):
                return
            angle = -2.0 * math.pi * channel * n / 16.0 + 2.0 * math.pi * offset * n / SAMPLES_PER_FRAME + phase
            signal[n] += value * complex(math.cos(angle), math.sin(angle))


def add_noise(signal, deviation, seed=2):
    generator = random.Random(seed)
    for n in range(len(signal)):
        signal[n] += complex(generator.gauss(0.0, deviation), generator.gauss(0.0, deviation))


def to_cycles(signal, valid=None):
    """Round and clamp to 8 bits, two samples per cycle: (valid, i0, q0, i1, q1)."""
    def clamp(value):
        return max(-128, min(127, int(math.floor(value + 0.5))))

    cycles = []
    for t in range(len(signal) // 2):
        a = signal[2 * t]
        b = signal[2 * t + 1]
        flag = 1 if valid is None else valid[t]
        cycles.append((flag, clamp(a.real), clamp(a.imag), clamp(b.real), clamp(b.imag)))
    return cycles
