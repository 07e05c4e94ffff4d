from dataclasses import dataclass

import numpy as np

from brx_pkg import (BM_DIFF_MAX, BM_MAX, BM_OUT_SHIFT, BM_SHIFT, GMSK_MAP_IM, GMSK_MAP_RE, METRIC_BITS,
                     METRIC_MASK, MOD_PI4QPSK, SOFT_SHIFT, expected_gmsk, expected_qpsk, gmsk_coefficient,
                     metric_less, sat16)

TRAIN_LENGTH = 26
WINDOW_START = 5
WINDOW_LENGTH = 16
STATES = 16


def memory_of(modulation):
    return 2 if modulation == MOD_PI4QPSK else 4


def branches_of(modulation):
    return 4 if modulation == MOD_PI4QPSK else 2


def qpsk_value(code):
    return 1 - 2 * (code & 1), 1 - 2 * (code >> 1 & 1)


def gmsk_value(bit):
    return 1 - 2 * bit, 0


def symbol_value(modulation, symbol):
    return qpsk_value(symbol) if modulation == MOD_PI4QPSK else gmsk_value(symbol)


def core_symbols(core, modulation):
    """The 16 core symbols as codes (pi/4-QPSK) or bits (GMSK)."""
    if modulation == MOD_PI4QPSK:
        return [core >> 2 * i & 3 for i in range(16)]
    return [core >> 2 * i & 1 for i in range(16)]


def training_symbols(core, modulation):
    symbols = core_symbols(core, modulation)
    return [symbols[(i + 11) % 16] for i in range(TRAIN_LENGTH)]


# estimation

def correlate(received, training, position, lags):
    """r_l for l = 0 to lags-1 over the window P+5 to P+20."""
    correlations = []
    for lag in range(lags):
        sum_i = 0
        sum_q = 0
        for n in range(position + WINDOW_START, position + WINDOW_START + WINDOW_LENGTH):
            y_i, y_q = received[n]
            a_i, a_q = training[n - lag - position]
            sum_i += y_i * a_i + y_q * a_q
            sum_q += y_q * a_i - y_i * a_q
        correlations.append((sum_i, sum_q))
    return correlations


def scale_taps(correlations, shift):
    return [(sat16(r_i >> shift), sat16(r_q >> shift)) for r_i, r_q in correlations]


def map_gmsk(g):
    taps = []
    for m in range(3):
        sum_i = 0
        sum_q = 0
        for lag in range(5):
            m_i = GMSK_MAP_RE[m][lag]
            m_q = GMSK_MAP_IM[m][lag]
            sum_i += m_i * g[lag][0] - m_q * g[lag][1]
            sum_q += m_i * g[lag][1] + m_q * g[lag][0]
        taps.append((sat16(sum_i >> 12), sat16(sum_q >> 12)))
    return taps


@dataclass
class Estimate:
    correlations: list
    taps: list
    lag_taps: list = None
    coefficients: list = None


def estimate(received, core, modulation, position):
    """Channel taps h (and for GMSK the lag estimates g and the coefficients g')."""
    training = [symbol_value(modulation, s) for s in training_symbols(core, modulation)]
    if modulation == MOD_PI4QPSK:
        correlations = correlate(received, training, position, 3)
        return Estimate(correlations, scale_taps(correlations, 5))

    correlations = correlate(received, training, position, 5)
    lag_taps = scale_taps(correlations, 4)
    taps = map_gmsk(lag_taps)
    coefficients = [gmsk_coefficient(*taps, index) for index in range(5)]
    return Estimate(correlations, taps, lag_taps, coefficients)


# tap table, entry s' * branches + x for state s' and predecessor choice x

def hypothesis_symbols(modulation, entry):
    """Symbols newest first: (a[k], a[k-1], a[k-2]) or (b[k], ..., b[k-4])."""
    if modulation == MOD_PI4QPSK:
        return entry >> 4 & 3, entry >> 2 & 3, entry & 3
    return tuple(entry >> (4 - i) & 1 for i in range(5))


def expected_table(estimate, modulation):
    table = []
    entries = 64 if modulation == MOD_PI4QPSK else 32
    for entry in range(entries):
        symbols = hypothesis_symbols(modulation, entry)
        if modulation == MOD_PI4QPSK:
            table.append(expected_qpsk(*estimate.taps, *symbols))
        else:
            bits = sum(bit << i for i, bit in enumerate(symbols))
            table.append(expected_gmsk(*estimate.coefficients, bits))
    return table


def branch_metric_rows(received, table):
    """BM of every received symbol against every table entry, as branch_metric() gives it."""
    y = np.array(received, dtype=np.int64)
    e = np.array(table, dtype=np.int64)
    diff = (y[:, None, :] - e[None, :, :]) >> BM_SHIFT
    diff = np.clip(diff, -BM_DIFF_MAX, BM_DIFF_MAX)
    energy = (diff * diff).sum(axis=2)
    return energy >> BM_OUT_SHIFT


# trellis

def predecessor(modulation, state, choice):
    return (state * branches_of(modulation)) % STATES + choice


def first_minimum(candidates):
    """For each row, the smallest x whose c_x is below every earlier candidate and not above any later one."""
    candidates = np.asarray(candidates, dtype=np.int64)
    count = candidates.shape[-1]
    less = ((candidates[..., :, None] - candidates[..., None, :]) & METRIC_MASK) >> (METRIC_BITS - 1) == 1
    earlier = np.tri(count, k=-1, dtype=bool)
    below_earlier = np.all(less | ~earlier, axis=-1)
    above_later = np.any(np.swapaxes(less, -1, -2) & earlier.T, axis=-1)
    winners = below_earlier & ~above_later
    if not np.all(winners.any(axis=-1)):
        raise ArithmeticError("path metrics have no first minimum")
    return np.argmax(winners, axis=-1)


def metric_spread(metrics):
    """Largest metric less the smallest, exact while the spread is below 2^13."""
    relative = ((np.asarray(metrics, dtype=np.int64) - metrics[0] + (1 << (METRIC_BITS - 1))) & METRIC_MASK)
    return int(relative.max() - relative.min())


@dataclass
class Trellis:
    survivors: list
    metrics: list
    final_metrics: list
    max_spread: int


def run_trellis(bm_rows, modulation):
    branches = branches_of(modulation)
    sources = np.array([[predecessor(modulation, state, x) for x in range(branches)] for state in range(STATES)])
    rows = np.arange(STATES)
    metrics = np.zeros(STATES, dtype=np.int64)
    survivors = []
    history = []
    max_spread = 0

    for bm in np.asarray(bm_rows, dtype=np.int64):
        candidates = (metrics[sources] + bm.reshape(STATES, branches)) & METRIC_MASK
        winners = first_minimum(candidates)
        metrics = candidates[rows, winners]
        survivors.append(winners.tolist())
        history.append(metrics.tolist())
        max_spread = max(max_spread, metric_spread(metrics))

    final = history[-1] if history else [0] * STATES
    return Trellis(survivors, history, final, max_spread)


def survivor_word(step_survivors):
    return sum(x << 2 * state for state, x in enumerate(step_survivors))


def best_state(metrics):
    best = 0
    for state in range(1, STATES):
        if metric_less(metrics[state], metrics[best]):
            best = state
    return best


def traceback(survivors, best, modulation):
    """Decided symbols a[-2] to a[L-1] (b[-4] to b[L-1]), index k + memory."""
    memory = memory_of(modulation)
    branches = branches_of(modulation)
    length = len(survivors)
    decided = [0] * (length + memory)
    state = best

    for k in range(length - 1, -1, -1):
        choice = survivors[k][state]
        symbols = hypothesis_symbols(modulation, state * branches + choice)
        decided[k + memory] = symbols[0]
        if k == 0:
            for i in range(1, memory + 1):
                decided[memory - i] = symbols[i]
        state = predecessor(modulation, state, choice)

    return decided


def table_entry(modulation, decided, step):
    """Table entry of the hypothesis that the decided symbols take at a step."""
    memory = memory_of(modulation)
    base = branches_of(modulation)
    entry = 0
    for i in range(memory + 1):
        entry = entry * base + decided[step + memory - i]
    return entry


def soft_differences(bm_rows, decided, modulation):
    """D for every bit, in output order (I bit before Q bit)."""
    memory = memory_of(modulation)
    length = len(bm_rows)
    bits = 2 if modulation == MOD_PI4QPSK else 1
    entries = [table_entry(modulation, decided, step) for step in range(length)]
    differences = []

    # symbol k sits memory-i places above the oldest symbol of the entry at step k+i
    for k in range(length):
        for bit in range(bits):
            total = 0
            for i in range(min(memory, length - 1 - k) + 1):
                row = bm_rows[k + i]
                entry = entries[k + i]
                total += int(row[entry ^ (1 << bit) << bits * (memory - i)]) - int(row[entry])
            differences.append(total)

    return differences


def soft_values(differences, decided, modulation):
    memory = memory_of(modulation)
    bits = 2 if modulation == MOD_PI4QPSK else 1
    values = []
    for index, difference in enumerate(differences):
        if difference < 0:
            raise ArithmeticError(f"soft value {index} has D = {difference}, the decisions are not the best path")
        symbol = decided[index // bits + memory]
        bit = symbol >> (index % bits) & 1
        magnitude = min(difference >> SOFT_SHIFT, 7)
        values.append(-magnitude if bit else magnitude)
    return values


def pack_words(values):
    words = []
    for start in range(0, len(values), 16):
        word = 0
        for n, value in enumerate(values[start:start + 16]):
            word |= (value & 0xF) << 4 * n
        words.append(word)
    return words


# measurement

@dataclass
class Measurement:
    timing: int
    freq: int
    power: int
    energies: tuple
    first_half: tuple
    second_half: tuple


def half_correlation(received, decided, modulation, first, last):
    memory = memory_of(modulation)
    centre = 1 if modulation == MOD_PI4QPSK else 2
    sum_i = 0
    sum_q = 0
    for k in range(first, last):
        y_i, y_q = received[k]
        a_i, a_q = symbol_value(modulation, decided[k - centre + memory])
        sum_i += y_i * a_i + y_q * a_q
        sum_q += y_q * a_i - y_i * a_q
    return sat16(sum_i >> 8), sat16(sum_q >> 8)


def measure(taps, received, decided, modulation):
    energies = tuple(h_i * h_i + h_q * h_q for h_i, h_q in taps)
    timing = sat16((energies[2] - energies[0]) >> 12)
    power = min(sum(energies) >> 12, 65535)

    length = len(received)
    c1 = half_correlation(received, decided, modulation, 0, length // 2)
    c2 = half_correlation(received, decided, modulation, length // 2, length)
    freq = sat16((c2[1] * c1[0] - c2[0] * c1[1]) >> 16)

    return Measurement(timing, freq, power, energies, c1, c2)
