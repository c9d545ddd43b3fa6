"""Turns the wires of every net that an ECO leaves alone into special wires, so that the router keeps them."""
import argparse
import os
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


def hold(net):
    wire = net.getWire()
    special = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shapes = 0
    while paths.getNextPath(path):
        piece = odb.dbWirePathShape()
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                odb.dbSBox_create(special, via, piece.point.getX(), piece.point.getY(), "NONE")
            else:
                odb.dbSBox_create(special, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(),
                                  "NONE")
            shapes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], help="abstracts of hardened blocks")
    parser.add_argument("--routed", required=True, help="file of the nets that are routed again, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    for lef in [os.path.join(KIT, name) for name in LEFS] + args.lef:
        odb.read_lef(db, lef)
    odb.read_def(db.getTech(), args.def_path)
    block = db.getChip().getBlock()
    with open(args.routed) as handle:
        routed = {line.strip() for line in handle if line.strip()}

    missing = [name for name in routed if block.findNet(name) is None]
    if missing:
        print(f"hold: nets to route are not in the design: {', '.join(sorted(missing)[:5])}")
        sys.exit(1)
    held = 0
    shapes = 0
    for net in block.getNets():
        if net.isSpecial() or net.getName() in routed or net.getWire() is None:
            continue
        shapes += hold(net)
        held += 1
    odb.write_def(block, args.out)
    print(f"hold: {held} nets held as {shapes} special shapes, {len(routed)} nets left to route")


main()
