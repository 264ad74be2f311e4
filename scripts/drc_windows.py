#!/usr/bin/env python3
"""Which 10 um windows of the top's die the sign-off's DRC runs covered."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

import klayout.db as kdb

WINDOW_UM = 10.0
REACH_UM = 3.0


def fail(message):
    sys.exit(f"drc windows: {message}")


def run_windows(folder, columns, rows):
    drc = Path(folder) / "drc"
    files = sorted(drc.glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem)))
    if not files:
        fail(f"no window GDS in {drc}")
    report = Path(folder) / "report.json"
    if not report.is_file():
        fail(f"no report.json in {folder}")
    notes = json.loads(report.read_text())["checks"].get("drc", {}).get("notes", [])
    stated = None
    for note in notes:
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            stated = (int(match.group(1)), int(match.group(2)))
    if stated is None:
        fail(f"{report} gives no count of windows")
    if stated[1] != columns * rows:
        fail(f"{report} counts {stated[1]} windows, the die has {columns * rows}")
    tiles = set()
    repeated = 0
    unclear = []
    for path in files:
        layout = kdb.Layout()
        layout.read(str(path))
        cells = layout.top_cells()
        if len(cells) != 1:
            fail(f"{path} has {len(cells)} top cells")
        # Shapes near a window are written whole, so the box of the file is
        # no guide. Small shapes (vias, pins) lie in the window or within
        # 3 um of it, but for the nearest tap that the latch-up rule needs,
        # so the tile that holds most of them so is taken. A window with
        # little of its own (over a memory, at the notch) can point to a
        # neighbour's tile, which shows as a repeated tile.
        centres = []
        for index in layout.layer_indexes():
            for shape in cells[0].shapes(index).each():
                box = shape.dbbox()
                if box.width() <= 0.5 and box.height() <= 0.5:
                    centres.append((box.center().x, box.center().y))
        if not centres:
            fail(f"{path} holds no small shapes")
        counts = {}
        for x, y in centres:
            tile = (math.floor(x / WINDOW_UM), math.floor(y / WINDOW_UM))
            counts[tile] = counts.get(tile, 0) + 1
        held = []
        for column, row in counts:
            x0, y0 = column * WINDOW_UM - REACH_UM, row * WINDOW_UM - REACH_UM
            x1, y1 = x0 + WINDOW_UM + 2 * REACH_UM, y0 + WINDOW_UM + 2 * REACH_UM
            held.append((sum(1 for x, y in centres if x0 <= x <= x1 and y0 <= y <= y1), (column, row)))
        held.sort(reverse=True)
        if len(held) > 1 and held[1][0] == held[0][0]:
            unclear.append(path.name)
            continue
        column, row = held[0][1]
        if not (0 <= column < columns and 0 <= row < rows):
            fail(f"{path} lies outside the die (tile {column}:{row})")
        if (column, row) in tiles:
            repeated += 1
        tiles.add((column, row))
    if len(files) != stated[0]:
        fail(f"{folder}: {len(files)} window files, the report states {stated[0]}")
    return tiles, repeated, unclear


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=float, required=True, help="die width, um")
    parser.add_argument("--height", type=float, required=True, help="die height, um")
    parser.add_argument("--out", required=True)
    parser.add_argument("runs", nargs="+", help="NAME=FOLDER of a sign-off run with its drc folder")
    args = parser.parse_args()

    columns = math.ceil(args.width / WINDOW_UM)
    rows = math.ceil(args.height / WINDOW_UM)
    covered = set()
    lines = [f"DRC windows of {WINDOW_UM:g} um on the {args.width} x {args.height} um die: "
             f"{columns} x {rows} = {columns * rows}", ""]
    for item in args.runs:
        name, _, folder = item.partition("=")
        if not folder:
            fail(f"'{item}' is not NAME=FOLDER")
        tiles, repeated, unclear = run_windows(folder, columns, rows)
        new = tiles - covered
        covered |= tiles
        lines.append(f"{name}: {len(tiles) + repeated + len(unclear)} windows, {len(tiles)} tiles told by content "
                     f"({repeated} windows pointed to a tile already counted, {len(unclear)} to no single tile), "
                     f"{len(new)} tiles not in an earlier run")
        lines.append("  " + " ".join(f"{column}:{row}" for column, row in sorted(tiles)))
    share = 100.0 * len(covered) / (columns * rows)
    lines += ["", f"together: {len(covered)} of {columns * rows} tiles told by content "
              f"({share:.1f}% of the die's box); a window that pointed to a counted tile is not counted again"]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(lines[-1])


if __name__ == "__main__":
    main()
