import functools

import numpy as np

DEGREE = 15
CHIPS = 1 << DEGREE
HALF_CHIPS = 2 * CHIPS
SEQUENCE_LENGTH = CHIPS - 1

POLYNOMIALS = {
    "I": (1 << 15) | (1 << 13) | (1 << 9) | (1 << 8) | (1 << 7) | (1 << 5) | 1,
    "Q": (1 << 15) | (1 << 12) | (1 << 11) | (1 << 10) | (1 << 6) | (1 << 5) | (1 << 4) | (1 << 3) | 1,
}


def parity(value):
    return bin(value).count("1") & 1


def times_x(state, polynomial):
    state <<= 1
    if state >> DEGREE & 1:
        state ^= polynomial
    return state


def multiply(left, right, polynomial):
    product = 0
    for bit in range(DEGREE):
        if right >> bit & 1:
            product ^= left << bit

    for bit in range(2 * DEGREE - 2, DEGREE - 1, -1):
        if product >> bit & 1:
            product ^= polynomial << (bit - DEGREE)
    return product


def load(chip, polynomial):
    """State x^chip mod P(x) by square-and-multiply over the 15 bits of the
    chip index, most significant bit first: each step squares the state and,
    where the bit is 1, multiplies it by x. Chip 32,767 is the inserted zero
    and has no state of its own, so it is not a valid argument."""
    if not 0 <= chip < SEQUENCE_LENGTH:
        raise ValueError("chip index out of range")
    state = 1
    for bit in range(DEGREE - 1, -1, -1):
        state = multiply(state, state, polynomial)
        if chip >> bit & 1:
            state = times_x(state, polynomial)
    return state


def solve_mask(rows, targets):
    """Solves parity(row & mask) = target over GF(2) for the 15 mask bits and
    raises ValueError unless the solution is unique."""
    equations = [(row, target) for row, target in zip(rows, targets)]
    mask = 0
    pivots = []
    for bit in range(DEGREE - 1, -1, -1):
        pivot = next((index for index in range(len(pivots), len(equations))
                      if equations[index][0] >> bit & 1), None)
        if pivot is None:
            raise ValueError("mask is not unique")
        position = len(pivots)
        equations[position], equations[pivot] = equations[pivot], equations[position]
        for index in range(len(equations)):
            if index != position and equations[index][0] >> bit & 1:
                equations[index] = (equations[index][0] ^ equations[position][0],
                                    equations[index][1] ^ equations[position][1])
        pivots.append(bit)

    for position, bit in enumerate(pivots):
        if equations[position][1]:
            mask |= 1 << bit
    return mask


@functools.lru_cache(maxsize=None)
def derive_mask(code):
    """The mask that makes chips 32,753 to 32,766 zero and chip 0 one."""
    polynomial = POLYNOMIALS[code]
    chips = list(range(SEQUENCE_LENGTH - 14, SEQUENCE_LENGTH)) + [0]
    rows = [load(chip, polynomial) for chip in chips]
    targets = [0] * 14 + [1]
    return solve_mask(rows, targets)


MASK_I = derive_mask("I")
MASK_Q = derive_mask("Q")
MASKS = {"I": MASK_I, "Q": MASK_Q}


def chip_bits(code, mask=None):
    """All 32,768 code bits of one code, with chip 32,767 the inserted zero."""
    polynomial = POLYNOMIALS[code]
    if mask is None:
        mask = MASKS[code]
    bits = np.zeros(CHIPS, dtype=np.int8)
    state = 1
    for chip in range(SEQUENCE_LENGTH):
        bits[chip] = parity(state & mask)
        state = times_x(state, polynomial)
    return bits


@functools.lru_cache(maxsize=None)
def _cached_bits(code):
    bits = chip_bits(code)
    bits.setflags(write=False)
    return bits


def code_chip(chip, code):
    """Code bit of chip index chip (taken modulo 32,768) from the loaded state."""
    chip %= CHIPS
    if chip == SEQUENCE_LENGTH:
        return 0
    return parity(load(chip, POLYNOMIALS[code]) & MASKS[code])


def code_half(index, code):
    """Code bit at half-chip index index (taken modulo 65,536)."""
    return int(_cached_bits(code)[(index % HALF_CHIPS) >> 1])


def half_chip_signs(code):
    """The code as +1 for a bit 0 and -1 for a bit 1, one entry a half chip."""
    bits = _cached_bits(code)
    return np.repeat(1 - 2 * bits.astype(np.int32), 2)


RECURRENCE_TAPS = {
    "I": (15, 10, 8, 7, 6, 2),
    "Q": (15, 12, 11, 10, 9, 5, 4, 3),
}


def zero_runs(bits):
    """Cyclic runs of zeros as (length, index of the last zero)."""
    ones = np.flatnonzero(bits)
    runs = []
    for previous, following in zip(ones, np.roll(ones, -1)):
        length = (following - previous - 1) % len(bits)
        if length:
            runs.append((int(length), int((following - 1) % len(bits))))
    return runs


def check_code(code, mask):
    """Failures of the code made with mask, as a list of messages."""
    failures = []
    polynomial = POLYNOMIALS[code]
    bits = chip_bits(code, mask)
    sequence = bits[:SEQUENCE_LENGTH].astype(np.int64)

    # recurrence
    predicted = np.zeros(SEQUENCE_LENGTH, dtype=np.int64)
    for tap in RECURRENCE_TAPS[code]:
        predicted ^= np.roll(sequence, tap)
    if not np.array_equal(predicted, sequence):
        failures.append(f"{code}: recurrence fails at {int(np.flatnonzero(predicted != sequence)[0])}")

    # period
    if times_x(load(SEQUENCE_LENGTH - 1, polynomial), polynomial) != 1:
        failures.append(f"{code}: x^32767 is not 1")
    for factor in (7, 31, 151):
        if load(SEQUENCE_LENGTH // factor, polynomial) == 1:
            failures.append(f"{code}: period divides 32767/{factor}")
    if np.array_equal(bits[:CHIPS // 2], bits[CHIPS // 2:]):
        failures.append(f"{code}: period 16384")

    # zero runs and balance
    long_runs = [run for run in zero_runs(bits) if run[0] >= DEGREE]
    if long_runs != [(DEGREE, CHIPS - 1)]:
        failures.append(f"{code}: runs of 15 or more zeros {long_runs}")
    if int(bits.sum()) != CHIPS // 2:
        failures.append(f"{code}: {int(bits.sum())} ones")
    if bits[0] != 1:
        failures.append(f"{code}: chip 0 is 0")
    return failures


if __name__ == "__main__":
    for code in ("I", "Q"):
        print(f"MASK_{code} = 15'h{MASKS[code]:04x}  (polynomial 16'h{POLYNOMIALS[code]:04x})")
        for failure in check_code(code, MASKS[code]):
            print(failure)
