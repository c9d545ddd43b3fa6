#!/usr/bin/env python3
"""Writes the expansion programs of the slice back end.

The expansion of one (point, target) record is a fixed list of lane
operations. This script lists them, checks them in FP32 against a double
precision evaluation of the specification's formulas, schedules them on the
lanes, allocates the temporary registers and writes one SystemVerilog module per
schedule. Each table also names the cycle at which the record is copied into
the late fields, and which fields those are, so that one record entry serves
the running program while the next record arrives. Each table also lists, for every lane, the sources that its operand
ports read and the registers that it writes, so that the operand file wires a
lane only to those:

    python3 rtl/slice/gen/gen_seq_rom.py --out rtl/slice

writes rsu_seq_rom.sv with one table for each lane count from 1 to 5.
"""

import argparse
import os
import sys

import numpy as np

LATENCY = 7          # issue to the first cycle a result can be read
FIRST_ACC = 4        # no word update in the first cycles of a program
TEMPS = 28           # temporary registers in the sequencer
BANKS = 8

FIELDS = ["rho", "xc", "yc", "zinv", "fx", "fy", "cx", "cy", "fx_inv",
          "fy_inv", "kx", "ky", "kz", "sxx", "sxy", "syy", "sxa", "sxb",
          "sya", "syb", "saa", "sab", "sbb", "srx", "sry", "sra", "srb"]

SRC_ZERO = 0
SRC_ONE = 1
SRC_HDD = 2
SRC_BD = 3
SRC_FIELD = 4
SRC_TEMP = 32

DST_HPD = 32
DST_HDD = 40
DST_BD = 41

KIND_NONE = 0
KIND_RF = 1
KIND_ACC = 2


class Op:
    def __init__(self, name, a, b, c, neg, kind, dest=None, sum_index=None):
        self.name = name
        self.a = a
        self.b = b
        self.c = c
        self.neg = neg
        self.kind = kind
        self.dest = dest
        self.sum_index = sum_index
        self.time = None
        self.lane = None
        self.priority = 0


class Program:
    """Symbolic values carry a sign so that negations stay free."""

    def __init__(self):
        self.ops = []
        self.producer = {}

    def value(self, name):
        return (name, 1)

    def rf(self, name, a, b, c=None, neg=False, dest=None):
        sign = a[1] * b[1] * (-1 if neg else 1)
        addend = c
        if addend is not None and addend[1] < 0:
            # c enters unnegated, so the stored result is the negation
            sign = -sign
            store_sign = -1
        else:
            store_sign = 1
        op = Op(name, a[0], b[0], addend[0] if addend else None,
                sign < 0, KIND_RF, dest or name)
        self.ops.append(op)
        self.producer[name] = op
        return (name, store_sign)

    def acc(self, sum_index, a, b):
        sign = a[1] * b[1]
        op = Op("acc%d" % sum_index, a[0], b[0], None, sign < 0, KIND_ACC,
                sum_index=sum_index)
        self.ops.append(op)
        return op


def diag_index(i, j):
    """Drain-order index of sum (i, j), i <= j, of the 8x8 upper triangle."""
    n = 0
    for row in range(8):
        for col in range(row, 8):
            if (row, col) == (i, j):
                return n
            n += 1
    raise ValueError


def build():
    p = Program()
    f = {name: p.value(name) for name in FIELDS}
    one = ("one", 1)
    hdd_in = ("hdd_in", 1)
    bd_in = ("bd_in", 1)

    def neg(v):
        return (v[0], -v[1])

    # geometric jacobian
    dx = p.rf("dx", f["cx"], one, f["xc"], neg=True)
    dy = p.rf("dy", f["cy"], one, f["yc"], neg=True)
    rp = p.rf("rp", f["rho"], f["zinv"])
    ex = p.rf("ex", f["xc"], f["kz"], f["kx"], neg=True)
    ey = p.rf("ey", f["yc"], f["kz"], f["ky"], neg=True)
    un = p.rf("un", dx, f["fx_inv"])
    vn = p.rf("vn", dy, f["fy_inv"])
    jdx = p.rf("jdx", f["zinv"], ex)
    jdy = p.rf("jdy", f["zinv"], ey)
    jx0 = p.rf("jx0", f["fx"], rp)
    jy1 = p.rf("jy1", f["fy"], rp)
    jx2 = neg(p.rf("jx2n", rp, dx))
    jy2 = neg(p.rf("jy2n", rp, dy))
    jx3 = neg(p.rf("jx3n", dx, vn))
    jx4 = p.rf("jx4", dx, un, f["fx"])
    jx5 = neg(p.rf("jx5n", f["fx"], vn))
    jy3 = neg(p.rf("jy3n", dy, vn, f["fy"]))
    jy4 = p.rf("jy4", dy, un)
    jy5 = p.rf("jy5", f["fy"], un)
    jx = [jx0, None, jx2, jx3, jx4, jx5]
    jy = [None, jy1, jy2, jy3, jy4, jy5]

    # g times jd
    tx = p.rf("qxt", f["sxx"], jdx)
    qx = p.rf("qx", f["sxy"], jdy, tx)
    ty = p.rf("qyt", f["sxy"], jdx)
    qy = p.rf("qy", f["syy"], jdy, ty)

    # g times j
    px = [None] * 6
    py = [None] * 6
    px[0] = p.rf("px0", f["sxx"], jx0)
    px[1] = p.rf("px1", f["sxy"], jy1)
    py[1] = p.rf("py1", f["syy"], jy1)
    for i in range(2, 6):
        t = p.rf("px%dt" % i, f["sxx"], jx[i])
        px[i] = p.rf("px%d" % i, f["sxy"], jy[i], t)
        t = p.rf("py%dt" % i, f["sxy"], jx[i])
        py[i] = p.rf("py%d" % i, f["syy"], jy[i], t)

    # depth coupling
    p.rf("hpd0", jx0, qx, dest=("hpd", 0))
    p.rf("hpd1", jy1, qy, dest=("hpd", 1))
    for i in range(2, 6):
        t = p.rf("hpd%dt" % i, jx[i], qx)
        p.rf("hpd%d" % i, jy[i], qy, t, dest=("hpd", i))
    t = p.rf("hpd6t", f["sxa"], jdx)
    p.rf("hpd6", f["sya"], jdy, t, dest=("hpd", 6))
    t = p.rf("hpd7t", f["sxb"], jdx)
    p.rf("hpd7", f["syb"], jdy, t, dest=("hpd", 7))
    t = p.rf("hdd1", jdx, qx, hdd_in)
    p.rf("hdd", jdy, qy, t, dest=("hdd",))
    t = p.rf("bd1", jdx, f["srx"], bd_in)
    p.rf("bd", jdy, f["sry"], t, dest=("bd",))

    # block and gradient products
    for i in range(6):
        for j in range(i, 6):
            s = diag_index(i, j)
            if i == 0:
                p.acc(s, jx0, px[j])
            elif i == 1:
                p.acc(s, jy1, py[j])
            else:
                p.acc(s, jx[i], px[j])
                p.acc(s, jy[i], py[j])
        for col, (sx, sy) in ((6, ("sxa", "sya")), (7, ("sxb", "syb"))):
            s = diag_index(i, col)
            if jx[i] is not None:
                p.acc(s, jx[i], f[sx])
            if jy[i] is not None:
                p.acc(s, jy[i], f[sy])
        s = 36 + i
        if jx[i] is not None:
            p.acc(s, jx[i], f["srx"])
        if jy[i] is not None:
            p.acc(s, jy[i], f["sry"])
    p.acc(diag_index(6, 6), f["saa"], one)
    p.acc(diag_index(6, 7), f["sab"], one)
    p.acc(diag_index(7, 7), f["sbb"], one)
    p.acc(42, f["sra"], one)
    p.acc(43, f["srb"], one)
    return p


def f32(x):
    return np.float32(x)


def evaluate(program, record, hdd_in=0.0, bd_in=0.0):
    """Runs the program in FP32 (multiply and add each rounded)."""
    regs = {name: f32(record[name]) for name in FIELDS}
    regs["one"] = f32(1.0)
    regs["hdd_in"] = f32(hdd_in)
    regs["bd_in"] = f32(bd_in)
    sums = np.zeros(44, dtype=np.float32)
    hpd = np.zeros(8, dtype=np.float32)
    out = {}
    for op in program.ops:
        prod = f32(regs[op.a] * regs[op.b])
        if op.neg:
            prod = -prod
        if op.kind == KIND_RF:
            value = prod if op.c is None else f32(prod + regs[op.c])
            regs[op.name] = value
            if isinstance(op.dest, tuple):
                if op.dest[0] == "hpd":
                    hpd[op.dest[1]] = value
                else:
                    out[op.dest[0]] = value
        else:
            sums[op.sum_index] = f32(sums[op.sum_index] + prod)
    return sums, hpd, out


def reference(record):
    """Double precision terms of one target, from the specification."""
    r = {k: float(v) for k, v in record.items()}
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
    hdd = jd @ g @ jd
    bd = jd @ np.array([r["srx"], r["sry"]])
    sums = [h[i, k] for i in range(8) for k in range(i, 8)] + list(b)
    return np.array(sums), hpd, hdd, bd


def random_record(rng):
    rec = {}
    rec["rho"] = rng.uniform(0.1, 2.0)
    rec["zinv"] = rng.uniform(0.3, 1.5)
    rec["fx"] = rng.uniform(300, 600)
    rec["fy"] = rng.uniform(300, 600)
    rec["cx"] = rng.uniform(300, 340)
    rec["cy"] = rng.uniform(220, 260)
    rec["xc"] = rng.uniform(10, 630)
    rec["yc"] = rng.uniform(10, 470)
    rec["fx_inv"] = 1.0 / rec["fx"]
    rec["fy_inv"] = 1.0 / rec["fy"]
    for k in ("kx", "ky", "kz"):
        rec[k] = rng.uniform(-50, 50)
    for k in FIELDS[13:]:
        rec[k] = rng.uniform(-1000, 1000)
    rec["sxx"] = rng.uniform(100, 5000)
    rec["syy"] = rng.uniform(100, 5000)
    rec["sbb"] = rng.uniform(1, 8)
    return rec


def check_numerics(program, trials=200):
    rng = np.random.default_rng(1)
    worst = 0.0
    for _ in range(trials):
        rec = random_record(rng)
        sums, hpd, out = evaluate(program, rec)
        ref_sums, ref_hpd, ref_hdd, ref_bd = reference(rec)
        blocks = [(0, 36), (36, 44)]
        for lo, hi in blocks:
            scale = np.max(np.abs(ref_sums[lo:hi]))
            err = np.max(np.abs(sums[lo:hi] - ref_sums[lo:hi])) / scale
            worst = max(worst, err)
        terms = np.concatenate([[ref_hdd, ref_bd], ref_hpd])
        got = np.concatenate([[out["hdd"], out["bd"]], hpd])
        worst = max(worst, np.max(np.abs(got - terms)) / np.max(np.abs(terms)))
    if worst > 2.0 ** -14:
        sys.exit("expansion program disagrees with the reference: %g" % worst)
    return worst


def word_of(op):
    return op.sum_index // 2


def schedule(program, lanes, seed=0):
    """List scheduling on every lane. Word updates go to lane pairs (lane 2u
    for the low half, 2u+1 for the high half); with one lane, lane 0 updates
    single halves. An unpaired lane of an odd count takes register ops only."""
    ops = program.ops
    users = {op.name: [] for op in ops}
    for op in ops:
        for src in (op.a, op.b, op.c):
            if src in program.producer:
                users[src].append(op)
    jitter = np.random.default_rng(seed)
    for op in reversed(ops):
        if op.kind == KIND_RF:
            op.priority = 1 + max([u.priority for u in users[op.name]] +
                                  [0]) + LATENCY
            if seed:
                op.priority += jitter.uniform(0, 4)
        else:
            op.priority = 1

    def ready_time(op):
        t = 0
        for src in (op.a, op.b, op.c):
            if src in program.producer:
                prod = program.producer[src]
                if prod.time is None:
                    return None
                t = max(t, prod.time + LATENCY)
        return t

    pairs = lanes // 2
    rf_order = list(range(lanes - 1, -1, -1))
    pending = list(ops)
    word_times = {}
    banks_at = {}
    cycle = 0
    while pending:
        ready = [op for op in pending
                 if ready_time(op) is not None and ready_time(op) <= cycle]
        ready.sort(key=lambda op: -op.priority)
        free = set(range(lanes))
        unit_word = {}

        def word_allowed(word):
            if cycle < FIRST_ACC:
                return False
            if word % BANKS in banks_at.get(cycle - 4, set()):
                return False
            if word % BANKS in {w % BANKS for w in unit_word.values()}:
                return False
            for dist in (1, 2, 4):
                if cycle - dist in word_times.get(word, []):
                    return False
            return True

        rf_ready = [op for op in ready if op.kind == KIND_RF]
        halves = {}
        for op in ready:
            if op.kind == KIND_ACC:
                halves.setdefault(word_of(op), {}).setdefault(
                    op.sum_index % 2, op)
        whole = [w for w, parts in halves.items()
                 if len(parts) == 2 and word_allowed(w)]
        if lanes == 1:
            if rf_ready:
                rf_ready[0].lane = 0
                rf_ready[0].time = cycle
            else:
                for word, parts in halves.items():
                    if word_allowed(word):
                        op = next(iter(parts.values()))
                        unit_word[0] = word
                        op.lane = 0
                        op.time = cycle
                        break
        else:
            units = list(range(pairs))
            spare = lanes - 2 * pairs
            # register ops two to a unit, an odd one on the unpaired lane
            take = min(len(rf_ready), 2 * pairs + spare)
            chosen = rf_ready[:take]
            lane_list = ([lanes - 1] if spare else []) + [
                lane for unit in reversed(units) for lane in (2 * unit + 1, 2 * unit)]
            for op, lane in zip(chosen, lane_list):
                op.lane = lane
                op.time = cycle
                free.discard(lane)
            for word in whole:
                for unit in units:
                    if unit in unit_word or 2 * unit not in free or 2 * unit + 1 not in free:
                        continue
                    if word % BANKS in {w % BANKS for w in unit_word.values()}:
                        break
                    unit_word[unit] = word
                    for half, op in halves[word].items():
                        op.lane = 2 * unit + half
                        op.time = cycle
                        free.discard(op.lane)
                    break
            # a unit with one free lane takes a lone half
            for unit in units:
                lane_free = [l for l in (2 * unit, 2 * unit + 1) if l in free]
                if len(lane_free) != 1 or unit in unit_word:
                    continue
                for word, parts in halves.items():
                    half = lane_free[0] - 2 * unit
                    if len(parts) == 2 and word in whole:
                        continue
                    if half not in parts or parts[half].time is not None:
                        continue
                    if word in unit_word.values() or not word_allowed(word):
                        continue
                    unit_word[unit] = word
                    parts[half].lane = lane_free[0]
                    parts[half].time = cycle
                    free.discard(lane_free[0])
                    break
            # lone halves that will never get a partner fill whole units
            for word, parts in halves.items():
                if len(parts) != 1:
                    continue
                op = next(iter(parts.values()))
                if op.time is not None:
                    continue
                other = 2 * word + 1 - (op.sum_index % 2)
                if any(o.kind == KIND_ACC and o.sum_index == other and o.time is None
                       for o in pending):
                    continue
                for unit in units:
                    if unit in unit_word or 2 * unit not in free or 2 * unit + 1 not in free:
                        continue
                    if word in unit_word.values() or not word_allowed(word):
                        break
                    unit_word[unit] = word
                    op.lane = 2 * unit + op.sum_index % 2
                    op.time = cycle
                    free.discard(op.lane)
                    break
        for unit, word in unit_word.items():
            word_times.setdefault(word, []).append(cycle)
        banks_at[cycle] = {word % BANKS for word in unit_word.values()}
        pending = [op for op in pending if op.time is None]
        cycle += 1
    program.unit_words = {}
    for op in ops:
        if op.kind == KIND_ACC:
            unit = op.lane // 2
            program.unit_words[(op.time, unit)] = word_of(op)
    return cycle


def allocate(program, length):
    """Interval colouring of the temporaries."""
    users = {}
    for op in program.ops:
        for src in (op.a, op.b, op.c):
            if src in program.producer:
                users.setdefault(src, []).append(op.time)
    temps = [op for op in program.ops
             if op.kind == KIND_RF and not isinstance(op.dest, tuple)]
    temps.sort(key=lambda op: op.time)
    free_at = []
    assign = {}
    for op in temps:
        write = op.time + LATENCY - 1
        last = max(users.get(op.name, [write]))
        for reg, busy_until in enumerate(free_at):
            if busy_until <= write:
                free_at[reg] = last
                assign[op.name] = reg
                break
        else:
            assign[op.name] = len(free_at)
            free_at.append(last)
    if len(free_at) > TEMPS:
        sys.exit("%d temporaries needed, %d available" % (len(free_at), TEMPS))
    return assign, len(free_at)


def check_chain(program, length):
    """The next target of a point reads hdd and bd after they are written."""
    for first, last in (("hdd1", "hdd"), ("bd1", "bd")):
        t_first = program.producer[first].time
        t_last = program.producer[last].time
        if length + t_first < t_last + LATENCY:
            sys.exit("%s chain is too short across targets" % last)


def encode_src(name, assign):
    if name is None:
        return SRC_ZERO
    if name == "one":
        return SRC_ONE
    if name == "hdd_in":
        return SRC_HDD
    if name == "bd_in":
        return SRC_BD
    if name in FIELDS:
        return SRC_FIELD + FIELDS.index(name)
    return SRC_TEMP + assign[name]


def encode_dst(op, assign):
    if isinstance(op.dest, tuple):
        if op.dest[0] == "hpd":
            return DST_HPD + op.dest[1]
        return DST_HDD if op.dest[0] == "hdd" else DST_BD
    return assign[op.name]


def late_split(program, length):
    """Program cycle after which the record entry is copied and freed, and
    the fields read after it, which come from the copy. The cycle is the one
    with the fewest such fields that still frees the entry a dozen cycles
    before the program ends, so the next record is taken in time."""
    last = {}
    for op in program.ops:
        for src in (op.a, op.b, op.c):
            if src in FIELDS:
                last[src] = max(last.get(src, -1), op.time)
    best = None
    for pc in range(0, length - 12):
        late = [name for name in FIELDS if last.get(name, -1) > pc]
        if best is None or len(late) < len(best[1]):
            best = (pc, late)
    mask = 0
    for name in best[1]:
        mask |= 1 << FIELDS.index(name)
    return best[0], mask, len(best[1])


def emit_table(program, length, lanes, assign, out):
    by_time = {}
    for op in program.ops:
        by_time.setdefault(op.time, []).append(op)
    last_rf = max(op.time for op in program.ops if op.kind == KIND_RF)
    settle = max(1, last_rf - (length - 1) + 12)
    copy_pc, late_mask, _ = late_split(program, length)
    out("    assign copy_pc = 7'd%d;" % copy_pc)
    out("    assign late_fields = 27'h%07x;" % late_mask)
    out("")
    out("    always_comb begin")
    out("      last_pc = 7'd%d;" % (length - 1))
    out("      settle = 5'd%d;" % settle)
    out("      kind = '0;")
    out("      negate = '0;")
    out("      half = '0;")
    out("      src_a = '0;")
    out("      src_b = '0;")
    out("      src_c = '0;")
    out("      dst = '0;")
    out("      word = '0;")
    out("      case (pc)")
    for t in range(length):
        ops = by_time.get(t, [])
        if not ops:
            continue
        out("        7'd%d: begin" % t)
        for op in sorted(ops, key=lambda o: o.lane):
            lane = op.lane
            out("          kind[%d] = 2'd%d;" % (lane, op.kind))
            if op.neg:
                out("          negate[%d] = 1'b1;" % lane)
            out("          src_a[%d] = 7'd%d;" % (lane, encode_src(op.a, assign)))
            out("          src_b[%d] = 7'd%d;" % (lane, encode_src(op.b, assign)))
            if op.kind == KIND_RF:
                if op.c is not None:
                    out("          src_c[%d] = 7'd%d;" % (lane, encode_src(op.c, assign)))
                out("          dst[%d] = 6'd%d;" % (lane, encode_dst(op, assign)))
            elif op.sum_index % 2:
                out("          half[%d] = 1'b1;" % lane)
        units = {}
        for op in ops:
            if op.kind == KIND_ACC:
                units[op.lane // 2] = word_of(op)
        for unit, word in sorted(units.items()):
            out("          word[%d] = 5'd%d;" % (unit, word))
        out("        end")
    out("        default: begin")
    out("        end")
    out("      endcase")
    out("    end")
    out("")
    reads = {port: [0] * lanes for port in "abc"}
    writes = [0] * lanes
    for op in program.ops:
        for port, name in (("a", op.a), ("b", op.b), ("c", op.c)):
            if op.kind == KIND_RF or port != "c":
                code = encode_src(name, assign)
                if code != SRC_ZERO:
                    reads[port][op.lane] |= 1 << code
        if op.kind == KIND_RF:
            writes[op.lane] |= 1 << encode_dst(op, assign)
    for port in "abc":
        for lane in range(lanes):
            out("    assign reads_%s[%d] = 64'h%016x;" % (port, lane, reads[port][lane]))
    for lane in range(lanes):
        out("    assign writes[%d] = 64'h%016x;" % (lane, writes[lane]))


def emit(tables, path):
    lines = []
    out = lines.append
    out("// generated by rtl/slice/gen/gen_seq_rom.py, do not edit")
    out("module rsu_seq_rom #(")
    out("  parameter int LANES = 4,")
    out("  parameter int UNITS = (LANES + 1) / 2")
    out(") (")
    out("  input  logic [6:0] pc,")
    out("  output logic [6:0] last_pc,")
    out("  output logic [4:0] settle,")
    out("  output logic [6:0] copy_pc,")
    out("  output logic [26:0] late_fields,")
    out("  output logic [LANES-1:0][1:0] kind,")
    out("  output logic [LANES-1:0] negate,")
    out("  output logic [LANES-1:0] half,")
    out("  output logic [LANES-1:0][6:0] src_a,")
    out("  output logic [LANES-1:0][6:0] src_b,")
    out("  output logic [LANES-1:0][6:0] src_c,")
    out("  output logic [LANES-1:0][5:0] dst,")
    out("  output logic [UNITS-1:0][4:0] word,")
    out("  output logic [LANES-1:0][63:0] reads_a,")
    out("  output logic [LANES-1:0][63:0] reads_b,")
    out("  output logic [LANES-1:0][63:0] reads_c,")
    out("  output logic [LANES-1:0][63:0] writes")
    out(");")
    out("")
    for index, (lanes, program, length, assign) in enumerate(tables):
        keyword = "if" if index == 0 else "end else if"
        out("  %s (LANES == %d) begin : g_lanes%d" % (keyword, lanes, lanes))
        emit_table(program, length, lanes, assign, out)
    out("  end else begin : g_unsupported")
    out("    $error(\"rsu_seq_rom: LANES must be 1 to 5\");")
    out("  end")
    out("")
    out("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def split_holes(program, length, lanes):
    """Lanes left idle beside a busy partner, which no word update can use."""
    busy = {}
    for op in program.ops:
        busy.setdefault(op.time, set()).add(op.lane)
    lone = 0
    for t in range(length):
        used = busy.get(t, set())
        for unit in range(lanes // 2):
            pair = {2 * unit, 2 * unit + 1}
            if len(pair & used) == 1:
                lone += 1
    return lone


def best_schedule(lanes, tries=300):
    """Fixed-seed search over tie-breaks for the fewest split pairs."""
    best = None
    for seed in range(tries):
        program = build()
        length = schedule(program, lanes, seed)
        key = (split_holes(program, length, lanes), length)
        if best is None or key < best[0]:
            best = (key, seed)
    program = build()
    length = schedule(program, lanes, best[1])
    return program, length


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.dirname(os.path.dirname(
        os.path.abspath(__file__))))
    args = parser.parse_args()
    tables = []
    for lanes in range(1, 6):
        worst = check_numerics(build())
        program, length = best_schedule(lanes)
        check_chain(program, length)
        assign, used = allocate(program, length)
        tables.append((lanes, program, length, assign))
        rf_ops = sum(1 for op in program.ops if op.kind == KIND_RF)
        acc_ops = sum(1 for op in program.ops if op.kind == KIND_ACC)
        copy_pc, _, late = late_split(program, length)
        print("lanes %d: %d cycles, %d register ops, %d sum products, "
              "%d temporaries, %d split lane pairs, %d fields copied at "
              "cycle %d, worst relative error %.2g"
              % (lanes, length, rf_ops, acc_ops, used,
                 split_holes(program, length, lanes), late, copy_pc, worst))
    emit(tables, os.path.join(args.out, "rsu_seq_rom.sv"))


if __name__ == "__main__":
    main()
