#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--master", default="sg13g2_inv_1")
parser.add_argument("--dx", type=float, default=0.48, help="shift in um, one placement site by default")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.source)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"gds_move_cell: no single top cell in {args.source}")
top = tops[0]

# LOWEST LEFT INSTANCE OF THE MASTER
# Arrays are skipped, because moving one would move more than one cell.
candidates = [instance for instance in top.each_inst()
              if instance.cell.name == args.master and not instance.is_regular_array()]
if not candidates:
    sys.exit(f"gds_move_cell: no single instance of {args.master} in {top.name}")
instance = min(candidates, key=lambda candidate: (candidate.bbox().bottom, candidate.bbox().left))

before = instance.dbbox()
instance.transform(db.DTrans(args.dx, 0))
layout.write(args.target)
print(f"gds_move_cell: moved {args.master} at {before} by {args.dx} um to {instance.dbbox()}")
