#!/usr/bin/env python3
"""Near-far levels of preamble detection

Prints, for a quiet burst on channel 7 and a full-amplitude burst on another
channel, the smallest detection ratio 16 M / max(E, 64) inside the quiet burst's
search window over several noise draws, against the reset threshold of 10. The
loud burst is synthesized apart, so its leakage stays in channel 7's bin. Its
preamble either lies in the same frames as the quiet one or starts 30 frames
ahead, so that its data symbols lie under the quiet preamble.

With --waveform rectangular both bursts are sent as an ONU sends them, rectangular
QPSK symbols of eight samples with random carrier phase and a small frequency offset,
the quiet one at the symbol timing that detection serves. Each setting then counts
the trials in which the quiet preamble is detected in frame S + TAPS + 16.
"""

import argparse
import math
import os
import sys
from multiprocessing import Pool

# one thread a process, since the pool already takes the cores
os.environ["OMP_NUM_THREADS"] = "1"
os.environ["OPENBLAS_NUM_THREADS"] = "1"

import numpy  # noqa: E402

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
from limpkin_model.acquisition import Acquisition, correlate, differential, quantize, scale  # noqa: E402
from limpkin_model.arithmetic import to_signed  # noqa: E402
from limpkin_model.constants import (  # noqa: E402
    CONFIRM_FRAMES, ENERGY_FLOOR, PREAMBLE_DIFFS, THRESHOLD_RESET, WINDOW_CLOSE, WINDOW_OPEN,
)
from limpkin_model.fft import fft16  # noqa: E402
from limpkin_model.filterbank import Filterbank, filter_frames  # noqa: E402
from limpkin_model.tables import preamble_symbols  # noqa: E402

QUIET_CHANNEL = 7
START = 100
DRAWS = 6
DISTANCES = (1, 2, 3, 4, 5, 8)
LEADS = (0, -30)
LEVELS_DB = (0, 6, 12, 18, 24)

# rectangular symbols
RECTANGULAR_DISTANCES = (1, 2, 3, 4, 5, 6, 7, 8)
RECTANGULAR_LEVELS_DB = (0, 3, 6, 9, 12, 15, 18, 21, 24, 27, 30)
BURST_LENGTH = 90
# largest frequency offset, in turns per symbol
DRIFT = 0.002
# The loud burst fills most of the 8-bit input, so that noise of 1 LSB leaves even the
# quietest preamble well above it and the leakage alone decides.
LOUD_AMPLITUDE = 80.0
NOISE = 1.0
HISTORY_FRAMES = 40
PREAMBLE = [complex(i, q) for i, q in preamble_symbols()]


def bins(samples):
    real = numpy.clip(numpy.floor(samples.real + 0.5), -128, 127).astype(int)
    imaginary = numpy.clip(numpy.floor(samples.imag + 0.5), -128, 127).astype(int)
    filterbank = Filterbank(gen_cases.TAPS)
    frames = []
    for m in range(len(samples) // 8):
        inputs = [(1, to_signed(int(real[8 * m + k]), 8), to_signed(int(imaginary[8 * m + k]), 8)) for k in range(8)]
        _, u = filterbank.step(inputs)
        frames.append(fft16(u, m & 1))
    return frames


def burst_samples(channel, start, amplitude, seed, noise):
    signal = gen_cases.Signal(START + 120, seed=seed)
    if noise:
        signal.noise(1.0)
    signal.burst(channel, 1, start, 90, amplitude=amplitude)
    signal._synthesize(signal.bursts)
    return signal.samples


def smallest_ratio(job):
    distance, lead, level_db = job
    amplitude = 10.0 ** (-level_db / 20.0)
    loud_channel = (QUIET_CHANNEL + distance) % 16
    ratios = []
    for draw in range(DRAWS):
        samples = (burst_samples(QUIET_CHANNEL, START, amplitude, draw, True)
                   + burst_samples(loud_channel, START + lead, 1.0, 50 + draw, False))
        acquisition = Acquisition()
        best = 0.0
        for frame, values in enumerate(bins(samples)[:START + WINDOW_CLOSE + 1]):
            sample = scale(values[QUIET_CHANNEL])
            product = differential(sample, acquisition.previous)
            acquisition.previous = sample
            acquisition.history = acquisition.history[1:] + [quantize(*product)]
            _, _, metric, energy = correlate(acquisition.history)
            if frame >= START + WINDOW_OPEN:
                best = max(best, 16 * metric / max(energy, ENERGY_FLOOR))
        ratios.append(best)
    return job, min(ratios)


class Draw:
    """Carrier, timing and data of one burst in one trial."""

    def __init__(self, generator, offsets, offset=None):
        self.phase = float(generator.uniform(0.0, 2.0 * math.pi))
        self.drift = float(generator.uniform(-DRIFT, DRIFT))
        drawn = int(generator.choice(offsets))
        self.offset = drawn if offset is None else offset
        data = generator.integers(0, 2, size=(BURST_LENGTH - len(PREAMBLE), 2)) * 2 - 1
        self.symbols = PREAMBLE + [complex(i, q) for i, q in data]


def add_rectangular(samples, channel, start, amplitude, draw):
    scale = LOUD_AMPLITUDE * amplitude / math.sqrt(2.0)
    for index, symbol in enumerate(draw.symbols):
        first = 8 * (start + index) + draw.offset
        n = numpy.arange(first, min(first + 8, len(samples)))
        if not len(n):
            break
        carrier = numpy.exp(2j * math.pi * (-channel * n / 16.0 + draw.drift * n / 8.0) + 1j * draw.phase)
        samples[n] += scale * symbol * carrier


def detect(samples, expected):
    """Detection frame of the quiet channel (None if none) and the ratio in the expected frame."""
    real = numpy.clip(numpy.floor(samples.real + 0.5), -128, 127).astype(int)
    imaginary = numpy.clip(numpy.floor(samples.imag + 0.5), -128, 127).astype(int)
    filtered_i, filtered_q = filter_frames(real, imaginary, gen_cases.TAPS)
    acquisition = Acquisition()
    detection = None
    ratio = 0.0
    for frame in range(START - HISTORY_FRAMES, START + WINDOW_CLOSE + CONFIRM_FRAMES + 1):
        u = list(zip(filtered_i[frame].tolist(), filtered_q[frame].tolist()))
        armed = START + WINDOW_OPEN <= frame <= START + WINDOW_CLOSE
        event = acquisition.step(frame, fft16(u, frame & 1)[QUIET_CHANNEL], armed, THRESHOLD_RESET)
        if frame == expected:
            ratio = 16 * acquisition.last.metric / max(acquisition.last.energy, ENERGY_FLOOR)
        if event is not None and detection is None:
            detection = event.best
    return detection, ratio


def rectangular_trials(job):
    distance, lead, level_db, trials, seed, offsets = job
    amplitude = 10.0 ** (-level_db / 20.0)
    frames = START + WINDOW_CLOSE + CONFIRM_FRAMES + 2 * gen_cases.TAPS
    expected = START + gen_cases.TAPS + PREAMBLE_DIFFS
    detected = 0
    early = 0
    ratios = []
    for trial in range(trials):
        # the same draws in every setting, the quiet timing in turn over the served offsets
        generator = numpy.random.default_rng((seed, trial))
        quiet = Draw(generator, offsets, offsets[trial % len(offsets)])
        loud = Draw(generator, offsets)
        samples = NOISE * (generator.standard_normal(8 * frames) + 1j * generator.standard_normal(8 * frames))
        add_rectangular(samples, QUIET_CHANNEL, START, amplitude, quiet)
        if distance:
            add_rectangular(samples, (QUIET_CHANNEL + distance) % 16, START + lead, 1.0, loud)
        frame, ratio = detect(samples, expected)
        detected += frame == expected
        early += frame is not None and frame < expected
        ratios.append(ratio)
    return (distance, lead, level_db), (detected, early, min(ratios))


def served(results, distance, lead, trials, by_ratio):
    level_served = None
    for level in RECTANGULAR_LEVELS_DB:
        detected, _, ratio = results[(distance, lead, level)]
        holds = ratio >= THRESHOLD_RESET if by_ratio else detected == trials
        if not holds:
            break
        level_served = level
    return "none" if level_served is None else f"{level_served} dB"


def rectangular(trials, seed, offsets, threads):
    settings = [(0, 0)] + [(distance, lead) for distance in RECTANGULAR_DISTANCES for lead in LEADS]
    jobs = [(distance, lead, level, trials, seed, offsets)
            for distance, lead in settings for level in RECTANGULAR_LEVELS_DB]
    print(f"near-far levels, rectangular symbols: TAPS {gen_cases.TAPS}, {len(settings)} settings of "
          f"{len(RECTANGULAR_LEVELS_DB)} levels, {trials} trials each, seed {seed}", flush=True)
    print(f"symbol offsets {offsets[0]} to {offsets[-1]} samples, the quiet burst's in turn, frequency offsets up to "
          f"{DRIFT} turn a symbol, loud amplitude {LOUD_AMPLITUDE}, noise {NOISE}", flush=True)
    with Pool(threads) as pool:
        results = dict(pool.map(rectangular_trials, jobs))

    # trials detected in the expected frame
    expected = gen_cases.TAPS + PREAMBLE_DIFFS
    print(f"trials detected in frame S + {expected}, those detected earlier after '+', smallest ratio in frame "
          f"S + {expected} in brackets; '*' marks a miss")
    print("distance  loud preamble    " + "".join(f"{level:>15} dB" for level in RECTANGULAR_LEVELS_DB))
    for distance, lead in settings:
        if not distance:
            where = "no loud burst"
        else:
            where = "same frames" if lead == 0 else f"{-lead} frames ahead"
        cells = []
        for level in RECTANGULAR_LEVELS_DB:
            detected, early, ratio = results[(distance, lead, level)]
            cells.append(f"{detected:>4}/{trials:<3}+{early:<2}({ratio:4.1f}){'*' if detected < trials else ' '}")
        print(f"{distance:8d}  {where:<16}" + "".join(cells))

    # largest difference up to which every trial is detected, or its own frame qualifies
    titles = ("every trial detected in its frame", f"frame S + {expected} qualifies in every trial")
    for by_ratio, title in enumerate(titles):
        print(f"level difference served, {title}, at it and every smaller difference")
        print("loud preamble     " + "".join(f"{distance:>8}" for distance in RECTANGULAR_DISTANCES))
        for lead in LEADS:
            where = "same frames" if lead == 0 else f"{-lead} frames ahead"
            cells = [f"{served(results, distance, lead, trials, by_ratio):>8}" for distance in RECTANGULAR_DISTANCES]
            print(f"{where:<18}" + "".join(cells))


def fitted(threads):
    jobs = [(distance, lead, level) for distance in DISTANCES for lead in LEADS for level in LEVELS_DB]
    print(f"near-far levels: TAPS {gen_cases.TAPS}, {len(jobs)} settings of {DRAWS} draws", flush=True)
    with Pool(threads) as pool:
        results = dict(pool.map(smallest_ratio, jobs))
    print(f"smallest ratio over the draws, threshold {THRESHOLD_RESET}; '*' marks a miss")
    print("distance  loud preamble      " + "".join(f"{level:>8} dB" for level in LEVELS_DB))
    for distance in DISTANCES:
        for lead in LEADS:
            where = "same frames" if lead == 0 else f"{-lead} frames ahead"
            cells = []
            for level in LEVELS_DB:
                ratio = results[(distance, lead, level)]
                cells.append(f"{ratio:10.1f}{'*' if ratio < THRESHOLD_RESET else ' '}")
            print(f"{distance:8d}  {where:<17}" + "".join(cells))


def main():
    parser = argparse.ArgumentParser(description="Near-far levels of preamble detection on the reference model.")
    parser.add_argument("--waveform", choices=("fit", "rectangular"), default="fit",
                        help="preambles fitted into their bins (default) or rectangular QPSK symbols")
    parser.add_argument("--trials", type=int, default=240, help="trials a setting, rectangular symbols")
    parser.add_argument("--seed", type=int, default=1, help="seed of the trials, rectangular symbols")
    parser.add_argument("--offsets", default="3-5",
                        help="range of symbol offsets in samples after the frame start, rectangular symbols")
    arguments = parser.parse_args()
    first, _, last = arguments.offsets.partition("-")
    offsets = tuple(range(int(first), int(last or first) + 1))
    if not offsets or offsets[0] < 0 or offsets[-1] > 7:
        parser.error(f"symbol offsets {arguments.offsets} outside 0 to 7")
    threads = int(os.environ.get("THREADS", "4"))
    if arguments.waveform == "rectangular":
        rectangular(arguments.trials, arguments.seed, offsets, threads)
    else:
        fitted(threads)


if __name__ == "__main__":
    main()
