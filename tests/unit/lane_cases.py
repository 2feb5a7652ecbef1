#!/usr/bin/env python3
"""Lane unit test: write the per-cycle stimulus and the expected lane outputs.

Cycle c is the clock period that starts at rising edge c. The stimulus of cycle c is
applied in that period and sampled at edge c + 1; the outputs of cycle c are the
register values after edge c. A lane port sample of cycle P is in the lane input
register in cycle P + 3, leaves the delay line in cycle P + 259, and its tracker
output is in the equalizer registers in cycle P + 267. The expected tracker outputs
come from the reference model's Tracker class, one per slot.

Output files, integers in hex:
  stimulus.txt  per cycle: RST OPEN VALID FIRST SLOT DATA CHECK BURST START ONU CHAN PHASE FREQ GAIN KP KI
  expect.txt    per cycle: VALID I Q CHAN START ONU WB_VALID WB_SLOT WB_PHASE WB_FREQ WB_GAIN
"""

import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from limpkin_model import Tracker, preamble_symbols, rne  # noqa: E402
from limpkin_model.tables import ROTATOR_COS, ROTATOR_SIN  # noqa: E402

SLOTS = 4
TRANSPORT = 3
DELAY = 256
TRACK = 8
WRITEBACK = 12
RESET_CYCLES = 8
FIRST_PORT_CYCLE = 16
RESET_LENGTH = 16


def to_hex(value, width):
    return format(value & ((1 << width) - 1), "x")


class Case:
    """Frames of four slots, a burst schedule per slot and the lane controls."""

    def __init__(self, frames, seed, kp, ki):
        self.frames = frames
        self.random = random.Random(seed)
        self.kp = kp
        self.ki = ki
        self.samples = [[(0, 0)] * frames for _ in range(SLOTS)]
        self.frame_valid = [1] * frames
        self.bursts = []
        self.cycles = FIRST_PORT_CYCLE + 4 * frames + DELAY + TRANSPORT + WRITEBACK + 24
        self.reset = [0] * self.cycles
        self.open = [1] * self.cycles
        self.resets = []
        self.coverage = dict.fromkeys(("rotator halves", "gain halves", "saturated outputs", "full-scale inputs",
                                       "frequency at a limit"), 0)
        for cycle in range(RESET_CYCLES):
            self.reset[cycle] = 1

    # lane port cycle of slot s in frame m, and its tracker input cycle
    @staticmethod
    def port_cycle(frame, slot):
        return FIRST_PORT_CYCLE + 4 * frame + slot

    def tracker_cycle(self, frame, slot):
        return self.port_cycle(frame, slot) + TRANSPORT + DELAY

    def fill_noise(self, deviation):
        for slot in range(SLOTS):
            for frame in range(self.frames):
                self.samples[slot][frame] = self.gaussian(deviation)

    def gaussian(self, deviation):
        return (self.clip(self.random.gauss(0.0, deviation)), self.clip(self.random.gauss(0.0, deviation)))

    def extreme(self):
        if self.random.random() < 0.1:
            return self.random.choice((-32768, 32767))
        return self.random.randrange(-32768, 32768)

    @staticmethod
    def clip(value):
        return max(-32768, min(32767, int(round(value))))

    def add_burst(self, slot, first, length, kind):
        """QPSK symbols with a preamble, a frequency offset and noise, or raw full-range words."""
        symbols = preamble_symbols()
        while len(symbols) < length:
            symbols.append((self.random.choice((-1, 1)), self.random.choice((-1, 1))))
        amplitude = self.random.choice((1500.0, 6000.0, 20000.0, 30000.0))
        phase = self.random.uniform(0.0, 2.0 * math.pi)
        step = self.random.uniform(-0.05, 0.05)
        for k in range(length):
            frame = first + k
            if kind == "ties":
                self.samples[slot][frame] = (1024 * (2 * self.random.randrange(-16, 16) + 1),
                                             1024 * (2 * self.random.randrange(-16, 16) + 1))
                continue
            if kind == "raw":
                self.samples[slot][frame] = (self.extreme(), self.extreme())
                continue
            symbol_i, symbol_q = symbols[k]
            value = complex(symbol_i, symbol_q) / math.sqrt(2.0) * amplitude
            value *= cmath.exp(1j * (phase + step * k))
            noise = self.gaussian(amplitude * 0.05)
            self.samples[slot][frame] = (self.clip(value.real + noise[0]), self.clip(value.imag + noise[1]))
        gain = self.random.choice((256, 256, 300, 4095, self.random.randrange(4096)))
        load_phase = self.random.randrange(1 << 24)
        if kind == "ties":
            # a quadrant angle and no frequency keep the first two products exact halves
            load_phase = self.random.randrange(4) << 22
            load_freq = 0
        elif self.random.random() < 0.7:
            load_freq = (self.random.randrange(-32768, 32768) << 8) & 0xFFFFFF
        else:
            load_freq = self.random.choice((0x7FFFFF, 0x800000, self.random.randrange(1 << 24)))
        self.bursts.append({
            "slot": slot, "first": first, "length": length, "phase": load_phase, "freq": load_freq,
            "gain": gain, "onu": self.random.randrange(256), "chan": self.random.randrange(16),
        })

    def schedule(self, first_frame, last_frame, guards, slots=range(SLOTS)):
        """Bursts of several lengths on every slot, overlapping across slots."""
        for slot in slots:
            frame = first_frame + self.random.randrange(4)
            while True:
                length = self.random.choice((1, 2, 3, 17, 17, 24, 40, 64))
                if frame + length + 3 > last_frame:
                    break
                self.add_burst(slot, frame, length, self.random.choice(("qpsk", "qpsk", "raw", "ties")))
                frame += length + self.random.choice(guards)

    def invalidate(self, count):
        for _ in range(count):
            self.frame_valid[self.random.randrange(self.frames)] = 0

    def close_gate(self, first_frame, last_frame):
        """Close the lane for a length that is no multiple of four, while no burst is near."""
        start = self.tracker_cycle(first_frame, 0) + 2
        stop = self.tracker_cycle(last_frame, 0) + 1
        for cycle in range(start, stop):
            self.open[cycle] = 0

    def apply_reset(self, cycle):
        self.resets.append(cycle)
        for offset in range(RESET_LENGTH):
            self.reset[cycle + offset] = 1

    def driven(self, burst, frame):
        """The controller drops a burst at a reset, so later samples are no burst samples."""
        begin = self.tracker_cycle(burst["first"], burst["slot"])
        cycle = self.tracker_cycle(frame, burst["slot"])
        return not any(begin <= reset <= cycle for reset in self.resets)

    def dropped(self, cycle):
        """A result still in the pipeline when the reset arrives never reaches the outputs."""
        return any(reset - 7 <= cycle - TRACK <= reset + RESET_LENGTH - 1 for reset in self.resets)

    def tracker_inputs(self):
        by_cycle = {}
        for burst in self.bursts:
            for k in range(burst["length"]):
                frame = burst["first"] + k
                if self.driven(burst, frame):
                    by_cycle[self.tracker_cycle(frame, burst["slot"])] = (burst, k == 0)
        return by_cycle

    # expected outputs per cycle, from one model tracker per slot
    def expected(self, by_cycle):
        outputs = {}
        writebacks = {}
        for slot in range(SLOTS):
            tracker = Tracker()
            pending_resets = sorted(self.resets)
            for frame in range(self.frames):
                cycle = self.tracker_cycle(frame, slot)
                if pending_resets and cycle > pending_resets[0]:
                    pending_resets.pop(0)
                    tracker.reset()
                entry = by_cycle.get(cycle)
                first = entry is not None and entry[1]
                load = None
                if first:
                    load = (entry[0]["phase"], entry[0]["freq"], entry[0]["gain"])
                if entry is not None:
                    self.tally(self.samples[slot][frame], load[0] if first else tracker.phase,
                               load[2] if first else tracker.gain, tracker.freq)
                result = tracker.step(self.samples[slot][frame], entry is not None, first, load, self.kp, self.ki)
                if entry is not None and self.frame_valid[frame] and not self.dropped(cycle + TRACK):
                    outputs[cycle + TRACK] = (result.i, result.q, entry[0]["chan"], int(first), entry[0]["onu"])
                if result.writeback is not None:
                    writebacks[cycle] = (slot, result.writeback)
        return outputs, writebacks

    def tally(self, sample, phase, gain, freq):
        """Corner cases met by the burst samples: exact halves, saturation, extreme inputs."""
        angle = (phase >> 16) & 255
        cosine, sine = ROTATOR_COS[angle], ROTATOR_SIN[angle]
        rotated = (sample[0] * cosine + sample[1] * sine, sample[1] * cosine - sample[0] * sine)
        self.coverage["rotator halves"] += sum(value % 2048 == 1024 for value in rotated)
        scaled = [rne(value, 11) * gain for value in rotated]
        self.coverage["gain halves"] += sum(value % 4096 == 2048 for value in scaled)
        self.coverage["saturated outputs"] += sum(abs(rne(value, 12)) > 2047 for value in scaled)
        self.coverage["full-scale inputs"] += sum(value == -32768 for value in sample)
        self.coverage["frequency at a limit"] += int(freq in (-(1 << 23), (1 << 23) - 1))

    def delay_checked(self, cycle):
        """The delay line holds exactly 256 cycles once a reset has passed and none intervenes."""
        if cycle < RESET_CYCLES + 8:
            return 0
        for reset in self.resets:
            if reset - TRANSPORT - DELAY - 1 <= cycle <= reset + RESET_LENGTH + 8:
                return 0
        return 1

    def write(self, folder):
        by_cycle = self.tracker_inputs()
        outputs, writebacks = self.expected(by_cycle)

        # port samples
        port = {}
        for frame in range(self.frames):
            for slot in range(SLOTS):
                port[self.port_cycle(frame, slot)] = (frame, slot)

        with open(os.path.join(folder, "stimulus.txt"), "w") as stimulus:
            for cycle in range(self.cycles):
                valid = first = slot = data = check = 0
                if cycle in port:
                    frame, slot = port[cycle]
                    valid = self.frame_valid[frame]
                    first = int(slot == 0)
                    sample_i, sample_q = self.samples[slot][frame]
                    data = ((sample_q & 0xFFFF) << 16) | (sample_i & 0xFFFF)
                    check = self.delay_checked(cycle)

                # load fields carry noise except at a takeover
                burst_bit = start = 0
                onu = self.random.randrange(256)
                chan = self.random.randrange(16)
                phase = self.random.randrange(1 << 24)
                freq = self.random.randrange(1 << 24)
                gain = self.random.randrange(1 << 12)
                if cycle in by_cycle:
                    burst, is_first = by_cycle[cycle]
                    burst_bit = 1
                    start = int(is_first)
                    if is_first:
                        onu, chan = burst["onu"], burst["chan"]
                        phase, freq, gain = burst["phase"], burst["freq"], burst["gain"]
                fields = (self.reset[cycle], self.open[cycle], valid, first, slot, data, check, burst_bit, start,
                          onu, chan, phase, freq, gain, self.kp, self.ki)
                widths = (1, 1, 1, 1, 2, 32, 1, 1, 1, 8, 4, 24, 24, 12, 4, 4)
                stimulus.write(" ".join(to_hex(value, width) for value, width in zip(fields, widths)) + "\n")

        with open(os.path.join(folder, "expect.txt"), "w") as expect:
            for cycle in range(self.cycles):
                fields = [0] * 11
                if cycle in outputs:
                    out_i, out_q, chan, start, onu = outputs[cycle]
                    fields[0:6] = [1, out_i, out_q, chan, start, onu]
                if cycle in writebacks:
                    slot, state = writebacks[cycle]
                    fields[6:11] = [1, slot, state.phase, state.freq, state.gain]
                widths = (1, 12, 12, 4, 1, 8, 1, 2, 24, 24, 12)
                expect.write(" ".join(to_hex(value, width) for value, width in zip(fields, widths)) + "\n")
        return len(outputs), len(writebacks)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--kp", type=int, default=7)
    parser.add_argument("--ki", type=int, default=2)
    parser.add_argument("--frames", type=int, default=420)
    args = parser.parse_args()

    case = Case(args.frames, args.seed, args.kp, args.ki)
    case.fill_noise(200.0)

    # bursts, a closed lane in a quiet gap, a reset during bursts, bursts again
    quiet_first = 150
    quiet_last = 170
    reset_frame = 250
    case.schedule(0, quiet_first - 6, (3, 4, 9, 33))
    case.close_gate(quiet_first, quiet_last)
    case.schedule(quiet_last + 2, reset_frame - 40, (3, 5, 12))
    case.add_burst(1, reset_frame - 30, 40, "qpsk")
    case.add_burst(2, reset_frame - 2, 20, "qpsk")
    case.add_burst(3, reset_frame - 36, 37, "raw")
    case.apply_reset(case.tracker_cycle(reset_frame, 1))
    case.schedule(reset_frame + 72, args.frames - 4, (3, 4, 20))
    case.invalidate(args.frames // 10)

    os.makedirs(args.folder, exist_ok=True)
    outputs, writebacks = case.write(args.folder)
    print(f"lane_cases: seed {args.seed}, KP {args.kp}, KI {args.ki}, {len(case.bursts)} bursts, "
          f"{case.cycles} cycles, {outputs} valid outputs and {writebacks} write-backs expected")
    print("lane_cases: burst samples with " + ", ".join(f"{name} {count}" for name, count in case.coverage.items()))


if __name__ == "__main__":
    main()
