import sys
from pathlib import Path

QUIET_NAN = 0x7FC00000
INFINITY = 0x7F800000
NEGATIVE_ZERO = 0x80000000


def decode(bits):
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        return ("nan" if fraction else "inf"), sign, 0, 0
    if exponent == 0:
        return "zero", sign, 0, 0
    return "number", sign, fraction | 1 << 23, exponent - 150


def round_pack(sign, significand, exponent):
    # Round significand * 2^exponent to 24 bits as if the exponent range had no limit.
    shift = significand.bit_length() - 24
    if shift > 0:
        kept = significand >> shift
        rest = significand & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
            if kept == 1 << 24:
                kept >>= 1
                shift += 1
    else:
        kept = significand << -shift
    biased = exponent + shift + 150

    # Tininess after rounding gives a zero of the exact result's sign.
    if biased >= 0xFF:
        return sign << 31 | INFINITY
    if biased <= 0:
        return sign << 31
    return sign << 31 | biased << 23 | (kept - (1 << 23))


def mul(a, b):
    kind_a, sign_a, significand_a, exponent_a = decode(a)
    kind_b, sign_b, significand_b, exponent_b = decode(b)
    sign = sign_a ^ sign_b
    if "nan" in (kind_a, kind_b):
        return QUIET_NAN
    if "inf" in (kind_a, kind_b):
        if "zero" in (kind_a, kind_b):
            return QUIET_NAN
        return sign << 31 | INFINITY
    if "zero" in (kind_a, kind_b):
        return sign << 31
    return round_pack(sign, significand_a * significand_b, exponent_a + exponent_b)


def add(a, b):
    kind_a, sign_a, significand_a, exponent_a = decode(a)
    kind_b, sign_b, significand_b, exponent_b = decode(b)
    if "nan" in (kind_a, kind_b):
        return QUIET_NAN
    if kind_a == "inf" and kind_b == "inf":
        return QUIET_NAN if sign_a != sign_b else a
    if kind_a == "inf":
        return a
    if kind_b == "inf":
        return b
    if kind_a == "zero" and kind_b == "zero":
        return (sign_a & sign_b) << 31
    if kind_a == "zero":
        return b
    if kind_b == "zero":
        return a

    # Exact sum on the smaller exponent
    exponent = min(exponent_a, exponent_b)
    term_a = significand_a << (exponent_a - exponent)
    term_b = significand_b << (exponent_b - exponent)
    total = (-term_a if sign_a else term_a) + (-term_b if sign_b else term_b)
    if total == 0:
        return 0
    return round_pack(1 if total < 0 else 0, abs(total), exponent)


def tree_sum(products):
    return add(add(add(products[0], products[1]), add(products[2], products[3])),
               add(add(products[4], products[5]), add(products[6], products[7])))


# SELF-TEST

KNOWN_SUMS = [
    (0x3F800000, 0x3F800000, 0x40000000),    # 1 + 1
    (0x3F800000, 0x33800000, 0x3F800000),    # 1 + 2^-24, tie to even stays
    (0x3F800001, 0x33800000, 0x3F800002),    # tie to even rounds up
    (0x3F800000, 0x34400000, 0x3F800002),    # 1 + 1.5 ulp
    (0x3F800000, 0xBF800000, 0x00000000),    # cancellation gives +0
    (0x3F800001, 0xBF800000, 0x34000000),    # 2^-23 left over
    (0x80000000, 0x80000000, 0x80000000),    # (-0) + (-0)
    (0x80000000, 0x00000000, 0x00000000),
    (0x80000001, 0x80000000, 0x80000000),    # subnormal taken as -0
    (0x00000001, 0x80000000, 0x00000000),
    (0x00800001, 0x80800000, 0x00000000),    # exact 2^-149 flushes to +0
    (0x80800001, 0x00800000, 0x80000000),    # and to -0
    (0x7F7FFFFF, 0x7F7FFFFF, 0x7F800000),    # overflow
    (0xFF7FFFFF, 0xFF7FFFFF, 0xFF800000),
    (0x7F800000, 0xFF800000, QUIET_NAN),     # Inf - Inf
    (0x7F800000, 0x7F800000, 0x7F800000),
    (0x7F800001, 0x3F800000, QUIET_NAN),     # signalling NaN
    (0xFFC00000, 0xFF800000, QUIET_NAN),
    (0x3F800000, 0x80000000, 0x3F800000),    # pass-through of a single-beat row
]

KNOWN_PRODUCTS = [
    (0x3FC00000, 0x40000000, 0x40400000),    # 1.5 * 2
    (0x40400000, 0x3EAAAAAB, 0x3F800000),    # 3 * 0.33333334 = 1 + 2^-25
    (0x3F800001, 0x3FC00000, 0x3FC00002),    # tie to even
    (0x0D800000, 0x30800000, 0x00000000),    # 2^-100 * 2^-30 flushes
    (0x8D800000, 0x30800000, 0x80000000),
    (0x1FFFFFFF, 0x20000001, 0x00800000),    # (2 - 2^-46) * 2^-127 rounds up to 2^-126
    (0x7F000000, 0x40000000, 0x7F800000),    # 2^127 * 2 overflows
    (0x7F000000, 0xC0000000, 0xFF800000),
    (0x00400000, 0x7F800000, QUIET_NAN),     # subnormal * Inf is 0 * Inf
    (0x80400000, 0x3F800000, 0x80000000),
    (0x00000000, 0xBF800000, 0x80000000),
    (0x7FC00001, 0x00000000, QUIET_NAN),
    (0xFF800000, 0x3F800000, 0xFF800000),
]


def check_known(sums, products):
    failures = []
    for a, b, expected in sums:
        for x, y in ((a, b), (b, a)):
            if add(x, y) != expected:
                failures.append(f"add {x:08x} {y:08x} gives {add(x, y):08x}, expected {expected:08x}")
    for a, b, expected in products:
        for x, y in ((a, b), (b, a)):
            if mul(x, y) != expected:
                failures.append(f"mul {x:08x} {y:08x} gives {mul(x, y):08x}, expected {expected:08x}")
    return failures


def check_vectors(path, operation):
    failures = []
    count = 0
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if not line:
            continue
        a, b, expected = int(line[0:8], 16), int(line[8:16], 16), int(line[16:24], 16)
        count += 1
        if operation(a, b) != expected:
            failures.append(f"{Path(path).name}: {a:08x} {b:08x} gives {operation(a, b):08x}, expected {expected:08x}")
    return count, failures


def main(arguments):
    sums = list(KNOWN_SUMS)
    products = list(KNOWN_PRODUCTS)

    # A wrong expectation must make the test fail.
    if "--bad" in arguments:
        a, b, expected = sums[1]
        sums[1] = (a, b, expected ^ 1)

    failures = check_known(sums, products)
    checked = 2 * (len(sums) + len(products))

    # Vectors of the unit tests, from an independent rational model
    folder = Path(__file__).resolve().parent.parent / "tests" / "cases"
    for name, operation in (("fp_add.hex", add), ("fp_mul.hex", mul)):
        if (folder / name).exists() and "--bad" not in arguments:
            count, vector_failures = check_vectors(folder / name, operation)
            checked += count
            failures += vector_failures

    for failure in failures[:20]:
        print(failure)
    if failures:
        print(f"fp32: {len(failures)} of {checked} checks failed")
        return 1
    print(f"fp32: {checked} checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
