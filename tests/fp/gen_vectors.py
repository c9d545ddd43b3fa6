#!/usr/bin/env python3
"""Write test vectors for the slice's FP32 units.

Every expected result comes from numpy float32 arithmetic, with subnormal
inputs and results flushed to zero (sign kept) and every NaN replaced by
0x7FC00000. Each output line holds the operands and the expected result in
hexadecimal.
"""

import argparse
import pathlib

import numpy as np

CANONICAL_NAN = np.uint32(0x7FC00000)
EXP_MASK = np.uint32(0x7F800000)
FRAC_MASK = np.uint32(0x007FFFFF)
SIGN_MASK = np.uint32(0x80000000)

FIX_FORMATS = [(48, 16), (46, 12), (32, 30), (20, 8)]


def flush(bits):
    bits = np.asarray(bits, dtype=np.uint32)
    tiny = (bits & EXP_MASK) == 0
    return np.where(tiny, bits & SIGN_MASK, bits).astype(np.uint32)


def canonical(bits):
    bits = np.asarray(bits, dtype=np.uint32)
    nan = ((bits & EXP_MASK) == EXP_MASK) & ((bits & FRAC_MASK) != 0)
    return np.where(nan, CANONICAL_NAN, bits).astype(np.uint32)


def as_float(bits):
    return flush(bits).view(np.float32)


def result_bits(values):
    return canonical(flush(np.asarray(values, dtype=np.float32).view(np.uint32)))


def compose(sign, exponent, frac):
    sign = np.asarray(sign, dtype=np.uint32) & 1
    exponent = np.asarray(exponent, dtype=np.uint32) & 0xFF
    frac = np.asarray(frac, dtype=np.uint32) & FRAC_MASK
    return ((sign << 31) | (exponent << 23) | frac).astype(np.uint32)


def corner_values():
    values = [
        0x00000000, 0x80000000,          # zeros
        0x00000001, 0x807FFFFF,          # subnormals
        0x00400000, 0x80000010,
        0x00800000, 0x80800000,          # smallest normal
        0x00800001, 0x00FFFFFF,
        0x3F800000, 0xBF800000,          # one
        0x3F800001, 0x3FFFFFFF,
        0x3F7FFFFF, 0x40000000,
        0x3FC00000, 0x3F000000,
        0x33800000, 0x34000000,          # half and whole unit in the last place of one
        0x4B000000, 0x4B7FFFFF,
        0x7F7FFFFF, 0xFF7FFFFF,          # largest normal
        0x7F000000, 0x7E800000,
        0x1F800000, 0x20000000,          # squares near the subnormal boundary
        0x7F800000, 0xFF800000,          # infinities
        0x7FC00000, 0xFFC00000,          # quiet NaNs
        0x7F800001, 0xFFBFFFFF,          # signalling NaNs
    ]
    return np.array(values, dtype=np.uint32)


def corner_pairs():
    values = corner_values()
    a = np.repeat(values, len(values))
    b = np.tile(values, len(values))
    return a, b


def random_bits(rng, count):
    return rng.integers(0, 2**32, size=count, dtype=np.uint64).astype(np.uint32)


def sparse_fracs(rng, count):
    # few significant bits, so sums and products land exactly on rounding ties
    width = rng.integers(1, 13, size=count)
    top = rng.integers(0, 2**12, size=count, dtype=np.uint64)
    frac = (top << np.uint64(11)) & np.uint64(0x7FFFFF)
    keep = ~((np.uint64(1) << (np.uint64(23) - width.astype(np.uint64))) - np.uint64(1))
    return (frac & keep).astype(np.uint32)


def mul_operands(rng, count):
    part = count // 5
    a_parts = []
    b_parts = []

    # any bit pattern
    a_parts.append(random_bits(rng, part))
    b_parts.append(random_bits(rng, part))

    # exponents that keep the product in range
    ea = rng.integers(64, 191, size=part)
    eb = rng.integers(64, 191, size=part)
    a_parts.append(compose(rng.integers(0, 2, part), ea, random_bits(rng, part)))
    b_parts.append(compose(rng.integers(0, 2, part), eb, random_bits(rng, part)))

    # ties between two short significands
    ea = rng.integers(100, 155, size=part)
    eb = rng.integers(100, 155, size=part)
    a_parts.append(compose(rng.integers(0, 2, part), ea, sparse_fracs(rng, part)))
    b_parts.append(compose(rng.integers(0, 2, part), eb, sparse_fracs(rng, part)))

    # products near the smallest normal, with long runs of ones
    ea = rng.integers(1, 127, size=part)
    eb = 127 - ea + rng.integers(-2, 3, size=part)
    ones = np.uint32(0x7FFFFF) ^ (random_bits(rng, part) & rng.choice(np.array([0x7, 0x3F, 0x7FFFFF], dtype=np.uint32), part))
    a_parts.append(compose(rng.integers(0, 2, part), ea, ones))
    b_parts.append(compose(rng.integers(0, 2, part), np.clip(eb, 1, 254), rng.choice(np.array([0, 1, 0x400000], dtype=np.uint32), part)))

    # products near the largest normal
    rest = count - 4 * part
    ea = rng.integers(127, 255, size=rest)
    eb = 381 - ea + rng.integers(-2, 2, size=rest)
    a_parts.append(compose(rng.integers(0, 2, rest), ea, random_bits(rng, rest) | np.uint32(0x7FFF00)))
    b_parts.append(compose(rng.integers(0, 2, rest), np.clip(eb, 1, 254), random_bits(rng, rest)))

    ca, cb = corner_pairs()
    return np.concatenate([ca] + a_parts), np.concatenate([cb] + b_parts)


def add_operands(rng, count):
    part = count // 5
    a_parts = []
    b_parts = []

    # any bit pattern
    a_parts.append(random_bits(rng, part))
    b_parts.append(random_bits(rng, part))

    # exponents up to 30 apart, both operations
    ea = rng.integers(1, 255, size=part)
    eb = np.clip(ea + rng.integers(-30, 31, size=part), 1, 254)
    a_parts.append(compose(rng.integers(0, 2, part), ea, random_bits(rng, part)))
    b_parts.append(compose(rng.integers(0, 2, part), eb, random_bits(rng, part)))

    # cancellation, exponents at most one apart and nearly equal significands
    ea = rng.integers(1, 255, size=part)
    eb = np.clip(ea + rng.integers(-1, 2, size=part), 1, 254)
    fa = random_bits(rng, part)
    fb = fa ^ ((random_bits(rng, part) & FRAC_MASK) >> rng.integers(0, 24, size=part).astype(np.uint32))
    same = rng.integers(0, 8, size=part) == 0
    fb = np.where(same, fa, fb)
    eb = np.where(same, ea, eb)
    a_parts.append(compose(rng.integers(0, 2, part), ea, fa))
    b_parts.append(compose(rng.integers(0, 2, part), eb, fb))

    # ties, short significands a few binades apart
    ea = rng.integers(20, 235, size=part)
    eb = np.clip(ea + rng.integers(-26, 27, size=part), 1, 254)
    a_parts.append(compose(rng.integers(0, 2, part), ea, random_bits(rng, part) & np.uint32(0x7FFFFC)))
    b_parts.append(compose(rng.integers(0, 2, part), eb, sparse_fracs(rng, part)))

    # edges of the range, large exponent differences and overflow
    rest = count - 4 * part
    ea = rng.choice(np.array([1, 2, 3, 24, 25, 26, 27, 28, 252, 253, 254], dtype=np.int64), rest)
    eb = np.clip(ea - rng.integers(-3, 40, size=rest), 1, 254)
    a_parts.append(compose(rng.integers(0, 2, rest), ea, random_bits(rng, rest)))
    b_parts.append(compose(rng.integers(0, 2, rest), eb, random_bits(rng, rest)))

    ca, cb = corner_pairs()
    return np.concatenate([ca] + a_parts), np.concatenate([cb] + b_parts)


def recip_operands(rng, count):
    part = count // 3
    parts = [corner_values()]
    parts.append(random_bits(rng, part))
    parts.append(compose(rng.integers(0, 2, part), rng.integers(1, 255, size=part), random_bits(rng, part)))
    rest = count - 2 * part
    exponent = rng.choice(np.array([1, 2, 125, 126, 127, 128, 251, 252, 253, 254], dtype=np.int64), rest)
    frac = rng.choice(np.array([0, 1, 2, 0x7FFFFF, 0x7FFFFE, 0x400000, 0x3FFFFF], dtype=np.uint32), rest)
    frac = np.where(rng.integers(0, 2, rest) == 1, random_bits(rng, rest), frac)
    parts.append(compose(rng.integers(0, 2, rest), exponent, frac))
    return np.concatenate(parts)


def fix_operands(rng, count, width):
    limit = 1 << (width - 1)
    corners = [0, 1, -1, 2, -2, limit - 1, -limit, -limit + 1, (1 << 24) + 1, (1 << 25) - 1, (1 << 25) + 2, 3 << 23, 0x5A5A5]
    corners += [-(c) for c in corners if 0 < c < limit]
    corners = [c for c in corners if -limit <= c < limit]
    part = count // 2

    # any magnitude, by its number of significant bits
    bits = rng.integers(0, width, size=part)
    magnitude = rng.integers(0, 2**62, size=part, dtype=np.int64) >> (62 - bits).astype(np.int64)
    sign = rng.integers(0, 2, size=part) == 1
    uniform = np.where(sign, -magnitude - 1, magnitude)

    # 25 to 27 significant bits, half of them ties with the guard bit set and every bit below it clear
    rest = count - part
    length = np.minimum(rng.integers(25, 28, size=rest), width - 1)
    body = (rng.integers(0, 2**26, size=rest, dtype=np.int64) | (1 << 26)) >> (27 - length)
    below = np.maximum(length - 24, 1)
    tie = (body & ~((np.int64(1) << below) - 1)) | (np.int64(1) << (below - 1))
    body = np.where((rng.integers(0, 2, size=rest) == 1) & (length > 24), tie, body)
    body <<= rng.integers(0, width - length)
    ties = np.where(rng.integers(0, 2, size=rest) == 1, -body, body)

    values = np.concatenate([np.array(corners, dtype=np.int64), uniform, ties])
    return np.clip(values, -limit, limit - 1)


def write_lines(path, columns, widths):
    rows = zip(*[c.tolist() for c in columns])
    with open(path, "w") as out:
        for row in rows:
            out.write(" ".join(f"{v:0{w}x}" for v, w in zip(row, widths)) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default="build/fp", help="folder for the vector files")
    parser.add_argument("--count", type=int, default=200000, help="random operands for each unit")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(args.seed)

    with np.errstate(all="ignore"):
        a, b = mul_operands(rng, args.count)
        product = result_bits(as_float(a) * as_float(b))
        write_lines(out / "mul.vec", [a, b, product], [8, 8, 8])

        a, b = add_operands(rng, args.count)
        total = result_bits(as_float(a) + as_float(b))
        write_lines(out / "add.vec", [a, b, total], [8, 8, 8])

        a = recip_operands(rng, args.count)
        inverse = result_bits(np.float32(1.0) / as_float(a))
        write_lines(out / "recip.vec", [a, inverse], [8, 8])

        for width, frac in FIX_FORMATS:
            a = fix_operands(rng, args.count, width)
            value = result_bits((a.astype(np.float64) / 2.0**frac).astype(np.float32))
            raw = a.astype(np.uint64) & np.uint64((1 << width) - 1)
            write_lines(out / f"fix_{width}_{frac}.vec", [raw, value], [(width + 3) // 4, 8])

    for name in sorted(out.glob("*.vec")):
        with open(name) as handle:
            lines = sum(1 for _ in handle)
        print(f"{name}: {lines} vectors")


if __name__ == "__main__":
    main()
