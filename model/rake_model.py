import re
from dataclasses import dataclass, field
from pathlib import Path

BRANCHES = 4
CHIPS = 256
SAMPLES_PER_BLOCK = 512
CYCLES_PER_BLOCK = 1024

START_MARGIN = 300
REJECT_MARGIN = 280
DRAIN_CYCLES = 2112
MIN_CARRIER_OFF = 2400
RESET_CYCLES = 8


def read_taps(package):
    text = Path(package).read_text()
    match = re.search(r"localparam\s+int\s+TAPS\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"no TAPS in {package}")
    taps = int(match.group(1))
    if taps not in (12, 16, 20, 24):
        raise ValueError(f"TAPS = {taps} is not supported")
    return taps


# number formats

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


# codes

def pilot_next(state):
    feedback = (state ^ (state >> 4)) & 1
    return (state >> 1) | (feedback << 8)


def data_next(state):
    feedback = (state ^ (state >> 2)) & 1
    return (state >> 1) | (feedback << 10)


def code_chips(seed, next_state, length=CHIPS):
    chips = []
    state = seed
    for _ in range(length):
        chips.append(-1 if state & 1 else 1)
        state = next_state(state)
    return chips


def pilot_code(seed):
    return code_chips(seed & 0x1FF, pilot_next)


def data_code(seed):
    return code_chips(seed & 0x7FF, data_next)


# registers

@dataclass
class Config:
    sf_code: int = 0
    weight_shift: int = 4
    sum_shift: int = 3
    sym_shift: int = 11
    ref_tap: int = 8
    pilot_seed: int = 0x1FF
    data_seed: int = 0x7FF
    dll_enable: int = 0
    err_shift: int = 16
    ki_shift: int = 4
    threshold: int = 0x100

    @property
    def sf(self):
        return 8 << self.sf_code

    def registers(self):
        return [
            self.sf_code & 0x3,
            (self.weight_shift & 0x7) | (self.sum_shift & 0xF) << 4 | (self.sym_shift & 0xF) << 8,
            self.ref_tap & 0x1F,
            self.pilot_seed & 0x1FF,
            self.data_seed & 0x7FF,
            (self.dll_enable & 1) | (self.err_shift & 0x1F) << 4 | (self.ki_shift & 0xF) << 12,
            self.threshold & 0xFFFF,
        ]


# segments

@dataclass
class Timing:
    n_samples: int
    carrier_off: int
    carrier_on: int
    core_reset: int

    def carrier_present(self, sample):
        return not self.carrier_off <= sample < self.carrier_on


def first_block_after(cycle):
    # a block start between 280 and 299 cycles after the event may or may not be taken
    first = -(-(cycle + START_MARGIN) // CYCLES_PER_BLOCK)
    if CYCLES_PER_BLOCK * (first - 1) - cycle >= REJECT_MARGIN:
        raise ValueError("a block starts between 280 and 300 cycles after a restart event")
    return first


def live_blocks_from(first, end_sample, n_samples):
    end = min(end_sample, n_samples)
    count = 0
    while SAMPLES_PER_BLOCK * (first + count) < end:
        count += 1
    return count


def find_segments(timing):
    # sample s is driven at bench cycle 2s, with the carrier up well before
    # sample 0, so block 0 is the first live block
    n_samples = timing.n_samples
    if n_samples % SAMPLES_PER_BLOCK:
        raise ValueError("n_samples must be a multiple of 512")
    has_reset = timing.core_reset < n_samples
    has_return = timing.carrier_on < n_samples
    if has_reset and timing.carrier_off < n_samples:
        raise ValueError("a core reset together with a carrier loss is not supported")

    first_end = min(timing.carrier_off, timing.core_reset)
    segments = [(0, live_blocks_from(0, first_end, n_samples))]

    if has_reset:
        release = 2 * timing.core_reset + RESET_CYCLES
        first = first_block_after(release)
        segments.append((first, live_blocks_from(first, n_samples, n_samples)))
    elif has_return:
        last_live = segments[0][0] + segments[0][1] - 1
        if 2 * (timing.carrier_on - timing.carrier_off) < MIN_CARRIER_OFF:
            raise ValueError("the carrier must stay low for 2400 cycles")
        if 2 * timing.carrier_on < CYCLES_PER_BLOCK * last_live + DRAIN_CYCLES:
            raise ValueError("a carrier that returns during the drain is not modelled")
        first = first_block_after(2 * timing.carrier_on)
        segments.append((first, live_blocks_from(first, n_samples, n_samples)))

    return [segment for segment in segments if segment[1] > 0]


def sample_streams(samples, timing, taps):
    # samples[s][b] = (i, q); zero while the carrier is low and past the end
    length = timing.n_samples + SAMPLES_PER_BLOCK + taps
    streams = []
    for branch in range(BRANCHES):
        stream_i = [0] * length
        stream_q = [0] * length
        for index in range(timing.n_samples):
            if timing.carrier_present(index):
                stream_i[index], stream_q[index] = samples[index][branch]
        streams.append((stream_i, stream_q))
    return streams


# branch

def raw_estimates(stream, base, pilot, taps):
    stream_i, stream_q = stream
    raw = []
    for tap in range(taps):
        acc_i = 0
        acc_q = 0
        for chip in range(CHIPS):
            index = base + 2 * chip + tap
            acc_i += pilot[chip] * stream_i[index]
            acc_q += pilot[chip] * stream_q[index]
        raw.append((sat(acc_i, 16), sat(acc_q, 16)))
    return raw


def weight_accumulator(sum_previous, delta, chip):
    return 256 * sum_previous + (chip + 1) * delta


def combine_block(stream, base, sums_previous, deltas, config, taps):
    stream_i, stream_q = stream
    shift = 10 + config.weight_shift
    psums = []
    saturated = 0
    for chip in range(CHIPS):
        y_i = 0
        y_q = 0
        for tap in range(taps):
            acc_i = weight_accumulator(sums_previous[tap][0], deltas[tap][0], chip)
            acc_q = weight_accumulator(sums_previous[tap][1], deltas[tap][1], chip)
            assert fits(acc_i, 26) and fits(acc_q, 26)
            v_i = sat(rnd(acc_i, shift), 12)
            v_q = sat(rnd(acc_q, shift), 12)
            x_i = stream_i[base + 2 * chip + tap]
            x_q = stream_q[base + 2 * chip + tap]
            y_i += v_i * x_i + v_q * x_q
            y_q += v_i * x_q - v_q * x_i
        p_i = rnd(y_i, config.sum_shift)
        p_q = rnd(y_q, config.sum_shift)
        if not (fits(p_i, 16) and fits(p_q, 16)):
            saturated += 1
        psums.append((sat(p_i, 16), sat(p_q, 16)))
    return psums, saturated


# top

def despread(psums_by_branch, code, config):
    symbols = []
    sf = config.sf
    for first_chip in range(0, CHIPS, sf):
        acc_i = 0
        acc_q = 0
        for chip in range(first_chip, first_chip + sf):
            z_i = sum(psums_by_branch[branch][chip][0] for branch in range(BRANCHES))
            z_q = sum(psums_by_branch[branch][chip][1] for branch in range(BRANCHES))
            acc_i += code[chip] * z_i
            acc_q += code[chip] * z_q
        symbols.append((sat(rnd(acc_i, config.sym_shift), 8), sat(rnd(acc_q, config.sym_shift), 8)))
    return symbols


def dll_step(early, late, integrator, config):
    error = early[0] ** 2 + early[1] ** 2 - late[0] ** 2 - late[1] ** 2
    assert fits(error, 34)
    scaled = sat(error >> config.err_shift, 16)
    integrator = sat(integrator + scaled, 24)
    output = scaled + (integrator >> config.ki_shift)
    if output > config.threshold:
        step = 0b01
    elif output < -config.threshold:
        step = 0b10
    else:
        step = 0b00
    return step, integrator


def reference_tap(config, taps):
    return min(max(config.ref_tap, 1), taps - 2)


@dataclass
class BlockResult:
    block: int
    raw: list
    smoothed: list
    images: list
    psums: list
    symbols: list
    steps: list = None


@dataclass
class SegmentResult:
    first_block: int
    blocks: list = field(default_factory=list)
    saturated: int = 0
    saturated_branches: int = 0

    @property
    def symbols(self):
        return [symbol for block in self.blocks for symbol in block.symbols]

    @property
    def steps(self):
        return [block.steps for block in self.blocks]


def run_segment(streams, config, first_block, n_blocks, taps):
    pilot = pilot_code(config.pilot_seed)
    code = data_code(config.data_seed)
    centre = reference_tap(config, taps)
    zero = [(0, 0)] * taps

    # restart
    history = [[zero] * 4 for _ in range(BRANCHES)]
    sums_previous = [[(0, 0)] * taps for _ in range(BRANCHES)]
    images = [[0] * 256 for _ in range(BRANCHES)]
    integrators = [0] * BRANCHES

    result = SegmentResult(first_block)
    for k in range(n_blocks):
        base = SAMPLES_PER_BLOCK * (first_block + k)
        slot = k % 4
        block_raw = []
        block_smoothed = []
        block_images = []
        block_psums = []
        steps = []

        for branch in range(BRANCHES):
            # live pass
            raw = raw_estimates(streams[branch], base, pilot, taps)
            oldest = history[branch][0]
            history[branch] = history[branch][1:] + [raw]
            sums = [
                tuple(sum(history[branch][age][tap][part] for age in range(4)) for part in range(2))
                for tap in range(taps)
            ]
            smoothed = [(rnd(s_i, 2), rnd(s_q, 2)) for s_i, s_q in sums]
            deltas = [(raw[tap][0] - oldest[tap][0], raw[tap][1] - oldest[tap][1]) for tap in range(taps)]

            # estimate sram
            image = images[branch]
            for tap in range(taps):
                image[32 * slot + tap] = to_unsigned(raw[tap][0], 16) << 16 | to_unsigned(raw[tap][1], 16)
                image[128 + 32 * slot + tap] = (
                    to_unsigned(smoothed[tap][0], 16) << 16 | to_unsigned(smoothed[tap][1], 16)
                )

            # delay-lock loop
            if config.dll_enable:
                step, integrators[branch] = dll_step(
                    smoothed[centre - 1], smoothed[centre + 1], integrators[branch], config
                )
                steps.append(step)

            # delayed pass
            psums, saturated = combine_block(streams[branch], base, sums_previous[branch], deltas, config, taps)
            for tap in range(taps):
                for part in range(2):
                    last = weight_accumulator(sums_previous[branch][tap][part], deltas[tap][part], CHIPS - 1)
                    assert last == 256 * sums[tap][part]
            sums_previous[branch] = sums
            result.saturated += saturated
            if saturated:
                result.saturated_branches |= 1 << branch

            block_raw.append(raw)
            block_smoothed.append(smoothed)
            block_images.append(list(image))
            block_psums.append(psums)

        symbols = despread(block_psums, code, config)
        result.blocks.append(
            BlockResult(
                first_block + k,
                block_raw,
                block_smoothed,
                block_images,
                block_psums,
                symbols,
                steps if config.dll_enable else None,
            )
        )
    return result


def run(samples, config, timing, taps):
    streams = sample_streams(samples, timing, taps)
    return [
        run_segment(streams, config, first, count, taps)
        for first, count in find_segments(timing)
    ]
