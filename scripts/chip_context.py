#!/usr/bin/env python3
import argparse
import re
import sys

FLOP = "DFFHQNx1_ASAP7_75t_R"
INVERTER = "INVx1_ASAP7_75t_R"


class CheckError(Exception):
    pass


def read_lef(path, macro):
    pins = {}
    inside = False
    name = None
    size = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
            elif not inside:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                name = words[1]
                pins[name] = {"direction": None, "use": "SIGNAL"}
            elif name and words[0] == "DIRECTION":
                pins[name]["direction"] = words[1].lower()
            elif name and words[0] == "USE":
                pins[name]["use"] = words[1]
            elif name and words[0] == "RECT":
                pins[name].setdefault("rects", []).append([float(value) for value in words[1:5]])
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                break
    if size is None:
        raise CheckError(f"{path}: no MACRO {macro} with a SIZE")
    signals = {pin: values for pin, values in pins.items() if values["use"] not in ("POWER", "GROUND")}
    unknown = sorted(pin for pin, values in signals.items() if values["direction"] not in ("input", "output"))
    if unknown:
        raise CheckError(f"{path}: pins without an input or output direction: {unknown[:4]}")
    # nearest edge of the outline to each pin's first shape
    directions = {}
    edges = {}
    for pin, values in signals.items():
        directions[pin] = values["direction"]
        if not values.get("rects"):
            raise CheckError(f"{path}: pin {pin} has no shape")
        x0, y0, x1, y1 = values["rects"][0]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        distances = {"west": x, "east": size[0] - x, "south": y, "north": size[1] - y}
        edges[pin] = min(distances, key=distances.get)
    return directions, edges


def liberty_groups(text, keyword):
    for match in re.finditer(rf'\b{keyword}\s*\(\s*"?([^")]*)"?\s*\)\s*\{{', text):
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                raise CheckError(f"unbalanced braces in the {keyword} group {match.group(1)}")
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        yield match.group(1), text[match.end():index - 1]


def read_liberty(path, cell):
    with open(path) as handle:
        text = handle.read()
    bodies = [body for name, body in liberty_groups(text, "cell") if name == cell]
    if len(bodies) != 1:
        raise CheckError(f"{path}: {len(bodies)} cells named {cell}, expected one")
    pins = {}
    for name, body in liberty_groups(bodies[0], "pin"):
        direction = re.search(r"\bdirection\s*:\s*(\w+)", body)
        if not direction:
            raise CheckError(f"{path}: pin {name} has no direction")
        related = set(re.findall(r'\brelated_pin\s*:\s*"([^"]+)"', body))
        pins[name] = {
            "direction": direction.group(1),
            "clock": re.search(r"\bclock\s*:\s*true\b", body) is not None,
            "related": related,
        }
    if not pins:
        raise CheckError(f"{path}: cell {cell} has no pins")
    return pins


def read_budget_clocks(path, mode):
    clocks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or line.startswith("port,") or not line.strip():
                continue
            fields = line.strip().split(",")
            if len(fields) != 7:
                raise CheckError(f"{path}:{number}: {len(fields)} fields, expected 7")
            port, row_mode, _, clock = fields[:4]
            if row_mode != mode:
                continue
            if clocks.get(port, clock) != clock:
                raise CheckError(f"{path}: {port} has delays on {clocks[port]} and {clock}")
            clocks[port] = clock
    if not clocks:
        raise CheckError(f"{path}: no rows of mode {mode}")
    return clocks


def split_bit(pin):
    match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_]*)\[(\d+)\]", pin)
    if match:
        return match.group(1), int(match.group(2))
    if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", pin):
        raise CheckError(f"port name {pin} is neither a plain name nor a bus bit")
    return pin, None


def instance_name(role, pin):
    base, bit = split_bit(pin)
    return f"{role}_{base}" if bit is None else f"{role}_{base}_{bit}"


def write_netlist(args):
    unit, edges = read_lef(args.lef, args.unit)
    for path in args.lib:
        view = read_liberty(path, args.unit)
        directions = {pin: values["direction"] for pin, values in view.items()}
        differing = sorted(set(directions.items()) ^ set(unit.items()))
        if differing:
            raise CheckError(f"{path} and {args.lef} differ in {len(differing)} pins, first {differing[:4]}")
    clocks = sorted(pin for pin, values in view.items() if values["clock"])
    if not clocks:
        raise CheckError(f"{args.lib[-1]}: no clock pin")
    budget_clocks = read_budget_clocks(args.budgets, "func")

    # buses, which must run without gaps from bit 0
    widths = {}
    for pin in unit:
        base, bit = split_bit(pin)
        widths.setdefault(base, set())
        if bit is not None:
            widths[base].add(bit)
    for base, bits in widths.items():
        if bits and bits != set(range(len(bits))):
            raise CheckError(f"bus {base} has the bits {sorted(bits)[:4]}..., not 0 to {len(bits) - 1}")

    unit_ports = set(clocks) | set(args.chip_port)
    for port in sorted(unit_ports):
        if unit.get(port) != "input":
            raise CheckError(f"chip port {port} is not an input of {args.unit}")

    launches = []
    captures = []
    for pin in sorted(unit):
        if pin in unit_ports:
            continue
        clock = budget_clocks.get(pin)
        if clock is None:
            raise CheckError(f"{pin} has no functional budget in {args.budgets}, so it has no clock")
        if clock not in clocks:
            raise CheckError(f"{pin} is budgeted on {clock}, which is no clock pin of the view")
        if clock not in view[pin]["related"]:
            raise CheckError(f"{pin} is budgeted on {clock}, but the view times it only against {sorted(view[pin]['related'])}")
        # A register on another edge than its clock pin takes a chip clock port of its own on that edge.
        # The global router took one clock net for both edges straight across the unit, not round it.
        port = clock if edges[pin] == edges[clock] else f"{clock}_{edges[pin]}"
        (launches if unit[pin] == "input" else captures).append((pin, port))

    chip_ports = unit_ports | {port for _, port in launches + captures}
    lines = [f"module {args.top} ({', '.join(sorted(chip_ports))});"]
    lines += [f"  input {port};" for port in sorted(chip_ports)]
    lines.append("")
    launched = {split_bit(pin)[0] for pin, _ in launches}
    for base in sorted(widths):
        if base in chip_ports:
            continue
        span = f"[{len(widths[base]) - 1}:0] " if widths[base] else ""
        lines.append(f"  wire {span}{base};")
        if base in launched:
            lines.append(f"  wire {span}{base}_next;")
    lines.append("")

    connections = [f"    .{base}({base})" for base in sorted(widths)]
    lines.append(f"  {args.unit} u_{args.unit} (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")

    # Each launch flop holds its value through an inverter from QN, so that the chip needs no data ports.
    for pin, clock in launches:
        base, bit = split_bit(pin)
        index = "" if bit is None else f"[{bit}]"
        lines.append(f"  {FLOP} {instance_name('launch', pin)} (.CLK({clock}), .D({base}_next{index}), .QN({pin}));")
        lines.append(f"  {INVERTER} {instance_name('feedback', pin)} (.A({pin}), .Y({base}_next{index}));")
    for pin, clock in captures:
        lines.append(f"  {FLOP} {instance_name('capture', pin)} (.CLK({clock}), .D({pin}), .QN());")
    lines.append("endmodule")

    # every unit pin once: a chip port, a launch flop or a capture flop
    connected = sorted(unit_ports) + [pin for pin, _ in launches] + [pin for pin, _ in captures]
    if sorted(connected) != sorted(unit) or len(set(connected)) != len(connected):
        missing = sorted(set(unit) - set(connected))
        raise CheckError(f"unit pins left unconnected: {missing[:8]}")
    names = [instance_name(role, pin) for role, group in (("launch", launches), ("capture", captures)) for pin, _ in group]
    if len(set(names)) != len(names):
        raise CheckError("two chip registers got the same instance name")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    per_port = {port: sum(1 for _, register_port in launches + captures if register_port == port)
                for port in sorted(chip_ports - unit_ports | set(clocks))}
    print(f"chip context: {len(unit)} unit pins, chip ports {' '.join(sorted(chip_ports))}, "
          f"{len(launches)} launch and {len(captures)} capture registers "
          f"({', '.join(f'{count} on {port}' for port, count in per_port.items())}), written to {args.out}")


# pass rules of the figures that the sessions write
LAYOUT_RULES = [
    ("unit_placed", "unit placed R0 at its offset, FIXED, full outline", lambda value: value == 1),
    ("unit_pins", "unit signal pins", lambda value: value > 0),
    ("unit_pins_unconnected", "unit signal pins on no chip net", lambda value: value == 0),
    ("unit_pins_unreached", "unit signal pins that no routed wire touches", lambda value: value == 0),
    ("unit_pins_shorted", "unit signal pins whose wire shorts to the unit", lambda value: value == 0),
    ("unplaced_registers", "chip registers and inverters not placed", lambda value: value == 0),
    ("illegal_placement", "placement faults", lambda value: value == 0),
    ("overflow", "global route overflow (tracks)", lambda value: value == 0),
    ("unrouted_nets", "chip nets without wire", lambda value: value == 0),
    ("router_drc", "detailed route violations", lambda value: value == 0),
]

TIMING_RULES = [
    ("view_corner", "unit view of the session's corner", lambda value: value == 1),
    ("unannotated_drivers", "drivers without extracted parasitics", lambda value: value == 0),
    ("unconstrained", "unconstrained endpoints", lambda value: value == 0),
    ("unchecked_inputs", "unit inputs without their check", lambda value: value == 0),
    ("unlaunched_outputs", "unit outputs without a clock-to-output path", lambda value: value == 0),
    ("unclocked_registers", "registers that no clock reaches", lambda value: value == 0),
]

SLACK_GROUPS = ["into_unit/clk", "into_unit/pclk", "out_of_unit/clk", "out_of_unit/pclk", "chip/clk", "chip/pclk"]


def read_figures(path):
    figures = {}
    complete = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words == ["end"]:
                complete = True
            elif len(words) == 2:
                try:
                    figures[words[0]] = float(words[1])
                except ValueError:
                    raise CheckError(f"{path}:{number}: no number in '{line.strip()}'")
            else:
                raise CheckError(f"{path}:{number}: can't read '{line.strip()}'")
    if not complete:
        raise CheckError(f"{path} has no end line, its session stopped early")
    return figures


def report(args):
    failures = []
    exits = dict(entry.split("=", 1) for entry in args.exit)

    def line(label, key, shown, status, title):
        print(f"{label:<7} {key:<26} {shown:>10}  {status:<4}  {title}")
        if status == "FAIL":
            failures.append(f"{label} {key} {shown}")

    print(f"{'session':<7} {'item':<26} {'value':>10}  {'':<4}  meaning")
    sessions = (("layout", args.layout, None), ("setup", args.setup, "setup"), ("hold", args.hold, "hold"))
    for label, path, side in sessions:
        if exits.get(label, "0") != "0":
            line(label, "exit", exits[label], "FAIL", "the session stopped with an error")
        try:
            figures = read_figures(path)
        except (OSError, CheckError) as error:
            line(label, "figures", "none", "FAIL", str(error))
            continue
        for key, title, rule in LAYOUT_RULES if side is None else TIMING_RULES:
            if key not in figures:
                line(label, key, "missing", "FAIL", title)
            else:
                line(label, key, f"{figures[key]:.0f}", "pass" if rule(figures[key]) else "FAIL", title)
        if side is None:
            for key in ("unit_x_um", "unit_y_um"):
                if key in figures:
                    line(label, key, f"{figures[key]:.3f}", "", "lower-left corner of the unit")
            continue
        for clock in ("clk", "pclk"):
            key = f"latency/{clock}"
            if key in figures:
                line(label, key, f"{figures[key]:.1f}", "", "chip register latency (ps), the unit's mean insertion")
        for group in SLACK_GROUPS:
            key = f"{side}/{group}"
            if key not in figures:
                line(label, key, "missing", "FAIL", f"worst {side} slack (ps)")
            else:
                line(label, key, f"{figures[key]:+.1f}", "pass" if figures[key] >= 0 else "FAIL", f"worst {side} slack (ps)")

    if failures:
        shown = "; ".join(failures[:6]) + (f" and {len(failures) - 6} more" if len(failures) > 6 else "")
        print(f"CHIP CONTEXT FAIL: {shown}")
        return 1
    print("CHIP CONTEXT PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    netlist = commands.add_parser("netlist")
    netlist.add_argument("--lef", required=True)
    netlist.add_argument("--lib", action="append", required=True)
    netlist.add_argument("--budgets", required=True)
    netlist.add_argument("--unit", default="rsu")
    netlist.add_argument("--top", default="rsu_chip")
    netlist.add_argument("--chip-port", action="append", default=[])
    netlist.add_argument("--out", required=True)

    summary = commands.add_parser("report")
    summary.add_argument("--layout", required=True)
    summary.add_argument("--setup", required=True)
    summary.add_argument("--hold", required=True)
    summary.add_argument("--exit", action="append", default=[], help="SESSION=CODE")

    args = parser.parse_args()
    try:
        if args.command == "netlist":
            write_netlist(args)
            return 0
        return report(args)
    except (OSError, CheckError) as error:
        print(f"chip context: {error}", file=sys.stderr)
        if args.command == "report":
            print(f"CHIP CONTEXT FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
