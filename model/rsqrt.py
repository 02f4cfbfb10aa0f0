"""Reciprocal square root of u_rsqrt, bit-exact with rtl/mudet_rsqrt.sv.

rsqrt(value) returns (mantissa, shift) with 1/sqrt(value) close to
mantissa * 2^-(12 + shift). A value of 0 returns (0, 0).
"""

from decimal import Decimal, localcontext

VALUE_BITS = 52
SEGMENT_BITS = 5
FRACTION_BITS = 9
GUARD_BITS = 4
MANTISSA_MAX = 4095

SEGMENT_FIRST = 1 << SEGMENT_BITS
SEGMENT_LAST = 4 << SEGMENT_BITS
WINDOW_BITS = 2 + SEGMENT_BITS + FRACTION_BITS


def _entry(index):
    # straight line over the segment [index, index + 1) / 32 of 2^16 / sqrt(x)
    with localcontext() as context:
        context.prec = 40
        scale = Decimal(1 << (12 + GUARD_BITS))

        def curve(numerator, denominator):
            return scale * (Decimal(denominator * SEGMENT_FIRST) / numerator).sqrt()

        start = curve(index, 1)
        end = curve(index + 1, 1)
        middle = curve(2 * index + 1, 2)
        drop = start - end
        sag = (start + end) / 2 - middle
        base = start - sag / 2 - drop / (1 << (FRACTION_BITS + 1))
        base += 1 << (GUARD_BITS - 1)

        rounded = []
        for real in (base, drop):
            whole = int((real + Decimal("0.5")).to_integral_value(rounding="ROUND_FLOOR"))
            assert abs(real + Decimal("0.5") - whole) > Decimal("1e-9")
            rounded.append(whole)
        return tuple(rounded)


TABLE = {index: _entry(index) for index in range(SEGMENT_FIRST, SEGMENT_LAST)}
BASE_BITS = max(base for base, slope in TABLE.values()).bit_length()
SLOPE_BITS = max(slope for base, slope in TABLE.values()).bit_length()


def normalize(value):
    """Return (shift, window): value = xm * 4^shift, window = floor(xm * 2^14)."""
    if not 0 <= value < 1 << VALUE_BITS:
        raise ValueError("value out of range: %d" % value)
    shift = max(value.bit_length() - 1, 0) >> 1
    window = (value << (WINDOW_BITS - 2)) >> (2 * shift)
    return shift, window


def rsqrt(value):
    shift, window = normalize(value)
    index = window >> FRACTION_BITS
    fraction = window & ((1 << FRACTION_BITS) - 1)
    # indexes below the first segment only come from a value of 0
    base, slope = TABLE.get(index, (0, 0))
    product = (slope * fraction) >> FRACTION_BITS
    mantissa = (base - product) >> GUARD_BITS
    return min(mantissa, MANTISSA_MAX), shift


def error_bound():
    """Largest |mantissa - 2^12 / sqrt(xm)| over every real xm in [1, 4).

    Every input with the same window gets the same mantissa, and the exact
    value is monotonic across a window, so its two ends bound the error.
    Returns the bound and the bound over the windows in which the exact value
    stays below 4095.5, so that the clamp to 4095 plays no part.
    """
    worst = 0.0
    worst_unclamped = 0.0
    steps = 1 << (WINDOW_BITS - 2)
    for window in range(steps, 4 * steps):
        index = window >> FRACTION_BITS
        fraction = window & ((1 << FRACTION_BITS) - 1)
        base, slope = TABLE[index]
        mantissa = min((base - ((slope * fraction) >> FRACTION_BITS)) >> GUARD_BITS, MANTISSA_MAX)
        low = 4096 / (window / steps) ** 0.5
        high = 4096 / ((window + 1) / steps) ** 0.5
        error = max(abs(mantissa - low), abs(mantissa - high))
        worst = max(worst, error)
        if low < MANTISSA_MAX + 0.5:
            worst_unclamped = max(worst_unclamped, error)
    return worst, worst_unclamped


if __name__ == "__main__":
    bound, unclamped = error_bound()
    print("table %d entries, base %d bits, slope %d bits" % (len(TABLE), BASE_BITS, SLOPE_BITS))
    print("error bound %.4f LSB, %.4f LSB where the clamp plays no part" % (bound, unclamped))
