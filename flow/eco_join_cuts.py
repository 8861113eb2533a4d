# ECO stage, between the first part (flow/eco.tcl) and the second (flow/eco_cells.tcl): joins the
# wire pieces that the routing stage's detailed router left cut on a pin, so that the ECO's
# detailed route does not stop on that pin with DRT-1231 ("pin has no access point").
#
# The router writes every straight piece of a wire as a path of its own and cuts a piece where it
# crosses a boundary of one of its workers (squares of 7 gcells of 570 database units, their grid
# moved by 0, 2 and 5 gcells in its first three passes). The two pieces share an end on the line,
# often written with no extension (a truncated end). Where such an end lies on a pin of the
# wire's own net, a later detailed
# route of the database takes the pin into the worker beyond the line and stops when none of the
# pin's access points lies inside that worker (runs/release-1.2a.rst). This script puts the two
# collinear pieces that meet at such an end back into one piece, from the far end of the one to
# the far end of the other, each far end keeping its extension, so that the joined piece covers
# exactly what the two covered. A cut end that a via, a patch or a third piece also uses, or whose
# joined piece would need an end extension other than none or half the width, is left as it is
# and listed. Ends on a line written with the default extension are not joined: in the first
# ECO of release 1.2 they had been, and 6 of those 46 joined pieces, each ending 3 units past the
# line with an extension of 6, lost their piece in the ECO's route and left their pins open.
#
# Each wire is read through OpenROAD's decoder, with the corners of the router's patch rectangles
# taken from the wire's raw data (the decoder gives them only as output arguments, which the
# Python interface cannot take), and written again through the encoder. Before anything is
# changed, every wire of the database is read and written into a scratch net and compared with
# the original operation by operation, so that a wire the script would not reproduce exactly
# stops it. After the joins, each changed wire is read back and compared with what was meant.
#
# Run in OpenROAD's Python:
#   openroad -exit -no_splash -threads 1 -python flow/eco_join_cuts.py IN.odb OUT.odb LIST.txt
# LIST.txt gets one line for each pin that still has a cut end of its net on its shape, with the
# pin's preferred access point off the line, after the joins (the pins that can still stop the
# ECO's detailed route); it is empty when every such end was joined.
#
# Self-test (make eco-join-selftest): with ECO_JOIN_SELFTEST=roundtrip the script leaves one patch
# rectangle out of the first wire that holds one before the round-trip comparison, and with
# ECO_JOIN_SELFTEST=cover it shortens the first joined piece by one database unit before the cover
# comparison. Each must stop the script with its own message; the self-test passes only then.
import os
import sys
from collections import defaultdict

import odb

GCELL = 570
WORKER = 7 * GCELL
OFFSETS = [0, -2, -5]
D = odb.dbWireDecoder
WOP_OPCODE_MASK = 0x1F
WOP_RECT = 14


SELFTEST = os.environ.get("ECO_JOIN_SELFTEST", "")
if SELFTEST not in ("", "roundtrip", "cover"):
    raise SystemExit(f"eco join: ECO_JOIN_SELFTEST={SELFTEST} is not a self-test")


def fail(text):
    if SELFTEST:
        expected = {"roundtrip": "does not come back exactly", "cover": "does not cover the two"}[SELFTEST]
        if expected in text:
            print(f"eco join selftest: {SELFTEST}: the script stopped as it must: {text}")
            raise SystemExit(0)
        raise SystemExit(f"eco join selftest: {SELFTEST}: stopped on something else: {text}")
    raise SystemExit(f"eco join: {text}")


def on_boundary(value):
    return any((value - offset * GCELL) % WORKER == 0 for offset in OFFSETS)


def raw(wire):
    return [(wire.getOpcode(i), wire.getData(i)) for i in range(wire.length())]


def decode(wire):
    """The wire as a list of paths [header, items]: header ("path", layer, wire type, rule or
    None), items ("point", x, y) or ("point", x, y, ext), ("via", tech via) or ("rect", dx1, dy1,
    dx2, dy2). Any other operation stops the script."""
    data = raw(wire)
    rects = [i for i, (op, _) in enumerate(data) if (op & WOP_OPCODE_MASK) == WOP_RECT]
    decoder = D()
    decoder.begin(wire)
    paths = []
    seen_rects = 0
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            if seen_rects != len(rects):
                fail(f"net {wire.getNet().getName()}: {len(rects)} patch rectangles in the raw data, "
                     f"{seen_rects} decoded")
            return paths
        if op == D.PATH:
            paths.append([("path", decoder.getLayer(), decoder.getWireType(), None), []])
        elif not paths:
            fail(f"net {wire.getNet().getName()}: operation {op} ahead of the first path")
        elif op == D.RULE:
            header = paths[-1][0]
            if paths[-1][1] or header[3] is not None:
                fail(f"net {wire.getNet().getName()}: a width rule after a path's first point")
            paths[-1][0] = (header[0], header[1], header[2], decoder.getRule())
        elif op == D.POINT:
            x, y = decoder.getPoint()
            paths[-1][1].append(("point", x, y))
        elif op == D.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
            paths[-1][1].append(("point", x, y, ext))
        elif op == D.TECH_VIA:
            paths[-1][1].append(("via", decoder.getTechVia()))
        elif op == D.RECT:
            index = rects[seen_rects]
            seen_rects += 1
            paths[-1][1].append(("rect",) + tuple(data[index + k][1] for k in range(4)))
        else:
            fail(f"net {wire.getNet().getName()}: wire operation {op} is not handled")


def encode(wire, paths):
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for header, items in paths:
        _, layer, wire_type, rule = header
        if rule is None:
            encoder.newPath(layer, wire_type)
        else:
            encoder.newPath(layer, wire_type, rule)
        for item in items:
            if item[0] == "point":
                encoder.addPoint(*item[1:])
            elif item[0] == "via":
                encoder.addTechVia(item[1])
            else:
                encoder.addRect(*item[1:])
    encoder.end()


def same(a, b):
    """Two decoded wires equal item by item (objects compared by identity of their ids)."""
    def key(paths):
        out = []
        for header, items in paths:
            rule = None if header[3] is None else header[3].getId()
            out.append((header[1].getId(), header[2], rule,
                        tuple(i if i[0] != "via" else ("via", i[1].getId()) for i in items)))
        return out
    return key(a) == key(b)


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
                fail(f"orientation {orient} of {inst.getName()} is not handled")
            rects.append((layer.getName(), lx + box.xMin(), ly + y0, lx + box.xMax(), ly + y1))
    return rects


def net_pins(net):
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
    return pins


def pin_name(iterm):
    return iterm.getInst().getName() + "/" + iterm.getMTerm().getName()


def pieces(paths):
    """The plain two-point pieces by path index as (layer name, p0, p1), and every point that a
    via or a patch uses or that ends a piece of any other path."""
    plain = {}
    busy = defaultdict(int)
    for index, (header, items) in enumerate(paths):
        points = [i for i in items if i[0] == "point"]
        if len(items) == 2 and len(points) == 2:
            plain[index] = (header[1].getName(), points[0], points[1])
        else:
            layer = header[1].getName()
            for item in items:
                if item[0] == "point":
                    busy[(layer, item[1], item[2])] += 1
                elif item[0] == "via":
                    via = item[1]
                    for name in (via.getBottomLayer().getName(), via.getTopLayer().getName()):
                        for p in points:
                            busy[(name, p[1], p[2])] += 1
                    layer = via.getTopLayer().getName() if layer == via.getBottomLayer().getName() \
                        else via.getBottomLayer().getName()
    return plain, busy


def cut_ends(net, paths, pins):
    """Cut ends on the boundary lines that lie on a pin of the net with the pin's preferred access
    point off the line: {(layer, x, y): [pins]}. Only an end written with no extension counts,
    since the router takes only such an end for a cut of its own (a truncated end); an end with
    the default extension on a boundary line is an ordinary end to it."""
    found = defaultdict(list)
    for header, items in paths:
        layer = header[1].getName()
        points = [i for i in items if i[0] == "point" and len(i) == 4 and i[3] == 0]
        for p in points:
            x, y = p[1], p[2]
            for iterm, rects, ap in pins:
                if not any(r[0] == layer and r[1] <= x <= r[3] and r[2] <= y <= r[4] for r in rects):
                    continue
                for offset in OFFSETS:
                    on_x = (x - offset * GCELL) % WORKER == 0 and (ap is None or ap[0] != x)
                    on_y = (y - offset * GCELL) % WORKER == 0 and (ap is None or ap[1] != y)
                    if (on_x or on_y) and iterm not in found[(layer, x, y)]:
                        found[(layer, x, y)].append(iterm)
    return found


def span(piece, axis, half):
    """The interval that a straight piece covers along its axis, extensions included."""
    _, p0, p1 = piece
    ends = []
    for p in (p0, p1):
        ends.append((p[axis], half if len(p) == 3 else p[3]))
    (a, ea), (b, eb) = sorted(ends)
    return a - ea, b + eb


def join(net, paths, pins):
    """Joins what can be joined; returns (new paths or None, [(pin, layer, x, y, reason)])."""
    ends = cut_ends(net, paths, pins)
    if not ends:
        return None, []
    plain, busy = pieces(paths)
    by_end = defaultdict(list)
    for index, (layer, p0, p1) in plain.items():
        for p in (p0, p1):
            by_end[(layer, p[1], p[2])].append(index)
    paths = [list(p) for p in paths]
    removed = set()
    log = []
    for (layer, x, y), iterms in sorted(ends.items()):
        indices = by_end.get((layer, x, y), [])
        why = None
        if busy.get((layer, x, y)):
            why = "a via, a patch or a longer path uses the end"
        elif len(indices) != 2:
            why = f"{len(indices)} plain pieces end there"
        elif set(indices) & removed:
            why = "a piece there was joined already"
        if why is None:
            a, b = sorted(indices)
            _, a0, a1 = plain[a]
            _, b0, b1 = plain[b]
            far_a = a0 if (a1[1], a1[2]) == (x, y) else a1
            far_b = b0 if (b1[1], b1[2]) == (x, y) else b1
            header_a, header_b = paths[a][0], paths[b][0]
            if header_a[1].getId() != header_b[1].getId() or \
                    (header_a[3] is None) != (header_b[3] is None) or \
                    (header_a[3] is not None and header_a[3].getId() != header_b[3].getId()) or \
                    header_a[2] != header_b[2]:
                why = "the pieces differ in layer, width rule or type"
            elif far_a[2] == y == far_b[2] and min(far_a[1], far_b[1]) < x < max(far_a[1], far_b[1]):
                axis = 1
            elif far_a[1] == x == far_b[1] and min(far_a[2], far_b[2]) < y < max(far_a[2], far_b[2]):
                axis = 2
            else:
                why = "the pieces are not in line on both sides of the end"
        if why is not None:
            for iterm in iterms:
                log.append((iterm, layer, x, y, "left alone: " + why))
            continue
        rule = header_a[3]
        width = rule.getWidth() if rule is not None else header_a[1].getWidth()
        half = width // 2
        lo_a, hi_a = span(plain[a], axis, half)
        lo_b, hi_b = span(plain[b], axis, half)
        if max(lo_a, lo_b) > min(hi_a, hi_b):
            for iterm in iterms:
                log.append((iterm, layer, x, y, "left alone: the pieces do not touch"))
            continue
        reach_lo, reach_hi = min(lo_a, lo_b), max(hi_a, hi_b)
        low, high = sorted((far_a, far_b), key=lambda q: q[axis])
        ext_low, ext_high = low[axis] - reach_lo, reach_hi - high[axis]
        if ext_low < 0 or ext_high < 0:
            fail(f"net {net.getName()}: a joined piece would need a negative extension")
        # the router writes an end with no extension or with half the width; an end between the
        # two, which the union of a short piece and the default extension of the other can need,
        # was seen to lose its piece in the ECO's route (release-1.2, first ECO), so it is left
        odd = [e for e in (ext_low, ext_high) if e not in (0, half)]
        if odd:
            for iterm in iterms:
                log.append((iterm, layer, x, y, f"left alone: the joined piece would need an end "
                                                f"extension of {odd[0]}"))
            continue
        new_low = ("point", low[1], low[2]) if ext_low == half else ("point", low[1], low[2], ext_low)
        new_high = ("point", high[1], high[2]) if ext_high == half else ("point", high[1], high[2], ext_high)
        if SELFTEST == "cover":
            new_high = new_high[:axis] + (new_high[axis] - 1,) + new_high[axis + 1:]
        joined = (layer, new_low, new_high)
        if span(joined, axis, half) != (reach_lo, reach_hi):
            fail(f"net {net.getName()}: the joined piece at {layer} ({x}, {y}) does not cover the two")
        paths[a] = [header_a, [new_low, new_high]]
        plain[a] = joined
        removed.add(b)
        for iterm in iterms:
            log.append((iterm, layer, x, y, None))
    if not removed:
        return None, log
    return [p for i, p in enumerate(paths) if i not in removed], log


def main():
    if len(sys.argv) != 4:
        fail("usage: eco_join_cuts.py IN.odb OUT.odb LIST.txt")
    database = odb.dbDatabase.create()
    if odb.read_db(database, sys.argv[1]) is None:
        fail(f"{sys.argv[1]} could not be read")
    block = database.getChip().getBlock()

    # every wire must come back exactly from the decoder and the encoder
    scratch = odb.dbNet_create(block, "eco_join_scratch")
    wires = 0
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getName() == "eco_join_scratch":
            continue
        copy = scratch.getWire()
        if copy is not None:
            odb.dbWire_destroy(copy)
        copy = odb.dbWire_create(scratch)
        paths = decode(wire)
        if SELFTEST == "roundtrip":
            for path in paths:
                if any(item[0] == "rect" for item in path[1]):
                    path[1] = [item for item in path[1] if item[0] != "rect"]
                    break
        encode(copy, paths)
        if raw(copy) != raw(wire):
            fail(f"net {net.getName()}: its wire does not come back exactly through the decoder and encoder")
        wires += 1
    odb.dbNet_destroy(scratch)
    if wires == 0:
        # a placed database (a development start of the metal-only change) has nothing to join
        if SELFTEST:
            raise SystemExit(f"eco join selftest: {SELFTEST}: no routed net to test on")
        odb.write_db(database, sys.argv[2])
        open(sys.argv[3], "w").close()
        print("eco join: no routed net in the database, nothing joined")
        return
    print(f"eco join: {wires} wires read and written again exactly")

    joined = 0
    nets_changed = 0
    left = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        pins = net_pins(net)
        if not pins:
            continue
        paths = decode(net.getWire())
        new_paths, log = join(net, paths, pins)
        for iterm, layer, x, y, why in log:
            if why is None:
                print(f"eco join: {pin_name(iterm)} net {net.getName()} joined at {layer} ({x}, {y})")
                joined += 1
            else:
                print(f"eco join: {pin_name(iterm)} net {net.getName()} at {layer} ({x}, {y}) {why}")
        if new_paths is None:
            continue
        encode(net.getWire(), new_paths)
        if not same(decode(net.getWire()), new_paths):
            fail(f"net {net.getName()}: the joined wire reads back differently")
        nets_changed += 1

    # what could still stop the ECO's detailed route
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        pins = net_pins(net)
        if not pins:
            continue
        for (layer, x, y), iterms in sorted(cut_ends(net, decode(net.getWire()), pins).items()):
            for iterm in iterms:
                left.append(f"{pin_name(iterm)} {net.getName()} {layer} {x} {y}")
    with open(sys.argv[3], "w") as handle:
        handle.write("".join(line + "\n" for line in left))
    if SELFTEST:
        raise SystemExit(f"eco join selftest: {SELFTEST}: the script did not stop")
    odb.write_db(database, sys.argv[2])
    print(f"eco join: {joined} cut ends on pins joined on {nets_changed} nets, "
          f"{len(left)} pins still with a cut end on their shape")


main()
