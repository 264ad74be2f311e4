"""Prints the top's supply feed points as the [power] sources of its sign-off
configuration: one point on the M9 strap of each net at every grid step,
over the L only."""
import argparse

parser = argparse.ArgumentParser()
parser.add_argument("--step", type=float, default=21.6, help="feed point pitch in um, in x and y")
args = parser.parse_args()

# die, notch and the M9 straps of the top's grid (centre lines, um)
die_width, die_height = 729.216, 227.88
notch_x, notch_y = 184.896, 125.28
strap_pitch = 10.8
first_strap = {"VDD": 5.2, "VSS": 2.0}
edge_margin = 1.0

every = round(args.step / strap_pitch)
if every < 1 or abs(every * strap_pitch - args.step) > 1e-6:
    raise SystemExit(f"step {args.step} is no whole number of strap pitches ({strap_pitch} um)")

print(f"# feed points written by scripts/power_sources.py --step {args.step:g}")
for net, start in first_strap.items():
    points = []
    index = 0
    while start + index * strap_pitch < die_width:
        x = round(start + index * strap_pitch, 3)
        top = die_height if x < notch_x else notch_y
        y = args.step / 2
        while y < top - edge_margin:
            points.append(f'["M9", {x:g}, {y:g}]')
            y = round(y + args.step, 3)
        index += every
    print(f"sources.{net} = [")
    for start_at in range(0, len(points), 4):
        print("  " + ", ".join(points[start_at:start_at + 4]) + ",")
    print("]")
