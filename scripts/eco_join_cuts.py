# Joins the wire pieces that the routing stage's detailed router left cut on a pin, so that a
# later detailed route of the database (the ECO's) does not stop on that pin with DRT-1231.
#
# The router writes every straight piece of a wire as a path of its own and cuts a piece where it
# crosses one of its workers' boundaries (scripts/eco_split_pins.py, release-1.2a). Where the cut
# end lies on a pin of the wire's own net, this script puts the two collinear pieces that meet
# there back into one piece, from the far end of the one to the far end of the other, each end
# keeping its own extension. The shapes are the same before and after. A net whose wire holds
# anything but plain paths of points and technology vias is left as it is and listed, as is a cut
# end that a via or a third piece also uses.
#
# Run in OpenROAD's Python:
#   openroad -exit -no_splash -threads 1 -python scripts/eco_join_cuts.py IN.odb OUT.odb
# It prints one line for each join and a summary line, and writes OUT.odb. It fails when the
# shapes of a changed net differ after the join or after it is read back.
#
# Not yet part of the flow. On release-1.2a's routed database it joined 12 cut ends on 12 nets
# with the shapes unchanged, and could not read 83,347 of the 122,406 wires: they hold the
# router's patch rectangles, whose corners OpenROAD's Python interface does not give (the
# decoder's getRect takes them as output arguments). The six nets that stopped that run's ECO
# are among those, so in this form it does not mend them.
import sys
from collections import defaultdict

import odb

GCELL = 570
WORKER = 7 * GCELL
OFFSETS = [0, -2, -5]
D = odb.dbWireDecoder


def on_boundary(value):
    return any((value - offset * GCELL) % WORKER == 0 for offset in OFFSETS)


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
                return None
            rects.append((layer.getName(), lx + box.xMin(), ly + y0, lx + box.xMax(), ly + y1))
    return rects


def decode(wire, tech):
    """The wire as a list of paths [layer, [items]], an item being ("point", x, y, ext) with ext
    None for the default extension, or ("via", via); None if the wire holds anything else."""
    decoder = D()
    decoder.begin(wire)
    paths = []
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            return paths
        if op == D.PATH:
            if decoder.getWireType() != "ROUTED":
                return None
            paths.append([decoder.getLayer(), []])
        elif op == D.POINT:
            x, y = decoder.getPoint()
            paths[-1][1].append(("point", x, y, None))
        elif op == D.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
            paths[-1][1].append(("point", x, y, ext))
        elif op == D.TECH_VIA:
            paths[-1][1].append(("via", decoder.getTechVia()))
        else:
            return None


def encode(wire, paths):
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for layer, items in paths:
        encoder.newPath(layer, "ROUTED")
        for item in items:
            if item[0] == "point":
                _, x, y, ext = item
                if ext is None:
                    encoder.addPoint(x, y)
                else:
                    encoder.addPoint(x, y, ext, 0)
            else:
                encoder.addTechVia(item[1])
    encoder.end()


def shapes(paths):
    """The union of the wire's pieces by layer and track, with their extensions, and its vias."""
    pieces = defaultdict(list)
    vias = []
    for layer, items in paths:
        name = layer.getName()
        half = layer.getWidth() // 2
        points = [i for i in items if i[0] == "point"]
        for index, item in enumerate(items):
            if item[0] == "via":
                last = [i for i in items[:index] if i[0] == "point"][-1]
                vias.append((item[1].getName(), last[1], last[2]))
        for a, b in zip(points, points[1:]):
            ea = half if a[3] is None else a[3]
            eb = half if b[3] is None else b[3]
            if a[2] == b[2] and a[1] != b[1]:
                lo, hi = (a, b) if a[1] < b[1] else (b, a)
                elo, ehi = (ea, eb) if a[1] < b[1] else (eb, ea)
                pieces[(name, "h", a[2])].append((lo[1] - elo, hi[1] + ehi))
            elif a[1] == b[1] and a[2] != b[2]:
                lo, hi = (a, b) if a[2] < b[2] else (b, a)
                elo, ehi = (ea, eb) if a[2] < b[2] else (eb, ea)
                pieces[(name, "v", a[1])].append((lo[2] - elo, hi[2] + ehi))
    union = {}
    for key, spans in pieces.items():
        spans.sort()
        merged = [list(spans[0])]
        for lo, hi in spans[1:]:
            if lo <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], hi)
            else:
                merged.append([lo, hi])
        union[key] = [tuple(m) for m in merged]
    return union, sorted(vias)


def join_net(net, tech):
    """Joins the cut pieces on the net's pins; returns (joins, reason left alone or None)."""
    pins = []
    for iterm in net.getITerms():
        if iterm.getInst().getMaster().isBlock():
            continue
        rects = pin_rects(iterm)
        if rects is None:
            return [], "an orientation other than R0 and MX"
        pins.append((iterm, rects))
    paths = decode(net.getWire(), tech)
    if paths is None:
        return [], "unparsed"
    # every point where a piece ends, with the pieces that end there and whether a via stands there
    ends = defaultdict(list)
    via_at = set()
    for index, (layer, items) in enumerate(paths):
        points = [i for i in items if i[0] == "point"]
        if any(i[0] == "via" for i in items):
            for p in points:
                via_at.add((p[1], p[2]))
            continue
        if len(points) == 2:
            for p in points:
                ends[(layer.getName(), p[1], p[2])].append(index)
    joins = []
    removed = set()
    for (layer, x, y), indices in ends.items():
        if not (on_boundary(x) or on_boundary(y)):
            continue
        on_pin = [iterm for iterm, rects in pins
                  if any(r[0] == layer and r[1] <= x <= r[3] and r[2] <= y <= r[4] for r in rects)]
        if not on_pin:
            continue
        if len(indices) != 2 or (x, y) in via_at or set(indices) & removed:
            joins.append((on_pin[0], layer, x, y, "left alone: %d pieces%s end there" % (
                len(indices), " and a via" if (x, y) in via_at else "")))
            continue
        a, b = indices
        pa = [i for i in paths[a][1] if i[0] == "point"]
        pb = [i for i in paths[b][1] if i[0] == "point"]
        far_a = pa[0] if (pa[1][1], pa[1][2]) == (x, y) else pa[1]
        far_b = pb[0] if (pb[1][1], pb[1][2]) == (x, y) else pb[1]
        horizontal = far_a[2] == y == far_b[2]
        vertical = far_a[1] == x == far_b[1]
        between = (min(far_a[1], far_b[1]) < x < max(far_a[1], far_b[1])) if horizontal else \
                  (min(far_a[2], far_b[2]) < y < max(far_a[2], far_b[2]))
        if not (horizontal or vertical) or not between:
            joins.append((on_pin[0], layer, x, y, "left alone: the pieces are not in line"))
            continue
        # the joined piece reaches as far as the two did, each end with the extension that gives
        # that reach (a piece's default extension at the cut can reach past the other's end)
        half = paths[a][0].getWidth() // 2
        axis = 1 if horizontal else 2
        reach_lo, reach_hi = None, None
        for piece in (pa, pb):
            (p0, p1) = sorted(piece, key=lambda q: q[axis])
            e0 = half if p0[3] is None else p0[3]
            e1 = half if p1[3] is None else p1[3]
            reach_lo = p0[axis] - e0 if reach_lo is None else min(reach_lo, p0[axis] - e0)
            reach_hi = p1[axis] + e1 if reach_hi is None else max(reach_hi, p1[axis] + e1)
        low, high = sorted((far_a, far_b), key=lambda q: q[axis])
        ext_low, ext_high = low[axis] - reach_lo, reach_hi - high[axis]
        low = (low[0], low[1], low[2], None if ext_low == half else ext_low)
        high = (high[0], high[1], high[2], None if ext_high == half else ext_high)
        paths[a] = [paths[a][0], [low, high]]
        removed.add(b)
        joins.append((on_pin[0], layer, x, y, None))
    if not removed:
        return joins, None
    return joins, (paths, removed)


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: eco_join_cuts.py IN.odb OUT.odb")
    database = odb.dbDatabase.create()
    if odb.read_db(database, sys.argv[1]) is None:
        raise SystemExit(f"eco_join_cuts: {sys.argv[1]} could not be read")
    block = database.getChip().getBlock()
    tech = database.getTech()
    joined = 0
    left = 0
    nets_changed = 0
    unparsed = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        original = decode(net.getWire(), tech)
        joins, result = join_net(net, tech)
        for iterm, layer, x, y, why in joins:
            name = iterm.getInst().getName() + "/" + iterm.getMTerm().getName()
            if why is None:
                print(f"eco_join_cuts: {name} net {net.getName()} joined at {layer} ({x}, {y})")
                joined += 1
            else:
                print(f"eco_join_cuts: {name} net {net.getName()} at {layer} ({x}, {y}) {why}")
                left += 1
        if result == "unparsed":
            unparsed += 1
            continue
        if isinstance(result, str):
            raise SystemExit(f"eco_join_cuts: net {net.getName()}: {result}")
        if result is None:
            continue
        paths, removed = result
        new_paths = [p for i, p in enumerate(paths) if i not in removed]
        if shapes(new_paths) != shapes(original):
            raise SystemExit(f"eco_join_cuts: net {net.getName()}: the joined wire's shapes differ")
        encode(net.getWire(), new_paths)
        again = decode(net.getWire(), tech)
        if again is None or shapes(again) != shapes(original):
            raise SystemExit(f"eco_join_cuts: net {net.getName()}: the wire read back differs")
        nets_changed += 1
    odb.write_db(database, sys.argv[2])
    print(f"eco_join_cuts: {joined} cut ends on pins joined on {nets_changed} nets, {left} left alone, "
          f"{unparsed} wires not read (other than plain paths and technology vias)")


main()
