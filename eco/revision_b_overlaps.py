# Routed wires against held wires and other nets' cell pins, closer than a layer's minimum spacing
# Retired with the scratch route: outside the build and CI, it runs with the flow of commit
# c517585 (Revision B ECO, "The route as it stands").
#
# The router reported no marker where run 20's sign-off found shorts and spacing misses between
# routed nets and six held nets. The scratch route therefore checks each round's routed wires
# against the held wires and the cell pins itself.
# As a script: openroad -python -exit eco/revision_b_overlaps.py DATABASE NET_LIST, which lists
# what it finds and exits 1 if it finds anything.
import math
import sys

import odb

bucket = 1000


def net_shapes(net):
    """Wire segments and via boxes of a net: (layer, x0, y0, x1, y1)"""
    shapes = []
    wire = net.getWire()
    if wire is None:
        return shapes
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                x, y = box.getViaXY()
                for part in via.getBoxes():
                    if part.getTechLayer() is not None:
                        shapes.append((part.getTechLayer(), x + part.xMin(), y + part.yMin(),
                                       x + part.xMax(), y + part.yMax()))
            else:
                shapes.append((box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


def pin_shapes(iterm):
    shapes = []
    transform = iterm.getInst().getTransform()
    for mpin in iterm.getMTerm().getMPins():
        for geometry in mpin.getGeometry():
            layer = geometry.getTechLayer()
            if layer is None:
                continue
            low = odb.Point(geometry.xMin(), geometry.yMin())
            high = odb.Point(geometry.xMax(), geometry.yMax())
            transform.apply(low)
            transform.apply(high)
            shapes.append((layer, min(low.x(), high.x()), min(low.y(), high.y()),
                           max(low.x(), high.x()), max(low.y(), high.y())))
    return shapes


def gap(a, b):
    dx = max(0, b[1] - a[3], a[1] - b[3])
    dy = max(0, b[2] - a[4], a[2] - b[4])
    if a[1] < b[3] and b[1] < a[3] and a[2] < b[4] and b[2] < a[4]:
        return -1
    return math.hypot(dx, dy)


def find_overlaps(block, routed_names):
    """Pairs of a routed net and a held net or another net's pin, closer than the layer's spacing"""
    routed = {}
    for name in routed_names:
        net = block.findNet(name)
        if net is not None and net.getWire() is not None:
            routed[name] = net
    grid = {}
    for name, net in routed.items():
        for shape in net_shapes(net):
            for bx in range(shape[1] // bucket, shape[3] // bucket + 1):
                for by in range(shape[2] // bucket, shape[4] // bucket + 1):
                    grid.setdefault((bx, by, shape[0].getName()), []).append((name, shape))

    found = {}

    def against(owner, shape, kind):
        layer = shape[0]
        spacing = layer.getSpacing()
        seen = set()
        for bx in range(shape[1] // bucket, shape[3] // bucket + 1):
            for by in range(shape[2] // bucket, shape[4] // bucket + 1):
                for name, other in grid.get((bx, by, layer.getName()), []):
                    if name == owner or (name, other) in seen:
                        continue
                    seen.add((name, other))
                    distance = gap(shape, other)
                    if distance < spacing:
                        key = (name, owner, layer.getName())
                        box = (min(shape[1], other[1]), min(shape[2], other[2]),
                               max(shape[3], other[3]), max(shape[4], other[4]))
                        if key not in found:
                            found[key] = (kind, "short" if distance < 0 else f"{distance:.0f} dbu apart", box)

    for net in block.getNets():
        if net.isSpecial() or net.getName() in routed:
            continue
        for shape in net_shapes(net):
            against(net.getName(), shape, "held wire")
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            net = iterm.getNet()
            owner = net.getName() if net is not None else None
            if net is not None and net.isSpecial():
                continue
            for shape in pin_shapes(iterm):
                against(owner, shape, f"pin {inst.getName()}/{iterm.getMTerm().getName()}")
    return [(routed_name, other, layer, kind, what, box)
            for (routed_name, other, layer), (kind, what, box) in sorted(found.items(), key=lambda item: str(item[0]))]


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: revision_b_overlaps.py DATABASE NET_LIST")
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    with open(sys.argv[2]) as listing:
        names = listing.read().split()
    micron = block.getDbUnitsPerMicron()
    overlaps = find_overlaps(block, names)
    for routed_name, other, layer, kind, what, box in overlaps:
        print(f"revision_b_overlaps: {routed_name} and {other} ({kind}) on {layer}, {what}, "
              f"at {box[0] / micron:.3f} {box[1] / micron:.3f} um")
    nets = len({routed_name for routed_name, *_ in overlaps})
    print(f"revision_b_overlaps: {len(overlaps)} pairs by layer, {nets} routed nets too close to a held wire or another net's pin")
    sys.exit(1 if overlaps else 0)
