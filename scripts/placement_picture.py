# ============================================================================
# placement_picture.py
# PNG picture from the boxes of placement_picture.tcl
# ============================================================================

import struct
import sys
import zlib

boxes_path, picture_path = sys.argv[1], sys.argv[2]
scale = float(sys.argv[3]) if len(sys.argv) > 3 else 1.0

colours = {
    "macro":     (150, 150, 150),
    "cell":      (60, 120, 200),
    "lane":      (60, 190, 90),
    "scalar":    (200, 60, 200),
    "sequencer": (30, 200, 200),
    "tsv":       (230, 160, 30),
    "clock":     (255, 0, 0),
    "pin":       (0, 0, 0),
}

# ----------------------------------------------------------------------------
# Boxes
# ----------------------------------------------------------------------------

rows = [line.split() for line in open(boxes_path)]
die_width, die_height = float(rows[0][1]), float(rows[0][2])
width = int(die_width * scale) + 1
height = int(die_height * scale) + 1
pixels = [[(255, 255, 255)] * width for _ in range(height)]

for kind in colours:
    for row in rows[1:]:
        if row[0] != kind:
            continue
        x0, y0, x1, y1 = (float(value) for value in row[1:])
        left, right = int(x0 * scale), max(int(x0 * scale) + 1, int(x1 * scale))
        bottom, top = int(y0 * scale), max(int(y0 * scale) + 1, int(y1 * scale))
        for y in range(bottom, min(top, height)):
            for x in range(left, min(right, width)):
                outline = kind == "macro" and (y in (bottom, top - 1) or x in (left, right - 1))
                pixels[height - 1 - y][x] = (0, 0, 0) if outline else colours[kind]

# ----------------------------------------------------------------------------
# PNG
# ----------------------------------------------------------------------------

def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xffffffff)

raw = b"".join(b"\x00" + bytes(channel for pixel in line for channel in pixel) for line in pixels)
header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
with open(picture_path, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
print(f"placement picture: {picture_path}, {width} x {height}")
