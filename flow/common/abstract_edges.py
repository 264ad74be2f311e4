"""Adds to a level's abstract the M3 that its layout draws past its outline.

The abstract's obstructions are cut back to the outline (flow/common/
abstract.tcl), since whole-layer boxes would cover the edge pins. But the
supply rails and the grid's via stacks on the rows at the outline reach up
to 23 nm past it, and a top router that does not see them lays wires too
close: the top's M3 wires to the slices' lower pins ended 14 nm under the
stacks' M3 pads (pnr-kelowna-63). The shapes of the layers in EDGE_LAYERS
(M3 unless given) outside the outline are read from the level's GDS
(drawing and pin datatypes, merged) and written as obstructions of their
own, 1 nm clear of the outline. On M1, M2, M4 and M5 the top's tracks keep
its wires clear of what lies past the outline (the rails lie on the
outline's M2 track, and M4 and M5 wires run beside or along the pads at
their tracks' pitch), and full-width obstructions under the rails cost the
global router the tracks beside the partitions: with all layers added the
column between the allocator and the notch ran out of tracks (GRT-0232 in
a trial layout). An M3 wire's tip can end anywhere along its track. A part
that touches a signal pin of the abstract stops the run, because an
obstruction there would cut the pin off.

Run as `klayout -zz -r flow/common/abstract_edges.py` with LEF_IN, GDS, LEF
and LEVEL in the environment.
"""

import os
import re
import sys

import klayout.db as db

# GDS layer numbers of the platform's layer map, drawing and pin datatypes
LAYERS = [("M1", 19), ("V1", 21), ("M2", 20), ("V2", 25), ("M3", 30), ("V3", 35),
          ("M4", 40), ("V4", 45), ("M5", 50), ("V5", 55), ("M6", 60), ("V6", 65),
          ("M7", 70), ("V7", 75), ("M8", 80), ("V8", 85), ("M9", 90), ("V9", 95)]
DATATYPES = (0, 251)
GAP = 0.001  # um between each added obstruction and the outline


def fail(message):
    print(f"abstract edges: {message}")
    sys.exit(1)


lef_in = os.environ["LEF_IN"]
gds = os.environ["GDS"]
lef_out = os.environ["LEF"]
level = os.environ["LEVEL"]

text = open(lef_in).read()
macro = re.search(rf"^MACRO {re.escape(level)}\n(.*?)^END {re.escape(level)}\n", text, re.S | re.M)
if not macro:
    fail(f"{lef_in} has no MACRO {level}")
body = macro.group(1)
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
if not size:
    fail(f"{lef_in} gives no SIZE for {level}")
width, height = float(size.group(1)), float(size.group(2))
if not re.search(r"^\s*FOREIGN\s+\S+\s+0(\.0*)?\s+0(\.0*)?\s*;", body, re.M):
    fail(f"{lef_in}: the outline of {level} does not start at the origin")

# signal pins' shapes, by layer
pins = {}
for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
    if re.search(r"USE (POWER|GROUND)", pin):
        continue
    layer = None
    for line in pin.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer:
            pins.setdefault(layer, []).append((name, db.DBox(*map(float, words[1:5]))))

layout = db.Layout()
layout.read(gds)
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != level:
    fail(f"{gds} does not hold {level} alone at its top")
top = tops[0]
outline = db.Region(db.DBox(0, 0, width, height).to_itype(layout.dbu))

wanted = os.environ.get("EDGE_LAYERS", "M3").split()
unknown = sorted(set(wanted) - {name for name, _ in LAYERS})
if unknown or not wanted:
    fail(f"EDGE_LAYERS names no layer of the map: {' '.join(unknown) or 'empty'}")
added = []
counts = []
for name, number in LAYERS:
    if name not in wanted:
        continue
    shapes = db.Region()
    for datatype in DATATYPES:
        index = layout.find_layer(number, datatype)
        if index is not None:
            shapes.insert(top.begin_shapes_rec(index))
    # the layout reader tags wires with their nets, and tagged shapes would not merge
    shapes.remove_properties()
    outside = (shapes - outline).merged()
    if outside.is_empty():
        continue
    for pin, box in pins.get(name, []):
        touching = outside.interacting(db.Region(box.to_itype(layout.dbu)))
        if not touching.is_empty():
            fail(f"{name} past the outline touches signal pin {pin} at {touching.bbox().to_dtype(layout.dbu)}")
    boxes = []
    for polygon in outside.each():
        for part in polygon.decompose_trapezoids():
            if not part.is_box():
                fail(f"{name} past the outline is not made of rectangles at {part.bbox().to_dtype(layout.dbu)}")
            box = part.bbox().to_dtype(layout.dbu)
            # Each one stops 1 nm short of the outline. Where it touched the
            # whole-layer obstruction, the router merged the two and cut the
            # merged shape into slabs as tall as the partition: a slab as
            # wide as an M5 strap then took M5's wide spacing (0.072 um) from
            # every pin beside it (107 violations at the slices' upper pins).
            # Apart, each keeps its own few nanometres of width.
            left, bottom, right, top_ = box.left, box.bottom, box.right, box.top
            if abs(top_) < 1e-6:
                top_ = -GAP
            if abs(bottom - height) < 1e-6:
                bottom = height + GAP
            if abs(right) < 1e-6:
                right = -GAP
            if abs(left - width) < 1e-6:
                left = width + GAP
            if right - left < 1e-6 or top_ - bottom < 1e-6:
                continue
            boxes.append(db.DBox(left, bottom, right, top_))
    boxes.sort(key=lambda box: (box.left, box.bottom))
    added.append(f"    LAYER {name} ;\n" + "".join(
        f"     RECT  {box.left:.4f} {box.bottom:.4f} {box.right:.4f} {box.top:.4f} ;\n" for box in boxes))
    counts.append(f"{name} {len(boxes)}")

if added:
    obs = re.search(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
    if obs:
        new_body = body[:obs.end(1)] + "".join(added) + body[obs.end(1):]
    else:
        new_body = body + "  OBS\n" + "".join(added) + "  END\n"
    text = text[:macro.start(1)] + new_body + text[macro.end(1):]
with open(lef_out, "w") as out:
    out.write(text)
print(f"abstract edges: {level}: obstructions past the outline added on {' '.join(wanted)}: {', '.join(counts) or 'none'}")
