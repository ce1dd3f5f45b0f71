#!/usr/bin/env python3
"""Picture of a placed DEF with each unit's cells in its own colour and global-route congestion
markers on top: unit_map.py DEF CONGESTION_REPORT|- OUT.png"""

import re
import struct
import sys
import zlib

COLOURS = {
    "lanes": (90, 140, 255),
    "ring": (120, 200, 120),
    "window": (240, 150, 190),
    "group": (255, 140, 0),
    "winner": (190, 0, 190),
    "left_front": (190, 190, 80),
    "right_front": (190, 190, 80),
    "histogram": (170, 110, 70),
    "input_unit": (150, 150, 150),
    "configuration": (150, 150, 150),
    "output_unit": (150, 150, 150),
    "monitor": (150, 150, 150),
    "hold": (0, 0, 0),
}
MARKER = (255, 0, 0)
PIXELS_PER_UM = 5


def unit_of(name):
    if name.startswith("hold"):
        return "hold"
    if name.startswith("window.ring"):
        return "ring"
    return re.split(r"[.\[]", name)[0]


def write_png(image, path):
    height = len(image)
    width = len(image[0]) // 3
    raw = b"".join(b"\x00" + bytes(row) for row in image)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        out.write(chunk(b"IEND", b""))


def main(def_path, congestion_path, out_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    width_um = int(die.group(3)) / units
    height_um = int(die.group(4)) / units
    width = int(width_um * PIXELS_PER_UM) + 1
    height = int(height_um * PIXELS_PER_UM) + 1
    image = [bytearray([255] * (3 * width)) for _ in range(height)]

    def paint(x0, y0, x1, y1, colour):
        for row in range(max(y0, 0), min(y1, height)):
            for column in range(max(x0, 0), min(x1, width)):
                image[row][3 * column:3 * column + 3] = bytes(colour)

    # cells
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    pattern = r"- (\S+) (\S+) .*?(?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)"
    for match in re.finditer(pattern, components):
        colour = COLOURS.get(unit_of(match.group(1).replace("\\", "")))
        if colour is None:
            continue
        x = int(int(match.group(3)) / units * PIXELS_PER_UM)
        y = int((height_um - int(match.group(4)) / units) * PIXELS_PER_UM)
        paint(x, y - 3, x + 2, y, colour)

    # congestion markers
    if congestion_path != "-":
        boxes = r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)"
        for match in re.finditer(boxes, open(congestion_path).read()):
            x0, y0, x1, y1 = (float(value) for value in match.groups())
            paint(int(x0 * PIXELS_PER_UM), int((height_um - y1) * PIXELS_PER_UM),
                  int(x1 * PIXELS_PER_UM) + 1, int((height_um - y0) * PIXELS_PER_UM) + 1, MARKER)

    write_png(image, out_path)


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
