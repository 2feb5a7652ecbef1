# Filter, FFT and permutation

import math
import random

from limpkin_model import (
    Filterbank, fft16, filter_frame, filter_frames, inverse, is_one_to_one, pack_table, permute, stage1,
    unpack_table,
)


def tone(channel, frames, amplitude=60.0, phase=0.3):
    # a tone at -channel/16 cycles per sample lands in bin channel
    samples_i = []
    samples_q = []
    for n in range(8 * frames):
        angle = -2.0 * math.pi * channel * n / 16.0 + phase
        samples_i.append(round(amplitude * math.cos(angle)))
        samples_q.append(round(amplitude * math.sin(angle)))
    return samples_i, samples_q


def bins_of(u_i, u_q, frame):
    return fft16([(int(u_i[frame][p]), int(u_q[frame][p])) for p in range(16)], frame & 1)


def test_tone_lands_in_its_bin():
    for taps in (3, 4, 6):
        for channel in (0, 1, 5, 8, 11, 15):
            samples_i, samples_q = tone(channel, 40)
            u_i, u_q = filter_frames(samples_i, samples_q, taps)
            previous = None
            for frame in (30, 31, 32):
                bins = bins_of(u_i, u_q, frame)
                magnitudes = [abs(i) + abs(q) for i, q in bins]
                peak = max(range(16), key=lambda k: magnitudes[k])
                assert peak == channel, (taps, channel, frame)
                others = sorted(magnitudes)[-2]
                assert magnitudes[peak] > 1.5 * max(others, 1)

                # phase correction keeps the bin steady from odd to even frames
                if previous is not None:
                    assert abs(bins[peak][0] - previous[0]) <= 2
                    assert abs(bins[peak][1] - previous[1]) <= 2
                previous = bins[peak]


def test_vector_and_scalar_filters_agree():
    generator = random.Random(3)
    for taps in (3, 4, 5, 6):
        samples_i = [generator.randint(-128, 127) for _ in range(8 * 30)]
        samples_q = [generator.randint(-128, 127) for _ in range(8 * 30)]
        u_i, u_q = filter_frames(samples_i, samples_q, taps)
        bank = Filterbank(taps)
        padded_i = [0] * (16 * taps) + samples_i
        padded_q = [0] * (16 * taps) + samples_q
        for frame in range(30):
            chunk = [(1, samples_i[8 * frame + k], samples_q[8 * frame + k]) for k in range(8)]
            _, u = bank.step(chunk)
            end = 16 * taps + 8 * frame + 8
            window_i = padded_i[end - 16 * taps:end]
            window_q = padded_q[end - 16 * taps:end]
            assert u == filter_frame(window_i, window_q, taps)
            assert u == [(int(u_i[frame][p]), int(u_q[frame][p])) for p in range(16)]


def test_frame_validity_follows_the_window():
    taps = 4
    bank = Filterbank(taps)
    flags = []
    for frame in range(20):
        chunk = [(0 if (frame == 12 and k == 3) else 1, 1, 1) for k in range(8)]
        valid, _ = bank.step(chunk)
        flags.append(valid)

    # frames 0..6 reach before sample 0, frames 12..19 hold sample 99
    assert flags[:7] == [False] * 7
    assert flags[7:12] == [True] * 5
    assert flags[12:20] == [False] * 8


def test_fft_matches_floating_point():
    generator = random.Random(4)
    for _ in range(200):
        u = [(generator.randint(-12000, 12000), generator.randint(-12000, 12000)) for _ in range(16)]
        bins = fft16(u, 0)
        for k in range(16):
            value = sum(complex(*u[p]) * complex(math.cos(2 * math.pi * p * k / 16), -math.sin(2 * math.pi * p * k / 16))
                        for p in range(16)) / 16.0
            assert abs(bins[k][0] - value.real) < 3.0
            assert abs(bins[k][1] - value.imag) < 3.0


def test_fft_full_scale_stays_in_16_bits():
    u = [(16380, -16380)] * 16
    for row in stage1(u):
        for i, q in row:
            assert -32768 <= i <= 32767 and -32768 <= q <= 32767
    bins = fft16(u, 1)
    assert all(-32768 <= i <= 32767 and -32768 <= q <= 32767 for i, q in bins)


def test_odd_frames_swap_halves():
    u = [(p, -p) for p in range(16)]
    assert fft16(u, 1) == fft16(u[8:] + u[:8], 0)


def test_permutation_helpers():
    table = tuple((5 * i + 3) % 16 for i in range(16))
    assert is_one_to_one(table)
    assert unpack_table(pack_table(table)) == table
    assert not is_one_to_one((0,) * 16)
    bins = [(k, 0) for k in range(16)]
    slots = permute(bins, table)
    assert [slot[0] for slot in slots] == list(table)
    assert [table[s] for s in inverse(table)] == list(range(16))
