#!/usr/bin/env python3
"""Signal nets that cross cut lines of a placed layout.

Each net is taken as the bounding box of its cells' centres and its pins. A
vertical cut at x counts the nets whose box spans x and overlaps the given y
range (horizontal demand in a band); a horizontal cut at y counts the nets
whose box spans y and overlaps the given x range (vertical demand). The
figures are a lower bound on tracks, since a routed net detours and local
nets inside a gcell are not counted.

A box NAME:X0:Y0:X1:Y1 reports the standard-cell area whose centres lie in it
and its share of the box; boxes are drawn clear of the macros and their
halos.

usage: cut_demand.py --def PLACED.def --lef A.lef [--lef B.lef ...]
           --vertical NAME:X0,X1,...:Y_LOW:Y_HIGH ...
           --horizontal NAME:Y0,Y1,...:X_LOW:X_HIGH ...
           --box NAME:X0:Y0:X1:Y1 ...
"""
import argparse
import re
import sys


def fail(message):
    sys.exit(f"cut_demand: {message}")


def read_sizes(paths):
    """Cell sizes, and for blocks (the memories) the centre of each pin's first shape."""
    sizes = {}
    block_pins = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", body, re.M)
            if not size:
                fail(f"no size for {name}")
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            if re.search(r"^\s*CLASS\s+BLOCK", body, re.M):
                pins = {}
                for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.M | re.S):
                    rect = re.search(r"RECT\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)", pin_body)
                    if rect:
                        x0, y0, x1, y1 = (float(v) for v in rect.groups())
                        pins[pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
                block_pins[name] = pins
    if not sizes:
        fail("no cell sizes read")
    return sizes, block_pins


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        fail(f"no {name} section")
    return match.group(1)


def read_layout(path, sizes, block_pins):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail("no units")
    scale = float(units.group(1))
    centres = {}
    areas = {}
    blocks = {}
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
            section(text, "COMPONENTS")):
        if master not in sizes:
            fail(f"no size for {master}")
        width, height = sizes[master]
        x, y = int(x) / scale, int(y) / scale
        if master in block_pins:
            # Blocks stand N or FS (mirrored about the x axis) in this floorplan.
            if orient not in ("N", "FS"):
                fail(f"block {name} stands {orient}")
            blocks[name] = {pin: (x + px, y + (py if orient == "N" else height - py))
                            for pin, (px, py) in block_pins[master].items()}
        else:
            centres[name] = (x + width / 2, y + height / 2)
            areas[name] = width * height
    pins = {}
    for name, x, y in re.findall(r"-\s+(\S+)\s+\+\s+NET.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                  section(text, "PINS"), re.S):
        pins[name] = (int(x) / scale, int(y) / scale)
    boxes = []
    for body in re.split(r"^\s*-\s+", section(text, "NETS"), flags=re.M)[1:]:
        if "+ USE POWER" in body or "+ USE GROUND" in body or "+ USE CLOCK" in body:
            continue
        points = []
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body):
            if inst == "PIN":
                if pin not in pins:
                    fail(f"no position for pin {pin}")
                points.append(pins[pin])
            elif inst in blocks:
                if pin not in blocks[inst]:
                    fail(f"no shape for {inst} {pin}")
                points.append(blocks[inst][pin])
            elif inst in centres:
                points.append(centres[inst])
            else:
                fail(f"net reaches unplaced instance {inst}")
        if len(points) > 1:
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            boxes.append((min(xs), min(ys), max(xs), max(ys)))
    if not boxes:
        fail("no nets read")
    return boxes, [(centres[name], areas[name]) for name in centres]


def parse_cut(text):
    name, positions, low, high = text.split(":")
    return name, [float(v) for v in positions.split(",")], float(low), float(high)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--vertical", action="append", default=[])
    parser.add_argument("--horizontal", action="append", default=[])
    parser.add_argument("--box", action="append", default=[])
    args = parser.parse_args()
    boxes, cells = read_layout(args.layout, *read_sizes(args.lef))
    print(f"{len(boxes)} signal nets")
    for text in args.vertical:
        name, cuts, low, high = parse_cut(text)
        counts = [sum(1 for x0, y0, x1, y1 in boxes if x0 < x < x1 and y1 >= low and y0 <= high) for x in cuts]
        print(f"{name}: nets across x = " + ", ".join(f"{x:g}: {c}" for x, c in zip(cuts, counts)) + f"; max {max(counts)}")
    for text in args.horizontal:
        name, cuts, low, high = parse_cut(text)
        counts = [sum(1 for x0, y0, x1, y1 in boxes if y0 < y < y1 and x1 >= low and x0 <= high) for y in cuts]
        print(f"{name}: nets across y = " + ", ".join(f"{y:g}: {c}" for y, c in zip(cuts, counts)) + f"; max {max(counts)}")

    for text in args.box:
        name, *corners = text.split(":")
        x0, y0, x1, y1 = (float(v) for v in corners)
        area = sum(a for (x, y), a in cells if x0 <= x < x1 and y0 <= y < y1)
        print(f"{name}: {area:.0f} um2 of cells in {(x1 - x0) * (y1 - y0):.0f} um2, {100 * area / ((x1 - x0) * (y1 - y0)):.1f}%")


main()
