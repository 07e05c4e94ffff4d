#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass
from pathlib import Path

import channel
import dispatcher
from brx_pkg import MOD_PI4QPSK
from tracking import Gains, Record, update_record

REG_CONTROL = 0x0001
REG_GAIN_TRACK0 = 0x0008
REG_GAIN_TRACK1 = 0x0009
REG_FORMAT = 0x0020
REG_TRAIN = 0x0040
REG_RECORD = 0x1000
USERS = 2048


@dataclass
class Format:
    length: int = 1
    position: int = 0
    train_sel: int = 0
    modulation: int = MOD_PI4QPSK

    @classmethod
    def decode(cls, word):
        return cls((word & 0xFF) + 1, word >> 8 & 0xFF, word >> 16 & 7, word >> 24 & 1)

    def encode(self):
        return (self.length - 1) | self.position << 8 | self.train_sel << 16 | self.modulation << 24

    @property
    def name(self):
        return "pi/4-QPSK" if self.modulation == MOD_PI4QPSK else "GMSK"


class Configuration:
    def __init__(self):
        self.enable = 0
        self.formats = [Format() for _ in range(32)]
        self.cores = [0] * 8
        self.gains = Gains()
        self.records = {}

    def write(self, address, data):
        if address == REG_CONTROL:
            self.enable = data & 1
        elif address == REG_GAIN_TRACK0:
            self.gains.delay = dispatcher.sign_extend16(data)
            self.gains.doppler = dispatcher.sign_extend16(data >> 16)
        elif address == REG_GAIN_TRACK1:
            self.gains.rate = dispatcher.sign_extend16(data)
            self.gains.power = dispatcher.sign_extend16(data >> 16)
        elif REG_FORMAT <= address < REG_FORMAT + 32:
            self.formats[address - REG_FORMAT] = Format.decode(data)
        elif REG_TRAIN <= address < REG_TRAIN + 8:
            self.cores[address - REG_TRAIN] = data
        elif REG_RECORD <= address < REG_RECORD + 2 * USERS:
            user = (address - REG_RECORD) >> 1
            word = self.record(user).pack()
            if address & 1:
                word = (word & 0xFFFFFFFF) | data << 32
            else:
                word = (word & ~0xFFFFFFFF) | data
            self.records[user] = Record.unpack(word)

    def record(self, user):
        return self.records.get(user, Record())

    @property
    def lengths(self):
        return [fmt.length for fmt in self.formats]


@dataclass
class BurstResult:
    format: Format
    core: int
    record: Record
    phases: list
    derotated: list
    received: list
    estimate: channel.Estimate
    table: list
    bm_rows: list
    trellis: channel.Trellis
    best: int
    decided: list
    differences: list
    soft: list
    words: list
    measurement: channel.Measurement


def equalize(samples, fmt, core, record):
    if fmt.position + channel.TRAIN_LENGTH > fmt.length:
        raise ValueError(f"format with L {fmt.length} and P {fmt.position} is invalid, its results are undefined")

    derotated, phases = dispatcher.derotate(samples, fmt.modulation, record.doppler, record.rate)
    received = dispatcher.interpolate(derotated, record.delay, fmt.length)

    estimate = channel.estimate(received, core, fmt.modulation, fmt.position)
    table = channel.expected_table(estimate, fmt.modulation)
    bm_rows = channel.branch_metric_rows(received, table)

    trellis = channel.run_trellis(bm_rows, fmt.modulation)
    best = channel.best_state(trellis.final_metrics)
    decided = channel.traceback(trellis.survivors, best, fmt.modulation)

    differences = channel.soft_differences(bm_rows, decided, fmt.modulation)
    soft = channel.soft_values(differences, decided, fmt.modulation)
    words = channel.pack_words(soft)
    measurement = channel.measure(estimate.taps, received, decided, fmt.modulation)

    return BurstResult(fmt, core, record, phases, derotated, received, estimate, table, bm_rows, trellis, best,
                       decided, differences, soft, words, measurement)


def process_burst(burst, config, records):
    fmt = config.formats[burst.slot]
    record = records.get(burst.user, Record())
    return equalize(burst.samples, fmt, config.cores[fmt.train_sel], record)


def run_stream(config, stream, resets=None):
    """Frame and equalize a stream in input order, updating the records as tracking would."""
    resets = resets or {}
    bursts, aborts = dispatcher.frame_bursts(stream, config.lengths, resets)
    clears = sorted(index for index, domain in resets.items() if domain in ("core", "cfg"))
    records = dict(config.records)
    results = []
    for burst in bursts:
        # a core or configuration reset clears every record
        while clears and clears[0] <= burst.start:
            records = {}
            clears.pop(0)
        if burst.status != "complete":
            results.append((burst, None))
            continue
        result = process_burst(burst, config, records)
        records[burst.user] = update_record(result.record, result.measurement, config.gains)
        results.append((burst, result))
    if clears:
        records = {}
    return results, aborts, records


# case files

def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


EVENT_DOMAINS = {1: "chn", 2: "core", 3: "cfg"}


def load_case(folder):
    folder = Path(folder)
    config = Configuration()
    for entry in read_hex(folder / "config.hex"):
        config.write(entry >> 32, entry & 0xFFFFFFFF)
    stream = []
    for entry in read_hex(folder / "samples.hex"):
        stream.append((entry >> 48, entry >> 32 & 0xFFFF,
                       dispatcher.sign_extend16(entry), dispatcher.sign_extend16(entry >> 16)))
    return config, stream


def load_resets(folder):
    """The resets that events.hex lists, by the sample that follows each."""
    path = Path(folder) / "events.hex"
    if not path.exists():
        return {}
    return {entry & 0xFFFFFF: EVENT_DOMAINS[entry >> 24] for entry in read_hex(path)}


# dump

def cplx(value):
    return f"({value[0]:6d},{value[1]:6d})"


def print_rows(label, values, per_line=4, offset=0):
    print(label)
    for start in range(0, len(values), per_line):
        cells = " ".join(f"{start + offset + n:4d}:{cplx(v)}" for n, v in enumerate(values[start:start + per_line]))
        print("  " + cells)


def dump_burst(burst, result, derotated_count, show_steps):
    fmt = result.format
    record = result.record
    print(f"tag 0x{burst.tag:04x} user {burst.user} slot {burst.slot}, samples {burst.start} to "
          f"{burst.start + len(burst.samples) - 1}")
    print(f"format {fmt.name} L {fmt.length} P {fmt.position} train_sel {fmt.train_sel} core 0x{result.core:08x}")
    print(f"record 0x{record.pack():016x}: delay 0x{record.delay:04x} (n0 {record.delay >> 15}, "
          f"mu 0x{record.delay & 0x7FFF:04x}) doppler {record.doppler} rate {record.rate} power {record.power}")

    print("derotation: n, phase, table index, x, u")
    for n in range(min(derotated_count, len(burst.samples))):
        phase = result.phases[n]
        print(f"  {n:4d} 0x{phase:06x} {phase >> 14:4d} {cplx(burst.samples[n])} {cplx(result.derotated[n])}")

    print_rows("received symbols y[k]", result.received)

    estimate = result.estimate
    print_rows("correlations r_l", estimate.correlations, per_line=1)
    if estimate.lag_taps is not None:
        print_rows("lag estimates g_l", estimate.lag_taps, per_line=5)
    print_rows("taps h", estimate.taps, per_line=3)
    if estimate.coefficients is not None:
        print_rows("coefficients g'", estimate.coefficients, per_line=5)
    print_rows("expected values, entry s' * branches + x", result.table)

    if show_steps:
        print("trellis steps: k, BM row, survivor word, path metrics")
        for k, (bm, survivors, metrics) in enumerate(zip(result.bm_rows, result.trellis.survivors,
                                                         result.trellis.metrics)):
            print(f"  {k:4d} bm {' '.join(f'{v:4d}' for v in bm)}")
            print(f"       survivors 0x{channel.survivor_word(survivors):08x} pm {' '.join(f'{v:5d}' for v in metrics)}")

    print("final path metrics " + " ".join(f"{v:5d}" for v in result.trellis.final_metrics))
    print(f"best state {result.best}, largest spread {result.trellis.max_spread}")

    memory = channel.memory_of(fmt.modulation)
    print(f"decided symbols from k = -{memory}")
    decided = result.decided
    for start in range(0, len(decided), 32):
        print(f"  {start - memory:4d}: " + " ".join(str(s) for s in decided[start:start + 32]))

    print("soft values: index, D, value")
    for start in range(0, len(result.soft), 8):
        print("  " + " ".join(f"{start + n:4d}:{d:5d}{v:3d}"
                              for n, (d, v) in enumerate(zip(result.differences[start:start + 8],
                                                             result.soft[start:start + 8]))))

    print("words")
    for index, word in enumerate(result.words):
        print(f"  {index:3d} {word:016x}")

    measurement = result.measurement
    print(f"energies {measurement.energies}, C1 {measurement.first_half}, C2 {measurement.second_half}")
    print(f"measurement timing {measurement.timing} freq {measurement.freq} power {measurement.power}")


def main():
    parser = argparse.ArgumentParser(description="GIENAH-BRX reference model")
    parser.add_argument("--case", required=True, help="case folder, such as tests/cases/workload")
    parser.add_argument("--burst", type=int, help="burst number in input order")
    parser.add_argument("--derotated", type=int, default=16, help="derotated samples to print")
    parser.add_argument("--steps", action="store_true", help="print every trellis step")
    args = parser.parse_args()

    config, stream = load_case(args.case)
    resets = load_resets(args.case)
    bursts, aborts = dispatcher.frame_bursts(stream, config.lengths, resets)

    if args.burst is None:
        print(f"{len(bursts)} bursts, {aborts} aborted")
        for number, burst in enumerate(bursts):
            fmt = config.formats[burst.slot]
            print(f"  {number:3d} tag 0x{burst.tag:04x} user {burst.user:4d} {fmt.name:9s} L {fmt.length:3d} "
                  f"samples {burst.start:6d} +{len(burst.samples):3d} {burst.status}")
        return 0

    if not 0 <= args.burst < len(bursts):
        print(f"no burst {args.burst}: the case has {len(bursts)}", file=sys.stderr)
        return 1

    burst = bursts[args.burst]
    if burst.status != "complete":
        print(f"burst {args.burst} (tag 0x{burst.tag:04x}) is {burst.status} and gives no output")
        return 0

    # records as the dispatcher reads them, after every earlier update in input order
    results, _, _ = run_stream(config, stream[:burst.start + len(burst.samples)], resets)
    result = results[args.burst][1]

    print(f"burst {args.burst} of {args.case}")
    dump_burst(burst, result, args.derotated, args.steps)
    new_record = update_record(result.record, result.measurement, config.gains)
    print(f"gains K_d {config.gains.delay} K_f {config.gains.doppler} K_r {config.gains.rate} K_p {config.gains.power}")
    print(f"new record 0x{new_record.pack():016x}: delay 0x{new_record.delay:04x} doppler {new_record.doppler} "
          f"rate {new_record.rate} power {new_record.power}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
