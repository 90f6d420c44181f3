"""PNG of a placement: cells, flops and macros inside the die outline."""
import os
import struct
import zlib

boxes = []
with open(os.environ["BOXES"]) as listing:
    for line in listing:
        kind, *corners = line.split()
        boxes.append((kind, [float(value) for value in corners]))
if not boxes or boxes[0][0] != "die":
    raise SystemExit(f"{os.environ['BOXES']}: no die box first")

die_left, die_bottom, die_right, die_top = boxes[0][1]
width = 1600
scale = width / (die_right - die_left)
height = max(1, round((die_top - die_bottom) * scale))
colours = {"cell": (157, 185, 216), "flop": (46, 94, 142), "macro": (192, 80, 77)}
pixels = [bytearray(b"\xff" * (3 * width)) for _ in range(height)]

# Macros last, so that nothing hides them.
order = {"cell": 0, "flop": 1, "macro": 2}
for kind, (left, bottom, right, top) in sorted(boxes[1:], key=lambda box: order[box[0]]):
    first = max(0, int((left - die_left) * scale))
    last = min(width - 1, int((right - die_left) * scale))
    for row in range(max(0, int((die_top - top) * scale)), min(height - 1, int((die_top - bottom) * scale)) + 1):
        pixels[row][3 * first:3 * (last + 1)] = bytes(colours[kind]) * (last - first + 1)

# die outline
for row in (0, height - 1):
    pixels[row][:] = b"\x00" * (3 * width)
for row in pixels:
    row[0:3] = row[-3:] = b"\x00\x00\x00"


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


with open(os.environ["PNG"], "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(b"".join(b"\x00" + bytes(row) for row in pixels), 9)))
    picture.write(chunk(b"IEND", b""))
