#!/usr/bin/env python3
"""Exact image-space sums against the front end's, in units of 2^-8."""

import argparse
import sys
from fractions import Fraction
from pathlib import Path

PIXELS = 8
NAMES = ["Sxx", "Sxy", "Syy", "Sxa", "Sxb", "Sya", "Syb", "Saa", "Sab", "Sbb", "Srx", "Sry", "Sra", "Srb", "Srr"]
SUM_BITS = 50
SUM_FRACTION = 16
WEIGHT_ONE = 1 << 14
BOUND = Fraction(1, 256)


class Unusable(Exception):
    pass


def signed(raw, bits):
    return raw - (1 << bits) if raw >> (bits - 1) else raw


def hex_words(path):
    if not path.exists():
        raise Unusable(f"{path} is missing")
    words = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            words.append(int(line, 16))
    return words


def read_targets(folder):
    counts = hex_words(folder / "counts.hex")
    targets = hex_words(folder / "targets.hex")
    pixels = hex_words(folder / "pixels.hex")
    if not counts or len(targets) != counts[0] or len(pixels) != PIXELS * counts[0]:
        raise Unusable(f"{folder} holds {len(targets)} targets and {len(pixels)} pixels for a count of "
                       f"{counts[0] if counts else 'none'}")
    result = []
    for index, word in enumerate(targets):
        huber = word >> 64
        a = signed(word >> 32 & 0xFFFFFFFF, 32)
        b = signed(word & 0xFFFFFFFF, 32)
        target_pixels = []
        for pixel in pixels[PIXELS * index:PIXELS * (index + 1)]:
            intensity = pixel >> 64 & ((1 << 29) - 1)
            gradient_x = signed(pixel >> 36 & ((1 << 28) - 1), 28)
            gradient_y = signed(pixel >> 8 & ((1 << 28) - 1), 28)
            target_pixels.append((intensity, gradient_x, gradient_y, pixel & 0xFF))
        result.append((huber, a, b, target_pixels))
    return result


def read_results(path, count):
    if not path.exists():
        raise Unusable(f"{path} is missing")
    weights = {}
    sums = {}
    end = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        try:
            if fields[0] == "weight" and len(fields) == 4:
                key = (int(fields[1]), int(fields[2]))
                table, value = weights, int(fields[3])
            elif fields[0] == "sum" and len(fields) == 4:
                key = (int(fields[1]), int(fields[2]))
                table, value = sums, signed(int(fields[3], 16), SUM_BITS)
            elif fields[0] == "end" and len(fields) == 3 and end is None:
                end = (int(fields[1]), int(fields[2]))
                continue
            else:
                raise ValueError
        except (IndexError, ValueError):
            raise Unusable(f"{path} line {number} does not parse: {line!r}")
        if key in table:
            raise Unusable(f"{path} line {number} repeats {fields[0]} {key[0]} {key[1]}")
        table[key] = value

    if end is None:
        raise Unusable(f"{path} has no end line, so the bench stopped early")
    if end != (count, PIXELS * count):
        raise Unusable(f"the bench ran {end[0]} targets with {end[1]} weights, expected {count} and {PIXELS * count}")
    missing_weights = [key for key in ((t, k) for t in range(count) for k in range(PIXELS)) if key not in weights]
    missing_sums = [key for key in ((t, s) for t in range(count) for s in range(len(NAMES))) if key not in sums]
    if missing_weights or missing_sums or len(weights) != PIXELS * count or len(sums) != len(NAMES) * count:
        raise Unusable(f"{len(weights)} weights and {len(sums)} sums for {count} targets, "
                       f"{len(missing_weights)} and {len(missing_sums)} missing")
    return weights, sums


def exact_sums(huber, a, b, pixels, weights):
    """The sums and the largest weight error, from the weights the unit used."""
    totals = [Fraction(0)] * len(NAMES)
    weight_error = Fraction(0)
    for (intensity, gradient_x, gradient_y, byte), raw_weight in zip(pixels, weights):
        gx = Fraction(gradient_x, 1 << 16)
        gy = Fraction(gradient_y, 1 << 16)
        ih = 16 * byte
        r = Fraction(intensity * 256 - a * byte - b * 256, 1 << 24)
        h = Fraction(huber, 16)
        ideal = Fraction(1) if abs(r) <= h else h / abs(r)
        w = Fraction(raw_weight, WEIGHT_ONE)
        weight_error = max(weight_error, abs(w - ideal))
        terms = [w * gx * gx, w * gx * gy, w * gy * gy, -w * gx * ih, -w * gx, -w * gy * ih, -w * gy, w * ih * ih,
                 w * ih, w, w * r * gx, w * r * gy, -w * r * ih, -w * r, w * r * r]
        totals = [total + term for total, term in zip(totals, terms)]
    return totals, weight_error


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vectors", required=True)
    parser.add_argument("--results", required=True)
    args = parser.parse_args()

    try:
        targets = read_targets(Path(args.vectors))
        weights, sums = read_results(Path(args.results), len(targets))
    except Unusable as error:
        print(f"SUMS FAIL: {error}")
        return 1

    worst = [Fraction(0)] * len(NAMES)
    where = [None] * len(NAMES)
    worst_weight = Fraction(0)
    for index, (huber, a, b, pixels) in enumerate(targets):
        target_weights = [weights[(index, k)] for k in range(PIXELS)]
        exact, weight_error = exact_sums(huber, a, b, pixels, target_weights)
        worst_weight = max(worst_weight, weight_error)
        for lane, value in enumerate(exact):
            error = abs(Fraction(sums[(index, lane)], 1 << SUM_FRACTION) - value)
            if error > worst[lane] or where[lane] is None:
                worst[lane] = error
                where[lane] = (index, value)

    print(f"{len(targets)} targets, worst weight error {float(worst_weight * WEIGHT_ONE):.6f} x 2^-14")
    beyond = []
    for lane, name in enumerate(NAMES):
        index, value = where[lane]
        units = float(worst[lane] / BOUND)
        mark = "beyond the bound" if worst[lane] > BOUND else ""
        print(f"  {name}  worst {units:.6f} x 2^-8  target {index}  exact {float(value):.6g}  {mark}".rstrip())
        if worst[lane] > BOUND:
            beyond.append(name)

    reasons = []
    if beyond:
        reasons.append(f"sums beyond 2^-8: {', '.join(beyond)}")
    if worst_weight >= Fraction(1, WEIGHT_ONE):
        reasons.append(f"a weight {float(worst_weight * WEIGHT_ONE):.6f} x 2^-14 from min(1, h/|r|)")
    if reasons:
        print("SUMS FAIL: " + ", ".join(reasons))
        return 1
    print(f"SUMS PASS: {len(targets)} targets, every sum within 2^-8")
    return 0


if __name__ == "__main__":
    sys.exit(main())
