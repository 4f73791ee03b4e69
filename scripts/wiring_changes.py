import re
import sys

SECTION = re.compile(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES|VIAS)\s+\d+")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_sections(path):
    sections = {}
    current = None
    name = None
    for line in open(path):
        match = SECTION.match(line)
        if match:
            current = match.group(1)
            sections[current] = {}
            continue
        if current and line.startswith("END " + current):
            current = None
            continue
        if current:
            match = re.match(r"\s*- (\S+)", line)
            if match:
                name = match.group(1)
                sections[current][name] = []
            sections[current][name].append(line.strip())
    return sections


def segments(lines):
    text = " ".join(lines)
    parts = re.split(r"\+ ROUTED|\bNEW\b", text)[1:]
    return {" ".join(part.replace(";", "").split()) for part in parts}


def layers(parts):
    found = set()
    for part in parts:
        words = part.split()
        found.add(words[0])
        found.update(word for word in words if re.match(r"Via\d", word))
    return found


def length_um(parts, dbu):
    total = 0
    for part in parts:
        points = POINT.findall(part)
        if len(points) < 2 or "RECT" in part:
            continue
        x0, y0 = points[0]
        for x, y in points[1:]:
            x1 = x0 if x == "*" else x
            y1 = y0 if y == "*" else y
            total += abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))
            x0, y0 = x1, y1
    return total / dbu


def dbu_of(path):
    for line in open(path):
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            return int(match.group(1))
    raise SystemExit(f"{path}: no UNITS DISTANCE MICRONS line")


before_path, after_path = sys.argv[1], sys.argv[2]
before = read_sections(before_path)
after = read_sections(after_path)
dbu = dbu_of(after_path)
if "NETS" not in before or "NETS" not in after:
    raise SystemExit("a DEF without a NETS section")

# PLACEMENT, PINS AND SUPPLY WIRING
for section in ("COMPONENTS", "PINS", "SPECIALNETS", "VIAS", "BLOCKAGES"):
    old = before.get(section, {})
    new = after.get(section, {})
    changed = sorted(name for name in set(old) | set(new) if old.get(name) != new.get(name))
    print(f"{section:12s} {len(old):7d} before {len(new):7d} after {len(changed):5d} changed {' '.join(changed[:8])}")

# SIGNAL NETS
print()
print(f"{'net':32s} {'pins':8s} {'removed':>8s} {'added':>8s} {'um before':>10s} {'um after':>10s}  layers")
old_nets = before["NETS"]
new_nets = after["NETS"]
changed = 0
for name in sorted(set(old_nets) | set(new_nets)):
    if old_nets.get(name) == new_nets.get(name):
        continue
    changed += 1
    old_parts = segments(old_nets.get(name, []))
    new_parts = segments(new_nets.get(name, []))
    old_pins = old_nets.get(name, [""])[0].split("+")[0]
    new_pins = new_nets.get(name, [""])[0].split("+")[0]
    pins = "new" if name not in old_nets else ("same" if old_pins == new_pins else "changed")
    touched = sorted(layers(old_parts ^ new_parts))
    print(f"{name:32s} {pins:8s} {len(old_parts - new_parts):8d} {len(new_parts - old_parts):8d} "
          f"{length_um(old_parts, dbu):10.1f} {length_um(new_parts, dbu):10.1f}  {' '.join(touched)}")
print(f"\n{changed} of {len(new_nets)} nets differ")
