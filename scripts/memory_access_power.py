#!/usr/bin/env python3
"""Access power of the SRAM macros on the sign-off workload, counted from
the enables' activity, beside the figure that the sign-off's power run gives.

The macros' Liberty puts each access's energy on the clock pin under a
'when' condition of the three enables (A_MEN, A_WEN, A_REN). The activity
file gives each enable only its duty, so a power engine that evaluates the
condition from those duties multiplies them as if the pins were
independent. In this design an access raises A_MEN together with A_WEN (a
write) or with A_REN (a read), never both, so the share of cycles that
write is the duty of A_WEN and the share that read is the duty of A_REN.
This script counts the energy that way and sets the independent product
beside it, from the sign-off folder's activity file, its power table and
its copies of the macros' Liberty (power/*.lib, the corner it ran).
"""
import argparse
import glob
import json
import os
import re
import sys

ENABLES = ("A_MEN", "A_WEN", "A_REN")
WRITE = frozenset({"A_MEN", "A_WEN"})
READ = frozenset({"A_MEN", "A_REN"})
# Largest gap allowed between the duty of A_MEN and the sum of the other two
# before the accesses are taken to overlap, which the count cannot split.
DUTY_TOLERANCE = 1e-4
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
MEMORY = re.compile(r"^RM_IHPSG13_")


class Failure(Exception):
    pass


def open_input(path, what):
    if not os.path.isfile(path):
        raise Failure(f"missing {what}: {path}")
    return open(path, encoding="utf-8", errors="replace")


# LIBERTY
# Each macro's clock pin: a list of (condition, energy in pJ per cycle),
# where a condition maps each enable to its required level and the energy is
# the rise and fall scalars added.
def group_body(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position + 1]
    raise Failure("a Liberty group has no closing brace")


def parse_condition(text, where):
    condition = {}
    for term in text.replace("(", " ").replace(")", " ").split("&"):
        term = term.strip()
        level = not term.startswith("!")
        name = term.lstrip("!").strip()
        if name not in ENABLES or name in condition:
            raise Failure(f"{where}: condition '{text}' is not a product of the three enables")
        condition[name] = level
    return condition


def read_liberty(path):
    with open_input(path, "Liberty") as handle:
        text = handle.read()
    cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
    if not cell:
        raise Failure(f"{path} has no cell")
    pin = re.search(r"\bpin\s*\(\s*\"?A_CLK\"?\s*\)\s*\{", text)
    if not pin:
        raise Failure(f"{path} has no pin A_CLK")
    body = group_body(text, pin.end() - 1)
    arcs = []
    for group in re.finditer(r"\binternal_power\s*\(\s*\)\s*\{", body):
        power = group_body(body, group.end() - 1)
        when = re.search(r'\bwhen\s*:\s*"([^"]*)"', power)
        if not when:
            raise Failure(f"{path}: an internal_power group of A_CLK has no condition")
        energy = 0.0
        for kind in ("rise_power", "fall_power"):
            value = re.search(kind + r'\s*\(\s*"?scalar"?\s*\)\s*\{\s*values\s*\(\s*"?([-0-9.eE+]+)"?\s*\)', power)
            if not value:
                raise Failure(f"{path}: A_CLK's '{when.group(1)}' has no scalar {kind}")
            energy += float(value.group(1))
        arcs.append((parse_condition(when.group(1), path), energy))
    if not arcs:
        raise Failure(f"{path} has no internal_power on A_CLK")
    return cell.group(1), arcs


def energy_of(arcs, wanted, cell):
    for condition, energy in arcs:
        if len(condition) == len(ENABLES) and all(condition[name] == (name in wanted) for name in ENABLES):
            return energy
    text = " & ".join(name if name in wanted else "!" + name for name in ENABLES)
    raise Failure(f"{cell}: no A_CLK energy for {text}")


# SIGN-OFF FILES
def read_activity(path):
    activity = {}
    with open_input(path, "activity file") as handle:
        for line in handle:
            match = ACTIVITY_LINE.match(line.strip())
            if match:
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise Failure(f"{path} has no activity")
    return activity


def read_memories(path):
    memories = []
    with open_input(path, "power table") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for name in ("instance", "cell", "internal_w", "total_w"):
            if name not in header:
                raise Failure(f"{path} has no column {name}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Failure(f"{path} line {number} has {len(fields)} fields, not {len(header)}")
            row = dict(zip(header, fields))
            if MEMORY.match(row["cell"]):
                memories.append((row["instance"], row["cell"], float(row["internal_w"]), float(row["total_w"])))
    if not memories:
        raise Failure(f"{path} has no memory instance")
    return memories


def read_total(path):
    with open_input(path, "sign-off report") as handle:
        try:
            figures = json.load(handle).get("figures", {})
        except json.JSONDecodeError as error:
            raise Failure(f"cannot parse {path}: {error}")
    if not isinstance(figures.get("power_mw"), (int, float)):
        raise Failure(f"{path} has no figure power_mw")
    return float(figures["power_mw"])


def analyse(signoff):
    libraries = {}
    for path in sorted(glob.glob(os.path.join(signoff, "power", "*.lib"))):
        cell, arcs = read_liberty(path)
        libraries[cell] = arcs
    activity = read_activity(os.path.join(signoff, "activity", "activity.tcl"))
    memories = read_memories(os.path.join(signoff, "power", "instances.tsv"))
    total_mw = read_total(os.path.join(signoff, "report.json"))
    rows = []
    for instance, cell, internal_w, total_w in memories:
        if cell not in libraries:
            raise Failure(f"no Liberty of {cell} under {signoff}/power")
        arcs = libraries[cell]
        figures = {}
        for pin in ("A_CLK",) + ENABLES:
            key = f"{instance}.{pin}"
            if key not in activity:
                raise Failure(f"{instance} has no activity on {pin}")
            figures[pin] = activity[key]
        cycles = figures["A_CLK"][0] / 2.0
        duty = {name: figures[name][1] for name in ENABLES}
        if abs(duty["A_MEN"] - duty["A_WEN"] - duty["A_REN"]) > DUTY_TOLERANCE:
            raise Failure(f"{instance}: A_MEN's duty {duty['A_MEN']:.6f} is not that of A_WEN plus A_REN "
                          f"({duty['A_WEN']:.6f} + {duty['A_REN']:.6f}), so writes and reads overlap")
        write_pj = energy_of(arcs, WRITE, cell)
        read_pj = energy_of(arcs, READ, cell)
        counted_w = cycles * (duty["A_WEN"] * write_pj + duty["A_REN"] * read_pj) * 1e-12
        independent_w = 0.0
        for condition, energy in arcs:
            share = 1.0
            for name, level in condition.items():
                share *= duty[name] if level else 1.0 - duty[name]
            independent_w += cycles * share * energy * 1e-12
        rows.append({
            "instance": instance, "cell": cell, "cycles_per_s": cycles,
            "writes_per_s": cycles * duty["A_WEN"], "reads_per_s": cycles * duty["A_REN"],
            "write_pj": write_pj, "read_pj": read_pj,
            "counted_mw": counted_w * 1e3, "independent_mw": independent_w * 1e3,
            "signoff_internal_mw": internal_w * 1e3, "signoff_total_mw": total_w * 1e3,
        })
    added = sum(row["counted_mw"] - row["independent_mw"] for row in rows)
    return {"signoff": signoff, "power_mw": total_mw, "added_mw": added,
            "block_mw": total_mw + added, "memories": rows}


def report(result):
    lines = [
        f"Memory access power on the workload, from {result['signoff']}",
        "written by scripts/memory_access_power.py",
        "accesses counted: writes at the duty of A_WEN, reads at the duty of A_REN, each with its A_CLK energy",
        "independent: every A_CLK condition at the product of the enables' duties",
        "",
        f"{'instance':<32} {'writes/s':>10} {'reads/s':>10} {'write pJ':>9} {'read pJ':>8} "
        f"{'counted mW':>11} {'independent mW':>15} {'sign-off mW':>12}",
    ]
    for row in result["memories"]:
        lines.append(
            f"{row['instance']:<32} {row['writes_per_s']:>10.4g} {row['reads_per_s']:>10.4g} "
            f"{row['write_pj']:>9.2f} {row['read_pj']:>8.2f} {row['counted_mw']:>11.4f} "
            f"{row['independent_mw']:>15.4f} {row['signoff_total_mw']:>12.4f}")
    lines += [
        "",
        f"sign-off power {result['power_mw']:.3f} mW; counted accesses add {result['added_mw']:.3f} mW "
        f"over the independent product: {result['block_mw']:.3f} mW",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", required=True, help="a sign-off run's folder")
    parser.add_argument("--out", required=True, help="the text report")
    parser.add_argument("--json", required=True, help="the figures as JSON")
    arguments = parser.parse_args()
    try:
        result = analyse(arguments.signoff)
    except Failure as error:
        print(f"FAIL {error}")
        return 1
    text = report(result)
    with open(arguments.out, "w") as handle:
        handle.write(text)
    with open(arguments.json, "w") as handle:
        json.dump(result, handle, indent=1)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
