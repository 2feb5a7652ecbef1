#!/usr/bin/env python3
"""Near-far levels of preamble detection

Prints, for a quiet burst on channel 7 and a full-amplitude burst on another
channel, the smallest detection ratio 16 M / max(E, 64) inside the quiet burst's
search window over several noise draws, against the reset threshold of 10. The
loud burst is synthesized apart, so its leakage stays in channel 7's bin. Its
preamble either lies in the same frames as the quiet one or starts 30 frames
ahead, so that its data symbols lie under the quiet preamble.
"""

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
from limpkin_model.constants import ENERGY_FLOOR, THRESHOLD_RESET, WINDOW_CLOSE, WINDOW_OPEN  # noqa: E402
from limpkin_model.fft import fft16  # noqa: E402
from limpkin_model.filterbank import Filterbank  # noqa: E402

QUIET_CHANNEL = 7
START = 100
DRAWS = 6
DISTANCES = (1, 2, 3, 4, 5, 8)
LEADS = (0, -30)
LEVELS_DB = (0, 6, 12, 18, 24)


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


def main():
    jobs = [(distance, lead, level) for distance in DISTANCES for lead in LEADS for level in LEVELS_DB]
    print(f"near-far levels: TAPS {gen_cases.TAPS}, {len(jobs)} settings of {DRAWS} draws", flush=True)
    with Pool(int(os.environ.get("THREADS", "4"))) as pool:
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


if __name__ == "__main__":
    main()
