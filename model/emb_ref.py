#!/usr/bin/env python3

import random
import struct
import sys

QUIET_NAN = 0x7FC00000
POSITIVE_ZERO = 0x00000000
NEGATIVE_ZERO = 0x80000000
ROW_ELEMENTS = 32

VECTOR_COMMAND = "python3 model/emb_ref.py vectors > tests/cases/pool_fixed_order.hex"
VECTOR_SEED = 1149
VECTOR_ROW_BASE = 0xD0000000


# HASH
# Bucket index and bucket tag of a row ID: the xorshift32 step (13, 17, 5), invertible.

def row_hash(row):
    mixed = row & 0xFFFFFFFF
    mixed ^= (mixed << 13) & 0xFFFFFFFF
    mixed ^= mixed >> 17
    mixed ^= (mixed << 5) & 0xFFFFFFFF
    return mixed


def row_bucket(row):
    return row_hash(row) & 0xFF


def row_from_hash(mixed):
    row = mixed & 0xFFFFFFFF
    row = _undo_left(row, 5)
    row = _undo_right(row, 17)
    return _undo_left(row, 13)


def _undo_left(value, shift):
    result = value
    for _ in range(32 // shift + 1):
        result = value ^ ((result << shift) & 0xFFFFFFFF)
    return result


def _undo_right(value, shift):
    result = value
    for _ in range(32 // shift + 1):
        result = value ^ (result >> shift)
    return result


# FP32 AND BF16 FIELDS

def f32_exponent(bits):
    return (bits >> 23) & 0xFF


def f32_fraction(bits):
    return bits & 0x7FFFFF


def f32_sign(bits):
    return bits >> 31


def f32_is_nan(bits):
    return f32_exponent(bits) == 0xFF and f32_fraction(bits) != 0


def f32_is_inf(bits):
    return f32_exponent(bits) == 0xFF and f32_fraction(bits) == 0


def bf16_to_f32(bits):
    return (bits & 0xFFFF) << 16


def flush_subnormal(bits):
    if f32_exponent(bits) == 0:
        return bits & 0x80000000
    return bits


# ADDITION

def f32_add(a, b):
    """Binary32 addition, round to nearest even, subnormals flushed on input and output."""
    if f32_is_nan(a) or f32_is_nan(b):
        return QUIET_NAN
    if f32_is_inf(a) and f32_is_inf(b):
        return a if a == b else QUIET_NAN
    if f32_is_inf(a):
        return a
    if f32_is_inf(b):
        return b

    a = flush_subnormal(a)
    b = flush_subnormal(b)

    # Exact sum in units of 2^-149, the weight of the lowest fraction bit at exponent field 1.
    total = _scaled(a) + _scaled(b)
    if total == 0:
        if f32_sign(a) and f32_sign(b):
            return NEGATIVE_ZERO
        return POSITIVE_ZERO

    sign = 1 if total < 0 else 0
    magnitude = -total if total < 0 else total
    shift = magnitude.bit_length() - 24
    if shift > 0:
        quotient = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and quotient & 1):
            quotient += 1
        if quotient == 1 << 24:
            quotient >>= 1
            shift += 1
    else:
        quotient = magnitude << -shift

    exponent = shift + 1
    if exponent <= 0:
        return sign << 31
    if exponent >= 0xFF:
        return (sign << 31) | 0x7F800000
    return (sign << 31) | (exponent << 23) | (quotient & 0x7FFFFF)


def _scaled(bits):
    exponent = f32_exponent(bits)
    if exponent == 0:
        return 0
    significand = (1 << 23) | f32_fraction(bits)
    value = significand << (exponent - 1)
    return -value if f32_sign(bits) else value


def pool(rows):
    """Element sums of BF16 rows added in the order given, starting from +0.0."""
    sums = [POSITIVE_ZERO] * ROW_ELEMENTS
    for row in rows:
        for j in range(ROW_ELEMENTS):
            sums[j] = f32_add(sums[j], bf16_to_f32(row[j]))
    return sums


# SELF-TEST

def _host_add(a, b):
    x = struct.unpack("<f", struct.pack("<I", a))[0]
    y = struct.unpack("<f", struct.pack("<I", b))[0]
    try:
        packed = struct.pack("<f", x + y)
    except OverflowError:
        return None
    return struct.unpack("<I", packed)[0]


def _random_normal(rng, exponent_low, exponent_high):
    return (rng.getrandbits(1) << 31) | (rng.randint(exponent_low, exponent_high) << 23) | rng.getrandbits(23)


def selftest():
    rng = random.Random(7)
    checked = 0

    # Double rounding through binary64 is exact for a sum of two binary32 values.
    for _ in range(200000):
        spread = rng.choice([1, 4, 15, 126])
        centre = rng.randint(1 + spread, 254 - spread)
        a = _random_normal(rng, centre - spread, centre + spread)
        b = _random_normal(rng, centre - spread, centre + spread)
        if rng.random() < 0.1:
            b = a ^ 0x80000000 if rng.random() < 0.5 else (a ^ 0x80000000) + rng.randint(-3, 3)
            if not 1 <= f32_exponent(b) <= 254:
                continue
        expected = _host_add(a, b)
        if expected is None or f32_exponent(expected) in (0, 0xFF):
            continue
        got = f32_add(a, b)
        if got != expected:
            raise AssertionError(f"add {a:08x} + {b:08x}: model {got:08x}, host {expected:08x}")
        checked += 1

    # Flush, overflow and NaN rules
    special = [
        (0x00000001, 0x3F800000, 0x3F800000),
        (0x80400000, 0x00000000, POSITIVE_ZERO),
        (0x80400000, 0x80000000, NEGATIVE_ZERO),
        (0x00800000, 0x80000001, 0x00800000),
        (0x00C00000, 0x80800000, POSITIVE_ZERO),
        (0x80C00000, 0x00800000, NEGATIVE_ZERO),
        (0x3F800000, 0xBF800000, POSITIVE_ZERO),
        (0x7F7FFFFF, 0x7F7FFFFF, 0x7F800000),
        (0xFF7FFFFF, 0xFF000000, 0xFF800000),
        (0x7F800000, 0xFF800000, QUIET_NAN),
        (0x7F800000, 0x7F800000, 0x7F800000),
        (0xFF800000, 0x3F800000, 0xFF800000),
        (0x7FA00000, 0x3F800000, QUIET_NAN),
        (0xFFC00001, 0x7F800000, QUIET_NAN),
        (0x4B800000, 0x3F800000, 0x4B800000),
        (0x4B800001, 0x3F800000, 0x4B800002),
    ]
    for a, b, expected in special:
        got = f32_add(a, b)
        if got != expected:
            raise AssertionError(f"special {a:08x} + {b:08x}: model {got:08x}, expected {expected:08x}")
        checked += 1

    # Hash is invertible
    for _ in range(10000):
        row = rng.getrandbits(32)
        if row_from_hash(row_hash(row)) != row:
            raise AssertionError(f"hash of {row:08x} does not invert")
        checked += 1

    # BF16 widening is exact
    for bits in (0x3F80, 0xBF80, 0x4000, 0x0001, 0x7F80, 0x7FC1):
        if bf16_to_f32(bits) != bits << 16:
            raise AssertionError(f"bf16 {bits:04x}")
        checked += 1

    print(f"emb_ref selftest: {checked} checks passed")


# FIXED-ORDER VECTORS

def _vector_value(rng):
    pick = rng.random()
    if pick < 0.03:
        return rng.choice([0x7F80, 0xFF80])
    if pick < 0.05:
        return 0x7FC0 | rng.getrandbits(6)
    if pick < 0.09:
        return (rng.getrandbits(1) << 15) | rng.randint(1, 0x7F)
    if pick < 0.12:
        return (rng.getrandbits(1) << 15) | (rng.randint(0xF8, 0xFE) << 7) | rng.getrandbits(7)
    if pick < 0.16:
        return rng.choice([0x0000, 0x8000])
    if pick < 0.20:
        return (rng.getrandbits(1) << 15) | (rng.randint(1, 4) << 7) | rng.getrandbits(7)
    exponent = 127 + rng.randint(-10, 14)
    return (rng.getrandbits(1) << 15) | (exponent << 7) | rng.getrandbits(7)


def _cancel_row(rng, base):
    # Large values that cancel leave the small ones exposed to rounding
    return [value ^ 0x8000 if rng.random() < 0.7 else _vector_value(rng) for value in base]


def vector_samples():
    rng = random.Random(VECTOR_SEED)
    samples = []
    row_id = VECTOR_ROW_BASE
    for index in range(8):
        count = [2, 3, 4, 5, 6, 8, 8, 3][index]
        rows = []
        for _ in range(count):
            if rows and rng.random() < 0.3:
                values = _cancel_row(rng, rows[-1][1])
            else:
                values = [_vector_value(rng) for _ in range(ROW_ELEMENTS)]
            rows.append((row_id, values))
            row_id += 0x101
        samples.append((rows, pool([values for _, values in rows])))
    return samples


def write_vectors(out):
    samples = vector_samples()
    out.write(f"// {VECTOR_COMMAND}\n")
    out.write(f"{len(samples):08x} // samples\n")
    for number, (rows, sums) in enumerate(samples):
        out.write(f"{len(rows):08x} // sample {number}: rows, then row ID and 16 words of element pairs per row, then 32 sums\n")
        for row_id, values in rows:
            words = [values[2 * i] | (values[2 * i + 1] << 16) for i in range(ROW_ELEMENTS // 2)]
            out.write(f"{row_id:08x}\n")
            out.write(" ".join(f"{word:08x}" for word in words) + "\n")
        out.write(" ".join(f"{word:08x}" for word in sums) + "\n")


def main(argv):
    command = argv[1] if len(argv) > 1 else "selftest"
    if command == "selftest":
        selftest()
    elif command == "vectors":
        write_vectors(sys.stdout)
    else:
        sys.exit(f"unknown command {command}; use selftest or vectors")


if __name__ == "__main__":
    main(sys.argv)
