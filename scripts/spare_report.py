"""Counts the spare-cell islands of a placed level and measures their area, leakage and reach."""
import argparse
import glob
import gzip
import math
import os
import re
import sys

import odb

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")
LIBERTY = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeram_256x128.lef", "fakeram7_64x256.lef"]
LIBRARIES = {"INVBUF": "lib.gz", "SIMPLE": "lib.gz", "AO": "lib.gz", "OA": "lib.gz", "SEQ": "lib"}
MICROWATTS = {"f": 1e-9, "p": 1e-6, "n": 1e-3, "u": 1.0, "m": 1e3, "": 1e6}
REGISTERS = ("SDF", "DFF", "DHL", "DLL", "ICG")

lines = []
failures = []


def say(text):
    print(text)
    lines.append(text)


def fail(reason):
    say(f"FAIL {reason}")
    failures.append(reason)


def read_kinds(path):
    with open(path) as handle:
        text = handle.read()
    island = re.search(r"set\s+spare_island\s*\{([^}]*)\}", text)
    vt = re.search(r"set\s+spare_vt\s+(\S+)", text)
    words = island.group(1).split() if island else []
    if not words or len(words) % 2 or not vt:
        raise ValueError(f"no spare_island pairs or spare_vt in {path}")
    return {label: cell + vt.group(1) for label, cell in zip(words[::2], words[1::2])}


def read_islands(path):
    with open(path) as handle:
        rows = [line.split() for line in handle if line.strip()]
    counts = [int(row[1]) for row in rows if row[0] == "islands"]
    if not counts:
        raise ValueError(f"no islands line in {path}")
    return [row[1] for row in rows if row[0] == "island"], counts[0]


def read_leakage(corner, masters):
    leakage, units = {}, set()
    for library, suffix in LIBRARIES.items():
        found = glob.glob(os.path.join(LIBERTY, f"asap7sc7p5t_{library}_LVT_{corner}_nldm_*.{suffix}"))
        if len(found) != 1:
            raise FileNotFoundError(f"{len(found)} {library} LVT {corner} Liberty files in {LIBERTY}")
        with (gzip.open if suffix.endswith("gz") else open)(found[0], "rt") as handle:
            text = handle.read()
        unit = re.search(r'leakage_power_unit\s*:\s*"?\s*([\d.]+)\s*([fpnum]?)W', text)
        if not unit:
            raise ValueError(f"no leakage_power_unit in {found[0]}")
        units.add(unit.group(1) + unit.group(2) + "W")
        starts = list(re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M))
        for start, end in zip(starts, starts[1:] + [None]):
            if start.group(1) not in masters:
                continue
            body = text[start.end():end.start() if end else len(text)]
            # The kit's cells carry no cell_leakage_power, so their leakage_power groups without a
            # when condition stand in for it, summed over the supply pins.
            values = re.findall(r"\bcell_leakage_power\s*:\s*([-+\d.eE]+)", body) or \
                [re.search(r"value\s*:\s*([-+\d.eE]+)", group).group(1)
                 for group in re.findall(r"leakage_power\s*\(\s*\)\s*\{([^{}]*)\}", body) if "when" not in group]
            if values:
                leakage[start.group(1)] = sum(map(float, values)) * float(unit.group(1)) * MICROWATTS[unit.group(2)]
    if masters - set(leakage):
        raise LookupError(f"no {corner} leakage for {', '.join(sorted(masters - set(leakage)))}")
    return leakage, units


def load(def_path, extra_lefs):
    for path in [def_path] + extra_lefs:
        if not os.path.isfile(path):
            raise FileNotFoundError(path)
    db = odb.dbDatabase.create()
    for lef in [os.path.join(KIT, name) for name in LEFS] + extra_lefs:
        odb.read_lef(db, lef)
    odb.read_def(db.getTech(), def_path)
    return db.getChip().getBlock()


def check_islands(block, kinds, named, count):
    cells = {}
    for inst in block.getInsts():
        if inst.getName().startswith("spare_"):
            island, _, label = inst.getName()[len("spare_"):].partition("_")
            cells.setdefault(island, {})[label] = inst
    say(f"islands: {len(cells)} in the DEF, {len(named)} named in the report, {count} counted")
    for island in named:
        found = cells.get(island, {})
        missing = [label for label in kinds if label not in found]
        wrong = [f"{label} {inst.getMaster().getName()}" for label, inst in sorted(found.items())
                 if kinds.get(label) != inst.getMaster().getName()]
        if missing:
            fail(f"island {island} " + ("is not in the DEF" if not found else f"lacks {', '.join(missing)}"))
        if wrong:
            fail(f"island {island} holds wrong masters: {', '.join(wrong)}")
    if set(cells) - set(named):
        fail(f"spare cells of islands the report does not name: {', '.join(sorted(set(cells) - set(named)))}")
    if len(cells) != count:
        fail(f"{len(cells)} islands in the DEF, {count} in the islands report")

    # tie-low inputs, open outputs
    tie = [label for label, master in kinds.items() if master.startswith("TIELO")]
    wrong = []
    for island, found in sorted(cells.items()):
        for label, inst in sorted(found.items()):
            for iterm in inst.getITerms():
                net = iterm.getNet().getName() if iterm.getNet() else None
                expected = f"spare_{island}_low" if iterm.isInputSignal() or label in tie else None
                if iterm.getMTerm().getSigType() not in ("POWER", "GROUND") and net != expected:
                    wrong.append(f"{inst.getName()}/{iterm.getMTerm().getName()} on {net or 'nothing'}")
    if wrong:
        fail(f"{len(wrong)} spare pins off the tie-low net or not open: {', '.join(wrong[:6])}")
    return cells


def summary(block, cells, kinds):
    micron = block.getDbUnitsPerMicron()
    leakage = {corner: read_leakage(corner, set(kinds.values())) for corner in ("TT", "SS")}
    say(f"leakage unit in the Liberty: {', '.join(sorted(leakage['TT'][1] | leakage['SS'][1]))}")
    say(f"{'kind':8} {'master':22} {'count':>6} {'area um2':>9} {'TT uW':>9} {'SS uW':>9}")
    totals = [0, 0.0, 0.0, 0.0]
    for label, master in kinds.items():
        count = sum(1 for found in cells.values() if label in found and found[label].getMaster().getName() == master)
        cell = block.getDataBase().findMaster(master)
        row = [count, count * cell.getWidth() * cell.getHeight() / micron / micron,
               count * leakage["TT"][0][master], count * leakage["SS"][0][master]]
        totals = [total + value for total, value in zip(totals, row)]
        say(f"{label:8} {master:22} {row[0]:6d} {row[1]:9.2f} {row[2]:9.4f} {row[3]:9.4f}")
    say(f"{'total':8} {'':22} {totals[0]:6d} {totals[1]:9.2f} {totals[2]:9.4f} {totals[3]:9.4f}")


def reach(block, cells, limit):
    micron = block.getDbUnitsPerMicron()

    def centre(inst):
        box = inst.getBBox()
        return (box.xMin() + box.xMax()) / 2 / micron, (box.yMin() + box.yMax()) / 2 / micron

    # island centres from the placed cells
    places = {}
    for island, found in cells.items():
        points = [centre(inst) for inst in found.values() if inst.isPlaced()]
        if points:
            places[island] = [sum(axis) / len(points) for axis in zip(*points)]
    registers = [inst for inst in block.getInsts() if not inst.getName().startswith("spare_")
                 and not inst.getMaster().isBlock() and inst.getMaster().getName().startswith(REGISTERS)]
    if not places or not registers:
        fail(f"reach not measured: {len(places)} placed islands, {len(registers)} registers")
        return
    distances = []
    for inst in registers:
        x, y = centre(inst)
        distances.append(min((math.hypot(x - place[0], y - place[1]), inst.getName(), island)
                             for island, place in places.items()))
    distance, name, island = max(distances)
    beyond = sum(1 for item in distances if item[0] > limit)
    say(f"farthest register: {name}, {distance:.2f} um from island {island}")
    say(f"registers: {len(registers)}, {beyond} beyond {limit:g} um (straight line, centre to island centre)")
    if distance > limit:
        fail(f"register {name} is {distance:.2f} um from the nearest island, limit {limit:g} um")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=["slice", "top"], required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--islands", required=True, help="the flow's spare island report")
    parser.add_argument("--lef", action="append", default=[], help="abstracts of hardened blocks")
    parser.add_argument("--max-distance", type=float, required=True, help="um")
    parser.add_argument("--spares", default="flow/common/spares.tcl")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    say(f"spare report, {args.level} level: {args.def_path}")
    try:
        kinds = read_kinds(args.spares)
        named, count = read_islands(args.islands)
        block = load(args.def_path, args.lef)
        cells = check_islands(block, kinds, named, count)
        summary(block, cells, kinds)
        reach(block, cells, args.max_distance)
        status = 1 if failures else 0
    except Exception as error:
        say(f"FAIL unreadable: {type(error).__name__}: {error}")
        status = 2
    say(f"spare report: {'FAIL' if status else 'PASS'}")
    try:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    except OSError as error:
        print(f"FAIL unwritable: {error}")
        status = 2
    sys.exit(status)


main()
