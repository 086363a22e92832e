"""Checks of the FP32 model against known values and against numpy's float32."""

import random
import sys
from fractions import Fraction

import numpy

from fp32 import (QUIET_NAN, add32, div32, fma32, from_float, is_inf, is_nan, is_zero, le32,
                  mul32, sub32, to_float)

ONE = 0x3F800000
TWO = 0x40000000
THREE = 0x40400000
MIN_NORMAL = 0x00800000
MAX_NORMAL = 0x7F7FFFFF
INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000
POSITIVE_ZERO = 0x00000000
NEGATIVE_ZERO = 0x80000000


def test_known_values():
    assert add32(ONE, TWO) == THREE
    assert mul32(TWO, THREE) == 0x40C00000
    assert div32(ONE, THREE) == 0x3EAAAAAB
    assert div32(TWO, 0x3F000000) == 0x40800000
    assert fma32(TWO, THREE, ONE) == 0x40E00000
    assert fma32(TWO, THREE, ONE, negate=True) == 0xC0A00000
    assert sub32(THREE, ONE) == TWO


def test_ties_to_even():
    # 1 + 2^-24 sits halfway and keeps the even 1.0
    assert add32(ONE, 0x33800000) == ONE
    # (1 + 2^-23) + 2^-24 sits halfway and goes up to the even neighbour
    assert add32(0x3F800001, 0x33800000) == 0x3F800002
    assert add32(ONE, 0x33800001) == 0x3F800001
    # (1 - 2^-24)^2 = 1 - 2^-23 + 2^-48 rounds down
    assert mul32(0x3F7FFFFF, 0x3F7FFFFF) == 0x3F7FFFFE
    # -2^-23 (1 - 2^-25) is a tie after the fused subtraction
    assert fma32(0x3F7FFFFF, 0x3F7FFFFF, 0xBF800000) == 0xB4000000
    # one rounding in the fused operation: (1 - 2^-24)(1 + 2^-23) - 1 is exact
    assert fma32(0x3F7FFFFF, 0x3F800001, 0xBF800000) == 0x337FFFFE
    assert sub32(mul32(0x3F7FFFFF, 0x3F800001), ONE) == POSITIVE_ZERO


def test_normal_limits():
    # 2^-63 * 2^-63 is the smallest normal
    assert mul32(0x20000000, 0x20000000) == MIN_NORMAL
    # 2^-126 (1 - 2^-24) is a 24-bit value below the range, so it flushes
    assert mul32(0x3F7FFFFF, MIN_NORMAL) == POSITIVE_ZERO
    assert mul32(0x00FFFFFF, 0x3F000000) == POSITIVE_ZERO
    assert mul32(0x1FFFFFFF, 0x1FFFFFFF) == POSITIVE_ZERO
    # 2^-126 (1 + 2^-24 - 2^-47) rounds to the smallest normal
    assert mul32(0x1FFFFFFF, 0x20000001) == MIN_NORMAL
    # 2^-126 - 2^-172 rounds up into the range
    assert fma32(0x3F7FFFFF, 0x01000001, 0x80800001) == MIN_NORMAL
    assert fma32(0xBF7FFFFF, 0x01000001, 0x00800001) == 0x80800000
    # a difference of 2^-149 flushes
    assert sub32(0x00800001, MIN_NORMAL) == POSITIVE_ZERO
    assert sub32(MIN_NORMAL, 0x00800001) == NEGATIVE_ZERO
    assert div32(MIN_NORMAL, TWO) == POSITIVE_ZERO
    assert div32(0x80800000, TWO) == NEGATIVE_ZERO
    assert div32(0x01000000, TWO) == MIN_NORMAL
    # overflow and the tie at the top
    assert add32(MAX_NORMAL, 0x73000000) == INFINITY
    assert add32(MAX_NORMAL, 0x72800000) == MAX_NORMAL
    assert add32(0xFF7FFFFF, 0xF3000000) == NEGATIVE_INFINITY
    assert mul32(0x7F000000, TWO) == INFINITY
    assert mul32(0x7F000000, 0xC0000000) == NEGATIVE_INFINITY
    assert div32(MAX_NORMAL, 0x3F000000) == INFINITY


def test_denormal_inputs_flush():
    assert add32(0x00000001, ONE) == ONE
    assert add32(0x007FFFFF, 0x007FFFFF) == POSITIVE_ZERO
    assert add32(0x80000001, NEGATIVE_ZERO) == NEGATIVE_ZERO
    assert add32(0x00400000, 0x80400000) == POSITIVE_ZERO
    assert mul32(0x00400000, 0x7F000000) == POSITIVE_ZERO
    assert mul32(0x80400000, ONE) == NEGATIVE_ZERO
    assert mul32(0x00000001, INFINITY) == QUIET_NAN
    assert div32(ONE, 0x00000001) == INFINITY
    assert div32(ONE, 0x80000001) == NEGATIVE_INFINITY
    assert div32(0x00000001, 0x00000001) == QUIET_NAN
    assert fma32(0x00000001, INFINITY, ONE) == QUIET_NAN
    assert fma32(0x007FFFFF, 0x7F000000, ONE) == ONE
    assert fma32(ONE, ONE, 0x007FFFFF) == ONE
    assert is_zero(0x007FFFFF)
    assert le32(0x007FFFFF, POSITIVE_ZERO) and le32(POSITIVE_ZERO, 0x807FFFFF)


def test_signed_zeros():
    assert add32(ONE, 0xBF800000) == POSITIVE_ZERO
    assert add32(0xBF800000, ONE) == POSITIVE_ZERO
    assert add32(POSITIVE_ZERO, POSITIVE_ZERO) == POSITIVE_ZERO
    assert add32(NEGATIVE_ZERO, NEGATIVE_ZERO) == NEGATIVE_ZERO
    assert add32(POSITIVE_ZERO, NEGATIVE_ZERO) == POSITIVE_ZERO
    assert add32(NEGATIVE_ZERO, POSITIVE_ZERO) == POSITIVE_ZERO
    assert add32(NEGATIVE_ZERO, ONE) == ONE
    assert mul32(NEGATIVE_ZERO, THREE) == NEGATIVE_ZERO
    assert mul32(NEGATIVE_ZERO, 0xC0400000) == POSITIVE_ZERO
    assert div32(NEGATIVE_ZERO, THREE) == NEGATIVE_ZERO
    assert div32(ONE, NEGATIVE_INFINITY) == NEGATIVE_ZERO
    assert div32(POSITIVE_ZERO, INFINITY) == POSITIVE_ZERO
    # underflow keeps the sign of the exact value
    assert mul32(0x8D800000, 0x0D800000) == NEGATIVE_ZERO
    assert fma32(ONE, ONE, 0xBF800000) == POSITIVE_ZERO
    assert fma32(ONE, ONE, ONE, negate=True) == POSITIVE_ZERO
    # a zero product carries sign(a) xor sign(b) xor negate into the sum
    assert fma32(POSITIVE_ZERO, ONE, NEGATIVE_ZERO) == POSITIVE_ZERO
    assert fma32(NEGATIVE_ZERO, ONE, NEGATIVE_ZERO) == NEGATIVE_ZERO
    assert fma32(POSITIVE_ZERO, ONE, NEGATIVE_ZERO, negate=True) == NEGATIVE_ZERO
    assert fma32(NEGATIVE_ZERO, 0xBF800000, NEGATIVE_ZERO) == POSITIVE_ZERO
    assert fma32(NEGATIVE_ZERO, 0xBF800000, NEGATIVE_ZERO, negate=True) == NEGATIVE_ZERO
    assert fma32(POSITIVE_ZERO, ONE, POSITIVE_ZERO, negate=True) == POSITIVE_ZERO
    assert fma32(NEGATIVE_ZERO, ONE, THREE) == THREE
    assert fma32(0x8D800000, 0x0D800000, NEGATIVE_ZERO) == NEGATIVE_ZERO
    assert fma32(0x8D800000, 0x0D800000, POSITIVE_ZERO) == NEGATIVE_ZERO


def test_nan_cases():
    for nan in (0x7F800001, 0x7FC00000, 0xFFC00000, 0x7FFFFFFF):
        assert add32(nan, ONE) == QUIET_NAN
        assert add32(ONE, nan) == QUIET_NAN
        assert mul32(nan, POSITIVE_ZERO) == QUIET_NAN
        assert div32(nan, ONE) == QUIET_NAN
        assert div32(POSITIVE_ZERO, nan) == QUIET_NAN
        assert fma32(nan, ONE, ONE) == QUIET_NAN
        assert fma32(ONE, nan, ONE) == QUIET_NAN
        assert fma32(ONE, ONE, nan) == QUIET_NAN
        assert fma32(POSITIVE_ZERO, INFINITY, nan) == QUIET_NAN
        assert not le32(nan, ONE) and not le32(ONE, nan) and not le32(nan, nan)
    assert add32(INFINITY, NEGATIVE_INFINITY) == QUIET_NAN
    assert sub32(INFINITY, INFINITY) == QUIET_NAN
    assert mul32(POSITIVE_ZERO, INFINITY) == QUIET_NAN
    assert mul32(NEGATIVE_INFINITY, NEGATIVE_ZERO) == QUIET_NAN
    assert fma32(POSITIVE_ZERO, INFINITY, ONE) == QUIET_NAN
    assert fma32(INFINITY, NEGATIVE_ZERO, INFINITY) == QUIET_NAN
    assert fma32(INFINITY, ONE, NEGATIVE_INFINITY) == QUIET_NAN
    assert fma32(INFINITY, ONE, INFINITY, negate=True) == QUIET_NAN
    assert fma32(MAX_NORMAL, TWO, NEGATIVE_INFINITY) == NEGATIVE_INFINITY
    assert div32(POSITIVE_ZERO, POSITIVE_ZERO) == QUIET_NAN
    assert div32(NEGATIVE_ZERO, POSITIVE_ZERO) == QUIET_NAN
    assert div32(INFINITY, NEGATIVE_INFINITY) == QUIET_NAN


def test_infinities():
    assert add32(INFINITY, MAX_NORMAL ^ 0x80000000) == INFINITY
    assert add32(INFINITY, INFINITY) == INFINITY
    assert mul32(NEGATIVE_INFINITY, THREE) == NEGATIVE_INFINITY
    assert div32(NEGATIVE_INFINITY, THREE) == NEGATIVE_INFINITY
    assert div32(THREE, POSITIVE_ZERO) == INFINITY
    assert div32(THREE, NEGATIVE_ZERO) == NEGATIVE_INFINITY
    assert div32(0xC0400000, NEGATIVE_ZERO) == INFINITY
    assert div32(INFINITY, POSITIVE_ZERO) == INFINITY
    assert fma32(INFINITY, 0xBF800000, ONE) == NEGATIVE_INFINITY
    assert fma32(INFINITY, ONE, ONE, negate=True) == NEGATIVE_INFINITY
    assert fma32(ONE, ONE, NEGATIVE_INFINITY) == NEGATIVE_INFINITY
    assert fma32(MAX_NORMAL, MAX_NORMAL, 0xFF7FFFFF) == INFINITY
    assert is_inf(INFINITY) and is_inf(NEGATIVE_INFINITY) and not is_nan(INFINITY)


def test_comparison():
    assert le32(POSITIVE_ZERO, NEGATIVE_ZERO) and le32(NEGATIVE_ZERO, POSITIVE_ZERO)
    assert le32(ONE, ONE) and le32(ONE, TWO) and not le32(TWO, ONE)
    assert le32(0xC0000000, 0xBF800000) and not le32(0xBF800000, 0xC0000000)
    assert le32(NEGATIVE_INFINITY, 0xFF7FFFFF) and le32(MAX_NORMAL, INFINITY)
    assert le32(0xBF800000, POSITIVE_ZERO) and not le32(ONE, NEGATIVE_ZERO)


def test_float_helpers():
    assert from_float(1.0) == ONE
    assert from_float(-2.5) == 0xC0200000
    assert to_float(THREE) == 3.0
    assert from_float(1e39) == INFINITY
    assert from_float(-1e39) == NEGATIVE_INFINITY


def _random_normal(generator, exponent_low=1, exponent_high=254):
    sign = generator.getrandbits(1)
    exponent = generator.randint(exponent_low, exponent_high)
    return (sign << 31) | (exponent << 23) | generator.getrandbits(23)


def _exponent_near(generator, pattern, spread):
    exponent = (pattern >> 23) & 0xFF
    low = max(1, exponent - spread)
    high = min(254, exponent + spread)
    return _random_normal(generator, low, high)


def _numpy_bits(value):
    return int(numpy.asarray(value, dtype=numpy.float32).view(numpy.uint32))


def _numpy_comparable(result):
    # numpy keeps denormals and rounds at their coarser spacing, which can also give it the smallest normal
    magnitude = result & 0x7FFFFFFF
    return magnitude == 0 or magnitude > MIN_NORMAL


def test_against_numpy():
    generator = random.Random(20240611)
    checked = 0
    with numpy.errstate(all="ignore"):
        for trial in range(30000):
            a = _random_normal(generator)
            if trial % 2:
                b = _exponent_near(generator, a, 3)
            else:
                b = _random_normal(generator)
            if trial % 7 == 0:
                # near cancellation
                b = (a ^ 0x80000000) ^ generator.getrandbits(3)
            fa = numpy.uint32(a).view(numpy.float32)
            fb = numpy.uint32(b).view(numpy.float32)

            expected = _numpy_bits(fa + fb)
            if _numpy_comparable(expected):
                assert add32(a, b) == expected, (hex(a), hex(b))
                checked += 1

            expected = _numpy_bits(fa * fb)
            if _numpy_comparable(expected):
                assert mul32(a, b) == expected, (hex(a), hex(b))
                checked += 1

            expected = _numpy_bits(fa / fb)
            if _numpy_comparable(expected):
                assert div32(a, b) == expected, (hex(a), hex(b))
                checked += 1
    assert checked > 80000


def test_fma_against_float64():
    # Where the float64 value of a*b+c is exact, one conversion to float32 is the fused result.
    generator = random.Random(7)
    checked = 0
    with numpy.errstate(all="ignore"):
        for trial in range(20000):
            a = _random_normal(generator, 64, 190)
            b = _random_normal(generator, 64, 190)
            product_exponent = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127
            c = _random_normal(generator, max(1, product_exponent - 20), min(254, product_exponent + 20))
            negate = bool(trial % 2)
            da = numpy.float64(to_float(a))
            db = numpy.float64(to_float(b))
            dc = numpy.float64(to_float(c))
            product = -(da * db) if negate else da * db
            total = product + dc
            exact = Fraction(to_float(a)) * Fraction(to_float(b)) * (-1 if negate else 1) + Fraction(to_float(c))
            if Fraction(float(total)) != exact:
                continue
            expected = _numpy_bits(numpy.float32(total))
            if _numpy_comparable(expected):
                assert fma32(a, b, c, negate) == expected, (hex(a), hex(b), hex(c), negate)
                checked += 1
    assert checked > 5000


if __name__ == "__main__":
    failures = 0
    tests = [(name, item) for name, item in sorted(globals().items()) if name.startswith("test_")]
    for name, test in tests:
        try:
            test()
            print(f"pass {name}")
        except AssertionError as error:
            failures += 1
            print(f"FAIL {name} {error}")
    print(f"{len(tests) - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)
