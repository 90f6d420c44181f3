"""Access points of the respin's pins, placed so that M1 stays as it was."""
import argparse
import collections
import sys

import odb

# The router reads its access points from the database (detailed_route
# -no_pin_access) and may land on any point of a pin's access pattern.
# Each instance with a pin on a net to route gets a pattern of its own. A pin
# whose base VIA12 sticks out of its M1 keeps that via's point alone, so the
# via comes back where it was, whichever net the pin is on now. Every other
# pin gets the points whose VIA12 enclosure lies inside its M1, on an M2
# track and clear of the V1 cuts that stay, with its base via first. Pins
# held to one point each left the router shorts that it could not clear
# (run respin-slc-5). A net whose pins did not change, routed again only
# because of a spacing miss next to it, gets its base vias alone.


def fail(message):
    print(f"FAIL pin access: {message}")
    sys.exit(1)


def read(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def via12_points(block):
    points = collections.defaultdict(list)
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
                if box.isVia() and (box.getTechVia() or box.getVia()).getName() == "VIA12":
                    x, y = shape.point.x(), shape.point.y()
                    points[(x // 1000, y // 1000)].append((x, y))
    return points


def pin_rects(inst, mpin, m1):
    transform = inst.getTransform()
    rects = []
    for box in mpin.getGeometry():
        if box.getTechLayer() != m1:
            continue
        low = odb.Point(box.xMin(), box.yMin())
        high = odb.Point(box.xMax(), box.yMax())
        transform.apply(low)
        transform.apply(high)
        rects.append((min(low.x(), high.x()), min(low.y(), high.y()),
                      max(low.x(), high.x()), max(low.y(), high.y())))
    return rects


def covered(rects, box):
    for y in range(box[1], box[3]):
        for x in range(box[0], box[2]):
            if not any(r[0] <= x and x + 1 <= r[2] and r[1] <= y and y + 1 <= r[3] for r in rects):
                return False
    return True


parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--base", required=True)
parser.add_argument("--route", required=True)
parser.add_argument("--changed", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

database, block = read(arguments.odb)
tech = database.getTech()
m1 = tech.findLayer("M1")
m2 = tech.findLayer("M2")
via12 = tech.findVia("VIA12")
up_via = {"M1": via12, "M2": tech.findVia("VIA23"), "M3": tech.findVia("VIA34")}
enclosure = next((box.xMin(), box.yMin(), box.xMax(), box.yMax())
                 for box in via12.getBoxes() if box.getTechLayer() == m1)
m2_grid = block.findTrackGrid(tech.findLayer("M2"))
m2_tracks = sorted(set(m2_grid.getGridY()))
m1_grid = block.findTrackGrid(m1)
m1_tracks = sorted(set(m1_grid.getGridX()))
base_db, base = read(arguments.base)
base_vias = via12_points(base)


def enclosure_at(point):
    return (point[0] + enclosure[0], point[1] + enclosure[1],
            point[0] + enclosure[2], point[1] + enclosure[3])


def inside_points(rects):
    # on an M2 track, and on an M1 track or the middle of a pin bar
    points = set()
    for rect in rects:
        xs = {(rect[0] + rect[2]) // 2} | {x for x in m1_tracks if rect[0] <= x <= rect[2]}
        for y in m2_tracks:
            if rect[1] <= y <= rect[3]:
                for x in xs:
                    if covered(rects, enclosure_at((x, y))):
                        points.add((x, y))
    return points


held_cuts = collections.defaultdict(list)
for net in block.getNets():
    if not net.isSpecial():
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            via = box.getTechVia()
            if box.isVia() and via is not None and via.getName() == "VIA12":
                point = box.getViaXY()
                held_cuts[(point[0] // 1000, point[1] // 1000)].append((point[0], point[1]))


def clear(point):
    # V1 cuts 18 nm wide at 18 nm spacing
    near = [p for dx in (-1, 0, 1) for dy in (-1, 0, 1)
            for p in held_cuts.get((point[0] // 1000 + dx, point[1] // 1000 + dy), [])]
    return all(abs(p[0] - point[0]) >= 36 or abs(p[1] - point[1]) >= 36 for p in near)


route = set(open(arguments.route).read().split())
changed = set(open(arguments.changed).read().split())
instances = collections.defaultdict(set)
unchanged_pins = set()
for name in route:
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name}")
    for iterm in net.getITerms():
        instances[iterm.getInst().getName()].add(iterm.getMTerm().getName())
        if name not in changed:
            unchanged_pins.add((iterm.getInst().getName(), iterm.getMTerm().getName()))

next_index = 1 + max(inst.getPinAccessIdx() for inst in block.getInsts())
rows = []
for inst_name in sorted(instances):
    inst = block.findInst(inst_name)
    origin = inst.getLocation()
    index = next_index
    next_index += 1
    for iterm in inst.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        preferred = {ap.getMPin().getId(): ap for ap in iterm.getPrefAccessPoints()}
        for mpin in mterm.getMPins():
            old = preferred.get(mpin.getId())
            if mterm.getName() not in instances[inst_name] or (old is not None and old.getLayer() != m1):
                # held pins, and pins reached on M2 without a VIA12, keep their point
                if old is None:
                    continue
                point = old.getPoint()
                points = [(point[0] + origin[0], point[1] + origin[1])]
                if mterm.getName() in instances[inst_name]:
                    rows.append(f"{inst_name}/{mterm.getName()} 1 {points[0][0] / 1000:.3f} {points[0][1] / 1000:.3f} "
                                f"{old.getLayer().getName()} access kept")
            else:
                rects = pin_rects(inst, mpin, m1)
                if not rects:
                    fail(f"{inst_name}/{mterm.getName()} has no M1 shape")
                keys = {(x, y) for r in rects for x in range(r[0] // 1000, r[2] // 1000 + 1)
                        for y in range(r[1] // 1000, r[3] // 1000 + 1)}
                on_pin = sorted({p for key in keys for p in base_vias.get(key, [])
                                 if any(r[0] <= p[0] <= r[2] and r[1] <= p[1] <= r[3] for r in rects)})
                bars = pin_rects(inst, mpin, m2)
                if bars and not on_pin:
                    # planar on the pin's own M2, as the base reached it
                    bar = max(bars, key=lambda r: r[2] - r[0])
                    tracks = [y for y in m2_tracks if bar[1] <= y <= bar[3]]
                    if not tracks:
                        fail(f"{inst_name}/{mterm.getName()} has M2 off the tracks")
                    point = ((bar[0] + bar[2]) // 2, tracks[0])
                    rows.append(f"{inst_name}/{mterm.getName()} 1 {point[0] / 1000:.3f} {point[1] / 1000:.3f} M2 access")
                    access = odb.dbAccessPoint_create(block, mpin, index)
                    access.setPoint(odb.Point(point[0] - origin[0], point[1] - origin[1]))
                    access.setLayer(m2)
                    for direction in ("EAST", "WEST", "UP"):
                        access.setAccess(True, direction)
                    access.addTechVia(1, up_via["M2"])
                    iterm.setAccessPoint(mpin, access)
                    continue
                if old is not None:
                    target = old.getPoint()
                    target = (target[0] + origin[0], target[1] + origin[1])
                else:
                    target = ((rects[0][0] + rects[0][2]) // 2, (rects[0][1] + rects[0][3]) // 2)
                if on_pin and (inst_name, mterm.getName()) in unchanged_pins:
                    points = on_pin[:1]
                    source = "base via of an unchanged net"
                elif on_pin and not covered(rects, enclosure_at(on_pin[0])):
                    points = on_pin[:1]
                    source = "base via outside the pin"
                elif on_pin:
                    free = [p for p in inside_points(rects) if clear(p) and p != on_pin[0]]
                    points = on_pin[:1] + sorted(free, key=lambda p: (abs(p[0] - on_pin[0][0]) + abs(p[1] - on_pin[0][1]), p))[:7]
                    source = "base via first"
                else:
                    free = [p for p in inside_points(rects) if clear(p)]
                    points = sorted(free, key=lambda p: (abs(p[0] - target[0]) + abs(p[1] - target[1]), p))
                    if not points:
                        fail(f"{inst_name}/{mterm.getName()} has no free point whose VIA12 stays inside its M1")
                    points = points[:8]
                    source = "inside the pin"
                rows.append(f"{inst_name}/{mterm.getName()} {len(points)} {points[0][0] / 1000:.3f} {points[0][1] / 1000:.3f} {source}")

            layer = m1 if old is None else old.getLayer()
            for rank, point in enumerate(points):
                access = odb.dbAccessPoint_create(block, mpin, index)
                access.setPoint(odb.Point(point[0] - origin[0], point[1] - origin[1]))
                access.setLayer(layer)
                if old is not None:
                    access.setLowType(old.getLowType())
                    access.setHighType(old.getHighType())
                    for direction in ("NORTH", "SOUTH", "EAST", "WEST", "UP", "DOWN"):
                        if old.hasAccess(direction):
                            access.setAccess(True, direction)
                if layer == m1:
                    access.setAccess(True, "UP")
                if access.hasAccess("UP"):
                    access.addTechVia(1, up_via[layer.getName()])
                if rank == 0:
                    iterm.setAccessPoint(mpin, access)
    inst.setPinAccessIdx(index)

with open(arguments.report, "w") as report:
    report.write("\n".join(rows) + "\n")
odb.write_db(database, arguments.out)
sources = collections.Counter(row.split(" ", 4)[4] for row in rows)
print(f"access points set on {len(rows)} pins of {len(instances)} instances: "
      + ", ".join(f"{count} at {source}" for source, count in sorted(sources.items())))
