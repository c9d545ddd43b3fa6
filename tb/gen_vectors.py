#!/usr/bin/env python3
"""Writes the testbench's stimulus and expected results into tb/vectors/."""

import argparse
import copy
import math
from fractions import Fraction
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import rsu_model as rm  # noqa: E402

FX = FY = 300.0
CX, CY = 320.0, 240.0
INTRINSICS = (FX, FY, CX, CY)
FLAT_X = 568
TOLERANCE = 2.0 ** -10
MAX_PHASES = 32
RECORD_WORDS = 16
WIN_BEATS_MAX = 8192
SOL_BEATS_MAX = 8192


def rotation(yaw, pitch):
    cy, sy = math.cos(yaw), math.sin(yaw)
    cp, sp = math.cos(pitch), math.sin(pitch)
    ry = np.array([[cy, 0, sy], [0, 1, 0], [-sy, 0, cy]])
    rx = np.array([[1, 0, 0], [0, cp, -sp], [0, sp, cp]])
    return ry @ rx


class Scene:
    """Eight keyframes moving right and forward, slot 7 turned in place of slot 6."""

    def __init__(self, seed):
        rng = np.random.default_rng(seed)
        self.k = np.array([[FX, 0, CX], [0, FY, CY], [0, 0, 1]])
        self.poses = []
        for c in range(8):
            yaw = 0.015 * (c - 3.5)
            pitch = 0.01 * ((c % 3) - 1)
            position = np.array([0.1 * c, 0.01 * (c % 2), 0.03 * c])
            self.poses.append((rotation(yaw, pitch), position))
        rotation6, position6 = self.poses[6]
        self.poses[7] = (rotation6 @ rotation(0.04, -0.01), position6.copy())
        coeffs = []
        for _ in range(8):
            coeffs.append([int(rng.integers(900, 1100)), 3, 2,
                           int(rng.integers(4, 12)), int(rng.integers(0, 6)), int(rng.integers(100, 300)),
                           int(rng.integers(0, 6)), int(rng.integers(4, 12)), int(rng.integers(100, 300))])
        self.image = rm.SyntheticImage(coeffs, FLAT_X)
        self.moves = {}
        self.affine = {}
        for h in range(8):
            for t in range(8):
                gain = 1.0 + rng.uniform(-0.004, 0.004)
                self.affine[h, t] = (gain, coeffs[t][0] - gain * coeffs[h][0] + rng.uniform(-2.0, 2.0))

    def relative(self, host, target):
        if (host, target) in self.moves:
            return self.moves[host, target]
        rh, ph = self.poses[host]
        rt, pt = self.poses[target]
        return rt.T @ rh, rt.T @ (ph - pt)

    def entries(self, host, target, offset=0.0):
        rot, trans = self.relative(host, target)
        matrix = self.k @ rot @ np.linalg.inv(self.k)
        kvec = self.k @ trans
        gain, bias = self.affine[host, target]
        return rm.pair_entries(matrix, kvec, (gain, bias + offset), INTRINSICS)

    def project(self, host, target, u, v, inverse_depth):
        rot, trans = self.relative(host, target)
        ray = np.linalg.inv(self.k) @ np.array([u, v, 1.0])
        p = self.k @ (rot @ ray + trans * inverse_depth)
        return p[0] / p[2], p[1] / p[2], p[2]


def pair_packets(scene, pairs):
    packets = []
    for host, target in pairs:
        beats = rm.pair_packet(host, target, scene.entries(host, target))
        packets.append(beats)
    return packets


def as_stream(packets):
    beats = []
    for packet in packets:
        for n, data in enumerate(packet):
            beats.append((data, n == len(packet) - 1))
    return beats


def block_tolerances(words, kind):
    values = np.abs(np.array([rm.bits_f32(w) for w in words]))
    tol = np.zeros(len(words))
    if kind == rm.SOL_DEPTH:
        tol[:] = values.max() * TOLERANCE
    else:
        for low, high in rm.drain_blocks():
            tol[low:high] = values[low:high].max() * TOLERANCE
    return tol


def packet_words(packet):
    return [rm.field(beat, 32 * n, 32) for beat in packet[1:] for n in range(8)]


def margin_ratio(expected, other):
    """Largest error of other against expected, in units of the comparison tolerance."""
    if expected[0] != other[0] or len(expected) != len(other):
        return math.inf
    kind = rm.field(expected[0], 252, 4)
    exp_words, got_words = packet_words(expected), packet_words(other)
    tol = block_tolerances(exp_words, kind)
    worst = 0.0
    for e, g, t in zip(exp_words, got_words, tol):
        diff = abs(rm.bits_f32(g) - rm.bits_f32(e))
        if diff == 0:
            continue
        worst = max(worst, math.inf if t == 0 else diff / t)
    return worst


class Script:
    """One bench run: the window stream, the expected solver stream and a record per start."""

    def __init__(self, name, scene, margin):
        self.name = name
        self.scene = scene
        self.margin = margin
        self.exact = rm.Rsu(scene.image)
        self.design = [rm.Rsu(scene.image, arith="design", seed=s) for s in (1, 2)]
        self.single = rm.Rsu(scene.image, arith=("fp32",))
        self.win = []
        self.sol = []
        self.records = []
        self.phase = 0
        self.worst = 0.0
        self.marks = []
        self.bounds = []
        self.own_image = False

    @property
    def models(self):
        return [self.exact] + self.design + [self.single]

    def configure(self, huber=None, prior=None, floor=None, image=None):
        for model in self.models:
            for addr, value in ((rm.REG_HUBER, huber), (rm.REG_PRIOR, prior), (rm.REG_FLOOR, floor),
                                (rm.REG_IMAGE, image)):
                if value is not None:
                    model.write_reg(addr, value)

    def send(self, packets, tail=None):
        """Queue packets as one segment; tail is a cut packet sent after them, without its last beat."""
        beats = as_stream(packets)
        if tail:
            beats += [(data, False) for data in tail]
        for model in self.models:
            model.load(beats)
        self.win += [(data, last, n == len(beats) - 1) for n, (data, last) in enumerate(beats)]

    def expect(self, results, exact):
        for s, result in enumerate(results):
            for packet in result["packets"]:
                for n, beat in enumerate(packet):
                    self.sol.append((beat, n == len(packet) - 1, s, self.phase, exact))
        self.phase += 1

    def check_exact(self, exact, single):
        """Every word of an exact phase must come out alike from FP32 and double arithmetic."""
        for s in range(4):
            if len(exact[s]["packets"]) != len(single[s]["packets"]):
                raise SystemExit(f"{self.name}: slice {s} decides differently in FP32")
            for want, got in zip(exact[s]["packets"], single[s]["packets"]):
                for e, g in zip(packet_words(want), packet_words(got)):
                    if e != g and rm.bits_f32(e) != rm.bits_f32(g):
                        raise SystemExit(f"{self.name}: slice {s} packet {want[0] >> 231:#x} is not exact in FP32")

    def check_margin(self, exact, others):
        for other in others:
            for s in range(4):
                got = other[s]["packets"]
                want = exact[s]["packets"]
                if len(got) != len(want):
                    raise SystemExit(f"{self.name}: slice {s} decides differently under unit rounding")
                for e, g in zip(want, got):
                    ratio = margin_ratio(e, g)
                    self.worst = max(self.worst, ratio)
                    if ratio > self.margin:
                        raise SystemExit(f"{self.name}: slice {s} packet {e[0] >> 231:#x} moves {ratio:.2f} "
                                         f"of the tolerance under unit rounding")

    def begin_case(self):
        """Marks where a case starts; every case after the first starts after a core reset."""
        if self.marks:
            self.reset()
        self.marks.append((len(self.win), len(self.records), self.phase))

    def run(self, exact_phase=False, probe=False):
        exact = self.exact.start()
        for s, result in enumerate(exact):
            if result["flags"] and not probe:
                raise SystemExit(f"{self.name}: slice {s} point near a limit: {result['flags'][:3]}")
        # exact phases are held to FP32 instead, since their positions are whole pixels, and probe
        # phases to bounds of their own
        design = [m.start() for m in self.design]
        single = self.single.start()
        if exact_phase:
            self.check_exact(exact, single)
        elif not probe:
            self.check_margin(exact, design)
        self.expect(exact, exact_phase)
        addresses = (rm.REG_HUBER, rm.REG_PRIOR, rm.REG_FLOOR, rm.REG_IMAGE,
                     rm.REG_SKIPPED, rm.REG_FLAGGED, rm.REG_REJECTED, rm.REG_ERRORS)
        record = [self.exact.read_reg(addr) for addr in addresses]
        record += [len(r["requests"]) for r in exact]
        record += [len(r["requests"]) + 8 * r["rejected"] for r in exact]
        self.records.append(record)
        return exact

    def drain(self, exact_phase=False, probe=False):
        exact = self.exact.drain()
        design = [m.drain() for m in self.design]
        single = self.single.drain()
        if exact_phase:
            self.check_exact(exact, single)
        elif not probe:
            self.check_margin(exact, design)
        self.expect(exact, exact_phase)
        return exact

    def reset(self):
        for model in self.models:
            model.reset()

    def write(self, folder, seed):
        if len(self.win) > WIN_BEATS_MAX or len(self.sol) > SOL_BEATS_MAX or self.phase > MAX_PHASES:
            raise SystemExit(f"{self.name}: vectors exceed the bench's memories")
        note = f"// generated by tb/gen_vectors.py (seed {seed}); do not edit\n"
        with open(os.path.join(folder, f"{self.name}_win.hex"), "w") as out:
            out.write(note)
            for data, last, end in self.win:
                out.write(f"{(int(end) << 129) | (int(last) << 128) | data:033x}\n")
        with open(os.path.join(folder, f"{self.name}_sol.hex"), "w") as out:
            out.write(note)
            for data, last, s, phase, exact in self.sol:
                out.write(f"{(int(exact) << 264) | (phase << 259) | (s << 257) | (int(last) << 256) | data:067x}\n")
        with open(os.path.join(folder, f"{self.name}_chk.hex"), "w") as out:
            out.write(note)
            starts = [w for mark in self.marks for w in mark]
            if len(starts) > RECORD_WORDS - 3:
                raise SystemExit(f"{self.name}: too many cases")
            head = [len(self.win), len(self.sol), len(self.records)] + starts + [0] * (RECORD_WORDS - 3 - len(starts))
            for record in [head] + self.records:
                out.write(" ".join(f"{w & 0xFFFFFFFF:08x}" for w in record) + "\n")
        if self.own_image:
            with open(os.path.join(folder, f"{self.name}_image.hex"), "w") as out:
                out.write(note)
                out.write(" ".join(f"{w:08x}" for w in self.scene.image.words()) + "\n")
            with open(os.path.join(folder, f"{self.name}_tiles.hex"), "w") as out:
                out.write(note)
                for word in self.scene.image.tile_words():
                    out.write(f"{word:09x}\n")
        if self.bounds:
            with open(os.path.join(folder, f"{self.name}_bounds.hex"), "w") as out:
                out.write(note)
                for index, word, low, high in self.bounds:
                    out.write(f"{index:04x}{word:04x}{low:08x}{high:08x}\n")


class PointMaker:
    """Draws points of a wanted kind and keeps only those the model finds clear of every limit."""

    def __init__(self, script, rng):
        self.script = script
        self.scene = script.scene
        self.rng = rng
        self.model = rm.Rsu(self.scene.image)
        every = [(h, t) for h in range(8) for t in range(8) if t != h]
        self.model.load(as_stream(pair_packets(self.scene, every)))

    def intensities(self, host, targets, u, v, rho):
        huber = self.script.exact.regs[rm.REG_HUBER] / 16.0 or 64.0
        base = []
        for target in targets:
            x, y, _ = self.scene.project(host, target, u, v, rho / 4096.0)
            intensity = self.scene.image.pixel(target, int(min(max(x, 0), 639)), int(min(max(y, 0), 479)))[0]
            a, b = self.scene.affine[host, target]
            base.append((intensity - b) / a)
        level = float(np.mean(base)) if base else 1000.0
        sign = self.rng.choice((-1, 1))
        values = []
        for _ in range(8):
            if self.rng.random() < 0.6:
                offset = sign * self.rng.uniform(0.05, 0.5) * huber
            else:
                offset = sign * self.rng.uniform(1.35, 1.75) * huber
            values.append(int(min(max(round((level - offset) / 16.0), 0), 255)))
        return values

    def candidate(self, region):
        u_low, u_high, v_low, v_high, z_low, z_high = region
        u = int(self.rng.integers(u_low, u_high))
        v = int(self.rng.integers(v_low, v_high))
        rho = int(round(4096.0 / self.rng.uniform(z_low, z_high)))
        return u, v, rho

    def make(self, slice_index, index, host, mask, used, rejected=(), region=None, flat=False, tries=4000):
        """A point of host slot host whose accepted targets are exactly used."""
        regions = region if isinstance(region, list) else [region or (24, 540, 24, 456, 3.0, 9.0)]
        for attempt in range(tries):
            u, v, rho = self.candidate(regions[attempt % len(regions)])
            record = rm.point_record(host % 2, mask, u, v, rho, self.intensities(host, used, u, v, rho))
            self.model.regs = dict(self.script.exact.regs)
            result = self.model.evaluate(slice_index, index, record)
            if result.flags or sorted(result.used) != sorted(used) or sorted(result.rejected) != sorted(rejected):
                continue
            columns = [x for t in result.used for x, _ in result.positions[t]]
            if flat != (bool(columns) and min(columns) >= FLAT_X + 1):
                continue
            if not flat and columns and max(columns) >= FLAT_X - 4:
                continue
            return record
        raise SystemExit(f"{self.script.name}: no point found for host {host}, mask {mask:#x}, used {used}")


def visible_targets(scene, host, count, rng, exclude=()):
    others = [t for t in range(8) if t != host and t not in exclude]
    return sorted(int(t) for t in rng.choice(others, size=count, replace=False))


def f32(value):
    return rm.f32_bits(value)


def image_reg(width, height):
    return (height << 16) | width


STANDARD = dict(huber=64 * 16, prior=f32(2.0e6), floor=f32(100.0))
ZERO_TRANSLATION = {(6, 7), (7, 6)}


def points_packet(host, first, records):
    return [rm.points_header(host, first, len(records))] + records


def all_pairs(hosts, exclude=ZERO_TRANSLATION):
    return [(h, t) for h in hosts for t in range(8) if t != h and (h, t) not in exclude]


def workload(scene, seed, margin):
    script = Script("workload", scene, margin)
    rng = np.random.default_rng(seed)
    maker = PointMaker(script, rng)
    script.configure(**STANDARD)
    packets = pair_packets(scene, all_pairs(range(8)))
    for host in range(8):
        records = []
        for n in range(12):
            targets = visible_targets(scene, host, 4, rng, exclude={7 if host == 6 else 6 if host == 7 else host})
            mask = sum(1 << t for t in targets)
            index = 12 * (host % 2) + n
            records.append(maker.make(host // 2, index, host, mask, targets))
        packets.append(points_packet(host, 12 * (host % 2), records))
    script.send(packets)
    script.run()
    script.drain()
    return script


def backpressure(scene, seed, margin):
    script = Script("backpressure", scene, margin)
    rng = np.random.default_rng(seed)
    maker = PointMaker(script, rng)
    script.configure(**STANDARD)
    allowed = {h: [(h + 1) % 8, (h + 3) % 8, (h + 5) % 8] for h in range(8)}
    allowed[6] = [0, 1, 3]
    allowed[7] = [1, 2, 4]
    packets = pair_packets(scene, [(h, t) for h in range(8) for t in allowed[h]])
    for host in range(8):
        records = []
        for n in range(4):
            targets = sorted(int(t) for t in rng.choice(allowed[host], size=2, replace=False))
            records.append(maker.make(host // 2, 4 * (host % 2) + n, host, sum(1 << t for t in targets), targets))
        packets.append(points_packet(host, 4 * (host % 2), records))
    script.send(packets)
    script.run()
    script.drain()

    # flagged points of small integers, checked bit for bit while the solver stalls
    pairs, points = exact_window(scene, rng)
    script.configure(**EXACT)
    script.send([[rm.clear_header(h)] for h in range(8)] + pairs + points)
    script.run(exact_phase=True)
    script.drain(exact_phase=True)

    # one Schur update in each slice whose scale is an exact power of two
    pairs, points = [], []
    for host, axis in POWER_HOSTS:
        pair, record = power_point(scene, host, TIE_SLOT, axis, rng)
        pairs.append(pair)
        points.append(points_packet(host, 60, [record]))
    script.configure(**POWER)
    script.send([[rm.clear_header(h)] for h in range(8)] + pairs + points)
    script.run(exact_phase=True)
    script.drain(exact_phase=True)

    # the same points after a core reset, with the pairs left in the table
    script.reset()
    script.configure(**POWER)
    script.send(points)
    script.run(exact_phase=True)

    # points of slice 1 with all seven targets, and multiplier ties in slice 3
    pairs, points = coupling_window(scene, rng)
    script.configure(**EXACT)
    script.send([[rm.clear_header(h)] for h in range(8)] + pairs + points)
    script.run(exact_phase=True)
    script.drain(exact_phase=True)
    return script


EXACT = dict(huber=64 * 16, prior=f32(1.0), floor=f32(2.0 ** 40))
EXACT_RHO = 8192
EXACT_LEVEL = 256
EXACT_ANCHOR = (300, 240)
TIE_LEVEL = 1024
TIE_SLOT = 2
TIE_DEPTH = 1.0 / 32
EXACT_LIMIT = 2.0 ** 24
EXACT_SLOTS = (5, 1, 4, 6, 0, 3, 2, 7)
POWER = dict(huber=64 * 16, prior=f32(2.0 ** 19), floor=f32(2.0 ** 18))
POWER_HOSTS = ((0, 0), (3, 1), (4, 0), (7, 1))
EXACT_OFFSETS = ((1, 1), (-1, 1), (1, -1), (-1, -1))
COUPLING_HOST = 2
COUPLING_WORD = 4
COUPLING_BIT = 11
TIE_HOSTS = ((6, 0), (7, 1))
EXACT_STEPS = ((1, 1), (-1, 2), (2, -1), (1, -2), (-2, 1), (2, 2), (-1, -1), (1, 2))


def quiet_centre(image, slot):
    """Pattern centre in the slot whose neighbourhood has the smallest gradients."""
    best = None
    for x in range(12, 557, 4):
        for y in range(12, 467, 4):
            pixels = [image.pixel(slot, x + dx, y + dy) for dx in range(-3, 5, 2) for dy in range(-3, 5, 2)]
            worst = max(max(abs(gx), abs(gy)) for _, gx, gy in pixels)
            if best is None or worst < best[0]:
                best = (worst, x, y)
    return best[1], best[2]


def exact_bound(image, target, centre, position, intensities, bias, step):
    """Magnitudes that bound every partial result of one target's terms, in any order of evaluation."""
    un, vn = position[0] - centre[0], position[1] - centre[1]
    rho = EXACT_RHO / 4096
    terms = dict.fromkeys(("xx", "xy", "yy", "xa", "xb", "ya", "yb", "aa", "ab", "rx", "ry", "ra", "rb"), 0.0)
    for (du, dv), value in zip(rm.PATTERN, intensities):
        intensity, gx, gy = image.pixel(target, position[0] + du, position[1] + dv)
        ih = 16 * value
        r = abs(intensity - ih - bias)
        gx, gy = abs(gx), abs(gy)
        for key, term in (("xx", gx * gx), ("xy", gx * gy), ("yy", gy * gy), ("xa", gx * ih), ("xb", gx),
                          ("ya", gy * ih), ("yb", gy), ("aa", ih * ih), ("ab", ih), ("rx", r * gx),
                          ("ry", r * gy), ("ra", r * ih), ("rb", r)):
            terms[key] += term
    jac = np.array([[rho, 0, rho * abs(un), abs(un * vn), 1 + un * un, abs(vn)],
                    [0, rho, rho * abs(vn), 1 + vn * vn, abs(un * vn), abs(un)]])
    depth = np.abs(np.array(step, dtype=float))
    g = np.array([[terms["xx"], terms["xy"]], [terms["xy"], terms["yy"]]])
    pose_ab = np.array([[terms["xa"], terms["xb"]], [terms["ya"], terms["yb"]]])
    hess = np.zeros((8, 8))
    hess[:6, :6] = jac.T @ g @ jac
    hess[:6, 6:] = jac.T @ pose_ab
    hess[6:, 6:] = [[terms["aa"], terms["ab"]], [terms["ab"], 8]]
    grad = np.concatenate([jac.T @ [terms["rx"], terms["ry"]], [terms["ra"], terms["rb"]]])
    h_pd = np.concatenate([jac.T @ (g @ depth), pose_ab.T @ depth])
    return {"hess": hess, "grad": grad, "h_pd": h_pd, "h_dd": depth @ g @ depth,
            "b_d": depth @ [terms["rx"], terms["ry"]]}


def tie_factor(total):
    """A factor f in [1, 2) whose product with an odd total lies halfway between two FP32 values.

    The product total x F of the two odd significands has 25 bits and is 1 modulo 4, so the multiplier
    must round it down to the even neighbour, and the significands' product stays below 2.
    """
    width = total.bit_length()
    bits = 26 - width
    low = max(1 << (bits - 1), -(-(1 << 24) // total))
    for candidate in range(low | 1, min(1 << bits, (1 << 25) // total + 1), 2):
        if (candidate * total) % 4 == 1 and (1 << 24) <= candidate * total < (1 << 25):
            return candidate / float(1 << (bits - 1))
    raise SystemExit(f"no tie factor for {total}")


def steady_spot(image, target, axis):
    """First pattern centre of the slot where the gradient along axis is -256 at all eight pixels."""
    for x in range(12, 557):
        for y in range(12, 467):
            pixels = [image.pixel(target, x + du, y + dv) for du, dv in rm.PATTERN]
            if all(p[1 + axis] == -256 for p in pixels):
                return x, y, pixels
    raise SystemExit(f"no spot with a gradient of -256 in slot {target}")


def tie_point(scene, host, target, axis, rng):
    """Pair and point of one host whose depth coupling word is a single product that rounds at a tie.

    The pattern sits where the gradient along axis is -256 at every pixel, so that its diagonal entry of
    G is a power of two, rho is zero and the centre falls on cx and cy, so the Jacobian holds only zeros and ones.
    kz is a power of two that pz never sees at rho of zero, and kx and ky leave Jd with the tie factor
    along axis and zero across it.
    """
    x, y, pixels = steady_spot(scene.image, target, axis)
    bias = scene.image.pixel(target, x, y)[0] - TIE_LEVEL
    values = [int(round((p[0] - bias) / 16.0)) + int(rng.integers(-1, 2)) for p in pixels]
    if sum(values) % 2 == 0:
        values[0] += 1
    factor = tie_factor(sum(values))
    kvec = np.array([x * TIE_DEPTH, y * TIE_DEPTH, TIE_DEPTH])
    kvec[axis] += factor
    matrix = np.eye(3)
    matrix[0][2] = x - EXACT_ANCHOR[0]
    matrix[1][2] = y - EXACT_ANCHOR[1]
    entries = rm.pair_entries(matrix, kvec, (1.0, bias), (1.0, 1.0, float(x), float(y)))
    record = rm.point_record(host % 2, 1 << target, EXACT_ANCHOR[0], EXACT_ANCHOR[1], 0, values)
    return rm.pair_packet(host, target, entries), record


def power_point(scene, host, target, axis, rng):
    """Pair and point of one host whose H_dd is 2^19, so that H_dd' and the scale are powers of two.

    The point sits on the tie point's spot with rho of zero, and the pair has kz of zero and k of one
    pixel along axis, so Jd is one along axis and zero across it. H_dd is then the sum of eight squared
    gradients of -256. The centre pixel's residual is exactly zero, which gives it full weight even
    with HUBER at its reset value.
    """
    x, y, pixels = steady_spot(scene.image, target, axis)
    bias = scene.image.pixel(target, x, y)[0] - TIE_LEVEL
    values = [int(round((p[0] - bias) / 16.0)) + int(rng.integers(-1, 2)) for p in pixels]
    values[rm.CENTRE] = TIE_LEVEL // 16
    kvec = np.zeros(3)
    kvec[axis] = 1.0
    matrix = np.eye(3)
    matrix[0][2] = x - EXACT_ANCHOR[0]
    matrix[1][2] = y - EXACT_ANCHOR[1]
    entries = rm.pair_entries(matrix, kvec, (1.0, bias), (1.0, 1.0, float(x), float(y)))
    record = rm.point_record(host % 2, 1 << target, EXACT_ANCHOR[0], EXACT_ANCHOR[1], 0, values)
    return rm.pair_packet(host, target, entries), record


def exact_pair(scene, host, target, step, centre):
    """Pair that shifts the host's anchor by whole pixels onto centre, with k of step at rho of 2."""
    cx, cy = centre
    bias = scene.image.pixel(target, cx, cy)[0] - EXACT_LEVEL
    matrix = np.eye(3)
    matrix[0][2] = cx - EXACT_ANCHOR[0] - 2 * step[0]
    matrix[1][2] = cy - EXACT_ANCHOR[1] - 2 * step[1]
    kvec = np.array([float(step[0]), float(step[1]), 0.0])
    entries = rm.pair_entries(matrix, kvec, (1.0, bias), (1.0, 1.0, float(cx), float(cy)))
    return rm.pair_packet(host, target, entries), (step, centre, bias)


def exact_window(scene, rng):
    """Pairs and points whose terms are small integers, so that FP32 gives them without rounding.

    Every pair shifts the host by whole pixels, with pz of one, fx and fy of one and a gain of one, so
    positions, residuals, weights and the Jacobian are integers. The shift puts the host's anchor on the
    target's quietest spot, where the gradients are smallest, and k is a pixel or two at rho of 2.
    Residuals stay well inside the Huber band. Points are added while the magnitudes bound every sum
    below 2^24.
    """
    centres = {slot: quiet_centre(scene.image, slot) for slot in range(8)}
    pairs = []
    setup = {}
    for host in range(8):
        targets = [t for t in EXACT_SLOTS if t != host][:2]
        for n, target in enumerate(targets):
            step = EXACT_STEPS[(2 * host + n) % len(EXACT_STEPS)]
            pair, setup[host, target] = exact_pair(scene, host, target, step, centres[target])
            pairs.append(pair)

    packets = []
    for host in range(8):
        targets = sorted(t for h, t in setup if h == host)
        masks = [[targets[0]], [targets[1]], targets, [targets[0]]]
        load = {t: np.zeros(rm.TARGET_SUMS) for t in targets}
        records = []
        for n, mask in enumerate(masks):
            for attempt in range(200):
                # off-centre on both axes first, so that un vn is not zero
                dx, dy = EXACT_OFFSETS[n] if attempt == 0 else (int(d) for d in rng.integers(-1, 2, size=2))
                first = setup[host, mask[0]]
                values = []
                for du, dv in rm.PATTERN:
                    intensity = scene.image.pixel(mask[0], first[1][0] + dx + du, first[1][1] + dy + dv)[0]
                    values.append(int(round((intensity - first[2]) / 16.0)) + int(rng.integers(-2, 3)))
                bounds = {}
                for target in mask:
                    step, centre, bias = setup[host, target]
                    at = (centre[0] + dx, centre[1] + dy)
                    bound = exact_bound(scene.image, target, centre, at, values, bias, step)
                    bounds[target] = np.concatenate([bound["hess"][np.triu_indices(8)], bound["grad"]])
                    depth = [bound["h_dd"], bound["b_d"]] + list(bound["h_pd"])
                    if max(depth) * len(mask) >= EXACT_LIMIT:
                        bounds = None
                        break
                if bounds is None or any((load[t] + b).max() >= EXACT_LIMIT for t, b in bounds.items()):
                    continue
                for t, b in bounds.items():
                    load[t] += b
                u, v = EXACT_ANCHOR[0] + dx, EXACT_ANCHOR[1] + dy
                records.append(rm.point_record(host % 2, mask_of(mask), u, v, EXACT_RHO, values))
                break
            else:
                raise SystemExit(f"no exact point for host {host}, mask {mask}")
        if host < 2:
            pair, record = tie_point(scene, host, TIE_SLOT, host, rng)
            pairs.append(pair)
            records.append(record)
        packets.append(points_packet(host, 40 + 8 * (host % 2), records))
    return pairs, packets


def coupling_window(scene, rng):
    """Exact pairs and two points of one host with all seven targets used, and tie points of slice 3.

    The back end keeps H_pd of a point's seventh target in the last coupling registers of the point's
    operand slot, which no other exact case fills. Consecutive points take the two slots in turn, and
    both points have bit COUPLING_BIT set in word COUPLING_WORD of that target, so the bit stuck at zero
    in either slot changes a depth packet. The tie points repeat those of slice 0 for the multiplier of
    slice 3.
    """
    host = COUPLING_HOST
    targets = [t for t in range(8) if t != host]
    setup = {}
    pairs = []
    for n, target in enumerate(targets):
        step = EXACT_STEPS[(2 * host + n) % len(EXACT_STEPS)]
        pair, setup[target] = exact_pair(scene, host, target, step, quiet_centre(scene.image, target))
        pairs.append(pair)

    model = rm.Rsu(scene.image)
    model.write_reg(rm.REG_HUBER, EXACT["huber"])
    model.load(as_stream(pairs))
    load = {t: np.zeros(rm.TARGET_SUMS) for t in targets}
    records = []
    for _ in range(400):
        dx, dy = (int(d) for d in rng.integers(-1, 2, size=2))
        first = setup[targets[0]]
        values = []
        for du, dv in rm.PATTERN:
            intensity = scene.image.pixel(targets[0], first[1][0] + dx + du, first[1][1] + dy + dv)[0]
            values.append(int(round((intensity - first[2]) / 16.0)) + int(rng.integers(-2, 3)))
        # H_dd and b_d add up over the seven targets, while each H_pd word belongs to one target
        bounds = {}
        totals = np.zeros(2)
        widest = 0.0
        for target in targets:
            step, centre, bias = setup[target]
            bound = exact_bound(scene.image, target, centre, (centre[0] + dx, centre[1] + dy), values, bias, step)
            bounds[target] = np.concatenate([bound["hess"][np.triu_indices(8)], bound["grad"]])
            totals += [bound["h_dd"], bound["b_d"]]
            widest = max(widest, bound["h_pd"].max())
        if max(totals.max(), widest) >= EXACT_LIMIT:
            continue
        if any((load[t] + b).max() >= EXACT_LIMIT for t, b in bounds.items()):
            continue
        index = 40 + len(records)
        record = rm.point_record(host % 2, mask_of(targets), EXACT_ANCHOR[0] + dx, EXACT_ANCHOR[1] + dy,
                                 EXACT_RHO, values)
        result = model.evaluate(host // 2, index, record)
        if result.flags or result.used != targets:
            continue
        if not (f32(result.terms[targets[-1]]["h_pd"][COUPLING_WORD]) >> COUPLING_BIT) & 1:
            continue
        for t, b in bounds.items():
            load[t] += b
        records.append(record)
        if len(records) == 2:
            break
    else:
        raise SystemExit(f"no exact point with seven targets for host {host}")

    packets = [points_packet(host, 40, records)]
    for tie_host, axis in TIE_HOSTS:
        pair, record = tie_point(scene, tie_host, TIE_SLOT, axis, rng)
        pairs.append(pair)
        packets.append(points_packet(tie_host, 40 + 8 * (tie_host % 2), [record]))
    return pairs, packets


EDGES = [(600, 638, 24, 456, 2.0, 9.0), (2, 40, 24, 456, 2.0, 9.0)]


def two_target_pairs():
    return {h: [(h + 2) % 8, (h + 5) % 8] for h in range(8)}


def mixed_points(maker, host, first, count, keep, allowed):
    """Points of one host, accepted at the listed positions, else alternately skipped and rejected."""
    slice_index = host // 2
    records = []
    for n in range(count):
        index = (first + n) % 512
        if n in keep:
            targets = sorted(allowed)
            records.append(maker.make(slice_index, index, host, sum(1 << t for t in targets), targets))
        elif n % 2:
            mask = 1 << host if n % 4 == 1 else 0
            records.append(rm.point_record(host % 2, mask, 100 + n % 300, 200, 1000, [64] * 8))
        else:
            target = allowed[0]
            records.append(maker.make(slice_index, index, host, 1 << target, [], rejected=[target],
                                      region=EDGES))
    return records


def loads(scene, seed, margin):
    script = Script("loads", scene, margin)
    rng = np.random.default_rng(seed)
    maker = PointMaker(script, rng)
    script.configure(**STANDARD)
    allowed = two_target_pairs()
    pairs = pair_packets(scene, [(h, t) for h in range(8) for t in allowed[h]])

    def keep(count, step, extra):
        return set(range(0, count, step)) | {n for n in extra if n < count}

    host0 = mixed_points(maker, 0, 0, 300, keep(300, 24, {1, 255, 256, 257, 299}), allowed[0])
    host1 = mixed_points(maker, 1, 300, 40, keep(40, 8, {39}), allowed[1])
    host2_high = mixed_points(maker, 2, 400, 212, keep(212, 48, {111, 112, 211}), allowed[2])
    host2_low = mixed_points(maker, 2, 100, 300, keep(300, 48, {0, 299}), allowed[2])
    host4 = [maker.make(2, 10 + n, 4, sum(1 << t for t in allowed[4]), allowed[4]) for n in range(3)]
    extra = [maker.make(2, 13 + n, 4, sum(1 << t for t in allowed[4]), allowed[4]) for n in range(2)]
    host5 = [maker.make(2, 20 + n, 5, sum(1 << t for t in allowed[5]), allowed[5]) for n in range(2)]
    host6 = [maker.make(3, 40 + n, 6, sum(1 << t for t in allowed[6]), allowed[6]) for n in range(3)]
    host7 = [maker.make(3, 0 + n, 7, sum(1 << t for t in allowed[7]), allowed[7]) for n in range(3)]
    unknown = [[(0 << 124) | 5, 7, 8], [9 << 124]]
    short = [rm.points_header(5, 20, 6)] + host5
    packets = pairs + [points_packet(0, 0, host0[:200]), points_packet(0, 200, host0[200:]),
                       points_packet(1, 300, host1), points_packet(2, 400, host2_high),
                       points_packet(2, 100, host2_low), points_packet(4, 10, host4) + extra, unknown[0], short,
                       unknown[1], points_packet(6, 40, host6), points_packet(7, 0, host7)]
    script.send(packets)
    script.run()
    script.drain()

    fewer = [maker.make(0, n, 0, sum(1 << t for t in allowed[0]), allowed[0]) for n in range(20)]
    script.send([[rm.clear_header(0)], [rm.clear_header(2)], points_packet(0, 0, fewer)])
    script.run()
    script.drain()
    return script


def apb(scene, seed, margin):
    script = Script("apb", scene, margin)
    rng = np.random.default_rng(seed)
    maker = PointMaker(script, rng)
    script.configure(**STANDARD)
    allowed = two_target_pairs()
    pairs = pair_packets(scene, [(h, t) for h in range(8) for t in allowed[h]])
    first = []
    for host in range(0, 8, 2):
        records = [maker.make(host // 2, n, host, sum(1 << t for t in allowed[host]), allowed[host])
                   for n in range(3)]
        first.append(points_packet(host, 0, records))
    cut = first[-1]
    script.send(pairs + first[:-1], tail=cut[:2])
    script.send([cut[2:]])
    script.run()
    late = [maker.make(3, 100 + n, 7, sum(1 << t for t in allowed[7]), allowed[7]) for n in range(2)]
    script.send([points_packet(7, 100, late)])
    script.drain()
    script.run()
    script.drain()
    return script


def core_reset(scene, seed, margin):
    script = Script("core_reset", scene, margin)
    rng = np.random.default_rng(seed)
    maker = PointMaker(script, rng)
    allowed = two_target_pairs()
    pairs = pair_packets(scene, [(h, t) for h in range(8) for t in allowed[h]])
    script.configure(**STANDARD)
    window = []
    for host in range(8):
        records = [maker.make(host // 2, 8 * (host % 2) + n, host, sum(1 << t for t in allowed[host]),
                              allowed[host]) for n in range(3)]
        window.append(points_packet(host, 8 * (host % 2), records))

    script.send(pairs[:4], tail=window[0][:3])
    script.reset()
    script.configure(**STANDARD)
    script.send(pairs + window)
    script.run()
    script.drain()
    script.reset()

    script.configure(**STANDARD)
    script.send(pairs + window)
    script.run()
    script.reset()

    script.configure(**STANDARD)
    script.send(pairs + window)
    script.run()
    script.drain()
    script.reset()

    script.configure(**STANDARD)
    script.send(pairs + window)
    script.run()
    script.drain()
    return script


def apb_reset(scene, seed, margin):
    script = Script("apb_reset", scene, margin)
    rng = np.random.default_rng(seed)
    maker = PointMaker(script, rng)
    allowed = two_target_pairs()
    script.configure(**STANDARD)
    packets = pair_packets(scene, [(h, t) for h in range(8) for t in allowed[h]])
    for host in range(8):
        records = [maker.make(host // 2, 8 * (host % 2) + n, host, sum(1 << t for t in allowed[host]),
                              allowed[host]) for n in range(4)]
        packets.append(points_packet(host, 8 * (host % 2), records))
    script.send(packets)
    script.run()
    script.drain()
    return script


def reject(scene, seed, margin):
    script = Script("reject", scene, margin)
    rng = np.random.default_rng(seed)
    maker = PointMaker(script, rng)
    height = 400
    script.configure(huber=64 * 16, prior=f32(0.5), floor=f32(100.0), image=image_reg(640, height))
    allowed = two_target_pairs()
    pairs = [(h, t) for h in range(8) for t in allowed[h]] + [(6, 7), (0, 4), (0, 5), (4, 1)]
    pairs = pair_packets(scene, sorted(set(pairs)))
    low = (24, 540, 404, 470, 3.0, 9.0)
    close = (40, 600, 40, 440, 0.08, 0.1)
    records = {s: [] for s in range(8)}

    def add(host, mask, used, rejected=(), region=None, flat=False):
        index = len(records[host]) + 16 * (host % 2)
        records[host].append(maker.make(host // 2, index, host, mask, list(used), list(rejected), region, flat))

    for host in range(8):
        add(host, sum(1 << t for t in allowed[host]), allowed[host])
    add(0, 1 << 2, [], [2], EDGES)
    add(0, 1 << 2, [], [2], low)
    add(0, (1 << 4) | (1 << 5), [], [4, 5], close)
    add(0, (1 << 2) | (1 << 5), [2], [5], (8, 90, 24, 456, 2.0, 6.0))
    records[1].append(rm.point_record(1, 0, 300, 200, 800, [64] * 8))
    records[1].append(rm.point_record(1, 1 << 1, 300, 200, 800, [64] * 8))
    add(6, 1 << 7, [7])
    add(4, 1 << 1, [1], region=(FLAT_X - 60, 636, 60, 380, 2.0, 9.0), flat=True)
    script.send(pairs + [points_packet(h, 16 * (h % 2), records[h]) for h in range(8)])
    script.run()
    script.drain()
    return script


PENDING_GAPS = (0, 1, 2, 3, 6)


def mask_of(targets):
    return sum(1 << t for t in targets)


def window_pending(scene, seed, margin):
    script = Script("window_pending", scene, margin)
    rng = np.random.default_rng(seed)
    maker = PointMaker(script, rng)
    script.configure(**STANDARD)
    allowed = two_target_pairs()
    pairs = pair_packets(scene, [(h, t) for h in range(8) for t in allowed[h]])
    window = []
    for host in range(8):
        records = [maker.make(host // 2, 4 * (host % 2) + n, host, mask_of(allowed[host]), allowed[host])
                   for n in range(2)]
        window.append(points_packet(host, 4 * (host % 2), records))
    held = points_packet(6, 40, [maker.make(3, 40 + n, 6, mask_of(allowed[6]), allowed[6]) for n in range(2)])

    # the pair that follows each held packet alternates between two values, so a run that
    # took it early would not match
    target = allowed[6][0]
    prefix = pairs + window
    for n in range(len(PENDING_GAPS)):
        script.send(prefix, tail=held[:2])
        script.send([held[2:]])
        script.run()
        offset = 1.5 if n % 2 == 0 else 0.0
        script.send([rm.pair_packet(6, target, scene.entries(6, target, offset))])
        prefix = []

    script.send([], tail=held[:2])
    script.send([held[2:]])
    script.drain()
    script.run()
    script.drain()
    return script


def drain_backpressure(scene, seed, margin):
    script = Script("drain_backpressure", scene, margin)
    rng = np.random.default_rng(seed)
    maker = PointMaker(script, rng)
    script.configure(**STANDARD)
    allowed = {h: [(h + 1) % 8, (h + 3) % 8, (h + 5) % 8] for h in range(8)}
    allowed[6] = [0, 1, 3]
    allowed[7] = [1, 2, 4]
    pairs = pair_packets(scene, [(h, t) for h in range(8) for t in allowed[h]])
    window = []
    for host in range(8):
        records = []
        for n in range(2):
            targets = sorted(int(t) for t in rng.choice(allowed[host], size=2, replace=False))
            records.append(maker.make(host // 2, 4 * (host % 2) + n, host, mask_of(targets), targets))
        window.append(points_packet(host, 4 * (host % 2), records))
    script.send(pairs + window)
    script.run()
    script.drain()

    later = [maker.make(1, 100 + n, 3, mask_of(allowed[3][:2]), allowed[3][:2]) for n in range(2)]
    script.send([points_packet(3, 100, later)])
    script.run()
    script.drain()
    return script


UNKNOWN_TYPES = (0, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15)
JUNK = (0x5A5A5A5A << 64) | 0x0123456789ABCDEF


def ignored_fields(header, low, width):
    """Header with junk in a field that its type ignores."""
    return header | (((1 << width) - 1) & (JUNK >> 7)) << low


def limits(scene, seed, margin):
    scene = copy.copy(scene)
    scene.moves = dict(scene.moves)
    # pair (2, 3) moves sideways alone, so pz is exactly one, and pair (3, 5) keeps its rotation
    # with a translation far below the fixed-point step
    scene.moves[2, 3] = (np.eye(3), np.array([-0.08, 0.0, 0.0]))
    rot, trans = scene.relative(3, 5)
    scene.moves[3, 5] = (rot, trans * 2.0 ** -90)
    script = Script("limits", scene, margin)
    rng = np.random.default_rng(seed)
    maker = PointMaker(script, rng)
    script.configure(**STANDARD)
    pairs = pair_packets(scene, all_pairs(range(8)))
    pairs[0][0] = ignored_fields(pairs[0][0], 0, 118)

    # pair corners: a packet that ends after its first entry, records past the eighth, and a pair
    # of the host's own slot
    rot, trans = scene.relative(4, 0)
    turned = scene.k @ rot @ rotation(0.003, 0.002) @ np.linalg.inv(scene.k)
    short = rm.pair_packet(4, 0, rm.pair_entries(turned, scene.k @ trans, scene.affine[4, 0], INTRINSICS))[:3]
    stray = [rm.points_header(5, 30, 1), rm.point_record(1, 1 << 2, 300, 200, 1000, [64] * 8)]
    long = rm.pair_packet(5, 2, scene.entries(5, 2)) + stray
    own = rm.pair_packet(1, 1, scene.entries(1, 1))
    corners = [short, long, own]
    maker.model.load(as_stream(corners))

    # host 0 and 1: one to seven targets
    order = [int(t) for t in rng.permutation(range(1, 8))]
    host0 = [maker.make(0, n, 0, mask_of(order[:n + 1]), sorted(order[:n + 1])) for n in range(7)]
    everything = [t for t in range(8) if t != 1]
    host1 = [maker.make(0, 20, 1, mask_of(everything), everything),
             maker.make(0, 21, 1, mask_of(everything[1:]), everything[1:])]

    # slice 1: a packet that writes nothing, 600 records from index 200 of which the last 88
    # overwrite the first, and two points over the sideways pair (2, 3) written after them
    empty = [rm.points_header(2, 100, 0)] + [maker.make(1, 100 + n, 2, 1 << 3, [3]) for n in range(2)]
    sideways = [maker.make(1, 120 + n, 2, mask_of([0, 3]), [0, 3]) for n in range(2)]
    wrapped = [rm.point_record(1, 1 << 3, 100 + n % 400, 200, 1000, [64] * 8) for n in range(600)]
    for n in (3, 100, 532, 599):
        wrapped[n] = maker.make(1, (200 + n) % 512, 3, 1 << 5, [5])
    wrapped[515] = rm.point_record(1, 0, 300, 200, 1000, [64] * 8)
    host3 = [rm.points_header(3, 200, 600)] + wrapped

    # slice 2: the cut pair (4, 0) and the long pair (5, 2)
    host4 = [maker.make(2, n, 4, mask_of([0, 1]), [0, 1]) for n in range(2)]
    host5 = [maker.make(2, 20, 5, mask_of([2, 6]), [2, 6])]

    # slice 3: host 7 cleared by a packet with two beats too many, then loaded again
    host6 = [maker.make(3, 10, 6, mask_of([0, 3]), [0, 3])]
    host7 = [maker.make(3, n, 7, mask_of([2, 4]), [2, 4]) for n in range(3)]
    clear = [ignored_fields(rm.clear_header(7), 0, 121), JUNK, rm.points_header(7, 8, 1)]
    unknown = [[(kind << 124) | (JUNK if n % 3 else 0)] * (1 + 2 * (n % 2)) for n, kind in enumerate(UNKNOWN_TYPES)]

    script.send(pairs + corners + [
        points_packet(0, 0, host0), points_packet(1, 20, host1), empty, host3,
        [ignored_fields(rm.points_header(2, 120, 2), 118, 3)] + sideways, points_packet(4, 0, host4),
        unknown[0], unknown[1], points_packet(5, 20, host5), points_packet(6, 10, host6), unknown[2],
        points_packet(7, 0, host7), clear, points_packet(7, 5, host7[:1])] + unknown[3:])
    script.run()
    script.drain()

    # FP32 specials: an infinite or NaN prior flags every point, and a zero H_dd' above a negative
    # floor gives an infinite scale, so the flat point's Schur terms are NaN
    flat = maker.make(2, 2, 4, 1 << 1, [1], region=(FLAT_X - 60, 636, 60, 380, 2.0, 9.0), flat=True)
    few = [points_packet(0, 0, host0[1:2]), points_packet(4, 2, [flat]), points_packet(6, 10, host6)]
    script.send([[rm.clear_header(h)] for h in range(8)] + few)
    for prior in (0x7F800000, 0xFFC01234, 0xFF800000):
        script.configure(prior=prior)
        script.run()
    script.configure(prior=0, floor=f32(-1.0))
    script.run()
    script.drain()

    # 2048 skipped points, which the bench runs again until SKIPPED saturates
    script.configure(**STANDARD)
    skipped = []
    for host in range(0, 8, 2):
        records = [rm.point_record(0, (1 << host) if n % 2 else 0, 100 + n % 300, 200, 1000, [64] * 8)
                   for n in range(512)]
        skipped.append(points_packet(host, 0, records))
    script.send([[rm.clear_header(h)] for h in range(8)] + skipped)
    script.run()
    return script


RELEASE_OFFSETS = range(13)


def steady(script, packets, slice_index, index, record):
    """Whether a point's depth packet stays within the margin under the unit's rounding."""
    exact = rm.Rsu(script.scene.image)
    design = [rm.Rsu(script.scene.image, arith="design", seed=s) for s in (1, 2)]
    for model in [exact] + design:
        model.regs = dict(script.exact.regs)
        model.load(as_stream(packets))
    want = exact.evaluate(slice_index, index, record).packet
    return all(margin_ratio(want, m.evaluate(slice_index, index, record).packet) <= script.margin for m in design)


def packet_edges(scene, seed, margin):
    script = Script("packet_edges", scene, margin)
    rng = np.random.default_rng(seed)
    maker = PointMaker(script, rng)
    allowed = two_target_pairs()
    pairs = pair_packets(scene, [(h, t) for h in range(8) for t in allowed[h]])

    # status_held_drain: a drain written while a point packet waits after its first record
    script.begin_case()
    script.configure(**STANDARD)
    window = []
    for host in (0, 3, 4, 7):
        records = [maker.make(host // 2, n, host, mask_of(allowed[host]), allowed[host]) for n in range(2)]
        window.append(points_packet(host, 0, records))
    script.send(pairs + window)
    script.run()
    held = points_packet(2, 10, [maker.make(1, 10 + n, 2, mask_of(allowed[2]), allowed[2]) for n in range(5)])
    script.send([], tail=held[:2])
    script.send([held[2:]])
    script.drain()
    script.run()

    # status_held_start: the held packet's last beat comes at each offset after a STATUS read begins
    script.begin_case()
    script.configure(**STANDARD)
    held = points_packet(5, 20, [maker.make(2, 20, 5, mask_of(allowed[5]), allowed[5])])
    prefix = pairs
    for _ in RELEASE_OFFSETS:
        script.send(prefix, tail=held[:1])
        script.send([held[1:]])
        script.run()
        prefix = []

    # pair_low_half: a pair packet of (1, 4) that ends after the low half of entry 2, whose doubled fx and
    # fy and moved cx and cy meet the old 1/fx, 1/fy, kx and ky of the first packet. The new principal
    # point is the point's own centre, so un and vn are zero whichever way 1/fx and 1/fy enter the
    # Jacobian. The floor keeps the Schur update, which nearly cancels the lone target's block, out of
    # the drain.
    script.begin_case()
    script.configure(huber=STANDARD["huber"], prior=STANDARD["prior"], floor=f32(2.0 ** 40))
    whole = rm.pair_packet(1, 4, scene.entries(1, 4))
    for _ in range(50):
        point = maker.make(0, 30, 1, 1 << 4, [4], region=(405, 430, 290, 310, 3.0, 9.0))
        centre_x, centre_y = maker.model.evaluate(0, 30, point).positions[4][rm.CENTRE]
        moved = (f32(2 * FX), f32(2 * FY), f32(centre_x), f32(centre_y))
        cut = whole[:5] + [sum(w << (32 * n) for n, w in enumerate(moved))]
        if steady(script, pairs + [whole, cut], 0, 30, point):
            break
    else:
        raise SystemExit("packet_edges: no steady point for the cut pair")
    script.send([whole, cut, points_packet(1, 30, [point])])
    script.run()
    script.drain()
    return script


class TiledImage(rm.SyntheticImage):
    """Synthetic image with tiles of 8 x 8 given pixels laid over it."""

    def __init__(self, coeffs, flat_x):
        super().__init__(coeffs, flat_x)
        self.tiles = []
        self.lookup = {}

    def add_tile(self, slot, x0, y0, pixels):
        self.tiles.append((slot, x0, y0, pixels))
        for dy in range(TILE):
            for dx in range(TILE):
                self.lookup[slot, x0 + dx, y0 + dy] = pixels[dy][dx]

    def pixel(self, slot, x, y):
        if (slot, x, y) in self.lookup:
            return self.lookup[slot, x, y]
        return super().pixel(slot, x, y)

    def tile_words(self):
        words = []
        for slot, x0, y0, pixels in self.tiles:
            words.append((slot << 24) | (y0 << 12) | x0)
            for row in pixels:
                words += [((gy & 0xFFF) << 24) | ((gx & 0xFFF) << 12) | intensity for intensity, gx, gy in row]
        return words


TILE = 8
PROBE_ROWS = (416, 438, 460)
PROBE_COLUMNS = tuple(range(30, 591, 40))
PROBE_FLOOR = 0x7F800000
SUM_STEP = Fraction(1, 256)
WEIGHT_STEP = Fraction(1, 1 << 14)
SUM_NAMES = ("xx", "xy", "yy", "xa", "xb", "ya", "yb", "aa", "ab", "bb", "rx", "ry", "ra", "rb", "rr")


def fp32_nearest(value):
    """FP32 bits of an exact rational, rounded to nearest even."""
    if value == 0:
        return 0
    sign = 1 if value < 0 else 0
    size = abs(Fraction(value))
    exponent = size.numerator.bit_length() - size.denominator.bit_length()
    if Fraction(2) ** exponent > size:
        exponent -= 1
    if Fraction(2) ** (exponent + 1) <= size:
        exponent += 1
    scaled = size / Fraction(2) ** (exponent - 23)
    whole, rest = divmod(scaled.numerator, scaled.denominator)
    if 2 * rest > scaled.denominator or (2 * rest == scaled.denominator and whole & 1):
        whole += 1
    if whole == 1 << 24:
        whole >>= 1
        exponent += 1
    if not -126 <= exponent <= 127:
        raise SystemExit(f"{float(value)} is outside the normal FP32 range")
    return (sign << 31) | ((exponent + 127) << 23) | (whole - (1 << 23))


def probe_terms(sums):
    """Diagonal block and gradient of a probe, with Jx = [1,0,0,0,1,0] and Jy = [0,1,0,-1,0,0]."""
    jac = [[1, 0, 0, 0, 1, 0], [0, 1, 0, -1, 0, 0]]
    g = [[sums["xx"], sums["xy"]], [sums["xy"], sums["yy"]]]
    pose_ab = [[sums["xa"], sums["xb"]], [sums["ya"], sums["yb"]]]
    hess = [[Fraction(0)] * 8 for _ in range(8)]
    for i in range(6):
        for j in range(6):
            hess[i][j] = sum(jac[a][i] * g[a][b] * jac[b][j] for a in range(2) for b in range(2))
        for j in range(2):
            hess[i][6 + j] = sum(jac[a][i] * pose_ab[a][j] for a in range(2))
    hess[6][6], hess[6][7], hess[7][7] = sums["aa"], sums["ab"], sums["bb"]
    grad = [sum(jac[a][i] * (sums["rx"], sums["ry"])[a] for a in range(2)) for i in range(6)]
    grad += [sums["ra"], sums["rb"]]
    words = [hess[row][col] for row in range(8) for col in range(row, 8)]
    return words + grad


class Probe:
    """One point of one host seen in one target, whose drained block holds the image-space sums themselves.

    M is the identity and k a translation of tens of pixels whose fractions are odd multiples of 2^-10, so
    every warped position lies a quarter step from the nearest 1/256 and floors alike within the warp's
    error. pz is one, fx, fy, 1/fx and 1/fy are one and cx, cy sit on the centre's warped position, so
    rho' is one and un and vn are zero.
    """

    def __init__(self, image, number, host, target, rng, gradient, level, fraction=None, affine=(1.0, None),
                 residual=None):
        self.host, self.target = host, target
        centre_x, centre_y = PROBE_COLUMNS[number % len(PROBE_COLUMNS)], PROBE_ROWS[number // len(PROBE_COLUMNS)]
        if fraction is None:
            fraction = tuple(int(f) | 1 for f in rng.integers(0, 1024, size=2))
        steps = []
        for centre, size in ((centre_x, 640), (centre_y, 480)):
            step = int(rng.integers(10, 61)) * int(rng.choice((-1, 1)))
            if not 2 <= centre - step <= size - 3:
                step = -step
            steps.append(step)
        self.u, self.v = centre_x - steps[0], centre_y - steps[1]
        kvec = np.array([steps[0] + fraction[0] / 1024, steps[1] + fraction[1] / 1024, 0.0])
        self.fx, self.fy = fraction[0] // 4, fraction[1] // 4
        cx, cy = centre_x + self.fx / 256, centre_y + self.fy / 256

        pixels = [[self.draw(rng, gradient, level, residual) for _ in range(TILE)] for _ in range(TILE)]
        image.add_tile(target, centre_x - 2, centre_y - 2, pixels)
        gain, bias = affine
        if residual is not None:
            bias = level - residual["span"]
        elif bias is None:
            bias = float(rng.integers(-200, 200)) + float(rng.integers(0, 1 << 16)) / 65536
        self.a = Fraction(rm.signed(rm.to_fixed(gain, 28), 32), 1 << 28)
        self.b = Fraction(rm.signed(rm.to_fixed(bias, 16), 32), 1 << 16)
        entries = rm.pair_entries(np.eye(3), kvec, (gain, bias), (1.0, 1.0, cx, cy))
        self.pair = rm.pair_packet(host, target, entries)

        # the host intensities: near the target's for full weights, or residuals of a power of two
        self.values = []
        weights = [(256 - self.fx) * (256 - self.fy), self.fx * (256 - self.fy), (256 - self.fx) * self.fy,
                   self.fx * self.fy]
        self.samples = []
        for du, dv in rm.PATTERN:
            corners = image.neighbours(target, centre_x + du, centre_y + dv)
            sample = [Fraction(sum(wt * c[n] for wt, c in zip(weights, corners)), 65536) for n in range(3)]
            self.samples.append(sample)
            if residual is None:
                value = int(min(max(round(float((sample[0] - self.b) / self.a) / 16), 0), 255))
                value = int(min(max(value + int(rng.integers(-1, 2)), 0), 255))
            else:
                choices = [n for n in range(256) if abs(sample[0] - self.a * 16 * n - self.b) in residual["sizes"]]
                value = int(rng.choice(choices))
            self.values.append(value)
        self.record = rm.point_record(host % 2, 1 << target, self.u, self.v, 4096, self.values)

    @staticmethod
    def draw(rng, gradient, level, residual):
        def one(spec, low, high):
            if isinstance(spec, int):
                return spec
            if spec[0] == "pick":
                return int(rng.choice(spec[1]))
            return int(min(max(rng.integers(spec[0], spec[1] + 1), low), high))
        gx = one(gradient[0], -2048, 2047)
        gy = one(gradient[1], -2048, 2047)
        intensity = level if residual is not None else one(level, 0, 4095)
        return intensity, gx, gy

    def sums(self, huber):
        sums = dict.fromkeys(SUM_NAMES, Fraction(0))
        for (intensity, gx, gy), value in zip(self.samples, self.values):
            ih = 16 * value
            r = intensity - (self.a * ih + self.b)
            w = Fraction(1) if abs(r) <= huber else huber / abs(r)
            if w % WEIGHT_STEP:
                raise SystemExit(f"probe ({self.host}, {self.target}): weight {w} is not a multiple of 2^-14")
            for name, term in (("xx", gx * gx), ("xy", gx * gy), ("yy", gy * gy), ("xa", -gx * ih),
                               ("xb", -gx), ("ya", -gy * ih), ("yb", -gy), ("aa", ih * ih), ("ab", ih),
                               ("bb", 1), ("rx", r * gx), ("ry", r * gy), ("ra", -r * ih), ("rb", -r),
                               ("rr", r * r)):
                sums[name] += w * term
        return sums


def bound_probes(script, probes, huber):
    """Bounds of every word of each probe's diagonal block and gradient in the drain just expected."""
    phase = script.phase - 1
    heads = {}
    for n, (beat, _, _, beat_phase, _) in enumerate(script.sol):
        if beat_phase == phase and (n == 0 or script.sol[n - 1][1]) and rm.field(beat, 252, 4) == rm.SOL_DRAIN:
            heads[rm.field(beat, 249, 3)] = n
    for probe in probes:
        j = rm.target_number(probe.host, probe.target)
        values = probe_terms(probe.sums(huber))
        for n, value in enumerate(values):
            index = j * rm.TARGET_SUMS + n
            line = heads[probe.host] + 1 + index // 8
            word = index % 8
            if value == 0:
                low = high = 0
            else:
                low, high = fp32_nearest(value - SUM_STEP), fp32_nearest(value + SUM_STEP)
            got = rm.bits_f32(rm.field(script.sol[line][0], 32 * word, 32))
            if not rm.bits_f32(low) <= got <= rm.bits_f32(high):
                raise SystemExit(f"probe ({probe.host}, {probe.target}) word {n}: model {got} outside its bounds")
            script.bounds.append((line, word, low, high))


class QuietMaker(PointMaker):
    """Points whose residuals are a few units of either sign, with SCENE_OUTLIERS pixels beyond the threshold.

    The residuals of the other pixels are what the rounding of the host intensity leaves, so their sums
    nearly cancel, and an image-space sum that loses the residual's low bits moves the gradient by more
    than the comparison tolerance.
    """

    def intensities(self, host, targets, u, v, rho):
        huber = self.script.exact.regs[rm.REG_HUBER] / 16.0
        target = targets[0]
        a, b = self.scene.affine[host, target]
        x, y, _ = self.scene.project(host, target, u, v, rho / 4096.0)
        far = set(int(k) for k in self.rng.choice(8, size=SCENE_OUTLIERS, replace=False))
        values = []
        for k, (du, dv) in enumerate(rm.PATTERN):
            intensity = self.scene.image.pixel(target, int(min(max(x + du, 0), 639)), int(min(max(y + dv, 0), 479)))[0]
            value = (intensity - b) / a / 16.0
            if k in far:
                value += self.rng.choice((-1, 1)) * 1.5 * huber / 16.0
            values.append(int(min(max(round(value), 0), 255)))
        return values


SCENE_OUTLIERS = 1
SCENE_POINTS = 4
SCENE = dict(huber=10 * 16, prior=f32(1.0e9), floor=f32(100.0))


def strong_image(rng):
    """Bright, gently sloped intensity up to 4,000, and gradients down to -620."""
    coeffs = []
    for _ in range(8):
        coeffs.append([int(rng.integers(3300, 3500)), int(rng.integers(2, 8)), int(rng.integers(2, 8)),
                       int(rng.integers(50, 64)), int(rng.integers(10, 30)), int(rng.integers(550, 620)),
                       int(rng.integers(10, 30)), int(rng.integers(50, 64)), int(rng.integers(550, 620))])
    image = TiledImage(coeffs, 4096)
    for slot in range(8):
        for x, y in ((0, 0), (639, 0), (0, 479), (639, 479)):
            intensity, gx, gy = rm.SyntheticImage.pixel(image, slot, x, y)
            if not (0 <= intensity <= 4095 and -2048 <= min(gx, gy) and max(gx, gy) <= 2047):
                raise SystemExit(f"slot {slot} leaves the cache's ranges at ({x}, {y})")
    return image


FINE_PROBES = (
    ((-3, 3), (-3, 3), (980, 1020), (1, 1023)),
    ((-12, 12), (-12, 12), (2460, 2540), (1023, 1)),
    ((-60, 60), (-60, 60), (540, 660), (513, 511)),
    ((20, 90), (-90, -20), (2990, 3010), None),
    ((-90, -20), (20, 90), (1400, 1600), None),
    ((-300, 300), (-300, 300), (3800, 4095), None),
    ((-2048, 2047), (-2048, 2047), (0, 4095), None),
    (("pick", (-2048, 2047)), ("pick", (-2048, 2047)), ("pick", (0, 4095)), None),
    (-2048, -2048, 4095, (3, 1021)),
    (2047, 2047, 4095, (1021, 3)),
    ((-1, 1), (-1, 1), (4000, 4095), None),
    ((-6, 2), (-2, 6), (100, 140), None),
    ((-200, 200), (-200, 200), (1800, 2200), (5, 7)),
    ((-30, 30), (-2048, 2047), (3000, 3400), None),
)
RESIDUAL_SIZES = {1.0: 2048, 2.0: 4096, 0.5: 1024}
RESIDUAL_PROBES = (
    ((-8, 8), (-8, 8), 3000, 1.0),
    ((-80, 80), (-80, 80), 1200, 2.0),
    ((-2048, 2047), (-2048, 2047), 4095, 1.0),
    (("pick", (-2048, 2047)), ("pick", (-2048, 2047)), 600, 2.0),
    ((-400, 400), (-3, 3), 2000, 0.5),
    ((-2, 2), (-500, 500), 3500, 1.0),
)
PROBE_HUBER = 16 * 16


def precision(scene, seed, margin):
    rng = np.random.default_rng(seed)
    scene = copy.copy(scene)
    scene.image = strong_image(rng)
    scene.affine = {}
    for h in range(8):
        for t in range(8):
            gain = 1.0 + rng.uniform(-0.004, 0.004)
            coeffs = scene.image.coeffs
            scene.affine[h, t] = (gain, coeffs[t][0] - gain * coeffs[h][0] + rng.uniform(-2.0, 2.0))
    script = Script("precision", scene, margin)
    script.own_image = True
    maker = PointMaker(script, rng)
    number = 0

    # sum_probes: full weights, every sum drained alone
    script.begin_case()
    script.configure(huber=0xFFFF, prior=0, floor=PROBE_FLOOR)
    probes = []
    for n, (gx, gy, level, fraction) in enumerate(FINE_PROBES):
        host = n % 8
        target = (host + 1 + n // 8) % 8
        probes.append(Probe(scene.image, number, host, target, rng, (gx, gy), level, fraction))
        number += 1
    script.send([p.pair for p in probes] + [points_packet(p.host, 8 * n, [p.record]) for n, p in enumerate(probes)])
    script.run(probe=True)
    script.drain(probe=True)
    bound_probes(script, probes, Fraction(0xFFFF, 16))

    # residual_probes: residuals of powers of two far beyond a small threshold, so that w r is h exactly
    script.begin_case()
    script.configure(huber=PROBE_HUBER, prior=0, floor=PROBE_FLOOR)
    probes = []
    for n, (gx, gy, level, gain) in enumerate(RESIDUAL_PROBES):
        host = (n + 3) % 8
        target = (host + 2 + n // 8) % 8
        span = RESIDUAL_SIZES[gain]
        sizes = {Fraction(1 << k) for k in range(3, 13) if (1 << k) <= 2 * span}
        probes.append(Probe(scene.image, number, host, target, rng, (gx, gy), level, affine=(gain, None),
                            residual={"span": span, "sizes": sizes}))
        number += 1
    script.send([p.pair for p in probes] + [points_packet(p.host, 8 * n, [p.record]) for n, p in enumerate(probes)])
    script.run(probe=True)
    script.drain(probe=True)
    bound_probes(script, probes, Fraction(PROBE_HUBER, 16))

    # scene: points with strong gradients and bright pixels, held to the accuracy rule
    script.begin_case()
    script.configure(**SCENE)
    allowed = two_target_pairs()
    pairs = pair_packets(scene, [(h, t) for h in range(8) for t in allowed[h]])
    maker = QuietMaker(script, rng)
    maker.model.load(as_stream(pairs))
    window = []
    for host in range(8):
        records = [maker.make(host // 2, 4 * (host % 2) + n, host, mask_of(allowed[host]), allowed[host],
                              region=(24, 540, 24, 360, 3.0, 9.0)) for n in range(SCENE_POINTS)]
        window.append(points_packet(host, 4 * (host % 2), records))
    script.send(pairs + window)
    results = script.run()
    for result in results:
        if any((target, x + dx, y + dy) in scene.image.lookup for target, y, x in result["requests"]
               for dx in (0, 1) for dy in (0, 1)):
            raise SystemExit("precision: a scene point reads a probe tile")
    script.drain()
    return script


TESTS = [workload, backpressure, loads, apb, core_reset, apb_reset, reject, window_pending, drain_backpressure,
         limits, packet_edges, precision]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "vectors"))
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--margin", type=float, default=0.5,
                        help="largest error under unit rounding, as a share of the tolerance")
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    scene = Scene(args.seed)
    with open(os.path.join(args.out, "image.hex"), "w") as out:
        out.write(f"// generated by tb/gen_vectors.py (seed {args.seed}); do not edit\n")
        out.write(" ".join(f"{w:08x}" for w in scene.image.words()) + "\n")
    for number, test in enumerate(TESTS):
        if args.only and test.__name__ not in args.only:
            continue
        script = test(scene, args.seed * 100 + number, args.margin)
        script.write(args.out, args.seed)
        print(f"{script.name}: {len(script.win)} window beats, {len(script.sol)} solver beats, "
              f"{len(script.records)} runs, worst {script.worst:.3f} of tolerance")


if __name__ == "__main__":
    main()
