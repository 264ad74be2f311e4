"""Draws a static drop map as a PNG from a supply net's pin voltages (the
CSV that the sign-off's ir check or the router's supply analysis writes:
Instance, Terminal, Layer, X location, Y location, Voltage).

Each pixel shows the worst drop of the pins in its square, from dark blue
(no drop) through green and yellow to red (the scale's top, --scale mV, and
above); squares without pins stay black. The PNG is written with the
standard library alone."""
import argparse
import csv
import struct
import sys
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("csv", help="pin voltages of one net")
parser.add_argument("png", help="picture to write")
parser.add_argument("--supply", type=float, required=True, help="the net's ideal voltage in V (0 for ground)")
parser.add_argument("--width", type=float, required=True, help="die width in um")
parser.add_argument("--height", type=float, required=True, help="die height in um")
parser.add_argument("--pixel", type=float, default=1.0, help="um per pixel")
parser.add_argument("--scale", type=float, default=14.0, help="drop in mV shown red")
args = parser.parse_args()

columns = int(args.width / args.pixel) + 1
rows = int(args.height / args.pixel) + 1
worst = [[-1.0] * columns for _ in range(rows)]
pins = 0
with open(args.csv, newline="") as handle:
    reader = csv.reader(handle)
    header = next(reader, None)
    if header is None or header[3:6] != ["X location", "Y location", "Voltage"]:
        sys.exit(f"drop map: unexpected header in {args.csv}: {header}")
    for line, row in enumerate(reader, start=2):
        try:
            x, y, volts = float(row[3]), float(row[4]), float(row[5])
        except (IndexError, ValueError):
            sys.exit(f"drop map: unread line {line} in {args.csv}: {row}")
        if not (0 <= x <= args.width and 0 <= y <= args.height):
            sys.exit(f"drop map: pin outside the die at line {line}: {x}, {y}")
        drop = abs(volts - args.supply) * 1000.0
        column, row_index = int(x / args.pixel), rows - 1 - int(y / args.pixel)
        if drop > worst[row_index][column]:
            worst[row_index][column] = drop
        pins += 1
if pins == 0:
    sys.exit(f"drop map: no pins in {args.csv}")

# dark blue, cyan, green, yellow, red
stops = [(0.0, (20, 20, 120)), (0.25, (0, 160, 220)), (0.5, (40, 200, 60)), (0.75, (240, 220, 0)), (1.0, (220, 30, 20))]


def colour(drop):
    if drop < 0:
        return (0, 0, 0)
    share = min(drop / args.scale, 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            mix = (share - low) / (high - low)
            return tuple(round(a + (b - a) * mix) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


raw = bytearray()
for line in worst:
    raw.append(0)
    for drop in line:
        raw.extend(colour(drop))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(args.png, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
    out.write(chunk(b"IEND", b""))
peak = max(max(line) for line in worst)
print(f"drop map: {pins} pins, worst {peak:.1f} mV, {columns} x {rows} pixels, red at {args.scale:g} mV")
