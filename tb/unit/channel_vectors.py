#!/usr/bin/env python3
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import synthesis  # noqa: E402
from brx_model import Format, equalize  # noqa: E402
from brx_pkg import MOD_GMSK, MOD_PI4QPSK  # noqa: E402
from tracking import Record  # noqa: E402

AMPLITUDE = 11585

Q = MOD_PI4QPSK
G = MOD_GMSK


def equalize_burst(rng, tag, modulation, length, position, train_sel, flat, snr_db, amplitude):
    taps = synthesis.random_taps(rng, amplitude, flat)
    noise = synthesis.noise_sigma(modulation, taps, snr_db)
    core = synthesis.TRAIN_CORES[train_sel]
    plan = synthesis.BurstPlan(tag, modulation, length, position, core, taps, delay=rng.uniform(-0.03, 0.03),
                               doppler=rng.uniform(-2, 2), rate=0.0, noise=noise)
    samples = synthesis.synthesize(rng, plan)
    fmt = Format(length, position, train_sel, modulation)
    return fmt, core, equalize(samples, fmt, core, Record())


def to16(value):
    return value & 0xFFFF


def write_test(folder, name, entries, seed):
    rng = np.random.RandomState(seed)
    transfers = []
    soft = []
    measurements = []
    listing = []

    for number, entry in enumerate(entries):
        modulation, length, position, train_sel, flat, snr_db, cut = entry[:7]
        amplitude = entry[7] if len(entry) > 7 else AMPLITUDE
        tag = ((100 + 37 * number + seed) % 2048) << 5 | (number % 32)
        fmt, core, result = equalize_burst(rng, tag, modulation, length, position, train_sel, flat, snr_db,
                                           amplitude)

        # transfers are (abort, header, data), and an aborted burst ends after cut symbols
        header = [tag | (length - 1) << 16 | modulation << 24, position, core]
        symbols = [to16(i) | to16(q) << 16 for i, q in result.received]
        words = [(0, 1, word) for word in header] + [(0, 0, symbol) for symbol in symbols]
        if cut is not None:
            words = words[:3 + cut] + [(1, 0, 0)]
        transfers += words

        note = f"aborted after {cut} symbols" if cut is not None else ""
        listing.append(f"{number:3d} tag 0x{tag:04x} {fmt.name:9s} L {length:3d} P {position:3d} {note}")
        if cut is not None:
            continue

        for index, word in enumerate(result.words):
            last = int(index == len(result.words) - 1)
            soft.append(last << 80 | tag << 64 | word)
        measurement = result.measurement
        measurements.append(tag << 48 | to16(measurement.timing) << 32 | to16(measurement.freq) << 16
                            | measurement.power)

    target = folder / name
    target.mkdir(parents=True, exist_ok=True)
    (target / "transfers.hex").write_text(
        "".join(f"{abort << 33 | header << 32 | data:09x}\n" for abort, header, data in transfers))
    (target / "soft.hex").write_text("".join(f"{word:021x}\n" for word in soft))
    (target / "meas.hex").write_text("".join(f"{word:016x}\n" for word in measurements))
    (target / "sizes.hex").write_text(f"{len(transfers):08x}\n{len(soft):08x}\n{len(measurements):08x}\n")
    (target / "bursts.txt").write_text("\n".join(listing) + "\n")
    print(f"{name}: {len(entries)} bursts, {len(transfers)} transfers, {len(soft)} words, "
          f"{len(measurements)} measurements")


def main():
    folder = Path(sys.argv[1])

    # modulation, length, position, train_sel, flat, snr_db, cut, amplitude
    write_test(folder, "qpsk", [
        (Q, 256, 115, 0, False, 16, None),
        (Q, 148, 61, 1, False, 6, None),
        (Q, 61, 17, 2, True, 4, None),
        (Q, 37, 11, 3, False, 12, None),
        (Q, 256, 0, 1, False, 10, None),
        (Q, 37, 0, 0, False, 20, None),
        (Q, 148, 122, 2, True, 16, None),
        (Q, 61, 35, 3, False, 8, None),
        (Q, 100, 37, 0, False, 24, None, 32000),
    ], seed=11)
    write_test(folder, "gmsk", [
        (G, 256, 115, 4, True, 18, None),
        (G, 148, 61, 5, False, 4, None),
        (G, 61, 17, 6, True, 2, None),
        (G, 37, 11, 7, False, 18, None),
        (G, 256, 230, 5, False, 12, None),
        (G, 37, 0, 4, False, 20, None),
        (G, 148, 0, 6, True, 6, None),
        (G, 61, 35, 7, False, 16, None),
        (G, 100, 74, 5, True, 20, None, 30000),
    ], seed=12)
    write_test(folder, "abort", [
        (Q, 148, 61, 0, False, 16, None),
        (G, 148, 61, 4, False, 16, 60),
        (Q, 61, 17, 1, False, 16, None),
        (G, 256, 115, 5, True, 18, None),
        (Q, 256, 115, 2, False, 16, 0),
        (Q, 37, 11, 3, False, 16, None),
        (G, 61, 17, 6, False, 16, 60),
        (G, 37, 0, 7, False, 16, None),
        (Q, 256, 115, 0, False, 16, None),
    ], seed=13)
    write_test(folder, "mixed", [
        (Q, 256, 115, 0, False, 14, None),
        (G, 148, 61, 4, False, 16, None),
        (Q, 37, 11, 1, True, 16, None),
        (G, 256, 115, 5, False, 18, None),
        (Q, 61, 17, 2, False, 5, None),
        (G, 37, 11, 6, True, 3, None),
        (Q, 148, 61, 3, False, 16, None),
        (G, 61, 17, 7, False, 14, None),
        (Q, 100, 37, 1, False, 16, None),
        (G, 100, 74, 4, False, 16, None),
    ], seed=14)
    write_test(folder, "workload", [(Q, 256, 115, n % 4, False, 16, None) for n in range(10)], seed=15)


if __name__ == "__main__":
    main()
