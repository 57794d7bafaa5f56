#!/usr/bin/env python3

import re
import struct
import sys
import zlib

SIZES = {}


def read_sizes(lef_paths):
    for path in lef_paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    macro = match.group(1)
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and macro:
                    SIZES[macro] = (float(match.group(1)), float(match.group(2)))


def read_def(path):
    units, die, components = 1000, None, []
    in_components = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((name, master, int(x), int(y), orient))
    return units, die, components


def main():
    def_path, png_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    read_sizes(sys.argv[4:])
    units, die, components = read_def(def_path)
    scale = width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = [bytearray(b"\xff\xff\xff" * width) for _ in range(height)]

    def fill(x0, y0, x1, y1, colour):
        column0 = max(0, int((x0 - die[0]) * scale))
        column1 = min(width - 1, max(column0, int((x1 - die[0]) * scale)))
        row0 = max(0, int((y0 - die[1]) * scale))
        row1 = min(height - 1, max(row0, int((y1 - die[1]) * scale)))
        for row in range(row0, row1 + 1):
            line = pixels[height - 1 - row]
            for column in range(column0, column1 + 1):
                line[3 * column:3 * column + 3] = colour

    layers = [(False, False), (False, True), (True, False)]
    for spare_layer, macro_layer in layers:
        for name, master, x, y, orient in components:
            if master not in SIZES or master.startswith("sg13g2_fill"):
                continue
            macro = not master.startswith("sg13g2_")
            spare = name.startswith("spare_")
            if spare != spare_layer or (macro != macro_layer and not spare_layer):
                continue
            size_x, size_y = SIZES[master]
            if orient in ("E", "W", "FE", "FW"):
                size_x, size_y = size_y, size_x
            colour = b"\xd0\x20\x20" if spare else b"\x70\x70\x90" if macro else b"\xc8\xc8\xc8"
            grow = 2.0 / scale if spare else 0
            fill(x - grow, y - grow, x + size_x * units + grow, y + size_y * units + grow, colour)

    raw = b"".join(b"\x00" + bytes(line) for line in pixels)
    with open(png_path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        for kind, data in ((b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
                           (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")):
            png.write(struct.pack(">I", len(data)) + kind + data)
            png.write(struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff))


if __name__ == "__main__":
    main()
