from dataclasses import dataclass

import numpy as np

from model import pncode

SNAPSHOT_SAMPLES = 4096
HYPOTHESES = 4096
ACCUMULATOR_BITS = 21
SCALE_LIMIT = 511
ENERGY_LIMIT = 65535
TOP_ENTRIES = 8
BLOCK = 256


@dataclass(frozen=True)
class Settings:
    """Search settings as the sequencer copies them at the command.

    Passes run from first to first + count - 1, with count 0 meaning to the
    end of the window. A range that runs past the last pass of the window is
    cut at that pass, and a first pass beyond it searches nothing.
    """

    log2_len: int = 9
    dump_shift: int = 9
    energy_shift: int = 6
    first: int = 0
    count: int = 0
    lanes: int = 24

    def __post_init__(self):
        if not 6 <= self.log2_len <= 12:
            raise ValueError("log2_len out of range")
        if not 0 <= self.dump_shift <= 15 or not 0 <= self.energy_shift <= 15:
            raise ValueError("shift out of range")
        if not 0 <= self.first <= 255 or not 0 <= self.count <= 255:
            raise ValueError("first and count are 8-bit fields")
        if self.lanes % 4 or not 16 <= self.lanes <= 32:
            raise ValueError("lanes must be a multiple of 4 from 16 to 32")

    @property
    def length(self):
        return 1 << self.log2_len

    @property
    def dumps_per_pass(self):
        return SNAPSHOT_SAMPLES >> self.log2_len

    @property
    def passes_in_window(self):
        return -(-HYPOTHESES // self.lanes)

    def pass_range(self):
        last_pass = self.passes_in_window - 1
        if self.count == 0:
            end = last_pass
        else:
            end = min(self.first + self.count - 1, last_pass)
        return range(self.first, end + 1)

    def hypotheses(self):
        """Searched hypotheses in the order the sorter sees them (lane 0
        first, passes in order); lanes at 4,096 or more are masked."""
        passes = self.pass_range()
        if len(passes) == 0:
            return np.zeros(0, dtype=np.int64)
        start = passes.start * self.lanes
        stop = min(passes.stop * self.lanes, HYPOTHESES)
        return np.arange(start, stop, dtype=np.int64)


def srch_cfg_word(settings, snapshots=1):
    return (settings.log2_len
            | (snapshots - 1) << 4
            | settings.dump_shift << 8
            | settings.energy_shift << 12)


def srch_pass_word(settings):
    return settings.first | settings.count << 16


def software_energy_shift(log2_len, snapshots=1):
    """3 + log2(dumps per pass x snapshots), rounded up."""
    dumps = (SNAPSHOT_SAMPLES >> log2_len) * snapshots
    return 3 + (dumps - 1).bit_length()


def wrap(values, bits):
    half = 1 << (bits - 1)
    return ((values + half) & ((1 << bits) - 1)) - half


def lane_dumps(sample_i, sample_q, code_offset, hypotheses, log2_len):
    """Dump registers of each hypothesis for one snapshot, shape
    (hypotheses, dumps, 2) with I and Q last.

    The 21-bit accumulators wrap as two's complement. No input from 8-bit
    samples over 4,096 samples reaches +2^20, so this choice is not seen in
    practice, while -2^20 is held.
    """
    sample_i = np.asarray(sample_i, dtype=np.int32)
    sample_q = np.asarray(sample_q, dtype=np.int32)
    hypotheses = np.asarray(hypotheses, dtype=np.int64)
    if sample_i.shape != (SNAPSHOT_SAMPLES,) or sample_q.shape != (SNAPSHOT_SAMPLES,):
        raise ValueError("a snapshot has 4,096 samples")
    code_i = pncode.half_chip_signs("I")
    code_q = pncode.half_chip_signs("Q")
    length = 1 << log2_len
    dumps = SNAPSHOT_SAMPLES >> log2_len
    result = np.zeros((len(hypotheses), dumps, 2), dtype=np.int64)
    samples = np.arange(SNAPSHOT_SAMPLES, dtype=np.int64)

    for start in range(0, len(hypotheses), BLOCK):
        block = hypotheses[start:start + BLOCK]
        index = (code_offset + block[:, None] + samples[None, :]) % pncode.HALF_CHIPS
        chip_i = code_i[index]
        chip_q = code_q[index]
        lane_i = sample_i * chip_i + sample_q * chip_q
        lane_q = sample_q * chip_i - sample_i * chip_q
        sums_i = lane_i.reshape(len(block), dumps, length).sum(axis=2, dtype=np.int64)
        sums_q = lane_q.reshape(len(block), dumps, length).sum(axis=2, dtype=np.int64)
        result[start:start + len(block), :, 0] = wrap(sums_i, ACCUMULATOR_BITS)
        result[start:start + len(block), :, 1] = wrap(sums_q, ACCUMULATOR_BITS)
    return result


def scale(values, shift):
    """Arithmetic right shift, then symmetric saturation to -511 to +511."""
    return np.clip(np.asarray(values, dtype=np.int64) >> shift, -SCALE_LIMIT, SCALE_LIMIT)


def dump_energy(dumps, dump_shift):
    scaled = scale(dumps, dump_shift)
    return scaled[..., 0] ** 2 + scaled[..., 1] ** 2


def energy_terms(energies, first_dump, energy_shift):
    """Terms added to the stored energy for consecutive dumps of a hypothesis,
    the first of them dump number first_dump of the search."""
    energies = np.asarray(energies, dtype=np.int64)
    count = np.arange(energies.shape[-1], dtype=np.int64) + first_dump
    dither = (8 * count) % (1 << energy_shift)
    return (energies + dither) >> energy_shift


@dataclass
class Result:
    hypotheses: np.ndarray
    energies: np.ndarray
    overload: bool
    top: list

    def energy_table(self):
        """Energies of hypotheses 0 to 4,095, -1 where not searched."""
        table = np.full(HYPOTHESES, -1, dtype=np.int64)
        table[self.hypotheses] = self.energies
        return table

    def top_registers(self):
        words = []
        for entry in self.top:
            if entry is None:
                words.append(0)
            else:
                hypothesis, energy = entry
                words.append(energy << 16 | 1 << 15 | hypothesis)
        return words


def sort_top(hypotheses, energies):
    """Top-8 sorter. Entries are offered in the given order. A new energy goes
    above the first entry that is empty or strictly smaller, and the last
    entry falls out. Empty entries read as 0 (valid bit clear)."""
    entries = [None] * TOP_ENTRIES
    for hypothesis, energy in zip(hypotheses, energies):
        for position in range(TOP_ENTRIES):
            current = entries[position]
            if current is None or energy > current[1]:
                entries.insert(position, (int(hypothesis), int(energy)))
                entries.pop()
                break
    return entries


def search(snapshots, settings):
    """Energies, overload and top-8 of one search.

    snapshots is a list of (sample_i, sample_q, code_offset), one for each
    round, where code_offset = (SNAP_TB + WIN_BASE) mod 65,536 of that
    snapshot. The dither count k runs over every dump of a hypothesis in the
    search, so snapshot r, dump d has k = r x dumps per pass + d. The first
    dump of a hypothesis (k = 0) adds to 0 in place of the stored energy.
    Overload is set when any add of a searched hypothesis exceeds 65,535.
    """
    if not 1 <= len(snapshots) <= 16:
        raise ValueError("1 to 16 snapshots")
    hypotheses = settings.hypotheses()
    totals = np.zeros(len(hypotheses), dtype=np.int64)
    overload = False
    dumps_per_pass = settings.dumps_per_pass

    for round_index, (sample_i, sample_q, code_offset) in enumerate(snapshots):
        dumps = lane_dumps(sample_i, sample_q, code_offset, hypotheses, settings.log2_len)
        terms = energy_terms(dump_energy(dumps, settings.dump_shift),
                             round_index * dumps_per_pass, settings.energy_shift)
        running = totals[:, None] + np.cumsum(terms, axis=1)
        if np.any(running > ENERGY_LIMIT):
            overload = True
        totals = np.minimum(running[:, -1], ENERGY_LIMIT)

    return Result(hypotheses, totals, overload, sort_top(hypotheses, totals))
