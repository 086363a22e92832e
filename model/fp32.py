"""Bit-exact FP32 arithmetic with denormals flushed to zero, on 32-bit patterns."""

import struct

QUIET_NAN = 0x7FC00000
POSITIVE_ZERO = 0x00000000
NEGATIVE_ZERO = 0x80000000
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000

MIN_NORMAL_EXPONENT = -126
MAX_EXPONENT = 127


def _sign(a):
    return (a >> 31) & 1


def _exponent_field(a):
    return (a >> 23) & 0xFF


def _fraction_field(a):
    return a & 0x7FFFFF


def is_nan(a):
    return _exponent_field(a) == 0xFF and _fraction_field(a) != 0


def is_inf(a):
    return _exponent_field(a) == 0xFF and _fraction_field(a) == 0


def is_zero(a):
    """True for both zeros and for denormals, which read as zero."""
    return _exponent_field(a) == 0


def _zero(sign):
    return NEGATIVE_ZERO if sign else POSITIVE_ZERO


def _infinity(sign):
    return NEGATIVE_INFINITY if sign else POSITIVE_INFINITY


def _significand(a):
    """Integer significand and exponent of a finite nonzero normal: value = m * 2**e."""
    return (_fraction_field(a) | 0x800000), _exponent_field(a) - 150


def _round(sign, numerator, denominator):
    """Round sign * numerator / denominator (both positive) to FP32, ties to even.

    The rounding is done at 24 bits with an unbounded exponent, and the range
    is applied afterwards: below 2**-126 flushes to a signed zero, 2**128 and
    above gives a signed infinity.
    """
    shift = numerator.bit_length() - denominator.bit_length() - 24
    while True:
        if shift >= 0:
            quotient, remainder = divmod(numerator, denominator << shift)
            divisor = denominator << shift
        else:
            quotient, remainder = divmod(numerator << -shift, denominator)
            divisor = denominator
        if quotient < (1 << 23):
            shift -= 1
        elif quotient >= (1 << 24):
            shift += 1
        else:
            break

    twice = 2 * remainder
    if twice > divisor or (twice == divisor and quotient & 1):
        quotient += 1
        if quotient == (1 << 24):
            quotient >>= 1
            shift += 1

    # value is quotient * 2**shift with quotient in [2**23, 2**24)
    biased = shift + 150
    if biased < 1:
        return _zero(sign)
    if biased > 254:
        return _infinity(sign)
    return (sign << 31) | (biased << 23) | (quotient - (1 << 23))


def _round_scaled(sign, mantissa, exponent):
    """Round sign * mantissa * 2**exponent, mantissa > 0."""
    if exponent >= 0:
        return _round(sign, mantissa << exponent, 1)
    return _round(sign, mantissa, 1 << -exponent)


def _add_exact(sign_x, mantissa_x, exponent_x, sign_y, mantissa_y, exponent_y):
    """Exact signed sum of two nonzero terms as (sign, mantissa, exponent); mantissa 0 if it cancels."""
    exponent = min(exponent_x, exponent_y)
    value_x = mantissa_x << (exponent_x - exponent)
    value_y = mantissa_y << (exponent_y - exponent)
    total = (-value_x if sign_x else value_x) + (-value_y if sign_y else value_y)
    return (1 if total < 0 else 0), abs(total), exponent


def fma32(a, b, c, negate=False):
    """round((-1)**negate * a * b + c) with one rounding."""
    a &= 0xFFFFFFFF
    b &= 0xFFFFFFFF
    c &= 0xFFFFFFFF
    if is_nan(a) or is_nan(b) or is_nan(c):
        return QUIET_NAN

    product_sign = _sign(a) ^ _sign(b) ^ (1 if negate else 0)
    product_infinite = is_inf(a) or is_inf(b)
    product_zero = is_zero(a) or is_zero(b)

    # special operands
    if product_infinite and product_zero:
        return QUIET_NAN
    if product_infinite:
        if is_inf(c) and _sign(c) != product_sign:
            return QUIET_NAN
        return _infinity(product_sign)
    if is_inf(c):
        return c

    # zero product
    if product_zero:
        if is_zero(c):
            if product_sign == _sign(c):
                return _zero(product_sign)
            return POSITIVE_ZERO
        return c

    mantissa_a, exponent_a = _significand(a)
    mantissa_b, exponent_b = _significand(b)
    product_mantissa = mantissa_a * mantissa_b
    product_exponent = exponent_a + exponent_b

    if is_zero(c):
        return _round_scaled(product_sign, product_mantissa, product_exponent)

    mantissa_c, exponent_c = _significand(c)
    sign, mantissa, exponent = _add_exact(product_sign, product_mantissa, product_exponent,
                                          _sign(c), mantissa_c, exponent_c)
    if mantissa == 0:
        return POSITIVE_ZERO
    return _round_scaled(sign, mantissa, exponent)


def add32(a, b):
    a &= 0xFFFFFFFF
    b &= 0xFFFFFFFF
    if is_nan(a) or is_nan(b):
        return QUIET_NAN
    if is_inf(a) or is_inf(b):
        if is_inf(a) and is_inf(b) and _sign(a) != _sign(b):
            return QUIET_NAN
        return a if is_inf(a) else b
    if is_zero(a) and is_zero(b):
        if _sign(a) == _sign(b):
            return _zero(_sign(a))
        return POSITIVE_ZERO
    if is_zero(a):
        return b
    if is_zero(b):
        return a

    mantissa_a, exponent_a = _significand(a)
    mantissa_b, exponent_b = _significand(b)
    sign, mantissa, exponent = _add_exact(_sign(a), mantissa_a, exponent_a,
                                          _sign(b), mantissa_b, exponent_b)
    if mantissa == 0:
        return POSITIVE_ZERO
    return _round_scaled(sign, mantissa, exponent)


def sub32(a, b):
    return add32(a, (b & 0xFFFFFFFF) ^ 0x80000000)


def mul32(a, b):
    a &= 0xFFFFFFFF
    b &= 0xFFFFFFFF
    if is_nan(a) or is_nan(b):
        return QUIET_NAN
    sign = _sign(a) ^ _sign(b)
    if is_inf(a) or is_inf(b):
        if is_zero(a) or is_zero(b):
            return QUIET_NAN
        return _infinity(sign)
    if is_zero(a) or is_zero(b):
        return _zero(sign)

    mantissa_a, exponent_a = _significand(a)
    mantissa_b, exponent_b = _significand(b)
    return _round_scaled(sign, mantissa_a * mantissa_b, exponent_a + exponent_b)


def div32(a, b):
    a &= 0xFFFFFFFF
    b &= 0xFFFFFFFF
    if is_nan(a) or is_nan(b):
        return QUIET_NAN
    sign = _sign(a) ^ _sign(b)
    if is_inf(a):
        if is_inf(b):
            return QUIET_NAN
        return _infinity(sign)
    if is_inf(b):
        return _zero(sign)
    if is_zero(b):
        if is_zero(a):
            return QUIET_NAN
        return _infinity(sign)
    if is_zero(a):
        return _zero(sign)

    mantissa_a, exponent_a = _significand(a)
    mantissa_b, exponent_b = _significand(b)
    exponent = exponent_a - exponent_b
    numerator = mantissa_a << max(exponent, 0)
    denominator = mantissa_b << max(-exponent, 0)
    return _round(sign, numerator, denominator)


def le32(a, b):
    """a <= b for ordered values, -0 == +0 and denormals read as zero; False if either is NaN."""
    a &= 0xFFFFFFFF
    b &= 0xFFFFFFFF
    if is_nan(a) or is_nan(b):
        return False
    return _order_key(a) <= _order_key(b)


def lt32(a, b):
    a &= 0xFFFFFFFF
    b &= 0xFFFFFFFF
    if is_nan(a) or is_nan(b):
        return False
    return _order_key(a) < _order_key(b)


def _order_key(a):
    if is_zero(a):
        return 0
    magnitude = a & 0x7FFFFFFF
    return -magnitude if _sign(a) else magnitude


def flush(a):
    """The pattern as the arithmetic reads it: a denormal becomes a zero of its sign."""
    a &= 0xFFFFFFFF
    if is_zero(a):
        return a & 0x80000000
    return a


def to_float(a):
    return struct.unpack("<f", struct.pack("<I", a & 0xFFFFFFFF))[0]


def from_float(x):
    """Nearest FP32 pattern to a Python float (no flush, overflow gives infinity)."""
    try:
        return struct.unpack("<I", struct.pack("<f", x))[0]
    except OverflowError:
        return POSITIVE_INFINITY if x > 0 else NEGATIVE_INFINITY
