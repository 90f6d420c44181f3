"""Base-layer XOR of two GDS files, for a metal-only respin."""
import argparse
import os
import re
import sys
import time

import klayout.db as db

# A metal-only respin may change M2 to M9 and the vias V1 to V9. Every other
# layer in the files is compared, including marker layers and layers that the
# kit's map does not name (the flow's die area on 235/0).
UPPER = re.compile(r"^(M[2-9]|V[1-9])$")


def fail(message):
    print(f"FAIL base XOR: {message}")
    sys.exit(2)


def read_layer_map(path):
    names = {}
    upper = set()
    try:
        with open(path) as listing:
            for line in listing:
                fields = line.split()
                if len(fields) != 4 or fields[0].startswith("#"):
                    continue
                name, purpose, layer, datatype = fields
                if not (layer.isdigit() and datatype.isdigit()):
                    continue
                names[(int(layer), int(datatype))] = f"{name} {purpose}"
                if UPPER.match(name):
                    upper.add(int(layer))
    except OSError as error:
        fail(f"cannot read the layer map: {error}")

    # A map without all of them is not the kit's.
    if len(upper) != 17:
        fail(f"{path} names {len(upper)} of the 17 layers M2 to M9 and V1 to V9")
    return names, upper


def read_gds(path, top_name):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"{path} has no cell {top_name}")
    return layout, top


parser = argparse.ArgumentParser(description="XOR of every layer through M1 of two GDS files")
parser.add_argument("first")
parser.add_argument("second")
parser.add_argument("top", help="top cell name, the same in both files")
parser.add_argument("--layer-map", help="the kit's layer map (asap7_TechLib.layermap under $PDK_ROOT/asap7)")
parser.add_argument("--threads", type=int, default=2)
arguments = parser.parse_args()

layer_map = arguments.layer_map
if layer_map is None:
    if not os.environ.get("PDK_ROOT"):
        fail("PDK_ROOT is not set and no --layer-map was given")
    layer_map = os.path.join(os.environ["PDK_ROOT"], "asap7", "cdslib", "asap7_TechLib_10", "asap7_TechLib.layermap")
names, upper = read_layer_map(layer_map)

start = time.time()
first, first_top = read_gds(arguments.first, arguments.top)
second, second_top = read_gds(arguments.second, arguments.top)
if abs(first.dbu - second.dbu) > 1e-12:
    fail(f"database units differ: {first.dbu} and {second.dbu} um")
print(f"read {arguments.first} and {arguments.second} in {time.time() - start:.1f} s")

# layers to compare
layers = set()
for layout in (first, second):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in upper:
            layers.add((info.layer, info.datatype))
if not layers:
    fail("neither file holds a layer below V1")

# The regions stay hierarchical, so equal cells are compared once and only
# the differing instances are flattened. Texts are left out, because they
# make no mask shape.
store = db.DeepShapeStore()
store.threads = arguments.threads


def region(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index), store)


differing = 0
print(f"{'layer':>9}  {'name':<18} {'first':>10} {'second':>10} {'xor':>8}")
for layer, datatype in sorted(layers):
    shapes_first = region(first, first_top, layer, datatype)
    shapes_second = region(second, second_top, layer, datatype)
    difference = shapes_first ^ shapes_second
    count = difference.count()
    name = names.get((layer, datatype), "not in the map")
    print(f"{layer:>5}/{datatype:<3}  {name:<18} {shapes_first.count():>10} {shapes_second.count():>10} {count:>8}")
    if count:
        differing += 1
        box = difference.bbox()
        print(f"          differences within ({box.left * first.dbu:.3f}, {box.bottom * first.dbu:.3f})"
              f" to ({box.right * first.dbu:.3f}, {box.top * first.dbu:.3f}) um")

print(f"compared {len(layers)} layers in {time.time() - start:.1f} s")
if differing:
    print(f"FAIL base XOR: {differing} of {len(layers)} layers differ")
    sys.exit(1)
print(f"PASS base XOR: {len(layers)} layers equal")
