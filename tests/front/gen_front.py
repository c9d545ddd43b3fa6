#!/usr/bin/env python3
"""Stimulus and expected target records for the slice front-end test."""

import argparse
import math
import random
import struct
from pathlib import Path

WIDTH = 640
HEIGHT = 480
HUBER = 200.0
PATTERN = [(0, -2), (-1, -1), (1, -1), (-2, 0), (0, 0), (2, 0), (-1, 1), (0, 2)]
TOLERANCE = 2.0 ** -10


def fixed(value, frac, bits):
    raw = int(round(value * (1 << frac)))
    assert -(1 << (bits - 1)) <= raw < (1 << (bits - 1)), (value, frac, bits)
    return raw


def unsigned(raw, bits):
    return raw & ((1 << bits) - 1)


def fp32_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def fp32(value):
    return struct.unpack("<f", struct.pack("<f", value))[0]


def image(slot, x, y):
    """Synthetic pyramid level: intensity and gradients, the same integer function as the harness."""
    dx = x - 320
    dy = y - 240
    intensity = 500 + slot * 40 + ((x * 3) >> 2) + ((y * 3) >> 2) + ((x * y) >> 10) + ((dx * dx + dy * dy) >> 8)
    gradient_x = (dx >> 3) + ((y * 3) >> 5) - 30 + slot
    gradient_y = (dy >> 3) - (x >> 6) + 2 * slot
    return intensity, gradient_x, gradient_y


def rotation(angle_x, angle_y, angle_z):
    cx, sx = math.cos(angle_x), math.sin(angle_x)
    cy, sy = math.cos(angle_y), math.sin(angle_y)
    cz, sz = math.cos(angle_z), math.sin(angle_z)
    rx = [[1, 0, 0], [0, cx, -sx], [0, sx, cx]]
    ry = [[cy, 0, sy], [0, 1, 0], [-sy, 0, cy]]
    rz = [[cz, -sz, 0], [sz, cz, 0], [0, 0, 1]]
    return matmul(rz, matmul(ry, rx))


def matmul(a, b):
    return [[sum(a[i][k] * b[k][j] for k in range(3)) for j in range(3)] for i in range(3)]


class Pair:
    def __init__(self, rng, behind=False):
        self.fx = 430.0 + rng.uniform(0, 60)
        self.fy = 430.0 + rng.uniform(0, 60)
        self.cx = 320.0 + rng.uniform(-4, 4)
        self.cy = 240.0 + rng.uniform(-4, 4)
        k = [[self.fx, 0, self.cx], [0, self.fy, self.cy], [0, 0, 1]]
        k_inv = [[1 / self.fx, 0, -self.cx / self.fx], [0, 1 / self.fy, -self.cy / self.fy], [0, 0, 1]]
        r = rotation(rng.uniform(-0.04, 0.04), rng.uniform(-0.04, 0.04), rng.uniform(-0.04, 0.04))
        t = [rng.uniform(-0.08, 0.08), rng.uniform(-0.08, 0.08), rng.uniform(-0.08, 0.08)]
        if behind:
            t[2] = -2.2
        m = matmul(k, matmul(r, k_inv))
        kt = [sum(k[i][j] * t[j] for j in range(3)) for i in range(3)]
        # raw fixed-point words, as loaded
        self.m_raw = [[fixed(m[i][0], 28, 32), fixed(m[i][1], 28, 32), fixed(m[i][2], 16, 32)] for i in range(3)]
        self.k_raw = [fixed(v, 16, 32) for v in kt]
        self.a_raw = fixed(rng.uniform(0.8, 1.2), 28, 32)
        self.b_raw = fixed(rng.uniform(-60, 60), 16, 32)
        self.kt = kt

    def entries(self):
        m = self.m_raw
        words = [
            [m[0][0], m[0][1], m[1][0], m[1][1], m[2][0], m[2][1], m[0][2], m[1][2]],
            [m[2][2], self.k_raw[0], self.k_raw[1], self.k_raw[2], self.a_raw, self.b_raw, 0, 0],
            [fp32_bits(v) for v in (self.fx, self.fy, self.cx, self.cy, 1 / self.fx, 1 / self.fy, self.kt[0], self.kt[1])],
            [fp32_bits(self.kt[2])] + [0] * 7,
        ]
        result = []
        for entry in words:
            value = 0
            for n, word in enumerate(entry):
                value |= unsigned(word, 32) << (32 * n)
            result.append(value)
        return result

    def words(self):
        return [fp32(v) for v in (self.fx, self.fy, self.cx, self.cy, 1 / self.fx, 1 / self.fy, self.kt[0], self.kt[1], self.kt[2])]


def divider_quotient(numerator, depth):
    """Quotient of the position divider: depth cut to its top 26 bits after normalisation."""
    shift = 47 - (depth.bit_length() - 1)
    divisor = (depth << shift) >> 22
    scaled = (numerator << shift) >> 22
    if (scaled >> 12) >= divisor:
        return None
    return (scaled << 8) // divisor


def warp(pair, u, v, rho_raw):
    """Positions of the eight pixels in 256ths, or None when the target is rejected."""
    positions = []
    ambiguous = False
    for du, dv in PATTERN:
        uk, vk = u + du, v + dv
        p = [pair.m_raw[i][0] * uk + pair.m_raw[i][1] * vk + (pair.m_raw[i][2] << 12) + pair.k_raw[i] * rho_raw for i in range(3)]
        pz = p[2]
        if pz < (1 << 20):
            if pz > (1 << 20) * 0.98:
                ambiguous = True
            return None, ambiguous, None
        if pz < (1 << 20) * 1.02:
            ambiguous = True
        pixel = []
        for value, limit in ((p[0], WIDTH), (p[1], HEIGHT)):
            exact = value / pz
            if abs(exact) < 0.02 or abs(exact - (limit - 1)) < 0.02:
                ambiguous = True
            if value < 0:
                return None, ambiguous, None
            quotient = divider_quotient(value, pz)
            if quotient is None or (quotient >> 8) > limit - 2:
                return None, ambiguous, None
            assert abs(quotient - math.floor(exact * 256)) <= 1
            pixel.append(quotient)
        positions.append(pixel)
    return positions, ambiguous, (1 << 28) / p_centre(pair, u, v, rho_raw)


def p_centre(pair, u, v, rho_raw):
    return pair.m_raw[2][0] * u + pair.m_raw[2][1] * v + (pair.m_raw[2][2] << 12) + pair.k_raw[2] * rho_raw


def bilinear(values, frac_x, frac_y):
    return ((256 - frac_x) * (256 - frac_y) * values[0] + frac_x * (256 - frac_y) * values[1]
            + (256 - frac_x) * frac_y * values[2] + frac_x * frac_y * values[3]) / 65536.0


def target_terms(pair, slot, positions, host_bytes):
    sums = dict.fromkeys(["xx", "xy", "yy", "xa", "xb", "ya", "yb", "aa", "ab", "bb", "rx", "ry", "ra", "rb", "rr"], 0.0)
    a = pair.a_raw / 2.0 ** 28
    b = pair.b_raw / 2.0 ** 16
    for k, (qx, qy) in enumerate(positions):
        xi, fxr, yi, fyr = qx >> 8, qx & 255, qy >> 8, qy & 255
        neighbours = [image(slot, xi, yi), image(slot, xi + 1, yi), image(slot, xi, yi + 1), image(slot, xi + 1, yi + 1)]
        intensity = bilinear([n[0] for n in neighbours], fxr, fyr)
        gx = bilinear([n[1] for n in neighbours], fxr, fyr)
        gy = bilinear([n[2] for n in neighbours], fxr, fyr)
        ih = 16.0 * host_bytes[k]
        r = intensity - (a * ih + b)
        if abs(abs(r) - HUBER) < 0.01 * HUBER:
            return None
        w = 1.0 if abs(r) <= HUBER else HUBER / abs(r)
        sums["xx"] += w * gx * gx
        sums["xy"] += w * gx * gy
        sums["yy"] += w * gy * gy
        sums["xa"] -= w * gx * ih
        sums["xb"] -= w * gx
        sums["ya"] -= w * gy * ih
        sums["yb"] -= w * gy
        sums["aa"] += w * ih * ih
        sums["ab"] += w * ih
        sums["bb"] += w
        sums["rx"] += w * r * gx
        sums["ry"] += w * r * gy
        sums["ra"] -= w * r * ih
        sums["rb"] -= w * r
        sums["rr"] += w * r * r
    return sums


SUM_ORDER = ["xx", "xy", "yy", "xa", "xb", "ya", "yb", "aa", "ab", "bb", "rx", "ry", "ra", "rb", "rr"]
DIAGONAL = {"x": "xx", "y": "yy", "a": "aa", "b": "bb", "r": "rr"}


def sum_tolerance(name, sums):
    first = DIAGONAL[name[0]]
    second = DIAGONAL[name[1]]
    return TOLERANCE * math.sqrt(abs(sums[first] * sums[second])) + 2.0 ** -8


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--points", type=int, default=60)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # pairs of host slots 0 and 1, as in slice 0; host 1 sees slot 7 from behind
    pairs = {}
    for host in (0, 1):
        for slot in range(8):
            if slot != host:
                pairs[(host, slot)] = Pair(rng, behind=(host == 1 and slot == 7))

    commands = []
    for (host, slot), pair in pairs.items():
        for entry, value in enumerate(pair.entries()):
            address = 32 * host + 4 * slot + entry
            commands.append((1, address * 2, value & ((1 << 128) - 1)))
            commands.append((1, address * 2 + 1, value >> 128))

    # points: sparse indices, uneven hosts, some empty masks
    indices = sorted(rng.sample(range(512), args.points))
    points = []
    for index in indices:
        while True:
            host = 1 if rng.random() < 0.35 else 0
            if rng.random() < 0.08:
                mask = 0
            else:
                mask = 0
                for slot in range(8):
                    if slot != host and rng.random() < 0.4:
                        mask |= 1 << slot
            u = rng.randint(8, WIDTH - 9)
            v = rng.randint(8, HEIGHT - 9)
            rho_raw = rng.randint(int(0.3 * 4096), int(1.5 * 4096))
            host_bytes = [rng.randint(60, 140) for _ in range(8)]
            targets = []
            clean = True
            for slot in range(8):
                if not mask >> slot & 1:
                    continue
                positions, ambiguous, zinv = warp(pairs[(host, slot)], u, v, rho_raw)
                if ambiguous:
                    clean = False
                    break
                terms = None
                if positions is not None:
                    terms = target_terms(pairs[(host, slot)], slot, positions, host_bytes)
                    if terms is None:
                        clean = False
                        break
                targets.append((slot, positions, zinv, terms))
            if clean:
                break
        record = (host << 112) | (mask << 104) | (u << 92) | (v << 80) | (rho_raw << 64)
        for k, value in enumerate(host_bytes):
            record |= value << (8 * k)
        commands.append((0, index, record))
        points.append((index, host, rho_raw, targets))

    def run_expectations(selected):
        records = []
        requests = []
        skipped = 0
        rejected = 0
        for index, host, rho_raw, targets in selected:
            used = 0
            for slot, positions, zinv, terms in targets:
                if positions is None:
                    rejected += 1
                    continue
                used += 1
                for qx, qy in positions:
                    requests.append((slot << 24) | ((qy >> 8) << 12) | (qx >> 8))
                pair = pairs[(host, slot)]
                words = [rho_raw / 4096.0, positions[4][0] / 256.0, positions[4][1] / 256.0, zinv] + pair.words()
                words += [terms[name] for name in SUM_ORDER]
                tolerances = [0.0, 0.0, 0.0, abs(zinv) * 2.0 ** -16] + [0.0] * 9
                tolerances += [sum_tolerance(name, terms) for name in SUM_ORDER]
                records.append((0, index, host, slot, words, tolerances))
            if used:
                records.append((1, index, host, 0, [0.0] * 28, [-1.0] * 28))
            else:
                skipped += 1
        return records, requests, skipped, rejected

    # run 1 with every point; then host 1 is cleared and run 2 sees host 0 only
    commands.append((4, 0, 0))
    expected = [run_expectations(points)]
    commands.append((2, 1, 0))
    commands.append((4, 0, 0))
    expected.append(run_expectations([p for p in points if p[1] == 0]))
    commands.append((5, 0, 0))

    with open(out / "commands.hex", "w") as handle:
        handle.write("// generated by tests/front/gen_front.py\n")
        for kind, address, data in commands:
            handle.write(f"{kind:04x}{address:04x}{data:032x}\n")

    records = [r for run in expected for r in run[0]]
    requests = [q for run in expected for q in run[1]]
    with open(out / "records.hex", "w") as handle:
        handle.write("// generated by tests/front/gen_front.py\n")
        for kind, index, host, slot, words, tolerances in records:
            handle.write(f"{(kind << 28) | (host << 24) | (slot << 16) | index:08x}\n")
            for value in words:
                handle.write(f"{fp32_bits(value):08x}\n")
            for value in tolerances:
                handle.write(f"{fp32_bits(value):08x}\n")
    with open(out / "requests.hex", "w") as handle:
        handle.write("// generated by tests/front/gen_front.py\n")
        for value in requests:
            handle.write(f"{value:08x}\n")
    with open(out / "counts.hex", "w") as handle:
        handle.write("// generated by tests/front/gen_front.py\n")
        values = [len(commands), len(records), len(requests)]
        for run in expected:
            values += [run[2], run[3]]
        values += [fixed(HUBER, 4, 17), WIDTH, HEIGHT]
        values += [sum(1 for r in run[0] if r[0] == 0) for run in expected]
        for value in values:
            handle.write(f"{value:08x}\n")
    used = sum(1 for r in records if r[0] == 0)
    print(f"commands {len(commands)} records {len(records)} targets {used} requests {len(requests)} "
          f"skipped {[run[2] for run in expected]} rejected {[run[3] for run in expected]}")


if __name__ == "__main__":
    main()
