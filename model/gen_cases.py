#!/usr/bin/env python3
import argparse
import sys
from collections import Counter
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

import directed
import synthesis
from brx_model import (REG_CONTROL, REG_FORMAT, REG_GAIN_TRACK0, REG_GAIN_TRACK1, REG_RECORD, REG_TRAIN,
                       Configuration, Format, run_stream)
from brx_pkg import MOD_GMSK, MOD_PI4QPSK, clamp
from channel import memory_of
from dispatcher import IDLE_GAP
from tracking import Gains, Record

CASES_FOLDER = Path(__file__).resolve().parent.parent / "tests" / "cases"

# centre tap magnitude for tap components of about 8,192
AMPLITUDE = 11585

# Loud bursts bring the received values near full scale, so that expected values, branch-metric
# differences and the squares saturate. Noisy bursts keep soft values low and decisions close.
LOUD_AMPLITUDE = 2 * AMPLITUDE
NOISY_SNR_DB = 2

MIXED_FORMATS = {
    1: Format(256, 115, 0, MOD_PI4QPSK),
    2: Format(148, 61, 4, MOD_GMSK),
    5: Format(100, 37, 1, MOD_PI4QPSK),
    9: Format(61, 17, 5, MOD_GMSK),
    12: Format(37, 11, 2, MOD_PI4QPSK),
    17: Format(256, 115, 6, MOD_GMSK),
    22: Format(148, 0, 3, MOD_PI4QPSK),
    26: Format(100, 74, 7, MOD_GMSK),
    30: Format(61, 17, 4, MOD_PI4QPSK),
    31: Format(37, 0, 5, MOD_GMSK),
}

# a burst of three words whose last word holds a single value
SHORT_GMSK = Format(33, 4, 6, MOD_GMSK)

DIRECTED_SLOT = 3
DIRECTED_FORMAT = Format(directed.LENGTH, directed.POSITION, directed.TRAIN_SEL, MOD_PI4QPSK)

# With out_ready held at 0, each channel takes two bursts and then reports no free buffer. A pause
# before each burst lets the one before it finish loading, so that its channel is free again, and
# the first eight bursts then fill channels 0 to 3 in pairs.
FILL_BURSTS = 8
FILL_PAUSE = 200

# codes of the reset domains in events.hex
EVENT_CODES = {"chn": 1, "core": 2, "cfg": 3}


@dataclass
class Case:
    formats: dict
    gains: Gains = field(default_factory=Gains)
    plans: list = field(default_factory=list)
    written: dict = field(default_factory=dict)
    cuts: dict = field(default_factory=dict)
    idle_after: set = field(default_factory=set)
    pauses: dict = field(default_factory=dict)
    event_burst: int = None
    reset_domain: str = None
    repeat_config: bool = False
    splits: dict = field(default_factory=dict)
    rng: np.random.RandomState = None


def plan_burst(rng, user, slot, fmt, snr_db, tracked, flat=False, amplitude=AMPLITUDE):
    """One burst and the record that the host writes for its user (None for a zero record)."""
    taps = synthesis.random_taps(rng, amplitude, flat)
    noise = synthesis.noise_sigma(fmt.modulation, taps, snr_db)
    core = synthesis.TRAIN_CORES[fmt.train_sel]

    if not tracked:
        plan = synthesis.BurstPlan((user << 5) | slot, fmt.modulation, fmt.length, fmt.position, core, taps,
                                   delay=rng.uniform(-0.03, 0.03), doppler=rng.uniform(-2, 2), rate=0.0, noise=noise)
        return plan, None

    # the record is near the true delay and carrier, so the loops see a small residual
    delay = rng.uniform(0.02, 1.98)
    doppler = int(rng.randint(20, 400)) * (1 if rng.uniform() < 0.5 else -1)
    rate = int(rng.randint(1, 12)) * (1 if rng.uniform() < 0.5 else -1)
    record = Record(delay=clamp(int(round((delay + rng.uniform(-0.04, 0.04)) * 32768)), 0, 65535),
                    doppler=doppler, rate=rate, power=int(rng.randint(20000, 40000)))
    plan = synthesis.BurstPlan((user << 5) | slot, fmt.modulation, fmt.length, fmt.position, core, taps,
                               delay=delay, doppler=doppler + rng.uniform(-3, 3), rate=rate, noise=noise)
    return plan, record


def add_bursts(case, rng, slots, snr_db, tracked, flat=None, amplitude=AMPLITUDE, at=None):
    """Bursts of new users, appended or placed from stream position at."""
    taken = {plan.user for plan in case.plans}
    free = [user for user in range(2048) if user not in taken]
    users = rng.choice(free, size=len(slots), replace=False)
    position = len(case.plans) if at is None else at
    for number, (user, slot) in enumerate(zip(users, slots)):
        is_flat = flat(number) if flat else False
        plan, record = plan_burst(rng, int(user), slot, case.formats[slot], snr_db, tracked, is_flat, amplitude)
        case.plans.insert(position + number, plan)
        if record is not None:
            case.written[int(user)] = record


def mixed_slots(rng, count):
    slots = sorted(MIXED_FORMATS)
    order = slots * (count // len(slots)) + list(rng.choice(slots, size=count % len(slots), replace=False))
    return [int(s) for s in rng.permutation(order)]


# cases
# The legacy RandomState is used on purpose, because numpy keeps its streams fixed across releases.
# Tracked cases have loop gains of 4096 (1.0 in Q12) or more on timing and frequency, so that every
# unit of a measured error shows in the record.

def case_workload():
    rng = np.random.RandomState(101)
    case = Case({0: Format(256, 115, 0, MOD_PI4QPSK)}, Gains(4096, 4096, 4096, 2048), rng=rng)
    add_bursts(case, rng, [0] * 48, snr_db=16, tracked=True)
    return case


def case_gmsk():
    rng = np.random.RandomState(102)
    formats = {3: Format(148, 61, 4, MOD_GMSK), 8: SHORT_GMSK, 20: Format(256, 115, 5, MOD_GMSK)}
    case = Case(formats, Gains(4096, 8192, 4096, 4096), rng=rng)
    add_bursts(case, rng, [3, 20] * 8, snr_db=18, tracked=True, flat=lambda number: number % 4 < 2)
    add_bursts(case, rng, [20, 3], snr_db=18, tracked=True, flat=lambda number: number == 0,
               amplitude=LOUD_AMPLITUDE, at=2)
    add_bursts(case, rng, [20, 20, 20], snr_db=NOISY_SNR_DB, tracked=True, at=7)
    add_bursts(case, rng, [20, 20, 20], snr_db=NOISY_SNR_DB, tracked=True, at=15)
    add_bursts(case, rng, [8], snr_db=18, tracked=True, at=5)
    add_bursts(case, rng, [8], snr_db=18, tracked=True, at=12)
    return case


def case_mixed():
    rng = np.random.RandomState(103)
    case = Case(MIXED_FORMATS | {7: SHORT_GMSK}, Gains(4096, 4096, -4096, 4096), rng=rng)
    add_bursts(case, rng, mixed_slots(rng, 24), snr_db=18, tracked=True, flat=lambda number: number % 5 == 0)
    add_bursts(case, rng, [1, 2], snr_db=18, tracked=True, flat=lambda number: number == 0,
               amplitude=LOUD_AMPLITUDE, at=3)
    add_bursts(case, rng, [22], snr_db=18, tracked=True, amplitude=LOUD_AMPLITUDE, at=12)
    add_bursts(case, rng, [1, 17, 1], snr_db=NOISY_SNR_DB, tracked=True, at=8)
    add_bursts(case, rng, [17, 1, 1], snr_db=NOISY_SNR_DB, tracked=True, at=20)
    add_bursts(case, rng, [7], snr_db=18, tracked=True, at=6)
    add_bursts(case, rng, [7], snr_db=18, tracked=True, at=15)
    add_bursts(case, rng, [7], snr_db=18, tracked=True, at=24)
    return case


def case_reset(domain, seed):
    rng = np.random.RandomState(seed)
    case = Case(MIXED_FORMATS, reset_domain=domain, repeat_config=domain == "cfg", rng=rng)
    add_bursts(case, rng, mixed_slots(rng, 12), snr_db=20, tracked=False)

    # burst 6 stops at its middle and the reset acts before the first sample of burst 7
    case.cuts[6] = case.plans[6].length
    case.event_burst = 7
    return case


def case_abort():
    rng = np.random.RandomState(107)
    case = Case(MIXED_FORMATS, Gains(4096, 4096, -4096, 3072), rng=rng)
    add_bursts(case, rng, mixed_slots(rng, 10), snr_db=18, tracked=True)
    case.cuts[3] = (2 * case.plans[3].length * 2) // 5
    case.cuts[7] = (2 * case.plans[7].length * 3) // 5
    case.idle_after.add(7)
    return case


def case_backpressure():
    rng = np.random.RandomState(109)
    case = Case(MIXED_FORMATS | {7: SHORT_GMSK, DIRECTED_SLOT: DIRECTED_FORMAT}, Gains(4096, 4096, -4096, 4096),
                rng=rng)

    # The fill puts the directed bursts in channel 0 and noisy bursts in channel 3. Burst 2, in channel
    # 1, is a short GMSK burst whose last word meets the stall of the testbench.
    users = [int(user) for user in rng.choice(2048, size=2, replace=False)]
    for user, build in zip(users, (directed.near_tie_burst, directed.saturation_burst)):
        burst = build(user, DIRECTED_SLOT)
        case.plans.append(burst)
        case.written[user] = burst.record
    add_bursts(case, rng, [7] + mixed_slots(rng, 3), snr_db=18, tracked=True)
    add_bursts(case, rng, [1, 17], snr_db=NOISY_SNR_DB, tracked=True)
    assert len(case.plans) == FILL_BURSTS
    case.pauses = {number: FILL_PAUSE for number in range(1, FILL_BURSTS + 1)}

    add_bursts(case, rng, mixed_slots(rng, 20), snr_db=18, tracked=True, flat=lambda number: number % 5 == 0)
    add_bursts(case, rng, [22], snr_db=18, tracked=True, amplitude=LOUD_AMPLITUDE, at=12)
    add_bursts(case, rng, [17, 1], snr_db=NOISY_SNR_DB, tracked=True, at=20)
    add_bursts(case, rng, [7], snr_db=18, tracked=True, at=16)
    return case


def case_lone_carrier():
    rng = np.random.RandomState(110)
    case = Case(MIXED_FORMATS, repeat_config=True, rng=rng)
    user = int(rng.randint(2048))
    slot = 5
    for _ in range(7):
        plan, _ = plan_burst(rng, user, slot, case.formats[slot], snr_db=20, tracked=False)
        case.plans.append(plan)

    # a reset of each domain in the middle of bursts 1, 3 and 5, whose second halves still arrive,
    # and the carrier's usual silence before every burst
    case.splits = {1: "chn", 3: "core", 5: "cfg"}
    case.idle_after = set(range(6))
    return case


def case_idle():
    rng = np.random.RandomState(108)
    case = Case(MIXED_FORMATS, Gains(4096, 8192, 4096, 4096), event_burst=2, rng=rng)
    add_bursts(case, rng, mixed_slots(rng, 4), snr_db=18, tracked=True)
    return case


CASE_BUILDERS = {
    "workload": case_workload,
    "gmsk": case_gmsk,
    "mixed": case_mixed,
    "reset_chn": lambda: case_reset("chn", 104),
    "reset_core": lambda: case_reset("core", 105),
    "reset_cfg": lambda: case_reset("cfg", 106),
    "abort": case_abort,
    "idle": case_idle,
    "backpressure": case_backpressure,
    "lone_carrier": case_lone_carrier,
}


# files

def config_writes(case):
    writes = [(REG_FORMAT + slot, fmt.encode()) for slot, fmt in sorted(case.formats.items())]
    writes += [(REG_TRAIN + n, core) for n, core in enumerate(synthesis.TRAIN_CORES)]
    gains = case.gains
    writes.append((REG_GAIN_TRACK0, (gains.delay & 0xFFFF) | (gains.doppler & 0xFFFF) << 16))
    writes.append((REG_GAIN_TRACK1, (gains.rate & 0xFFFF) | (gains.power & 0xFFFF) << 16))
    for user, record in sorted(case.written.items()):
        word = record.pack()
        writes.append((REG_RECORD + 2 * user, word & 0xFFFFFFFF))
        writes.append((REG_RECORD + 2 * user + 1, word >> 32))
    writes.append((REG_CONTROL, 1))
    return writes


def sample_stream(case):
    stream = []
    event_index = 0
    events = {}
    starts = {}
    for number, plan in enumerate(case.plans):
        if isinstance(plan, directed.DirectedBurst):
            samples = plan.samples
        else:
            samples = synthesis.synthesize(case.rng, plan)
        if number in case.cuts:
            samples = samples[:case.cuts[number]]
        if number == case.event_burst:
            event_index = len(stream)
        starts[len(stream)] = plan
        gap = IDLE_GAP if number - 1 in case.idle_after else case.pauses.get(number, 0)
        for position, (sample_i, sample_q) in enumerate(samples):
            if number in case.splits and position == len(samples) // 2:
                events[len(stream)] = case.splits[number]
            stream.append((gap, plan.tag, sample_i, sample_q))
            gap = 0
    return stream, event_index, events, starts


def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


@dataclass
class Generated:
    files: dict
    sizes: list
    errors: int
    decisions: int
    soft_magnitudes: Counter


def generate(name):
    case = CASE_BUILDERS[name]()

    writes = config_writes(case)
    config = Configuration()
    for address, data in writes:
        config.write(address, data)

    stream, event_index, events, starts = sample_stream(case)
    resets = dict(events)
    if case.reset_domain:
        resets[event_index] = case.reset_domain
    results, aborts, records = run_stream(config, stream, resets)

    burst_entries = []
    soft_words = []
    errors = 0
    decisions = 0
    soft_magnitudes = Counter()
    for burst, result in results:
        if result is None:
            continue
        optional = case.reset_domain in ("core", "cfg") and burst.start < event_index
        burst_entries.append((1 if optional else 0) << 24 | len(result.words) << 16 | burst.tag)
        soft_words += result.words
        soft_magnitudes.update(abs(v) for v in result.soft)

        # decisions against the symbols sent, leaving out the last symbol, which only the early tap sees
        plan = starts[burst.start]
        if isinstance(plan, directed.DirectedBurst):
            continue
        sent = synthesis.transmitted(plan)
        memory = memory_of(plan.modulation)
        decided = result.decided[memory:]
        errors += sum(1 for k in range(plan.length - 1) if decided[k] != sent[k])
        decisions += plan.length - 1

    users = sorted({plan.user for plan in case.plans})
    record_entries = [user << 64 | records.get(user, Record()).pack() for user in users]

    # the configuration written again after rst_cfg_n holds no records, which the reset has cleared
    repeat = len(writes) if case.repeat_config else 0
    if repeat:
        assert not case.written, "a case with a configuration reset writes no records"
    sizes = [len(writes), len(stream), len(burst_entries), len(soft_words), len(record_entries), aborts,
             event_index, repeat, len(events)]

    files = {
        "sizes.hex": hex_lines(sizes, 8),
        "config.hex": hex_lines([address << 32 | data for address, data in writes], 12),
        "samples.hex": hex_lines([gap << 48 | tag << 32 | (q & 0xFFFF) << 16 | (i & 0xFFFF)
                                  for gap, tag, i, q in stream], 16),
        "bursts.hex": hex_lines(burst_entries, 8),
        "soft.hex": hex_lines(soft_words, 16),
        "records.hex": hex_lines(record_entries, 20),
    }
    if events:
        files["events.hex"] = hex_lines([EVENT_CODES[domain] << 24 | index for index, domain in sorted(events.items())],
                                        8)
    return Generated(files, sizes, errors, decisions, soft_magnitudes)


def main():
    parser = argparse.ArgumentParser(description="write the testbench cases")
    parser.add_argument("names", nargs="*", default=sorted(CASE_BUILDERS), help="cases to write (default all)")
    parser.add_argument("--out", type=Path, default=CASES_FOLDER, help="folder that receives one folder per case")
    args = parser.parse_args()
    unknown = sorted(set(args.names) - set(CASE_BUILDERS))
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}, the cases are {', '.join(sorted(CASE_BUILDERS))}")

    print(f"{'case':10s} {'writes':>6s} {'samples':>7s} {'bursts':>6s} {'words':>5s} {'records':>7s} "
          f"{'aborts':>6s} {'event':>6s} {'errors':>9s}  soft magnitudes 0..7")
    for name in args.names:
        generated = generate(name)
        folder = args.out / name
        folder.mkdir(parents=True, exist_ok=True)
        for file_name, text in generated.files.items():
            (folder / file_name).write_text(text)
        sizes = generated.sizes
        histogram = " ".join(str(generated.soft_magnitudes[m]) for m in range(8))
        print(f"{name:10s} {sizes[0]:6d} {sizes[1]:7d} {sizes[2]:6d} {sizes[3]:5d} {sizes[4]:7d} {sizes[5]:6d} "
              f"{sizes[6]:6d} {generated.errors:4d}/{generated.decisions:<4d}  {histogram}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
