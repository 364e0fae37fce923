SCALE_LIMIT = 511
INT32_MIN = -(1 << 31)
INT32_MAX = (1 << 31) - 1
UINT32_MAX = (1 << 32) - 1
LOCK_DUMPS = 4
DUMP_COUNT_LIMIT = 255
CORRECTION_LIMIT = 1 << 26
HALF_CHIP_STEP = 1 << 30
NCO_MODULUS = 1 << 32


def scale(value, shift):
    """Arithmetic right shift, then symmetric saturation to -511 to +511."""
    return max(-SCALE_LIMIT, min(SCALE_LIMIT, value >> shift))


def sat32(value):
    return max(INT32_MIN, min(INT32_MAX, value))


def satu32(value):
    return max(0, min(UINT32_MAX, value))


def limit_correction(corr):
    """A DLL's corr as the timing NCO (c) and the code NCOs (r) apply it. The
    registers read corr itself."""
    return max(-CORRECTION_LIMIT, min(CORRECTION_LIMIT, corr))


def code_nco(nco, rate):
    """One interp sample of the code NCO of finger 1 or 2 with FNG_RATE rate:
    the new NCO and whether the sample starts a new half chip."""
    total = nco + HALF_CHIP_STEP + limit_correction(rate)
    return total % NCO_MODULUS, total >= NCO_MODULUS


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

    The loop decides at each dump's strobe, from finger 0's lock state then,
    whether the dump acts: it acts when fll_enable is 1, finger 0 is locked,
    the dump before it was recorded (enabled and locked at its strobe) and it
    is not the first dump after an assignment. An acting dump writes
    carrier_corr 9 cycles after its strobe and adds to dac_acc 11 cycles
    after it. The lock state that the DLL gives at the dump's own update (9
    cycles after the strobe) does not change that decision, but carrier_corr
    is 0 whenever finger 0 is unlocked, so a dump at which the lock is lost
    leaves carrier_corr at 0 and still moves dac_acc.

    While finger 0 is unlocked at the strobes the loop holds: dac_acc keeps
    its value, carrier_corr is 0 and nothing is recorded, so the first locked
    dump after that only records P(k-1), as after fll_enable rises or an
    assignment. While fll_enable is 0 a dump records nothing, carrier_corr is
    0 and dac_acc holds. A DSP reset loads dac_acc with DAC_INIT x 2^16.
    """

    def __init__(self, dac_init=0x8000):
        self.previous = (0, 0)
        self.reset(dac_init)

    def reset(self, dac_init):
        """DSP reset. P(k-1) is kept, but the next dump only records."""
        self.dac_acc = (dac_init & 0xFFFF) << 16
        self.carrier_corr = 0
        self.written = 0
        self.recorded = False
        self.first = False

    def restart(self):
        """The next dump is the first after an assignment of finger 0. In the
        chip the assignment also clears the lock, which that dump gives as
        locked=False."""
        self.first = True

    def unlock(self):
        """Finger 0's lock falls between dumps (a disable or an assignment):
        carrier_corr is 0 from the next cycle."""
        self.carrier_corr = 0

    @property
    def dac_word(self):
        return self.dac_acc >> 16

    def dump(self, prompt, enable, kp_shift, ki_shift, locked=True, locked_after=None):
        """One dump of finger 0. locked is the lock state at the strobe (and
        up to the DLL's update), locked_after the state from the DLL's update
        on, the same by default. Returns the cross product of an acting dump,
        else None. written is carrier_corr in the cycle after the write (9
        cycles after the strobe), carrier_corr the value from the next cycle
        until the next dump."""
        if locked_after is None:
            locked_after = locked
        first = self.first
        self.first = False
        if not enable:
            self.carrier_corr = 0
            self.written = 0
            self.recorded = False
            return None

        acting = locked and self.recorded and not first
        self.recorded = locked
        previous = self.previous
        self.previous = tuple(prompt)
        if not locked:
            self.carrier_corr = 0

        cross = None
        if acting:
            cross = previous[0] * prompt[1] - previous[1] * prompt[0]
            self.carrier_corr = sat32(cross << kp_shift)
            self.dac_acc = satu32(self.dac_acc + (cross << ki_shift))
        self.written = self.carrier_corr
        if not locked_after:
            self.carrier_corr = 0
        return cross
