#!/usr/bin/env python3
import argparse
import re
import sys

CLOCKS = {"clk", "pclk"}


def read_def_die(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                x0, y0, x1, y1 = (int(value) for value in match.groups())
                return (x1 - x0) / units, (y1 - y0) / units
    raise ValueError(f"{path}: no DIEAREA")


def read_lef(path):
    macro = None
    size = None
    block = False
    pins = {}
    name = None
    rects = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "RECT":
                numbers = [word for word in words[1:] if word not in ("MASK", ";")]
                rects.append(tuple(float(word) for word in numbers[-4:]))
            if words[0] == "MACRO":
                macro = words[1]
            elif words[:2] == ["CLASS", "BLOCK"]:
                block = True
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                name = words[1]
                pins[name] = {"direction": None, "use": "SIGNAL"}
            elif name and words[0] == "DIRECTION":
                pins[name]["direction"] = words[1].lower()
            elif name and words[0] == "USE":
                pins[name]["use"] = words[1].rstrip(";").strip()
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macro, block, size, pins, rects


def liberty_blocks(text, keyword):
    """Yield (name, body) for every keyword("name") { ... } group."""
    for match in re.finditer(keyword + r'\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text):
        depth = 1
        index = match.end()
        while depth:
            character = text[index]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            index += 1
        yield match.group(1), text[match.end():index - 1]


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    cells = dict(liberty_blocks(text, r"\bcell"))
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, expected one")
    cell_name, cell = next(iter(cells.items()))
    pins = {}
    for name, body in liberty_blocks(cell, r"\bpin"):
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        arcs = []
        for _, timing in liberty_blocks(body, r"\btiming"):
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', timing)
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            delays = [float(value) for table in re.findall(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{(.*?)\}", timing, re.S)
                      for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", table.split("values", 1)[-1])]
            arcs.append((related.group(1) if related else None, kind.group(1) if kind else "combinational", delays))
        pins[name] = {"direction": direction.group(1) if direction else None, "arcs": arcs}
    return cell_name, pins


def read_netlist_ports(path, module):
    ports = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if re.match(rf"module {module}\b", line):
                inside = True
            elif inside and line.startswith("endmodule"):
                break
            elif inside:
                match = re.match(r"\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+?);", line)
                if match:
                    direction, _, high, low, name = match.groups()
                    if high is None:
                        ports[name] = direction
                    else:
                        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            ports[f"{name}[{bit}]"] = direction
    return ports


def read_pin_map(path):
    pins = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or line.startswith("port,"):
                continue
            fields = line.strip().split(",")
            if len(fields) >= 2:
                pins[fields[0]] = fields[1]
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--module", default="rsu")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lib", action="append", required=True, help="CORNER=FILE, slowest first")
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--sdc", action="append", required=True, help="MODE=FILE")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    # rows handoff.ITEM, with the item's name in words joined by dashes
    pending = {}
    with open(args.pending) as handle:
        for line in handle:
            words = line.split(maxsplit=1)
            if words and words[0].startswith("handoff."):
                pending[words[0][len("handoff."):]] = words[1].strip() if len(words) > 1 else ""

    results = []

    def report(name, passed, detail):
        key = name.replace(" ", "-")
        if key in pending:
            if passed:
                results.append(False)
                print(f"FAIL {name}: {detail} (listed as open in {args.pending}: remove the row)")
            else:
                print(f"OPEN {name}: {detail} ({pending[key]})")
            del pending[key]
            return
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")

    macro, block, size, lef_pins, rects = read_lef(args.lef)
    die = read_def_die(args.def_file)
    report("abstract cell", macro == args.module and block, f"MACRO {macro}, CLASS BLOCK {'given' if block else 'missing'}")
    report("abstract size", size is not None and all(abs(a - b) < 0.0005 for a, b in zip(size, die)),
           f"{size} um against the layout's die {die} um")
    # a pin or blockage beyond the outline would cover the chip's wires to the edge pins
    width, height = size if size else (0.0, 0.0)
    beyond = [rect for rect in rects
              if min(rect[0], rect[2]) < -0.0005 or min(rect[1], rect[3]) < -0.0005
              or max(rect[0], rect[2]) > width + 0.0005 or max(rect[1], rect[3]) > height + 0.0005]
    report("abstract inside its outline", rects and not beyond,
           f"{len(rects)} pin and blockage shapes" if not beyond else f"{len(beyond)} of {len(rects)} shapes beyond it, first {beyond[0]}")
    signals = {name: pin["direction"] for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = sorted(name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND"))
    report("abstract supply pins", supplies == ["VDD", "VSS"], ", ".join(supplies) or "none")

    netlist = read_netlist_ports(args.verilog, args.module)
    mismatched = sorted(set(netlist.items()) ^ set(signals.items()))
    report("netlist ports", not mismatched and netlist,
           f"{len(netlist)} ports agree with the abstract" if not mismatched else f"{len(mismatched)} differ, first {mismatched[:4]}")

    pin_map = read_pin_map(args.pins)
    mismatched = sorted(set(pin_map.items()) ^ set(signals.items()))
    report("pin map", not mismatched and pin_map,
           f"{len(pin_map)} pins agree with the abstract" if not mismatched else f"{len(mismatched)} differ, first {mismatched[:4]}")

    clock_to_output = {}
    for entry in args.lib:
        corner, path = entry.split("=", 1)
        cell, lib_pins = read_liberty(path)
        report(f"{corner} view cell", cell == args.module, cell)
        directions = {name: pin["direction"] for name, pin in lib_pins.items()}
        mismatched = sorted(set(directions.items()) ^ set(signals.items()))
        report(f"{corner} view pins", not mismatched,
               f"{len(directions)} pins agree with the abstract" if not mismatched else f"{len(mismatched)} differ, first {mismatched[:4]}")
        # the views are of functional mode, where scan_en and scan_in are held by case analysis
        untimed_inputs = sorted(name for name, pin in lib_pins.items()
                                if pin["direction"] == "input" and name not in CLOCKS and not name.startswith("scan_")
                                and not {kind for _, kind, _ in pin["arcs"]} >= {"setup_rising", "hold_rising"})
        report(f"{corner} view input checks", not untimed_inputs,
               "setup and hold at every data input" if not untimed_inputs else f"{len(untimed_inputs)} without, first {untimed_inputs[:4]}")
        launched = {}
        for name, pin in lib_pins.items():
            if pin["direction"] != "output":
                continue
            delays = [max(values) for related, kind, values in pin["arcs"] if related in CLOCKS and kind == "rising_edge" and values]
            if delays:
                launched[name] = max(delays)
        unlaunched = sorted(name for name, pin in lib_pins.items() if pin["direction"] == "output" and name not in launched)
        report(f"{corner} view output arcs", not unlaunched,
               f"clock to output at {len(launched)} outputs" if not unlaunched else f"{len(unlaunched)} without, first {unlaunched[:4]}")
        clock_to_output[corner] = launched

    # With several corners loaded in one session, a faster view takes the slow corner's delays.
    corners = [entry.split("=", 1)[0] for entry in args.lib]
    for slower, faster in zip(corners, corners[1:]):
        common = sorted(set(clock_to_output[slower]) & set(clock_to_output[faster]))
        not_faster = [name for name in common if clock_to_output[faster][name] >= clock_to_output[slower][name]]
        report(f"{faster} view faster than {slower}", common and not not_faster,
               f"clock to output shorter at all {len(common)} outputs" if common and not not_faster
               else f"{len(not_faster)} of {len(common)} outputs not shorter, first {not_faster[:4]}")

    for entry in args.sdc:
        mode, path = entry.split("=", 1)
        with open(path) as handle:
            text = handle.read()
        clocks = set(re.findall(r"create_clock\b[^\n]*-name\s+\{?(\w+)", text))
        report(f"{mode} constraints clocks", "clk" in clocks, ", ".join(sorted(clocks)) or "none")

    for key in sorted(pending):
        results.append(False)
        print(f"FAIL {key}: listed in {args.pending}, but no such item was checked")

    failed = results.count(False)
    print(f"handoff: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
