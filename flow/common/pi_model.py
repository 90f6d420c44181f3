#!/usr/bin/env python3
"""Pi model of the nets behind a partition's input ports, from its SPEF.

usage: pi_model.py SPEF LOADS > PI

LOADS has one line per input port, 'port NAME' followed by one line per
leaf load of its net, 'load INSTANCE:PIN CAP_FF'. PI gets one line per
port: 'pi NAME C_NEAR C_FAR R_OHM C_TOTAL', capacitances in fF.

The view gives each input pin one lumped capacitance, the net's total.
Driven from the top, the net's resistance shields part of that load, so
a driver outside sees less: the top's last clock stage into a slice took
46.3 ps into the lumped 18.3 fF of the view and 36.6 ps flat (route-top-16).
The pi model by O'Brien and Savarino (C_near, R, C_far, from the first
three moments of the net's driving-point admittance) bounds what any
driver sees: its effective capacitance lies between C_near and
C_near + C_far. views.tcl writes that pair as the pin's capacitance
range, so early timing reads the smaller and late timing the larger.

Coupling capacitance counts as capacitance to ground. A net whose
resistors form a loop, or that has a node no resistor reaches, is an
error, since the moments below are for trees. A port whose net the SPEF
leaves out (no wire) gets its loads as one lump.
"""

import sys
from collections import defaultdict


def fail(message):
    print(f"FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_loads(path):
    ports = {}
    port = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "port" and len(words) == 2:
            port = words[1]
            ports[port] = {}
        elif words[0] == "load" and len(words) == 3 and port is not None:
            ports[port][words[1]] = float(words[2])
        else:
            fail(f"{path}:{number}: unparsed line '{line.rstrip()}'")
    return ports


def spef_nets(path, wanted):
    """The wanted ports' nets as {port: (caps, resistors)}, names mapped."""
    names = {}
    units = {"C": None, "R": None}
    nets = {}
    section = None
    current = None
    scale = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "OHM": 1.0, "KOHM": 1e3}
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key in ("*C_UNIT", "*R_UNIT"):
                units[key[1]] = float(words[1]) * scale[words[2].upper()]
                continue
            if key == "*NAME_MAP":
                section = "map"
                continue
            if section == "map":
                if key.startswith("*") and key[1:].isdigit() and len(words) == 2:
                    names[key] = words[1].replace("\\", "")
                    continue
                section = None
            if key == "*D_NET":
                section = "conn"
                current = {"ports": [], "caps": defaultdict(float), "res": [], "coupling": []}
                continue
            if current is None:
                continue

            def name(word):
                head, _, tail = word.partition(":")
                head = names.get(head, head).replace("\\", "")
                return f"{head}:{tail}" if tail else head

            if key == "*CONN":
                section = "conn"
            elif key == "*CAP":
                section = "cap"
            elif key == "*RES":
                section = "res"
            elif key == "*END":
                own = set(current["caps"]) | set(current["ports"])
                own.update(node for a, b, _ in current["res"] for node in (a, b))
                for a, b, value in current["coupling"]:
                    if a in own:
                        current["caps"][a] += value
                    elif b in own:
                        current["caps"][b] += value
                    else:
                        fail(f"coupling between {a} and {b} in the net of {current['ports'] or 'a net'} names none of its nodes")
                for port in current["ports"]:
                    if port in wanted:
                        nets[port] = (current["caps"], current["res"])
                current = None
                section = None
            elif section == "conn" and key == "*P":
                current["ports"].append(name(words[1]))
            elif section == "cap" and len(words) == 3:
                current["caps"][name(words[1])] += float(words[2]) * units["C"]
            elif section == "cap" and len(words) == 4:
                # coupling: counted on whichever node is this net's, once the
                # resistors have named them
                current["coupling"].append((name(words[1]), name(words[2]), float(words[3]) * units["C"]))
            elif section == "res" and len(words) == 4:
                current["res"].append((name(words[1]), name(words[2]), float(words[3]) * units["R"]))
    if units["C"] is None or units["R"] is None:
        fail(f"{path} gives no *C_UNIT or *R_UNIT")
    return nets


def pi_model(port, caps, resistors, loads):
    caps = defaultdict(float, caps)
    for pin, cap in loads.items():
        caps[pin] += cap
    neighbours = defaultdict(list)
    for a, b, r in resistors:
        neighbours[a].append((b, r))
        neighbours[b].append((a, r))
    nodes = set(caps) | set(neighbours)
    nodes.add(port)
    # the tree from the port, as parent and resistance to it, in visit order
    order = [port]
    parent = {port: (None, 0.0)}
    for node in order:
        for child, r in neighbours[node]:
            if child == parent[node][0]:
                continue
            if child in parent:
                fail(f"the net of {port} has a resistor loop at {child}")
            parent[child] = (node, r)
            order.append(child)
    missing = [node for node in nodes if node not in parent and caps[node] > 0]
    if missing:
        fail(f"the net of {port} has nodes that no resistor reaches from the port: {missing[:5]}")
    # downstream sums, then moments of the voltage at each node
    def downstream(weights):
        total = {node: weights.get(node, 0.0) for node in order}
        for node in reversed(order[1:]):
            total[parent[node][0]] += total[node]
        return total

    def moment(weights):
        below = downstream(weights)
        result = {port: 0.0}
        for node in order[1:]:
            up, r = parent[node]
            result[node] = result[up] + r * below[node]
        return result

    first = moment({node: caps[node] for node in order})
    second = moment({node: caps[node] * first[node] for node in order})
    y1 = sum(caps[node] for node in order)
    y2 = -sum(caps[node] * first[node] for node in order)
    y3 = sum(caps[node] * second[node] for node in order)
    if y2 == 0 or y3 == 0:
        return y1, 0.0, 0.0, y1
    far = y2 * y2 / y3
    near = y1 - far
    resistance = -y3 * y3 / (y2 ** 3)
    return near, far, resistance, y1


def main():
    if len(sys.argv) != 3:
        fail("usage: pi_model.py SPEF LOADS")
    ports = read_loads(sys.argv[2])
    nets = spef_nets(sys.argv[1], set(ports))
    for port, loads in ports.items():
        # A net that the SPEF leaves out has no wire: its loads are one lump.
        caps, resistors = nets.get(port, ({}, []))
        near, far, resistance, total = pi_model(port, caps, resistors, loads)
        print(f"pi {port} {near:.4f} {far:.4f} {resistance:.2f} {total:.4f}")


if __name__ == "__main__":
    main()
