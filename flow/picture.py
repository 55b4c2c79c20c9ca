#!/usr/bin/env python3
# ============================================================================
# picture.py : placement picture coloured by unit
# ============================================================================
"""Usage: picture.py DEF PNG LEF..."""

import re
import struct
import sys
import zlib

SCALE = 3.0

COLOURS = [
    ("u_coef_rx", (80, 160, 255)),
    ("u_itx", (255, 150, 60)),
    ("u_pred", (110, 210, 110)),
    ("u_regs", (230, 90, 200)),
    ("spare", (255, 255, 255)),
]
MACRO_COLOUR = (200, 200, 80)
EDGE_COLOUR = (40, 40, 20)
OTHER_COLOUR = (120, 120, 120)
BACKGROUND = (20, 20, 30)


def read_sizes(lef_files):
    sizes = {}
    for name in lef_files:
        macro = None
        for line in open(name):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(def_file):
    units = 1000.0
    die = None
    cells = []
    text = open(def_file).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = float(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    die = [float(value) / units for value in match.groups()]
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    section = text[text.index(";", start) + 1:end]
    for statement in section.split(";"):
        words = statement.split()
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if len(words) > 2 and place:
            x = float(place.group(1)) / units
            y = float(place.group(2)) / units
            cells.append((words[1], words[2], x, y, place.group(3)))
    return die, cells


def colour_of(name, master):
    if master.startswith("fakeram"):
        return MACRO_COLOUR
    for prefix, colour in COLOURS:
        if name.startswith(prefix) or name.replace("\\", "").startswith(prefix):
            return colour
    return OTHER_COLOUR


def write_png(file_name, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(file_name, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", header))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    def_file, png_file = sys.argv[1], sys.argv[2]
    sizes = read_sizes(sys.argv[3:])
    die, cells = read_def(def_file)
    width = int((die[2] - die[0]) * SCALE) + 1
    height = int((die[3] - die[1]) * SCALE) + 1
    pixels = [bytearray(BACKGROUND * width) for _ in range(height)]

    # macros last, so they sit on top
    cells.sort(key=lambda cell: cell[1].startswith("fakeram"))
    for name, master, x, y, orient in cells:
        cell_width, cell_height = sizes.get(master, (0.2, 0.27))
        if orient in ("W", "E", "FW", "FE"):
            cell_width, cell_height = cell_height, cell_width
        colour = colour_of(name, master)
        x0 = int((x - die[0]) * SCALE)
        x1 = max(x0 + 1, int((x + cell_width - die[0]) * SCALE))
        y0 = int((y - die[1]) * SCALE)
        y1 = max(y0 + 1, int((y + cell_height - die[1]) * SCALE))
        outlined = master.startswith("fakeram")
        for row in range(max(0, y0), min(height, y1)):
            line = pixels[height - 1 - row]
            for column in range(max(0, x0), min(width, x1)):
                edge = row in (y0, y1 - 1) or column in (x0, x1 - 1)
                line[3 * column:3 * column + 3] = bytes(EDGE_COLOUR if outlined and edge else colour)
    write_png(png_file, width, height, pixels)


main()
