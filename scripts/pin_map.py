#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

EDGES = ("north", "east", "south", "west")
SHAPE = re.compile(r"^\+ LAYER (\S+)(?: (?:MASK \d+|SPACING \d+|DESIGNRULEWIDTH \d+))* "
                   r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$")
PLACEMENT = re.compile(r"^\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (F?[NSEW])$")


def fail(message):
    raise SystemExit(f"pin_map: {message}")


# DEF orientations as maps of a point in the pin's own frame
def orient(orientation, x, y):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orientation]


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"{path} has no UNITS, rectangular DIEAREA or PINS section")
    statements = [" ".join(part.split()) for part in section.group(2).split(";")]
    statements = [statement for statement in statements if statement]
    if len(statements) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} pins and holds {len(statements)}")
    return int(units.group(1)), [int(value) for value in die.groups()], statements


# name, direction, use and the ports of one pin, each port a list of shapes and a placement
def parse_pin(statement):
    match = re.match(r"^- (\S+) (.*)$", statement)
    if not match:
        fail(f"can't read pin statement: {statement}")
    name, rest = match.groups()
    direction = re.search(r"\+ DIRECTION (\S+)", rest)
    use = re.search(r"\+ USE (\S+)", rest)
    ports = []
    for chunk in re.split(r"\+ (?=LAYER|POLYGON|VIA|PLACED|FIXED|COVER|PORT)", rest):
        chunk = chunk.strip()
        if chunk == "PORT" or not ports and chunk.startswith(("LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER")):
            ports.append({"shapes": [], "placement": None})
        if chunk == "PORT":
            continue
        if chunk.startswith("LAYER"):
            shape = SHAPE.match("+ " + chunk)
            if not shape:
                fail(f"can't read a shape of pin {name}: {chunk}")
            ports[-1]["shapes"].append((shape.group(1), *(int(value) for value in shape.groups()[1:])))
        elif chunk.startswith(("PLACED", "FIXED", "COVER")):
            placement = PLACEMENT.match("+ " + chunk)
            if not placement:
                fail(f"can't read the placement of pin {name}: {chunk}")
            ports[-1]["placement"] = (int(placement.group(1)), int(placement.group(2)), placement.group(3))
        elif chunk.startswith(("POLYGON", "VIA")):
            fail(f"pin {name} has a {chunk.split()[0]} shape, which this map can't place")
    return name, direction.group(1) if direction else None, use.group(1) if use else "SIGNAL", ports


def locate(name, ports, die):
    if len(ports) != 1:
        fail(f"pin {name} has {len(ports)} ports, not one")
    port = ports[0]
    if not port["shapes"] or port["placement"] is None:
        fail(f"pin {name} has no placed shape")
    x0, y0, orientation = port["placement"]
    boxes = []
    for layer, *corners in port["shapes"]:
        ax, ay = orient(orientation, corners[0], corners[1])
        bx, by = orient(orientation, corners[2], corners[3])
        boxes.append((layer, x0 + min(ax, bx), y0 + min(ay, by), x0 + max(ax, bx), y0 + max(ay, by)))
    layers = sorted({box[0] for box in boxes})
    left = min(box[1] for box in boxes)
    bottom = min(box[2] for box in boxes)
    right = max(box[3] for box in boxes)
    top = max(box[4] for box in boxes)
    touches = [edge for edge, hit in zip(EDGES, (top == die[3], right == die[2], bottom == die[1], left == die[0])) if hit]
    if len(touches) != 1:
        where = "no edge" if not touches else " and ".join(touches)
        fail(f"pin {name} ({left} {bottom} {right} {top}) touches {where} of the die {die}")
    return touches[0], layers, (left + right) / 2, (top + bottom) / 2


# along each edge in the direction of increasing x or y
def sort_key(row):
    edge, x, y = row[2], row[4], row[5]
    return (EDGES.index(edge), x if edge in ("north", "south") else y)


def main():
    parser = argparse.ArgumentParser(description="writes the port map of a routed block from its DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    micron, die, statements = read_def(args.def_file)
    rows = []
    supplies = 0
    for statement in statements:
        name, direction, use, ports = parse_pin(statement)
        if use in ("POWER", "GROUND"):
            supplies += 1
            continue
        if direction not in ("INPUT", "OUTPUT", "INOUT"):
            fail(f"pin {name} has no direction")
        edge, layers, x, y = locate(name, ports, die)
        rows.append([name, direction.lower(), edge, " ".join(layers), (x - die[0]) / micron, (y - die[1]) / micron])
    if not rows:
        fail(f"{args.def_file} has no signal pins")
    rows.sort(key=sort_key)

    with open(args.out, "w", newline="") as handle:
        handle.write(f"# generated by scripts/pin_map.py from {args.def_file}, do not edit\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["port", "direction", "edge", "layer", "x_um", "y_um"])
        for row in rows:
            writer.writerow(row[:4] + [f"{row[4]:.3f}", f"{row[5]:.3f}"])
    counts = {edge: sum(1 for row in rows if row[2] == edge) for edge in EDGES}
    summary = ", ".join(f"{counts[edge]} {edge}" for edge in EDGES)
    print(f"pin_map: {len(rows)} signal pins ({summary}), {supplies} supply pins left out, in {args.out}")


if __name__ == "__main__":
    sys.exit(main())
