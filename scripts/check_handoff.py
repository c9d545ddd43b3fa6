#!/usr/bin/env python3
import argparse
import csv
import re
import sys

from abstract_table import read_abstract, read_table

CLOCKS = {"clk", "pclk"}
PIN_COLUMNS = ("port", "direction", "edge", "layer", "x_um", "y_um")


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


# positions in nanometres, the 0.001 um grid of the layouts
def read_pin_rows(path):
    with open(path) as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    if not rows or set(PIN_COLUMNS) - set(rows[0]):
        raise ValueError(f"{path}: no rows under the columns {','.join(PIN_COLUMNS)}")
    return {row["port"]: (row["direction"], row["edge"], row["layer"],
                          round(float(row["x_um"]) * 1000), round(float(row["y_um"]) * 1000)) for row in rows}


def um(value):
    return f"{value / 1000:.3f}"


def differences(current, reference, show):
    lines = []
    for name in sorted(set(current) | set(reference)):
        if name not in current:
            lines.append(f"{name} missing")
        elif name not in reference:
            lines.append(f"{name} not in the reference")
        elif current[name] != reference[name]:
            lines.append(f"{name} {show(current[name])}, reference {show(reference[name])}")
    return lines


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
    parser.add_argument("--reference-pins", help="pin map of a release that the chip has placed, "
                        "whose ports the pin map must keep with the same direction, edge, layer and position")
    parser.add_argument("--reference-abstract", help="table of that release's abstract by scripts/abstract_table.py, "
                        "whose outline, pin shapes and blockage extents the abstract must keep")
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
        # passed can be an empty list or dict, which results.count(False) would not count
        results.append(bool(passed))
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

    # The chip has placed the reference release, so every pin must stay where it was to the nanometre.
    def compare(name, current, reference, things, agreed, show):
        found = differences(current, reference, show)
        report(name, reference and not found, agreed if not found else
               f"{len(found)} of {len(set(current) | set(reference))} {things} differ, first " + "; ".join(found[:3]))

    if args.reference_pins:
        reference = read_pin_rows(args.reference_pins)
        compare("pin map against reference", read_pin_rows(args.pins), reference, "ports",
                f"{len(reference)} ports keep their direction, edge, layer and position",
                lambda pin: f"{' '.join(pin[:3])} ({um(pin[3])}, {um(pin[4])})")

    if args.reference_abstract:
        current = read_abstract(args.lef)
        reference = read_table(args.reference_abstract)
        outlines = [{"macro": abstract["macro"], "width_um": um(abstract["size"][0]), "height_um": um(abstract["size"][1])}
                    for abstract in (current, reference)]
        compare("abstract outline against reference", *outlines, "fields",
                f"{reference['macro']} of {outlines[1]['width_um']} by {outlines[1]['height_um']} um", str)
        supply_names = {"VDD", "VSS"}
        signal_pins = [{name: shapes for name, shapes in abstract["pins"].items() if name not in supply_names}
                       for abstract in (current, reference)]
        compare("abstract pins against reference", *signal_pins, "pins",
                f"{len(signal_pins[1])} signal pins keep their layers and shapes",
                lambda shapes: ", ".join(f"{layer} ({' '.join(um(value) for value in box)})" for layer, *box in shapes))
        # Supply pins may grow with the grid, since the chip joins them anywhere on the reference's
        # shapes, but every reference shape must lie inside a shape of the same pin and layer.
        uncovered = []
        for name in sorted(supply_names):
            for layer, *box in reference["pins"].get(name, []):
                if not any(shape_layer == layer and shape[0] <= box[0] and shape[1] <= box[1]
                           and shape[2] >= box[2] and shape[3] >= box[3]
                           for shape_layer, *shape in current["pins"].get(name, [])):
                    uncovered.append(f"{name} {layer} ({' '.join(um(value) for value in box)})")
        covered = sum(len(reference["pins"].get(name, [])) for name in supply_names)
        report("abstract supply pins against reference", covered and not uncovered,
               f"every one of {covered} reference supply shapes lies inside a supply pin" if not uncovered
               else f"{len(uncovered)} of {covered} reference supply shapes uncovered, first " + "; ".join(uncovered[:3]))
        compare("abstract blockages against reference", current["obstructions"], reference["obstructions"], "layers",
                f"blockages on {len(reference['obstructions'])} layers keep their extent",
                lambda box: f"({' '.join(um(value) for value in box)})")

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
