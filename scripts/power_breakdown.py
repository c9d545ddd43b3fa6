#!/usr/bin/env python3
"""Power of the slice and the spine by unit and group, from per-cell powers of the analysis."""
import argparse
import csv
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

UNITS = {
    "slice": [
        ("u_warp.", "warp"),
        ("u_residual.", "residual"),
        ("u_sample.", "sample"),
        ("u_points.", "point store"),
        ("u_pairs.", "pair table"),
        ("u_record.", "record"),
        ("u_ctrl.", "control"),
        ("u_backend.u_file.", "operand file"),
        ("u_backend.g_lane", "lane"),
        ("u_backend.u_expand.", "sequencers"),
        ("u_backend.u_schur.", "sequencers"),
        ("u_backend.u_point.", "sequencers"),
        ("u_backend.u_out.", "output packets"),
        ("u_backend.u_acc.", "accumulator"),
        ("u_backend.", "issue and write-back"),
    ],
    "top": [
        ("u_spine.u_apb_slave.", "APB slave and responder"),
        ("u_spine.u_apb_responder.", "APB slave and responder"),
        ("u_spine.u_regs.", "register file"),
        ("u_spine.u_loader.", "loader"),
        ("u_spine.u_merge", "merge"),
        ("u_spine.u_relay", "sample relays"),
        ("u_spine.u_reset_tree.", "reset tree"),
        ("u_spine.", "spine control"),
    ],
}
OTHER_REGISTERS = {"slice": "pin registers and glue", "top": "port registers"}
OTHER_CELLS = {"slice": "pin registers and glue", "top": "port buffers"}
BLOCK_CLOCKS = "clock to the slices"
GROUPS = ["clock network", "register clock pins", "register data", "combinational", "SRAM Liberty",
          "SRAM allowance", "leakage"]
CLOCK_CELL = re.compile(r"^(BUF|INV|CKINV|HB\d|ICG)")
PORT_BUFFER = re.compile(r"^(BUF|INV)")


def fail(message):
    print(f"power: {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path, required):
    if not Path(path).is_file() or Path(path).stat().st_size == 0:
        fail(f"cannot read {path}")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or not required <= set(rows[0]):
        fail(f"{path} has no rows or lacks the columns {sorted(required)}")
    return rows


def unit_of(level, name):
    for prefix, unit in UNITS[level]:
        if name.startswith(prefix):
            return unit
    return None


def attribute(level, cells, pins, clock_ports, block_cells):
    """Returns the group kind and unit of every cell.

    A register, clock gate or memory has its kind from its clock pin and its unit from its name. Any
    other cell goes to the unit that takes the largest share of its fanout, where a register or
    memory counts for its unit and another cell for its own share, taken over its output pins. A
    cell whose fanout reaches no register goes to the unit of its fan-in, found the same way; one
    with neither goes to the level's glue. A slice at the top counts as a port, except at its clock.
    """
    kind = {}
    ports = set()
    loads = defaultdict(list)
    drivers = defaultdict(list)
    outputs = defaultdict(list)
    inputs = defaultdict(list)
    for row in pins:
        instance, port, direction, net = row["instance"], row["port"], row["direction"], row["net"]
        if not instance:
            ports.add(net)
            continue
        if direction in ("register_clock", "clock"):
            if instance in cells and not CLOCK_CELL.match(cells[instance]["cell"]):
                kind[instance] = "register" if direction == "register_clock" else "memory"
            loads[net].append((instance, direction))
            inputs[instance].append(net)
        elif direction == "output":
            drivers[net].append(instance)
            outputs[instance].append(net)
        else:
            loads[net].append((instance, direction))
            inputs[instance].append(net)

    blocks = {name for name, row in cells.items() if row["cell"] in block_cells}
    for name in blocks:
        kind[name] = "block"

    # clock network
    clock = set()
    frontier = list(clock_ports)
    seen = set(frontier)
    while frontier:
        net = frontier.pop()
        for instance, direction in loads.get(net, ()):
            if instance in kind or instance in clock or not CLOCK_CELL.match(cells.get(instance, {}).get("cell", "")):
                continue
            clock.add(instance)
            for out in outputs[instance]:
                if out not in seen:
                    seen.add(out)
                    frontier.append(out)

    units = {}
    for name in cells:
        if kind.get(name) in ("register", "memory"):
            units[name] = unit_of(level, name) or OTHER_REGISTERS[level]

    def spread(neighbours, start):
        share = {}
        pending = defaultdict(int)
        waiting = defaultdict(list)
        ready = []
        for name in start:
            parts = neighbours(name)
            pending[name] = sum(1 for other in parts if other in start)
            for other in parts:
                if other in start:
                    waiting[other].append(name)
            if pending[name] == 0:
                ready.append(name)
        while ready:
            name = ready.pop()
            total = defaultdict(float)
            count = 0
            for other in neighbours(name):
                if other in units and other not in start:
                    total[units[other]] += 1
                    count += 1
                elif other in share and share[other]:
                    for unit, value in share[other].items():
                        total[unit] += value
                    count += 1
                elif other == BLOCK_CLOCKS:
                    total[BLOCK_CLOCKS] += 1
                    count += 1
            share[name] = {unit: value / count for unit, value in total.items()} if count else {}
            for other in waiting[name]:
                pending[other] -= 1
                if pending[other] == 0:
                    ready.append(other)
        return share

    free = {name for name in cells if name not in units and kind.get(name) != "block"}

    def fanout(name):
        result = []
        for net in outputs[name]:
            for other, direction in loads.get(net, ()):
                if kind.get(other) == "block":
                    if name in clock:
                        result.append(BLOCK_CLOCKS)
                    continue
                result.append(other)
        return result

    def fanin(name):
        return [driver for net in inputs[name] for driver in drivers.get(net, ()) if kind.get(driver) != "block"]

    forward = spread(fanout, free)
    backward = spread(fanin, free)
    loops = 0
    for name in free:
        share = forward.get(name) or backward.get(name)
        if name not in forward and name not in backward:
            loops += 1
        units[name] = max(share, key=share.get) if share else OTHER_CELLS[level]
        kind[name] = "clock" if name in clock else "logic"
        if level == "top" and name not in clock and PORT_BUFFER.match(cells[name]["cell"]):
            if (set(inputs[name]) | set(outputs[name])) & (ports - set(clock_ports)):
                units[name] = OTHER_CELLS[level]
    for name in blocks:
        units[name] = "slices"
    return kind, units, loops


def allowances(path):
    if not path:
        return {}
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    return config.get("power", {}).get("macro_mw", {})


def breakdown(arguments):
    cells = {row["instance"]: row for row in read_table(
        arguments.cells, {"instance", "cell", "internal_w", "switching_w", "leakage_w", "clock_pin_w"})}
    pins = read_table(arguments.pins, {"instance", "port", "direction", "net"})
    kind, units, loops = attribute(arguments.level, cells, pins, arguments.clock, set(arguments.block))
    allowance = allowances(arguments.allowance)

    table = defaultdict(lambda: defaultdict(float))
    kinds = defaultdict(float)
    for name, row in cells.items():
        internal, switching, leakage, clock_pin = (float(row[key]) * 1e3 for key in
                                                    ("internal_w", "switching_w", "leakage_w", "clock_pin_w"))
        unit = units.get(name)
        if unit is None or kind.get(name) == "block":
            continue
        line = table[unit]
        line["leakage"] += leakage
        kinds[kind[name]] += internal + switching + leakage
        if kind[name] == "register":
            line["register clock pins"] += clock_pin
            line["register data"] += internal - clock_pin + switching
        elif kind[name] == "memory":
            line["SRAM Liberty"] += internal + switching
            if row["cell"] in allowance:
                line["SRAM allowance"] += float(allowance[row["cell"]])
            elif allowance:
                fail(f"no fixed allowance for the memory {row['cell']} in {arguments.allowance}")
        elif kind[name] == "clock":
            line["clock network"] += internal + switching
        else:
            line["combinational"] += internal + switching

    order = [unit for _, unit in UNITS[arguments.level]]
    order += [OTHER_REGISTERS[arguments.level], OTHER_CELLS[arguments.level], BLOCK_CLOCKS]
    names = [unit for unit in dict.fromkeys(order) if unit in table]
    names += sorted(set(table) - set(names))
    rows = []
    for unit in names:
        values = [table[unit][group] for group in GROUPS]
        rows.append([unit] + values + [sum(values)])
    totals = [sum(row[index] for row in rows) for index in range(1, len(GROUPS) + 2)]
    rows.append(["total"] + totals)

    notes = [f"{len(cells)} cells, {sum(1 for k in kind.values() if k == 'register')} registers, "
             f"{sum(1 for k in kind.values() if k == 'memory')} memories, "
             f"{sum(1 for k in kind.values() if k == 'clock')} clock network cells"]
    if loops:
        notes.append(f"{loops} cells on combinational loops went to the glue")
    if arguments.report:
        report = Path(arguments.report)
        if not report.is_file():
            fail(f"cannot read {report}")
        figures = json.loads(report.read_text()).get("figures", {})
        if "power_mw" not in figures:
            fail(f"{report} has no power_mw")
        own = totals[-1]
        if arguments.level == "top":
            own += float(figures["macro_power_mw"])
        else:
            kinds["memory"] += totals[GROUPS.index("SRAM allowance")]
        for group, figure in (("clock", "clock_power_mw"), ("register", "sequential_power_mw"),
                              ("logic", "combinational_power_mw"), ("memory", "macro_power_mw")):
            if figure in figures and (group != "memory" or arguments.level == "slice"):
                notes.append(f"sign-off {figure} {figures[figure]:.3f}, the same cells here {kinds[group]:.3f}")
        notes.append(f"sign-off power_mw {figures['power_mw']:.3f}, this table {own:.3f} "
                     f"({own - figures['power_mw']:+.3f})")
        limit = arguments.tolerance
        if abs(own - figures["power_mw"]) > limit and not arguments.idle:
            fail(f"the table's total {own:.3f} mW is {own - figures['power_mw']:+.3f} mW from the sign-off figure")
    write(arguments.out, arguments.title, rows, notes)


def write(out, title, rows, notes):
    header = ["unit"] + GROUPS + ["total"]
    out = Path(out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with open(out.with_suffix(".csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        for row in rows:
            writer.writerow([row[0]] + [f"{value:.3f}" for value in row[1:]])
    lines = [title, "=" * len(title), "", "Power in mW.", "", ".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + [[row[0]] + [f"{value:.2f}" for value in row[1:]] for row in rows]:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    lines += [""] + [f"{note}." for note in notes] + [""]
    out.with_suffix(".rst").write_text("\n".join(lines))
    print("\n".join(notes))
    width = max(len(row[0]) for row in rows)
    print(f"{'unit':<{width}} " + " ".join(f"{group[:10]:>10}" for group in GROUPS + ['total']))
    for row in rows:
        print(f"{row[0]:<{width}} " + " ".join(f"{value:10.3f}" for value in row[1:]))


def read_netlist(path):
    text = Path(path).read_text()
    body = re.search(r"\bmodule\s+\S+.*?;(.*)\bendmodule", text, re.S)
    if not body:
        fail(f"no module in {path}")
    connections = []
    statement = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]+)?\s*\)")
    for match in statement.finditer(body.group(1)):
        cell, instance, text_pins = match.groups()
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        instance = instance.lstrip("\\")
        for port, net in pin.findall(text_pins):
            # a bus pin is joined to a list of nets, the most significant bit first
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{}").split(",")]
                pairs = [(f"{port}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
            else:
                pairs = [(port, net)]
            for name, bit in pairs:
                bit = bit.strip().lstrip("\\")
                if bit and not re.match(r"\d+'", bit):
                    connections.append((instance, name, bit))
    return connections


def read_saif(path, scope):
    """Returns the duration in seconds and, for each net of the scope, its toggles, T0, T1 and TX."""
    text = Path(path).read_text()
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    timescale = re.search(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", text)
    if not duration or not timescale:
        fail(f"{path} has no duration or time scale")
    unit = {"s": 1, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}[timescale.group(2)]
    seconds = int(duration.group(1)) * int(timescale.group(1)) * unit
    wanted = scope.split("/")
    stack = []
    nets = {}
    in_net = False
    token = re.compile(r"\(INSTANCE\s+(\S+)|\(NET\b|\((\S+)\s+\(T0\s+(\d+)\)\s*\(T1\s+(\d+)\)\s*\(TX\s+(\d+)\)"
                       r"(?:\s*\(TC\s+(\d+)\))?[^)]*\)|(\))")
    depth = 0
    for match in token.finditer(text):
        if match.group(1):
            stack.append((match.group(1).replace("\\", ""), depth))
            depth += 1
        elif match.group(0).startswith("(NET"):
            in_net = True
            depth += 1
        elif match.group(2):
            if in_net and [name for name, _ in stack] == wanted:
                name = match.group(2).replace("\\", "")
                nets[name] = tuple(int(match.group(index) or 0) for index in (6, 3, 4, 5))
        elif match.group(7):
            depth -= 1
            if in_net:
                in_net = False
            elif stack and stack[-1][1] == depth:
                stack.pop()
    if not nets:
        fail(f"no nets of {scope} in {path}")
    return seconds, nets


def activity(arguments):
    seconds, nets = read_saif(arguments.saif, arguments.scope)
    if arguments.cycles:
        expected = arguments.cycles * arguments.period_ns * 1e-9
        if abs(seconds - expected) > arguments.period_ns * 1e-9:
            fail(f"the window is {seconds * 1e9:.3f} ns, not {arguments.cycles} cycles of {arguments.period_ns} ns")
    connections = read_netlist(arguments.netlist)
    missing = set()
    unknown = 0
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with open(out, "w") as handle:
        for name, (toggles, low, high, unknown_time) in sorted(nets.items()):
            if "/" not in name and re.match(r"^[A-Za-z_][\w\[\]]*$", name):
                duty = high / (low + high) if low + high else 0.5
                handle.write(f"{name}\t{toggles / seconds:.6g}\t{duty:.6g}\n")
        for instance, port, net in connections:
            if net not in nets:
                missing.add(net)
                continue
            toggles, low, high, unknown_time = nets[net]
            unknown += unknown_time > 0
            duty = high / (low + high) if low + high else 0.5
            handle.write(f"{instance}/{port}\t{toggles / seconds:.6g}\t{duty:.6g}\n")
    print(f"activity: {len(nets)} nets over {seconds * 1e9:.3f} ns, {len(connections)} pins, "
          f"{unknown} pins on nets that were unknown for a while")
    if missing:
        fail(f"{len(missing)} nets of the netlist are not in {arguments.saif}, such as {sorted(missing)[:3]}")


def combine(arguments):
    slice_rows = read_csv_table(arguments.slice_table)
    top_rows = read_csv_table(arguments.top_table)
    rows = []
    for name, values in slice_rows:
        if name != "total":
            rows.append([f"slice: {name}"] + [value * arguments.slices for value in values])
    for name, values in top_rows:
        if name != "total":
            rows.append([f"spine: {name}"] + values)
    totals = [sum(row[index] for row in rows) for index in range(1, len(GROUPS) + 2)]
    rows.append(["total"] + totals)
    write(arguments.out, arguments.title, rows, [f"each slice row counts {arguments.slices} slices"])


def read_csv_table(path):
    if not Path(path).is_file():
        fail(f"cannot read {path}")
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader)
        if header != ["unit"] + GROUPS + ["total"]:
            fail(f"{path} is not a breakdown table")
        return [(row[0], [float(value) for value in row[1:]]) for row in reader]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    table = commands.add_parser("table", help="breakdown of one level")
    table.add_argument("--level", choices=sorted(UNITS), required=True)
    table.add_argument("--cells", required=True)
    table.add_argument("--pins", required=True)
    table.add_argument("--clock", nargs="+", required=True, help="clock ports")
    table.add_argument("--block", nargs="*", default=[], help="cells of hardened blocks, counted apart")
    table.add_argument("--allowance", help="configuration with power.macro_mw")
    table.add_argument("--report", help="sign-off report.json to compare with")
    table.add_argument("--tolerance", type=float, default=0.05, help="mW")
    table.add_argument("--idle", action="store_true", help="compare with the report without failing")
    table.add_argument("--title", required=True)
    table.add_argument("--out", required=True, help="path without suffix; .csv and .rst are written")
    table.set_defaults(run=breakdown)

    unit = commands.add_parser("unit", help="the unit from a slice table and the spine's")
    unit.add_argument("--slice-table", required=True)
    unit.add_argument("--top-table", required=True)
    unit.add_argument("--slices", type=int, default=4)
    unit.add_argument("--title", required=True)
    unit.add_argument("--out", required=True)
    unit.set_defaults(run=combine)

    saif = commands.add_parser("activity", help="pin activity from a simulation's SAIF")
    saif.add_argument("--saif", required=True)
    saif.add_argument("--scope", required=True, help="instance path, such as idle_tb/dut/u_slice0")
    saif.add_argument("--netlist", required=True)
    saif.add_argument("--cycles", type=int)
    saif.add_argument("--period-ns", type=float, default=0.909)
    saif.add_argument("--out", required=True)
    saif.set_defaults(run=activity)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
