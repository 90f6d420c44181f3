"""Scratch copies of a GDS for the XOR test: one standard cell moved, or one M3 shape removed."""
import sys

import klayout.db as db

edit, source, target, top_name = sys.argv[1:5]
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
if top is None:
    raise SystemExit(f"{source} has no cell {top_name}")

if edit == "move-cell":
    # Four placement sites of 54 nm to the east, which no metal-only change can do.
    step = round(4 * 0.054 / layout.dbu)
    for instance in top.each_inst():
        name = instance.cell.name
        if "_ASAP7_75t_" in name and not name.startswith(("FILLER", "TAPCELL", "DECAP")):
            break
    else:
        raise SystemExit(f"{source}: no logic cell in {top_name}")
    before = instance.trans.disp
    instance.transform(db.Trans(step, 0))
    print(f"moved {name} at ({before.x * layout.dbu:.3f}, {before.y * layout.dbu:.3f}) um by {step * layout.dbu:.3f} um")

elif edit == "cut-m3":
    index = layout.find_layer(30, 0)
    shapes = top.shapes(index) if index is not None else None
    if shapes is None or shapes.is_empty():
        raise SystemExit(f"{source}: no M3 shape in {top_name}")
    shape = next(iter(shapes.each()))
    box = shape.bbox()
    shapes.erase(shape)
    print(f"removed the M3 shape at ({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f}) um")

else:
    raise SystemExit(f"unknown edit {edit}")

layout.write(target)
