"""Bit-exact model of the front end: despreading, sorted QR and the data path.

Every step mirrors the section "Factorization and data path" of the
specification. Values are plain integers; complex values are (i, q) pairs.
"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rsqrt as rsqrt_model

CHAINS = 4


def round_shift(value, shift):
    """value / 2^shift rounded to nearest, ties away from zero; a negative shift multiplies."""
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1)) - (1 if value < 0 else 0)) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def sat_unsigned(value, bits):
    return max(0, min((1 << bits) - 1, value))


def rsqrt(value):
    return rsqrt_model.rsqrt(value)


def despread(ltf1, ltf2, sign):
    a = []
    b = []
    for (i1, q1), (i2, q2) in zip(ltf1, ltf2):
        a.append((sat(round_shift(sign * (i1 - i2), 1), 12), sat(round_shift(sign * (q1 - q2), 1), 12)))
        b.append((sat(round_shift(sign * (i1 + i2), 1), 12), sat(round_shift(sign * (q1 + q2), 1), 12)))
    return a, b


def _norm(column):
    return sum(i * i + q * q for i, q in column)


def _reciprocal_field(mantissa, exponent):
    """Round a 12-bit mantissa m 2^-(12 + exponent) to the stored (e, m) of m 2^-(5 + e)."""
    short = round_shift(mantissa, 4)
    stored = exponent + 3
    if short == 256:
        short = 128
        stored -= 1
    if stored > 15:
        return 15, 128
    return stored, short


def scalars(a, b):
    """The scalar side of the factorization, every intermediate value kept."""
    norm_a = _norm(a)
    norm_b = _norm(b)
    cross_i = sum(ai * bi + aq * bq for (ai, aq), (bi, bq) in zip(a, b))
    cross_q = sum(ai * bq - aq * bi for (ai, aq), (bi, bq) in zip(a, b))

    order = 1 if norm_b > norm_a else 0
    if order:
        n1, n2, p = norm_a, norm_b, (cross_i, cross_q)
    else:
        n1, n2, p = norm_b, norm_a, (cross_i, -cross_q)

    n1_zero = n1 == 0
    n1_used = 1 if n1_zero else n1
    gram = n2 if n1_zero else norm_a * norm_b - cross_i * cross_i - cross_q * cross_q
    gram_zero = gram == 0

    mantissa1, shift1 = rsqrt(n1_used)
    mantissa_g, shift_g = rsqrt(1 if gram_zero else gram)

    if shift1 == 0:
        p_short = tuple(sat(2 * value, 16) for value in p)
    else:
        p_short = tuple(sat(round_shift(value, shift1 - 1), 16) for value in p)
    n1_short = (n1_used << 12) >> (2 * shift1)
    r11_product = n1_short * mantissa1
    r12_product = tuple(value * mantissa1 for value in p_short)
    r12_double = tuple(sat(round_shift(value, 12), 16) for value in r12_product)
    projection = tuple(sat(round_shift(value * mantissa1, 12), 16) for value in r12_double)

    r11 = sat_unsigned(round_shift(r11_product, 25 - shift1), 12)
    r12 = tuple(sat(round_shift(value, 14), 12) for value in r12_product)
    inv_r11 = _reciprocal_field(mantissa1, shift1)

    if gram_zero:
        mantissa2, exponent2 = 0, 0
        inv_r22 = (0, 0)
        r22 = 0
    else:
        r11_round = round_shift(r11_product, 13)
        product = r11_round * mantissa_g
        width = product.bit_length() - 12
        mantissa2 = round_shift(product, width)
        if mantissa2 == 4096:
            mantissa2 = 2048
            width += 1
        exponent2 = 11 - width - shift1 + shift_g
        if exponent2 < -2:
            mantissa2, exponent2 = 4095, -2
        inv_r22 = _reciprocal_field(mantissa2, exponent2)
        gram_short = (gram << 12) >> (2 * shift_g)
        root = round_shift(gram_short * mantissa_g, 13)
        r22 = sat_unsigned(round_shift(root * mantissa1, shift1 + 24 - shift_g), 12)

    return {
        "norm_a": norm_a,
        "norm_b": norm_b,
        "cross": (cross_i, cross_q),
        "order": order,
        "n1": n1_used,
        "gram": gram,
        "gram_zero": gram_zero,
        "mantissa1": mantissa1,
        "shift1": shift1,
        "mantissa_g": mantissa_g,
        "shift_g": shift_g,
        "p_short": p_short,
        "projection": projection,
        "mantissa2": mantissa2,
        "exponent2": exponent2,
        "r11": r11,
        "r22": r22,
        "r12": r12,
        "inv_r11": inv_r11,
        "inv_r22": inv_r22,
    }


def factorize(a, b):
    s = scalars(a, b)
    h1, h2 = (a, b) if s["order"] else (b, a)
    mantissa1 = s["mantissa1"]
    shift1 = s["shift1"]
    u_i, u_q = s["projection"]

    q1 = []
    q2 = []
    for (h1_i, h1_q), (h2_i, h2_q) in zip(h1, h2):
        q1.append((sat(round_shift(h1_i * mantissa1, 3 + shift1), 10), sat(round_shift(h1_q * mantissa1, 3 + shift1), 10)))
        residual_i = (h2_i << (1 + shift1)) - (u_i * h1_i - u_q * h1_q)
        residual_q = (h2_q << (1 + shift1)) - (u_i * h1_q + u_q * h1_i)
        w_i = sat(round_shift(residual_i, shift1 - 1), 16)
        w_q = sat(round_shift(residual_q, shift1 - 1), 16)
        shift2 = 5 + s["exponent2"]
        q2.append((sat(round_shift(w_i * s["mantissa2"], shift2), 10), sat(round_shift(w_q * s["mantissa2"], shift2), 10)))

    q = q1 + q2
    word = 0
    for index, (i, qv) in enumerate(q):
        word |= ((i & 0x3FF) << 10 | (qv & 0x3FF)) << (20 * index)
    word |= s["r11"] << 160
    word |= s["r22"] << 172
    word |= (s["r12"][0] & 0xFFF) << 184
    word |= (s["r12"][1] & 0xFFF) << 196
    word |= (s["inv_r11"][0] << 8 | s["inv_r11"][1]) << 208
    word |= (s["inv_r22"][0] << 8 | s["inv_r22"][1]) << 220
    word |= s["order"] << 232

    result = dict(s)
    result.update({
        "q": q,
        "word": word,
    })
    return result


def _scale(value, reciprocal, bits):
    exponent, mantissa = reciprocal
    return sat(round_shift(value * mantissa, exponent - 4), bits)


def normalize(qr, y):
    rows = []
    for column in range(2):
        z_i = 0
        z_q = 0
        for chain in range(CHAINS):
            q_i, q_q = qr["q"][4 * column + chain]
            y_i, y_q = y[chain]
            z_i += q_i * y_i + q_q * y_q
            z_q += q_i * y_q - q_q * y_i
        rows.append((sat(round_shift(z_i, 7), 16), sat(round_shift(z_q, 7), 16)))
    weak = tuple(_scale(value, qr["inv_r11"], 16) for value in rows[0])
    strong = tuple(_scale(value, qr["inv_r22"], 16) for value in rows[1])
    cancel = tuple(_scale(value, qr["inv_r11"], 12) for value in qr["r12"])
    return {
        "strong": strong,
        "weak": weak,
        "cancel": cancel,
        "r_strong": qr["r22"],
        "r_weak": qr["r11"],
        "order": qr["order"],
    }


def unpack_word(word):
    """The fields of a QR word as factorize returns them (q, r and reciprocals only)."""

    def signed(value, bits):
        return value - (1 << bits) if value >> (bits - 1) else value

    q = []
    for index in range(8):
        entry = (word >> (20 * index)) & 0xFFFFF
        q.append((signed(entry >> 10, 10), signed(entry & 0x3FF, 10)))
    inv_r11 = (word >> 208) & 0xFFF
    inv_r22 = (word >> 220) & 0xFFF
    return {
        "q": q,
        "r11": (word >> 160) & 0xFFF,
        "r22": (word >> 172) & 0xFFF,
        "r12": (signed((word >> 184) & 0xFFF, 12), signed((word >> 196) & 0xFFF, 12)),
        "inv_r11": (inv_r11 >> 8, inv_r11 & 0xFF),
        "inv_r22": (inv_r22 >> 8, inv_r22 & 0xFF),
        "order": (word >> 232) & 1,
    }


def record_bits(record, pilot=0, parity=0):
    """record_t of mudet_pkg as an integer (the tone buffer word in data symbols)."""
    value = 0
    fields = [
        (record["strong"][0], 16), (record["strong"][1], 16),
        (record["weak"][0], 16), (record["weak"][1], 16),
        (record["cancel"][0], 12), (record["cancel"][1], 12),
        (record["r_strong"], 12), (record["r_weak"], 12),
        (record["order"], 1), (pilot, 1), (parity, 1),
    ]
    position = 0
    for field, bits in fields:
        value |= (field & ((1 << bits) - 1)) << position
        position += bits
    return value
