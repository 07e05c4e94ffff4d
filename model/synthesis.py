import math
from dataclasses import dataclass

import numpy as np

from brx_pkg import MOD_PI4QPSK, MOD_STEP_GMSK, MOD_STEP_PI4QPSK
from channel import TRAIN_LENGTH, core_symbols

ROLLOFF = 0.35
PULSE_SPAN = 8
GUARD_SYMBOLS = 4


# training cores

def qpsk_register(exponents):
    """Core register for the symbols (1+j) j^m, given the exponents m."""
    codes = {0: 0, 1: 1, 2: 3, 3: 2}
    return sum(codes[m % 4] << 2 * i for i, m in enumerate(exponents))


def bpsk_register(bits):
    """Core register for BPSK symbols, with both code bits set for -1 so that the core also suits pi/4-QPSK."""
    return sum(3 << 2 * i for i in range(16) if bits >> i & 1)


FRANK = [(n // 4) * (n % 4) for n in range(16)]

QPSK_CORES = [
    qpsk_register(FRANK),
    qpsk_register([FRANK[n] + n for n in range(16)]),
    qpsk_register([FRANK[3 * n % 16] for n in range(16)]),
    qpsk_register([-FRANK[(n + 6) % 16] for n in range(16)]),
]

# 16-bit sequences with zero periodic autocorrelation at lags 1 to 4 and sidelobes of at most 12 elsewhere
BPSK_CORES = [bpsk_register(bits) for bits in (0x04EB, 0x053B, 0x08B7, 0x0B77)]

TRAIN_CORES = QPSK_CORES + BPSK_CORES


def core_values(core, modulation):
    if modulation == MOD_PI4QPSK:
        return [complex(1 - 2 * (c & 1), 1 - 2 * (c >> 1 & 1)) for c in core_symbols(core, modulation)]
    return [complex(1 - 2 * b, 0) for b in core_symbols(core, modulation)]


def periodic_autocorrelation(values, lag):
    return sum(values[(n + lag) % 16] * values[n].conjugate() for n in range(16))


# pulses, time in symbols

def raised_cosine(t):
    t = np.asarray(t, dtype=float)
    edge = np.isclose(np.abs(t), 1 / (2 * ROLLOFF))
    safe = np.where(edge, 0.0, t)
    pulse = np.sinc(safe) * np.cos(math.pi * ROLLOFF * safe) / (1 - (2 * ROLLOFF * safe) ** 2)
    pulse = np.where(edge, math.pi / 4 * np.sinc(1 / (2 * ROLLOFF)), pulse)
    return np.where(np.abs(t) <= PULSE_SPAN, pulse, 0.0)


def gmsk_pulse(t):
    """Main Laurent pulse seen after the pi/2 derotation: (j/4, 1, -j/4) at t = 0, 1, 2."""
    t = np.asarray(t, dtype=float) - 1
    envelope = np.power(4.0, -t * t)
    return np.where(np.abs(t) <= PULSE_SPAN, envelope * np.exp(-0.5j * math.pi * t), 0.0)


@dataclass
class BurstPlan:
    tag: int
    modulation: int
    length: int
    position: int
    core: int
    taps: tuple
    delay: float
    doppler: float
    rate: float
    noise: float
    symbols: list = None

    @property
    def user(self):
        return self.tag >> 5


def choose_symbols(rng, plan):
    """Symbols from k = -GUARD_SYMBOLS to L-1+GUARD_SYMBOLS, with the training at P."""
    alphabet = 4 if plan.modulation == MOD_PI4QPSK else 2
    symbols = list(rng.randint(0, alphabet, size=plan.length + 2 * GUARD_SYMBOLS))
    core = core_symbols(plan.core, plan.modulation)
    for i in range(TRAIN_LENGTH):
        symbols[GUARD_SYMBOLS + plan.position + i] = core[(i + 11) % 16]
    return [int(s) for s in symbols]


def symbol_complex(modulation, symbol):
    if modulation == MOD_PI4QPSK:
        return complex(1 - 2 * (symbol & 1), 1 - 2 * (symbol >> 1 & 1))
    return complex(1 - 2 * symbol, 0)


def random_taps(rng, amplitude, flat):
    main = amplitude * np.exp(2j * math.pi * rng.uniform())
    if flat:
        return 0j, complex(main), 0j
    early = amplitude * rng.uniform(0.05, 0.3) * np.exp(2j * math.pi * rng.uniform())
    late = amplitude * rng.uniform(0.05, 0.3) * np.exp(2j * math.pi * rng.uniform())
    return complex(early), complex(main), complex(late)


def noise_sigma(modulation, taps, snr_db):
    """Noise per part for the given symbol energy to noise density on the centre tap."""
    energy = abs(taps[1]) ** 2 * (2 if modulation == MOD_PI4QPSK else 1)
    return math.sqrt(energy / (2 * 10 ** (snr_db / 10)))


def synthesize(rng, plan):
    """Channelizer samples of one burst, 2L of them, as (i, q) ints."""
    if plan.symbols is None:
        plan.symbols = choose_symbols(rng, plan)
    values = np.array([symbol_complex(plan.modulation, s) for s in plan.symbols])
    pulse = raised_cosine if plan.modulation == MOD_PI4QPSK else gmsk_pulse

    # symbol k reaches the output through tap m at symbol time k + m, and peaks at sample 2(k + m) + delay
    spaced = np.convolve(values, np.array(plan.taps))
    first = -GUARD_SYMBOLS
    symbol_times = np.arange(plan.length)
    waveform = np.zeros(2 * plan.length, dtype=complex)
    for parity in (0, 1):
        part = np.zeros(plan.length, dtype=complex)
        for offset in range(-PULSE_SPAN - 1, PULSE_SPAN + 2):
            source = symbol_times - offset - first
            valid = (source >= 0) & (source < len(spaced))
            part[valid] += pulse(offset + (parity - plan.delay) / 2) * spaced[source[valid]]
        waveform[parity::2] = part

    # modulation rotation and carrier, in units of 2^-24 cycle as the NCO counts them
    step = MOD_STEP_PI4QPSK if plan.modulation == MOD_PI4QPSK else MOD_STEP_GMSK
    samples = np.arange(2 * plan.length)
    phase = samples * (step + plan.doppler * 256) + plan.rate * samples * (samples - 1) / 2
    signal = waveform * np.exp(2j * math.pi * phase / (1 << 24))

    noise = rng.normal(0.0, plan.noise, size=(len(samples), 2)) if plan.noise > 0 else np.zeros((len(samples), 2))
    parts = np.rint(np.stack([signal.real, signal.imag], axis=1) + noise)
    parts = np.clip(parts, -32768, 32767).astype(int)
    return [(int(i), int(q)) for i, q in parts]


def transmitted(plan):
    """Symbols k = 0 to L-1 as sent, for comparison with the decisions."""
    return plan.symbols[GUARD_SYMBOLS:GUARD_SYMBOLS + plan.length]
