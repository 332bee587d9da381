import re
import struct
import sys
import zlib

import numpy

SCALE = 3.0  # pixels per um

COLOURS = {
    "u_bank": (70, 130, 220),
    "u_wheel": (230, 160, 40),
    "u_lock_table": (220, 50, 50),
    "u_crossbar": (200, 80, 160),
    "u_expiry_queue": (60, 180, 90),
    "u_ingress": (150, 110, 220),
    "u_lanes": (220, 50, 50),
    "spare_": (250, 235, 60),
}


def colour(name):
    for prefix, value in COLOURS.items():
        if name.startswith(prefix):
            return value
    return (150, 150, 150)


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


lines = open(sys.argv[1]).read().split("\n")
die_width, die_height = (float(value) for value in lines[0].split()[1:3])
width, height = int(die_width * SCALE) + 1, int(die_height * SCALE) + 1
image = numpy.full((height, width, 3), 20, dtype=numpy.uint8)

# Cells are drawn first and macros on top, each in its unit's colour.
for wanted in ("cell", "macro"):
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 6 or fields[0] != wanted:
            continue
        x0, y0, x1, y1 = (float(value) * SCALE for value in fields[2:])
        left, right = int(x0), max(int(x1), int(x0) + 1)
        bottom, top = height - max(int(y1), int(y0) + 1), height - int(y0)
        value = (235, 235, 235) if wanted == "macro" else colour(fields[1])
        image[bottom:top, left:right] = value

write_png(sys.argv[2], image)
