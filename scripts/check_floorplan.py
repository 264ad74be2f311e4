#!/usr/bin/env python3
"""Holds a placed partition and its flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import glob
import os
import re
import sys
import tomllib

# routed utilization targets (cells, taps and macros over the core)
UTILIZATION = {"slice": 56.0, "alc": 62.0}

# Utilization that the clock tree and timing repair still add after placement,
# in points. A placed figure below the target by more than this is an outline
# that is too large.
GROWTH_ALLOWANCE = 8.0

# the outline's grid and row height, so that every copy stays on the top's rows
OUTLINE_GRID = 1.728
ROW_HEIGHT = 0.27

# macro keep-out, as the floorplan sets it
KEEPOUT = 1.0

CHAINS = {"slice": 4, "alc": 2}

PIN_SIDES = {
    "slice": [
        ("top", ["issue_ctl*", "const_data*", "write_ctl*", "dbg_rdata*", "clk", "rst_n", "scan_*"]),
        ("bottom", ["opnd_valid*", "opnd_data*", "res_data*"]),
    ],
    "alc": [
        ("right", ["seq_*"]),
        ("left", ["cl_*", "rac_*", "clk", "rst_n", "scan_*"]),
        ("bottom", ["issue_ctl*", "const_data*", "write_ctl*", "dbg_rdata*"]),
    ],
}

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Failures:
    def __init__(self):
        self.items = []

    def add(self, check, text):
        self.items.append((check, text))


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_layers": set()}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count, rows, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x, y, x + count * max(step_x, 1), y))

    def section(name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
        if not match:
            return []
        return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]

    for statement in section("COMPONENTS"):
        words = statement.split()
        name, master = unescape(words[1]), words[2]
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        location = (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None
        design["components"][name] = {"master": master, "location": location}
    for statement in section("PINS"):
        words = statement.split()
        name = unescape(words[1])
        layers = re.findall(r"\+\s*LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        special = "+ SPECIAL" in statement
        design["pins"][name] = {
            "layers": layers,
            "location": (int(place.group(2)), int(place.group(3))) if place else None,
            "special": special,
        }
    for statement in section("NETS"):
        words = statement.split()
        name = unescape(words[1])
        members = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)]
        design["nets"][name] = members
    for statement in section("SPECIALNETS"):
        design["special_layers"].update(re.findall(r"(?:\+\s*ROUTED|NEW)\s+(\S+)", statement))
    return design


def read_lef_sizes(platform, masters):
    sizes = {}
    files = sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            name = macro.group(1)
            if name not in masters or name in sizes:
                continue
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(2))
            kind = re.search(r"CLASS\s+([A-Z]+)(?:\s+([A-Z]+))?", macro.group(2))
            pins = {}
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", macro.group(2), re.S):
                rects = re.findall(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", pin.group(2))
                pins[pin.group(1)] = [tuple(float(v) for v in rect) for rect in rects]
            sizes[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": " ".join(part for part in kind.groups() if part),
                "pins": pins,
            }
    return sizes


def read_settings(flow, level):
    settings = {}
    with open(os.path.join(flow, level, "level.tcl")) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def box_of(component, lef, dbu):
    x, y, orientation = component["location"]
    width = round(lef["width"] * dbu)
    height = round(lef["height"] * dbu)
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_edge(macro_lef, orientation):
    """Edge of a macro's signal pins after its orientation, from the LEF."""
    xs = []
    for name, rects in macro_lef["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        for rect in rects:
            xs.append((rect[0] + rect[2]) / 2)
    mean = sum(xs) / len(xs)
    left = mean < macro_lef["width"] / 2
    if orientation in ("FN", "S"):
        left = not left
    return "left" if left else "right"


def check_outline(design, level, failures):
    x0, y0, x1, y1 = design["die"]
    dbu = design["dbu"]
    width = (x1 - x0) / dbu
    height = (y1 - y0) / dbu
    grid_steps = width / OUTLINE_GRID
    if (x0, y0) != (0, 0):
        failures.add("outline", "the die does not start at the origin")
    if abs(grid_steps - round(grid_steps)) > 1e-6:
        failures.add("outline", "width %.3f um is no multiple of %.3f um" % (width, OUTLINE_GRID))
    rows = round(height / ROW_HEIGHT)
    if abs(rows * ROW_HEIGHT - height) > 1e-6 or rows % 2:
        failures.add("outline", "height %.3f um is no even number of rows" % height)
    return width, height


def check_utilization(design, sizes, level, failures):
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    core = (x1 - x0) * (y1 - y0) / dbu / dbu
    used = 0.0
    unplaced = []
    for name, component in design["components"].items():
        lef = sizes[component["master"]]
        if lef["class"] == "CORE SPACER":
            continue
        used += lef["width"] * lef["height"]
        if component["location"] is None:
            unplaced.append(name)
    if unplaced:
        failures.add("placement", "%d instances are not placed, such as %s" % (len(unplaced), unplaced[0]))
    utilization = 100.0 * used / core
    target = UTILIZATION[level]
    if utilization > target:
        failures.add("utilization", "%.1f%% placed is over the routed target of %.0f%%" % (utilization, target))
    if utilization < target - GROWTH_ALLOWANCE:
        failures.add("utilization", "%.1f%% placed leaves more than %.0f points below the target of %.0f%%"
                     % (utilization, GROWTH_ALLOWANCE, target))
    return utilization


def macros_of(design, sizes):
    return {name: component for name, component in design["components"].items()
            if sizes[component["master"]]["class"].startswith("BLOCK")}


def check_keepouts(design, sizes, failures):
    dbu = design["dbu"]
    keepout = round(KEEPOUT * dbu) - 1
    macros = macros_of(design, sizes)
    boxes = [box_of(component, sizes[component["master"]], dbu) for component in macros.values()]
    fences = [(a - keepout, b - keepout, c + keepout, d + keepout) for a, b, c, d in boxes]
    intruders = []
    for name, component in design["components"].items():
        if name in macros or component["location"] is None:
            continue
        lef = sizes[component["master"]]
        if lef["class"] == "CORE SPACER":
            continue
        a, b, c, d = box_of(component, lef, dbu)
        for fence in fences:
            if a < fence[2] and c > fence[0] and b < fence[3] and d > fence[1]:
                intruders.append(name)
                break
    if intruders:
        failures.add("keepout", "%d cells lie within %.1f um of a macro, such as %s" % (len(intruders), KEEPOUT, intruders[0]))
    for row in design["rows"]:
        x, y, end, _ = row
        top = y + round(ROW_HEIGHT * dbu)
        for fence in fences:
            if x < fence[2] and end > fence[0] and y < fence[3] and top > fence[1]:
                failures.add("keepout", "a row at y %.3f um runs into a macro's keep-out" % (y / dbu))
                break
    overlaps = 0
    for i in range(len(boxes)):
        for j in range(i + 1, len(boxes)):
            a, b = boxes[i], boxes[j]
            if a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]:
                overlaps += 1
    if overlaps:
        failures.add("macros", "%d pairs of macros overlap" % overlaps)


def numbers_in(name):
    return [int(value) for value in re.findall(r"\d+", name)]


def check_slice_macros(design, sizes, failures):
    dbu = design["dbu"]
    top = design["die"][3]
    macros = macros_of(design, sizes)
    if len(macros) != 16:
        failures.add("macros", "%d register-file macros where 16 are planned" % len(macros))
    order = sorted(macros, key=numbers_in)
    by_x = sorted(macros, key=lambda name: macros[name]["location"][0])
    if order != by_x:
        failures.add("macros", "the macros do not stand in lane and bank order from left to right")
    for position, name in enumerate(by_x):
        component = macros[name]
        lef = sizes[component["master"]]
        box = box_of(component, lef, dbu)
        if top - box[3] > round(1.0 * dbu):
            failures.add("macros", "%s does not stand under the upper edge" % name)
        edge = pin_edge(lef, component["location"][2])
        facing = "right" if position % 2 == 0 else "left"
        if edge != facing:
            failures.add("macros", "%s has its pins on the %s, away from its pair's channel" % (name, edge))


def check_alc_macros(design, sizes, failures):
    dbu = design["dbu"]
    macros = macros_of(design, sizes)
    if len(macros) != 1:
        failures.add("macros", "%d memories where one is planned" % len(macros))
        return
    name, component = next(iter(macros.items()))
    lef = sizes[component["master"]]
    box = box_of(component, lef, dbu)
    if box[0] != design["die"][0]:
        failures.add("macros", "%s does not stand against the left side" % name)
    if pin_edge(lef, component["location"][2]) != "right":
        failures.add("macros", "%s does not face its pins to the logic" % name)


def side_of(location, die):
    x, y = location
    distances = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(design, level, top_layer, failures):
    die = design["die"]
    dbu = design["dbu"]
    width = die[2] - die[0]
    wrong = []
    high = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        base = name.split("[")[0]
        wanted = None
        for side, patterns in PIN_SIDES[level]:
            if any(fnmatch.fnmatch(name, pattern) or fnmatch.fnmatch(base, pattern) for pattern in patterns):
                wanted = side
                break
        if wanted is None:
            failures.add("pins", "port %s has no planned side" % name)
            continue
        if pin["location"] is None:
            failures.add("pins", "port %s is not placed" % name)
            continue
        if side_of(pin["location"], die) != wanted:
            wrong.append("%s (%s, not %s)" % (name, side_of(pin["location"], die), wanted))
        for layer in pin["layers"]:
            if LAYER_ORDER.index(layer) > LAYER_ORDER.index(top_layer):
                high.append(name)
    if wrong:
        failures.add("pins", "%d ports on the wrong edge, such as %s" % (len(wrong), wrong[0]))
    if high:
        failures.add("layers", "%d ports above %s, such as %s" % (len(high), top_layer, high[0]))
    if level == "slice":
        lane_width = width / 4
        strays = []
        for name, pin in design["pins"].items():
            match = re.match(r"(opnd_data|res_data)\[(\d+)\]$", name)
            if not match or pin["location"] is None:
                continue
            lane = int(match.group(2)) // (384 if match.group(1) == "opnd_data" else 128)
            if not lane * lane_width <= pin["location"][0] - die[0] <= (lane + 1) * lane_width:
                strays.append(name)
        if strays:
            failures.add("pins", "%d operand or result pins lie outside their lane, such as %s" % (len(strays), strays[0]))
        clock = design["pins"].get("clk")
        if clock and clock["location"] and abs(clock["location"][0] - (die[0] + width / 2)) > 2 * dbu:
            failures.add("pins", "the clock pin is not at the centre of the upper edge")


def check_chains(design, level, settings, failures):
    components = design["components"]
    nets = design["nets"]
    pin_net = {}
    for net, members in nets.items():
        for owner, pin in members:
            pin_net[(owner, pin)] = net

    # repair puts buffers and inverter pairs on long nets, so loads are
    # followed through them with their polarity
    def loads(net, inverted=False):
        found = []
        pending = [(net, inverted)]
        visited = set()
        while pending:
            current, polarity = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            for owner, pin in nets.get(current, []):
                master = components.get(owner, {}).get("master", "")
                if pin == "A" and re.match(r"(BUF|HB|INV)", master):
                    out = pin_net.get((owner, "Y"))
                    if out:
                        pending.append((out, polarity != master.startswith("INV")))
                else:
                    found.append((owner, pin, polarity))
        return found

    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDF")}
    plain_flops = [name for name, component in components.items() if re.match(r"DFF[HL]Q", component["master"])]
    if plain_flops:
        failures.add("chains", "%d flip-flops have no scan, such as %s" % (len(plain_flops), plain_flops[0]))
    count = CHAINS[level]
    if int(settings.get("scan_chains", "0")) != count:
        failures.add("chains", "the flow stitches %s chains where %d are planned" % (settings.get("scan_chains"), count))
    avoid = settings.get("scan_avoid_last", "").split()
    enable = set(owner for owner, pin, inverted in loads("scan_en") if pin == "SE" and not inverted)
    loose = scan_flops - enable
    if loose:
        failures.add("chains", "%d scan flops have no scan_en on SE, such as %s" % (len(loose), sorted(loose)[0]))
    gates = {name for name, component in components.items() if component["master"].startswith("ICG")}
    free_gates = gates - enable
    if free_gates:
        failures.add("chains", "%d clock gates have no scan_en on their test pin, such as %s"
                     % (len(free_gates), sorted(free_gates)[0]))
    seen = set()
    lengths = []
    for chain in range(count):
        port = ("PIN", "scan_out[%d]" % chain)
        net = pin_net.get(("PIN", "scan_in[%d]" % chain))
        length = 0
        last = None
        ends = False
        while net is not None:
            reached = [(owner, pin) for owner, pin, _ in loads(net)]
            following = [owner for owner, pin in reached if pin == "SI" and owner in scan_flops]
            if port in reached:
                ends = True
            if len(following) > 1:
                failures.add("chains", "chain %d forks at net %s" % (chain, net))
                break
            if not following:
                break
            flop = following[0]
            if flop in seen:
                failures.add("chains", "chain %d loops at %s" % (chain, flop))
                break
            seen.add(flop)
            length += 1
            last = flop
            net = pin_net.get((flop, "QN"))
        if not ends:
            failures.add("chains", "chain %d does not reach scan_out[%d]" % (chain, chain))
        if last and any(fnmatch.fnmatch(last, pattern) for pattern in avoid):
            failures.add("chains", "chain %d ends on a synchronizer's first stage, %s" % (chain, last))
        lengths.append(length)
    missing = scan_flops - seen
    if missing:
        failures.add("chains", "%d scan flops are on no chain, such as %s" % (len(missing), sorted(missing)[0]))
    if lengths and max(lengths) - min(lengths) > 1:
        failures.add("chains", "chains are not balanced: %s" % lengths)
    return lengths


def check_layers(design, level, settings, limits, failures):
    routing = limits.get("routing", {})
    top_layer = routing.get("top_layer")
    top_supply = routing.get("top_supply_layer")
    if settings.get("max_layer") != top_layer:
        failures.add("layers", "the flow routes up to %s where the limit is %s" % (settings.get("max_layer"), top_layer))
    for layer in design["special_layers"]:
        if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > LAYER_ORDER.index(top_supply):
            failures.add("layers", "supply wires on %s, above %s" % (layer, top_supply))
    return top_layer


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(UTILIZATION))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--flow", required=True)
    parser.add_argument("--limits", required=True)
    args = parser.parse_args()

    failures = Failures()
    design = read_def(args.def_path)
    sizes = read_lef_sizes(args.platform, {component["master"] for component in design["components"].values()})
    missing = {component["master"] for component in design["components"].values()} - set(sizes)
    if missing:
        print("check_floorplan: no LEF for %s" % ", ".join(sorted(missing)))
        return 2
    settings = read_settings(args.flow, args.level)
    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)

    width, height = check_outline(design, args.level, failures)
    utilization = check_utilization(design, sizes, args.level, failures)
    check_keepouts(design, sizes, failures)
    if args.level == "slice":
        check_slice_macros(design, sizes, failures)
    else:
        check_alc_macros(design, sizes, failures)
    top_layer = check_layers(design, args.level, settings, limits, failures)
    check_pins(design, args.level, top_layer, failures)
    lengths = check_chains(design, args.level, settings, failures)

    print("check_floorplan %s: outline %.3f x %.3f um, utilization %.1f%%, chains %s"
          % (args.level, width, height, utilization, lengths))
    for check, text in failures.items:
        print("FAIL %s: %s" % (check, text))
    if failures.items:
        print("check_floorplan %s: %d failed" % (args.level, len(failures.items)))
        return 1
    print("check_floorplan %s: passed" % args.level)
    return 0


if __name__ == "__main__":
    sys.exit(main())
