#!/usr/bin/env python3
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import channel  # noqa: E402
from brx_pkg import gmsk_coefficient  # noqa: E402


def complex16(word):
    value = int(word, 16)
    i = value & 0xFFFF
    q = value >> 16
    return (i - 65536 if i >= 32768 else i, q - 65536 if q >= 32768 else q)


def compare(fields):
    modulation = int(fields[0])
    length = int(fields[1])
    taps = [complex16(word) for word in fields[3:6]]
    best_dut = int(fields[6])
    symbols = [complex16(word) for word in fields[7:7 + length]]
    words_bench = [int(word, 16) for word in fields[7 + length:7 + 2 * length]]

    coefficients = [gmsk_coefficient(*taps, index) for index in range(5)]
    estimate = channel.Estimate(None, taps, None, coefficients)
    table = channel.expected_table(estimate, modulation)
    result = channel.run_trellis(channel.branch_metric_rows(symbols, table), modulation)
    words = [channel.survivor_word(step) for step in result.survivors]
    best = channel.best_state(result.final_metrics)

    if words == words_bench and best == best_dut:
        return True
    differing = sum(model != bench for model, bench in zip(words, words_bench))
    print(f"mismatch: modulation {modulation} length {length}, best state {best_dut} (model {best}), "
          f"{differing} survivor words differ")
    return False


def main():
    runs = 0
    mismatches = 0
    for line in open(sys.argv[1]):
        if line.startswith("DUMP "):
            runs += 1
            if not compare(line.split()[1:]):
                mismatches += 1

    print(f"{runs} trellis runs compared with the model, {mismatches} mismatches")

    # a log without dump lines means the bench did not run with +dump
    if runs == 0 or mismatches:
        sys.exit(1)


if __name__ == "__main__":
    main()
