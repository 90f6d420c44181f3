"""Hold every net but the respin's own as fixed shapes around its routing."""
import argparse
import sys

import odb

# The router rips and moves neighbours of the nets that it routes, and wire
# type FIXED or dont_touch do not stop it. A special net is never routed, so
# each held net becomes special for the routing session, with its wire copied
# into special wires for the router to see. The wire itself is detached from
# the net and attached again afterwards, so that it comes back bit for bit.


def fail(message):
    print(f"FAIL hold nets: {message}")
    sys.exit(1)


def read(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def copy_to_special(net):
    swire = odb.dbSWire_create(net, "ROUTED")
    shapes = odb.dbWirePathItr()
    shapes.begin(net.getWire())
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    count = 0
    while shapes.getNextPath(path):
        while shapes.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                odb.dbSBox_create(swire, via, shape.point.x(), shape.point.y(), "NONE")
            else:
                odb.dbSBox_create(swire, box.getTechLayer(), box.xMin(), box.yMin(),
                                  box.xMax(), box.yMax(), "NONE")
            count += 1
    return count


def hold(arguments):
    database, block = read(arguments.odb)
    route = set(open(arguments.route).read().split())
    missing = [name for name in route if block.findNet(name) is None]
    if missing:
        fail(f"nets to route are not in {arguments.odb}: {' '.join(missing[:5])}")

    # nets to route lose whatever wire they still have
    held = []
    shapes = 0
    ripped = 0
    for net in block.getNets():
        net.clearGuides()
        if net.isSpecial():
            continue
        if net.getName() in route:
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
                ripped += 1
            continue
        wire = net.getWire()
        if wire is not None:
            shapes += copy_to_special(net)
            held.append(f"{net.getName()} {wire.getId()}")
            wire.detach()
        else:
            held.append(f"{net.getName()} -")
        net.setSpecial()

    with open(arguments.held, "w") as listing:
        listing.write("\n".join(held) + "\n")
    odb.write_db(database, arguments.out)
    print(f"held {len(held)} nets ({shapes} shapes), {len(route)} nets left to route ({ripped} ripped here)")


def release(arguments):
    database, block = read(arguments.odb)
    count = 0
    for line in open(arguments.held):
        name, wire_id = line.split()
        net = block.findNet(name)
        if net is None or not net.isSpecial():
            fail(f"held net {name} is missing or no longer special")
        for swire in list(net.getSWires()):
            odb.dbSWire_destroy(swire)
        net.clearSpecial()
        if net.getWire() is not None:
            fail(f"the router gave held net {name} a wire")
        if wire_id != "-":
            wire = odb.dbWire_getWire(block, int(wire_id))
            if wire is None:
                fail(f"wire {wire_id} of {name} is lost")
            wire.attach(net)
        count += 1
    odb.write_db(database, arguments.out)
    print(f"released {count} held nets")


parser = argparse.ArgumentParser()
parser.add_argument("mode", choices=["hold", "release"])
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--held", required=True)
parser.add_argument("--route")
arguments = parser.parse_args()
if arguments.mode == "hold":
    if not arguments.route:
        fail("hold needs --route")
    hold(arguments)
else:
    release(arguments)
