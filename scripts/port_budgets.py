#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

# commands that set no port delay, passed over once recognized
OTHER_COMMANDS = {
    "current_design", "create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_case_analysis",
    "set_timing_derate", "set_load", "set_driving_cell", "set_false_path", "set_max_delay", "set_min_delay",
    "set_multicycle_path", "set_clock_groups",
}
TIME_UNITS = {"ps": 1.0, "1ps": 1.0, "ns": 1000.0, "1ns": 1000.0}
NUMBER = re.compile(r"^-?\d+(\.\d*)?([eE][-+]?\d+)?$")
OBJECT = re.compile(r"^\[(get_ports|get_pins|get_clocks) \{([^{}]+)\}\]$")


class ParseError(Exception):
    pass


# Tcl words of one command, with brackets and braces kept whole
def words(line):
    found = []
    current = ""
    depth = 0
    for char in line:
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
            if depth < 0:
                raise ParseError("unbalanced brackets")
        if char.isspace() and depth == 0:
            if current:
                found.append(current)
            current = ""
        else:
            current += char
    if depth != 0:
        raise ParseError("unbalanced brackets")
    if current:
        found.append(current)
    return found


# names in [get_ports {a}], or in [list [get_ports {a}] [get_ports {b}]]
def objects(word, kind):
    if word.startswith("[list ") and word.endswith("]"):
        return [name for inner in words(word[6:-1]) for name in objects(inner, kind)]
    match = OBJECT.match(word)
    if not match or match.group(1) != kind:
        raise ParseError(f"expected {kind}, found {word}")
    return match.group(2).split()


def commands(path):
    text = Path(path).read_text()
    line = ""
    start = 0
    for number, raw in enumerate(text.splitlines(), 1):
        if not line:
            start = number
        if raw.endswith("\\"):
            line += raw[:-1] + " "
            continue
        line += raw
        stripped = line.strip()
        line = ""
        if stripped and not stripped.startswith("#"):
            yield start, stripped


# one row for each port and delay kind, with the min and max delay in ps
def read_budgets(path):
    scale = None
    budgets = {}
    clocks = set()
    for number, line in commands(path):
        try:
            tokens = words(line)
            command = tokens[0]
            if command == "set_units":
                options = dict(zip(tokens[1::2], tokens[2::2]))
                if "-time" in options:
                    if options["-time"] not in TIME_UNITS:
                        raise ParseError(f"unknown time unit {options['-time']}")
                    scale = TIME_UNITS[options["-time"]]
                continue
            if command == "create_clock":
                clocks.add(tokens[tokens.index("-name") + 1])
            if command in OTHER_COMMANDS:
                continue
            if command not in ("set_input_delay", "set_output_delay"):
                raise ParseError(f"unknown command {command}")
            if scale is None:
                raise ParseError("port delay ahead of a set_units line with -time")
            kind = "input" if command == "set_input_delay" else "output"
            sides = []
            clock = reference = None
            value = None
            ports = None
            position = 1
            while position < len(tokens):
                token = tokens[position]
                if token in ("-min", "-max"):
                    sides.append(token[1:])
                elif token == "-add_delay":
                    pass
                elif token == "-clock":
                    position += 1
                    clock = objects(tokens[position], "get_clocks")
                elif token == "-reference_pin":
                    position += 1
                    reference = objects(tokens[position], "get_pins")
                elif token.startswith("-") and not NUMBER.match(token):
                    raise ParseError(f"unknown option {token}")
                elif token.startswith("["):
                    if ports is not None:
                        raise ParseError("two port lists")
                    ports = objects(token, "get_ports")
                elif NUMBER.match(token):
                    if value is not None:
                        raise ParseError(f"two delay values, {value} and {token}")
                    value = float(token) * scale
                else:
                    raise ParseError(f"unknown word {token}")
                position += 1
            if value is None or ports is None or clock is None or len(clock) != 1:
                raise ParseError("a delay needs one value, one clock and its ports")
            if reference is not None and len(reference) != 1:
                raise ParseError("more than one reference pin")
            for port in ports:
                key = (port, kind, clock[0], reference[0] if reference else "")
                entry = budgets.setdefault(key, {})
                for side in sides or ["min", "max"]:
                    if side in entry and entry[side] != value:
                        raise ParseError(f"{port} has two {side} delays")
                    entry[side] = value
        except (ParseError, ValueError, IndexError) as error:
            raise SystemExit(f"port_budgets: {path}:{number} can't be read ({error}): {line[:160]}")
    if not clocks:
        raise SystemExit(f"port_budgets: {path} creates no clock")
    if not budgets:
        raise SystemExit(f"port_budgets: {path} sets no port delay")
    for key, entry in budgets.items():
        if set(entry) != {"min", "max"}:
            raise SystemExit(f"port_budgets: {path}: {key[0]} has only a {' '.join(entry)} {key[1]} delay")
    return budgets


# bus bits in numeric order
def port_order(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser(description="writes the port delays of written constraints as a table")
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=FILE")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = []
    for item in args.sdc:
        mode, separator, path = item.partition("=")
        if not separator:
            raise SystemExit(f"port_budgets: --sdc takes MODE=FILE, not {item}")
        budgets = read_budgets(path)
        for (port, kind, clock, reference), entry in budgets.items():
            rows.append([port, mode, kind, clock, f"{entry['min']:g}", f"{entry['max']:g}", reference])
        print(f"port_budgets: {mode}, {len(budgets)} port delays from {path}")
    rows.sort(key=lambda row: (port_order(row[0]), row[1], row[2], row[3]))

    with open(args.out, "w", newline="") as handle:
        sources = " and ".join(f"{path} ({mode})" for mode, _, path in (item.partition("=") for item in args.sdc))
        handle.write(f"# generated by scripts/port_budgets.py from {sources}, do not edit\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["port", "mode", "delay", "clock", "min_ps", "max_ps", "reference_pin"])
        writer.writerows(rows)


if __name__ == "__main__":
    sys.exit(main())
