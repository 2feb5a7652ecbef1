#!/usr/bin/env python3
"""FFT unit test: write the per-cycle stimulus and the expected outputs.

The expected bins come from the reference model's fft16 and output_words.
Output files, one line per cycle, integers in hex:
  stimulus.txt  RST VALID FIRST DATA
  expect.txt    CHECK VALID FIRST DATA   (CHECK bit 0: flags, bit 1: data)
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from limpkin_model import fft16, output_words, rotate_minus_j  # noqa: E402
from limpkin_model.tables import TWIDDLES  # noqa: E402

LATENCY = 12
BOUND = 16380
MASK16 = 0xFFFF
MODULUS = 1 << 16
HALF = 1 << 15


def pack(elements):
    word = 0
    for j, (i, q) in enumerate(elements):
        word |= ((q & MASK16) << 16 | (i & MASK16)) << (32 * j)
    return word


def frame_values(generator, kind):
    """Sixteen filter outputs u[p] for one frame."""
    if kind == "uniform":
        return [(generator.randint(-BOUND, BOUND), generator.randint(-BOUND, BOUND)) for _ in range(16)]
    if kind == "coarse":
        # multiples of 2048 make the twiddle products land on exact halves now and then
        return [(2048 * generator.randint(-7, 7), 2048 * generator.randint(-7, 7)) for _ in range(16)]
    if kind == "extreme":
        return [(generator.choice((-BOUND, BOUND)), generator.choice((-BOUND, BOUND))) for _ in range(16)]
    if kind == "tie":
        return tie_values(generator)
    # sparse: a few nonzero outputs
    values = [(0, 0)] * 16
    for _ in range(generator.randint(1, 3)):
        values[generator.randrange(16)] = (generator.randint(-BOUND, BOUND), generator.randint(-BOUND, BOUND))
    return values


def tie_component(generator, first, second):
    """Return (a, b), multiples of 4 within the bound, with first a + second b = HALF modulo 2^16."""
    while True:
        if first % 2:
            b = 4 * generator.randint(-BOUND // 4, BOUND // 4)
            a = ((HALF - second * b) * pow(first, -1, MODULUS)) % MODULUS
            a = a - MODULUS if a >= HALF else a
        else:
            a = 4 * generator.randint(-BOUND // 4, BOUND // 4)
            b = ((HALF - first * a) * pow(second, -1, MODULUS)) % MODULUS
            b = b - MODULUS if b >= HALF else b
        if abs(a) <= BOUND and abs(b) <= BOUND and a % 4 == 0 and b % 4 == 0:
            return a, b


def tie_row(generator, n1):
    """First-stage outputs B[n1][k1] that put the twiddle products of row n1 on exact halves."""
    row = [(4 * generator.randint(-BOUND // 4, BOUND // 4), 4 * generator.randint(-BOUND // 4, BOUND // 4))
           for _ in range(4)]
    diagonal = [k1 for k1 in (1, 2, 3) if (n1 * k1) % 4 == 2]
    if diagonal and generator.random() < 0.5:
        # W[2] and W[6] need a sum or difference of 2^15: one item and its negation two bins away
        k1 = generator.choice(diagonal)
        a = 2 * generator.randint(4, BOUND)
        item = generator.choice(((a, HALF - a), (-a, a - HALF), (-a, HALF - a), (a, a - HALF)))
        row = [(0, 0)] * 4
        row[k1] = item
        row[(k1 + 2) % 4] = (-item[0], -item[1])
        return row
    for k1 in (1, 2, 3):
        w_i, w_q = TWIDDLES[n1 * k1]
        if n1 * k1 in (1, 3, 9):
            if generator.random() < 0.5:
                row[k1] = tie_component(generator, w_i, -w_q)
            else:
                row[k1] = tie_component(generator, w_q, w_i)
    return row


def tie_values(generator):
    """Sixteen phase-corrected values v[p] whose twiddle products round from exact halves."""
    while True:
        v = [None] * 16
        for n1 in range(4):
            row = tie_row(generator, n1) if n1 else [(4 * generator.randint(-BOUND // 4, BOUND // 4),
                                                      4 * generator.randint(-BOUND // 4, BOUND // 4))
                                                     for _ in range(4)]
            # inverse of the first stage: v[n1 + 4 n2] = sum_k1 B[n1][k1] j^(n2 k1) / 4
            for n2 in range(4):
                total_i = 0
                total_q = 0
                for k1 in range(4):
                    i, q = rotate_minus_j(row[k1][0], row[k1][1], (-n2 * k1) % 4)
                    total_i += i
                    total_q += q
                v[n1 + 4 * n2] = (total_i // 4, total_q // 4) if total_i % 4 == 0 and total_q % 4 == 0 else None
        if all(item is not None and abs(item[0]) <= BOUND and abs(item[1]) <= BOUND for item in v):
            return v


class Case:
    def __init__(self, seed):
        self.generator = random.Random(seed)
        self.lines = []
        self.frames = []
        self.parity = 0

    def idle(self, count, reset=False):
        if reset:
            self.parity = 0
        for _ in range(count):
            self.lines.append((int(reset), self.generator.randint(0, 1), 0, self.generator.getrandbits(128)))

    def stream(self, count):
        kinds = ("uniform", "coarse", "extreme", "sparse", "tie", "tie")
        for _ in range(count):
            kind = self.generator.choice(kinds)
            values = frame_values(self.generator, kind)
            if kind == "tie" and self.parity:
                values = [values[(p + 8) % 16] for p in range(16)]
            self.parity ^= 1
            valid = int(self.generator.random() < 0.8)
            start = len(self.lines)
            for k in range(4):
                self.lines.append((0, valid, int(k == 0), pack(values[k + 4 * j] for j in range(4))))
            self.frames.append((start, values))

    def expected(self):
        count = len(self.lines)
        check = [0] * count
        valid = [0] * count
        first = [0] * count
        data = [0] * count

        # flags: a reset clears the whole delay
        stages = None
        for cycle in range(count):
            if stages is not None:
                check[cycle] = 1
                valid[cycle], first[cycle] = stages[-1]
            reset, line_valid, line_first, _ = self.lines[cycle]
            if reset:
                stages = [(0, 0)] * LATENCY
            elif stages is not None:
                stages = [(line_valid, line_first)] + stages[:-1]

        # data: frames counted from the last reset, parity from zero
        parity = 0
        reset_index = 0
        resets = [cycle for cycle, line in enumerate(self.lines) if line[0]]
        for start, values in self.frames:
            while reset_index < len(resets) and resets[reset_index] < start:
                reset_index += 1
                parity = 0
            bins = output_words(fft16(values, parity & 1))
            parity += 1
            clean = all(not (start <= r <= start + LATENCY + 3) for r in resets)
            for k in range(4):
                cycle = start + LATENCY + k
                if cycle < count and clean:
                    check[cycle] |= 2
                    data[cycle] = pack(bins[k])
        return check, valid, first, data


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    case = Case(arguments.seed)
    case.idle(6, reset=True)
    case.idle(5)
    case.stream(150)
    case.idle(3, reset=True)
    case.idle(2)
    case.stream(101)
    case.idle(LATENCY + 2)

    check, valid, first, data = case.expected()
    os.makedirs(arguments.folder, exist_ok=True)
    with open(os.path.join(arguments.folder, "stimulus.txt"), "w") as handle:
        for reset, line_valid, line_first, word in case.lines:
            handle.write(f"{reset:x} {line_valid:x} {line_first:x} {word:032x}\n")
    with open(os.path.join(arguments.folder, "expect.txt"), "w") as handle:
        for cycle in range(len(case.lines)):
            handle.write(f"{check[cycle]:x} {valid[cycle]:x} {first[cycle]:x} {data[cycle]:032x}\n")
    frames = sum(1 for c in check if c & 2) // 4
    print(f"fft_cases: {len(case.lines)} cycles, {frames} frames to check, seed {arguments.seed}")


if __name__ == "__main__":
    main()
