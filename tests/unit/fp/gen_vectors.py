#!/usr/bin/env python3
"""Writes the FP32 unit test vectors, expected values from model/fp32.py."""

import argparse
import random
import sys
from fractions import Fraction
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from fp32 import add32, div32, fma32, mul32  # noqa: E402

CAPACITY = 65536

POSITIVE_ZERO = 0x00000000
NEGATIVE_ZERO = 0x80000000
INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000
QUIET_NAN = 0x7FC00000
MIN_NORMAL = 0x00800000
MAX_NORMAL = 0x7F7FFFFF
ONE = 0x3F800000

SPECIALS = [
    POSITIVE_ZERO, NEGATIVE_ZERO,
    0x00000001, 0x807FFFFF,              # denormals
    INFINITY, NEGATIVE_INFINITY,
    QUIET_NAN, 0x7F800001, 0xFFC00001,   # quiet, signalling, negative NaN
    ONE, 0xBF800000,
    MAX_NORMAL, 0xFF7FFFFF,
    MIN_NORMAL, 0x80800000,
    0x3FC00000,                          # 1.5
]


def pack(sign, exponent, fraction):
    assert 0 <= exponent <= 255 and 0 <= fraction < (1 << 23)
    return (sign << 31) | (exponent << 23) | fraction


def exponent_of(x):
    return (x >> 23) & 0xFF


def clamp_exponent(e):
    return min(max(e, 1), 254)


def random_fraction(rng, sparse=False):
    if not sparse:
        return rng.getrandbits(23)
    fraction = 0
    for _ in range(rng.randint(0, 3)):
        fraction |= 1 << rng.randrange(23)
    return fraction


def random_normal(rng, exponent=None, sparse=False):
    if exponent is None:
        exponent = rng.randint(1, 254)
    return pack(rng.getrandbits(1), clamp_exponent(exponent), random_fraction(rng, sparse))


def random_denormal(rng):
    return pack(rng.getrandbits(1), 0, rng.getrandbits(23) | 1)


def from_integer(sign, integer, power):
    """The pattern of sign * integer * 2^power, which must be a normal number."""
    shift = 24 - integer.bit_length()
    exponent = power - shift + 150
    assert integer < (1 << 24) and 1 <= exponent <= 254
    return pack(sign, exponent, (integer << shift) & 0x7FFFFF)


def neighbour(x, steps):
    """The pattern `steps` units in the last place away, staying a finite normal."""
    magnitude = min(max((x & 0x7FFFFFFF) + steps, MIN_NORMAL), MAX_NORMAL)
    return (x & 0x80000000) | magnitude


# Exact values, for the coverage count only

def exact(x):
    if exponent_of(x) == 255:
        return None
    if exponent_of(x) == 0:
        return Fraction(0)
    value = Fraction((x & 0x7FFFFF) | 0x800000) * Fraction(2) ** (exponent_of(x) - 150)
    return -value if x >> 31 else value


def classify(value, result):
    """Names the cases that a vector covers, from its exact value and its result."""
    names = set()
    exponent = (result >> 23) & 0xFF
    if exponent == 255:
        names.add("nan" if result & 0x7FFFFF else "infinity")
    if value is None:
        return names
    if value == 0:
        names.add("exact_zero")
        return names
    magnitude = abs(value)
    scale = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** scale > magnitude:
        scale -= 1
    scaled = magnitude / Fraction(2) ** (scale - 23)
    if scaled.denominator == 2:
        names.add("tie")
    if exponent == 0:
        names.add("flushed")
    if exponent == 255:
        names.add("overflow")
    if scale >= 128 or scale < -126:
        names.add("out_of_range")
    return names


def exact_fma(a, b, c, negate):
    values = [exact(a), exact(b), exact(c)]
    if any(v is None for v in values):
        return None
    product = values[0] * values[1]
    return (-product if negate else product) + values[2]


def exact_add(a, b):
    if exact(a) is None or exact(b) is None:
        return None
    return exact(a) + exact(b)


def exact_mul(a, b):
    if exact(a) is None or exact(b) is None:
        return None
    return exact(a) * exact(b)


def exact_div(a, b):
    if exact(a) is None or exact(b) is None or exact(b) == 0:
        return None
    return exact(a) / exact(b)


# FMA cases

def fma_random(rng, count):
    cases = []
    for i in range(count):
        kind = i % 6
        negate = rng.getrandbits(1)
        if kind == 0:
            a, b, c = rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32)
        elif kind == 1:
            a, b, c = random_normal(rng), random_normal(rng), random_normal(rng)
        else:
            # exponents that make the product and the addend overlap
            sparse = kind == 3
            ea = rng.randint(127 - 40, 127 + 40)
            eb = rng.randint(127 - 40, 127 + 40)
            spread = 8 if kind == 4 else 60
            ec = ea + eb - 127 + rng.randint(-spread, spread)
            a = random_normal(rng, ea, sparse)
            b = random_normal(rng, eb, sparse)
            c = random_normal(rng, ec, sparse)
            if kind == 5:
                # cancellation against the rounded product, a few units either side
                product = mul32(a, b)
                c = neighbour(product ^ (0 if negate else 0x80000000), rng.randint(-3, 3))
        cases.append((a, b, c, negate))
    return cases


def fma_directed(rng):
    cases = []

    # specials in every position
    for a in SPECIALS:
        for b in SPECIALS:
            for c in SPECIALS:
                cases.append((a, b, c, 0))
                cases.append((a, b, c, 1))

    # exact cancellation of a representable product
    for _ in range(500):
        a = random_normal(rng, rng.randint(100, 150))
        b = pack(rng.getrandbits(1), rng.randint(100, 150), 0)
        negate = rng.getrandbits(1)
        product = mul32(a, b)
        cases.append((a, b, product ^ (0 if negate else 0x80000000), negate))

    # ties from the product: odd m times 1.5 has 25 significant bits when m < 2^25 / 3
    for _ in range(500):
        m = rng.randrange((1 << 23) + 1, (1 << 25) // 3, 2)
        a = pack(rng.getrandbits(1), rng.randint(60, 190), m - (1 << 23))
        b = pack(rng.getrandbits(1), rng.randint(60, 190), 0x400000)
        c = rng.choice([POSITIVE_ZERO, NEGATIVE_ZERO,
                        pack(rng.getrandbits(1), clamp_exponent(exponent_of(a) + exponent_of(b) - 127 - 30), 0)])
        cases.append((a, b, c, rng.getrandbits(1)))

    # ties from the sum: a times a power of two plus an odd number of half units in its last place
    for _ in range(500):
        a = random_normal(rng, rng.randint(80, 170))
        b = pack(0, rng.randint(100, 150), 0)
        scaled = exponent_of(a) + exponent_of(b) - 127
        odd = rng.choice([1, 3, 5, 0x7FFFFF])
        cases.append((a, b, from_integer(rng.getrandbits(1), odd, scaled - 151), rng.getrandbits(1)))

    # sparse significands give many exact and halfway results
    for _ in range(2000):
        ea = rng.randint(110, 144)
        eb = rng.randint(110, 144)
        a = random_normal(rng, ea, True)
        b = random_normal(rng, eb, True)
        c = random_normal(rng, ea + eb - 127 + rng.randint(-30, 30), True)
        cases.append((a, b, c, rng.getrandbits(1)))

    # addend partly or wholly below the product's last bit, where its lost bits
    # decide ties and borrows
    for _ in range(2000):
        ea = rng.randint(110, 144)
        eb = rng.randint(110, 144)
        a = random_normal(rng, ea, True)
        b = random_normal(rng, eb, True)
        c = random_normal(rng, ea + eb - 127 + rng.randint(-50, -22), True) | rng.getrandbits(1)
        cases.append((a, b, c, rng.getrandbits(1)))

    # overflow and the largest values
    for _ in range(1000):
        ea = rng.randint(180, 254)
        eb = 127 + rng.randint(250, 258) - ea
        a = random_normal(rng, ea, rng.getrandbits(1) == 1)
        b = random_normal(rng, eb, rng.getrandbits(1) == 1)
        c = rng.choice([random_normal(rng, rng.randint(200, 254)), MAX_NORMAL, 0xFF7FFFFF,
                        POSITIVE_ZERO, random_normal(rng, rng.randint(1, 254))])
        cases.append((a, b, c, rng.getrandbits(1)))
    for _ in range(200):
        # the largest normal plus about half a unit in its last place
        c = rng.choice([MAX_NORMAL, 0xFF7FFFFF, neighbour(MAX_NORMAL, -rng.randint(1, 3))])
        b = pack(0, rng.randint(110, 150), 0)
        integer = rng.choice([1, 3, 0xFFFFFF, 0x800001])
        power = 103 - (exponent_of(b) - 127) - (integer.bit_length() - 1) + rng.randint(-1, 1)
        a = from_integer(rng.getrandbits(1), integer, power)
        cases.append((a, b, c, rng.getrandbits(1)))

    # underflow, flushing and rounding up to the smallest normal
    for _ in range(1500):
        ea = rng.randint(1, 127)
        eb = 127 + rng.randint(-28, 3) - ea
        a = random_normal(rng, ea, rng.getrandbits(1) == 1)
        b = random_normal(rng, eb, rng.getrandbits(1) == 1)
        choice = rng.randrange(4)
        if choice == 0:
            c = rng.choice([POSITIVE_ZERO, NEGATIVE_ZERO])
        elif choice == 1:
            c = random_normal(rng, rng.randint(1, 3))
        elif choice == 2:
            c = neighbour(mul32(a, b) ^ 0x80000000, rng.randint(-2, 2))
        else:
            c = pack(rng.getrandbits(1), 1, rng.getrandbits(23))
        cases.append((a, b, c, rng.getrandbits(1)))
    for fraction_a, fraction_b in [(0x7FFFFF, 1), (0x7FFFFF, 0), (0x7FFFFE, 2), (0, 0)]:
        for ea, eb in [(e, 128 - e + t) for e in range(124, 130) for t in (-1, 0, 1) if 128 - e + t >= 1]:
            a = pack(0, ea, fraction_a)
            b = pack(0, eb, fraction_b)
            for c in [POSITIVE_ZERO, NEGATIVE_ZERO, 0x80800001, 0x00800001, 0x80800000]:
                for negate in (0, 1):
                    cases.append((a, b, c, negate))
    # 18631 * 1801 = 2^25 - 1, so this product is 2^-126 (1 - 2^-25) times 2^scale,
    # halfway and rounding up to the smallest normal at scale 0
    for scale in range(-2, 3):
        for negate in (0, 1):
            cases.append((from_integer(0, 18631, -40), from_integer(0, 1801, -111 + scale), POSITIVE_ZERO, negate))

    # denormal operands in each position
    for _ in range(1500):
        operands = [random_normal(rng, rng.randint(90, 160)) for _ in range(3)]
        for position in range(3):
            if rng.getrandbits(1):
                operands[position] = random_denormal(rng)
        cases.append((operands[0], operands[1], operands[2], rng.getrandbits(1)))

    # huge exponent differences between product and addend
    for _ in range(2000):
        ea = rng.randint(1, 254)
        eb = rng.randint(1, 254)
        delta = rng.choice([-1, 1]) * rng.randint(22, 300)
        c = random_normal(rng, ea + eb - 127 + delta, rng.getrandbits(1) == 1)
        a = random_normal(rng, ea)
        b = random_normal(rng, eb)
        cases.append((a, b, c, rng.getrandbits(1)))

    return cases


# Two-operand cases

def add_random(rng, count):
    cases = []
    for i in range(count):
        kind = i % 5
        if kind == 0:
            a, b = rng.getrandbits(32), rng.getrandbits(32)
        elif kind == 1:
            a, b = random_normal(rng), random_normal(rng)
        elif kind in (2, 3):
            ea = rng.randint(1, 254)
            a = random_normal(rng, ea, kind == 3)
            b = random_normal(rng, ea + rng.randint(-30, 30), kind == 3)
        else:
            a = random_normal(rng)
            b = neighbour(a ^ 0x80000000, rng.randint(-4, 4))
        cases.append((a, b))
    return cases


def add_directed(rng):
    cases = [(a, b) for a in SPECIALS for b in SPECIALS]
    for _ in range(1000):
        # x + (-x), and ties at half a unit in the last place times an odd number
        a = random_normal(rng)
        cases.append((a, a ^ 0x80000000))
        odd = rng.choice([1, 3, 5, 0x7FFFFF])
        shift = 24 + odd.bit_length() - 1
        b = pack(rng.getrandbits(1), clamp_exponent(exponent_of(a) - shift), (odd << (24 - odd.bit_length())) & 0x7FFFFF)
        cases.append((a, b))
    for _ in range(1000):
        # overflow near the largest normal
        a = random_normal(rng, rng.randint(250, 254))
        b = random_normal(rng, rng.randint(220, 254)) & 0x7FFFFFFF | (a & 0x80000000)
        cases.append((a, b))
        cases.append((rng.choice([MAX_NORMAL, 0xFF7FFFFF]), pack(a >> 31, 254 - 24, rng.choice([0, 1]))))
    for _ in range(1000):
        # cancellation down to and below the smallest normal
        a = random_normal(rng, rng.randint(1, 4))
        cases.append((a, neighbour(a ^ 0x80000000, rng.randint(-300, 300))))
        cases.append((a, random_normal(rng, rng.randint(1, 4))))
    for _ in range(1000):
        # denormal operands
        a = random_normal(rng)
        d = random_denormal(rng)
        cases.append((a, d) if rng.getrandbits(1) else (d, a))
        cases.append((random_denormal(rng), random_denormal(rng)))
    for _ in range(1000):
        # huge exponent differences
        ea = rng.randint(1, 254)
        a = random_normal(rng, ea)
        b = random_normal(rng, ea + rng.choice([-1, 1]) * rng.randint(24, 253))
        cases.append((a, b))
    for _ in range(1000):
        ea = rng.randint(1, 254)
        cases.append((random_normal(rng, ea, True), random_normal(rng, ea + rng.randint(-26, 26), True)))
    return cases


def mul_random(rng, count):
    cases = []
    for i in range(count):
        kind = i % 4
        if kind == 0:
            a, b = rng.getrandbits(32), rng.getrandbits(32)
        elif kind == 1:
            a, b = random_normal(rng), random_normal(rng)
        else:
            ea = rng.randint(1, 254)
            a = random_normal(rng, ea, kind == 3)
            b = random_normal(rng, 127 + rng.randint(-120, 120) - (ea - 127), kind == 3)
        cases.append((a, b))
    return cases


def mul_directed(rng):
    cases = [(a, b) for a in SPECIALS for b in SPECIALS]
    for _ in range(1000):
        # ties: odd m times 1.5
        m = rng.randrange((1 << 23) + 1, (1 << 25) // 3, 2)
        ea = rng.randint(1, 254)
        a = pack(rng.getrandbits(1), ea, m - (1 << 23))
        b = pack(rng.getrandbits(1), clamp_exponent(127 + rng.randint(-100, 100)), 0x400000)
        cases.append((a, b))
    for _ in range(1500):
        # overflow boundary
        ea = rng.randint(128, 254)
        a = random_normal(rng, ea, rng.getrandbits(1) == 1)
        b = random_normal(rng, 127 + rng.randint(125, 129) - (ea - 127), rng.getrandbits(1) == 1)
        cases.append((a, b))
    for _ in range(1500):
        # underflow boundary
        ea = rng.randint(1, 127)
        a = random_normal(rng, ea, rng.getrandbits(1) == 1)
        b = random_normal(rng, 127 + rng.randint(-128, -124) - (ea - 127), rng.getrandbits(1) == 1)
        cases.append((a, b))
    for fraction_a, fraction_b in [(0x7FFFFF, 1), (0x7FFFFF, 0), (0x7FFFFF, 0x7FFFFF), (1, 1), (0, 0)]:
        for ea, eb in [(e, 128 - e + t) for e in range(124, 130) for t in (-1, 0, 1) if 128 - e + t >= 1]:
            cases.append((pack(0, ea, fraction_a), pack(1, eb, fraction_b)))
            cases.append((pack(1, eb, fraction_b), pack(1, ea, fraction_a)))
    for _ in range(1000):
        a = random_normal(rng)
        d = random_denormal(rng)
        cases.append((a, d) if rng.getrandbits(1) else (d, a))
    return cases


def div_random(rng, count):
    cases = []
    for i in range(count):
        kind = i % 4
        if kind == 0:
            a, b = rng.getrandbits(32), rng.getrandbits(32)
        elif kind == 1:
            a, b = random_normal(rng), random_normal(rng)
        else:
            ea = rng.randint(1, 254)
            a = random_normal(rng, ea, kind == 3)
            b = random_normal(rng, ea + rng.randint(-120, 120), kind == 3)
        cases.append((a, b))
    return cases


def div_directed(rng):
    cases = [(a, b) for a in SPECIALS for b in SPECIALS]
    for _ in range(1000):
        # exact quotients and equal significands
        q = random_normal(rng, rng.randint(100, 150), True)
        b = random_normal(rng, rng.randint(100, 150), True)
        a = mul32(q, b)
        cases.append((a, b))
        cases.append((pack(rng.getrandbits(1), rng.randint(1, 254), b & 0x7FFFFF), b))
    for _ in range(1000):
        # overflow and underflow boundaries
        ea = rng.randint(128, 254)
        cases.append((random_normal(rng, ea), random_normal(rng, ea - 127 - rng.randint(-2, 1))))
        ea = rng.randint(1, 127)
        cases.append((random_normal(rng, ea), random_normal(rng, ea + 127 - 1 + rng.randint(-2, 2))))
    for fraction in [0, 1, 2, 0x7FFFFF, 0x7FFFFE]:
        for scale in range(-2, 3):
            cases.append((MIN_NORMAL | fraction, pack(0, 127 + scale, 1)))
            cases.append((pack(1, 1, fraction), pack(0, 127 + scale, 0x7FFFFF)))
            cases.append((MAX_NORMAL, pack(0, 127 + scale, fraction)))
    for _ in range(1000):
        a = random_normal(rng)
        d = random_denormal(rng)
        cases.append((a, d) if rng.getrandbits(1) else (d, a))
    return cases


def write(path, lines):
    if len(lines) >= CAPACITY:
        raise SystemExit(f"{path}: {len(lines)} vectors, more than the benches hold")
    path.write_text("\n".join(lines) + "\n")


def report(unit, cases, names, required):
    counts = {name: 0 for name in required}
    for case_names in names:
        for name in case_names:
            if name in counts:
                counts[name] += 1
    print(f"{unit}: {len(cases)} vectors, " + ", ".join(f"{k} {v}" for k, v in counts.items()))
    missing = [name for name, value in counts.items() if value == 0]
    if missing:
        raise SystemExit(f"{unit}: no vector covers {', '.join(missing)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "unit" / "fp")
    parser.add_argument("--random", type=int, default=24000, help="random vectors per unit")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)
    required = ["tie", "exact_zero", "flushed", "overflow", "infinity", "nan", "out_of_range"]

    cases = fma_random(rng, args.random) + fma_directed(rng)
    lines, names = [], []
    for a, b, c, negate in cases:
        expected = fma32(a, b, c, bool(negate))
        lines.append(f"{a:08x}{b:08x}{c:08x}{negate:01x}{expected:08x}")
        names.append(classify(exact_fma(a, b, c, negate), expected))
    report("fma_lane", cases, names, required)
    write(args.out / "fma_lane.hex", lines)

    for unit, model, exact_value, generated, units_required in [
        ("fp_add", add32, exact_add, add_random(rng, args.random) + add_directed(rng), required),
        ("fp_mul", mul32, exact_mul, mul_random(rng, args.random) + mul_directed(rng), required),
        ("fp_div", div32, exact_div, div_random(rng, args.random) + div_directed(rng),
         [name for name in required if name != "tie"]),
    ]:
        lines, names = [], []
        for a, b in generated:
            expected = model(a, b)
            lines.append(f"{a:08x}{b:08x}{expected:08x}")
            names.append(classify(exact_value(a, b), expected))
        report(unit, generated, names, units_required)
        write(args.out / f"{unit}.hex", lines)


if __name__ == "__main__":
    main()
