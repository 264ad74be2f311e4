import fnmatch
import os
import sys

import klayout.db as db

# Streams the top's routed DEF to GDS. Kit cells take the kit's layouts and
# each partition takes the whole layout of its own GDS, whose copies of kit
# cells are the kit's too. Cells matching ALLOW_EMPTY (the memories inside
# the partitions) stay empty.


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

macros = set()
for path in lefdef.lef_files:
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macros.add(words[1])

# partitions, by name=path
partitions = {}
for entry in env_list("PARTITION_GDS"):
    name, path = entry.split("=", 1)
    if not os.path.exists(path):
        sys.exit(f"gds: no layout of partition {name} at {path}")
    partitions[name] = path

cells = db.Layout()
for path in env_list("CELL_GDS"):
    cells.read(path)
drawn = {cell.name: cell for cell in cells.each_cell()}

allowed = env_list("ALLOW_EMPTY")
missing = []
replaced = 0
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name not in macros:
        continue
    if cell.name in partitions:
        cell.clear()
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

# The DEF reader places a partition at its DEF location whatever its
# orientation, which leaves a mirrored copy one width to the left of its
# place. Each partition instance is moved so that its outline, as its LEF
# gives it, starts at that location again.
sizes = {}
for path in lefdef.lef_files:
    with open(path) as lef:
        name = None
        for line in lef:
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name in partitions and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = db.DBox(0, 0, float(words[1]), float(words[3]))
moved = 0
for inst in list(top.each_inst()):
    name = layout.cell(inst.cell_index).name
    if name not in partitions:
        continue
    if name not in sizes:
        sys.exit(f"gds: no SIZE for partition {name} in the LEF files")
    trans = inst.dcplx_trans
    placed = trans * sizes[name]
    shift = db.DVector(trans.disp.x - placed.left, trans.disp.y - placed.bottom)
    if shift.length() > 0:
        inst.dcplx_trans = db.DCplxTrans(shift) * trans
        moved += 1
print(f"gds: {moved} mirrored or rotated partition copies moved onto their outlines")

# A partition's GDS overwrites the cells of the same name: its own top cell,
# which was only its abstract, and the kit cells, which are the same.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for name, path in partitions.items():
    layout.read(path, merge)
    if layout.cell(name) is None or layout.cell(name).is_empty():
        sys.exit(f"gds: {path} holds no layout of {name}")

tops = [cell.name for cell in layout.top_cells()]
if tops != [top.name]:
    sys.exit("gds: more than one top cell: " + ", ".join(tops))
# without time stamps, so that the same database streams to the same bytes
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(os.environ["GDS"], options)
print(f"gds: {replaced} cells from the kit, partitions {', '.join(sorted(partitions))}, "
      f"top {top.name}, written to {os.environ['GDS']}")
