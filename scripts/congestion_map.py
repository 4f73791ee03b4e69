#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib

BIN_UM = 10.0


def fail(message):
    sys.exit(f"congestion_map: {message}")


# LAYOUT
# Die, macros and standard-cell area per bin, from the placed DEF and the
# cells' LEF sizes.
def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not die or not components:
        fail(f"no units, die area or components in {path}")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]
    cells = []
    for name, master, x, y in re.findall(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", components.group(1)):
        if master not in sizes:
            fail(f"no size for {master}")
        cells.append((name, master, int(x) / scale, int(y) / scale) + sizes[master])
    return die, cells


def read_congestion(path):
    boxes = []
    for line in open(path):
        match = re.search(r"bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)", line)
        if match:
            boxes.append([float(value) for value in match.groups()])
    if not boxes and "violation" in open(path).read():
        fail(f"congestion entries in {path} without a box")
    return boxes


# PICTURE
def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--image", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    (x0, y0, x1, y1), cells = read_def(args.def_path, sizes)
    boxes = read_congestion(args.congestion)
    columns, rows = int((x1 - x0) / BIN_UM + 0.5), int((y1 - y0) / BIN_UM + 0.5)

    # Standard-cell density per bin, grey, and macros, light blue
    density = [0.0] * (columns * rows)
    macro = [False] * (columns * rows)
    for name, master, x, y, width, height in cells:
        if width > 50 and height > 50:
            for row in range(int((y - y0) / BIN_UM), min(rows, int((y + height - y0) / BIN_UM) + 1)):
                for column in range(int((x - x0) / BIN_UM), min(columns, int((x + width - x0) / BIN_UM) + 1)):
                    macro[row * columns + column] = True
            continue
        column, row = int((x + width / 2 - x0) / BIN_UM), int((y + height / 2 - y0) / BIN_UM)
        if 0 <= column < columns and 0 <= row < rows:
            density[row * columns + column] += width * height / (BIN_UM * BIN_UM)
    pixels = bytearray(columns * rows * 3)
    for row in range(rows):
        for column in range(columns):
            index = ((rows - 1 - row) * columns + column) * 3
            if macro[row * columns + column]:
                pixels[index:index + 3] = bytes((90, 120, 170))
            else:
                level = int(40 + 180 * min(1.0, density[row * columns + column]))
                pixels[index:index + 3] = bytes((level, level, level))

    # Gcells over capacity, red
    for bx0, by0, bx1, by1 in boxes:
        for row in range(int((by0 - y0) / BIN_UM), min(rows, int((by1 - y0) / BIN_UM) + 1)):
            for column in range(int((bx0 - x0) / BIN_UM), min(columns, int((bx1 - x0) / BIN_UM) + 1)):
                index = ((rows - 1 - row) * columns + column) * 3
                pixels[index:index + 3] = bytes((230, 30, 30))
    # Each bin as a square of SCALE pixels
    scale = 4
    wide = bytearray()
    for row in range(rows):
        line = b"".join(bytes(pixels[(row * columns + column) * 3:(row * columns + column) * 3 + 3]) * scale
                        for column in range(columns))
        wide += line * scale
    write_png(args.image, columns * scale, rows * scale, wide)
    print(f"congestion map: {len(boxes)} gcells over capacity, {len(cells)} cells, {columns} x {rows} bins of {BIN_UM:g} um")


if __name__ == "__main__":
    main()
