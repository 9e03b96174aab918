# Pins that the ECO's detailed route could not reach through the old wiring (DRT-1231), found before it starts.
#
# The detailed router cuts the die into workers of 7 x 7 global-route cells, at an offset that changes from pass to
# pass, and a worker takes in every net whose wiring touches a pin inside its box; it then needs one of that pin's
# access points inside the same box. The first route leaves wires that end exactly on a global-route cell boundary
# a few nm past the pin's access point, and a worker that begins at that boundary holds the wire's end but no
# access point. This lists each such pin: an old wire touches the pin's shape on a cell boundary that is a worker
# edge for some offset, and a worker on one side of that edge holds the touch but none of the pin's access points
# (its preferred ones, and every via that the route put on the pin). Pins that have no access point recorded are
# listed apart.
#
# Run with openroad -python; EDGE_DB names the routed database and EDGE_OUT the list to write, one line a pin:
# "pin net signal_type x y", coordinates in database units.
import bisect
import os
import odb

WORKER = 7  # global-route cells along a worker's side

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["EDGE_DB"])
block = db.getChip().getBlock()
grid = block.getGCellGrid()
if grid is None:
    raise SystemExit("eco_edge_pins: the database has no global-route cell grid")
starts = {"x": list(grid.getGridX()), "y": list(grid.getGridY())}


def workers(coord, axis, offset):
    """Index of every worker along one axis whose box holds coord, for one pass offset."""
    cells = starts[axis]
    cell = bisect.bisect_right(cells, coord) - 1
    held = {(cell - offset) // WORKER}
    if coord == cells[cell] and (cell - offset) % WORKER == 0:
        held.add((cell - offset) // WORKER - 1)
    return held


def on_edge(coord, axis, offset):
    cells = starts[axis]
    cell = bisect.bisect_right(cells, coord) - 1
    return coord == cells[cell] and cell > 0 and (cell - offset) % WORKER == 0


def wire_points(wire):
    """(x, y, layer name, is_via) of every point of the wire."""
    points = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    op = decoder.next()
    while op != odb.dbWireDecoder.END_DECODE:
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
        elif op == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            points.append((x, y, layer.getName(), False))
        elif op == odb.dbWireDecoder.POINT_EXT:
            x, y, _ = decoder.getPoint_ext()
            points.append((x, y, layer.getName(), False))
        elif op in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if op == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            x, y = points[-1][0], points[-1][1]
            for end in (via.getBottomLayer(), via.getTopLayer()):
                points.append((x, y, end.getName(), True))
            layer = decoder.getLayer()
        op = decoder.next()
    return points


def pin_shapes(iterm):
    inst = iterm.getInst()
    transform = inst.getTransform()
    shapes = []
    for mpin in iterm.getMTerm().getMPins():
        for box in mpin.getGeometry():
            layer = box.getTechLayer()
            if layer is None:
                continue
            low = odb.Point(box.xMin(), box.yMin())
            high = odb.Point(box.xMax(), box.yMax())
            transform.apply(low)
            transform.apply(high)
            shapes.append((layer.getName(), min(low.x(), high.x()), min(low.y(), high.y()),
                           max(low.x(), high.x()), max(low.y(), high.y())))
    return shapes


def touching(points, shapes, vias_only=False):
    return {(x, y) for (x, y, layer, via) in points if via or not vias_only
            for (shape_layer, x0, y0, x1, y1) in shapes
            if layer == shape_layer and x0 <= x <= x1 and y0 <= y <= y1}


def edge_touch(touches, access):
    """The first touch that a worker holds without any access point, over every pass offset; None if none."""
    for (tx, ty) in touches:
        for offset in range(WORKER):
            if not (on_edge(tx, "x", offset) or on_edge(ty, "y", offset)):
                continue
            for wx in workers(tx, "x", offset):
                for wy in workers(ty, "y", offset):
                    if not any(wx in workers(ax, "x", offset) and wy in workers(ay, "y", offset)
                               for (ax, ay) in access):
                        return (tx, ty)
    return None


listed = 0
no_access = 0
pins_touched = 0
with open(os.environ["EDGE_OUT"], "w") as out:
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        points = wire_points(net.getWire())
        for iterm in net.getITerms():
            shapes = pin_shapes(iterm)
            touches = touching(points, shapes)
            if not touches:
                continue
            pins_touched += 1
            origin = iterm.getInst().getOrigin()
            access = [(x + origin[0], y + origin[1]) for (x, y) in
                      (tuple(ap.getPoint()) for ap in iterm.getPrefAccessPoints())]
            access += list(touching(points, shapes, vias_only=True))
            name = iterm.getInst().getName() + "/" + iterm.getMTerm().getName()
            if not access:
                no_access += 1
                out.write(f"{name} {net.getName()} {net.getSigType()} none none\n")
                continue
            found = edge_touch(touches, access)
            if found is not None:
                listed += 1
                out.write(f"{name} {net.getName()} {net.getSigType()} {found[0]} {found[1]}\n")
print(f"eco edge pins: {pins_touched} pins touched by wiring, {listed} held by a worker edge without an access "
      f"point, {no_access} without any access point recorded")
