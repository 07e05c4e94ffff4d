#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a gate-level netlist and measure each chain."""

import argparse
import pathlib
import random
import subprocess
import sys
import time

PORT_WIDTH = {"eq_channel": 4, "brx": 24}
PARTITION_CHAINS = 4
PARTITIONS = 4
WALKING_GAPS = 16
MIN_OVERLAP = 128


def read_chains(path):
    chains = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 3 or not fields[0].isdigit():
            raise ValueError(f"{path}:{number}: expected 'chain clock instance', got '{line}'")
        chains.setdefault(int(fields[0]), []).append((fields[1], fields[2]))
    if not chains:
        raise ValueError(f"{path}: no chains")
    return chains


def expected_lengths(level, chain_file, partition_file):
    own = read_chains(chain_file)
    lengths = {chain: len(flops) for chain, flops in own.items()}
    if level == "brx":
        # the partition chains reach the top's pins through u_channel0 to u_channel3
        partition = read_chains(partition_file)
        if sorted(partition) != list(range(PARTITION_CHAINS)):
            raise ValueError(f"{partition_file}: chains {sorted(partition)}, expected 0 to {PARTITION_CHAINS - 1}")
        for instance in range(PARTITIONS):
            for chain, flops in partition.items():
                lengths[instance * PARTITION_CHAINS + chain] = len(flops)
    if sorted(lengths) != list(range(PORT_WIDTH[level])):
        raise ValueError(f"chains {sorted(lengths)} do not cover scan_in[{PORT_WIDTH[level] - 1}:0]")
    return lengths


def pattern(chain, cycles):
    # walking ones with growing gaps, then a pseudo-random tail seeded by the chain
    bits = []
    for gap in range(1, WALKING_GAPS + 1):
        bits += [1] + [0] * gap
    generator = random.Random(0x5CA4 + chain)
    while len(bits) < cycles:
        bits.append(generator.getrandbits(1))
    return bits[:cycles]


def measure(sent, received, expected):
    """Return the smallest delay at which the output repeats the input, and the errors at the expected delay."""
    cycles = len(sent)
    measured = None
    for delay in range(cycles - MIN_OVERLAP + 1):
        if all(received[delay + index] == sent[index] for index in range(cycles - delay)):
            measured = delay
            break
    if expected + MIN_OVERLAP <= cycles:
        errors = sum(received[expected + index] != sent[index] for index in range(cycles - expected))
    else:
        errors = None
    return measured, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(PORT_WIDTH))
    parser.add_argument("--simulator", required=True, help="compiled testbench")
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the level")
    parser.add_argument("--partition-chains", help="scan_chains.txt of eq_channel, for brx")
    parser.add_argument("--work", required=True, help="directory for the stimulus and the response")
    args = parser.parse_args()

    if args.level == "brx" and not args.partition_chains:
        parser.error("brx needs --partition-chains")
    try:
        lengths = expected_lengths(args.level, args.chains, args.partition_chains)
    except (OSError, ValueError) as error:
        print(f"FAIL {args.level}: {error}")
        return 1

    # long enough to see a chain of twice the longest listed length
    width = PORT_WIDTH[args.level]
    cycles = 2 * max(lengths.values()) + MIN_OVERLAP
    sent = {chain: pattern(chain, cycles) for chain in range(width)}
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    stimulus = work / "stimulus.hex"
    with stimulus.open("w") as handle:
        for cycle in range(cycles):
            word = sum(sent[chain][cycle] << chain for chain in range(width))
            handle.write(f"{word:0{(width + 3) // 4}x}\n")

    command = [args.simulator, f"+stimulus={stimulus}", f"+cycles={cycles}", "+verilator+rand+reset+2",
               "+verilator+seed+7"]
    start = time.monotonic()
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL {args.level}: simulation did not run: {error}")
        return 1
    seconds = time.monotonic() - start
    (work / "simulation.log").write_text(run.stdout + run.stderr)

    words = []
    for line in run.stdout.splitlines():
        if line.startswith("scan_out "):
            value = line.split()[1]
            if any(character not in "0123456789abcdef" for character in value):
                print(f"FAIL {args.level}: unknown value on scan_out: {line}")
                return 1
            words.append(int(value, 16))
    if run.returncode != 0 or len(words) != cycles or f"shifted {cycles} cycles" not in run.stdout:
        print(f"FAIL {args.level}: simulation exit status {run.returncode}, {len(words)} of {cycles} cycles,"
              f" see {work / 'simulation.log'}")
        return 1

    print(f"{args.level}: {cycles} shift cycles in {seconds:.1f} s")
    print(f"{'level':<11} {'chain':>5} {'expected':>8} {'measured':>8} {'errors':>6}  result")
    failures = 0
    for chain in range(width):
        received = [(word >> chain) & 1 for word in words]
        measured, errors = measure(sent[chain], received, lengths[chain])
        passed = measured == lengths[chain] and errors == 0
        failures += not passed
        print(f"{args.level:<11} {chain:>5} {lengths[chain]:>8} {'none' if measured is None else measured:>8}"
              f" {'-' if errors is None else errors:>6}  {'PASS' if passed else 'FAIL'}")
    print(f"{args.level}: {width - failures} of {width} chains pass")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
