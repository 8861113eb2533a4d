import os
import sys

import odb

# the layout in database units, one line for each object, in one file for each kind of object;
# the lines of a kind are written in no particular order and sorted afterwards
layout = os.environ["LAYOUT"]

# reading
database = odb.dbDatabase.create()
if layout.endswith(".odb"):
    odb.read_db(database, layout)
elif layout.endswith(".def"):
    for lef in os.environ["LEF_FILES"].split():
        odb.read_lef(database, lef)
    odb.read_def(database.getTech(), layout)
else:
    sys.exit(f"archive: cannot read {layout}, wanted .odb or .def")
chip = database.getChip()
if chip is None or chip.getBlock() is None:
    sys.exit(f"archive: {layout} holds no block")
block = chip.getBlock()


def write(path):
    if path.endswith(".def"):
        odb.write_def(block, path)
    else:
        odb.write_db(database, path)


# a database for the next stage
if "DATABASE" in os.environ:
    write(os.environ["DATABASE"])
    print(f"archive: {layout} written to {os.environ['DATABASE']}")
    sys.exit(0)

# a damaged copy for the check's self-test: the first placed cell by name moved by one site,
# and one routed segment taken from the first net by name whose wire holds only segments and
# vias, each encoded as a path of its own as the detailed router writes them
if "DAMAGED" in os.environ:
    placed = sorted((inst.getName(), inst) for inst in block.getInsts()
                    if inst.getPlacementStatus() == "PLACED" and inst.getMaster().getType() == "CORE")
    inst_name, inst = placed[0]
    x, y = inst.getLocation()
    step = inst.getMaster().getSite().getWidth()
    inst.setLocation(x + step, y)
    print(f"archive: damaged instance {inst_name} moved from {x} {y} to {x + step} {y}")

    decoder = odb.dbWireDecoder
    for net in sorted(block.getNets(), key=lambda net: net.getName()):
        wire = net.getWire()
        if wire is None or net.isSpecial():
            continue
        paths = []
        reader = decoder()
        reader.begin(wire)
        opcode = reader.next()
        while opcode != decoder.END_DECODE:
            if opcode == decoder.PATH:
                paths.append([reader.getLayer(), reader.getWireType(), []])
            elif opcode == decoder.POINT and paths:
                paths[-1][2].append(("point", reader.getPoint()))
            elif opcode == decoder.TECH_VIA and paths:
                paths[-1][2].append(("via", reader.getTechVia()))
            elif opcode == decoder.ITERM and paths:
                paths[-1][2].append(("iterm", reader.getITerm()))
            elif opcode == decoder.BTERM and paths:
                paths[-1][2].append(("bterm", reader.getBTerm()))
            else:
                paths = None
                break
            opcode = reader.next()
        segments = [index for index, item in enumerate(paths or [])
                    if [kind for kind, _ in item[2]] == ["point", "point"]]
        if len(segments) > 1:
            break
    else:
        sys.exit("archive: no net fit for a removed segment")
    removed = paths.pop(segments[0])
    writer = odb.dbWireEncoder()
    writer.begin(wire)
    for layer, wire_type, items in paths:
        writer.newPath(layer, wire_type)
        for kind, value in items:
            if kind == "point":
                writer.addPoint(*value)
            elif kind == "via":
                writer.addTechVia(value)
            elif kind == "iterm":
                writer.addITerm(value)
            else:
                writer.addBTerm(value)
    writer.end()
    (x1, y1), (x2, y2) = [value for _, value in removed[2]]
    print(f"archive: damaged net {net.getName()} lost its {removed[0].getName()} segment from {x1} {y1} to {x2} {y2}")
    write(os.environ["DAMAGED"])
    sys.exit(0)

# the dump
dump = os.environ["DUMP"]
os.makedirs(dump, exist_ok=True)
files = {}


def emit(kind, *fields):
    if kind not in files:
        files[kind] = open(os.path.join(dump, kind + ".txt"), "w")
    files[kind].write(" ".join(str(field) for field in fields) + "\n")


def box(shape):
    return f"{shape.xMin()} {shape.yMin()} {shape.xMax()} {shape.yMax()}"


def name(item):
    return "-" if item is None else item.getName()


# outline, rows and tracks
emit("outline", "units", block.getDbUnitsPerMicron())
emit("outline", "die", box(block.getDieArea()))
emit("outline", "core", box(block.getCoreArea()))

for row in block.getRows():
    x, y = row.getOrigin()
    emit("rows", row.getName(), row.getSite().getName(), x, y, row.getOrient(),
         row.getDirection(), row.getSiteCount(), row.getSpacing())

for grid in block.getTrackGrids():
    layer = grid.getTechLayer().getName()
    for index in range(grid.getNumGridPatternsX()):
        emit("tracks", layer, "X", *grid.getGridPatternX(index))
    for index in range(grid.getNumGridPatternsY()):
        emit("tracks", layer, "Y", *grid.getGridPatternY(index))

# masters in use, instances and their pins
masters = set()
for inst in block.getInsts():
    master = inst.getMaster()
    masters.add(master)
    x, y = inst.getLocation()
    emit("instances", inst.getName(), master.getName(), x, y, inst.getOrient(), inst.getPlacementStatus())
    if inst.isDoNotTouch():
        emit("dont_touch", "instance", inst.getName())
    halo = inst.getHalo()
    if halo is not None:
        emit("halos", inst.getName(), box(halo), halo.isSoft())
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None:
            emit("connections", inst.getName(), iterm.getMTerm().getName(), net.getName())

for master in masters:
    emit("masters", master.getName(), master.getType(), master.getWidth(), master.getHeight(),
         len(master.getMTerms()), len(master.getObstructions()))

# block pins
for bterm in block.getBTerms():
    emit("pins", bterm.getName(), name(bterm.getNet()), bterm.getIoType(), bterm.getSigType())
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            emit("pin_shapes", bterm.getName(), bpin.getPlacementStatus(),
                 shape.getTechLayer().getName(), box(shape))

# vias that the block defines, such as the power grid's
for via in block.getVias():
    shapes = sorted(f"{shape.getTechLayer().getName()}:{box(shape)}" for shape in via.getBoxes())
    emit("via_definitions", via.getName(), len(shapes), *shapes)

# nets with their routed shapes: a segment is its layer and rectangle, a via its name and
# origin, whatever the path order in which the wire was encoded
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for net in block.getNets():
    net_name = net.getName()
    emit("nets", net_name, net.getSigType(), net.getWireType(), net.isSpecial())
    if net.isDoNotTouch():
        emit("dont_touch", "net", net_name)
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    x, y = shape.getViaXY()
                    emit("vias", net_name, via.getName(), x, y)
                else:
                    emit("wires", net_name, shape.getTechLayer().getName(), box(shape))
    for swire in net.getSWires():
        for special in swire.getWires():
            if special.isVia():
                via = special.getTechVia() or special.getBlockVia()
                x, y = special.getViaXY()
                emit("special", net_name, swire.getWireType(), "via", via.getName(), x, y)
            else:
                emit("special", net_name, swire.getWireType(), special.getWireShapeType(),
                     special.getTechLayer().getName(), box(special))

# blockages
for blockage in block.getBlockages():
    emit("blockages", "placement", box(blockage.getBBox()), name(blockage.getInstance()),
         blockage.isSoft(), blockage.getMaxDensity())
for obstruction in block.getObstructions():
    shape = obstruction.getBBox()
    emit("blockages", "routing", shape.getTechLayer().getName(), box(shape),
         name(obstruction.getInstance()), obstruction.isSlotObstruction(),
         obstruction.isFillObstruction(), obstruction.isPushedDown())

for handle in files.values():
    handle.close()
print(f"archive: {layout} dumped to {dump}, {len(files)} kinds")
