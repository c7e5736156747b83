import argparse
import re
import struct
import zlib

import klayout.db
import numpy

parser = argparse.ArgumentParser()
parser.add_argument("dump", help="text dump written by scripts/layout_dump.tcl")
parser.add_argument("png")
parser.add_argument("--routed", action="store_true",
                    help="macros, cell density and clock trunk of a routed database instead of every instance")
parser.add_argument("--title", default="", help="first line of the routed picture, naming the run")
args = parser.parse_args()

records = [line.split() for line in open(args.dump)]
_, die_x, die_y, units = records[0]
units = float(units)


def write_png(path, image):
    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        picture.write(chunk(b"IEND", b""))


def placed_picture():
    pixels_per_um = 3
    colors = {
        "blockage": (230, 185, 185),
        "macro": (150, 150, 220),
        "tap": (200, 200, 0),
        "cell": (40, 160, 40),
        "register": (200, 40, 40),
        "pin": (0, 0, 0),
    }
    scale = pixels_per_um / units
    width = int(int(die_x) * scale) + 1
    height = int(int(die_y) * scale) + 1
    image = numpy.full((height, width, 3), 255, numpy.uint8)

    def fill(box, color, outline=None):
        x0, y0, x1, y1 = [int(int(value) * scale) for value in box]
        x0, y0 = max(x0, 0), max(y0, 0)
        x1, y1 = min(x1, width - 1), min(y1, height - 1)
        if x1 < x0 or y1 < y0:
            return
        rows = slice(height - 1 - y1, height - y0)
        image[rows, x0:x1 + 1] = outline or color
        if outline:
            image[height - y1:height - 1 - y0, x0 + 1:x1] = color

    # drawing order: blockages under macros, pins on top
    for kind in ["blockage", "macro", "tap", "cell", "register", "pin"]:
        for record in records[1:]:
            if record[0] == kind:
                fill(record[1:5], colors[kind], (0, 0, 120) if kind == "macro" else None)
    return image


# routed picture
tile_um = 4
pixels_per_um = 3.4
margin = 20
title_height = 34
legend_height = 96
text_font = klayout.db.TextGenerator.default_generator()

background = (255, 255, 255)
empty_core = (236, 236, 236)
outline_color = (60, 60, 60)
trunk_color = (0, 140, 60)
buffer_color = (0, 0, 0)
pin_color = (220, 0, 160)
text_color = (20, 20, 20)
density_ramp = [(0.0, (255, 247, 200)), (0.2, (253, 210, 100)), (0.4, (245, 140, 50)),
                (0.6, (205, 40, 30)), (0.8, (100, 0, 30))]
macro_colors = {
    "CTX": (52, 92, 160),
    "BMP": (86, 130, 200),
    "WR": (36, 60, 120),
    "DEADLINE": (110, 80, 165),
    "FIFO": (30, 130, 140),
    "OTHER": (90, 90, 110),
}


def text_alpha(text, height):
    # The stroke font built into klayout has capitals only, on a cell 800 database units high.
    region = text_font.text(text.upper(), 0.001, 1.0).transformed(klayout.db.ICplxTrans(100.0 * height / 800.0))
    columns = region.bbox().right // 100 + 2
    rows = int(round(height)) + 2
    bottom = -100 * int(round(0.2 * height))
    coverage = region.rasterize(klayout.db.Point(0, bottom), klayout.db.Vector(100, 100), columns, rows)
    return numpy.clip(numpy.array(coverage)[::-1] / 1e4, 0.0, 1.0)


def blend(image, alpha, left, top, color):
    rows, columns = alpha.shape
    top, left = int(round(top)), int(round(left))
    y0, x0 = max(top, 0), max(left, 0)
    y1, x1 = min(top + rows, image.shape[0]), min(left + columns, image.shape[1])
    if y1 <= y0 or x1 <= x0:
        return
    part = alpha[y0 - top:y1 - top, x0 - left:x1 - left, None]
    area = image[y0:y1, x0:x1].astype(float)
    image[y0:y1, x0:x1] = (area * (1 - part) + numpy.array(color, float) * part).round().astype(numpy.uint8)


def halo(alpha, size):
    padded = numpy.pad(alpha, size)
    grown = numpy.zeros_like(padded)
    for dy in range(-size, size + 1):
        for dx in range(-size, size + 1):
            grown = numpy.maximum(grown, numpy.roll(numpy.roll(padded, dy, 0), dx, 1))
    return grown


def write_text(image, text, left, top, height, color=text_color, outline=None, vertical=False):
    alpha = text_alpha(text, height)
    if vertical:
        alpha = numpy.rot90(alpha)
    if outline:
        blend(image, halo(alpha, 2), left - 2, top - 2, outline)
    blend(image, alpha, left, top, color)
    return alpha.shape


def text_size(text, height):
    return text_alpha(text, height).shape


def ramp(value):
    for (low, low_color), (high, high_color) in zip(density_ramp, density_ramp[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(int(round(a + (b - a) * share)) for a, b in zip(low_color, high_color))
    return density_ramp[-1][1]


def macro_label(name):
    bank = re.search(r"u_(ctx|bmp|wr)(\d)", name)
    if bank:
        return [bank.group(1).upper() + bank.group(2), bank.group(1).upper()], bank.group(1).upper()
    if "deadline" in name:
        return ["DEADLINE"], "DEADLINE"
    fifo = re.search(r"u_([a-z]+)_fifo", name)
    if fifo:
        return [fifo.group(1).upper() + " FIFO", "FIFO"], "FIFO"
    return [name.split(".")[0].upper()], "OTHER"


def routed_picture():
    scale = pixels_per_um / units
    die_width = int(round(int(die_x) * scale))
    die_height = int(round(int(die_y) * scale))
    width = die_width + 2 * margin
    height = title_height + die_height + legend_height + margin
    image = numpy.full((height, width, 3), background, numpy.uint8)
    busy = numpy.zeros((height, width), bool)

    def to_pixel(x, y):
        return margin + int(x) * scale, title_height + die_height - int(y) * scale

    def pixel_box(box):
        left, bottom = [int(round(value)) for value in to_pixel(box[0], box[1])]
        right, top = [int(round(value)) for value in to_pixel(box[2], box[3])]
        return left, top, right, bottom

    def fill_box(box, color):
        left, top, right, bottom = pixel_box(box)
        image[top:bottom, left:right] = color

    def frame_box(box, color, thickness):
        left, top, right, bottom = pixel_box(box)
        image[top:top + thickness, left:right] = color
        image[bottom - thickness:bottom, left:right] = color
        image[top:bottom, left:left + thickness] = color
        image[top:bottom, right - thickness:right] = color

    def kinds(name):
        return [record for record in records if record[0] == name]

    core = next(iter(kinds("core")), None)
    macros = kinds("macro")
    wires = kinds("clock_wire")
    buffers = kinds("clock_buffer")
    pins = kinds("clock_pin")
    boxes = numpy.array([[int(value) for value in record[1:5]] for record in records
                         if record[0] in ("cell", "register")], float)
    for found, what in [(core, "core"), (len(macros), "macros"), (len(boxes), "standard cells"),
                        (len(wires), "clock trunk wires"), (len(buffers), "clock trunk buffers"),
                        (len(pins), "clock pin")]:
        if not found:
            raise SystemExit("layout_picture: no %s in %s" % (what, args.dump))
    fill_box(core[1:5], empty_core)

    # standard-cell area per tile, each cell counted in the tile of its centre
    tile = tile_um * units
    columns = int(numpy.ceil(int(die_x) / tile))
    rows = int(numpy.ceil(int(die_y) / tile))
    areas = (boxes[:, 2] - boxes[:, 0]) * (boxes[:, 3] - boxes[:, 1])
    column = numpy.minimum(((boxes[:, 0] + boxes[:, 2]) / 2 // tile).astype(int), columns - 1)
    row = numpy.minimum(((boxes[:, 1] + boxes[:, 3]) / 2 // tile).astype(int), rows - 1)
    density = numpy.zeros((rows, columns))
    numpy.add.at(density, (row, column), areas)
    density = density / tile ** 2
    for tile_row, tile_column in zip(*numpy.nonzero(density)):
        x0, y0 = tile_column * tile, tile_row * tile
        box = [max(x0, int(core[1])), max(y0, int(core[2])),
               min(x0 + tile, int(core[3])), min(y0 + tile, int(core[4]))]
        fill_box(box, ramp(density[tile_row, tile_column]))

    # macros
    for record in macros:
        fill_box(record[1:5], macro_colors[macro_label(record[5])[1]])
        frame_box(record[1:5], (15, 25, 60), 1)
        left, top, right, bottom = pixel_box(record[1:5])
        busy[top:bottom, left:right] = True
    frame_box([0, 0, die_x, die_y], outline_color, 2)

    # clock trunk, centre lines of the routed segments
    trunk = numpy.zeros((height, width), bool)
    for thickness, color in [(8, background), (4, trunk_color)]:
        for record in wires:
            x0, y0, x1, y1 = [int(value) for value in record[1:5]]
            left, bottom = to_pixel(x0, y0)
            right, top = to_pixel(x1, y1)
            if x1 - x0 >= y1 - y0:
                top = bottom = (top + bottom) / 2
            else:
                left = right = (left + right) / 2
            half = thickness // 2
            rows = slice(int(round(top)) - half, int(round(bottom)) - half + thickness)
            columns = slice(int(round(left)) - half, int(round(right)) - half + thickness)
            image[rows, columns] = color
            trunk[rows, columns] = True
    busy |= trunk

    # Macro labels are moved along the macro off the trunk, and a narrow macro's label turns upright.
    for record in macros:
        left, top, right, bottom = pixel_box(record[1:5])
        placed = None
        for label in macro_label(record[5])[0]:
            label_rows, label_columns = text_size(label, 13)
            vertical = label_columns > right - left - 6
            if vertical:
                label_rows, label_columns = label_columns, label_rows
            label_left = (left + right - label_columns) // 2
            free = (bottom - top - label_rows) / 2
            for shift in [0, 0.5, -0.5, 0.9, -0.9]:
                label_top = int(round((top + bottom - label_rows) / 2 + shift * free))
                if label_top >= top and not trunk[label_top:label_top + label_rows,
                                                   label_left:label_left + label_columns].any():
                    placed = label, label_left, label_top, vertical
                    break
            if placed:
                break
        if placed:
            label, label_left, label_top, vertical = placed
            write_text(image, label, label_left, label_top, 13, (255, 255, 255), vertical=vertical)

    # trunk buffers, labels beside them where nothing else is drawn
    labels = {}
    for record in buffers:
        left, top, right, bottom = pixel_box(record[1:5])
        middle_x, middle_y = (left + right) // 2, (top + bottom) // 2
        image[middle_y - 6:middle_y + 7, middle_x - 6:middle_x + 7] = background
        image[middle_y - 5:middle_y + 6, middle_x - 5:middle_x + 6] = buffer_color
        name = record[5]
        if name == "clock_trunk_root":
            label = "ROOT"
        elif name.startswith("clock_trunk_"):
            label = "SPLIT"
        elif name.startswith("clock_tap_"):
            label = "TAP " + name[len("clock_tap_"):]
        elif name.startswith("clock_branch_"):
            label = "BRANCH " + name[len("clock_branch_"):]
        else:
            label = "REPEATER " + name
        labels.setdefault(label, (middle_x, middle_y))
    for label, (middle_x, middle_y) in labels.items():
        label_rows, label_columns = text_size(label, 11)
        above, below = middle_y - label_rows - 5, middle_y + 6
        right, left = middle_x + 10, middle_x - 10 - label_columns
        candidates = [(right, above), (left, above), (right, below), (left, below)]
        for label_left, label_top in candidates:
            inside = margin <= label_left and label_left + label_columns <= margin + die_width
            if inside and not busy[label_top - 2:label_top + label_rows + 2,
                                   label_left - 2:label_left + label_columns + 2].any():
                break
        else:
            label_left, label_top = candidates[0]
        write_text(image, label, label_left, label_top, 11, text_color, background)
        busy[label_top:label_top + label_rows, label_left:label_left + label_columns] = True

    for record in pins:
        left, top, right, bottom = pixel_box(record[1:5])
        middle_x = (left + right) // 2
        for step in range(13):
            image[bottom + step, middle_x - step:middle_x + step + 1] = pin_color
        write_text(image, record[5], middle_x + 16, bottom + 2, 11, pin_color)

    # title and legend
    if args.title:
        write_text(image, args.title, margin, 9, 15)
    size = "DIE %.1f X %.1f UM" % (int(die_x) / units, int(die_y) / units)
    write_text(image, size, margin + die_width - text_size(size, 15)[1] + 2, 9, 15)

    top = title_height + die_height + 26
    left = margin
    bar = numpy.linspace(0.0, density_ramp[-1][0], 161)
    for offset, value in enumerate(bar):
        image[top:top + 14, left + offset] = ramp(value)
    image[top - 1, left - 1:left + len(bar) + 1] = outline_color
    image[top + 14, left - 1:left + len(bar) + 1] = outline_color
    image[top - 1:top + 15, left - 1] = outline_color
    image[top - 1:top + 15, left + len(bar)] = outline_color
    for share in [0.0, 0.5, 1.0]:
        label = "%d" % round(100 * share * density_ramp[-1][0])
        label_columns = text_size(label, 11)[1]
        x = left + int(share * (len(bar) - 1))
        image[top + 15:top + 19, x] = outline_color
        write_text(image, label, min(max(x - label_columns // 2, left - 3), left + len(bar) + 3 - label_columns),
                   top + 22, 11)
    caption = "STANDARD-CELL AREA PER %d UM TILE, PERCENT" % tile_um
    write_text(image, caption, left, top + 44, 11)
    left += max(len(bar), text_size(caption, 11)[1]) + 30

    group = left
    shown = [kind for kind in macro_colors if any(macro_label(record[5])[1] == kind for record in macros)]
    for kind in shown:
        image[top:top + 14, left:left + 22] = macro_colors[kind]
        left += 28 + write_text(image, kind, left + 28, top + 2, 11)[1] + 14
    caption = "MACROS BY KIND"
    write_text(image, caption, group, top + 44, 11)
    left = max(left, group + text_size(caption, 11)[1]) + 20

    image[top + 4:top + 10, left:left + 44] = trunk_color
    image[top + 1:top + 12, left + 17:left + 28] = buffer_color
    write_text(image, "CLOCK TRUNK AND ITS BUFFERS", left + 56, top + 2, 11)
    for step in range(13):
        image[top + 34 + step, left + 22 - step:left + 23 + step] = pin_color
    write_text(image, "CLOCK PIN", left + 56, top + 38, 11)
    return image


write_png(args.png, routed_picture() if args.routed else placed_picture())
