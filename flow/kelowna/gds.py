import fnmatch
import os
import re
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

# Each partition instance is set so that its outline, as its LEF gives it,
# starts at its DEF location, which is read from the DEF by instance name.
# The DEF reader's own placement of a mirrored copy depends on the macro's
# extent: it left the copy one width to the left of its place while the
# abstract held nothing past the outline, and put it in its place once the
# abstract held M3 pads 17 nm below it, where a fixed shift of one width
# then moved it onto its neighbour.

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
units = None
placements = {}
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
with open(os.environ["DEF"]) as def_file:
    for line in def_file:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        match = component.match(line)
        if match and match.group(2) in partitions:
            placements[match.group(1).replace("\\", "")] = (float(match.group(3)), float(match.group(4)))
if units is None:
    sys.exit("gds: the DEF gives no UNITS DISTANCE MICRONS")
moved = 0
found = set()
for inst in list(top.each_inst()):
    name = layout.cell(inst.cell_index).name
    if name not in partitions:
        continue
    if name not in sizes:
        sys.exit(f"gds: no SIZE for partition {name} in the LEF files")
    label = inst.property(1)
    if label not in placements:
        sys.exit(f"gds: partition instance {label} of {name} has no placement in the DEF")
    found.add(label)
    x, y = (value / units for value in placements[label])
    trans = inst.dcplx_trans
    placed = trans * sizes[name]
    shift = db.DVector(x - placed.left, y - placed.bottom)
    if shift.length() > 0:
        inst.dcplx_trans = db.DCplxTrans(shift) * trans
        moved += 1
if found != set(placements):
    sys.exit("gds: DEF partitions without an instance in the layout: " + ", ".join(sorted(set(placements) - found)))
print(f"gds: {moved} of {len(found)} partition instances moved onto their DEF outlines")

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
