MOD_PI4QPSK = 0
MOD_GMSK = 1

MOD_STEP_PI4QPSK = 0x100000
MOD_STEP_GMSK = 0x200000

BM_SHIFT = 6
BM_DIFF_MAX = 255
BM_OUT_SHIFT = 7
BM_MAX = (2 * BM_DIFF_MAX * BM_DIFF_MAX) >> BM_OUT_SHIFT
SOFT_SHIFT = 8

METRIC_BITS = 14
METRIC_MASK = (1 << METRIC_BITS) - 1

GMSK_MAP_RE = (
    (0, 4071, 0, -216, 0),
    (612, 0, 4594, 0, 612),
    (0, -216, 0, 4071, 0),
)
GMSK_MAP_IM = (
    (-1171, 0, -1072, 0, -207),
    (0, 995, 0, -995, 0),
    (207, 0, 1072, 0, 1171),
)


def sat16(value):
    return max(-32768, min(32767, value))


def clamp(value, low, high):
    return max(low, min(high, value))


def mul_sign(value, negative):
    return -value if negative else value


# complex values are (i, q) tuples of ints

def expected_qpsk(h0, h1, h2, a0, a1, a2):
    sum_i = (mul_sign(h0[0], a0 & 1) - mul_sign(h0[1], a0 >> 1 & 1)
             + mul_sign(h1[0], a1 & 1) - mul_sign(h1[1], a1 >> 1 & 1)
             + mul_sign(h2[0], a2 & 1) - mul_sign(h2[1], a2 >> 1 & 1))
    sum_q = (mul_sign(h0[0], a0 >> 1 & 1) + mul_sign(h0[1], a0 & 1)
             + mul_sign(h1[0], a1 >> 1 & 1) + mul_sign(h1[1], a1 & 1)
             + mul_sign(h2[0], a2 >> 1 & 1) + mul_sign(h2[1], a2 & 1))
    return sat16(sum_i), sat16(sum_q)


def gmsk_coefficient(h0, h1, h2, index):
    taps = (h0, h1, h2)
    sum_i = 0
    sum_q = 0

    # j/4 times the tap of lag index
    if index <= 2:
        tap = taps[index]
        sum_i += (-tap[1]) >> 2
        sum_q += tap[0] >> 2

    # the tap of lag index-1
    if 1 <= index <= 3:
        tap = taps[index - 1]
        sum_i += tap[0]
        sum_q += tap[1]

    # -j/4 times the tap of lag index-2
    if index >= 2:
        tap = taps[index - 2]
        sum_i += tap[1] >> 2
        sum_q += (-tap[0]) >> 2

    return sat16(sum_i), sat16(sum_q)


def expected_gmsk(g0, g1, g2, g3, g4, bits):
    """bits[0] is the newest symbol b[k], a set bit stands for -1."""
    coefficients = (g0, g1, g2, g3, g4)
    sum_i = 0
    sum_q = 0
    for index, g in enumerate(coefficients):
        negative = bits >> index & 1
        sum_i += mul_sign(g[0], negative)
        sum_q += mul_sign(g[1], negative)
    return sat16(sum_i), sat16(sum_q)


def bm_difference(received, expected):
    scaled = (received - expected) >> BM_SHIFT
    return clamp(scaled, -BM_DIFF_MAX, BM_DIFF_MAX)


def branch_metric(received, expected):
    diff_i = bm_difference(received[0], expected[0])
    diff_q = bm_difference(received[1], expected[1])
    energy = diff_i * diff_i + diff_q * diff_q
    return energy >> BM_OUT_SHIFT


def metric_less(a, b):
    return (a - b) & METRIC_MASK >= 1 << (METRIC_BITS - 1)
