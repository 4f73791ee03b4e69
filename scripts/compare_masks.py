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


# MASK LIST FILE
# Each layer is digested cell by cell from the bottom up. A cell's digest
# covers its own sorted shapes and, for every child that holds the layer, the
# child's digest with its sorted placements, so neither cell names nor the
# order of records and cells nor the header dates enter it. Net names, which
# the GDS keeps as shape properties, make no mask and are left out.
LIST_TITLE = re.compile(r"Mask list of (\S+) \(top cell (\S+)\), generated by scripts/compare_masks\.py$")
LIST_COLUMNS = ["Layer", "Name", "Class", "Shapes", "Digest"]
LIST_CLASSES = {"front-end", "routing", "grid", "back-end", "other", "unclassified"}
LIST_LAYER = re.compile(r"(\d+)/(\d+)\s+(\S+)\s+(\S+)\s+(\d+)\s+([0-9a-f]{64})$")
LIST_HIERARCHY = re.compile(r"hierarchy\s+cells\s+(\d+)\s+instances\s+(\d+)\s+dbu\s+(\S+)\s+([0-9a-f]{64})$")


def digest(lines):
    hasher = hashlib.sha256()
    for line in lines:
        hasher.update(line.encode())
        hasher.update(b"\n")
    return hasher.hexdigest()


def shape_text(shape):
    if shape.is_box():
        return f"box {shape.box}"
    if shape.is_path():
        return f"path {shape.path}"
    if shape.is_polygon() or shape.is_simple_polygon():
        return f"polygon {shape.polygon}"
    if shape.is_text():
        text = shape.text
        return f"text {text} {text.size} {text.font} {text.halign} {text.valign}"
    if shape.is_edge():
        return f"edge {shape.edge}"
    if shape.is_point():
        return f"point {shape.point}"
    raise CompareError(f"cannot digest shape {shape}")


def placement_text(array):
    if array.is_complex():
        trans = array.cplx_trans
        text = f"{trans.angle!r} {int(trans.is_mirror())} {trans.mag!r} {trans.disp.x!r} {trans.disp.y!r}"
    else:
        trans = array.trans
        text = f"{trans.rot} {int(trans.is_mirror())} {trans.disp.x} {trans.disp.y}"
    if array.is_regular_array():
        text += f" array {array.a.x} {array.a.y} {array.na} {array.b.x} {array.b.y} {array.nb}"
    return text


def mask_list(layout, top, names):
    placed = occurrences(layout, top)
    bottom_up = [index for index in layout.each_cell_bottom_up() if placed[index]]

    # PLACEMENTS BY PARENT AND CHILD
    placements = {}
    instances = 0
    for parent in bottom_up:
        groups = collections.defaultdict(list)
        for instance in layout.cell(parent).each_inst():
            groups[instance.cell_index].append(placement_text(instance.cell_inst))
            instances += instance.cell_inst.size()
        placements[parent] = {child: digest(sorted(lines)) for child, lines in groups.items()}

    # HIERARCHY
    name_of = {index: layout.cell(index).name for index in bottom_up}
    hierarchy_lines = [f"top {top.name}", f"dbu {layout.dbu!r}"]
    for index in sorted(bottom_up, key=lambda index: name_of[index]):
        hierarchy_lines.append(f"cell {name_of[index]}")
        hierarchy_lines += sorted(f"{name_of[child]} {lines}" for child, lines in placements[index].items())
    hierarchy = (len(bottom_up), instances, f"{layout.dbu:g}", digest(hierarchy_lines))

    # LAYERS
    layers = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        key = (info.layer, info.datatype)
        count = flat_shape_count(layout, placed, layer_index)
        if count == 0:
            continue
        cell_digests = {}
        for index in bottom_up:
            own = sorted(shape_text(shape) for shape in layout.cell(index).shapes(layer_index).each())
            children = sorted(f"{cell_digests[child]} {lines}" for child, lines in placements[index].items()
                              if cell_digests[child])
            cell_digests[index] = digest(own + ["children"] + children) if own or children else None
        layers[key] = (names.get(key, "-"), classify(names.get(key)) or "unclassified", count,
                       cell_digests[top.cell_index()])
    if not layers:
        raise CompareError(f"top cell {top.name} holds no shape on any layer")
    return layers, hierarchy


def format_list(file_name, top_name, layers, hierarchy):
    rows = [LIST_COLUMNS] + [[f"{key[0]}/{key[1]}", name, layer_class, str(count), layer_digest]
                             for key, (name, layer_class, count, layer_digest) in sorted(layers.items())]
    widths = [max(len(row[column]) for row in rows) for column in range(len(LIST_COLUMNS))]
    lines = [f"Mask list of {file_name} (top cell {top_name}), generated by scripts/compare_masks.py"]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    cells, instances, dbu, hierarchy_digest = hierarchy
    lines.append(f"hierarchy  cells {cells}  instances {instances}  dbu {dbu}  {hierarchy_digest}")
    return "\n".join(lines) + "\n"


# Anything but the title, the column line, layer lines and one hierarchy line
# fails, so that a damaged list is never taken as an empty one.
def read_list(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise CompareError(f"cannot read mask list {path}: {error}")
    if not lines or not LIST_TITLE.match(lines[0]):
        raise CompareError(f"{path} line 1 is not the title of a mask list")
    if len(lines) < 2 or lines[1].split() != LIST_COLUMNS:
        raise CompareError(f"{path} line 2 is not the column line of a mask list")

    layers = {}
    hierarchy = None
    for number, line in enumerate(lines[2:], start=3):
        layer_match = LIST_LAYER.match(line)
        hierarchy_match = LIST_HIERARCHY.match(line)
        if layer_match and layer_match.group(4) in LIST_CLASSES:
            key = (int(layer_match.group(1)), int(layer_match.group(2)))
            if key in layers:
                raise CompareError(f"{path} line {number} repeats layer {key[0]}/{key[1]}")
            layers[key] = (layer_match.group(3), layer_match.group(4), int(layer_match.group(5)),
                           layer_match.group(6))
        elif hierarchy_match and hierarchy is None:
            hierarchy = (int(hierarchy_match.group(1)), int(hierarchy_match.group(2)), hierarchy_match.group(3),
                         hierarchy_match.group(4))
        else:
            raise CompareError(f"{path} line {number} cannot be parsed: {line!r}")
    if not layers:
        raise CompareError(f"{path} lists no layer")
    if hierarchy is None:
        raise CompareError(f"{path} has no hierarchy line")
    return layers, hierarchy


def write_list(args):
    started = time.time()
    names = kit_layer_names(args.technology)
    layout, top = read_layout(args.layouts[0], args.top)
    layers, hierarchy = mask_list(layout, top, names)
    text = format_list(os.path.basename(args.layouts[0]), top.name, layers, hierarchy)
    with open(args.write_list + ".new", "w") as stream:
        stream.write(text)
    os.replace(args.write_list + ".new", args.write_list)
    print(f"Wrote {len(layers)} layers and the hierarchy of {args.layouts[0]} to {args.write_list} "
          f"in {time.time() - started:.1f} s")
    return 0


def check_list(args):
    started = time.time()
    expected_layers, expected_hierarchy = read_list(args.check_list)
    names = kit_layer_names(args.technology)
    layout, top = read_layout(args.layouts[0], args.top)
    layers, hierarchy = mask_list(layout, top, names)
    print(f"Layout: {args.layouts[0]} (top cell {top.name})")
    print(f"List:   {args.check_list}")

    def describe(entry, other):
        if entry is None:
            return "absent"
        name, layer_class, count, layer_digest = entry
        kit = f"{name} {layer_class} " if other and other[:2] != entry[:2] else ""
        return f"{kit}{count} shapes {layer_digest}"

    differing = []
    for key in sorted(set(layers) | set(expected_layers)):
        entry = layers.get(key)
        expected = expected_layers.get(key)
        if entry == expected:
            continue
        label = layer_label(key, names)
        layer_class = (entry or expected)[1]
        differing.append(label)
        print(f"FAIL {label} ({layer_class}) differs: list {describe(expected, entry)}, "
              f"layout {describe(entry, expected)}")
    if hierarchy != expected_hierarchy:
        print("FAIL hierarchy differs: list {} cells {} instances dbu {} {}, layout {} cells {} instances dbu {} {}"
              .format(*expected_hierarchy, *hierarchy))

    elapsed = time.time() - started
    if differing or hierarchy != expected_hierarchy:
        parts = [f"{len(differing)} layer{'' if len(differing) == 1 else 's'}"] if differing else []
        if hierarchy != expected_hierarchy:
            parts.append("the hierarchy")
        print(f"FAIL {args.layouts[0]} differs from {args.check_list} on {' and '.join(parts)} ({elapsed:.1f} s)")
        return 1
    print(f"PASS {args.layouts[0]} matches {args.check_list} on all {len(layers)} layers and the hierarchy "
          f"({elapsed:.1f} s)")
    return 0


def main():
    parser = Parser()
    parser.add_argument("layouts", nargs="+", metavar="GDS",
                        help="the layouts before and after, or one layout with --write-list or --check-list")
    parser.add_argument("--top", help="top cell name, by default the single top cell of each file")
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt")
    parser.add_argument("--technology", default=kit, help="the kit's KLayout technology file (.lyt)")
    parser.add_argument("--rst", help="write the table as reStructuredText to this file")
    lists = parser.add_mutually_exclusive_group()
    lists.add_argument("--write-list", metavar="LIST", help="write the mask list of one layout to this file")
    lists.add_argument("--check-list", metavar="LIST", help="compare one layout with this mask list")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    if not 1 <= args.threads <= 64:
        parser.error("--threads must be from 1 to 64")
    single = args.write_list or args.check_list
    if single and (len(args.layouts) != 1 or args.rst):
        parser.error("--write-list and --check-list take one layout and no --rst")
    if not single and len(args.layouts) != 2:
        parser.error("a comparison takes two layouts")

    try:
        if args.write_list:
            return write_list(args)
        if args.check_list:
            return check_list(args)
        args.before, args.after = args.layouts
        return compare(args)
    except CompareError as error:
        print(f"FAIL {error}")
    except Exception as error:
        print(f"FAIL compare stopped: {type(error).__name__}: {error}")
    return 2


if __name__ == "__main__":
    sys.exit(main())
