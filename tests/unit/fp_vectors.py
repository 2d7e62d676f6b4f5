#!/usr/bin/env python3
import random
import sys
from fractions import Fraction
from pathlib import Path

QUIET_NAN = 0x7FC00000
INFINITY = 0x7F800000
MIN_NORMAL = 0x00800000
RANDOM_PAIRS = 20000
SEED = 1217


# REFERENCE ARITHMETIC

def decode(bits):
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        return ("nan", sign, None) if fraction else ("inf", sign, None)
    if exponent == 0:
        return ("zero", sign, Fraction(0))
    magnitude = Fraction((1 << 23) | fraction) * Fraction(2) ** (exponent - 150)
    return ("number", sign, -magnitude if sign else magnitude)


def round_and_flush(value):
    sign = 1 if value < 0 else 0
    magnitude = abs(value)

    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    significand = scaled.numerator // scaled.denominator
    remainder = scaled - significand
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and significand & 1):
        significand += 1
    if significand == 1 << 24:
        significand >>= 1
        exponent += 1

    # Tininess is judged after rounding with an unbounded exponent.
    if exponent < -126:
        return sign << 31
    if exponent > 127:
        return sign << 31 | INFINITY
    return sign << 31 | (exponent + 127) << 23 | (significand - (1 << 23))


def multiply(a, b):
    kind_a, _, value_a = decode(a)
    kind_b, _, value_b = decode(b)
    sign = (a ^ b) >> 31
    if "nan" in (kind_a, kind_b):
        return QUIET_NAN
    if "inf" in (kind_a, kind_b):
        if "zero" in (kind_a, kind_b):
            return QUIET_NAN
        return sign << 31 | INFINITY
    if "zero" in (kind_a, kind_b):
        return sign << 31
    return round_and_flush(value_a * value_b)


def add(a, b):
    kind_a, sign_a, value_a = decode(a)
    kind_b, sign_b, value_b = decode(b)
    if "nan" in (kind_a, kind_b):
        return QUIET_NAN
    if kind_a == "inf" and kind_b == "inf":
        return QUIET_NAN if sign_a != sign_b else a
    if kind_a == "inf":
        return a
    if kind_b == "inf":
        return b
    total = value_a + value_b
    if total == 0:
        return (sign_a & sign_b) << 31
    return round_and_flush(total)


# OPERAND HELPERS

def pack(sign, exponent, fraction):
    return (sign & 1) << 31 | (exponent & 0xFF) << 23 | (fraction & 0x7FFFFF)


def from_significand(sign, exponent, significand):
    return pack(sign, exponent, significand - (1 << 23))


def negate(bits):
    return bits ^ 0x80000000


def random_fraction(rng):
    choice = rng.random()
    if choice < 0.1:
        return 0
    if choice < 0.2:
        return 0x7FFFFF
    if choice < 0.3:
        return rng.getrandbits(23) & ~((1 << rng.randrange(23)) - 1)
    return rng.getrandbits(23)


SPECIALS = [
    0x00000000, 0x80000000,          # zeros
    0x00000001, 0x807FFFFF,          # subnormals
    0x00400000, 0x80123456,
    0x7F800000, 0xFF800000,          # infinities
    0x7FC00000, 0xFFC00000,          # quiet NaNs
    0x7F800001, 0xFFBFFFFF,          # signalling NaNs
    0x3F800000, 0xBF800000,          # one
    0x00800000, 0x80800000,          # smallest normal
    0x7F7FFFFF, 0xFF7FFFFF,          # largest normal
    0x3FC00000, 0x40490FDB,
    0xC2F6E979, 0x1F800000,
    0x5F800000, 0x00FFFFFF,
]

# The product 2^47 - 2^22 of these significands is an exact tie that rounds up to 2^-126.
TIE_TO_MIN_NORMAL = [
    (from_significand(0, 63, 601 << 14), from_significand(0, 64, 55831 << 8)),
    (from_significand(1, 64, 601 << 14), from_significand(0, 63, 55831 << 8)),
]


# MULTIPLIER CASES

def multiplier_ties(rng, count):
    cases = []
    while len(cases) < count:
        low_zeros = rng.randrange(23)
        significand_a = (rng.getrandbits(24 - low_zeros) | 1 << (23 - low_zeros) | 1) << low_zeros
        for dropped in (23, 24):
            high_zeros = dropped - 1 - low_zeros
            if not 0 <= high_zeros <= 23:
                continue
            significand_b = (rng.getrandbits(24 - high_zeros) | 1 << (23 - high_zeros) | 1) << high_zeros
            product = significand_a * significand_b
            width = product.bit_length() - 24
            if product & ((1 << width) - 1) == 1 << (width - 1):
                cases.append((from_significand(rng.getrandbits(1), rng.randrange(64, 190), significand_a),
                              from_significand(rng.getrandbits(1), rng.randrange(64, 190), significand_b)))
    return cases


def products_near_power(rng, count, target):
    """Significand pairs whose product lies just below, at or just above target."""
    pairs = []
    while len(pairs) < count:
        significand_a = rng.randrange(1 << 23, 1 << 24)
        quotient = target // significand_a
        for significand_b in (quotient - 1, quotient, quotient + 1, quotient + 2):
            if (1 << 23) <= significand_b < (1 << 24):
                pairs.append((significand_a, significand_b))
    return pairs


def small_products(rng, count):
    return [((1 << 23) + rng.randrange(1 << 12), (1 << 23) + rng.randrange(1 << 12)) for _ in range(count)]


def large_products(rng, count):
    return [((1 << 24) - 1 - rng.randrange(1 << 12), (1 << 24) - 1 - rng.randrange(1 << 12)) for _ in range(count)]


def with_exponent_sum(rng, pairs, exponent_sum):
    cases = []
    for significand_a, significand_b in pairs:
        exponent_a = rng.randrange(max(1, exponent_sum - 254), min(254, exponent_sum - 1) + 1)
        cases.append((from_significand(rng.getrandbits(1), exponent_a, significand_a),
                      from_significand(rng.getrandbits(1), exponent_sum - exponent_a, significand_b)))
    return cases


def multiplier_exponent_carries(rng, count):
    return (with_exponent_sum(rng, products_near_power(rng, count, 1 << 47), 254)
            + with_exponent_sum(rng, large_products(rng, count // 2), 254))


def multiplier_boundaries(rng, count):
    """Overflow and the flush boundary, with the product placed near 2^128 and 2^-126."""
    near_top = products_near_power(rng, count, 1 << 47)
    cases = (with_exponent_sum(rng, near_top, 127) + with_exponent_sum(rng, near_top, 381)
             + with_exponent_sum(rng, small_products(rng, count // 2), 128)
             + with_exponent_sum(rng, small_products(rng, count // 2), 382)
             + with_exponent_sum(rng, large_products(rng, count // 2), 126)
             + with_exponent_sum(rng, large_products(rng, count // 2), 380))

    cases += TIE_TO_MIN_NORMAL + [
        (0x20000000, 0x20000000),    # exactly 2^-126
        (0x20000000, 0x1FFFFFFF),
        (0x20000001, 0x1FFFFFFF),
        (0x00800000, 0x3F800000),
        (0x00800000, 0x3F7FFFFF),
        (0x00FFFFFF, 0x3F000000),
        (0x00FFFFFF, 0x3F000001),
        (0x7F7FFFFF, 0x3F800001),    # rounds up to 2^128
        (0x7F7FFFFF, 0x3F800000),
        (0x7F7FFFFF, 0x40000000),
        (0x5F800000, 0x5F800000),
        (0x5F800000, 0x5F7FFFFF),
    ]
    return cases


def multiplier_random(rng, count):
    cases = []
    for _ in range(count):
        choice = rng.random()
        exponent_a = rng.randrange(1, 255)
        if choice < 0.05:
            cases.append((rng.choice(SPECIALS), pack(rng.getrandbits(1), rng.randrange(256), random_fraction(rng))))
            continue
        if choice < 0.25:
            exponent_b = 127 - exponent_a + rng.randrange(-3, 4)
        elif choice < 0.45:
            exponent_b = 381 - exponent_a + rng.randrange(-3, 4)
        elif choice < 0.55:
            exponent_b = rng.randrange(0, 256)
        else:
            exponent_b = 254 - exponent_a + rng.randrange(-40, 41)
        exponent_b = min(max(exponent_b, 1), 254)
        cases.append((pack(rng.getrandbits(1), exponent_a, random_fraction(rng)),
                      pack(rng.getrandbits(1), exponent_b, random_fraction(rng))))
    return cases


# ADDER CASES

def adder_ties(rng, count):
    cases = [
        (0x3F800000, 0x33800000),    # 1 + 2^-24, tie to even
        (0x3F800001, 0x33800000),    # tie rounds up
        (0x3F800000, 0x33800001),
        (0x3F800000, 0xB3800000),
        (0x3F800000, 0xB3000000),
        (0x3F800001, 0xB3000000),
        (0x3FFFFFFF, 0x34000000),
        (0x3FFFFFFF, 0x33FFFFFF),
    ]
    while len(cases) < count:
        exponent = rng.randrange(30, 220)
        shift = rng.randrange(1, 26)
        fraction_a = random_fraction(rng)
        significand_b = ((rng.getrandbits(24) | 1 << 23) >> (shift - 1) | 1) << (shift - 1)
        cases.append((pack(0, exponent, fraction_a),
                      from_significand(rng.getrandbits(1), exponent - shift, significand_b)))
    return cases


def adder_carries(rng, count):
    cases = [
        (0x3FFFFFFF, 0x3F800000),
        (0x3FFFFFFF, 0x33800000),
        (0x3FFFFFFF, 0x34000000),
        (0x7F7FFFFF, 0x7F7FFFFF),    # overflow
        (0x7F7FFFFF, 0x73000000),    # ties to even at the top, rounds to infinity
        (0x7F7FFFFF, 0x72FFFFFF),
        (0xFF7FFFFF, 0xF3000000),
        (0x7F000000, 0x7F000000),
        (0xFF000000, 0xFF7FFFFF),
    ]
    for _ in range(count):
        exponent = rng.randrange(1, 255)
        fraction = 0x7FFFFF - rng.randrange(64)
        cases.append((pack(0, exponent, fraction),
                      pack(0, max(exponent - rng.randrange(0, 30), 1), random_fraction(rng))))
    return cases


def adder_cancellation(rng, count):
    cases = [
        (0x3F800000, 0xBF800000),    # x + (-x)
        (0xBF800000, 0x3F800000),
        (0x00800000, 0x80800000),
        (0x00800001, 0x80800000),    # exact result 2^-149, flushed
        (0x00FFFFFF, 0x80800000),
        (0x01000000, 0x80FFFFFF),
        (0x01000000, 0x80800000),    # exactly 2^-126
        (0x01000001, 0x80800000),
        (0x01800000, 0x80800001),
        (0x80800000, 0x01000000),
        (0x81000000, 0x00FFFFFF),
    ]
    for _ in range(count):
        exponent = rng.randrange(1, 255)
        fraction = random_fraction(rng)
        bits = pack(rng.getrandbits(1), exponent, fraction)
        other = (bits + rng.randrange(-40, 41)) & 0x7FFFFFFF | (bits & 0x80000000)
        if (other >> 23) & 0xFF in (0, 255):
            continue
        cases.append((bits, negate(other)))
        below = pack(bits >> 31, exponent - 1, rng.choice([0x7FFFFF, random_fraction(rng)]))
        if exponent > 1:
            cases.append((bits, negate(below)))

    # Differences that land near the flush boundary.
    for _ in range(count // 2):
        exponent = rng.randrange(1, 4)
        first = pack(rng.getrandbits(1), exponent, random_fraction(rng))
        second = pack(first >> 31, rng.randrange(1, exponent + 1), random_fraction(rng))
        cases.append((first, negate(second)))
    return cases


def adder_far(rng, count):
    cases = []
    for _ in range(count):
        exponent = rng.randrange(40, 254)
        gap = rng.choice([22, 23, 24, 25, 26, 27, 28, 31, 32, 33, rng.randrange(26, 40)])
        cases.append((pack(rng.getrandbits(1), exponent, random_fraction(rng)),
                      pack(rng.getrandbits(1), exponent - gap, random_fraction(rng))))
    return cases


def adder_random(rng, count):
    cases = []
    for _ in range(count):
        choice = rng.random()
        if choice < 0.05:
            cases.append((rng.choice(SPECIALS), pack(rng.getrandbits(1), rng.randrange(256), random_fraction(rng))))
            continue
        exponent_a = rng.randrange(1, 255)
        if choice < 0.5:
            exponent_b = exponent_a + rng.randrange(-3, 4)
        elif choice < 0.8:
            exponent_b = exponent_a + rng.randrange(-30, 31)
        elif choice < 0.9:
            exponent_b = rng.choice([1, 2, 253, 254])
        else:
            exponent_b = rng.randrange(0, 256)
        exponent_b = min(max(exponent_b, 1), 254)
        pair = (pack(rng.getrandbits(1), exponent_a, random_fraction(rng)),
                pack(rng.getrandbits(1), exponent_b, random_fraction(rng)))
        cases.append(pair if rng.getrandbits(1) else pair[::-1])
    return cases


# OUTPUT

def special_pairs():
    return [(a, b) for a in SPECIALS for b in SPECIALS]


def write_vectors(path, cases, reference):
    lines = ["// Generated by tests/unit/fp_vectors.py; a, b and the expected y per line."]
    results = []
    for a, b in cases:
        y = reference(a, b)
        results.append(y)
        lines.append(f"{a:08x}{b:08x}{y:08x}")
    path.write_text("\n".join(lines) + "\n")
    return results


def require(condition, message):
    if not condition:
        sys.exit(f"fp_vectors.py: {message}")


def main():
    cases_folder = Path(__file__).resolve().parent.parent / "cases"
    rng = random.Random(SEED)

    multiplier_cases = (special_pairs() + multiplier_ties(rng, 300) + multiplier_exponent_carries(rng, 200)
                        + multiplier_boundaries(rng, 150) + multiplier_random(rng, RANDOM_PAIRS))
    products = write_vectors(cases_folder / "fp_mul.hex", multiplier_cases, multiply)

    adder_cases = (special_pairs() + adder_ties(rng, 300) + adder_carries(rng, 200)
                   + adder_cancellation(rng, 400) + adder_far(rng, 300) + adder_random(rng, RANDOM_PAIRS))
    sums = write_vectors(cases_folder / "fp_add.hex", adder_cases, add)

    # Known answers, worked by hand
    require(multiply(0x3FC00000, 0x40000000) == 0x40400000, "1.5 * 2 is not 3")
    require(multiply(0x3F800001, 0x3FC00000) == 0x3FC00002, "product tie does not round to even")
    require(add(0x3F800000, 0x33800000) == 0x3F800000, "1 + 2^-24 does not round to even")
    require(add(0x3F800001, 0x33800000) == 0x3F800002, "sum tie does not round to even")

    # The boundary cases must really reach both sides of the flush and overflow limits.
    require([multiply(a, b) & 0x7FFFFFFF for a, b in TIE_TO_MIN_NORMAL] == [MIN_NORMAL] * 2,
            "the tie below 2^-126 does not round up")
    require(INFINITY in products and MIN_NORMAL in products, "no product overflows or reaches 2^-126")
    require(MIN_NORMAL in sums and INFINITY in sums, "no sum at 2^-126 or overflowing")
    print(f"fp_mul.hex: {len(products)} vectors, fp_add.hex: {len(sums)} vectors")


if __name__ == "__main__":
    main()
