#!/usr/bin/env python3
import argparse
import collections
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# LAYER CLASSES
# Layers are named from the kit's KLayout layer properties. A metal-only ECO
# may change the routing class alone, so a change to a mask of the front-end,
# back-end or grid class fails.
FRONT_END = {"Activ", "GatPoly", "Cont", "NWell", "PWell", "nBuLay", "pSD", "nSD",
             "SalBlock", "ThickGateOx", "PolyRes"}
ROUTING = {"Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"}
GRID = {"TopVia1", "TopMetal1", "TopVia2", "TopMetal2"}
BACK_END = {"MIM", "Vmim", "Passiv"}
FROZEN_CLASSES = ("front-end", "back-end", "grid")
MASK_PURPOSES = {"drawing", "filler", "slit", "mask", "OPC", "iOPC"}

# Pins, labels, texts and the block boundary (prBoundary) are class other.
# They make no mask, so they are compared and shown but never fail the check;
# a pin moved by the ECO also shows on its drawn metal. Recognition and marker
# layers are class other for the same reason.
OTHER_PURPOSES = {"pin", "label", "text", "boundary", "net", "res", "nofill", "noqrc", "lvs"}
MARKERS = {"prBoundary", "DigiBnd", "DigiSub", "SRAM", "TEXT", "Recog", "RES", "IND",
           "Substrate", "NoRCX", "EdgeSeal", "NoMetFiller"}


class CompareError(Exception):
    pass


class Parser(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stderr)
        print(f"FAIL bad arguments: {message}")
        sys.exit(2)


# KIT LAYER NAMES
def kit_layer_names(technology_path):
    if not os.path.isfile(technology_path):
        raise CompareError(f"no technology file {technology_path}")
    technology = db.Technology()
    technology.load(technology_path)
    properties_path = technology.eff_layer_properties_file()
    if not os.path.isfile(properties_path):
        raise CompareError(f"no layer properties file {properties_path}")
    names = {}
    for entry in ElementTree.parse(properties_path).iter("properties"):
        name = entry.findtext("name")
        match = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if name and match:
            names.setdefault((int(match.group(1)), int(match.group(2))), name.strip())
    if not names:
        raise CompareError(f"no layer names in {properties_path}")
    return names


def classify(name):
    if name is None:
        return None
    base, _, purpose = name.partition(".")
    if base in MARKERS or purpose in OTHER_PURPOSES:
        return "other"
    if purpose not in MASK_PURPOSES:
        return None
    for layer_class, bases in (("front-end", FRONT_END), ("routing", ROUTING),
                               ("grid", GRID), ("back-end", BACK_END)):
        if base in bases:
            return layer_class
    return None


# READING
def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise CompareError(f"cannot read {path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise CompareError(f"cannot read {path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise CompareError(f"no cell {top_name} in {path}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            found = ", ".join(cell.name for cell in tops) or "none"
            raise CompareError(f"no single top cell in {path} (top cells: {found})")
        top = tops[0]
    if top.bbox().empty():
        raise CompareError(f"top cell {top.name} of {path} holds no geometry")
    return layout, top


def occurrences(layout, top):
    counts = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if counts[index] == 0:
            continue
        for instance in layout.cell(index).each_inst():
            counts[instance.cell_index] += counts[index] * instance.cell_inst.size()
    return counts


def flat_shape_count(layout, placed, layer_index):
    return sum(layout.cell(index).shapes(layer_index).size() * count for index, count in placed.items())


def has_texts(shapes):
    for _ in shapes.each(db.Shapes.STexts):
        return True
    return False


# Layers without texts are skipped, because flattening texts is slow.
def flat_texts(layout, top, placed, layer_index):
    if not any(has_texts(layout.cell(index).shapes(layer_index)) for index in placed):
        return collections.Counter()
    texts = db.Texts(top.begin_shapes_rec(layer_index))
    return collections.Counter((text.string, text.x, text.y) for text in texts.each())


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# TABLE
def layer_label(key, names):
    if key not in names:
        return f"{key[0]}/{key[1]} (not in the kit)"
    return f"{names[key]} {key[0]}/{key[1]}"


def simple_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def compare(args):
    started = time.time()
    names = kit_layer_names(args.technology)
    before, before_top = read_layout(args.before, args.top)
    after, after_top = read_layout(args.after, args.top)
    if abs(before.dbu - after.dbu) > 1e-12:
        raise CompareError(f"database units differ: {before.dbu} um before, {after.dbu} um after")
    print(f"Before: {args.before} (top cell {before_top.name})")
    print(f"After:  {args.after} (top cell {after_top.name})")

    keys = {(info.layer, info.datatype) for layout in (before, after) for info in layout.layer_infos()}
    if not keys:
        raise CompareError("neither file has a layer")

    store = db.DeepShapeStore()
    store.threads = args.threads
    before_placed = occurrences(before, before_top)
    after_placed = occurrences(after, after_top)

    # PER LAYER
    # A layer missing from one file is created empty in memory, so that both
    # sides of every XOR are deep regions of the same store.
    rows = []
    results = []
    for key in sorted(keys):
        layer_class = classify(names.get(key))
        before_index = before.layer(*key)
        after_index = after.layer(*key)

        before_region = db.Region(before_top.begin_shapes_rec(before_index), store)
        after_region = db.Region(after_top.begin_shapes_rec(after_index), store)
        difference = before_region ^ after_region
        polygons = 0
        if not difference.is_empty():
            difference.flatten()
            polygons = difference.merged().count()

        before_texts = flat_texts(before, before_top, before_placed, before_index)
        after_texts = flat_texts(after, after_top, after_placed, after_index)
        texts = sum(((before_texts - after_texts) + (after_texts - before_texts)).values())

        differing = polygons + texts
        results.append((key, layer_class, differing))
        rows.append([layer_label(key, names), layer_class or "unclassified", "yes" if differing else "no",
                     flat_shape_count(before, before_placed, before_index),
                     flat_shape_count(after, after_placed, after_index), differing])

    header = ["Layer", "Class", "Differs", "Shapes before", "Shapes after", "Differing shapes"]
    table = simple_table(header, rows)

    # SUMMARY
    masks = [layer_label(key, names) for key, layer_class, differing in results
             if differing and layer_class not in (None, "other")]
    others = [layer_label(key, names) for key, layer_class, differing in results
              if differing and layer_class == "other"]
    frozen = [f"{layer_label(key, names)} ({layer_class})" for key, layer_class, differing in results
              if differing and layer_class in FROZEN_CLASSES]
    unknown = [layer_label(key, names) for key, layer_class, _ in results if layer_class is None]

    summary = [f"Masks changed: {', '.join(masks) or 'none'}"]
    if others:
        summary.append(f"Other layers changed: {', '.join(others)}")
    failures = []
    if frozen:
        failures.append(f"FAIL frozen layers changed: {', '.join(frozen)}")
    if unknown:
        failures.append(f"FAIL cannot classify layers: {', '.join(unknown)}")

    print()
    print(table)
    print()
    for line in summary + failures:
        print(line)
    if not failures:
        print("PASS only routing masks (Metal1 to Metal5, Via1 to Via4) changed")
    print(f"Compared {len(keys)} layers in {time.time() - started:.1f} s")

    if args.rst:
        title = f"Masks of {after_top.name}"
        lines = [title, "=" * len(title), "",
                 f"The layout ``{args.after}`` (sha256 {sha256(args.after)[:16]}) is compared with "
                 f"``{args.before}`` (sha256 {sha256(args.before)[:16]}). Every layer of the flattened "
                 f"top cell is compared as merged geometry, and texts by string and position. "
                 f"The table is written by scripts/compare_masks.py.", "",
                 table, ""]
        for line in summary + failures:
            lines += [line, ""]
        with open(args.rst, "w") as stream:
            stream.write("\n".join(lines))

    return 1 if failures else 0


def main():
    parser = Parser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", help="top cell name, by default the single top cell of each file")
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt")
    parser.add_argument("--technology", default=kit, help="the kit's KLayout technology file (.lyt)")
    parser.add_argument("--rst", help="write the table as reStructuredText to this file")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    if not 1 <= args.threads <= 64:
        parser.error("--threads must be from 1 to 64")

    try:
        return compare(args)
    except CompareError as error:
        print(f"FAIL {error}")
    except Exception as error:
        print(f"FAIL compare stopped: {type(error).__name__}: {error}")
    return 2


if __name__ == "__main__":
    sys.exit(main())
