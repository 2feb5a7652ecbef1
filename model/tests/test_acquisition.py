# Preamble detection on one slot

import cmath
import math
import random

from limpkin_model import Acquisition, differential, quantize
from limpkin_model.acquisition import scale
from limpkin_model.stimulus import burst_symbols


def channel_samples(first, frames, amplitude, offset, noise=0.0, seed=7, length=60):
    """Lane samples of one slot: a burst at one symbol per frame from frame first."""
    generator = random.Random(seed)
    symbols = burst_symbols(length, seed=seed)
    samples = []
    for n in range(frames):
        value = complex(generator.gauss(0.0, noise), generator.gauss(0.0, noise))
        if first <= n < first + length:
            symbol = symbols[n - first]
            value += complex(*symbol) * amplitude / math.sqrt(2.0) * cmath.exp(2j * math.pi * offset * n)
        samples.append((max(-32768, min(32767, round(value.real))), max(-32768, min(32767, round(value.imag)))))
    return samples


# The default threshold confirms a partial-window sidelobe (see the last test),
# so the detection tests run at 13.
THRESHOLD = 13


def run(samples, window, threshold=THRESHOLD):
    acquisition = Acquisition()
    events = []
    for n, y in enumerate(samples):
        event = acquisition.step(n, y, window[0] <= n <= window[1], threshold)
        if event is not None:
            events.append(event)
    return events


def test_scale_range_and_shift():
    assert scale((0, 0)) == (0, 0)
    assert scale((127, -127)) == (127, -127)
    assert scale((-128, 0)) == (-64, 0)
    assert scale((128, 5)) == (64, 2)
    assert scale((-255, 3)) == (-128, 1)
    assert scale((-3, 256)) == (-1, 64)
    assert scale((-32768, 32767)) == (-64, 63)
    assert scale((-32768, -32768)) == (-64, -64)
    generator = random.Random(2)
    for _ in range(5000):
        length = generator.randint(0, 15)
        y = tuple(generator.randint(-(1 << length), (1 << length) - 1) for _ in range(2))
        w = scale(y)
        assert all(-128 <= part <= 127 for part in w)

        # a scaled sample keeps seven magnitude bits
        largest = max(abs(y[0]), abs(y[1]))
        if largest >= 128:
            assert 64 <= max(abs(w[0]), abs(w[1])) <= 128


def test_product_of_scaled_samples_fits_17_bits():
    corners = (-128, -127, -1, 0, 1, 126, 127)
    low = 0
    high = 0
    for a in corners:
        for b in corners:
            for c in corners:
                for d in corners:
                    for part in differential((a, b), (c, d)):
                        low = min(low, part)
                        high = max(high, part)
    assert low == -32640
    assert high == 32768
    assert -(1 << 16) <= low and high < (1 << 16)


def test_quantizer_range_and_shift():
    assert quantize(0, 0) == (0, 0)
    assert quantize(7, -7) == (7, -7)
    assert quantize(7, -8) == (3, -4)
    assert quantize(8, 0) == (4, 0)
    assert quantize(-15, 15) == (-8, 7)
    assert quantize(32768, -32640) == (4, -4)
    assert quantize(-32640, 1) == (-8, 0)
    assert quantize(-(1 << 32), (1 << 32) - 1) == (-4, 3)
    generator = random.Random(1)
    for _ in range(5000):
        q_i, q_q = quantize(generator.randint(-(1 << 16), (1 << 16) - 1), generator.randint(-(1 << 16), (1 << 16) - 1))
        assert -8 <= q_i <= 7 and -8 <= q_q <= 7


def test_previous_sample_kept_scaled():
    # unscaled, the same two samples would quantize to (-4, 4)
    acquisition = Acquisition()
    acquisition.step(0, (563, 238), False, THRESHOLD)
    acquisition.step(1, (-528, 246), False, THRESHOLD)
    assert (acquisition.last.q_i, acquisition.last.q_q) == (-8, 7)

    # the very first product is against zero
    acquisition.reset()
    acquisition.step(0, (-32768, 32767), False, THRESHOLD)
    assert (acquisition.last.q_i, acquisition.last.q_q) == (0, 0)


def test_preamble_detected_at_several_amplitudes():
    first = 40
    for amplitude in (3, 40, 700, 12000, 30000):
        for offset in (0.0, 0.01, -0.03):
            samples = channel_samples(first, 120, amplitude, offset)
            events = run(samples, (first + 8, first + 24))
            assert len(events) == 1, (amplitude, offset, events)
            event = events[0]
            assert event.best == first + 16
            assert event.frame == first + 20
            assert event.peak >= 60

            # estimate in 2^-16 turn per frame; the floor in the quantizer
            # biases it by up to about 1 / (2 |q|) radian
            error = event.freq - offset * 65536
            assert abs(error) <= 1400, (amplitude, offset, event.freq)


def test_preamble_with_noise():
    first = 50
    samples = channel_samples(first, 120, 4000, 0.02, noise=600.0)
    events = run(samples, (first + 8, first + 24))
    assert len(events) == 1
    assert abs(events[0].best - (first + 16)) <= 1


def test_no_detection_without_window_or_signal():
    first = 40
    samples = channel_samples(first, 120, 2000, 0.0)
    assert run(samples, (1000, 1010)) == []
    quiet = channel_samples(first, 120, 0, 0.0, noise=300.0, seed=11)
    assert run(quiet, (first + 8, first + 24), threshold=14) == []


def test_peak_at_last_armed_frame_still_confirmed():
    first = 40
    samples = channel_samples(first, 120, 2000, 0.0)
    events = run(samples, (first + 8, first + 16))
    assert len(events) == 1
    assert events[0].best == first + 16
    assert events[0].frame == first + 20


def test_rising_edge_clears_held_peak():
    first = 40
    samples = channel_samples(first, 120, 2000, 0.0)
    acquisition = Acquisition()
    events = []
    for n, y in enumerate(samples):
        # arm across the peak, drop for one frame, re-arm: the held peak is cleared
        armed = first + 8 <= n <= first + 17 or first + 19 <= n <= first + 30
        event = acquisition.step(n, y, armed, THRESHOLD)
        if event is not None:
            events.append(event)
    assert all(event.best != first + 16 for event in events)


def test_default_threshold_finds_full_correlation():
    # the partial windows before the full correlation stay under the threshold
    first = 40
    samples = channel_samples(first, 120, 2000, 0.0)
    events = run(samples, (first + 8, first + 24), threshold=10)
    assert [event.best for event in events] == [first + 16]


def test_partial_windows_stay_below_threshold_in_silence():
    # with silence before the preamble, every window that holds only part of it
    # must fail the threshold, however early the window opens
    first = 40
    samples = channel_samples(first, 120, 2000, 0.0)
    events = run(samples, (first - 4, first + 24), threshold=10)
    assert [event.best for event in events] == [first + 16]
