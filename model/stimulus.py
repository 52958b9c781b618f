import math
import random
from dataclasses import dataclass

import numpy as np

import rake_model

PHASES = 16
PULSE_SPAN = 4
PULSE_ROLLOFF = 0.5
UNITY = 256


@dataclass
class PathSpec:
    delay: int
    amplitude: float
    phase: float
    rotation: float = 0.0

    def gain(self, block):
        # per-block gain in 1/256, rounded once so the stimulus is integer from here on
        angle = math.radians(self.phase + self.rotation * block)
        return (
            round(UNITY * self.amplitude * math.cos(angle)),
            round(UNITY * self.amplitude * math.sin(angle)),
        )


@dataclass
class BranchSpec:
    paths: list
    offset: int = 0
    noise: int = 0


def pulse():
    # raised cosine at 1/16 chip, in 1/256, indexed from -span to +span chips
    table = []
    for index in range(-PULSE_SPAN * PHASES, PULSE_SPAN * PHASES + 1):
        t = index / PHASES
        if abs(abs(2 * PULSE_ROLLOFF * t) - 1) < 1e-12:
            value = math.pi / 4 * math.sin(math.pi / (2 * PULSE_ROLLOFF)) / (math.pi / (2 * PULSE_ROLLOFF))
        elif t == 0:
            value = 1.0
        else:
            value = (
                math.sin(math.pi * t) / (math.pi * t)
                * math.cos(math.pi * PULSE_ROLLOFF * t)
                / (1 - (2 * PULSE_ROLLOFF * t) ** 2)
            )
        table.append(round(UNITY * value))
    return np.array(table, dtype=np.int64)


def transmit(n_blocks, config, pilot_amplitude, data_amplitude, generator):
    # pilot on I alone, so the combined symbol comes out unrotated
    pilot = rake_model.pilot_code(config.pilot_seed)
    code = rake_model.data_code(config.data_seed)
    sf = config.sf
    chips_i = np.zeros(n_blocks * rake_model.CHIPS, dtype=np.int64)
    chips_q = np.zeros(n_blocks * rake_model.CHIPS, dtype=np.int64)
    symbols = []
    for block in range(n_blocks):
        for first in range(0, rake_model.CHIPS, sf):
            bits = generator.getrandbits(2)
            symbol = (1 - 2 * (bits & 1), 1 - 2 * (bits >> 1))
            symbols.append(symbol)
            for chip in range(first, first + sf):
                index = block * rake_model.CHIPS + chip
                chips_i[index] = pilot_amplitude * pilot[chip] + data_amplitude * code[chip] * symbol[0]
                chips_q[index] = data_amplitude * code[chip] * symbol[1]
    return chips_i, chips_q, symbols


def response(branch, block, shape):
    # complex response at half-chip spacing, first entry at sample offset -span*2
    half = PHASES // 2
    centre = PULSE_SPAN * PHASES
    lowest = -2 * PULSE_SPAN
    highest = max(path.delay for path in branch.paths) + 2 * PULSE_SPAN + 1
    response_i = np.zeros(highest - lowest + 1, dtype=np.int64)
    response_q = np.zeros(highest - lowest + 1, dtype=np.int64)
    for path in branch.paths:
        gain_i, gain_q = path.gain(block)
        for offset in range(lowest, highest + 1):
            index = half * (offset - path.delay) - branch.offset + centre
            if 0 <= index < len(shape):
                response_i[offset - lowest] += gain_i * shape[index]
                response_q[offset - lowest] += gain_q * shape[index]
    return response_i, response_q, lowest


def noise(count, level, generator):
    # sum of four uniform bytes, about 0.58 * level LSB rms after the shift
    values = np.zeros(count, dtype=np.int64)
    for index in range(count):
        total = 0
        for _ in range(4):
            total += generator.getrandbits(8) - 128
        values[index] = total
    return (values * level + 128) >> 8


def receive(chips_i, chips_q, branch, n_samples, generator):
    shape = pulse()
    n_blocks = len(chips_i) // rake_model.CHIPS
    padding = 64
    sum_i = np.zeros(n_samples + 2 * padding, dtype=np.int64)
    sum_q = np.zeros(n_samples + 2 * padding, dtype=np.int64)

    # channel, block by block
    for block in range(n_blocks):
        response_i, response_q, lowest = response(branch, block, shape)
        span = slice(block * rake_model.CHIPS, (block + 1) * rake_model.CHIPS)
        upsampled_i = np.zeros(2 * rake_model.CHIPS, dtype=np.int64)
        upsampled_q = np.zeros(2 * rake_model.CHIPS, dtype=np.int64)
        upsampled_i[::2] = chips_i[span]
        upsampled_q[::2] = chips_q[span]
        part_i = np.convolve(upsampled_i, response_i) - np.convolve(upsampled_q, response_q)
        part_q = np.convolve(upsampled_i, response_q) + np.convolve(upsampled_q, response_i)
        start = padding + block * rake_model.SAMPLES_PER_BLOCK + lowest
        sum_i[start:start + len(part_i)] += part_i
        sum_q[start:start + len(part_q)] += part_q

    signal_i = (sum_i[padding:padding + n_samples] + (1 << 15)) >> 16
    signal_q = (sum_q[padding:padding + n_samples] + (1 << 15)) >> 16

    # noise and 8-bit quantization
    signal_i = signal_i + noise(n_samples, branch.noise, generator)
    signal_q = signal_q + noise(n_samples, branch.noise, generator)
    clipped = int(np.count_nonzero((signal_i > 127) | (signal_i < -128)))
    clipped += int(np.count_nonzero((signal_q > 127) | (signal_q < -128)))
    return np.clip(signal_i, -128, 127), np.clip(signal_q, -128, 127), clipped


def generate(n_blocks, config, branches, pilot_amplitude, data_amplitude, seed):
    generator = random.Random(seed)
    chips_i, chips_q, symbols = transmit(n_blocks, config, pilot_amplitude, data_amplitude, generator)
    n_samples = n_blocks * rake_model.SAMPLES_PER_BLOCK
    received = []
    clipped = 0
    for branch in branches:
        samples_i, samples_q, count = receive(chips_i, chips_q, branch, n_samples, generator)
        received.append((samples_i, samples_q))
        clipped += count
    samples = [
        [(int(received[branch][0][index]), int(received[branch][1][index])) for branch in range(rake_model.BRANCHES)]
        for index in range(n_samples)
    ]
    return samples, symbols, clipped
