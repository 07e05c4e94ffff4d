import sys
import time
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import channel
import directed
import dispatcher
import gen_cases
import synthesis
from brx_model import Format, equalize
from brx_pkg import (BM_MAX, GMSK_MAP_IM, GMSK_MAP_RE, METRIC_BITS, MOD_GMSK, MOD_PI4QPSK, branch_metric,
                     gmsk_coefficient)
from tracking import Record

AMPLITUDE = 11585


def used_cores():
    """(core, modulation) of every format that a case uses."""
    used = set()
    for build in gen_cases.CASE_BUILDERS.values():
        for fmt in build().formats.values():
            used.add((synthesis.TRAIN_CORES[fmt.train_sel], fmt.modulation))
    return sorted(used)


def clean_burst(rng, modulation, length, position, core, taps, delay, snr_db=45):
    plan = synthesis.BurstPlan(1 << 5, modulation, length, position, core, taps, delay=delay, doppler=37,
                               rate=-2, noise=synthesis.noise_sigma(modulation, taps, snr_db))
    samples = synthesis.synthesize(rng, plan)
    record = Record(delay=int(round(delay * 32768)), doppler=37, rate=-2)
    result = equalize(samples, Format(length, position, 0, modulation), core, record)
    return plan, result


def decided_symbols(result, modulation):
    return result.decided[channel.memory_of(modulation):]


def reliable_symbols(modulation, length):
    """Symbols whose centre-tap energy lands in y[L-2] or earlier.

    y[L-1] reads samples beyond the burst when the delay is a sample or more, and later symbols
    reach the burst only through the small side coefficients.
    """
    return length - (2 if modulation == MOD_PI4QPSK else 3)


# DR-4: training cores

def test_cores_have_zero_autocorrelation():
    for core, modulation in used_cores():
        values = synthesis.core_values(core, modulation)
        for lag in range(1, 5):
            assert synthesis.periodic_autocorrelation(values, lag) == 0, (hex(core), modulation, lag)


def test_estimate_exact_without_noise():
    rng = np.random.RandomState(7)
    for core, modulation in used_cores():
        for position in (0, 37, 230):
            length = position + 26 + 10
            symbols = [int(s) for s in rng.randint(0, 4 if modulation == MOD_PI4QPSK else 2, size=length + 4)]
            training = channel.training_symbols(core, modulation)
            symbols[4 + position:4 + position + 26] = training
            values = [channel.symbol_value(modulation, s) for s in symbols]
            taps = [tuple(int(v) for v in rng.randint(-4000, 4000, size=2)) for _ in range(3)]

            if modulation == MOD_PI4QPSK:
                model = taps
            else:
                model = [gmsk_coefficient(*taps, index) for index in range(5)]
            received = []
            for k in range(length):
                y_i = y_q = 0
                for lag, (c_i, c_q) in enumerate(model):
                    a_i, a_q = values[k + 4 - lag]
                    y_i += c_i * a_i - c_q * a_q
                    y_q += c_i * a_q + c_q * a_i
                received.append((y_i, y_q))

            estimate = channel.estimate(received, core, modulation, position)
            if modulation == MOD_PI4QPSK:
                assert estimate.taps == taps
            else:
                assert estimate.lag_taps == model
                for found, true in zip(estimate.taps, taps):
                    assert abs(found[0] - true[0]) <= 4 and abs(found[1] - true[1]) <= 4, (found, true)


def test_gmsk_map_is_least_squares_of_pulse():
    pulse = (0.25j, 1, -0.25j)
    convolution = np.zeros((5, 3), dtype=complex)
    for lag in range(5):
        for m in range(3):
            if 0 <= lag - m < 3:
                convolution[lag, m] = pulse[lag - m]
    solution = np.linalg.pinv(convolution) * 4096
    assert np.array_equal(np.rint(solution.real).astype(int), np.array(GMSK_MAP_RE))
    assert np.array_equal(np.rint(solution.imag).astype(int), np.array(GMSK_MAP_IM))


# DR-2: GMSK channel recovery and decisions

def test_gmsk_recovers_channel():
    rng = np.random.RandomState(11)
    channels = [
        (0j, complex(AMPLITUDE, 0), 0j),
        (0j, AMPLITUDE * np.exp(0.7j), 0j),
        (2000 - 900j, 9000 + 6000j, -1200 + 2500j),
        (-1500 + 1500j, -7000 + 8000j, 2600 + 400j),
    ]
    for length, position in ((148, 61), (256, 115)):
        for taps in channels:
            # the cubic interpolator alone loses up to about 10% of a GMSK tap at fractional delays
            for delay, tolerance in ((0.0, 0.01), (1.0, 0.01), (0.4, 0.12), (1.7, 0.12)):
                plan, result = clean_burst(rng, MOD_GMSK, length, position, synthesis.BPSK_CORES[1], taps, delay)
                for found, true in zip(result.estimate.taps, taps):
                    error = abs(complex(*found) - true)
                    assert error <= tolerance * AMPLITUDE, (length, taps, delay, found, true)

                checked = reliable_symbols(MOD_GMSK, length)
                sent = synthesis.transmitted(plan)
                decided = decided_symbols(result, MOD_GMSK)
                assert decided[:checked] == sent[:checked], (length, taps, delay)


def test_qpsk_three_tap_decisions():
    rng = np.random.RandomState(12)
    for length, position in ((256, 115), (100, 37), (37, 11)):
        for _ in range(4):
            taps = synthesis.random_taps(rng, AMPLITUDE, flat=False)
            delay = rng.uniform(0.0, 2.0)
            plan, result = clean_burst(rng, MOD_PI4QPSK, length, position, synthesis.QPSK_CORES[0], taps, delay)
            checked = reliable_symbols(MOD_PI4QPSK, length)
            sent = synthesis.transmitted(plan)
            decided = decided_symbols(result, MOD_PI4QPSK)
            assert decided[:checked] == sent[:checked], (length, taps, delay)


def test_soft_values_on_centre_tap_channel():
    rng = np.random.RandomState(13)
    taps = (150 - 100j, 8192 + 8192j, -120 + 90j)
    for modulation, core in ((MOD_PI4QPSK, synthesis.QPSK_CORES[2]), (MOD_GMSK, synthesis.BPSK_CORES[2])):
        length = 148
        plan, result = clean_burst(rng, modulation, length, 61, core, taps, 0.6)
        sent = synthesis.transmitted(plan)
        bits = 2 if modulation == MOD_PI4QPSK else 1
        for k in range(reliable_symbols(modulation, length)):
            for bit in range(bits):
                value = result.soft[k * bits + bit]
                sent_bit = sent[k] >> bit & 1
                assert value != 0, (modulation, k, bit)
                assert (value < 0) == (sent_bit == 1), (modulation, k, bit, value)


def test_metric_spread_below_half_range():
    rng = np.random.RandomState(14)
    for modulation in (MOD_PI4QPSK, MOD_GMSK):
        entries = 64 if modulation == MOD_PI4QPSK else 32
        for _ in range(20):
            rows = rng.randint(0, BM_MAX + 1, size=(256, entries))
            trellis = channel.run_trellis(rows, modulation)
            assert trellis.max_spread <= 4 * BM_MAX < 1 << (METRIC_BITS - 1)

        # large noise saturates most branch metrics
        for _ in range(5):
            received = [tuple(int(v) for v in rng.randint(-32768, 32768, size=2)) for _ in range(256)]
            estimate = channel.Estimate([], [(9000, -9000), (20000, 3000), (-7000, 8000)])
            if modulation == MOD_GMSK:
                estimate.coefficients = [gmsk_coefficient(*estimate.taps, index) for index in range(5)]
            rows = channel.branch_metric_rows(received, channel.expected_table(estimate, modulation))
            assert channel.run_trellis(rows, modulation).max_spread <= 4 * BM_MAX


def test_first_minimum_ties():
    mask = (1 << METRIC_BITS) - 1
    rows = [
        [5, 5, 3, 3],
        [7, 7, 7, 7],
        [0, mask, 2, mask],
        [8000, 8100, 8300, 8200],
        [16380, 20, 16380, 4],
    ]
    assert channel.first_minimum(rows).tolist() == [2, 0, 1, 0, 0]


def test_branch_metric_rows_match_package():
    rng = np.random.RandomState(15)
    received = [(-32768, 32767), (32767, -32768), (0, 0)]
    received += [tuple(int(v) for v in rng.randint(-32768, 32768, size=2)) for _ in range(40)]
    table = [(32767, -32768), (-32768, 32767), (0, 0), (63, -64), (-65, 64)]
    table += [tuple(int(v) for v in rng.randint(-32768, 32768, size=2)) for _ in range(20)]
    rows = channel.branch_metric_rows(received, table)
    for k, y in enumerate(received):
        for entry, e in enumerate(table):
            assert rows[k][entry] == branch_metric(y, e)


# dispatcher

def test_farrow_at_zero_fraction():
    rng = np.random.RandomState(16)
    extremes = [-32768, 32767, 0, -1, 1]
    for _ in range(2000):
        v = [int(x) for x in rng.randint(-32768, 32768, size=4)]
        assert dispatcher.farrow(*v, 0) == v[1]
    for v_m1 in extremes:
        for v_0 in extremes:
            for v_1 in extremes:
                for v_2 in extremes:
                    assert dispatcher.farrow(v_m1, v_0, v_1, v_2, 0) == v_0

    samples = [tuple(int(x) for x in rng.randint(-32768, 32768, size=2)) for _ in range(20)]
    assert dispatcher.interpolate(samples, 0x0000, 10) == samples[0::2]
    assert dispatcher.interpolate(samples, 0x8000, 10) == samples[1::2]


def test_sine_table():
    assert dispatcher.COS_TABLE[0] == 32767 and dispatcher.SIN_TABLE[0] == 0
    assert dispatcher.SIN_TABLE[256] == 32767 and dispatcher.COS_TABLE[256] == 0
    assert dispatcher.COS_TABLE[512] == -32767 and dispatcher.SIN_TABLE[768] == -32767
    assert dispatcher.COS_TABLE[128] == 23170 and dispatcher.SIN_TABLE[128] == 23170


def test_framing_aborts():
    lengths = [2] * 32
    stream = [(0, 0x20, 1, 1)] * 4 + [(0, 0x40, 2, 2)] * 2 + [(0, 0x60, 3, 3)] * 4
    stream += [(dispatcher.IDLE_GAP, 0x80, 4, 4)] * 3 + [(dispatcher.IDLE_GAP, 0xA0, 5, 5)] * 4
    bursts, aborts = dispatcher.frame_bursts(stream, lengths)
    assert [(b.tag, b.status, len(b.samples)) for b in bursts] == [
        (0x20, "complete", 4), (0x40, "aborted", 2), (0x60, "complete", 4),
        (0x80, "aborted", 1), (0x80, "aborted", 1), (0x80, "aborted", 1), (0xA0, "aborted", 1),
        (0xA0, "aborted", 1), (0xA0, "aborted", 1), (0xA0, "open", 1)]
    assert aborts == 7

    bursts, aborts = dispatcher.frame_bursts(stream[:6], lengths, {5: "chn"})
    assert aborts == 1 and bursts[1].status == "aborted" and len(bursts) == 3
    bursts, aborts = dispatcher.frame_bursts(stream[:6], lengths, {5: "core"})
    assert aborts == 0 and bursts[1].status == "reset"

    # a lone carrier: the second half of a burst cut by a reset is framed as a burst of its own, which
    # the silence before the carrier's next burst aborts
    lone = [(0, 0x20, 1, 1)] * 4 + [(dispatcher.IDLE_GAP, 0x20, 2, 2)] + [(0, 0x20, 2, 2)] * 3
    lone += [(dispatcher.IDLE_GAP, 0x20, 3, 3)] + [(0, 0x20, 3, 3)] * 3
    bursts, aborts = dispatcher.frame_bursts(lone, lengths, {6: "chn"})
    assert [(b.status, len(b.samples)) for b in bursts] == [("complete", 4), ("aborted", 2), ("aborted", 2),
                                                            ("complete", 4)]
    assert aborts == 2
    bursts, aborts = dispatcher.frame_bursts(lone, lengths, {2: "chn", 6: "core"})
    assert [b.status for b in bursts] == ["aborted", "aborted", "reset", "aborted", "complete"]
    assert aborts == 1


# directed bursts

def test_directed_bursts_are_exact():
    fmt = Format(directed.LENGTH, directed.POSITION, directed.TRAIN_SEL, MOD_PI4QPSK)
    core = synthesis.TRAIN_CORES[directed.TRAIN_SEL]
    for build in (directed.near_tie_burst, directed.saturation_burst):
        burst = build(1, 3)
        result = equalize(burst.samples, fmt, core, burst.record)
        assert result.received == burst.received, build.__name__
        assert tuple(result.estimate.taps) == burst.taps, build.__name__


def test_near_ties_are_one_unit():
    burst = directed.near_tie_burst(1, 3)
    for step, winner, other in ((31, 3, 1), (39, 2, 0)):
        received = burst.received[step]
        assert branch_metric(received, directed.centre(other)) - branch_metric(received, directed.centre(winner)) == 1
    for step in (50, 56):
        received = burst.received[step]
        assert abs(branch_metric(received, directed.centre(0)) - branch_metric(received, directed.centre(1))) <= 1


# case files

def test_case_files_are_current():
    for name in gen_cases.CASE_BUILDERS:
        folder = gen_cases.CASES_FOLDER / name
        generated = gen_cases.generate(name)
        for file_name, text in generated.files.items():
            path = folder / file_name
            assert path.exists(), f"{path} is missing"
            assert path.read_text() == text, f"{path} differs from a fresh generation"


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    passed = 0
    failed = 0
    for name, function in tests:
        start = time.time()
        try:
            function()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
        else:
            passed += 1
            print(f"pass {name} ({time.time() - start:.1f} s)")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
