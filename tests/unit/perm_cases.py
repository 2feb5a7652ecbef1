#!/usr/bin/env python3
"""Permutation network unit test: write the per-cycle stimulus and the expected outputs.

The expected lanes come from the reference model's permute and pack_table.
Output files, one line per cycle, integers in hex:
  stimulus.txt  RST VALID FIRST DATA TABLE
  expect.txt    CHECK VALID FIRST DATA   (CHECK bit 0: flags, bit 1: data)
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from limpkin_model import IDENTITY, pack_table, permute, unpack_table  # noqa: E402

LATENCY = 6


def random_table(generator):
    kind = generator.choice(("identity", "permutation", "permutation", "any"))
    if kind == "identity":
        return pack_table(IDENTITY)
    if kind == "permutation":
        table = list(range(16))
        generator.shuffle(table)
        return pack_table(table)
    # the network reads whatever the table says, one to one or not
    return pack_table([generator.randrange(16) for _ in range(16)])


class Case:
    def __init__(self, seed):
        self.generator = random.Random(seed)
        self.lines = []
        self.frames = []
        self.table = pack_table(IDENTITY)

    def line(self, reset, valid, first, data):
        # the table changes at any cycle, not only at frame boundaries
        if self.generator.random() < 0.3:
            self.table = random_table(self.generator)
        self.lines.append((reset, valid, first, data, self.table))

    def idle(self, count, reset=False):
        for _ in range(count):
            self.line(int(reset), self.generator.randint(0, 1), 0, self.generator.getrandbits(128))

    def stream(self, count):
        for _ in range(count):
            valid = int(self.generator.random() < 0.8)
            start = len(self.lines)
            for k in range(4):
                self.line(0, valid, int(k == 0), self.generator.getrandbits(128))
            self.frames.append(start)

    def expected(self):
        count = len(self.lines)
        check = [0] * count
        valid = [0] * count
        first = [0] * count
        data = [0] * count

        stages = None
        for cycle in range(count):
            if stages is not None:
                check[cycle] = 1
                valid[cycle], first[cycle] = stages[-1]
            reset, line_valid, line_first, _, _ = self.lines[cycle]
            if reset:
                stages = [(0, 0)] * LATENCY
            elif stages is not None:
                stages = [(line_valid, line_first)] + stages[:-1]

        resets = [cycle for cycle, line in enumerate(self.lines) if line[0]]
        for start in self.frames:
            if any(start <= r <= start + LATENCY + 3 for r in resets):
                continue
            bins = [(self.lines[start + b % 4][3] >> (32 * (b // 4))) & 0xFFFFFFFF for b in range(16)]
            slots = permute(bins, unpack_table(self.lines[start][4]))
            for s in range(4):
                cycle = start + LATENCY + s
                if cycle < count:
                    check[cycle] |= 2
                    data[cycle] = sum(slots[4 * lane + s] << (32 * lane) for lane in range(4))
        return check, valid, first, data


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    case = Case(arguments.seed)
    case.idle(5, reset=True)
    case.idle(3)
    case.stream(200)
    case.idle(2, reset=True)
    case.idle(1)
    case.stream(100)
    case.idle(LATENCY + 2)

    check, valid, first, data = case.expected()
    os.makedirs(arguments.folder, exist_ok=True)
    with open(os.path.join(arguments.folder, "stimulus.txt"), "w") as handle:
        for reset, line_valid, line_first, word, table in case.lines:
            handle.write(f"{reset:x} {line_valid:x} {line_first:x} {word:032x} {table:016x}\n")
    with open(os.path.join(arguments.folder, "expect.txt"), "w") as handle:
        for cycle in range(len(case.lines)):
            handle.write(f"{check[cycle]:x} {valid[cycle]:x} {first[cycle]:x} {data[cycle]:032x}\n")
    frames = sum(1 for c in check if c & 2) // 4
    print(f"perm_cases: {len(case.lines)} cycles, {frames} frames to check, seed {arguments.seed}")


if __name__ == "__main__":
    main()
