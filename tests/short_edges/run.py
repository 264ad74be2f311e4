#!/usr/bin/env python3
"""Small drawn layouts for scripts/short_edge_gaps.py, each with its stated outcome.

Every bad layout breaks one rule of the M1-M3 table once and must fail with
that rule alone; the good one holds each gap at its value exactly and must
pass; a layout without the layer and a missing file must stop the check
(exit 2). The shapes are drawn in nm on M3 (30/0), one on the pin datatype
(30/251), with the database unit of the flow's GDS (0.25 nm).
"""

import subprocess
import sys
import tempfile
from pathlib import Path

import klayout.db as kdb

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "short_edge_gaps.py"


def wire(x, y0, y1, width=18):
    """A vertical M3 wire centred on x, from y0 to y1 (nm)."""
    return (x - width / 2, y0, x + width / 2, y1)


def pad(x, y, width=90, height=34):
    """A via pad centred on (x, y), 90 x 34 nm as the grid's stacks draw it."""
    return (x - width / 2, y - height / 2, x + width / 2, y + height / 2)


# a long wire and a pad beside it, and a wire under the pad ending below it
BASE = [wire(0, 0, 1000), wire(36, 0, 1000)]


def cases():
    good = BASE + [
        pad(36 + 9 + 25 + 45, 500),            # pad side 25 nm from a wire side (S.2 exactly)
        wire(300, 0, 1000), wire(318 + 18, 0, 1000),  # sides 18 nm apart (S.1 exactly)
        wire(500, 0, 400), wire(500, 431, 1000),      # narrow tips 31 nm apart (S.4-5 exactly)
        (600, 0, 630, 400), (600, 427, 630, 1000),    # 30 nm tips 27 nm apart (S.3 exactly)
        pad(800, 517 + 17 + 25, 90, 34),              # pad's long side 25 nm above a tip
        wire(800, 0, 500 + 17),
        (1000, 0, 1018, 100), (1033, 115, 1050, 300),  # corners 21.2 nm apart (15 nm on both axes)
    ]
    bad = {
        "S.2": BASE + [pad(36 + 9 + 21 + 45, 500)],                     # the grid's 21 nm gap
        "S.1": BASE + [wire(300, 0, 1000), wire(300 + 18 + 16, 0, 1000)],  # sides 16 nm apart
        "S.4-5": BASE + [wire(500, 0, 400), wire(500, 427, 1000)],      # narrow tips 27 nm apart
        "S.3": BASE + [(600, 0, 630, 400), (600, 424, 630, 1000)],      # 30 nm tips 24 nm apart
        "S.6": BASE + [(1000, 0, 1018, 100), (1032, 114, 1050, 300)],   # corners 19.8 nm apart
        # a top wire's tip 14 nm under a partition's pad, as at the slices' lower edge
        "S.2-edge": BASE + [wire(800, 0, 500), pad(800, 514 + 17)],
    }
    return good, bad


def draw(path, boxes, pin_box=None, layer=30):
    layout = kdb.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("test")
    drawing = layout.layer(layer, 0)
    for x0, y0, x1, y1 in boxes:
        top.shapes(drawing).insert(kdb.DBox(x0 / 1000, y0 / 1000, x1 / 1000, y1 / 1000))
    if pin_box:
        pins = layout.layer(layer, 251)
        x0, y0, x1, y1 = pin_box
        top.shapes(pins).insert(kdb.DBox(x0 / 1000, y0 / 1000, x1 / 1000, y1 / 1000))
    layout.write(str(path))


def run(gds, folder):
    report = folder / (gds.stem + ".txt")
    result = subprocess.run([sys.executable, str(CHECK), "--gds", str(gds), "--layers", "M3",
                             "--report", str(report), "--threads", "1"], capture_output=True, text=True)
    rules = set()
    if report.is_file():
        for line in report.read_text().splitlines():
            if not line.startswith("#") and line.strip():
                rules.add(line.split()[0])
    return result.returncode, rules, result.stdout + result.stderr


def main():
    failures = []
    good, bad = cases()
    with tempfile.TemporaryDirectory() as temp:
        folder = Path(temp)

        path = folder / "good.gds"
        draw(path, good)
        code, rules, output = run(path, folder)
        if code != 0 or rules:
            failures.append(f"good layout: exit {code}, rules {sorted(rules)}\n{output}")
        else:
            print("good layout: passes")

        for name, boxes in bad.items():
            path = folder / f"bad_{name}.gds"
            draw(path, boxes)
            code, rules, output = run(path, folder)
            want = {"M3." + name.split("-edge")[0]}
            if code != 1 or rules != want:
                failures.append(f"bad layout {name}: exit {code}, rules {sorted(rules)}, want {sorted(want)}\n{output}")
            else:
                print(f"bad layout {name}: fails with {sorted(rules)[0]}")

        # a pin shape alone on datatype 251, 21 nm from a wire: pins count as metal
        path = folder / "bad_pin.gds"
        draw(path, BASE, pin_box=pad(36 + 9 + 21 + 45, 500))
        code, rules, output = run(path, folder)
        if code != 1 or rules != {"M3.S.2"}:
            failures.append(f"bad layout pin: exit {code}, rules {sorted(rules)}\n{output}")
        else:
            print("bad layout pin: fails with M3.S.2")

        # the layer missing, and the file missing: the check can't run
        path = folder / "no_m3.gds"
        draw(path, BASE, layer=40)
        code, _, output = run(path, folder)
        if code != 2:
            failures.append(f"layout without M3: exit {code}, want 2\n{output}")
        else:
            print("layout without M3: stops (exit 2)")
        code, _, output = run(folder / "missing.gds", folder)
        if code != 2:
            failures.append(f"missing layout: exit {code}, want 2\n{output}")
        else:
            print("missing layout: stops (exit 2)")

    for failure in failures:
        print("FAIL", failure)
    print(f"short edge gap tests: {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
