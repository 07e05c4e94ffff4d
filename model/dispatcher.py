import math
from dataclasses import dataclass, field

from brx_pkg import MOD_PI4QPSK, MOD_STEP_GMSK, MOD_STEP_PI4QPSK, sat16

PHASE_MASK = (1 << 24) - 1
TABLE_SIZE = 1024
IDLE_GAP = 0xFFFF

# 8,192 clk_core cycles at 120 MHz seen in 96 MHz clk_chn cycles
IDLE_LIMIT_CHN = 8192 * 96 // 120


@dataclass
class Burst:
    tag: int
    start: int
    samples: list = field(default_factory=list)
    status: str = "open"

    @property
    def user(self):
        return self.tag >> 5

    @property
    def slot(self):
        return self.tag & 31


def frame_bursts(stream, lengths, resets=None):
    """Cut a stream of (gap, tag, i, q) into bursts.

    lengths gives L for each of the 32 slots. resets maps a sample index to the domain whose reset
    acts just before that sample: "chn" aborts an open burst, "core" and "cfg" drop it and restart
    the abort count.
    """
    resets = resets or {}
    bursts = []
    aborts = 0
    current = None

    for index, (gap, tag, sample_i, sample_q) in enumerate(stream):
        domain = resets.get(index)
        if domain is not None and current is not None:
            if domain == "chn":
                current.status = "aborted"
                aborts += 1
            else:
                current.status = "reset"
            current = None
        if domain in ("core", "cfg"):
            aborts = 0

        if gap != IDLE_GAP and gap >= IDLE_LIMIT_CHN:
            raise ValueError(f"sample {index}: gap {gap} is neither short nor idle")

        if current is not None and (gap == IDLE_GAP or tag != current.tag):
            current.status = "aborted"
            aborts += 1
            current = None

        if current is None:
            current = Burst(tag=tag, start=index)
            bursts.append(current)
        current.samples.append((sample_i, sample_q))

        if len(current.samples) == 2 * lengths[tag & 31]:
            current.status = "complete"
            current = None

    return bursts, aborts


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


COS_TABLE = tuple(round_half_away(32767 * math.cos(2 * math.pi * k / TABLE_SIZE)) for k in range(TABLE_SIZE))
SIN_TABLE = tuple(round_half_away(32767 * math.sin(2 * math.pi * k / TABLE_SIZE)) for k in range(TABLE_SIZE))


def sign_extend16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def nco_phases(count, modulation, doppler, rate):
    step = MOD_STEP_PI4QPSK if modulation == MOD_PI4QPSK else MOD_STEP_GMSK
    phase = 0
    freq = (sign_extend16(doppler) << 8) & PHASE_MASK
    phases = []
    for _ in range(count):
        phases.append(phase)
        phase = (phase + freq + step) & PHASE_MASK
        freq = (freq + sign_extend16(rate)) & PHASE_MASK
    return phases


def derotate_sample(sample, phase):
    index = phase >> 14
    cosine = COS_TABLE[index]
    sine = SIN_TABLE[index]
    x_i, x_q = sample
    u_i = sat16((x_i * cosine + x_q * sine) >> 15)
    u_q = sat16((x_q * cosine - x_i * sine) >> 15)
    return u_i, u_q


def derotate(samples, modulation, doppler, rate):
    phases = nco_phases(len(samples), modulation, doppler, rate)
    return [derotate_sample(sample, phase) for sample, phase in zip(samples, phases)], phases


def farrow(v_m1, v_0, v_1, v_2, mu):
    a3 = v_2 - v_m1 + 3 * v_0 - 3 * v_1
    a2 = 2 * v_m1 - 5 * v_0 + 4 * v_1 - v_2
    a1 = v_1 - v_m1
    t2 = ((a3 * mu) >> 15) + a2
    t1 = ((t2 * mu) >> 15) + a1
    t0 = ((t1 * mu) >> 15) + 2 * v_0
    return sat16(t0 >> 1)


def interpolate(derotated, delay, length):
    whole = delay >> 15 & 1
    mu = delay & 0x7FFF
    count = len(derotated)

    def sample(n):
        return derotated[n] if 0 <= n < count else (0, 0)

    symbols = []
    for k in range(length):
        v = [sample(2 * k + whole + m) for m in (-1, 0, 1, 2)]
        symbols.append(tuple(farrow(v[0][part], v[1][part], v[2][part], v[3][part], mu) for part in (0, 1)))
    return symbols
