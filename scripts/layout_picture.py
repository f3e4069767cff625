import csv
import struct
import sys
import zlib

csv_path = sys.argv[1]
png_path = sys.argv[2]
# Rows of kind 'wire' (the wires of nets that an ECO routed) are drawn in red over the cells, and rows of kind 'mark'
# (cells that an ECO added or resized) last, as black squares with a white frame; the other cells are then drawn in
# lighter colours.
width = 960

palette = {
    "u_req_in": (230, 159, 0),
    "u_ctx": (240, 200, 60),
    "u_tlb": (86, 180, 233),
    "u_key_cache": (0, 158, 115),
    "u_kcn": (120, 200, 160),
    "u_out": (213, 94, 0),
    "u_command": (204, 121, 167),
    "u_regs": (150, 150, 150),
    "pending": (0, 114, 178),
    "walkers": (180, 60, 60),
    "walk_cache": (250, 120, 120),
    "axi_master": (120, 80, 160),
    "key_wb": (100, 160, 60),
}
other = (200, 200, 200)

rows = list(csv.reader(open(csv_path)))
die = [float(value) for value in rows[0][2:6]]
scale = width / (die[2] - die[0])
height = int((die[3] - die[1]) * scale) + 1
pixels = [[(255, 255, 255)] * width for _ in range(height)]


def to_pixel(x, y):
    column = min(width - 1, max(0, int((x - die[0]) * scale)))
    row = min(height - 1, max(0, height - 1 - int((y - die[1]) * scale)))
    return column, row


marked = any(row[0] in ("mark", "wire") for row in rows[1:])


def lighter(colour):
    return tuple(value + (255 - value) * 3 // 5 for value in colour) if marked else colour


# standard cells as points in their unit's colour
for kind, unit, *box in rows[1:]:
    if kind != "cell":
        continue
    x0, y0, x1, y1 = (float(value) for value in box)
    column, row = to_pixel((x0 + x1) / 2, (y0 + y1) / 2)
    pixels[row][column] = lighter(palette.get(unit, other))

# macros as dark boxes with a light frame
for kind, unit, *box in rows[1:]:
    if kind != "macro":
        continue
    x0, y0, x1, y1 = (float(value) for value in box)
    left, top = to_pixel(x0, y1)
    right, bottom = to_pixel(x1, y0)
    for row in range(top, bottom + 1):
        for column in range(left, right + 1):
            edge = row in (top, bottom) or column in (left, right)
            pixels[row][column] = (230, 230, 230) if edge else (60, 60, 70)

# wires of routed nets
for kind, unit, *box in rows[1:]:
    if kind != "wire":
        continue
    x0, y0, x1, y1 = (float(value) for value in box)
    left, top = to_pixel(x0, y1)
    right, bottom = to_pixel(x1, y0)
    for row in range(top, bottom + 1):
        for column in range(left, right + 1):
            pixels[row][column] = (220, 30, 30)

# marked cells
for kind, unit, *box in rows[1:]:
    if kind != "mark":
        continue
    x0, y0, x1, y1 = (float(value) for value in box)
    column, row = to_pixel((x0 + x1) / 2, (y0 + y1) / 2)
    for dr in range(-3, 4):
        for dc in range(-3, 4):
            r, c = row + dr, column + dc
            if 0 <= r < height and 0 <= c < width:
                edge = abs(dr) == 3 or abs(dc) == 3
                pixels[r][c] = (255, 255, 255) if edge else (0, 0, 0)

raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)


def chunk(tag, data):
    body = tag + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(png_path, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    image.write(chunk(b"IEND", b""))
