#!/usr/bin/env python3
"""Gcell edges over the global router's adjusted capacity, with the
physical tracks left at each.

The router's congestion report gives, for each gcell over its capacity, the
direction, the adjusted capacity (physical tracks less the router's
reductions for pin access and vias) and the usage. The physical tracks of a
gcell edge are those of the direction's routing layers that cross it, less
the layers that a memory blocks over the gcell. Every edge over the adjusted
capacity is listed with its physical tracks and what is left of them; an
edge with none left is short of tracks.

usage: over_capacity.py --congestion route_congestion.rpt --def PLACED.def
           --lef MEMORY.lef ... [--list OUT.txt]
"""
import argparse
import math
import re
import sys

# Routing layers by direction with their pitches (um), and the layers that
# the memories block (Metal1 to Metal4).
LAYERS = {
    "Vertical": [("Metal2", 0.48), ("Metal4", 0.48)],
    "Horizontal": [("Metal3", 0.42), ("Metal5", 0.42)],
}
BLOCKED_BY_MEMORY = {"Metal1", "Metal2", "Metal3", "Metal4"}


def fail(message):
    sys.exit(f"over_capacity: {message}")


def read_memories(def_path, lef_paths):
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    text = open(def_path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"no units in {def_path}")
    scale = float(units.group(1))
    boxes = []
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(\d+)\s+(\d+)\s*\)\s+(\S+)", text):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x0, y0 = int(x) / scale, int(y) / scale
            boxes.append((name, x0, y0, x0 + width, y0 + height))
    if not boxes:
        fail(f"no memory of the given LEF files placed in {def_path}")
    return boxes


def read_congestion(path):
    text = open(path).read()
    entries = re.findall(
        r"violation type: (Horizontal|Vertical) congestion\n\tsrcs:.*?\n\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)\n"
        r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
    if text.count("violation type:") != len(entries):
        fail(f"{path}: {text.count('violation type:')} entries, {len(entries)} parsed")
    return [(direction, int(capacity), int(usage), int(over), float(x0), float(y0), float(x1), float(y1))
            for direction, capacity, usage, over, x0, y0, x1, y1 in entries]


def grid_tracks(low, high, pitch):
    """Tracks of a grid that starts at 0 with the pitch, at low <= t < high."""
    return max(0, math.ceil(high / pitch - 1e-6) - math.ceil(low / pitch - 1e-6))


def physical_tracks(direction, x0, y0, x1, y1, memories):
    """Tracks across the gcell in its direction; a memory that covers part of
    the gcell removes its blocked layers' tracks over that part."""
    low, high = (x0, x1) if direction == "Vertical" else (y0, y1)
    free = [(low, high)]
    for _, mx0, my0, mx1, my1 in memories:
        if mx0 < x1 and x0 < mx1 and my0 < y1 and y0 < my1:
            cover_low, cover_high = (mx0, mx1) if direction == "Vertical" else (my0, my1)
            pieces = []
            for start, end in free:
                if start < cover_low:
                    pieces.append((start, min(end, cover_low)))
                if end > cover_high:
                    pieces.append((max(start, cover_high), end))
            free = pieces
    tracks = 0
    for layer, pitch in LAYERS[direction]:
        spans = free if layer in BLOCKED_BY_MEMORY else [(low, high)]
        tracks += sum(grid_tracks(start, end, pitch) for start, end in spans)
    return tracks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--list")
    args = parser.parse_args()

    memories = read_memories(args.layout, args.lef)
    entries = read_congestion(args.congestion)
    rows = []
    short = 0
    for direction, capacity, usage, over, x0, y0, x1, y1 in entries:
        physical = physical_tracks(direction, x0, y0, x1, y1, memories)
        left = physical - usage
        short += left < 0
        rows.append((x0, y0, x1, y1, direction, capacity, usage, physical, left))

    least = min(row[8] for row in rows) if rows else None
    print(f"{len(rows)} gcells over the adjusted capacity, {sum(r[6] - r[5] for r in rows)} tracks over it; "
          f"{short} short of physical tracks; fewest physical tracks left {least}")
    if args.list:
        with open(args.list, "w") as out:
            out.write(f"# Generated by scripts/over_capacity.py from {args.congestion}\n")
            out.write("# x0 y0 x1 y1 (um), direction, adjusted capacity, usage, physical tracks, physical tracks left\n")
            for row in sorted(rows, key=lambda r: (r[8], r[0], r[1])):
                out.write("%.1f %.1f %.1f %.1f %s %d %d %d %d\n" % row)
    sys.exit(1 if short else 0)


if __name__ == "__main__":
    main()
