# Channel-domain scenarios for the block tests

import cmath
import math
import random

from limpkin_model import Block
from limpkin_model.stimulus import burst_symbols


class Scene:
    """FFT output per data frame: bursts at one symbol per frame over a noise floor."""

    def __init__(self, frames, noise=30.0, seed=1):
        generator = random.Random(seed)
        self.frames = frames
        self.bins = [[complex(generator.gauss(0.0, noise), generator.gauss(0.0, noise)) for _ in range(16)]
                     for _ in range(frames)]
        self.grants = []
        self.writes = {}

    def burst(self, channel, first, length, amplitude=4000.0, offset=0.0, phase=0.0, seed=None):
        symbols = burst_symbols(length, seed=first if seed is None else seed)
        for index, (symbol_i, symbol_q) in enumerate(symbols):
            n = first + index
            if n >= self.frames:
                break
            rotation = cmath.exp(1j * (2.0 * math.pi * offset * n + phase))
            self.bins[n][channel] += complex(symbol_i, symbol_q) * amplitude / math.sqrt(2.0) * rotation

    def grant(self, word, arrival):
        self.grants.append((arrival, word))

    def write(self, frame, address, data):
        self.writes.setdefault(frame, []).append((address, data))

    def frame_bins(self, n):
        return [(round(value.real), round(value.imag)) for value in self.bins[n]]

    def run(self, block=None, until=None, check=None):
        if block is None:
            block = Block(4)
        for arrival, word in self.grants:
            block.grant(word, arrival)
        for n in range(self.frames if until is None else until):
            for address, data in self.writes.get(n, []):
                block.write_register(address, data)
            block.frame_bins(self.frame_bins(n))
            if check is not None:
                check(block, n)
        return block


def lane_samples(scene, channel):
    return [scene.frame_bins(n)[channel] for n in range(scene.frames)]
