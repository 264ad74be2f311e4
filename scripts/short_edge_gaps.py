#!/usr/bin/env python3
"""Gaps at short edges on the 18 nm metal layers of a level's GDS, whole die.

The sign-off's DRC runs the flow's KLayout deck on windows of a large die,
and that deck's spacing rules for M1 to M3 each drop every marker that
touches an edge of another length class, so a gap at a short edge (a wire's
tip, the 34 nm side of a via pad) closer than the kit's value is reported by
none of them. This check measures every gap on the given layers over the
whole layout against the value that the ASAP7 design rule manual gives for
the two edges' lengths (section 3.12, M1-M3 design rules):

  side-to-side, both edges > 36 nm                       18 nm (S.1)
  tip-to-side, one edge <= 36 nm, the other > 36 nm      25 nm (S.2)
  tip-to-tip, both edges 24 to 36 nm                     27 nm (S.3)
  tip-to-tip, an edge < 24 nm, the other <= 36 nm        31 nm (S.4, S.5)
  corner-to-corner, no common projection                 20 nm (S.6)

A gap is measured between facing edges of the merged shapes (projection
metrics, whole edges); a corner gap is a pair of whole edges closer than 20 nm in Euclidean
metrics that do not overlap when projected onto each other. Each
layer is read from its drawing and pin datatypes, since the flow's GDS
draws pins on both. Every gap is judged, the kit's cells included.

Exit status: 0 when no gap is below its value, 1 when one is, 2 when the
check could not run.
"""

import argparse
import collections
import sys
from pathlib import Path

import klayout.db as kdb

LAYERS = {"M1": 19, "M2": 20, "M3": 30}
DATATYPES = (0, 251)

SIDE = 0.036  # um; an edge longer than this is a side
NARROW = 0.024  # um; an edge shorter than this is a narrow tip
RULES = {
    "S.1": 0.018,
    "S.2": 0.025,
    "S.3": 0.027,
    "S.4-5": 0.031,
    "S.6": 0.020,
}


def fail(message):
    print(f"short edge gaps: {message}", file=sys.stderr)
    sys.exit(2)


def edge_class(first, second, dbu):
    """The rule for two facing edges, by their lengths."""
    a, b = sorted((first.length() * dbu, second.length() * dbu))
    eps = 1e-6
    if a > SIDE + eps:
        return "S.1"
    if b > SIDE + eps:
        return "S.2"
    if a >= NARROW - eps:
        return "S.3"
    return "S.4-5"


def projects(first, second):
    """Whether the second edge, projected onto the first, overlaps it."""
    d = first.d()
    length2 = d.x * d.x + d.y * d.y
    if length2 == 0:
        return False
    ts = [((point - first.p1).x * d.x + (point - first.p1).y * d.y) / length2 for point in (second.p1, second.p2)]
    return max(ts) > 0 and min(ts) < 1


def measure(layout, top, number, store, dbu):
    """The gaps of one layer below their rule, as (rule, edge pair)."""
    parts = []
    for datatype in DATATYPES:
        index = layout.find_layer(number, datatype)
        if index is not None:
            parts.append(kdb.Region(top.begin_shapes_rec(index), store))
    if not parts:
        return None
    metal = parts[0]
    for part in parts[1:]:
        metal += part
    # The layout reader tags each wire with its net's name, and shapes with
    # different tags would not merge.
    metal.remove_properties()

    long_side = int(round(SIDE / dbu)) + 1
    pairs = metal.space_check(int(round(max(RULES.values()) / dbu)), True, kdb.Metrics.Projection)
    # Two sides longer than 36 nm need 18 nm; every other pair is sorted
    # into its class below.
    sides = pairs.with_length_both(long_side, None, False).with_distance(0, int(round(RULES["S.1"] / dbu)), False)
    others = pairs.with_length(0, long_side, False)
    corners = metal.space_check(int(round(RULES["S.6"] / dbu)), True, kdb.Metrics.Euclidian)
    for collection in (sides, others, corners):
        collection.flatten()

    found = []
    for pair in sides.each():
        found.append(("S.1", pair))
    for pair in others.each():
        rule = edge_class(pair.first, pair.second, dbu)
        if pair.distance() * dbu < RULES[rule] - 1e-9:
            found.append((rule, pair))
    for pair in corners.each():
        if not projects(pair.first, pair.second) and not projects(pair.second, pair.first):
            found.append(("S.6", pair))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", default="M1,M2,M3")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", required=True, help="text report with every gap below its rule")
    parser.add_argument("--show", type=int, default=5, help="gaps printed for each rule")
    args = parser.parse_args()

    gds = Path(args.gds)
    if not gds.is_file():
        fail(f"no GDS at {gds}")
    layout = kdb.Layout()
    layout.read(str(gds))
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{gds} has {len(tops)} top cells")
    top = tops[0]
    dbu = layout.dbu

    store = kdb.DeepShapeStore()
    store.threads = args.threads
    counts = collections.Counter()
    lines = []
    summary = []
    for name in args.layers.split(","):
        if name not in LAYERS:
            fail(f"unknown layer {name}")
        found = measure(layout, top, LAYERS[name], store, dbu)
        if found is None:
            fail(f"{gds} has no shapes on {name} ({LAYERS[name]}/0 or {LAYERS[name]}/251)")
        seen = set()
        layer_lines = []
        for rule, pair in found:
            box = pair.bbox()
            key = (rule, box.left, box.bottom, box.right, box.top)
            if key in seen:
                continue  # the same gap, found from either side
            seen.add(key)
            counts[f"{name}.{rule}"] += 1
            layer_lines.append((box.left, box.bottom,
                                f"{name}.{rule} {pair.distance() * dbu * 1000:.0f} nm < {RULES[rule] * 1000:.0f} nm "
                                f"at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to "
                                f"({box.right * dbu:.3f}, {box.top * dbu:.3f}) um, edges "
                                f"{pair.first.length() * dbu * 1000:.0f} and {pair.second.length() * dbu * 1000:.0f} nm"))
        lines += [line for _, _, line in sorted(layer_lines)]
        summary.append(f"{name}: {len(layer_lines)} gaps below the rule")

    report = Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    with report.open("w") as out:
        out.write(f"# gaps at short edges in {gds}, layers {args.layers}, whole layout, "
                  f"written by scripts/short_edge_gaps.py\n")
        for line in summary:
            out.write(f"# {line}\n")
        for line in lines:
            out.write(line + "\n")
    shown = collections.Counter()
    for line in lines:
        rule = line.split()[0]
        if shown[rule] < args.show:
            print(line)
            shown[rule] += 1
    for line in summary:
        print(line)
    for rule in sorted(counts):
        print(f"{rule}: {counts[rule]}")
    total = sum(counts.values())
    print(f"short edge gaps: {total} below the rule in {gds}")
    sys.exit(1 if total else 0)


if __name__ == "__main__":
    main()
