#!/usr/bin/env python3
"""Stimulus and expected packets for the back-end testbench.

Records of the front-to-back stream are drawn at random, the expected depth
packets and drained blocks are computed in double precision with numpy, and
both are written as text into the build folder. The exact test uses fixed
points instead and is compared bit for bit:

    python3 tests/backend/gen_vectors.py --test basic --out build/backend
"""

import argparse
import os
import struct

import numpy as np

FIELDS = ["rho", "xc", "yc", "zinv", "fx", "fy", "cx", "cy", "fx_inv",
          "fy_inv", "kx", "ky", "kz", "sxx", "sxy", "syy", "sxa", "sxb",
          "sya", "syb", "saa", "sab", "sbb", "srx", "sry", "sra", "srb"]

SLICE_INDEX = 1
PRIOR = 1.0
FLOOR = 2.0
TOLERANCE = 2.0 ** -10
HOST_SUMS = 1652


def f32(x):
    return float(np.float32(x))


def bits(x):
    return struct.unpack("<I", struct.pack("<f", x))[0]


def random_record(rng, flat=False):
    rec = {}
    rec["rho"] = rng.uniform(0.1, 2.0)
    rec["zinv"] = rng.uniform(0.3, 1.5)
    rec["fx"] = rng.uniform(300, 600)
    rec["fy"] = rng.uniform(300, 600)
    rec["cx"] = rng.uniform(300, 340)
    rec["cy"] = rng.uniform(220, 260)
    rec["xc"] = rng.uniform(10, 630)
    rec["yc"] = rng.uniform(10, 470)
    for k in ("kx", "ky", "kz"):
        rec[k] = 0.0 if flat else rng.uniform(-50, 50)
    for k in FIELDS[13:]:
        rec[k] = rng.uniform(-1000, 1000)
    rec["sxx"] = rng.uniform(100, 5000)
    rec["syy"] = rng.uniform(100, 5000)
    rec["sbb"] = rng.uniform(1, 8)
    rec = {k: f32(v) for k, v in rec.items()}
    rec["fx_inv"] = f32(1.0 / rec["fx"])
    rec["fy_inv"] = f32(1.0 / rec["fy"])
    return rec


def target_terms(r):
    rp = r["rho"] * r["zinv"]
    un = (r["xc"] - r["cx"]) * r["fx_inv"]
    vn = (r["yc"] - r["cy"]) * r["fy_inv"]
    jx = r["fx"] * np.array([rp, 0, -rp * un, -un * vn, 1 + un * un, -vn])
    jy = r["fy"] * np.array([0, rp, -rp * vn, -(1 + vn * vn), un * vn, un])
    jd = r["zinv"] * np.array([r["kx"] - r["xc"] * r["kz"],
                               r["ky"] - r["yc"] * r["kz"]])
    g = np.array([[r["sxx"], r["sxy"]], [r["sxy"], r["syy"]]])
    j = np.vstack([jx, jy])
    h = np.zeros((8, 8))
    h[:6, :6] = j.T @ g @ j
    hab = j.T @ np.array([[r["sxa"], r["sxb"]], [r["sya"], r["syb"]]])
    h[:6, 6:] = hab
    h[6:, :6] = hab.T
    h[6:, 6:] = [[r["saa"], r["sab"]], [r["sab"], r["sbb"]]]
    b = np.zeros(8)
    b[:6] = j.T @ np.array([r["srx"], r["sry"]])
    b[6:] = [r["sra"], r["srb"]]
    hpd = np.zeros(8)
    hpd[:6] = j.T @ g @ jd
    hpd[6] = r["sxa"] * jd[0] + r["sya"] * jd[1]
    hpd[7] = r["sxb"] * jd[0] + r["syb"] * jd[1]
    return h, b, hpd, jd @ g @ jd, jd @ np.array([r["srx"], r["sry"]])


def target_index(slot, host):
    host_slot = 2 * SLICE_INDEX + host
    return slot - 1 if slot > host_slot else slot


def pair_number(j1, j2):
    return sum(6 - a for a in range(j1)) + j2 - j1 - 1


class Model:
    def __init__(self):
        self.diag = np.zeros((2, 7, 8, 8))
        self.grad = np.zeros((2, 7, 8))
        self.off = np.zeros((2, 21, 8, 8))

    def point(self, host, records):
        hdd = PRIOR
        bd = 0.0
        terms = []
        for slot, rec in records:
            h, b, hpd, hdd_t, bd_t = target_terms(rec)
            j = target_index(slot, host)
            self.diag[host, j] += np.triu(h)
            self.grad[host, j] += b
            hdd += hdd_t
            bd += bd_t
            terms.append((j, hpd))
        flagged = not np.isfinite(hdd) or hdd < FLOOR
        if not flagged:
            s = 1.0 / hdd
            for a, (j1, v1) in enumerate(terms):
                for j2, v2 in terms[a:]:
                    update = np.outer(v1, s * v2)
                    if j1 == j2:
                        self.diag[host, j1] -= np.triu(update)
                    else:
                        self.off[host, pair_number(j1, j2)] -= update
                self.grad[host, j1] -= v1 * (s * bd)
        return hdd, bd, [hpd for _, hpd in terms], flagged

    def drain(self, host):
        sums = []
        tols = []
        for j in range(7):
            block = [self.diag[host, j, r, c] for r in range(8) for c in range(r, 8)]
            sums += block
            tols += [TOLERANCE * max(abs(x) for x in block)] * 36
            grad = list(self.grad[host, j])
            sums += grad
            tols += [TOLERANCE * max(abs(x) for x in grad)] * 8
        for p in range(21):
            block = list(self.off[host, p].reshape(-1))
            sums += block
            tols += [TOLERANCE * max(abs(x) for x in block)] * 64
        self.diag[host] = 0
        self.grad[host] = 0
        self.off[host] = 0
        assert len(sums) == HOST_SUMS
        return sums, tols


def exact_record(sxx, sxy, ky=0.0):
    rec = dict.fromkeys(FIELDS, 0.0)
    rec.update(rho=1.0, zinv=1.0, fx=1.0, fy=1.0, fx_inv=1.0, fy_inv=1.0,
               cx=320.0, cy=240.0, xc=321.0, yc=240.0, kx=0.0 if ky else 1.0,
               ky=ky, sxx=sxx, sxy=sxy, syy=2.0, sxa=2.0, sxb=-1.0, sya=1.0,
               syb=3.0, saa=5.0, sab=-2.0, sbb=4.0, srx=3.0, sry=-2.0,
               sra=1.0, srb=-1.0)
    return rec


def exact_points():
    """Points whose every FP32 operation is exact, for a bit-for-bit compare.

    Integer Jacobians and a depth Hessian that is a power of two give an
    exact Schur scale, and successive points fill both point slots. The
    flagged points carry Jd_y = (1 + 2^-9) / 4, whose mantissa has bit 14 set.
    """
    schur = [(1, [(0, exact_record(3.0, 1.0))]),
             (0, [(1, exact_record(7.0, -1.0))]),
             (1, [(4, exact_record(3.0, 2.0)), (6, exact_record(4.0, 1.0))]),
             (0, [(0, exact_record(1.0, 1.0)), (5, exact_record(2.0, -1.0))]),
             (0, [(7, exact_record(15.0, 1.0))]),
             (1, [(1, exact_record(7.0, 2.0)), (2, exact_record(8.0, 1.0))])]
    fine = f32(0.25 + 2.0 ** -11)
    flagged = [(0, [(5, exact_record(0.0, 0.0, ky=fine))]),
               (1, [(0, exact_record(0.0, 1.0, ky=fine)),
                    (7, exact_record(0.0, 0.0, ky=-fine))])]
    points = []
    for n, (host, records) in enumerate(schur + flagged):
        points.append((3 * n + 1, host, records))
    return points


def make_points(rng, count, targets, flat_every=0, vary=False):
    points = []
    next_index = 0
    for n in range(count):
        host = int(rng.integers(0, 2))
        host_slot = 2 * SLICE_INDEX + host
        others = [t for t in range(8) if t != host_slot]
        if vary:
            used = int(rng.integers(1, 8))
        else:
            used = targets
        slots = sorted(rng.choice(others, size=used, replace=False).tolist())
        flat = flat_every and n % flat_every == flat_every - 1
        records = [(slot, random_record(rng, flat=flat)) for slot in slots]
        points.append((next_index, host, records))
        next_index = (next_index + int(rng.integers(1, 5))) % 512
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--test", default="basic",
                        choices=["basic", "throughput", "exact"])
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--out", default="build/backend")
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)
    model = Model()
    stim = []
    expect = []

    exact = args.test == "exact"

    def drain():
        stim.append("D")
        for host in range(2):
            sums, tols = model.drain(host)
            expect.append("B %d" % host)
            for value, tol in zip(sums, tols):
                if exact:
                    assert f32(value) == value, "inexact sum %r" % value
                    tol = 0.0
                expect.append("%.17g %.17g" % (value, tol))

    def run(points):
        for index, host, records in points:
            for slot, rec in records:
                stim.append("T %d %d %d " % (index, host, slot) +
                            " ".join("%08x" % bits(rec[k]) for k in FIELDS))
            stim.append("E %d %d" % (index, host))
            hdd, bd, hpds, flagged = model.point(host, records)
            mask = sum(1 << slot for slot, _ in records)
            expect.append("P %d %d %d %d %d" % (index, host, mask,
                                                int(flagged), len(records)))
            values = [hdd, bd] + [x for hpd in hpds for x in hpd]
            tol = TOLERANCE * max(abs(x) for x in values)
            if exact:
                assert all(f32(x) == x for x in values), "inexact point %d" % index
                tol = 0.0
            expect.append(" ".join("%.17g" % x for x in values) +
                          " %.17g" % tol)

    if args.test == "basic":
        drain()
        run(make_points(rng, 14, 4, flat_every=5, vary=True))
        drain()
        run(make_points(rng, 6, 4))
        drain()
    elif exact:
        drain()
        run(exact_points())
        drain()
    else:
        run(make_points(rng, 40, 4))
        drain()

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "stim_%s.txt" % args.test), "w") as f:
        f.write("\n".join(stim) + "\nQ\n")
    with open(os.path.join(args.out, "expect_%s.txt" % args.test), "w") as f:
        f.write("\n".join(expect) + "\nQ\n")


if __name__ == "__main__":
    main()
