"""Rows' runs of rail to the supply straps, and the static drop there.

Reads the top's routed DEF (its M2 follow-pin rails and the via stacks that
join them to the M5 straps) and the sign-off's pin voltages of both supply
nets (ir/VDD.voltage.csv and ir/VSS.voltage.csv of a sign-off run), and
writes one table row for each stretch of rail where the cells draw their
current from farther than the rows between two strap pairs do:

- an end: the stretch between a rail's end (at a partition's keep-out, the
  notch or the die's edge) and its last stack, grouped by the end's x;
- a gap: the stretch between two stacks more than one pitch apart, grouped
  by the two stacks' x.

Each row gives the number of rails, the longest run of rail from a point of
the stretch to its nearest stack (for an end, the stretch's length; for a
gap, half of it), the number of cells on it other than fillers, taps and
end caps (on either net's rail), and the worst drop of any pin on it, per net. A last row gives
the worst drop of all other pins. Stretches with no cells but fillers and
taps are left out unless --all is given.

    python3 scripts/row_runs.py DEF IR_DIR [--pitch 5.4] [--all]

It stops with exit status 2 on a missing file, a voltage file with an
unexpected header or an unreadable line, or a DEF without rails or stacks.
"""
import argparse
import collections
import csv
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file", help="the top's routed DEF")
parser.add_argument("ir_dir", help="a sign-off run's ir folder")
parser.add_argument("--pitch", type=float, default=5.4, help="the strap pairs' pitch in um")
parser.add_argument("--all", action="store_true", help="list stretches without cells too")
args = parser.parse_args()

SUPPLY = {"VDD": 0.7, "VSS": 0.0}
UNLOADED = ("FILLER", "TAP", "PHY_EDGE", "DECAP")


def fail(message):
    sys.exit(f"row runs: {message}")


rails = collections.defaultdict(list)  # net -> [(x0, x1, y)] in DEF units
stacks = collections.defaultdict(lambda: collections.defaultdict(list))  # net -> y -> [x]
units = None
net = None
in_special = False
point = r"\( (-?\d+) (-?\d+)(?: -?\d+)? \)"
try:
    handle = open(args.def_file)
except OSError as error:
    fail(f"cannot read {args.def_file}: {error}")
with handle:
    for line in handle:
        if units is None:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
            if match:
                units = int(match.group(1))
        if line.startswith("SPECIALNETS"):
            in_special = True
            continue
        if line.startswith("END SPECIALNETS"):
            break
        if not in_special:
            continue
        match = re.match(r"\s+- (\S+)", line)
        if match:
            net = match.group(1)
            continue
        if net not in SUPPLY:
            continue
        if " M2 " in line and "FOLLOWPIN" in line:
            match = re.search(r"M2 \d+ \+ SHAPE FOLLOWPIN " + point + r" \( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", line)
            if not match:
                fail(f"unread rail line: {line.strip()}")
            x0, y0, x1, y1 = match.groups()
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            if y0 != y1:
                fail(f"rail not level: {line.strip()}")
            rails[net].append((min(x0, x1), max(x0, x1), y0))
            continue
        match = re.search(r"(?:NEW|ROUTED) M2 \d+ \+ SHAPE \S+ " + point + r" (\S+)\s*$", line)
        if match and not match.group(3).startswith("("):
            x, y, _ = match.groups()
            stacks[net][int(y)].append(int(x))
if units is None:
    fail(f"no UNITS line in {args.def_file}")
for name in SUPPLY:
    if not rails[name]:
        fail(f"no M2 rails of {name} in {args.def_file}")
    if not stacks[name]:
        fail(f"no stacks on M2 of {name} in {args.def_file}")

pitch = round(args.pitch * units)
# stretches: key -> list of (net, y, x0, x1, run)
stretches = collections.defaultdict(list)
for name, segments in rails.items():
    for x0, x1, y in segments:
        xs = sorted(x for x in stacks[name].get(y, ()) if x0 <= x <= x1)
        if not xs:
            stretches[("rail without a stack", x0, x1)].append((name, y, x0, x1, x1 - x0))
            continue
        if xs[0] > x0:
            stretches[("end", x0, None)].append((name, y, x0, xs[0], xs[0] - x0))
        if xs[-1] < x1:
            stretches[("end", x1, None)].append((name, y, xs[-1], x1, x1 - xs[-1]))
        for left, right in zip(xs, xs[1:]):
            if right - left > pitch + units // 10:
                stretches[("gap", left, right)].append((name, y, left, right, (right - left) // 2))

# the pins: worst drop and cell count on each stretch
index = collections.defaultdict(list)  # (net, y) -> [(x0, x1, key)]
for key, members in stretches.items():
    for name, y, x0, x1, _ in members:
        index[(name, y)].append((x0, x1, key))
worst = collections.defaultdict(dict)  # key -> net -> (drop mV, x, y, instance)
cells = collections.defaultdict(set)
elsewhere = {}
for name, supply in SUPPLY.items():
    path = f"{args.ir_dir}/{name}.voltage.csv"
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"unexpected header in {path}: {header}")
        pins = 0
        for number, row in enumerate(reader, start=2):
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                fail(f"unread line {number} in {path}: {row}")
            pins += 1
            drop = abs(volts - supply) * 1000.0
            xd, yd = round(x * units), round(y * units)
            found = None
            for x0, x1, key in index.get((name, yd), ()):
                if x0 <= xd <= x1:
                    found = key
                    break
            record = (drop, x, y, row[0])
            if found is None:
                if name not in elsewhere or elsewhere[name][0] < drop:
                    elsewhere[name] = record
                continue
            if not row[0].startswith(UNLOADED):
                cells[found].add(row[0])
            if name not in worst[found] or worst[found][name][0] < drop:
                worst[found][name] = record
        if pins == 0:
            fail(f"no pins in {path}")


def place(key):
    kind, a, b = key
    if kind == "end":
        return f"end at x {a / units:.3f}"
    if kind == "gap":
        return f"gap x {a / units:.3f}-{b / units:.3f}"
    return f"{kind} x {a / units:.3f}-{b / units:.3f}"


def drop_text(record):
    if record is None:
        return "-"
    drop, x, y, instance = record
    return f"{drop:.2f} mV at ({x:.3f}, {y:.3f}) {instance}"


print(f"# {args.def_file}; pin voltages of {args.ir_dir}; stacks more than {args.pitch} um apart count as a gap")
print("stretch | rails | y span (um) | longest run (um) | cells | worst VDD drop | worst VSS drop")
ordered = sorted(stretches, key=lambda key: -max(m[4] for m in stretches[key]))
shown = 0
for key in ordered:
    if not args.all and not cells[key]:
        continue
    members = stretches[key]
    ys = [m[1] for m in members]
    run = max(m[4] for m in members) / units
    if key[0] == "end" and run < 0.6 and not args.all:
        continue
    print(f"{place(key)} | {len(members)} | {min(ys) / units:.2f}-{max(ys) / units:.2f} | {run:.3f} | "
          f"{len(cells[key])} | {drop_text(worst[key].get('VDD'))} | {drop_text(worst[key].get('VSS'))}")
    shown += 1
print(f"all other pins | | | | | {drop_text(elsewhere.get('VDD'))} | {drop_text(elsewhere.get('VSS'))}")
