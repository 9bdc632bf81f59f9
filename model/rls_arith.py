"""Bit-accurate arithmetic of the solver tile, as defined in the tile chapter of the specification."""

TAPS = 10
FACTOR_ENTRIES = TAPS * (TAPS + 1) // 2
ENTRY_BITS = 20
BETA_ONE = 1 << 19
ROOT_ONE = 1 << 20
B_ONE = 1 << 24


def round_shift(value, shift):
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high, True
    if value < low:
        return low, True
    return value, False


def check_range(value, bits, name):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise OverflowError(f"{name} = {value} leaves {bits} bits")
    return value


def factor_index(row, column):
    return row * (row + 1) // 2 + column


ROOT_TABLE = {}


def _build_table():
    import math
    for k in range(32, 128):
        ROOT_TABLE[k] = int(math.floor(1024.0 * math.sqrt(32.0 / k) + 0.5))


_build_table()


def root_mantissa(mantissa):
    """y for a mantissa M in [2^20, 2^22) at 2^-20."""
    y0 = ROOT_TABLE[mantissa >> 15]
    t0 = y0 * y0
    u0 = (mantissa * t0 + (1 << 19)) >> 20
    y1 = (y0 * (3 * ROOT_ONE - u0) + (1 << 10)) >> 11
    t1 = (y1 * y1 + (1 << 19)) >> 20
    u1 = (mantissa * t1 + (1 << 19)) >> 20
    return (y1 * (3 * ROOT_ONE - u1) + (1 << 20)) >> 21


def reciprocal_root(b):
    """Returns (y, E, M, m) for the sum of squares b (raw, 2^-24, at least 1.0)."""
    assert b >= B_ONE and b < (1 << 44)
    exponent = (b.bit_length() - 1 - 24) >> 1
    mantissa = b >> (2 * exponent + 4)
    y = root_mantissa(mantissa)
    root = (mantissa * y + (1 << 19)) >> 20
    return y, exponent, mantissa, root


def rotation_pairs(sums, beta):
    """Rotation pairs of one phase from the column products u (list of 10, raw 2^-16).

    Returns per column j the tuple (cb, s, c, sb, saturated), and y_0, E_0.
    """
    pairs = [None] * TAPS
    b = B_ONE
    root_previous = ROOT_ONE
    exponent_previous = 0
    y = exponent = 0
    for j in range(TAPS - 1, -1, -1):
        a = check_range(round_shift(beta * sums[j], 19), 25, "a")
        b += round_shift(a * a, 8)
        y, exponent, mantissa, root = reciprocal_root(b)
        c = round_shift(root_previous * y, 21 + exponent - exponent_previous)
        s = round_shift(a * y, 18 + exponent)
        cb = round_shift(c * beta, 19)
        cb_saturated = cb > (1 << 20) - 1
        cb = min(cb, (1 << 20) - 1)
        sb, sb_saturated = saturate(round_shift(s * beta, 19), 20)
        pairs[j] = (cb, s, c, sb, cb_saturated or sb_saturated)
        root_previous = root
        exponent_previous = exponent
    return pairs, y, exponent


def rotate(factor, pairs):
    """Rotates one phase's factor (dict (i, j) -> raw) in place; returns the final gains and saturation."""
    gain = [0] * TAPS
    saturated = False
    for j in range(TAPS - 1, -1, -1):
        cb, s, c, sb, pair_saturated = pairs[j]
        saturated |= pair_saturated
        for i in range(j, TAPS):
            entry = factor[(i, j)]
            g = 0 if i == j else gain[i]
            value, entry_saturated = saturate(round_shift(cb * entry - s * g, 19), ENTRY_BITS)
            gain[i] = check_range(round_shift(c * g + ((sb * entry) << 2), 19), 24, "g")
            factor[(i, j)] = value
            saturated |= entry_saturated
    return gain, saturated


def column_sums(factor, x):
    """Column products u_j = sum_i L_ij x_i, rounded from 2^-31 to 2^-16."""
    sums = []
    for j in range(TAPS):
        total = sum(factor[(i, j)] * x[i] for i in range(j, TAPS))
        sums.append(check_range(round_shift(total, 15), 24, "u"))
    return sums


def a_priori_error(taps, x, desired):
    total = sum(w * v for w, v in zip(taps, x))
    return check_range(round_shift((desired << 16) - total, 15), 24, "e")


def scaled_error(error, y, exponent):
    return check_range(round_shift(error * y, 20 + exponent), 24, "q")


def tap_step(tap, gain, q):
    return saturate(tap + round_shift(gain * q, 17), ENTRY_BITS)


def tap_out(tap):
    value, _ = saturate((tap + 2) >> 2, 18)
    return value & 0x3FFFF
