#!/usr/bin/env python3
"""Filter unit test: write the per-cycle stimulus and the expected outputs.

The expected branch outputs come from the reference model's Filterbank, frame by frame.
Output files, one line per cycle, integers in hex:
  stimulus.txt  RST VALID I0 Q0 I1 Q1
  expect.txt    CHECK VALID FIRST DATA   (CHECK bit 0: flags, bit 1: data)
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from limpkin_model import Filterbank  # noqa: E402

LATENCY = 35
RESET_CYCLES = 16
MASK16 = 0xFFFF


class Case:
    def __init__(self, taps, seed):
        self.taps = taps
        self.generator = random.Random(seed)
        self.lines = []
        self.runs = []

    def sample(self, style):
        if style == "full":
            return self.generator.randint(-128, 127)
        if style == "extreme":
            return self.generator.choice((-128, 127))
        return self.generator.randint(-3, 3)

    def reset(self, count=RESET_CYCLES):
        for _ in range(count):
            self.lines.append((1, self.generator.randint(0, 1), *[self.generator.randint(-128, 127) for _ in range(4)]))

    def stream(self, frames):
        """Input cycles 0 .. 4 frames - 1 after the reset above."""
        start = len(self.lines)
        style = "full"
        invalid_left = 0
        for _ in range(4 * frames):
            if self.generator.random() < 0.05:
                style = self.generator.choice(("full", "full", "extreme", "small"))
            if invalid_left == 0 and self.generator.random() < 0.01:
                invalid_left = self.generator.randint(1, 12)
            valid = 0 if invalid_left else 1
            invalid_left = max(0, invalid_left - 1)
            self.lines.append((0, valid, *[self.sample(style) for _ in range(4)]))
        self.runs.append((start, frames))

    def expected(self):
        count = len(self.lines)
        check = [0] * count
        valid = [0] * count
        first = [0] * count
        data = [0] * count

        # flags are known from the first reset on, low until frame 0 leaves
        first_reset = next(cycle for cycle, line in enumerate(self.lines) if line[0])
        for cycle in range(first_reset + 1, count):
            check[cycle] = 1

        # Input cycle t sits in the input register one cycle after it is driven. A later reset cuts a run
        # off from the cycle after its first line on.
        resets = [cycle for cycle, line in enumerate(self.lines) if line[0]]
        for start, frames in self.runs:
            cutoff = min([r for r in resets if r > start] + [count - 1])
            bank = Filterbank(self.taps)
            for m in range(frames):
                chunk = []
                for k in range(4):
                    _, line_valid, i0, q0, i1, q1 = self.lines[start + 4 * m + k]
                    chunk.append((line_valid, i0, q0))
                    chunk.append((line_valid, i1, q1))
                frame_valid, u = bank.step(chunk)
                for k in range(4):
                    cycle = start + 4 * m + k + LATENCY + 1
                    if cycle > cutoff:
                        continue
                    check[cycle] |= 2
                    valid[cycle] = int(frame_valid)
                    first[cycle] = int(k == 0)
                    word = 0
                    for j in range(4):
                        i, q = u[k + 4 * j]
                        word |= ((q & MASK16) << 16 | (i & MASK16)) << (32 * j)
                    data[cycle] = word
        return check, valid, first, data


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder")
    parser.add_argument("--taps", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    case = Case(arguments.taps, arguments.seed)
    for _ in range(5):
        case.lines.append((0, 1, 5, -5, 7, -7))
    case.reset()
    case.stream(120)
    case.reset()
    case.stream(80)

    check, valid, first, data = case.expected()
    os.makedirs(arguments.folder, exist_ok=True)
    with open(os.path.join(arguments.folder, "stimulus.txt"), "w") as handle:
        for reset, line_valid, i0, q0, i1, q1 in case.lines:
            handle.write(f"{reset:x} {line_valid:x} {i0 & 255:02x} {q0 & 255:02x} {i1 & 255:02x} {q1 & 255:02x}\n")
    with open(os.path.join(arguments.folder, "expect.txt"), "w") as handle:
        for cycle in range(len(case.lines)):
            handle.write(f"{check[cycle]:x} {valid[cycle]:x} {first[cycle]:x} {data[cycle]:032x}\n")
    frames = sum(1 for c in check if c & 2) // 4
    valid_frames = sum(1 for cycle in range(len(check)) if check[cycle] & 2 and first[cycle] and valid[cycle])
    print(f"pfb_cases: TAPS {arguments.taps}, {len(case.lines)} cycles, {frames} frames to check, "
          f"{valid_frames} of them valid, seed {arguments.seed}")


if __name__ == "__main__":
    main()
