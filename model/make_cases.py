import argparse
import sys
from dataclasses import dataclass
from pathlib import Path

import rake_model
import stimulus
from rake_model import Config, Timing
from stimulus import BranchSpec, PathSpec

ROOT = Path(__file__).resolve().parent.parent
PILOT_AMPLITUDE = 40
DATA_AMPLITUDE = 28


@dataclass
class Case:
    name: str
    n_blocks: int
    config: Config
    seed: int
    carrier_off: int = None
    carrier_on: int = None
    core_reset: int = None


def branches(taps):
    # delays in half chips around the reference tap, offsets in 1/16 chip
    centre = taps // 2
    return [
        BranchSpec(
            [
                PathSpec(centre - 2, 0.64, 30, 2),
                PathSpec(centre, 0.93, 110, -3),
                PathSpec(centre + 3, 0.41, 250, 5),
            ],
            offset=3,
            noise=10,
        ),
        BranchSpec(
            [
                PathSpec(centre - 1, 0.70, 200, 4),
                PathSpec(centre + 2, 0.50, 320, -2),
            ],
            offset=-4,
            noise=10,
        ),
        BranchSpec(
            [
                PathSpec(centre - 3, 0.40, 80, -4),
                PathSpec(centre, 0.75, 160, 3),
                PathSpec(centre + 1, 0.45, 290, 1),
            ],
            offset=1,
            noise=12,
        ),
        BranchSpec(
            [
                PathSpec(centre, 0.65, 10, -5),
                PathSpec(centre + 4, 0.45, 135, 2),
            ],
            offset=-2,
            noise=12,
        ),
    ]


def cases(taps):
    centre = taps // 2
    loop = dict(dll_enable=1, err_shift=12, ki_shift=2, threshold=0x200)
    # the scaled error is only a few lsb here, so its lowest bits decide the steps
    fine_loop = dict(dll_enable=1, err_shift=23, ki_shift=1, threshold=2)
    wide_loop = dict(dll_enable=1, err_shift=14, ki_shift=3, threshold=0x80)
    return [
        Case(
            "workload_sf8", 12,
            # weights twice those of the other cases, so that branch 0 clips often and branches 1 and 3 never
            Config(sf_code=0, weight_shift=3, sum_shift=3, sym_shift=12, ref_tap=centre, **loop),
            seed=8,
        ),
        Case(
            "workload_sf64", 10,
            Config(sf_code=3, weight_shift=4, sum_shift=3, sym_shift=13, ref_tap=centre,
                   pilot_seed=0x0A5, data_seed=0x3C1, **fine_loop),
            seed=64,
        ),
        Case(
            "workload_sf32", 10,
            # sum_shift 13 sets bits 3 and 2 of the shift, and weight_shift 0 lets the weights clip
            Config(sf_code=2, weight_shift=0, sum_shift=13, sym_shift=6, ref_tap=centre,
                   pilot_seed=0x0E9, data_seed=0x2D7, **wide_loop),
            seed=32,
        ),
        Case(
            "carrier_loss", 14,
            Config(sf_code=1, weight_shift=4, sum_shift=3, sym_shift=12, ref_tap=centre,
                   pilot_seed=0x133, data_seed=0x5E2),
            seed=16,
            carrier_off=5 * 512 + 200,
            carrier_on=9 * 512 + 100,
        ),
        Case(
            "core_reset", 12,
            # reset values throughout, because a core reset returns the registers to them
            Config(ref_tap=centre),
            seed=3,
            core_reset=3 * 512 + 200,
        ),
    ]


def hex_lines(values, bits):
    digits = (bits + 3) // 4
    return "".join(f"{rake_model.to_unsigned(value, bits):0{digits}x}\n" for value in values)


def write(path, values, bits):
    path.write_text(hex_lines(values, bits))


def make_case(case, taps, out):
    n_samples = case.n_blocks * rake_model.SAMPLES_PER_BLOCK
    timing = Timing(
        n_samples,
        n_samples if case.carrier_off is None else case.carrier_off,
        n_samples if case.carrier_on is None else case.carrier_on,
        n_samples if case.core_reset is None else case.core_reset,
    )
    samples, sent, clipped = stimulus.generate(
        case.n_blocks, case.config, branches(taps), PILOT_AMPLITUDE, DATA_AMPLITUDE, case.seed
    )
    segments = rake_model.run(samples, case.config, timing, taps)

    folder = out / case.name
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.glob("*.hex"):
        old.unlink()

    # case and registers
    header = [n_samples, timing.carrier_off, timing.carrier_on, timing.core_reset, len(segments)]
    for index in range(2):
        if index < len(segments):
            segment = segments[index]
            header += [segment.first_block, len(segment.blocks), len(segment.symbols)]
        else:
            header += [0, 0, 0]
    header.append(taps)
    write(folder / "case.hex", header, 32)
    write(folder / "config.hex", case.config.registers(), 32)

    # samples
    words = []
    for sample in samples:
        word = 0
        for part_i, part_q in sample:
            word = word << 16 | rake_model.to_unsigned(part_i, 8) << 8 | rake_model.to_unsigned(part_q, 8)
        words.append(word)
    write(folder / "samples.hex", words, 64)

    # expected results per segment
    for index, segment in enumerate(segments):
        write(
            folder / f"seg{index}_symbols.hex",
            [rake_model.to_unsigned(i, 8) << 8 | rake_model.to_unsigned(q, 8) for i, q in segment.symbols],
            16,
        )
        if case.config.dll_enable:
            write(
                folder / f"seg{index}_steps.hex",
                [steps[0] << 6 | steps[1] << 4 | steps[2] << 2 | steps[3] for steps in segment.steps],
                8,
            )
        write(folder / f"seg{index}_saturated.hex", [segment.saturated_branches], 4)
        write(
            folder / f"seg{index}_estimates.hex",
            [word for block in segment.blocks for image in block.images for word in image],
            32,
        )
        write(
            folder / f"seg{index}_psums.hex",
            [
                rake_model.to_unsigned(block.psums[branch][chip][0], 16) << 16
                | rake_model.to_unsigned(block.psums[branch][chip][1], 16)
                for block in segment.blocks
                for chip in range(rake_model.CHIPS)
                for branch in range(rake_model.BRANCHES)
            ],
            32,
        )

    return summary(case, segments, sent, clipped, n_samples)


def summary(case, segments, sent, clipped, n_samples):
    per_block = rake_model.CHIPS // case.config.sf
    symbols = [symbol for segment in segments for symbol in segment.symbols]
    errors = 0
    compared = 0
    for segment in segments:
        for position, symbol in enumerate(segment.symbols):
            reference = sent[segment.first_block * per_block + position]
            errors += (symbol[0] < 0) != (reference[0] < 0)
            errors += (symbol[1] < 0) != (reference[1] < 0)
            compared += 2
    values = [part for symbol in symbols for part in symbol]
    psums = sum(len(segment.blocks) for segment in segments) * rake_model.CHIPS * rake_model.BRANCHES
    steps = [step for segment in segments for block in segment.steps if block for step in block]
    return (
        f"{case.name}: segments {[(s.first_block, len(s.blocks), len(s.symbols)) for s in segments]}, "
        f"clipped samples {clipped}/{2 * 4 * n_samples}, "
        f"saturated psums {sum(s.saturated for s in segments)}/{psums} "
        f"(branches {[f'{s.saturated_branches:04b}' for s in segments]}), "
        f"symbols {min(values)}..{max(values)}, at limit {sum(v in (-128, 127) for v in values)}/{len(values)}, "
        f"sign errors {errors}/{compared}, "
        f"nonzero steps {sum(step != 0 for step in steps)}/{len(steps)}"
    )


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--package", type=Path, default=ROOT / "rtl" / "rake_pkg.sv")
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()

    taps = rake_model.read_taps(arguments.package)
    selected = [case for case in cases(taps) if not arguments.names or case.name in arguments.names]
    if arguments.names and len(selected) != len(arguments.names):
        sys.exit("unknown case name")
    for case in selected:
        print(make_case(case, taps, arguments.out), flush=True)


if __name__ == "__main__":
    main()
