import math

import numpy as np

from model import pncode
from model import loops
from model.loops import DelayLockedLoop

TABLE_ENTRIES = 256
TABLE_AMPLITUDE = 511
ANGLES = 4 * TABLE_ENTRIES
PHASE_MODULUS = 1 << 32
POSITION_ONE = 1 << 30
CORRECTION_LIMIT = loops.CORRECTION_LIMIT
INTERP_LOW = -512
INTERP_HIGH = 511
DECIM_TAPS = (1, 3, 5, 7, 7, 5, 3, 1)
ACCUMULATOR_BITS = 22


def table_entry(index):
    return round(TABLE_AMPLITUDE * math.sin(2 * math.pi * (index + 0.5) / ANGLES))


SINE_TABLE = tuple(table_entry(index) for index in range(TABLE_ENTRIES))


def sine(angle):
    """Quarter-wave lookup of a 10-bit angle."""
    angle %= ANGLES
    index = angle % TABLE_ENTRIES
    quadrant = angle // TABLE_ENTRIES
    value = SINE_TABLE[index] if quadrant % 2 == 0 else SINE_TABLE[TABLE_ENTRIES - 1 - index]
    return value if quadrant < 2 else -value


def cosine(angle):
    return sine(angle + TABLE_ENTRIES)


class Derotator:
    """Carrier NCO and complex multiply. theta is 0 after a reset, and each
    sample advances it by the step given with that sample (FE_NCO_BASE plus
    carrier_corr)."""

    def __init__(self):
        self.theta = 0

    def push(self, sample_i, sample_q, step):
        angle = self.theta >> 22
        cos_value = cosine(angle)
        sin_value = sine(angle)
        out_i = (sample_i * cos_value + sample_q * sin_value + 128) >> 8
        out_q = (sample_q * cos_value - sample_i * sin_value + 128) >> 8
        self.theta = (self.theta + step) % PHASE_MODULUS
        return out_i, out_q


def limit_correction(timing_corr, enable):
    if not enable:
        return 0
    return loops.limit_correction(timing_corr)


def cubic(window, mu):
    """Lagrange cubic in Newton form on x(-1), x(0), x(1), x(2) at x(0) + mu / 1024."""
    before, here, after, newest = window
    first = after - here
    second = after - 2 * here + before
    third = newest - 3 * after + 3 * here - before
    factor = (683 * (1024 + mu)) >> 10
    term = second + ((third * factor) >> 11)
    slope = first - ((term * (1024 - mu)) >> 11)
    value = here + ((slope * mu + 512) >> 10)
    return max(INTERP_LOW, min(INTERP_HIGH, value))


class Interpolator:
    """Farrow interpolator with its timing NCO. After a reset the position is
    0 and the samples before the first are 0. position is the state between
    samples; a candidate start state may set it."""

    def __init__(self, position=0):
        self.position = position
        self.window_i = [0, 0, 0, 0]
        self.window_q = [0, 0, 0, 0]

    def push(self, sample_i, sample_q, correction):
        self.window_i = self.window_i[1:] + [sample_i]
        self.window_q = self.window_q[1:] + [sample_q]
        outputs = []
        while self.position < POSITION_ONE:
            mu = (self.position >> 20) & 1023
            outputs.append((cubic(self.window_i, mu), cubic(self.window_q, mu)))
            self.position = (self.position + POSITION_ONE - correction) % PHASE_MODULUS
        self.position = (self.position - POSITION_ONE) % PHASE_MODULUS
        return outputs


def narrow(total):
    return max(-128, min(127, (total + 64) >> 7))


class Decimator:
    """Anti-alias filter and decimation by 4. Interp samples are numbered from
    the reset (count); the sample with number 1 modulo 4 gives an output."""

    def __init__(self, count=0):
        self.count = count
        self.history_i = [0] * len(DECIM_TAPS)
        self.history_q = [0] * len(DECIM_TAPS)

    def push(self, sample_i, sample_q):
        self.history_i = [sample_i] + self.history_i[:-1]
        self.history_q = [sample_q] + self.history_q[:-1]
        phase = self.count % 4
        self.count += 1
        if phase != 1:
            return None
        total_i = sum(tap * value for tap, value in zip(DECIM_TAPS, self.history_i))
        total_q = sum(tap * value for tap, value in zip(DECIM_TAPS, self.history_q))
        return narrow(total_i), narrow(total_q)


def front_end(samples_i, samples_q, step=0, timing_corr=0, timing_enable=False, position=0, count=0):
    """Derotated, interpolated and decimated streams of ADC pairs fed from a
    reset (or from a candidate state given by position and count). step is
    the NCO step of every sample, and TIMING_CORR and CTRL.timing_enable are
    constant."""
    correction = limit_correction(timing_corr, timing_enable)
    derotator = Derotator()
    interpolator = Interpolator(position)
    decimator = Decimator(count)
    interp = []
    decim = []
    for sample_i, sample_q in zip(samples_i, samples_q):
        derot_i, derot_q = derotator.push(int(sample_i), int(sample_q), step)
        for out_i, out_q in interpolator.push(derot_i, derot_q, correction):
            interp.append((out_i, out_q))
            output = decimator.push(out_i, out_q)
            if output is not None:
                decim.append(output)
    return interp, decim


def finger_sums(interp, first_sample, first_index, chips, dumps):
    """E, P and L sums of the first dumps of a finger whose code NCO does not
    move (finger 0, or any finger before its first DLL update). Half chip m
    starts at interp sample first_sample + 4 m with prompt index
    first_index + m. Dump k covers 2 N half chips, N being chips, or chips[k]
    where chips lists the FNG_CFG.chips of each interval as it was at the
    interval's start, since a write of N applies from the next interval.
    Samples beyond the stream are 0."""
    code_i = pncode.half_chip_signs("I")
    code_q = pncode.half_chip_signs("Q")
    counts = [int(chips)] * dumps if np.ndim(chips) == 0 else [int(n) for n in chips[:dumps]]
    bounds = np.concatenate([[0], np.cumsum([8 * n for n in counts])]).astype(np.int64)
    needed = first_sample + int(bounds[-1])
    padded = list(interp[:needed]) + [(0, 0)] * max(0, needed - len(interp))
    values = np.array(padded[first_sample:needed], dtype=np.int64)
    sample_i = values[:, 0]
    sample_q = values[:, 1]
    half_chip = np.arange(bounds[-1], dtype=np.int64) // 4
    results = []
    for offset in (1, 0, -1):
        index = (first_index + half_chip + offset) % pncode.HALF_CHIPS
        term_i = sample_i * code_i[index] + sample_q * code_q[index]
        term_q = sample_q * code_i[index] - sample_i * code_q[index]
        sums_i = np.add.reduceat(term_i, bounds[:-1])
        sums_q = np.add.reduceat(term_q, bounds[:-1])
        results.append(np.stack([sums_i, sums_q], axis=1))
    early, prompt, late = results
    limit = 1 << (ACCUMULATOR_BITS - 1)
    assert np.abs(np.concatenate(results)).max() < limit
    return [(tuple(early[k]), tuple(prompt[k]), tuple(late[k])) for k in range(len(counts))]


def prompt_word(prompt):
    return (prompt[1] & 0xFFFF) << 16 | (prompt[0] & 0xFFFF)


def finger_registers(sums, scale_shift, kp_shift, ki_shift):
    """FNG_PROMPT, FNG_RATE and FNG_STATUS after each dump of an assignment."""
    loop = DelayLockedLoop()
    records = []
    for early, prompt, late in sums:
        out = loop.dump([int(v) for v in early], [int(v) for v in prompt], [int(v) for v in late],
                        scale_shift, kp_shift, ki_shift)
        records.append((prompt_word(out["prompt"]), out["corr"] & 0xFFFFFFFF,
                        out["dumps"] << 8 | int(out["locked"])))
    return records
