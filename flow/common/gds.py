import fnmatch
import os
import sys

import klayout.db as db

# Streams the routed DEF to GDS with the kit's cell layouts in place of the
# LEF abstracts, mapped by the platform's layer table. Cells whose names match
# ALLOW_EMPTY (the memories, which the kit ships without a layout) stay as
# empty cells, to be read as black boxes.


def env_list(name):
    return [item for item in os.environ.get(name, "").split() if item]


technology = db.Technology()
technology.load(os.environ["LAYERS"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = env_list("LEFS")
lefdef.macro_resolution_mode = 1
lefdef.read_lef_with_def = False

layout = db.Layout()
layout.read(os.environ["DEF"], options)
top = layout.top_cell()

cells = db.Layout()
for path in env_list("CELL_GDS"):
    cells.read(path)
drawn = {cell.name: cell for cell in cells.each_cell()}

# cells that stand for LEF macros, as opposed to the vias
macros = set()
for path in lefdef.lef_files:
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macros.add(words[1])

allowed = env_list("ALLOW_EMPTY")
missing = []
replaced = 0
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name not in macros:
        continue
    source = drawn.get(cell.name)
    if source is None:
        if any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in allowed):
            cell.clear()
        else:
            missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced += 1

if missing:
    sys.exit("gds: no layout for " + ", ".join(sorted(missing)[:20]))

# without time stamps, so that the same database streams to the same bytes
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(os.environ["GDS"], options)
print(f"gds: {replaced} cells from the kit, top {top.name}, written to {os.environ['GDS']}")
