# Pins on which the ECO's detailed route can stop with DRT-1231 ("pin has no access point").
#
# The routing stage's detailed router cuts a wire where it crosses the boundary of one of its
# workers (squares of 7 gcells of 570 database units, their grid moved by 0, 2 and 5 gcells in
# its first three passes) and writes the two pieces with a shared end on the line. When that end
# lies on a pin of the wire's own net, a later detailed route of the routed database (the ECO's)
# takes the pin into the worker beyond the line, and stops when none of the pin's access points
# lies inside that worker. This script lists the pins whose net has a wire end on such a line
# and on the pin's shape, where the pin's preferred access point is off the line: a superset of
# the pins that stop the router, since only the preferred access point of a pin can be read.
#
# Run in OpenROAD's Python: openroad -exit -no_splash -threads 1 -python scripts/eco_split_pins.py
#   ROUTED.odb OUT.txt
# OUT.txt gets one line a pin: the pin, its net and the grid offsets (in gcells) that cut it.
#
# On release-1.2a's routed database it listed 58 pins on 57 nets (5 at offset 0, 20 at -2, 33 at
# -5), among them all six pins that stopped that run's ECO (runs/release-1.2a.rst). It is a
# diagnostic; the ECO stage lists and joins such ends with flow/eco_join_cuts.py, which counts only
# ends written with no extension.
import sys
from collections import defaultdict

import odb

GCELL = 570
WORKER = 7 * GCELL
OFFSETS = [0, -2, -5]


def pin_rects(iterm):
    inst = iterm.getInst()
    lx, ly = inst.getLocation()
    orient = inst.getOrient()
    height = inst.getMaster().getHeight()
    rects = []
    for mpin in iterm.getMTerm().getMPins():
        for box in mpin.getGeometry():
            layer = box.getTechLayer()
            if layer is None or layer.getType() != "ROUTING":
                continue
            if orient == "R0":
                y0, y1 = box.yMin(), box.yMax()
            elif orient == "MX":
                y0, y1 = height - box.yMax(), height - box.yMin()
            else:
                raise SystemExit(f"eco_split_pins: orientation {orient} of {inst.getName()} is not handled")
            rects.append((layer.getName(), lx + box.xMin(), ly + y0, lx + box.xMax(), ly + y1))
    return rects


def wire_ends(wire):
    """Every end of a straight piece of the wire, as (layer, x, y)."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    ends = set()
    layer = None
    last = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return ends
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            last = None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if op == odb.dbWireDecoder.POINT else decoder.getPoint_ext()
            if last is not None:
                ends.add((layer, last[0], last[1]))
                ends.add((layer, point[0], point[1]))
            last = (point[0], point[1])
        elif op == odb.dbWireDecoder.TECH_VIA:
            via = decoder.getTechVia()
            bottom, top = via.getBottomLayer().getName(), via.getTopLayer().getName()
            layer = top if layer == bottom else bottom


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: eco_split_pins.py ROUTED.odb OUT.txt")
    database = odb.dbDatabase.create()
    if odb.read_db(database, sys.argv[1]) is None:
        raise SystemExit(f"eco_split_pins: {sys.argv[1]} could not be read")
    block = database.getChip().getBlock()
    found = defaultdict(set)
    nets = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        pins = []
        for iterm in net.getITerms():
            if iterm.getInst().getMaster().isBlock():
                continue
            preferred = iterm.getPrefAccessPoints()
            point = None
            if preferred:
                lx, ly = iterm.getInst().getLocation()
                offset = preferred[0].getPoint()
                point = (lx + offset[0], ly + offset[1])
            pins.append((iterm, pin_rects(iterm), point))
        if not pins:
            continue
        nets += 1
        for layer, x, y in wire_ends(net.getWire()):
            for iterm, rects, point in pins:
                if not any(r[0] == layer and r[1] <= x <= r[3] and r[2] <= y <= r[4] for r in rects):
                    continue
                for offset in OFFSETS:
                    on_x = (x - offset * GCELL) % WORKER == 0 and (point is None or point[0] != x)
                    on_y = (y - offset * GCELL) % WORKER == 0 and (point is None or point[1] != y)
                    if on_x or on_y:
                        name = iterm.getInst().getName() + "/" + iterm.getMTerm().getName()
                        found[(name, net.getName())].add(offset)
    if nets == 0:
        raise SystemExit("eco_split_pins: no routed signal net in the database")
    with open(sys.argv[2], "w") as handle:
        for (name, net), offsets in sorted(found.items()):
            handle.write(f"{name} {net} {','.join(str(o) for o in sorted(offsets))}\n")
    counts = ", ".join(f"{sum(1 for o in found.values() if off in o)} at offset {off}" for off in OFFSETS)
    print(f"eco_split_pins: {len(found)} pins on {len({n for _, n in found})} nets of {nets} routed nets ({counts})")


main()
