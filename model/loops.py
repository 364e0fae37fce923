SCALE_LIMIT = 511
INT32_MIN = -(1 << 31)
INT32_MAX = (1 << 31) - 1
UINT32_MAX = (1 << 32) - 1
LOCK_DUMPS = 4
DUMP_COUNT_LIMIT = 255


def scale(value, shift):
    """Arithmetic right shift, then symmetric saturation to -511 to +511."""
    return max(-SCALE_LIMIT, min(SCALE_LIMIT, value >> shift))


def sat32(value):
    return max(INT32_MIN, min(INT32_MAX, value))


def satu32(value):
    return max(0, min(UINT32_MAX, value))


class DelayLockedLoop:
    """DLL of one finger.

    The shifts and sums are exact, and only the final sums are saturated by
    sat32. Assignment clears integ, corr, the lock state and the dump count.
    The lock test compares the scaled prompt energy with the sum of the scaled
    early and late energies (strictly greater is good). Four consecutive good
    dumps lock an unlocked finger, four consecutive others unlock a locked
    one. The dump count (FNG_STATUS 15:8) includes the current dump and
    saturates at 255.
    """

    def __init__(self):
        self.assign()

    def assign(self):
        self.integ = 0
        self.corr = 0
        self.locked = False
        self.streak = 0
        self.dumps = 0

    def dump(self, early, prompt, late, scale_shift, kp_shift, ki_shift):
        early = [scale(value, scale_shift) for value in early]
        prompt = [scale(value, scale_shift) for value in prompt]
        late = [scale(value, scale_shift) for value in late]
        early_energy = early[0] ** 2 + early[1] ** 2
        late_energy = late[0] ** 2 + late[1] ** 2
        prompt_energy = prompt[0] ** 2 + prompt[1] ** 2

        difference = early_energy - late_energy
        self.integ = sat32(self.integ + (difference << ki_shift))
        self.corr = sat32(self.integ + (difference << kp_shift))

        good = prompt_energy > early_energy + late_energy
        if good != self.locked:
            self.streak += 1
            if self.streak == LOCK_DUMPS:
                self.locked = good
                self.streak = 0
        else:
            self.streak = 0
        self.dumps = min(self.dumps + 1, DUMP_COUNT_LIMIT)

        return {"prompt": tuple(prompt), "difference": difference, "integ": self.integ,
                "corr": self.corr, "locked": self.locked, "dumps": self.dumps}


class FrequencyLoop:
    """Frequency loop on finger 0's scaled prompt dumps (10-bit values).

    A dump that only records P(k-1), after enabling or an assignment of
    finger 0, leaves carrier_corr and dac_acc as they were. While fll_enable
    is 0 a dump records nothing, carrier_corr is 0 and dac_acc holds, so the
    first dump after enabling again only records.
    """

    def __init__(self, dac_init=0x8000):
        self.reset(dac_init)

    def reset(self, dac_init):
        self.dac_acc = (dac_init & 0xFFFF) << 16
        self.carrier_corr = 0
        self.previous = None

    def restart(self):
        self.previous = None

    @property
    def dac_word(self):
        return self.dac_acc >> 16

    def dump(self, prompt, enable, kp_shift, ki_shift):
        if not enable:
            self.carrier_corr = 0
            self.previous = None
            return None
        if self.previous is None:
            self.previous = tuple(prompt)
            return None

        cross = self.previous[0] * prompt[1] - self.previous[1] * prompt[0]
        self.carrier_corr = sat32(cross << kp_shift)
        self.dac_acc = satu32(self.dac_acc + (cross << ki_shift))
        self.previous = tuple(prompt)
        return cross
