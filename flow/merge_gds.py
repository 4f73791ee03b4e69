import os
import sys

import klayout.db as db


def paths(name):
    return os.environ[name].split()


# STREAM THE DEF
# LEF paths are given in full, because the reader would otherwise look for
# them beside the DEF and drop every via with only a warning.
technology = db.Technology()
technology.load(os.environ["TECHNOLOGY"])
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.environ["LAYER_MAP"]
config.lef_files = paths("LEFS")
config.read_lef_with_def = False
config.macro_layout_files = paths("CELL_GDS")

layout = db.Layout()
layout.read(os.environ["DEF"], options)
top = layout.top_cell()
if top is None or top.name != os.environ["TOP"]:
    sys.exit(f"the DEF gives no single top cell {os.environ['TOP']}")

# EVERY CELL HAS A LAYOUT
# A master without a layout would be streamed as an empty cell, which no
# deck reports as an error.
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.bbox().empty():
        empty.append(cell.name)
if empty:
    sys.exit(f"cells without a layout: {', '.join(sorted(empty))}")

layout.write(os.environ["GDS"])
print(f"wrote {os.environ['GDS']}: {sum(1 for _ in top.each_child_cell())} masters, die {top.dbbox()}")
