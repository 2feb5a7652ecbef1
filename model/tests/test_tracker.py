# Carrier tracker

import cmath
import math
import random

from limpkin_model import Tracker, frequency_from_estimate, loop_update, phase_error
from limpkin_model.tracker import rotate


def qpsk_burst(length, amplitude, offset, phase, seed=3):
    generator = random.Random(seed)
    samples = []
    for n in range(length):
        symbol = complex(generator.choice((-1, 1)), generator.choice((-1, 1))) / math.sqrt(2.0)
        value = symbol * amplitude * cmath.exp(1j * (2.0 * math.pi * offset * n + phase))
        samples.append((round(value.real), round(value.imag)))
    return samples


def test_rotator_and_detector_signs():
    # a sample at +0.1 turn is brought back to 0 by phase 0.1 turn
    phase = int(0.1 * (1 << 24))
    y = (round(8000 * math.cos(2 * math.pi * 0.1)), round(8000 * math.sin(2 * math.pi * 0.1)))
    r_i, r_q = rotate(y, phase)
    assert abs(r_q) < 0.03 * r_i

    # positive residual phase gives a positive error
    assert phase_error(500, 600) > 0
    assert phase_error(500, 400) < 0


def test_loop_update_wraps_and_saturates():
    assert loop_update((1 << 24) - 1, 1, 0, 7, 2) == (0, 1)
    assert loop_update(0, (1 << 23) - 10, 100, 0, 2) == (100 + (1 << 23) - 10, (1 << 23) - 1)
    assert frequency_from_estimate(-1) == -256
    assert frequency_from_estimate(0x7FFF) == 0x7FFF00


def test_tracker_locks_to_frequency_offset():
    offset = 0.004
    samples = qpsk_burst(400, 8000, offset, 1.0)
    tracker = Tracker()
    estimate = round((offset + 0.0015) * 65536)
    errors = []
    for n, y in enumerate(samples):
        load = (0, frequency_from_estimate(estimate), 256) if n == 0 else None
        result = tracker.step(y, True, n == 0, load, 7, 2)
        errors.append(abs(result.error))

    # the loop pulls the estimate error out and settles on the offset
    assert abs(tracker.freq - offset * (1 << 24)) < 0.0003 * (1 << 24)
    average = sum(errors[-100:]) / 100.0
    assert average < 0.1 * 8000 / 16, average


def test_frozen_state_and_writeback_timing():
    samples = qpsk_burst(30, 6000, 0.0, 0.2)
    tracker = Tracker()
    writebacks = []
    for n in range(40):
        burst = n < 30
        load = (123, 0, 300) if n == 0 else None
        result = tracker.step(samples[n] if burst else (0, 0), burst, n == 0, load, 7, 2)
        if result.writeback is not None:
            writebacks.append((n, result.writeback))
        if not burst:
            assert (result.i, result.q) == (0, 0)
    assert len(writebacks) == 1
    step, state = writebacks[0]
    assert step == 29 + 3
    assert state.gain == 300
    assert state == tracker.frozen

    # frozen state holds until the next load
    assert (tracker.phase, tracker.freq) == (state.phase, state.freq)
