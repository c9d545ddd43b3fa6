"""Reference model of the RSU, from its specification."""

import math

import numpy as np

PATTERN = [(0, -2), (-1, -1), (1, -1), (-2, 0), (0, 0), (2, 0), (-1, 1), (0, 2)]
CENTRE = 4

SUMS_PER_HOST = 1652
DRAIN_BEATS = 207
DIAG_SUMS = 36
TARGET_SUMS = 44
OFFDIAG_BASE = 7 * TARGET_SUMS

WIN_PAIR = 1
WIN_POINTS = 2
WIN_CLEAR = 3
SOL_DEPTH = 1
SOL_DRAIN = 2

REG_ID = 0x000
REG_CTRL = 0x004
REG_STATUS = 0x008
REG_HUBER = 0x00C
REG_PRIOR = 0x010
REG_FLOOR = 0x014
REG_IMAGE = 0x018
REG_SKIPPED = 0x01C
REG_FLAGGED = 0x020
REG_REJECTED = 0x024
REG_ERRORS = 0x028
REG_CONFIG = 0x02C
ID_VALUE = 0x52535501
IMAGE_RESET = (480 << 16) | 640

# margins for points that the vector generator must avoid
MARGIN_EDGE_PX = 1.0 / 16
MARGIN_DEPTH = 2.0 ** -9
MARGIN_HUBER = 0.1
MIN_WEIGHT = 0.5
MARGIN_FLOOR = 1.0 / 16
MARGIN_FLAT_PX = 3

# ways in which the unit may round differently from the exact model
DESIGN_EFFECTS = ("position", "weight", "sums", "fp32", "reciprocal")


def f32_bits(value):
    if math.isnan(value):
        return 0x7FC00000
    with np.errstate(over="ignore", invalid="ignore"):
        return int(np.array([value], dtype=np.float32).view(np.uint32)[0])


def bits_f32(bits):
    return float(np.array([bits & 0xFFFFFFFF], dtype=np.uint32).view(np.float32)[0])


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def to_fixed(value, frac_bits, width=32):
    raw = int(round(value * (1 << frac_bits)))
    low, high = -(1 << (width - 1)), (1 << (width - 1)) - 1
    if not low <= raw <= high:
        raise ValueError(f"{value} does not fit Q{width - frac_bits}.{frac_bits}")
    return raw & ((1 << width) - 1)


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def diag_index(j, row, col):
    return j * TARGET_SUMS + row * 8 - row * (row - 1) // 2 + (col - row)


def grad_index(j, row):
    return j * TARGET_SUMS + DIAG_SUMS + row


def offdiag_index(j1, j2, row, col):
    rank = sum(6 - i for i in range(j1)) + (j2 - j1 - 1)
    return OFFDIAG_BASE + rank * 64 + row * 8 + col


def target_number(host, target):
    return target if target < host else target - 1


def drain_blocks():
    """Index ranges of the blocks whose largest magnitude sets the tolerance."""
    blocks = []
    for j in range(7):
        blocks.append((j * TARGET_SUMS, j * TARGET_SUMS + DIAG_SUMS))
        blocks.append((j * TARGET_SUMS + DIAG_SUMS, (j + 1) * TARGET_SUMS))
    for rank in range(21):
        blocks.append((OFFDIAG_BASE + rank * 64, OFFDIAG_BASE + (rank + 1) * 64))
    return blocks


class SyntheticImage:
    """Image of every slot as the pyramid cache answers it.

    Intensity and gradients are separate planes so that intensity can be almost
    flat while the gradients are large: a position error of one step then moves
    every interpolated value by far less than the comparison tolerance. Columns
    from flat_x on have zero gradient. Every product is non-negative before the
    shift, so the bench computes the same values with plain integer shifts.
    """

    def __init__(self, coeffs, flat_x):
        self.coeffs = [list(c) for c in coeffs]
        self.flat_x = flat_x

    def pixel(self, slot, x, y):
        c = self.coeffs[slot]
        intensity = c[0] + ((x * c[1] + y * c[2]) >> 6)
        if x >= self.flat_x:
            return intensity, 0, 0
        gx = ((x * c[3] + y * c[4]) >> 6) - c[5]
        gy = ((x * c[6] + y * c[7]) >> 6) - c[8]
        return intensity, gx, gy

    def neighbours(self, slot, x, y):
        return [self.pixel(slot, x + dx, y + dy) for dx, dy in ((0, 0), (1, 0), (0, 1), (1, 1))]

    def words(self):
        return [self.flat_x] + [v for c in self.coeffs for v in c]


def pair_header(host, target):
    return (WIN_PAIR << 124) | (host << 121) | (target << 118)


def points_header(host, first, count):
    return (WIN_POINTS << 124) | (host << 121) | (first << 109) | (count << 99)


def clear_header(host):
    return (WIN_CLEAR << 124) | (host << 121)


def point_record(host_bit, mask, u, v, rho, intensities):
    word = (host_bit << 112) | (mask << 104) | (u << 92) | (v << 80) | (rho << 64)
    for k, value in enumerate(intensities):
        word |= (value & 0xFF) << (8 * k)
    return word


def pair_entries(matrix, kvec, affine, intrinsics):
    """Four 256-bit table entries from M = K_t R K_h^-1, k = K_t t, (a, b) and (fx, fy, cx, cy)."""
    m = matrix
    fx, fy, cx, cy = intrinsics
    words = [
        [to_fixed(m[0][0], 28), to_fixed(m[0][1], 28), to_fixed(m[1][0], 28), to_fixed(m[1][1], 28),
         to_fixed(m[2][0], 28), to_fixed(m[2][1], 28), to_fixed(m[0][2], 16), to_fixed(m[1][2], 16)],
        [to_fixed(m[2][2], 16), to_fixed(kvec[0], 16), to_fixed(kvec[1], 16), to_fixed(kvec[2], 16),
         to_fixed(affine[0], 28), to_fixed(affine[1], 16), 0, 0],
        [f32_bits(fx), f32_bits(fy), f32_bits(cx), f32_bits(cy), f32_bits(1.0 / fx), f32_bits(1.0 / fy),
         f32_bits(kvec[0]), f32_bits(kvec[1])],
        [f32_bits(kvec[2]), 0, 0, 0, 0, 0, 0, 0],
    ]
    return [sum(w << (32 * n) for n, w in enumerate(entry)) for entry in words]


def pair_packet(host, target, entries):
    beats = [pair_header(host, target)]
    for entry in entries:
        beats.append(entry & ((1 << 128) - 1))
        beats.append(entry >> 128)
    return beats


class Pair:
    def __init__(self, entries):
        words = [[field(e, 32 * n, 32) for n in range(8)] for e in entries]
        q28 = [signed(words[0][n], 32) for n in range(6)]
        self.m_int = [[q28[0], q28[1], signed(words[0][6], 32) << 12],
                      [q28[2], q28[3], signed(words[0][7], 32) << 12],
                      [q28[4], q28[5], signed(words[1][0], 32) << 12]]
        self.k_int = [signed(words[1][n], 32) for n in (1, 2, 3)]
        self.a = signed(words[1][4], 32) / 2.0 ** 28
        self.b = signed(words[1][5], 32) / 2.0 ** 16
        fp = [bits_f32(words[2][n]) for n in range(8)]
        self.fx, self.fy, self.cx, self.cy, self.fx_inv, self.fy_inv, self.kx, self.ky = fp
        self.kz = bits_f32(words[3][0])


class PointResult:
    def __init__(self):
        self.used = []
        self.rejected = []
        self.requests = []
        self.positions = {}
        self.flags = []
        self.terms = {}
        self.h_dd = 0.0
        self.b_d = 0.0
        self.h_dd_prime = 0.0
        self.below_floor = False
        self.packet = None


class Slice:
    def __init__(self):
        self.valid = [False] * 512
        self.records = [None] * 512
        self.table = [None] * 64


class Rsu:
    def __init__(self, image, lanes=4, arith="exact", seed=0):
        self.image = image
        self.lanes = lanes
        if arith == "design":
            arith = DESIGN_EFFECTS
        self.effects = set() if arith == "exact" else set(arith)
        self.rng = np.random.default_rng(seed)
        self.slices = [Slice() for _ in range(4)]
        self.sums = [np.zeros(SUMS_PER_HOST) for _ in range(8)]
        self.reset()

    # resets and registers

    def reset(self):
        for s in self.slices:
            s.valid = [False] * 512
        for host in range(8):
            self.sums[host][:] = 0.0
        self.regs = {REG_HUBER: 0, REG_PRIOR: 0, REG_FLOOR: 0, REG_IMAGE: IMAGE_RESET}
        self.skipped = 0
        self.flagged = 0
        self.rejected = 0
        self.errors = 0
        self.packet = None

    def write_reg(self, addr, value):
        if addr == REG_HUBER:
            self.regs[addr] = value & 0xFFFF
        elif addr == REG_IMAGE:
            self.regs[addr] = value & 0x0FFF0FFF
        elif addr in (REG_PRIOR, REG_FLOOR):
            self.regs[addr] = value & 0xFFFFFFFF
        else:
            raise ValueError(f"no writable register at {addr:#x}")

    def read_reg(self, addr):
        counters = {REG_SKIPPED: self.skipped, REG_FLAGGED: self.flagged,
                    REG_REJECTED: self.rejected, REG_ERRORS: self.errors}
        if addr in counters:
            return counters[addr]
        if addr == REG_ID:
            return ID_VALUE
        if addr == REG_CONFIG:
            return (3 << 4) | self.lanes
        return self.regs[addr]

    @property
    def width(self):
        return self.regs[REG_IMAGE] & 0xFFF

    @property
    def height(self):
        return (self.regs[REG_IMAGE] >> 16) & 0xFFF

    # window stream

    def load(self, beats):
        """Take (data, last) beats of the window stream, in order."""
        for data, last in beats:
            self.load_beat(data, last)

    def load_beat(self, data, last):
        if self.packet is None:
            kind = field(data, 124, 4)
            host = field(data, 121, 3)
            self.packet = {"kind": kind, "host": host, "target": field(data, 118, 3),
                           "index": field(data, 109, 9), "count": field(data, 99, 10), "taken": 0}
            if kind == WIN_CLEAR:
                s = self.slices[host // 2]
                for i in range(512):
                    if s.valid[i] and field(s.records[i], 112, 1) == host % 2:
                        s.valid[i] = False
            elif kind not in (WIN_PAIR, WIN_POINTS):
                self.errors = min(self.errors + 1, 0xFFFF)
        else:
            p = self.packet
            s = self.slices[p["host"] // 2]
            if p["kind"] == WIN_PAIR and p["taken"] < 8:
                address = 32 * (p["host"] % 2) + 4 * p["target"] + p["taken"] // 2
                old = s.table[address] if s.table[address] is not None else 0
                if p["taken"] % 2 == 0:
                    s.table[address] = (old & ~((1 << 128) - 1)) | data
                else:
                    s.table[address] = (old & ((1 << 128) - 1)) | (data << 128)
            elif p["kind"] == WIN_POINTS and p["taken"] < p["count"]:
                index = (p["index"] + p["taken"]) % 512
                record = (data & ~(1 << 112)) | ((p["host"] % 2) << 112)
                s.records[index] = record
                s.valid[index] = True
            p["taken"] += 1
        if last:
            self.packet = None

    # run

    def pair(self, slice_index, host_bit, target):
        base = 32 * host_bit + 4 * target
        entries = self.slices[slice_index].table[base:base + 4]
        if any(e is None for e in entries):
            raise ValueError(f"slice {slice_index} reads pair ({host_bit}, {target}) before it was loaded")
        return Pair(entries)

    def flt(self, value):
        if "fp32" in self.effects:
            return np.float32(value)
        return float(value)

    def evaluate(self, slice_index, index, record):
        """Everything that one point produces, without touching the accumulators."""
        result = PointResult()
        host_bit = field(record, 112, 1)
        host = 2 * slice_index + host_bit
        mask = field(record, 104, 8)
        u = field(record, 92, 12)
        v = field(record, 80, 12)
        rho = field(record, 64, 16)
        host_intensity = [16 * field(record, 8 * k, 8) for k in range(8)]
        huber = self.regs[REG_HUBER] / 16.0
        width, height = self.width, self.height

        for target in range(8):
            if not (mask >> target) & 1 or target == host:
                continue
            pair = self.pair(slice_index, host_bit, target)
            warped = []
            reject = False
            for du, dv in PATTERN:
                uk, vk = u + du, v + dv
                p = [pair.m_int[r][0] * uk + pair.m_int[r][1] * vk + pair.m_int[r][2] + pair.k_int[r] * rho
                     for r in range(3)]
                if abs(p[2] - (1 << 20)) < MARGIN_DEPTH * 2 ** 28:
                    result.flags.append(f"target {target}: depth near the limit")
                if p[2] < (1 << 20):
                    reject = True
                    warped.append(None)
                    continue
                x_exact, y_exact = p[0] / p[2], p[1] / p[2]
                for value, size in ((x_exact, width), (y_exact, height)):
                    if min(abs(value), abs(value - (size - 1))) < MARGIN_EDGE_PX:
                        result.flags.append(f"target {target}: position near the image edge")
                xq, yq = (256 * p[0]) // p[2], (256 * p[1]) // p[2]
                if "position" in self.effects:
                    xq += int(self.rng.integers(-1, 2))
                    yq += int(self.rng.integers(-1, 2))
                ix, iy = xq >> 8, yq >> 8
                if not (0 <= ix <= width - 2 and 0 <= iy <= height - 2):
                    reject = True
                if self.image.flat_x - MARGIN_FLAT_PX <= ix + 1 < self.image.flat_x + MARGIN_FLAT_PX:
                    result.flags.append(f"target {target}: next to the flat band")
                warped.append((xq, yq, p[2]))
            if reject:
                result.rejected.append(target)
                continue
            result.used.append(target)
            result.positions[target] = [(xq / 256.0, yq / 256.0) for xq, yq, _ in warped]
            for xq, yq, _ in warped:
                result.requests.append((target, yq >> 8, xq >> 8))
            result.terms[target] = self.target_terms(pair, target, warped, host_intensity, huber, rho, result)

        if not result.used:
            return result

        h_dd = self.flt(0.0)
        b_d = self.flt(0.0)
        for target in result.used:
            h_dd = self.flt(h_dd + result.terms[target]["h_dd"])
            b_d = self.flt(b_d + result.terms[target]["b_d"])
        prior = bits_f32(self.regs[REG_PRIOR])
        floor = bits_f32(self.regs[REG_FLOOR])
        h_dd_prime = self.flt(h_dd + self.flt(prior))
        result.h_dd, result.b_d, result.h_dd_prime = h_dd, b_d, h_dd_prime
        result.below_floor = not math.isfinite(h_dd_prime) or h_dd_prime < floor
        if abs(h_dd_prime - floor) <= MARGIN_FLOOR * abs(floor) + 1e-6:
            result.flags.append("depth Hessian near the floor")

        used_mask = sum(1 << t for t in result.used)
        header = ((SOL_DEPTH << 252) | (host << 249) | (index << 240) | (used_mask << 232)
                  | (int(result.below_floor) << 231))
        beats = [header, f32_bits(h_dd_prime) | (f32_bits(b_d) << 32)]
        for target in result.used:
            words = result.terms[target]["h_pd"]
            beats.append(sum(f32_bits(w) << (32 * n) for n, w in enumerate(words)))
        result.packet = beats
        return result

    def target_terms(self, pair, target, warped, host_intensity, huber, rho, result):
        sums = dict.fromkeys(("xx", "xy", "yy", "xa", "xb", "ya", "yb", "aa", "ab", "bb",
                              "rx", "ry", "ra", "rb", "rr"), 0.0)
        for k, (xq, yq, _) in enumerate(warped):
            fx, fy = xq & 255, yq & 255
            weights = [(256 - fx) * (256 - fy), fx * (256 - fy), (256 - fx) * fy, fx * fy]
            corners = self.image.neighbours(target, xq >> 8, yq >> 8)
            intensity, gx, gy = (sum(wt * c[n] for wt, c in zip(weights, corners)) / 65536.0 for n in range(3))
            ih = host_intensity[k]
            r = intensity - (pair.a * ih + pair.b)
            if huber > 0 and abs(abs(r) - huber) < MARGIN_HUBER * huber:
                result.flags.append(f"target {target}: residual near the Huber threshold")
            w = 1.0 if abs(r) <= huber else huber / abs(r)
            if w < MIN_WEIGHT:
                result.flags.append(f"target {target}: weight below {MIN_WEIGHT}")
            if "weight" in self.effects:
                w = math.floor(w * 2 ** 14) / 2 ** 14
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
        if "sums" in self.effects:
            sums = {key: np.float32(math.floor(val * 256) / 256) for key, val in sums.items()}

        dtype = np.float32 if "fp32" in self.effects else np.float64
        xq, yq, pz = warped[CENTRE]
        xc, yc = dtype(xq / 256.0), dtype(yq / 256.0)
        zinv = dtype(2.0 ** 28 / pz)
        fx, fy, cx, cy = dtype(pair.fx), dtype(pair.fy), dtype(pair.cx), dtype(pair.cy)
        rho_t = dtype(zinv * dtype(rho / 4096.0))
        un = dtype((xc - cx) * dtype(pair.fx_inv))
        vn = dtype((yc - cy) * dtype(pair.fy_inv))
        one = dtype(1.0)
        jx = np.array([rho_t, 0, -rho_t * un, -un * vn, one + un * un, -vn], dtype=dtype) * fx
        jy = np.array([0, rho_t, -rho_t * vn, -(one + vn * vn), un * vn, un], dtype=dtype) * fy
        jd = np.array([zinv * (dtype(pair.kx) - xc * dtype(pair.kz)),
                       zinv * (dtype(pair.ky) - yc * dtype(pair.kz))], dtype=dtype)
        s = {key: dtype(val) for key, val in sums.items()}
        jac = np.vstack([jx, jy])
        g = np.array([[s["xx"], s["xy"]], [s["xy"], s["yy"]]], dtype=dtype)
        pose_ab = np.array([[s["xa"], s["xb"]], [s["ya"], s["yb"]]], dtype=dtype)

        hess = np.zeros((8, 8), dtype=dtype)
        hess[:6, :6] = jac.T @ g @ jac
        hess[:6, 6:] = jac.T @ pose_ab
        hess[6:, :6] = hess[:6, 6:].T
        hess[6:, 6:] = np.array([[s["aa"], s["ab"]], [s["ab"], s["bb"]]], dtype=dtype)
        grad = np.zeros(8, dtype=dtype)
        grad[:6] = jac.T @ np.array([s["rx"], s["ry"]], dtype=dtype)
        grad[6:] = [s["ra"], s["rb"]]
        h_pd = np.zeros(8, dtype=dtype)
        h_pd[:6] = jac.T @ (g @ jd)
        h_pd[6] = s["xa"] * jd[0] + s["ya"] * jd[1]
        h_pd[7] = s["xb"] * jd[0] + s["yb"] * jd[1]
        h_dd = jd @ g @ jd
        b_d = jd @ np.array([s["rx"], s["ry"]], dtype=dtype)
        return {"hess": hess, "grad": grad, "h_pd": h_pd, "h_dd": h_dd, "b_d": b_d}

    def apply(self, host, result):
        sums = self.sums[host]
        dtype = np.float32 if "fp32" in self.effects else np.float64
        for target in result.used:
            j = target_number(host, target)
            terms = result.terms[target]
            for row in range(8):
                for col in range(row, 8):
                    sums[diag_index(j, row, col)] = dtype(sums[diag_index(j, row, col)] + terms["hess"][row, col])
                sums[grad_index(j, row)] = dtype(sums[grad_index(j, row)] + terms["grad"][row])
        if result.below_floor:
            return
        with np.errstate(divide="ignore", invalid="ignore"):
            self.schur(host, result, dtype)

    def schur(self, host, result, dtype):
        sums = self.sums[host]
        scale = dtype(1.0) / dtype(result.h_dd_prime)
        if "reciprocal" in self.effects:
            scale = dtype(scale * (1 + 2.0 ** -20))
        for n1, t1 in enumerate(result.used):
            j1 = target_number(host, t1)
            h1 = result.terms[t1]["h_pd"]
            for row in range(8):
                sums[grad_index(j1, row)] = dtype(sums[grad_index(j1, row)] - h1[row] * (scale * result.b_d))
            for t2 in result.used[n1:]:
                j2 = target_number(host, t2)
                h2 = result.terms[t2]["h_pd"]
                for row in range(8):
                    for col in range(8):
                        if t1 == t2 and col < row:
                            continue
                        index = diag_index(j1, row, col) if t1 == t2 else offdiag_index(j1, j2, row, col)
                        sums[index] = dtype(sums[index] - h1[row] * (scale * h2[col]))

    def start(self):
        """One run of every slice. Returns the packets, requests and flags of each slice."""
        out = []
        for slice_index, s in enumerate(self.slices):
            packets, requests, flags, rejected = [], [], [], 0
            for index in range(512):
                if not s.valid[index]:
                    continue
                record = s.records[index]
                result = self.evaluate(slice_index, index, record)
                host = 2 * slice_index + field(record, 112, 1)
                rejected += len(result.rejected)
                self.rejected = min(self.rejected + len(result.rejected), 0xFFFF)
                requests += result.requests
                flags += [(index, f) for f in result.flags]
                if not result.used:
                    self.skipped = min(self.skipped + 1, 0xFFFF)
                    continue
                if result.below_floor:
                    self.flagged = min(self.flagged + 1, 0xFFFF)
                packets.append(result.packet)
                self.apply(host, result)
            out.append({"packets": packets, "requests": requests, "flags": flags, "rejected": rejected})
        return out

    def drain(self):
        out = []
        for slice_index in range(4):
            packets = []
            for host in (2 * slice_index, 2 * slice_index + 1):
                words = [f32_bits(x) for x in self.sums[host]] + [0] * (8 * DRAIN_BEATS - SUMS_PER_HOST)
                beats = [(SOL_DRAIN << 252) | (host << 249)]
                for b in range(DRAIN_BEATS):
                    beats.append(sum(words[8 * b + n] << (32 * n) for n in range(8)))
                packets.append(beats)
                self.sums[host][:] = 0.0
            out.append({"packets": packets, "requests": [], "flags": [], "rejected": 0})
        return out


