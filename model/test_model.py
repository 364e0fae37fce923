import contextlib
import io
import math
import pathlib
import sys
import tempfile

import numpy as np

from model import frontend
from model import gen_vectors
from model import loops
from model import pncode
from model import search

masks_under_test = dict(pncode.MASKS)


def test_masks_unique():
    for code in ("I", "Q"):
        assert pncode.derive_mask(code) == pncode.MASKS[code]
    try:
        pncode.solve_mask([1, 2, 3] + [3] * 12, [0] * 15)
    except ValueError:
        return
    raise AssertionError("a singular system gave a mask")


def test_code_i():
    failures = pncode.check_code("I", masks_under_test["I"])
    assert not failures, failures


def test_code_q():
    failures = pncode.check_code("Q", masks_under_test["Q"])
    assert not failures, failures


def test_code_checks_reject_bad_masks():
    for code in ("I", "Q"):
        for bit in range(pncode.DEGREE):
            bad = pncode.MASKS[code] ^ 1 << bit
            assert pncode.check_code(code, bad), f"{code} mask with bit {bit} flipped passed"


def test_code_run_and_balance():
    for code in ("I", "Q"):
        bits = pncode.chip_bits(code)
        assert bits[0] == 1
        assert not bits[32753:].any()
        assert bits[32752] == 1
        assert int(bits.sum()) == 16384


def test_load_matches_stepping():
    chips = [0, 1, 2, 14, 15, 16, 1000, 16383, 16384, 32752, 32753, 32765, 32766]
    chips += [int(value) % pncode.SEQUENCE_LENGTH for value in gen_vectors.splitmix(5, 200)]
    for code in ("I", "Q"):
        polynomial = pncode.POLYNOMIALS[code]
        states = {}
        state = 1
        wanted = set(chips)
        for chip in range(pncode.SEQUENCE_LENGTH):
            if chip in wanted:
                states[chip] = state
            state = pncode.times_x(state, polynomial)
        assert state == 1
        for chip in chips:
            assert pncode.load(chip, polynomial) == states[chip], (code, chip)


def test_code_chip_and_half():
    for code in ("I", "Q"):
        bits = pncode.chip_bits(code)
        for chip in [0, 1, 77, 20000, 32766, 32767, 32768 + 5]:
            assert pncode.code_chip(chip, code) == bits[chip % 32768]
        for index in [0, 1, 2, 3, 65534, 65535, 65536, 131071]:
            assert pncode.code_half(index, code) == bits[(index % 65536) // 2]
        signs = pncode.half_chip_signs(code)
        assert signs.shape == (65536,)
        assert np.array_equal(signs[::2], 1 - 2 * bits.astype(np.int32))
        assert np.array_equal(signs[1::2], signs[::2])


def reference_search(snapshots, settings):
    """Sample by sample, one hypothesis at a time, in plain Python."""
    energies = {}
    overload = False
    length = settings.length
    for hypothesis in settings.hypotheses().tolist():
        stored = 0
        count = 0
        for sample_i, sample_q, offset in snapshots:
            accumulator_i = 0
            accumulator_q = 0
            for n in range(4096):
                index = (offset + hypothesis + n) % 65536
                code_i = 1 - 2 * pncode.code_half(index, "I")
                code_q = 1 - 2 * pncode.code_half(index, "Q")
                accumulator_i += int(sample_i[n]) * code_i + int(sample_q[n]) * code_q
                accumulator_q += int(sample_q[n]) * code_i - int(sample_i[n]) * code_q
                if n % length == length - 1:
                    dump_i = max(-511, min(511, accumulator_i >> settings.dump_shift))
                    dump_q = max(-511, min(511, accumulator_q >> settings.dump_shift))
                    energy = dump_i * dump_i + dump_q * dump_q
                    term = (energy + 8 * count % (1 << settings.energy_shift)) >> settings.energy_shift
                    total = (0 if count == 0 else stored) + term
                    if total > 65535:
                        overload = True
                        total = 65535
                    stored = total
                    count += 1
                    accumulator_i = 0
                    accumulator_q = 0
        energies[hypothesis] = stored
    return energies, overload


def random_snapshot(seed, scale):
    values = gen_vectors.splitmix(seed, 8192)
    samples = (values % np.uint64(2 * scale + 1)).astype(np.int64) - scale
    return samples[:4096], samples[4096:]


def test_search_against_reference():
    sample_i, sample_q = random_snapshot(7, 128)
    sample_i = np.clip(sample_i, -128, 127)
    pilot_i, pilot_q = gen_vectors.pilot_samples(gen_vectors.Pilot(1000 + 40, 40))
    later_i, later_q = gen_vectors.pilot_samples(gen_vectors.Pilot((64000 + 40) % 65536, 40))
    second_i, second_q = random_snapshot(8, 80)
    snapshots = [(np.clip(sample_i + pilot_i, -128, 127), np.clip(sample_q + pilot_q, -128, 127), 1000),
                 (second_i + later_i, second_q + later_q, 64000)]
    settings = search.Settings(log2_len=8, dump_shift=6, energy_shift=4, first=1, count=1, lanes=32)
    result = search.search(snapshots, settings)
    energies, overload = reference_search(snapshots, settings)
    assert result.hypotheses.tolist() == list(range(32, 64))
    assert result.energies.tolist() == [energies[h] for h in range(32, 64)]
    assert result.overload == overload
    assert overload
    assert result.top[0][0] == 40

    settings = search.Settings(log2_len=10, dump_shift=10, energy_shift=5, first=0, count=1, lanes=28)
    result = search.search(snapshots[:1], settings)
    energies, overload = reference_search(snapshots[:1], settings)
    assert result.energies.tolist() == [energies[h] for h in range(28)]
    assert result.overload == overload
    assert not overload


def test_pilot_found_across_snapshots():
    pilot_i, pilot_q = gen_vectors.pilot_samples(gen_vectors.Pilot(200 + 100, 10))
    noise_i, noise_q = random_snapshot(3, 30)
    settings = search.Settings(9, 9, 7, first=8, count=1)
    first = (pilot_i + noise_i, pilot_q + noise_q, 100)
    later_i, later_q = gen_vectors.pilot_samples(gen_vectors.Pilot(200 + 5000, 10))
    second = (later_i + noise_q, later_q + noise_i, 5000)
    one = search.search([first], search.Settings(9, 9, 6, first=8, count=1))
    two = search.search([first, second], settings)
    assert one.top[0][0] == 200 and two.top[0][0] == 200
    assert abs(two.top[0][1] - one.top[0][1]) <= one.top[0][1] // 8


def test_dither_total():
    for log2_dumps in range(0, 7):
        dumps = 1 << log2_dumps
        shift = 3 + log2_dumps
        for energy in [0, 1, 7, 8, 9, 100, 511, 512, 4095, 65536, 522241, 522242]:
            terms = search.energy_terms(np.full(dumps, energy), 0, shift)
            assert int(terms.sum()) == energy // 8, (dumps, energy)
    assert search.energy_terms([522242], 0, 3)[0] == 65280
    assert search.software_energy_shift(9) == 6
    assert search.software_energy_shift(6) == 9
    assert search.software_energy_shift(12) == 3
    assert search.software_energy_shift(9, 3) == 8


def test_scale_and_wrap():
    assert search.scale([-512 << 4, 511 << 4, 512 << 4, -1, (1 << 20) - 1], 4).tolist() == [-511, 511, 511, -1, 511]
    assert search.wrap(np.array([1 << 20, -(1 << 20), (1 << 20) - 1]), 21).tolist() == [-(1 << 20), -(1 << 20), (1 << 20) - 1]


def test_pass_ranges():
    assert search.Settings(first=170, count=1).hypotheses().tolist() == list(range(4080, 4096))
    assert search.Settings(first=169, count=9).hypotheses().tolist() == list(range(4056, 4096))
    assert len(search.Settings(first=0, count=0).hypotheses()) == 4096
    assert len(search.Settings(first=171, count=1).hypotheses()) == 0
    assert search.Settings(first=146, count=0, lanes=28).hypotheses().tolist() == list(range(4088, 4096))
    assert search.Settings(first=3, count=2, lanes=32).hypotheses().tolist() == list(range(96, 160))


def test_sorter():
    top = search.sort_top([0, 1, 2], [5, 5, 0])
    assert top[:3] == [(0, 5), (1, 5), (2, 0)] and top[3:] == [None] * 5
    top = search.sort_top(range(12), [3, 9, 9, 1, 4, 4, 4, 4, 4, 4, 10, 2])
    assert top == [(10, 10), (1, 9), (2, 9), (4, 4), (5, 4), (6, 4), (7, 4), (8, 4)]
    result = search.Result(np.arange(3), np.array([1, 2, 3]), False, search.sort_top(range(3), [1, 2, 3]))
    assert result.top_registers()[:4] == [3 << 16 | 0x8002, 2 << 16 | 0x8001, 1 << 16 | 0x8000, 0]


def test_dll_updates():
    loop = loops.DelayLockedLoop()
    out = loop.dump((40 << 2, -3 << 2), (100 << 2, 0), (10 << 2, 10 << 2), 2, 3, 1)
    difference = 40 * 40 + 9 - 200
    assert out["difference"] == difference
    assert out["integ"] == difference << 1
    assert out["corr"] == (difference << 1) + (difference << 3)
    assert out["prompt"] == (100, 0)
    out = loop.dump((0, 0), (0, 0), (511, 511), 0, 0, 15)
    assert out["integ"] == loops.sat32((difference << 1) - (2 * 511 * 511 << 15))
    out = loop.dump((0, 0), (0, 0), (1 << 30, -(1 << 30)), 0, 15, 15)
    assert out["integ"] == loops.INT32_MIN and out["corr"] == loops.INT32_MIN
    assert loops.scale(-(1 << 30), 0) == -511
    loop.assign()
    assert loop.integ == 0 and loop.corr == 0 and loop.dumps == 0


def test_dll_lock():
    loop = loops.DelayLockedLoop()
    good = ((1, 0), (100, 0), (1, 0))
    bad = ((100, 0), (1, 0), (1, 0))
    states = [loop.dump(*dumps, 0, 0, 0)["locked"] for dumps in [good] * 3 + [bad] + [good] * 4 + [bad] * 4]
    assert states == [False] * 7 + [True] * 4 + [False]


def test_code_nco():
    """The code NCO advances at every corr that a DLL can reach, at 15 to 17
    half chips in 64 samples."""
    for rate, half_chips in ((loops.INT32_MIN, 15), (-(1 << 26), 15), (0, 16), ((1 << 26) + 1, 17),
                             (loops.INT32_MAX, 17)):
        nco = 0
        starts = 0
        for _ in range(64):
            nco, start = loops.code_nco(nco, rate)
            starts += start
        assert starts == half_chips and nco == 0, (rate, starts, nco)


def test_fll_updates():
    loop = loops.FrequencyLoop(0x8000)
    assert loop.dump((100, 0), True, 8, 10) is None
    assert loop.carrier_corr == 0 and loop.dac_word == 0x8000
    cross = loop.dump((0, 100), True, 8, 10)
    assert cross == 10000
    assert loop.carrier_corr == 10000 << 8
    assert loop.dac_acc == (0x8000 << 16) + (10000 << 10)
    assert loop.dac_word == loop.dac_acc >> 16
    acc = loop.dac_acc
    assert loop.dump((5, 5), False, 8, 10) is None
    assert loop.carrier_corr == 0 and loop.dac_acc == acc
    assert loop.dump((0, 100), True, 8, 10) is None
    loop.restart()
    assert loop.dump((0, 100), True, 8, 10) is None
    assert loop.dump((-100, 0), True, 15, 15) == 10000
    assert loop.carrier_corr == 10000 << 15
    loop.dump((-511, 0), True, 15, 15)
    loop.dump((0, -511), True, 15, 15)
    assert loop.carrier_corr == loops.INT32_MAX and loop.dac_acc == loops.UINT32_MAX
    loop.reset(0x0001)
    loop.dump((0, 511), True, 0, 15)
    loop.dump((511, 0), True, 0, 15)
    assert loop.dac_acc == 0 and loop.carrier_corr == -511 * 511


def read_words(path):
    lines = pathlib.Path(path).read_text().splitlines()
    assert lines[0] == gen_vectors.HEADER
    return [int(line, 16) for line in lines[1:]]


def test_vector_files_current():
    with tempfile.TemporaryDirectory() as directory:
        with contextlib.redirect_stdout(io.StringIO()):
            gen_vectors.main(["gen_vectors", directory])
        for generated in sorted(pathlib.Path(directory).iterdir()):
            committed = gen_vectors.CASES_DIRECTORY / generated.name
            assert committed.exists(), f"{committed} missing"
            assert committed.read_bytes() == generated.read_bytes(), f"{committed} is not current"


def test_search_files_self_consistent():
    for case in gen_vectors.CASES:
        words = read_words(gen_vectors.CASES_DIRECTORY / f"{case.name}.hex")
        assert len(words) == 8203
        config, passes = words[0], words[1]
        settings = search.Settings(config & 15, config >> 8 & 15, config >> 12 & 15,
                                   first=passes & 255, count=passes >> 16 & 255)
        assert config >> 4 & 15 == 0
        pairs = words[11:4107]
        assert 0x8080 not in pairs and all(pair >> 16 == 0 for pair in pairs)
        sample_i = np.array([(pair & 0xFF) - ((pair & 0x80) << 1) for pair in pairs])
        sample_q = np.array([(pair >> 8 & 0xFF) - ((pair & 0x8000) >> 7) for pair in pairs])
        result = search.search([(sample_i, sample_q, 0)], settings)
        assert result.top_registers() == words[2:10], case.name
        assert words[10] == int(result.overload)
        table = result.energy_table()
        expected = [0xFFFFFFFF if energy < 0 else energy for energy in table.tolist()]
        assert words[4107:] == expected, case.name
        searched = [h for h in range(4096) if words[4107 + h] != 0xFFFFFFFF]
        assert searched == settings.hypotheses().tolist()


def test_case_requirements():
    names = {case.name: case for case in gen_vectors.CASES}
    r1 = names["search_r1"]
    assert r1.settings.first == 0 and r1.settings.count == 6
    target = r1.pilots[0].hypothesis
    assert target // 24 >= 1 and target % 24 != 0
    words = read_words(gen_vectors.CASES_DIRECTORY / "search_r1.hex")
    assert words[2] & 0xFFF == target and words[2] >> 15 & 1
    assert read_words(gen_vectors.CASES_DIRECTORY / "search_r2_over.hex")[10] == 1
    for name in ("search_r2_l64", "search_r2_l512", "search_r6"):
        words = read_words(gen_vectors.CASES_DIRECTORY / f"{name}.hex")
        assert words[10] == 0 and 65535 not in words[4107:]
    words = read_words(gen_vectors.CASES_DIRECTORY / "search_r3.hex")
    assert words[1] == 170 | 1 << 16
    assert words[4107:4107 + 4080] == [0xFFFFFFFF] * 4080
    weak = names["search_weak"].pilots[0].hypothesis
    words = read_words(gen_vectors.CASES_DIRECTORY / "search_weak.hex")
    assert weak in [word & 0xFFF for word in words[2:10]]


def test_loop_file_replays():
    words = read_words(gen_vectors.CASES_DIRECTORY / "loops.hex")
    dll_count, fll_count = words[0], words[1]
    assert len(words) == 2 + 12 * dll_count + 8 * fll_count

    def signed(value, bits=32):
        return value - ((value >> (bits - 1) & 1) << bits)

    loop = loops.DelayLockedLoop()
    for index in range(dll_count):
        record = words[2 + 12 * index:14 + 12 * index]
        control = record[0]
        if control >> 31:
            loop.assign()
        raw = [signed(value) for value in record[1:7]]
        assert all(-(1 << 23) <= value < 1 << 23 for value in raw)
        out = loop.dump(raw[0:2], raw[2:4], raw[4:6], control >> 20 & 15, control >> 12 & 15, control >> 16 & 15)
        assert signed(record[7] & 0xFFFF, 16) == out["prompt"][0]
        assert signed(record[7] >> 16, 16) == out["prompt"][1]
        assert [signed(value) for value in record[8:11]] == [out["difference"], out["integ"], out["corr"]]
        assert record[11] == out["dumps"] << 8 | out["locked"]

    frequency = loops.FrequencyLoop()
    base = 2 + 12 * dll_count
    for index in range(fll_count):
        record = words[base + 8 * index:base + 8 * index + 8]
        control = record[0]
        if control >> 31:
            frequency.reset(record[2])
        if control >> 30 & 1:
            frequency.restart()
        prompt = (signed(record[1] & 0xFFFF, 16), signed(record[1] >> 16, 16))
        cross = frequency.dump(prompt, control >> 28 & 1, control >> 4 & 15, control >> 8 & 15,
                               bool(control >> 27 & 1), bool(control >> 26 & 1))
        assert record[3] == int(cross is not None)
        assert signed(record[4]) == (cross or 0)
        assert signed(record[5]) == frequency.written
        assert signed(record[6]) == frequency.carrier_corr
        assert record[7] == frequency.dac_acc


def test_loop_file_coverage():
    words = read_words(gen_vectors.CASES_DIRECTORY / "loops.hex")
    dll_count, fll_count = words[0], words[1]
    dll = [words[2 + 12 * index:14 + 12 * index] for index in range(dll_count)]
    fll = [words[2 + 12 * dll_count + 8 * index:10 + 12 * dll_count + 8 * index] for index in range(fll_count)]
    assert {record[9] for record in dll} >= {0x7FFFFFFF, 0x80000000}
    assert {record[10] for record in dll} >= {0x7FFFFFFF, 0x80000000}
    assert any(record[11] & 1 for record in dll) and any(record[11] >> 8 == 255 for record in dll)
    assert {record[6] for record in fll} >= {0x7FFFFFFF, 0x80000000}
    assert {record[7] for record in fll} >= {0, 0xFFFFFFFF}
    assert any(record[3] == 0 and record[0] >> 28 & 1 for record in fll)
    assert len(words) <= 8192

    # holdover cases: a lock lost at an acting dump, unlocked dumps, a lock that rises at a dump, a record-only
    # dump after relock, fll_enable and DSP resets while unlocked, and locks that fall between dumps
    def flags(record):
        return record[0] >> 26 & 3

    assert any(flags(record) == 0b10 and record[3] == 1 and record[5] != 0 and record[6] == 0 for record in fll)
    held = [(before, after) for before, after in zip(fll, fll[1:]) if flags(after) == 0 and after[0] >> 28 & 1
            and not after[0] >> 31]
    assert len(held) >= 10 and all(after[7] == before[7] and after[6] == 0 for before, after in held)
    assert any(flags(record) == 0b01 and record[3] == 0 for record in fll)
    assert any(flags(before) == 0b01 and flags(after) == 0b11 and after[3] == 0 and after[0] >> 28 & 1
               and not after[0] >> 30 & 1 for before, after in zip(fll, fll[1:]))
    assert any(not record[0] >> 28 & 1 and flags(record) == 0 for record in fll)
    assert any(record[0] >> 31 and flags(record) == 0 for record in fll)
    assert any(flags(before) & 1 and not flags(after) >> 1 for before, after in zip(fll, fll[1:]))


def test_fll_holdover():
    loop = loops.FrequencyLoop(0x8000)
    loop.dump((100, 0), True, 8, 10)
    assert loop.dump((0, 100), True, 8, 10) == 10000
    acc = loop.dac_acc

    # the lock falls at the DLL's update of an acting dump: the dump still acts, its carrier word stands
    # for one cycle and dac_acc takes its sum
    assert loop.dump((-100, 0), True, 8, 10, locked=True, locked_after=False) == 10000
    assert loop.written == 10000 << 8 and loop.carrier_corr == 0
    assert loop.dac_acc == acc + (10000 << 10)
    acc = loop.dac_acc

    # unlocked at the strobe: nothing is recorded and nothing moves, whatever the prompts
    for prompt in ((511, -511), (-511, -511), (0, 511), (511, 511)):
        assert loop.dump(prompt, True, 8, 10, locked=False) is None
        assert loop.carrier_corr == 0 and loop.written == 0 and loop.dac_acc == acc

    # the lock rises at a dump's update: that dump does not act, the next only records, then the loop acts
    assert loop.dump((100, 0), True, 8, 10, locked=False, locked_after=True) is None
    assert loop.dump((0, 100), True, 8, 10) is None
    assert loop.carrier_corr == 0 and loop.dac_acc == acc
    assert loop.dump((-100, 0), True, 8, 10) == 10000
    assert loop.carrier_corr == 10000 << 8 and loop.dac_acc == acc + (10000 << 10)


def test_fll_lock_lost_at_first_acting_dump():
    loop = loops.FrequencyLoop(0x8000)
    loop.dump((100, 0), True, 8, 10, locked=False, locked_after=True)
    assert loop.dump((0, 100), True, 8, 10) is None
    assert loop.dump((-100, 0), True, 8, 10, locked_after=False) == 10000
    assert loop.written == 10000 << 8 and loop.carrier_corr == 0
    assert loop.dac_acc == (0x8000 << 16) + (10000 << 10)
    assert loop.dump((0, -100), True, 8, 10, locked=False) is None
    assert loop.dac_acc == (0x8000 << 16) + (10000 << 10)


def test_fll_enable_during_holdover():
    loop = loops.FrequencyLoop(0x8000)
    loop.dump((100, 0), True, 8, 10)
    loop.dump((0, 100), True, 8, 10, locked_after=False)
    acc = loop.dac_acc
    assert loop.dump((5, 5), False, 8, 10, locked=False) is None
    assert loop.dump((5, -5), True, 8, 10, locked=False) is None
    assert loop.dump((-5, 5), True, 8, 10, locked=False, locked_after=True) is None
    assert loop.dump((100, 0), True, 8, 10) is None
    assert loop.carrier_corr == 0 and loop.dac_acc == acc
    assert loop.dump((0, 100), True, 8, 10) == 10000

    # cleared and set again while locked: the first dump after only records
    assert loop.dump((-100, 0), False, 8, 10) is None
    assert loop.carrier_corr == 0
    assert loop.dump((0, -100), True, 8, 10) is None
    assert loop.dump((100, 0), True, 8, 10) == 10000


def test_fll_reset_during_holdover():
    loop = loops.FrequencyLoop(0x8000)
    loop.dump((100, 0), True, 8, 10)
    loop.dump((0, 100), True, 8, 10, locked_after=False)
    held = loop.dac_word
    assert held != 0x8000 and loop.dac_acc & 0xFFFF != 0
    loop.dump((511, 511), True, 8, 10, locked=False)

    # with DAC_WORD copied into DAC_INIT the word is kept, without it the reset value returns
    loop.reset(held)
    assert loop.dac_word == held and loop.dac_acc == held << 16 and loop.carrier_corr == 0
    loop.reset(0x8000)
    assert loop.dac_word == 0x8000

    # the loop restarts from DAC_INIT x 2^16 at relock, with a record-only dump first
    loop.reset(held)
    loop.dump((1, 2), True, 8, 10, locked=False, locked_after=True)
    assert loop.dump((100, 0), True, 8, 10) is None
    assert loop.dump((0, 100), True, 8, 10) == 10000
    assert loop.dac_acc == (held << 16) + (10000 << 10)


def test_fll_lock_falls_between_dumps():
    loop = loops.FrequencyLoop(0x8000)
    loop.dump((100, 0), True, 8, 10)
    loop.dump((0, 100), True, 8, 10)
    assert loop.carrier_corr == 10000 << 8
    loop.unlock()
    assert loop.carrier_corr == 0
    acc = loop.dac_acc
    loop.restart()
    assert loop.dump((-100, 0), True, 8, 10, locked=False) is None
    assert loop.dump((0, -100), True, 8, 10, locked=False, locked_after=True) is None
    assert loop.dump((100, 0), True, 8, 10) is None
    assert loop.dac_acc == acc and loop.carrier_corr == 0

    # an assignment with the lock still set (possible only in a unit bench) records and keeps the carrier word
    assert loop.dump((0, 100), True, 8, 10) == 10000
    loop.restart()
    assert loop.dump((-100, 0), True, 8, 10) is None
    assert loop.carrier_corr == 10000 << 8


def test_sine_table():
    assert frontend.SINE_TABLE[0] == 2 and frontend.SINE_TABLE[255] == 511
    for angle in range(1024):
        assert frontend.sine(angle) == -frontend.sine(angle + 512)
        assert frontend.sine(angle) == frontend.sine(511 - angle)
        exact = 511 * math.sin(2 * math.pi * (angle + 0.5) / 1024)
        assert abs(frontend.sine(angle) - exact) <= 0.5
        assert frontend.cosine(angle) == frontend.sine(angle + 256)


def test_derotation():
    derotator = frontend.Derotator()
    assert derotator.push(127, -128, 1 << 30) == ((127 * 511 - 128 * 2 + 128) >> 8, (-128 * 511 - 127 * 2 + 128) >> 8)
    assert derotator.theta == 1 << 30
    assert derotator.push(100, 0, 0) == ((-100 * 2 + 128) >> 8, (-100 * 511 + 128) >> 8)
    extremes = [frontend.Derotator().push(value_i, value_q, 0) for value_i in (-128, 127) for value_q in (-128, 127)]
    assert max(abs(value) for pair in extremes for value in pair) <= 362


def test_interpolator_exact():
    """The Newton form against the exact Lagrange cubic (within 1.5), the
    output count at the corrections, and the pure delay at c = 0."""
    values = [int(v) for v in (gen_vectors.splitmix(5, 4000) % np.uint64(725)).astype(np.int64) - 362]
    for index in range(0, 3996, 4):
        window = values[index:index + 4]
        for mu in (0, 1, 100, 511, 512, 1023):
            x = mu / 1024
            exact = (window[0] * -x * (x - 1) * (x - 2) / 6 + window[1] * (x + 1) * (x - 1) * (x - 2) / 2
                     - window[2] * (x + 1) * x * (x - 2) / 2 + window[3] * (x + 1) * x * (x - 1) / 6)
            if -512 <= exact <= 511:
                assert abs(frontend.cubic(window, mu) - exact) <= 1.5, (window, mu)
    interpolator = frontend.Interpolator()
    outputs = [interpolator.push(v, -v, 0) for v in values[:50]]
    assert [len(out) for out in outputs] == [1] * 50
    assert [out[0][0] for out in outputs[2:]] == values[:48]
    interpolator = frontend.Interpolator()
    counts = [len(interpolator.push(v, v, -frontend.CORRECTION_LIMIT)) for v in values[:34]]
    assert counts == ([1] * 16 + [0]) * 2
    interpolator = frontend.Interpolator()
    counts = [len(interpolator.push(v, v, frontend.CORRECTION_LIMIT)) for v in values[:30]]
    assert counts == ([2] + [1] * 14) * 2
    assert frontend.limit_correction(loops.INT32_MAX, True) == frontend.CORRECTION_LIMIT
    assert frontend.limit_correction(loops.INT32_MIN, True) == -frontend.CORRECTION_LIMIT
    assert frontend.limit_correction(loops.INT32_MAX, False) == 0


def test_finger_interval_taken_at_start():
    """Each dump interval has the N that FNG_CFG.chips held at its start, so a
    sequence of N gives intervals of 2 N half chips each, as a direct sum does."""
    values = (gen_vectors.splitmix(9, 2 * 2600) % np.uint64(201)).astype(np.int64) - 100
    interp = list(zip(values[:2600].tolist(), values[2600:].tolist()))
    chips = [256, 16, 16, 32]
    sums = frontend.finger_sums(interp, 4, 777, chips, 4)
    start = 4
    for k, n in enumerate(chips):
        prompt_i = prompt_q = 0
        for sample in range(start, start + 8 * n):
            index = 777 + (sample - 4) // 4
            code_i = 1 - 2 * pncode.code_half(index, "I")
            code_q = 1 - 2 * pncode.code_half(index, "Q")
            value_i, value_q = interp[sample]
            prompt_i += value_i * code_i + value_q * code_q
            prompt_q += value_q * code_i - value_i * code_q
        assert sums[k][1] == (prompt_i, prompt_q), k
        start += 8 * n
    assert frontend.finger_sums(interp, 4, 777, [16] * 3, 3) == frontend.finger_sums(interp, 4, 777, 16, 3)


def test_decimator():
    decimator = frontend.Decimator()
    outputs = [decimator.push(100, -100) for _ in range(40)]
    assert [k for k, out in enumerate(outputs) if out is not None] == list(range(1, 40, 4))
    assert outputs[-3] == ((32 * 100 + 64) >> 7, (-32 * 100 + 64) >> 7)
    assert outputs[1] == ((4 * 100 + 64) >> 7, (-4 * 100 + 64) >> 7)
    decimator = frontend.Decimator()
    outputs = [decimator.push(511, -512) for _ in range(12)]
    assert outputs[-3] == (127, -128)


def frontend_file_errors(words):
    """Differences between frontend.hex and a direct evaluation, one sample
    at a time, of its first block of each part and of the first dump of both
    fingers in that block."""
    errors = []
    settings = gen_vectors.FRONTEND_RESET
    first_u, candidates, length, stream, dumps = words[9], words[10], words[11], words[12], words[13]
    vector = [(word & 0xFF) - (word & 0x80) * 2 for word in words[32:32 + length]]
    vector_q = [(word >> 8 & 0xFF) - (word & 0x8000) // 128 for word in words[32:32 + length]]
    samples_i = [0] * first_u + vector + [0] * 3000
    samples_q = [0] * first_u + vector_q + [0] * 3000
    derotator = frontend.Derotator()
    interpolator = frontend.Interpolator()
    interp = []
    for sample_i, sample_q in zip(samples_i, samples_q):
        interp += interpolator.push(*derotator.push(sample_i, sample_q, words[0]), 0)
    decim = []
    for index in range(1, len(interp), 4):
        taps = [interp[index - k] if index >= k else (0, 0) for k in range(8)]
        total_i = sum(weight * tap[0] for weight, tap in zip(frontend.DECIM_TAPS, taps))
        total_q = sum(weight * tap[1] for weight, tap in zip(frontend.DECIM_TAPS, taps))
        decim.append((frontend.narrow(total_i) & 0xFF) | (frontend.narrow(total_q) & 0xFF) << 8)
    block = 32 + length
    if words[block:block + stream] != decim[:stream]:
        errors.append("stream of the first candidate")
    for finger, offset in ((0, stream), (1, stream + 3 * dumps)):
        chips, scale_shift, kp_shift, ki_shift = gen_vectors.finger_fields(settings["finger_cfg"][finger])
        first_index = 2 + words[1] + words[2 + finger]
        sums = []
        for lag in (1, 0, -1):
            sum_i = sum_q = 0
            for sample in range(4, 4 + 8 * chips):
                index = first_index + (sample - 4) // 4 + lag
                code_i = 1 - 2 * pncode.code_half(index, "I")
                code_q = 1 - 2 * pncode.code_half(index, "Q")
                value_i, value_q = interp[sample]
                sum_i += value_i * code_i + value_q * code_q
                sum_q += value_q * code_i - value_i * code_q
            sums.append((sum_i, sum_q))
        loop = loops.DelayLockedLoop()
        out = loop.dump(*sums, scale_shift, kp_shift, ki_shift)
        expected = [frontend.prompt_word(out["prompt"]), out["corr"] & 0xFFFFFFFF, out["dumps"] << 8]
        if words[block + offset:block + offset + 3] != expected:
            errors.append(f"first dump of finger {finger}")
    return errors


def test_frontend_file():
    words = read_words(gen_vectors.CASES_DIRECTORY / "frontend.hex")
    assert frontend_file_errors(words) == []
    assert words[-1] == gen_vectors.FRONTEND_END
    bad = list(words)
    bad[32 + 40] ^= 0x4040
    assert "stream of the first candidate" in frontend_file_errors(bad)
    stream_end = 32 + words[11] + words[12]
    for offset, name in ((1, "first dump of finger 0"), (3 * words[13] + 1, "first dump of finger 1")):
        bad = list(words)
        bad[stream_end + offset] ^= 1
        assert frontend_file_errors(bad) == [name]


def test_two_snapshot_file():
    words = read_words(gen_vectors.CASES_DIRECTORY / "search_two.hex")
    case = gen_vectors.TWO_SNAPSHOTS
    settings = case["settings"]
    assert words[0] == search.srch_cfg_word(settings, snapshots=2) and words[-1] == gen_vectors.FRONTEND_END

    def pairs(start):
        chunk = words[start:start + 4096]
        return (np.array([(w & 0xFF) - (w & 0x80) * 2 for w in chunk]),
                np.array([(w >> 8 & 0xFF) - (w & 0x8000) // 128 for w in chunk]))

    first, second = pairs(16), pairs(16 + 4096)
    assert 0x8080 not in words[16:16 + 8192]
    hypotheses = len(settings.hypotheses())
    block_words = 9 + hypotheses
    blocks = words[16 + 8192:-1]
    assert len(blocks) == words[7] * words[9] * block_words
    tb, delta = words[6] + words[7] // 2, words[8] + words[9] // 2
    offset = (tb + words[2]) % 65536
    snapshots = [(*first, offset), (*second, (offset + delta) % 65536)]
    energies, overload = reference_search(snapshots, settings)
    block = blocks[((tb - words[6]) * words[9] + delta - words[8]) * block_words:][:block_words]
    assert block[9:] == [energies[h] for h in range(hypotheses)]
    assert block[8] == int(overload) == 0
    assert block[0] & 0xFFF == case["pilot"] and block[0] >> 16 == max(energies.values())


def main(argv):
    if "--bad-mask" in argv:
        masks_under_test["I"] ^= 1
        print(f"using a corrupted I mask {masks_under_test['I']:04x}")
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    passed = 0
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
        else:
            passed += 1
            print(f"pass {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
