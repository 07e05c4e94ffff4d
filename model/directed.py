from dataclasses import dataclass

import numpy as np

import channel
import synthesis
from brx_pkg import MOD_PI4QPSK, MOD_STEP_PI4QPSK
from tracking import Record

# A record with no delay and a Doppler of minus the modulation step holds the NCO at phase 0 for
# every sample, and the interpolator then returns the even samples unchanged. The received symbols
# of such a burst are chosen exactly, one sample value for each.
PASS_DOPPLER = -(MOD_STEP_PI4QPSK >> 8)
PASS_POWER = 1000

# the format of every directed burst
LENGTH = 64
POSITION = 2
TRAIN_SEL = 0

# received values that the derotation at phase 0 (cosine 32767, sine 0) can give
RECEIVED_MIN = -32767
RECEIVED_MAX = 32766


@dataclass
class DirectedBurst:
    tag: int
    modulation: int
    length: int
    received: list
    taps: tuple

    @property
    def user(self):
        return self.tag >> 5

    @property
    def record(self):
        return Record(delay=0, doppler=PASS_DOPPLER, rate=0, power=PASS_POWER)

    @property
    def samples(self):
        # odd samples never reach the received symbols at a delay of 0
        samples = []
        for value in self.received:
            sample = tuple(sample_for(part) for part in value)
            samples += [sample, sample]
        return samples


def sample_for(value):
    """The input part that the derotation at phase 0 turns into value: (x * 32767) >> 15."""
    if not RECEIVED_MIN <= value <= RECEIVED_MAX:
        raise ValueError(f"received value {value} cannot be produced at phase 0")
    return value + 1 if value >= 0 else value


def received_of(taps, symbols, step):
    """Noise-free received symbol of a pi/4-QPSK symbol sequence, limited to what the samples can give."""
    value_i = 0
    value_q = 0
    for lag, (tap_i, tap_q) in enumerate(taps):
        if step - lag >= 0:
            symbol_i, symbol_q = channel.qpsk_value(symbols[step - lag])
            value_i += tap_i * symbol_i - tap_q * symbol_q
            value_q += tap_i * symbol_q + tap_q * symbol_i
    return (min(max(value_i, RECEIVED_MIN), RECEIVED_MAX), min(max(value_q, RECEIVED_MIN), RECEIVED_MAX))


def directed_burst(user, slot, taps, codes, overrides):
    """A pi/4-QPSK burst whose training gives the taps and whose other symbols are the codes, with
    the received values of some steps replaced."""
    core = synthesis.TRAIN_CORES[TRAIN_SEL]
    symbols = list(codes)
    symbols[POSITION:POSITION + channel.TRAIN_LENGTH] = channel.training_symbols(core, MOD_PI4QPSK)
    received = [received_of(taps, symbols, step) for step in range(LENGTH)]
    for step, value in overrides.items():
        received[step] = value
    return DirectedBurst((user << 5) | slot, MOD_PI4QPSK, LENGTH, received, tuple(taps))


# near ties in the trellis

# Only the centre tap is set, so each decision rests on one received symbol. Its real part is a
# multiple of 64 plus 8, and a received symbol on the line between two codes then puts their branch
# metrics one unit apart. The add-compare-select takes that decision at the step after the symbol,
# and the received symbol of that step decides which state the traced path runs through.
TIE_TAP = 64 * 40 + 8
TIE_TAPS = ((0, 0), (TIE_TAP, 0), (0, 0))
TIE_SEED = 5


def centre(code, offset_i=0, offset_q=0):
    value_i, value_q = channel.qpsk_value(code)
    return (TIE_TAP * value_i + offset_i, TIE_TAP * value_q + offset_q)


def near_tie_burst(user, slot):
    codes = [int(c) for c in np.random.RandomState(TIE_SEED).randint(0, 4, size=LENGTH)]
    overrides = {}

    # code 3 one unit below code 1, and at the next step an odd state whose candidate 3 has a
    # squared distance of 100 (branch-metric unit 7)
    codes[31] = 1
    overrides[31] = (-TIE_TAP, 0)
    overrides[32] = centre(1, 64 * 8, 64 * 6)

    # code 2 one unit below code 0, and at the next step an even state whose candidate 2 has a Q
    # difference of 11 steps and 56 (branch-metric unit 2)
    codes[39] = 0
    overrides[39] = (TIE_TAP, 0)
    overrides[40] = centre(0, 0, 64 * 11 + 56)

    # codes 0 and 1 tied on the real part, once with an exact Q part and once 8 steps off, so that a
    # change of 2 in an expected real part moves the tie (tap-table partial sums)
    codes[50] = 0
    overrides[50] = (8, TIE_TAP)
    codes[56] = 0
    overrides[56] = (-10, TIE_TAP + 64 * 8)

    return directed_burst(user, slot, TIE_TAPS, codes, overrides)


# expected values of exactly -32767

# The taps sum to -32767 for every hypothesis with three positive real or imaginary parts, so the
# expected values of the traceback sit one above the saturation limit. The training clips at
# 32766, and these taps are the ones that the estimator then returns.
SATURATION_TAPS = ((-16384, 0), (-16382, 0), (-1, 0))
LIMIT = -32768

# Each site puts a received part at the step on 64 steps above -32768, and moves the real part of
# the two steps before it so that the soft-value sum of a bit near the site lands next to a
# multiple of 256: (step, real offset two steps before, real offset one step before, received).
SATURATION_SITES = (
    (34, 177, 23, (LIMIT + 64 * 12, LIMIT + 64)),
    (40, 177, 23, (LIMIT + 64, LIMIT + 64 * 12)),
    (45, 178, 16, (LIMIT + 64 * 12, LIMIT + 64)),
    (51, 178, 16, (LIMIT + 64, LIMIT + 64 * 12)),
)


def saturation_burst(user, slot):
    codes = [0] * LENGTH
    # the site at 45 needs a negative real part two steps back, which the lane that inverts real
    # bits turns into the hypothesis of -32767
    codes[43] = 1
    clean = directed_burst(user, slot, SATURATION_TAPS, codes, {}).received
    overrides = {}
    for step, early, late, value in SATURATION_SITES:
        overrides[step - 2] = (clean[step - 2][0] + 64 * early, clean[step - 2][1])
        overrides[step - 1] = (clean[step - 1][0] + 64 * late, clean[step - 1][1])
        overrides[step] = value
    return directed_burst(user, slot, SATURATION_TAPS, codes, overrides)
