#!/usr/bin/env python3
"""Acquisition unit test: write the per-cycle stimulus and the expected detection events.

The expected events come from the reference model's Acquisition class, one per slot.
Output files, integers in hex:
  stimulus.txt  per cycle: RST GATE FIRST VALID ARM THRESHOLD DATA
  expect.txt    per event: CYCLE SLOT PEAK FREQ
"""

import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from limpkin_model import Acquisition, differential, preamble_symbols  # noqa: E402
from limpkin_model.acquisition import scale  # noqa: E402

SLOTS = 4
EVENT_LATENCY = 7
RESET_FRAMES = 4
SETTLE_FRAMES = 18
FULL_SCALE = 20000.0


class Scenario:
    """Per-slot samples and arm flags, frame by frame, plus block-wide controls."""

    def __init__(self, frames, seed):
        self.frames = frames
        self.random = random.Random(seed)
        self.samples = [[0j] * frames for _ in range(SLOTS)]
        self.arm = [[0] * frames for _ in range(SLOTS)]
        self.threshold = [10] * frames
        self.resets = []
        self.gates = []
        self.fixed = {}

    def noise(self, slot, first, last, deviation):
        for n in range(first, min(last, self.frames)):
            self.samples[slot][n] += complex(self.random.gauss(0.0, deviation), self.random.gauss(0.0, deviation))

    def burst(self, slot, start, length, amplitude, degrees, with_preamble=True):
        symbols = preamble_symbols() if with_preamble else []
        while len(symbols) < length:
            symbols.append((self.random.choice((-1, 1)), self.random.choice((-1, 1))))
        phase = self.random.uniform(0.0, 2.0 * math.pi)
        step = math.radians(degrees)
        for k, (symbol_i, symbol_q) in enumerate(symbols[:length]):
            n = start + k
            if n >= self.frames:
                break
            value = complex(symbol_i, symbol_q) / math.sqrt(2.0) * amplitude
            self.samples[slot][n] += value * cmath.exp(1j * (phase + step * k))

    def window(self, slot, first, last):
        for n in range(max(first, 0), min(last + 1, self.frames)):
            self.arm[slot][n] = 1

    def extreme(self, slot, first, last):
        # full-scale corners reach the widest products
        corners = (-32768, 32767, -32767, 0, 1, -1)
        for n in range(first, min(last, self.frames)):
            self.fixed[(slot, n)] = (self.random.choice(corners), self.random.choice(corners))

    def corner_preamble(self, slot, start, negative):
        # a preamble on the corners, turned so that two equal neighbours sit at negative * (1 + j);
        # -32767 scales to -128 and gives the largest product, 2^15, and -32768 scales to -64
        symbols = preamble_symbols()
        pair = next(k for k in range(len(symbols) - 1) if symbols[k] == symbols[k + 1])
        while symbols[pair] != (-1, -1):
            symbols = [(-symbol_q, symbol_i) for symbol_i, symbol_q in symbols]
        for k, (symbol_i, symbol_q) in enumerate(symbols):
            self.fixed[(slot, start + k)] = (32767 if symbol_i > 0 else negative, 32767 if symbol_q > 0 else negative)

    def power_preamble(self, slot, start, length, other):
        # a preamble on the points (-2^length, other) turned by each symbol, so that I or Q sits at a
        # negative power of two, whose magnitude is one bit longer than that of its one's complement
        for k, (symbol_i, symbol_q) in enumerate(preamble_symbols()):
            real = -(1 << length) * symbol_i - other * symbol_q
            imaginary = -(1 << length) * symbol_q + other * symbol_i
            value = ((real + imaginary) // 2, (imaginary - real) // 2)
            assert all(-32768 <= part <= 32767 for part in value)
            self.fixed[(slot, start + k)] = value

    def scattered(self, slot, first, last, largest):
        # magnitudes spread evenly over the bit lengths up to largest
        for n in range(first, min(last, self.frames)):
            values = []
            for _ in range(2):
                magnitude = int(2.0 ** self.random.uniform(0.0, math.log2(largest)))
                values.append(self.random.choice((-1, 1)) * magnitude)
            self.fixed[(slot, n)] = (max(-32768, values[0]), max(-32768, values[1]))

    def value(self, slot, n):
        if (slot, n) in self.fixed:
            return self.fixed[(slot, n)]
        sample = self.samples[slot][n]
        clamp = lambda v: max(-32768, min(32767, int(math.floor(v + 0.5))))
        return clamp(sample.real), clamp(sample.imag)


def directed(scenario, start):
    """Named cases, one after the other. Returns the next free frame."""
    cases = []
    amplitudes = {"full": FULL_SCALE, "quarter": FULL_SCALE / 4, "sixteenth": FULL_SCALE / 16}
    plan = [
        # slot, amplitude, degrees, window opening and closing relative to the burst start, preamble
        (0, "full", 0.0, 8, 24, True, "full amplitude, no offset"),
        (1, "quarter", 10.0, 8, 24, True, "quarter amplitude, +10 degrees"),
        (2, "sixteenth", -10.0, 8, 24, True, "sixteenth amplitude, -10 degrees"),
        (3, "full", 10.0, 2, 24, True, "window opens before the preamble ends"),
        (0, "quarter", -10.0, 14, 30, True, "window opens during the correlation peak"),
        (1, "full", 0.0, 20, 36, True, "window opens after the peak"),
        (2, "full", 0.0, 8, 24, False, "window over data without a preamble"),
        (3, None, 0.0, 8, 24, False, "window over noise alone"),
        (0, "sixteenth", 10.0, 8, 24, True, "sixteenth amplitude, +10 degrees"),
        (1, "full", -10.0, 8, 16, True, "window closes at the peak, aging goes on"),
        (2, "quarter", 0.0, -20, -4, True, "window closes before the burst"),
        (3, "sixteenth", 0.0, 8, 24, True, "sixteenth amplitude, no offset"),
    ]
    frame = start
    for slot, level, degrees, open_offset, close_offset, preamble, name in plan:
        scenario.noise(slot, frame, frame + 60, 40.0)
        if level is not None:
            amplitude = amplitudes[level]
            scenario.noise(slot, frame + 10, frame + 50, amplitude * 0.05)
            scenario.burst(slot, frame + 10, 40, amplitude, degrees, preamble)
        scenario.window(slot, frame + 10 + open_offset, frame + 10 + close_offset)
        cases.append((name, slot, frame + 10))
        frame += 15
    frame += 50

    # all four slots at once, different levels and offsets
    for slot, (level, degrees) in enumerate((("full", 10.0), ("quarter", -10.0), ("sixteenth", 0.0), ("quarter", 10.0))):
        amplitude = amplitudes[level]
        scenario.noise(slot, frame, frame + 60, 40.0 + amplitude * 0.03)
        scenario.burst(slot, frame + 10 + slot, 40, amplitude, degrees)
        scenario.window(slot, frame + 18 + slot, frame + 34 + slot)
    cases.append(("four slots together", -1, frame + 10))
    frame += 70

    # arm drops for one frame while a peak is held, the rising edge clears it
    scenario.noise(0, frame, frame + 60, 40.0)
    scenario.burst(0, frame + 10, 40, FULL_SCALE, 0.0)
    scenario.window(0, frame + 18, frame + 27)
    scenario.window(0, frame + 29, frame + 40)
    cases.append(("rising edge clears a held peak", 0, frame + 10))
    frame += 70

    # full-scale preambles, one on each negative corner
    for slot, negative in ((2, -32767), (3, -32768)):
        scenario.corner_preamble(slot, frame + 10, negative)
        scenario.extreme(slot, frame + 27, frame + 40)
        scenario.window(slot, frame + 18, frame + 34)
        cases.append((f"full-scale preamble on the corners, {negative}", slot, frame + 10))
    frame += 50

    # preambles at negative powers of two, with a second part whose dropped bits differ from shift to shift
    for slot, (length, other) in enumerate(((7, 63), (9, 252), (12, 2102), (14, 8402))):
        scenario.noise(slot, frame, frame + 50, 20.0)
        scenario.power_preamble(slot, frame + 10, length, other)
        scenario.window(slot, frame + 18, frame + 34)
        cases.append((f"preamble at -2^{length}", slot, frame + 10))
    frame += 50

    # back-to-back bursts on one slot, two windows
    scenario.noise(1, frame, frame + 100, 40.0)
    scenario.burst(1, frame + 10, 30, FULL_SCALE / 2, 5.0)
    scenario.burst(1, frame + 45, 30, FULL_SCALE / 8, -5.0)
    scenario.window(1, frame + 18, frame + 34)
    scenario.window(1, frame + 53, frame + 69)
    cases.append(("back-to-back bursts", 1, frame + 10))
    frame += 110
    return frame, cases


def stress(scenario, start, frames):
    """Random bursts, windows and full-scale samples on every slot."""
    rng = scenario.random
    for slot in range(SLOTS):
        frame = start
        while frame < start + frames - 60:
            kind = rng.random()
            length = rng.randint(20, 45)
            amplitude = FULL_SCALE * rng.choice((1.0, 0.5, 0.25, 0.0625, 0.02, 0.004))
            degrees = rng.uniform(-30.0, 30.0)
            scenario.noise(slot, frame, frame + length + 10, rng.choice((1.0, 20.0, 200.0, 2000.0)))
            if kind < 0.5:
                scenario.burst(slot, frame + 5, length, amplitude, degrees)
            elif kind < 0.65:
                scenario.burst(slot, frame + 5, length, amplitude, degrees, with_preamble=False)
            elif kind < 0.75:
                scenario.extreme(slot, frame + 5, frame + 5 + length)
            elif kind < 0.9:
                scenario.scattered(slot, frame + 5, frame + 5 + length, 32768)
            else:
                scenario.scattered(slot, frame + 5, frame + 5 + length, 6)

            # windows of any length, some split by short gaps, none near the end of the part
            position = frame + rng.randint(0, 20)
            while position < frame + length + 5:
                width = rng.randint(1, 18)
                scenario.window(slot, position, min(position + width - 1, start + frames - 20))
                position += width + rng.randint(1, 6)
            frame += length + rng.randint(8, 20)
    return start + frames


def quiet(scenario, first, last):
    """True when no slot is armed in frames first to last - 1."""
    for slot in range(SLOTS):
        for n in range(max(0, first), min(scenario.frames, last)):
            if scenario.arm[slot][n]:
                return False
    return True


def build(seed):
    scenario = Scenario(4400, seed)
    frame = SETTLE_FRAMES + 2
    frame, cases = directed(scenario, frame)
    directed_end = frame

    # threshold 0 and 31, then random thresholds in the stress part
    for threshold, length in ((0, 150), (31, 150)):
        for n in range(frame, frame + length):
            scenario.threshold[n] = threshold
        frame = stress(scenario, frame, length)
        frame += 12
    for n in range(frame, scenario.frames):
        scenario.threshold[n] = 10

    # a reset and a closed clock gate in quiet stretches
    stress_start = frame
    frame = stress(scenario, frame, 1200)
    frame += 12
    scenario.resets.append(frame)
    frame += RESET_FRAMES + SETTLE_FRAMES + 2
    frame = stress(scenario, frame, 300)
    frame += 12
    scenario.gates.append((4 * frame + 1, 37))
    frame += 10 + SETTLE_FRAMES
    for part in range(4):
        length = 180
        threshold = scenario.random.choice((2, 6, 10, 14, 20))
        for n in range(frame, frame + length):
            scenario.threshold[n] = threshold
        frame = stress(scenario, frame, length)
        frame += 12
    # a threshold that changes every frame
    for n in range(frame, frame + 300):
        scenario.threshold[n] = scenario.random.randint(0, 31)
    frame = stress(scenario, frame, 300)
    frame += 12
    for n in range(frame, scenario.frames):
        scenario.threshold[n] = 10
    scenario.frames_used = frame + 10
    scenario.cases = cases
    scenario.directed_end = directed_end
    scenario.stress_start = stress_start
    for reset in scenario.resets:
        assert quiet(scenario, reset - 8, reset + RESET_FRAMES + SETTLE_FRAMES)
    for first, length in scenario.gates:
        assert quiet(scenario, first // 4 - 8, (first + length) // 4 + SETTLE_FRAMES)
    return scenario


def expected_events(scenario):
    """Run the model slot by slot; a reset restarts it after the reset frames."""
    events = []
    scenario.sample_shifts = set()
    scenario.product_shifts = set()
    scenario.largest_product = 0
    for slot in range(SLOTS):
        model = Acquisition()
        previous = (0, 0)
        for n in range(scenario.frames_used):
            if any(first <= n < first + RESET_FRAMES for first in scenario.resets):
                model = Acquisition()
                continue
            sample = scenario.value(slot, n)
            scaled = scale(sample)
            d_i, d_q = differential(scaled, previous)
            previous = scaled
            scenario.sample_shifts.add(max(0, max(abs(sample[0]), abs(sample[1])).bit_length() - 7))
            scenario.product_shifts.add(max(0, max(abs(d_i), abs(d_q)).bit_length() - 3))
            scenario.largest_product = max(scenario.largest_product, abs(d_i), abs(d_q))
            detection = model.step(n, sample, bool(scenario.arm[slot][n]), scenario.threshold[n])
            if detection is not None:
                cycle = 4 * n + slot + EVENT_LATENCY
                events.append((cycle, slot, detection.peak, detection.freq & 0xFFFF, detection.best))
    events.sort()
    return events


def write(scenario, events, folder):
    os.makedirs(folder, exist_ok=True)
    cycles = 4 * scenario.frames_used
    gate_closed = set()
    for first, length in scenario.gates:
        gate_closed.update(range(first, first + length))
    valid = random.Random(7)
    # the unit takes the threshold with slot 0 alone, so the other cycles carry stray values
    stray = random.Random(11)
    with open(os.path.join(folder, "stimulus.txt"), "w") as stimulus:
        for t in range(cycles):
            n = t // 4
            slot = t % 4
            reset = 1 if t < 4 * RESET_FRAMES or any(4 * r <= t < 4 * (r + RESET_FRAMES) for r in scenario.resets) else 0
            gate = 0 if t in gate_closed else 1
            i, q = scenario.value(slot, n)
            data = ((q & 0xFFFF) << 16) | (i & 0xFFFF)
            arm = scenario.arm[slot][n]
            # frame n takes the threshold present with slot 0 of frame n + 1
            threshold = scenario.threshold[max(n - 1, 0)] if slot == 0 else stray.randint(0, 31)
            stimulus.write(f"{reset:x} {gate:x} {int(slot == 0):x} {valid.randint(0, 1):x} {arm:x} "
                           f"{threshold:02x} {data:08x}\n")
    with open(os.path.join(folder, "expect.txt"), "w") as expect:
        for cycle, slot, peak, freq, _ in events:
            expect.write(f"{cycle:x} {slot:x} {peak:03x} {freq:04x}\n")
    return cycles


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    print(f"acq_cases: building the scenario, seed {arguments.seed}", flush=True)
    scenario = build(arguments.seed)
    print(f"acq_cases: running the model over {scenario.frames_used} frames", flush=True)
    events = expected_events(scenario)
    cycles = write(scenario, events, arguments.folder)
    directed_events = sum(1 for e in events if e[4] < scenario.directed_end)
    print(f"acq_cases: {cycles} cycles, {len(events)} events ({directed_events} in the directed part)", flush=True)
    print(f"acq_cases: sample shifts covered: {len(scenario.sample_shifts)} of 10, product shifts covered: "
          f"{len(scenario.product_shifts)} of 14, largest product magnitude {scenario.largest_product}", flush=True)
    for name, slot, start in scenario.cases:
        found = [e for e in events if (slot < 0 or e[1] == slot) and start <= e[4] < start + 45]
        summary = ", ".join(f"slot {e[1]} best {e[4] - start} peak {e[2]} freq {e[3] - 65536 if e[3] >= 32768 else e[3]}"
                            for e in found) or "no event"
        print(f"acq_cases:   {name}: {summary}", flush=True)


if __name__ == "__main__":
    main()
