#!/usr/bin/env python3
"""Placement picture of a placed or routed netlist"""
import argparse
import json
import struct
import sys
import zlib

from check_regions import CheckError, read_floorplan

SCALE = 4
UNITS = [
    ("g_copy[0]", "copy 0", (230, 25, 75)), ("g_copy[1]", "copy 1", (60, 180, 75)),
    ("g_copy[2]", "copy 2", (0, 130, 200)), ("capture", "capture", (245, 130, 48)),
    ("hilbert", "hilbert", (145, 30, 180)), ("cordic", "cordic", (70, 240, 240)),
    ("detection", "detection", (240, 50, 230)), ("fit", "fit", (210, 245, 60)),
    ("g_segment[0]", "segment 0", (250, 190, 212)), ("g_segment[1]", "segment 1", (0, 128, 128)),
    ("sram", "sram", (170, 110, 40)), ("ethernet", "ethernet", (255, 225, 25)),
    ("router", "router", (128, 0, 0)), ("flash", "flash", (128, 128, 0)),
]
OTHER = (160, 160, 160)
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)

# 5 x 7 capitals and digits, one byte a row, the top row first
GLYPHS = {
    "A": "0e11111f111111", "B": "1e11111e11111e", "C": "0e11101010110e", "D": "1e11111111111e",
    "E": "1f10101e10101f", "F": "1f10101e101010", "G": "0e11101711110f", "H": "1111111f111111",
    "I": "0e04040404040e", "J": "0702020202120c", "K": "11121418141211", "L": "1010101010101f",
    "M": "111b1515111111", "N": "11111915131111", "O": "0e11111111110e", "P": "1e11111e101010",
    "Q": "0e11111115120d", "R": "1e11111e141211", "S": "0f10100e01011e", "T": "1f040404040404",
    "U": "1111111111110e", "V": "11111111110a04", "W": "1111111515150a", "X": "11110a040a1111",
    "Y": "11110a04040404", "Z": "1f01020408101f", "0": "0e11131519110e", "1": "040c040404040e",
    "2": "0e11010204081f", "3": "1f02040201110e", "4": "02060a121f0202", "5": "1f101e0101110e",
    "6": "0608101e11110e", "7": "1f010204080808", "8": "0e11110e11110e", "9": "0e11110f01020c",
    "-": "0000001f000000", " ": "00000000000000",
}


def color_of(name):
    for unit, _, color in UNITS:
        if unit in name:
            return color
    return OTHER


def darker(color):
    return tuple(value // 2 for value in color)


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(bytes(WHITE) * (width * height))

    def fill(self, x0, y0, x1, y1, color):
        for y in range(max(y0, 0), min(y1, self.height)):
            start = (y * self.width + max(x0, 0)) * 3
            count = min(x1, self.width) - max(x0, 0)
            if count > 0:
                self.pixels[start:start + count * 3] = bytes(color) * count

    def frame(self, x0, y0, x1, y1, color, width=2):
        self.fill(x0, y0, x1, y0 + width, color)
        self.fill(x0, y1 - width, x1, y1, color)
        self.fill(x0, y0, x0 + width, y1, color)
        self.fill(x1 - width, y0, x1, y1, color)

    def text(self, x, y, words, color, size=2):
        for character in words.upper():
            rows = bytes.fromhex(GLYPHS.get(character, GLYPHS[" "]))
            for row, bits in enumerate(rows):
                for column in range(5):
                    if bits & (0x10 >> column):
                        self.fill(x + column * size, y + row * size, x + (column + 1) * size, y + (row + 1) * size,
                                  color)
            x += 6 * size

    def write(self, path):
        width = self.width
        rows = b"".join(b"\x00" + bytes(self.pixels[y * width * 3:(y + 1) * width * 3]) for y in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, self.height, 8, 2, 0, 0, 0)))
            handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
            handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="netlist written by nextpnr after placement or routing")
    parser.add_argument("png")
    parser.add_argument("--floorplan", default="flow/regions.py", help="floorplan script whose copy regions are drawn")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        netlist = json.load(handle)
    placed = []
    for module in netlist["modules"].values():
        for name, cell in module.get("cells", {}).items():
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
            if not bel:
                continue
            x_text, y_text = bel.split("/")[:2]
            placed.append((int(x_text[1:]), int(y_text[1:]), color_of(name)))
    if not placed:
        raise SystemExit("placement: no placed cells found")
    try:
        regions = read_floorplan(args.floorplan)[0]
    except CheckError as error:
        raise SystemExit(f"placement: {error}")

    # die on the left, legend on the right
    die_width = (max(x for x, _, _ in placed) + 2) * SCALE
    die_height = (max(y for _, y, _ in placed) + 2) * SCALE
    entries = [(label, color, False) for _, label, color in UNITS] + [("other", OTHER, False)]
    entries += [(f"copy {copy} region", darker(UNITS[copy][2]), True) for copy in sorted(regions)]
    legend_width = 8 + 24 + 12 * max(len(label) for label, _, _ in entries) + 8
    height = max(die_height, 8 + 20 * len(entries))
    canvas = Canvas(die_width + legend_width, height)

    # draw every placed cell
    for x, y, color in placed:
        canvas.fill(x * SCALE, y * SCALE, x * SCALE + SCALE - 1, y * SCALE + SCALE - 1, color)

    # outline the copy regions
    for copy, (x0, y0, x1, y1) in sorted(regions.items()):
        color = darker(UNITS[copy][2]) if copy < 3 else BLACK
        canvas.frame(x0 * SCALE - 2, y0 * SCALE - 2, (x1 + 1) * SCALE + 1, (y1 + 1) * SCALE + 1, color)

    # name each colour
    left = die_width + 8
    canvas.fill(die_width, 0, die_width + 1, height, BLACK)
    for index, (label, color, outline) in enumerate(entries):
        top = 8 + 20 * index
        if outline:
            canvas.frame(left, top, left + 16, top + 14, color)
        else:
            canvas.fill(left, top, left + 16, top + 14, color)
        canvas.text(left + 24, top, label, BLACK)
    canvas.write(args.png)
    print(f"placement: {len(placed)} cells drawn into {args.png} ({canvas.width} x {canvas.height}), "
          f"{len(entries)} legend entries")


if __name__ == "__main__":
    sys.exit(main())
