"""V1 vias of a respin whose M1 enclosure would change the base M1."""
import argparse
import collections
import sys

import odb

# A VIA12 is the only via of the kit onto M1, and its M1 enclosure (18 by
# 22 nm) can stick out of a pin. A via that the respin adds or removes
# leaves M1 as it was only where its enclosure lies inside the cells' own M1
# or inside an enclosure that both revisions keep.


def fail(message):
    print(f"FAIL V1 check: {message}")
    sys.exit(2)


def read(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    if block is None:
        fail(f"{path} holds no block")
    return database, block


def via12_points(block):
    points = collections.Counter()
    owners = {}
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        shapes = odb.dbWirePathItr()
        shapes.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while shapes.getNextPath(path):
            while shapes.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    via = box.getTechVia() or box.getVia()
                    if via.getName() == "VIA12":
                        point = (shape.point.x(), shape.point.y())
                        points[point] += 1
                        owners[point] = net.getName()
    return points, owners


def enclosure(database):
    via = database.getTech().findVia("VIA12")
    if via is None:
        fail("the technology has no VIA12")
    for box in via.getBoxes():
        if box.getTechLayer().getName() == "M1":
            return box.xMin(), box.yMin(), box.xMax(), box.yMax()
    fail("VIA12 has no M1 shape")


def cell_m1(block, m1):
    index = collections.defaultdict(list)
    for inst in block.getInsts():
        transform = inst.getTransform()
        master = inst.getMaster()
        boxes = [box for mterm in master.getMTerms() for mpin in mterm.getMPins()
                 for box in mpin.getGeometry()]
        boxes += list(master.getObstructions())
        for box in boxes:
            if box.getTechLayer() != m1:
                continue
            low = odb.Point(box.xMin(), box.yMin())
            high = odb.Point(box.xMax(), box.yMax())
            transform.apply(low)
            transform.apply(high)
            rect = (min(low.x(), high.x()), min(low.y(), high.y()),
                    max(low.x(), high.x()), max(low.y(), high.y()))
            for x in range(rect[0] // 1000, rect[2] // 1000 + 1):
                for y in range(rect[1] // 1000, rect[3] // 1000 + 1):
                    index[(x, y)].append(rect)
    return index


def outside(point, shape, index, kept):
    x0, y0 = point[0] + shape[0], point[1] + shape[1]
    x1, y1 = point[0] + shape[2], point[1] + shape[3]
    rects = [rect for key in {(x0 // 1000, y0 // 1000), (x1 // 1000, y1 // 1000),
                              (x0 // 1000, y1 // 1000), (x1 // 1000, y0 // 1000)}
             for rect in index.get(key, [])]
    rects += [(p[0] + shape[0], p[1] + shape[1], p[0] + shape[2], p[1] + shape[3])
              for p in kept if abs(p[0] - point[0]) < 40 and abs(p[1] - point[1]) < 40]
    area = 0
    for y in range(y0, y1):
        for x in range(x0, x1):
            if not any(r[0] <= x and x + 1 <= r[2] and r[1] <= y and y + 1 <= r[3] for r in rects):
                area += 1
    return area


parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("respun")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

base_db, base = read(arguments.base)
respun_db, respun = read(arguments.respun)
shape = enclosure(respun_db)
index = cell_m1(respun, respun_db.getTech().findLayer("M1"))
before, before_owner = via12_points(base)
after, after_owner = via12_points(respun)
kept = [point for point in after if point in before]
print(f"VIA12: {sum(before.values())} in the base, {sum(after.values())} after the respin")

rows = []
for kind, points, others, owner in (("removed", before, after, before_owner), ("new", after, before, after_owner)):
    for point in sorted(points):
        if point in others:
            continue
        area = outside(point, shape, index, kept)
        rows.append((kind, owner[point], point, area))

changing = [row for row in rows if row[3] > 0]
with open(arguments.report, "w") as report:
    for kind, net, point, area in rows:
        verdict = f"outside M1 by {area} nm2" if area else "inside M1"
        report.write(f"{kind:8} {point[0] / 1000:.3f} {point[1] / 1000:.3f} {net} {verdict}\n")
counts = collections.Counter((row[0], row[3] > 0) for row in rows)
print(f"new VIA12: {counts[('new', False)]} inside M1, {counts[('new', True)]} outside")
print(f"removed VIA12: {counts[('removed', False)]} inside M1, {counts[('removed', True)]} outside")
if changing:
    print(f"FAIL V1 check: {len(changing)} vias change M1 (see {arguments.report})")
    sys.exit(1)
print("PASS V1 check: no via changes M1")
