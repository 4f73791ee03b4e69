#!/usr/bin/env python3
import re
import sys
from pathlib import Path

SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"


def fail(message):
    sys.exit(f"path_lines: {message}")


def read(path):
    if not path.is_file():
        fail(f"missing {path}")
    return path.read_text()


# REPORT PATHS

def report_paths(text):
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not group or not slack:
            fail("a path without its group or slack line")
        paths.append((group.group(1).strip(), float(slack.group(1)), block))
    if not paths:
        fail("no path in the report")
    return paths


def excerpt(block):
    keep = []
    for line in block.splitlines():
        stripped = line.strip()
        if (line.startswith(("Startpoint", "Endpoint", "Path Group", "Path Type", " "))
                and (stripped.startswith(("Startpoint", "Endpoint", "(", "Path"))
                     or re.search(r"(data arrival time|data required time|clock uncertainty|"
                                  r"reconvergence pessimism|library (setup|hold) time|slack \(|"
                                  r"/CLK \(|clock (clk_\w+) \((rise|fall) edge\))", stripped))):
            keep.append(line.rstrip())
    seen = []
    for line in keep:
        if not seen or seen[-1] != line:
            seen.append(line)
    return "\n".join(seen)


def worst_in_group(path, group):
    candidates = [p for p in report_paths(read(path)) if p[0] == group]
    if not candidates:
        fail(f"no path of group {group} in {path}")
    return min(candidates, key=lambda p: p[1])


# Paths between clk_cfg and clk_core are printed by the crossing check
# (scripts/check_crossings.tcl), which times every one of them: the sign-off
# tables keep only the worst path into each endpoint, which can hide a worse
# crossing behind a path from the endpoint's own clock.
def main():
    if len(sys.argv) != 2:
        fail("usage: path_lines.py SIGNOFF_OUT_FOLDER")
    timing = Path(sys.argv[1]) / "timing"

    sections = [
        ("Worst setup path, func mode, slow corner", timing / "func" / SLOW / "setup.rpt", "clk_core"),
        ("Worst hold path, func mode, fast corner", timing / "func" / FAST / "hold.rpt", "clk_core"),
        ("Worst hold path, shift mode, fast corner", timing / "shift" / FAST / "hold.rpt", "clk_scan"),
    ]
    for title, path, group in sections:
        _, slack, block = worst_in_group(path, group)
        print(f"{title} ({path.parent.parent.name}/{path.parent.name}/{path.name}), slack {slack:.3f} ns")
        print(excerpt(block))
        print()


if __name__ == "__main__":
    main()
