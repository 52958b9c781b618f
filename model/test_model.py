import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import rake_model
import stimulus
from rake_model import Config, Timing
from stimulus import BranchSpec, PathSpec

TAPS = 16


def period(next_state, seed, bits):
    state = next_state(seed)
    steps = 1
    while state != seed and steps <= 1 << bits:
        state = next_state(state)
        steps += 1
    return steps


def run_samples(samples, config, n_blocks):
    n_samples = n_blocks * rake_model.SAMPLES_PER_BLOCK
    timing = Timing(n_samples, n_samples, n_samples, n_samples)
    return rake_model.run(samples, config, timing, TAPS)


def random_samples(n_blocks, seed):
    generator = random.Random(seed)
    return [
        [(generator.randint(-128, 127), generator.randint(-128, 127)) for _ in range(rake_model.BRANCHES)]
        for _ in range(n_blocks * rake_model.SAMPLES_PER_BLOCK)
    ]


# checks

def check_code_period(next_state=rake_model.pilot_next, seed=0x1FF, bits=9, expected=511):
    found = period(next_state, seed, bits)
    assert found == expected, f"period {found}, expected {expected}"


def check_weight_end(samples=None, weight=rake_model.weight_accumulator):
    samples = samples or random_samples(6, 1)
    segment = run_samples(samples, Config(), 6)[0]
    for branch in range(rake_model.BRANCHES):
        history = [[(0, 0)] * TAPS] * 4
        for block in segment.blocks:
            oldest = history[0]
            previous = [tuple(sum(raw[tap][part] for raw in history) for part in range(2)) for tap in range(TAPS)]
            history = history[1:] + [block.raw[branch]]
            current = [tuple(sum(raw[tap][part] for raw in history) for part in range(2)) for tap in range(TAPS)]
            for tap in range(TAPS):
                for part in range(2):
                    delta = block.raw[branch][tap][part] - oldest[tap][part]
                    last = weight(previous[tap][part], delta, rake_model.CHIPS - 1)
                    assert last == 256 * current[tap][part], (
                        f"branch {branch} block {block.block} tap {tap}: A(255) {last}, 256 S {256 * current[tap][part]}"
                    )


def check_single_path(tap=TAPS // 2):
    amplitude = 40
    config = Config()
    n_blocks = 5
    path = PathSpec(TAPS // 2, 0.54, -33.7)
    samples, _, clipped = stimulus.generate(n_blocks, config, [BranchSpec([path])] * 4, amplitude, 0, 7)
    assert clipped == 0
    segment = run_samples(samples, config, n_blocks)[0]

    # the path gain is in 1/256, and every sample rounds by half an lsb
    gain = path.gain(0)
    expected = (amplitude * gain[0], amplitude * gain[1])
    tolerance = 128
    # the last block's final windows run past the end of the stimulus
    for block in segment.blocks[:-1]:
        for branch in range(rake_model.BRANCHES):
            raw = block.raw[branch][tap]
            assert abs(raw[0] - expected[0]) <= tolerance and abs(raw[1] - expected[1]) <= tolerance, (
                f"block {block.block} tap {tap}: raw {raw}, expected {expected}"
            )
    smoothed = segment.blocks[3].smoothed[0][tap]
    assert abs(smoothed[0] - expected[0]) <= tolerance and abs(smoothed[1] - expected[1]) <= tolerance, (
        f"tap {tap}: smoothed {smoothed}, expected {expected}"
    )


def check_zero_stream(samples=None):
    n_blocks = 3
    samples = samples or [[(0, 0)] * rake_model.BRANCHES] * (n_blocks * rake_model.SAMPLES_PER_BLOCK)
    config = Config(dll_enable=1, threshold=0)
    segment = run_samples(samples, config, n_blocks)[0]
    assert all(symbol == (0, 0) for symbol in segment.symbols), "nonzero symbol"
    assert all(step == 0 for steps in segment.steps for step in steps), "nonzero step"
    assert all(word == 0 for block in segment.blocks for image in block.images for word in image), "nonzero estimate"


def check_segments(carrier_on=9 * 512 + 100, expected=((0, 6), (10, 4))):
    n_samples = 14 * 512
    timing = Timing(n_samples, 5 * 512 + 200, carrier_on, n_samples)
    found = tuple(rake_model.find_segments(timing))
    assert found == expected, f"segments {found}, expected {expected}"


def check_rounding(rounding=rake_model.rnd):
    found = [rounding(value, 2) for value in (5, 6, -5, -6, -7)] + [rounding(-3, 0)]
    assert found == [1, 2, -1, -1, -2, -3], f"rounded {found}"
    assert rake_model.sat(40000, 16) == 32767 and rake_model.sat(-40000, 16) == -32768


# tests

def test_pilot_period():
    check_code_period()


def test_data_period():
    check_code_period(rake_model.data_next, 0x7FF, 11, 2047)


def test_weight_end():
    check_weight_end()


def test_single_path():
    check_single_path()


def test_zero_stream():
    check_zero_stream()


def test_segments():
    check_segments()
    n_samples = 12 * 512
    timing = Timing(n_samples, n_samples, n_samples, 3 * 512 + 200)
    assert rake_model.find_segments(timing) == [(0, 4), (4, 8)]


def test_rounding():
    check_rounding()


def main():
    failed = 0
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                print(f"pass {name}")
            except AssertionError as error:
                failed += 1
                print(f"FAIL {name}: {error}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
