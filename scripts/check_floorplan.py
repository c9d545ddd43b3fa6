"""Holds a placed design and its flow settings to the floorplan and scan targets."""
import argparse
import os
import re
import sys

import odb

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeram_256x128.lef",
    "fakeram7_64x256.lef",
]
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# targets by level
TARGETS = {
    "slice": {
        "start_utilization": 0.62,
        # taps, port buffers and repair by the end of placement
        "utilization_growth": 0.12,
        "top_layer": "M6",
        "supply_top_layer": "M6",
        "pin_layers": {"M4", "M6"},
        "supply_layer": "M6",
        "scan_chains": 8,
        "least_row_piece": 14.0,
    },
    "top": {
        "top_layer": "M7",
        "supply_top_layer": "M9",
        "aspect": (1.0, 1.2),
        "channel": 10.0,
        "spine_utilization": 0.66,
        "scan_chains": 4,
        "slices": {"u_slice0": ("south", "west", "R0"), "u_slice1": ("north", "west", "R0"),
                   "u_slice2": ("north", "east", "MY"), "u_slice3": ("south", "east", "MY")},
    },
}

failures = []
pending = {}
level = ""


def read_pending(path):
    rows = {}
    if os.path.isfile(path):
        with open(path) as handle:
            for line in handle:
                words = line.split(None, 1)
                if words and not words[0].startswith("#"):
                    rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def report(name, ok, detail):
    # a miss listed in signoff/pending under floorplan.LEVEL.NAME stays open, and a listed item that passes fails
    key = f"floorplan.{level}.{re.sub(r'[^a-z0-9]+', '-', name.lower()).strip('-')}"
    if key in pending:
        print(f"{'FAIL' if ok else 'OPEN'} {name}: {detail} ({key}: {pending[key]}{'; the row must go' if ok else ''})")
        if ok:
            failures.append(name)
        return
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def number(settings, name):
    if name not in settings:
        raise KeyError(f"setting {name} is missing from the flow settings")
    return float(settings[name])


def load(def_path, extra_lefs=()):
    if not os.path.isfile(def_path):
        raise FileNotFoundError(def_path)
    db = odb.dbDatabase.create()
    for lef in LEFS:
        odb.read_lef(db, os.path.join(KIT, lef))
    for lef in extra_lefs:
        if not os.path.isfile(lef):
            raise FileNotFoundError(lef)
        odb.read_lef(db, lef)
    odb.read_def(db.getTech(), def_path)
    block = db.getChip().getBlock()
    return db, block


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def layer_index(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else -1


def is_physical(master):
    return master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST") or \
        master.getName().startswith(("TAPCELL", "FILLER", "DECAP"))


def synthesized_area(db, path):
    # cells and macros of the synthesized netlist, by the area of their masters
    if not os.path.isfile(path):
        raise FileNotFoundError(path)
    area = 0.0
    found = 0
    micron = db.getTech().getDbUnitsPerMicron()
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(\w+)\s+\S+\s*\(\s*$|\s*(\w+)\s+\S+\s*\(\s*\.", line)
            if not match:
                continue
            master = db.findMaster(match.group(1) or match.group(2))
            if master is None:
                continue
            area += master.getWidth() * master.getHeight() / micron / micron
            found += 1
    if not found:
        raise ValueError(f"no cell of the kit in {path}")
    return area, found


def check_utilization(db, block, synth_path, targets):
    die = block.getCoreArea()
    core = microns(block, die.dx()) * microns(block, die.dy())
    used = 0.0
    for inst in block.getInsts():
        box = inst.getBBox()
        used += microns(block, box.getDX()) * microns(block, box.getDY())
    # the outline no longer follows the netlist, so the starting figure is measured, not read from the settings
    start_area, start_cells = synthesized_area(db, synth_path)
    start = start_area / core
    report("starting utilization", abs(start - targets["start_utilization"]) <= 0.01,
           f"{start * 100:.1f}% ({start_cells} cells and macros, {start_area:.0f} um2 of {core:.0f} um2), "
           f"target {targets['start_utilization'] * 100:.0f}%")
    share = used / core
    high = targets["start_utilization"] + targets["utilization_growth"]
    report("placed utilization", targets["start_utilization"] <= share <= high,
           f"{share * 100:.1f}% of {core:.0f} um2, between {targets['start_utilization'] * 100:.0f}% and {high * 100:.0f}%")


def check_vt(block, limit):
    cells = [i for i in block.getInsts() if not i.getMaster().isBlock() and not is_physical(i.getMaster())
             and i.getMaster().getName().find("ASAP7") >= 0]
    slvt = [i for i in cells if i.getMaster().getName().endswith("_SL")]
    if not cells:
        report("SLVT share", False, "no standard cells")
        return
    share = len(slvt) / len(cells)
    report("SLVT share", share <= limit, f"{share * 100:.1f}% of {len(cells)} cells, at most {limit * 100:.0f}%")


def check_keepouts(block, settings, targets):
    halo = number(settings, "macro_halo")
    report("macro halo setting", halo > 0, f"{halo:.2f} um")
    dbu = block.getDbUnitsPerMicron()
    margin = int(round(halo * dbu))
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    inside = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for macro in macros:
            keep = macro.getBBox()
            if box.xMin() < keep.xMax() + margin and box.xMax() > keep.xMin() - margin and \
                    box.yMin() < keep.yMax() + margin and box.yMax() > keep.yMin() - margin:
                inside += 1
                break
    report("macro keep-out", inside == 0, f"{inside} cells within {halo:.2f} um of a macro")
    core = block.getCoreArea()
    grid = int(0.048 * dbu)
    gap = int(round(number(settings, "macro_stack_gap") * dbu))
    reach = 2 * margin + int(round(targets["least_row_piece"] * dbu))

    def beside(box, other):
        return box.yMin() < other.yMax() and other.yMin() < box.yMax() and \
            (box.xMin() == other.xMax() or box.xMax() == other.xMin())

    def stacked_on(box, other):
        return box.xMin() == other.xMin() and box.xMax() == other.xMax() and box.yMin() - other.yMax() == gap

    loose = []
    for macro in macros:
        box = macro.getBBox()
        at_edge = box.xMin() == core.xMin() or box.yMin() == core.yMin() or core.yMax() - box.yMax() <= grid
        neighbours = [other.getBBox() for other in macros if other != macro]
        if not (at_edge or any(beside(box, other) or stacked_on(box, other) for other in neighbours)):
            loose.append(macro.getName())
    report("macros flush with the core edge or a neighbour", not loose, ", ".join(loose) or "all")

    # macros one above the other with no room for a tapped row between them stand exactly the stack gap apart
    wrong = []
    for lower in macros:
        for upper in macros:
            low, high = lower.getBBox(), upper.getBBox()
            if upper == lower or high.yMin() < low.yMin() or high.xMin() >= low.xMax() or high.xMax() <= low.xMin():
                continue
            space = high.yMin() - low.yMax()
            if space < reach and space != gap:
                wrong.append(f"{upper.getName()} {microns(block, space):.3f} um over {lower.getName()}")
    report("stacked macros on the stack gap", not wrong,
           "; ".join(wrong[:3]) or f"{microns(block, gap):.3f} um between every stacked pair")
    least = targets["least_row_piece"]
    short = [row.getName() for row in block.getRows() if microns(block, row.getBBox().dx()) < least]
    report("row pieces", not short, f"{len(short)} rows under {least:.0f} um")


def check_macros(block):
    banks = [i for i in block.getInsts() if i.getMaster().getName() == "fakeram_256x64"]
    points = [i for i in block.getInsts() if i.getMaster().getName() == "fakeram_256x128"]
    pairs = [i for i in block.getInsts() if i.getMaster().getName() == "fakeram7_64x256"]
    report("macro count", (len(banks), len(points), len(pairs)) == (8, 2, 1),
           f"{len(banks)} banks, {len(points)} point memories, {len(pairs)} pair tables")
    if not banks:
        return
    columns = sorted({b.getBBox().xMin() for b in banks})
    west = [b for b in banks if b.getBBox().xMin() == columns[0]]
    east = [b for b in banks if b.getBBox().xMin() != columns[0]]
    expected = [(west, "MY", "west banks"), (east, "R0", "east banks"), (points, "MY", "point memories"),
                (pairs, "R0", "pair table")]
    for group, orient, label in expected:
        wrong = [i.getName() for i in group if i.getOrient() != orient]
        report(f"orientation of {label}", group and not wrong,
               f"{len(group)} in {orient}" + (f", turned: {', '.join(wrong)}" if wrong else ""))
    order = [min(i.getBBox().xMin() for i in g) for g in (west, east, points)]
    report("macro columns west to east", len(columns) == 2 and order == sorted(order),
           "west banks, east banks, point memories")
    if pairs:
        top = pairs[0].getBBox().yMax()
        die = block.getDieArea().yMax()
        report("pair table at the north edge", die - top <= int(0.048 * block.getDbUnitsPerMicron()),
               f"{microns(block, die - top):.3f} um below the edge")


def pin_box(bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            return box
    return None


def check_pins_slice(block, targets):
    die = block.getDieArea()
    height = die.yMax() - die.yMin()
    off_edge, wrong_layer, unplaced = [], [], []
    south, north = [], []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = pin_box(bterm)
        if box is None:
            unplaced.append(bterm.getName())
            continue
        if box.xMax() != die.xMax():
            off_edge.append(bterm.getName())
        if box.getTechLayer().getName() not in targets["pin_layers"]:
            wrong_layer.append(bterm.getName())
        middle = (box.yMin() + box.yMax()) / 2 - die.yMin()
        name = bterm.getName()
        if name.startswith("smp_"):
            south.append(middle)
        elif name != "clk":
            north.append(middle)
        else:
            clock = middle
    report("pins placed", not unplaced, ", ".join(unplaced[:5]) or "all")
    report("pins on the east edge", not off_edge, ", ".join(off_edge[:5]) or "all")
    report("pin layers", not wrong_layer, ", ".join(wrong_layer[:5]) or "M4 and M6")
    report("sample pins at the south end", south and max(south) < height / 2, f"{len(south)} pins")
    report("other pins at the north end", north and min(north) > height / 2, f"{len(north)} pins")
    if "clock" in locals():
        report("clock at mid-height", abs(clock - height / 2) < 0.05 * height,
               f"{microns(block, clock):.2f} um of {microns(block, height):.2f}")
    else:
        report("clock at mid-height", False, "no clk pin")
    supply = {box.getTechLayer().getName()
              for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")
              for bpin in bterm.getBPins() for box in bpin.getBoxes()}
    report("supply pins", targets["supply_layer"] in supply,
           f"on {', '.join(sorted(supply)) or 'no layer'}")


def scan_ports(block, name):
    found = {}
    for bterm in block.getBTerms():
        match = re.match(rf"{name}\[(\d+)\]$", bterm.getName())
        if match:
            found[int(match.group(1))] = bterm
    return found


def next_links(net):
    """Scan inputs and ports that a net reaches through buffers and inverters."""
    pins, ports, nets, seen = [], [], [net], set()
    while nets:
        current = nets.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        ports += [bterm.getName() for bterm in current.getBTerms()]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster()
            if iterm.getMTerm().getName() == "SI":
                pins.append(iterm.getInst())
            elif master.getName().startswith(("BUF", "INV", "HB", "CKINV")):
                nets += [t.getNet() for t in iterm.getInst().getITerms() if t.isOutputSignal()]
    return pins, ports


def trace_chain(start):
    """Follows a chain from a scan input port to the port where it ends."""
    members = []
    net = start.getNet()
    while True:
        pins, ports = next_links(net)
        if len(pins) > 1:
            return members, [f"{len(pins)} scan inputs"]
        if not pins:
            return members, [name for name in ports if name.startswith("scan_out")]
        flop = pins[0]
        if flop in members:
            return members, ["a loop"]
        members.append(flop)
        net = flop.findITerm("QN").getNet()


SPARE_FLOPS_PER_ISLAND = 2


def spare_flops(block, covered):
    """Spare flip-flops outside every chain, after checking that each island holds its two."""
    # a spare flip-flop has no chain until an ECO uses it, so it is set aside by name, and only the
    # islands' exact count of them may be
    islands = {i.getName().split("_")[1] for i in block.getInsts() if i.getName().startswith("spare_")}
    spares = [i for i in block.getInsts() if i.getName().startswith("spare_") and i.findITerm("SI") is not None]
    expected = SPARE_FLOPS_PER_ISLAND * len(islands)
    report("spare flip-flops", len(spares) == expected,
           f"{len(spares)} in {len(islands)} islands, {expected} expected")
    return {i.getId() for i in spares} - covered


def check_scan(block, targets):
    inputs = scan_ports(block, "scan_in")
    outputs = scan_ports(block, "scan_out")
    scan_flops = [i for i in block.getInsts() if i.findITerm("SI") is not None]
    plain = [i for i in block.getInsts() if i.getMaster().getName().startswith(("DFF", "DHL", "DLL"))]
    report("flops are scan flops", not plain and scan_flops,
           f"{len(scan_flops)} scan flops, {len(plain)} plain")
    report("scan ports", len(inputs) == targets["scan_chains"] and len(outputs) == targets["scan_chains"],
           f"{len(inputs)} in, {len(outputs)} out")
    covered = set()
    lengths = []
    for bit, port in sorted(inputs.items()):
        members, ends = trace_chain(port)
        lengths.append(len(members))
        expected = f"scan_out[{bit}]"
        report(f"scan chain {bit}", members and expected in ends and not covered & {m.getId() for m in members},
               f"{len(members)} flops from scan_in[{bit}] to {', '.join(ends) or 'nothing'}")
        covered |= {m.getId() for m in members}
    set_aside = spare_flops(block, covered)
    report("every scan flop in a chain", len(covered) == len(scan_flops) - len(set_aside),
           f"{len(covered)} of {len(scan_flops)}, {len(set_aside)} unused spares set aside")
    if lengths and min(lengths) > 0:
        report("chain balance", max(lengths) <= 1.05 * min(lengths) + 1, f"{min(lengths)} to {max(lengths)} flops")
    enable = block.findBTerm("scan_en")
    loads = 0
    if enable is not None and enable.getNet() is not None:
        loads = len([t for t in enable.getNet().getITerms() if t.isInputSignal()])
    report("scan_en buffered", 0 < loads <= 64, f"the port drives {loads} pins")


def check_layers(block, settings, targets):
    top = targets["top_layer"]
    setting = settings.get("signal_layers", "")
    report("routing layer setting", setting.endswith("-" + top), f"signal_layers {setting or 'missing'}")
    above = set()
    supply_top = targets["supply_top_layer"]
    decoder = odb.dbWireDecoder()
    for net in block.getNets():
        limit = supply_top if net.getSigType() in ("POWER", "GROUND") else top
        wire = net.getWire()
        if wire is not None:
            decoder.begin(wire)
            while decoder.next() != odb.dbWireDecoder.END_DECODE:
                layer = decoder.getLayer()
                if layer is not None and layer_index(layer.getName()) > layer_index(limit):
                    above.add(f"{layer.getName()} ({net.getName()})")
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and layer_index(box.getTechLayer().getName()) > layer_index(limit):
                    above.add(f"{box.getTechLayer().getName()} ({net.getName()})")
    for bterm in block.getBTerms():
        limit = supply_top if bterm.getSigType() in ("POWER", "GROUND") else top
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if layer_index(box.getTechLayer().getName()) > layer_index(limit):
                    above.add(f"{box.getTechLayer().getName()} ({bterm.getName()})")
    report("nothing above the top layers", not above,
           ", ".join(sorted(above)[:6]) or f"signals at {top} or below, supplies at {supply_top} or below")


def check_outline(block):
    # The unit is handed over as an abstract whose blockages cover every shape, so a rail or via
    # beyond the die edge would block the edge pins from outside.
    die = block.getDieArea()

    def outside(box):
        return box.xMin() < die.xMin() or box.yMin() < die.yMin() or box.xMax() > die.xMax() or box.yMax() > die.yMax()

    shapes = {}
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if outside(box):
                    kind = "vias" if box.isVia() else box.getTechLayer().getName()
                    shapes[kind] = shapes.get(kind, 0) + 1
    for inst in block.getInsts():
        if outside(inst.getBBox()) or any(outside(iterm.getBBox()) for iterm in inst.getITerms()):
            shapes["cells"] = shapes.get("cells", 0) + 1
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            if any(outside(box) for box in bpin.getBoxes()):
                shapes["pins"] = shapes.get("pins", 0) + 1
    report("every shape inside the outline", not shapes,
           ", ".join(f"{count} {kind}" for kind, count in sorted(shapes.items())) or "supply wires, vias, cells and pins")


def check_top(block, targets):
    die = block.getDieArea()
    width, height = microns(block, die.dx()), microns(block, die.dy())
    low, high = targets["aspect"]
    report("aspect ratio", low <= width / height <= high, f"{width:.3f} x {height:.3f} um, {width / height:.3f}")

    slices = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName() == "rsu_slice"}
    report("slice instances", sorted(slices) == sorted(targets["slices"]), ", ".join(sorted(slices)) or "none")
    middle_x, middle_y = (die.xMin() + die.xMax()) / 2, (die.yMin() + die.yMax()) / 2
    for name, (row, side, orient) in targets["slices"].items():
        inst = slices.get(name)
        if inst is None:
            continue
        box = inst.getBBox()
        at_row = box.yMax() <= middle_y if row == "south" else box.yMin() >= middle_y
        at_side = box.xMax() <= middle_x if side == "west" else box.xMin() >= middle_x
        report(f"{name} place", bool(at_row and at_side and inst.getOrient() == orient),
               f"{row}-{side} {orient} expected, {inst.getOrient()} at ({microns(block, box.xMin()):.3f}, "
               f"{microns(block, box.yMin()):.3f})")
    if len(slices) == 4:
        boxes = {name: inst.getBBox() for name, inst in slices.items()}
        west = microns(block, boxes["u_slice1"].yMin() - boxes["u_slice0"].yMax())
        east = microns(block, boxes["u_slice2"].yMin() - boxes["u_slice3"].yMax())
        report("north-south channels", 0 < west <= targets["channel"] and 0 < east <= targets["channel"],
               f"{west:.3f} um west, {east:.3f} um east")
        spine_low = max(boxes["u_slice0"].xMax(), boxes["u_slice1"].xMax())
        spine_high = min(boxes["u_slice2"].xMin(), boxes["u_slice3"].xMin())
        spine = microns(block, spine_high - spine_low)
        cells = 0.0
        for inst in block.getInsts():
            box = inst.getBBox()
            master = inst.getMaster()
            if master.isBlock() or is_physical(master):
                continue
            if box.xMin() >= spine_low and box.xMax() <= spine_high:
                cells += microns(block, box.getDX()) * microns(block, box.getDY())
        strip = spine * height
        report("spine logic utilization", cells / strip >= targets["spine_utilization"],
               f"{cells / strip * 100:.1f}% of the {spine:.3f} um spine strip, target {targets['spine_utilization'] * 100:.0f}%")

    edges = {"north": [], "south": [], "west": [], "east": []}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = pin_box(bterm)
        if box is None:
            edges.setdefault("unplaced", []).append(bterm.getName())
            continue
        if box.yMax() == die.yMax():
            edges["north"].append((bterm.getName(), box))
        elif box.yMin() == die.yMin():
            edges["south"].append((bterm.getName(), box))
        elif box.xMin() == die.xMin():
            edges["west"].append((bterm.getName(), box))
        else:
            edges["east"].append((bterm.getName(), box))
    rules = [("north", ("win_", "sol_", "scan_", "clk", "rst_n")), ("south", ("smp",)),
             ("west", ("apb_", "pclk", "presetn"))]
    for edge, prefixes in rules:
        names = [name for name, _ in edges[edge]]
        wrong = [name for name in names if not name.startswith(prefixes)]
        report(f"{edge} pins", names and not wrong, f"{len(names)} pins" + (f", not expected: {', '.join(wrong[:4])}" if wrong else ""))
    report("no pin on the east edge or unplaced", not edges["east"] and not edges.get("unplaced"),
           ", ".join([n for n, _ in edges["east"]][:4] + edges.get("unplaced", [])[:4]) or "none")
    spans = []
    for slice_number in range(4):
        xs = [box.xMin() for name, box in edges["south"] if name.startswith(f"smp{slice_number}_")]
        spans.append((min(xs), max(xs)) if xs else None)
    ordered = all(spans) and all(spans[i][1] < spans[i + 1][0] for i in range(3))
    report("sample pins in slice order", ordered, "smp0 to smp3 west to east" if ordered else "overlapping or missing")
    if len(slices) == 4:
        bottom = microns(block, slices["u_slice1"].getBBox().yMin())
        top = microns(block, slices["u_slice0"].getBBox().yMax())
        ys = [microns(block, (box.yMin() + box.yMax()) / 2) for _, box in edges["west"]]
        report("APB pins at the west channel", ys and min(ys) >= top - 1.0 and max(ys) <= bottom + 1.0,
               f"{min(ys):.2f} to {max(ys):.2f} um, channel {top:.2f} to {bottom:.2f} um" if ys else "none")

    inputs = scan_ports(block, "scan_in")
    outputs = scan_ports(block, "scan_out")
    report("scan ports", len(inputs) == 36 and len(outputs) == 36, f"{len(inputs)} in, {len(outputs)} out")
    covered = set()
    for bit in range(32, 36):
        if bit not in inputs:
            report(f"scan chain {bit}", False, "no port")
            continue
        members, ends = trace_chain(inputs[bit])
        report(f"scan chain {bit}", members and f"scan_out[{bit}]" in ends,
               f"{len(members)} flops from scan_in[{bit}] to {', '.join(ends) or 'nothing'}")
        covered |= {m.getId() for m in members}
    spine_flops = [i for i in block.getInsts() if i.findITerm("SI") is not None]
    set_aside = spare_flops(block, covered)
    report("every spine scan flop in a chain", len(covered) == len(spine_flops) - len(set_aside),
           f"{len(covered)} of {len(spine_flops)}, {len(set_aside)} unused spares set aside")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=sorted(TARGETS), required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[], help="abstracts of hardened blocks")
    parser.add_argument("--synth", help="synthesized netlist, for the starting utilization")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--slvt-limit", type=float, default=0.28)
    args = parser.parse_args()
    targets = TARGETS[args.level]
    global level, pending
    level = args.level
    pending = read_pending(args.pending)
    try:
        settings = read_settings(args.settings)
        db, block = load(args.def_path, args.lef)
        if args.level == "slice":
            if not args.synth:
                raise ValueError("the slice check needs the synthesized netlist (--synth)")
            check_utilization(db, block, args.synth, targets)
            check_keepouts(block, settings, targets)
            check_macros(block)
            check_pins_slice(block, targets)
            check_scan(block, targets)
        else:
            check_top(block, targets)
            check_outline(block)
        check_layers(block, settings, targets)
        check_vt(block, args.slvt_limit)
    except Exception as error:
        print(f"FAIL unreadable: {type(error).__name__}: {error}")
        sys.exit(2)
    print(f"{len(failures)} checks failed" if failures else "all checks passed")
    sys.exit(1 if failures else 0)


main()
