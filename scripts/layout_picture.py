import struct
import sys
import zlib

dump_path, png_path = sys.argv[1], sys.argv[2]
pixels_per_um = 3

colors = {
    "blockage": (230, 185, 185),
    "macro": (150, 150, 220),
    "tap": (200, 200, 0),
    "cell": (40, 160, 40),
    "register": (200, 40, 40),
    "pin": (0, 0, 0),
}

records = [line.split() for line in open(dump_path)]
_, die_x, die_y, units = records[0]
scale = pixels_per_um / float(units)
width = int(int(die_x) * scale) + 1
height = int(int(die_y) * scale) + 1
image = [bytearray(b"\xff" * (3 * width)) for _ in range(height)]


def fill(box, color, outline=None):
    x0, y0, x1, y1 = [int(int(value) * scale) for value in box]
    for y in range(max(y0, 0), min(y1 + 1, height)):
        row = image[height - 1 - y]
        for x in range(max(x0, 0), min(x1 + 1, width)):
            edge = outline and (y in (y0, y1) or x in (x0, x1))
            row[3 * x:3 * x + 3] = bytes(outline if edge else color)


# drawing order: blockages under macros, pins on top
for kind in ["blockage", "macro", "tap", "cell", "register", "pin"]:
    for record in records[1:]:
        if record[0] == kind:
            fill(record[1:5], colors[kind], (0, 0, 120) if kind == "macro" else None)


def chunk(tag, data):
    body = tag + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(row) for row in image)
with open(png_path, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    picture.write(chunk(b"IEND", b""))
