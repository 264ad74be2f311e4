#!/usr/bin/env python3
"""Holds a placed partition or the placed top, and its flow settings, to the floorplan and scan targets."""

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

# x tracks of the partitions' pin layers, offset and pitch, the same at every
# level
PIN_TRACKS = {"M3": (0.009, 0.036), "M5": (0.015, 0.048)}

# A mirrored slice stands this far left of the outline grid. Its M3 and M5
# pins land on the top's tracks only where x + width is 0.126 um modulo
# 0.144 um, and the width is a multiple of 0.144 um.
MIRROR_SHIFT = 0.018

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

# top level
SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
ALLOCATOR = "u_alc"
PARTITION_MASTERS = {"u_slice0": "slice", "u_slice1": "slice", "u_slice2": "slice", "u_slice3": "slice", "u_alc": "alc"}
MIRRORED = {"u_slice1", "u_slice3"}
ORIENTATION_NAMES = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "E": "R270", "W": "R90", "FE": "MYR90", "FW": "MXR90"}
CHANNEL_LIMIT = 12.0
STRIP_LIMIT = 12.0
NOTCH_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# The notch's metal obstructions start a little above its lower edge, so that
# the strip's top supply rail, centred on that edge, keeps its full width.
NOTCH_EDGE_ALLOWANCE = 0.05

EDGE_TOLERANCE = 0.005

# The pair port may end short of the notch edge by the wide-metal spacing of
# M4, which keeps it clear of the notch's obstruction.
NOTCH_PIN_SETBACK = 0.072

TOP_PIN_SIDES = [
    ("notch", ["seq_*"]),
    ("bottom", ["opnd_*", "res_*"]),
    ("left", ["cload_*", "reg_*", "clk", "clk_reg", "rst_n", "rst_reg_n", "scan_*"]),
]

TOP_CHAINS = {"clk": [18, 19], "clk_reg": [20]}
PARTITION_CHAINS = {4 * slice + index: ("u_slice%d" % slice, index) for slice in range(4) for index in range(4)}
PARTITION_CHAINS.update({16 + index: (ALLOCATOR, index) for index in range(2)})
RESET_SYNCHRONIZERS = ["u_core_reset", "u_reg_reset"]
CLOCK_PORTS = ["clk", "clk_reg"]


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
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_layers": set(),
              "blockages": [], "vias": {}, "wires": [], "net_use": {}, "tracks": {}}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count, rows, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x, y, x + count * max(step_x, 1), y))
    for track in re.finditer(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+\d+\s+STEP\s+(\d+)(?:\s+MASK\s+\d+(?:\s+SAMEMASK)?)?"
                             r"\s+LAYER\s+([^;]+);", text, re.M):
        for layer in track.group(4).split():
            patterns = design["tracks"].setdefault((layer, track.group(1)), [])
            pattern = (int(track.group(2)), int(track.group(3)))
            if pattern not in patterns:
                patterns.append(pattern)

    def section(name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
        if not match:
            return []
        return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]

    for statement in section("VIAS"):
        design["vias"][statement.split()[1]] = via_extent(statement)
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
        shapes = [(layer, tuple(int(value) for value in corners)) for layer, *corners in re.findall(
            r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)]
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        direction = re.search(r"\+\s*DIRECTION\s+(\S+)", statement)
        special = "+ SPECIAL" in statement
        design["pins"][name] = {
            "layers": layers,
            "location": (int(place.group(2)), int(place.group(3))) if place else None,
            "boxes": [(layer, pin_box(place, rect)) for layer, rect in shapes] if place else [],
            "direction": direction.group(1) if direction else "",
            "special": special,
        }
    for statement in section("NETS"):
        words = statement.split()
        name = unescape(words[1])
        head = statement.split("+", 1)[0]
        members = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        design["nets"][name] = members
        use = re.search(r"\+\s*USE\s+(\S+)", statement)
        design["net_use"][name] = use.group(1) if use else "SIGNAL"
        if re.search(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b", statement):
            design["wires"] += [(name, design["net_use"][name]) + shape
                                for shape in routing_shapes(statement, design["vias"], special=False)]
    for statement in section("SPECIALNETS"):
        design["special_layers"].update(re.findall(r"(?:\+\s*ROUTED|NEW)\s+(\S+)", statement))
        name = unescape(statement.split()[1])
        use = re.search(r"\+\s*USE\s+(\S+)", statement)
        kind = use.group(1) if use else "SIGNAL"
        design["wires"] += [(name, kind) + shape for shape in routing_shapes(statement, design["vias"], special=True)]
    for statement in section("BLOCKAGES"):
        rects = [tuple(int(value) for value in corners) for corners in re.findall(
            r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)]
        layer = re.search(r"-\s*LAYER\s+(\S+)", statement)
        kind = layer.group(1) if layer else ("PLACEMENT" if re.match(r"-\s*PLACEMENT", statement) else "")
        design["blockages"] += [(kind, rect) for rect in rects]
    return design


def pin_box(place, rect):
    x, y, orientation = int(place.group(2)), int(place.group(3)), place.group(4)
    x0, y0, x1, y1 = rect
    corners = []
    for dx, dy in ((x0, y0), (x1, y1)):
        dx, dy = {"N": (dx, dy), "S": (-dx, -dy), "FN": (-dx, dy), "FS": (dx, -dy),
                  "E": (dy, -dx), "W": (-dy, dx), "FE": (dy, dx), "FW": (-dy, -dx)}[orientation]
        corners.append((x + dx, y + dy))
    (a, b), (c, d) = corners
    return (min(a, c), min(b, d), max(a, c), max(b, d))


def via_extent(statement):
    """Half width and half height of a via definition, from its shapes or its rule."""
    rects = re.findall(r"RECT\s+\S+\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
    if rects:
        values = [[abs(int(value)) for value in rect] for rect in rects]
        return (max(max(v[0], v[2]) for v in values), max(max(v[1], v[3]) for v in values))
    cut = re.search(r"CUTSIZE\s+(\d+)\s+(\d+)", statement)
    spacing = re.search(r"CUTSPACING\s+(\d+)\s+(\d+)", statement)
    enclosure = re.search(r"ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", statement)
    grid = re.search(r"ROWCOL\s+(\d+)\s+(\d+)", statement)
    if not cut:
        return (0, 0)
    rows, columns = (int(value) for value in grid.groups()) if grid else (1, 1)
    space_x, space_y = (int(value) for value in spacing.groups()) if spacing else (0, 0)
    width = columns * int(cut.group(1)) + (columns - 1) * space_x
    height = rows * int(cut.group(2)) + (rows - 1) * space_y
    bottom_x, bottom_y, top_x, top_y = (int(value) for value in enclosure.groups()) if enclosure else (0, 0, 0, 0)
    return (width // 2 + max(bottom_x, top_x), height // 2 + max(bottom_y, top_y))


def routing_shapes(statement, vias, special):
    """(layer, box) of every wire and via of a net's routing."""
    shapes = []
    for segment in re.split(r"\s(?=(?:ROUTED|FIXED|COVER|NEW)\s)", statement)[1:]:
        tokens = re.findall(r"\(|\)|[^\s()]+", segment)
        layer = tokens[1]
        half = 0
        index = 2
        if special and index < len(tokens) and tokens[index].isdigit():
            half = int(tokens[index]) // 2
            index += 1
        points = []
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                previous = points[-1] if points else (0, 0)
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                points.append((x, y))
                index = end + 1
                continue
            if token in ("SHAPE", "MASK", "STYLE", "TAPER", "TAPERRULE"):
                index += 2
                continue
            if token == "RECT" and points:
                end = tokens.index(")", index)
                dx0, dy0, dx1, dy1 = (int(value) for value in tokens[index + 2:end])
                x, y = points[-1]
                shapes.append((layer, (x + dx0, y + dy0, x + dx1, y + dy1)))
                index = end + 1
                continue
            if token in vias and points:
                x, y = points[-1]
                width, height = vias[token]
                shapes.append((layer, (x - width, y - height, x + width, y + height)))
            index += 1
        if len(points) > 1:
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            horizontal = max(ys) == min(ys)
            pad_x = 0 if horizontal else half
            pad_y = half if horizontal else 0
            shapes.append((layer, (min(xs) - pad_x, min(ys) - pad_y, max(xs) + pad_x, max(ys) + pad_y)))
    return shapes


def read_lef_sizes(platform, masters, extra=()):
    sizes = {}
    files = list(extra) + sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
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
                value = match.group(2)
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1]
                settings[match.group(1)] = value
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


def check_tracks(design, failures):
    """The x tracks of the pin layers, one pattern each, as planned."""
    dbu = design["dbu"]
    tracks = {}
    for layer, (offset, pitch) in PIN_TRACKS.items():
        patterns = design["tracks"].get((layer, "X"), [])
        if not patterns:
            failures.add("tracks", "the layout has no %s tracks along x" % layer)
            continue
        if patterns != [(round(offset * dbu), round(pitch * dbu))]:
            failures.add("tracks", "the %s tracks along x are %s where every level has offset %.3f um and pitch %.3f um"
                         % (layer, ", ".join("offset %.3f um pitch %.3f um" % (start / dbu, step / dbu)
                                              for start, step in patterns), offset, pitch))
        tracks[layer] = patterns[0]
    return tracks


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


def pins_to_nets(design):
    pin_net = {}
    for net, members in design["nets"].items():
        for owner, pin in members:
            pin_net[(owner, pin)] = net
    return pin_net


# Repair puts buffers and inverter pairs on long nets, so loads are followed
# through them with their polarity.
def follow_loads(design, pin_net, net, inverted=False):
    components = design["components"]
    found = []
    pending = [(net, inverted)]
    visited = set()
    while pending:
        current, polarity = pending.pop()
        if current in visited:
            continue
        visited.add(current)
        for owner, pin in design["nets"].get(current, []):
            master = components.get(owner, {}).get("master", "")
            if pin == "A" and re.match(r"(BUF|HB|INV)", master):
                out = pin_net.get((owner, "Y"))
                if out:
                    pending.append((out, polarity != master.startswith("INV")))
            else:
                found.append((owner, pin, polarity))
    return found


def check_chains(design, level, settings, failures):
    components = design["components"]
    pin_net = pins_to_nets(design)

    def loads(net, inverted=False):
        return follow_loads(design, pin_net, net, inverted)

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


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def find_notch(design, failures):
    die = design["die"]
    corner = [rect for kind, rect in design["blockages"]
              if kind == "PLACEMENT" and rect[2] == die[2] and rect[3] == die[3]]
    if not corner:
        failures.add("notch", "no placement blockage closes the die's upper right corner")
        return None
    return max(corner, key=lambda rect: (rect[2] - rect[0]) * (rect[3] - rect[1]))


def partition_boxes(design, sizes, failures):
    boxes = {}
    for name, master in PARTITION_MASTERS.items():
        component = design["components"].get(name)
        if component is None or component["master"] != master:
            failures.add("partitions", "%s (%s) is not in the design" % (name, master))
            continue
        if component["location"] is None:
            failures.add("partitions", "%s is not placed" % name)
            continue
        boxes[name] = box_of(component, sizes[master], design["dbu"])
    return boxes


def check_notch(design, sizes, notch, failures):
    dbu = design["dbu"]
    allowance = round(NOTCH_EDGE_ALLOWANCE * dbu)
    uncovered = []
    for layer in NOTCH_LAYERS:
        if not any(kind == layer and rect[0] <= notch[0] and rect[2] >= notch[2] and rect[3] >= notch[3]
                   and rect[1] <= notch[1] + allowance for kind, rect in design["blockages"]):
            uncovered.append(layer)
    if uncovered:
        failures.add("notch", "no routing obstruction covers the notch on %s" % " ".join(uncovered))

    cells = [name for name, component in design["components"].items() if component["location"]
             and overlaps(box_of(component, sizes[component["master"]], dbu), notch)]
    if cells:
        failures.add("notch", "%d instances stand in the notch, such as %s" % (len(cells), cells[0]))
    row_height = round(ROW_HEIGHT * dbu)
    rows = [row for row in design["rows"] if overlaps((row[0], row[1], row[2], row[1] + row_height), notch)]
    if rows:
        failures.add("notch", "%d rows reach into the notch, the first at y %.3f um" % (len(rows), rows[0][1] / dbu))
    metal_notch = (notch[0], notch[1] + allowance, notch[2], notch[3])
    pins = [name for name, pin in design["pins"].items()
            if any(overlaps(box, metal_notch) for layer, box in pin["boxes"])]
    if pins:
        failures.add("notch", "%d pins lie inside the notch, such as %s" % (len(pins), pins[0]))
    wires = [(net, layer) for net, kind, layer, box in design["wires"] if overlaps(box, metal_notch)]
    if wires:
        layers = sorted({layer for net, layer in wires}, key=LAYER_ORDER.index)
        failures.add("notch", "%d wires or vias enter the notch on %s, such as net %s"
                     % (len(wires), " ".join(layers), wires[0][0]))


def check_partitions(design, sizes, boxes, notch, failures):
    dbu = design["dbu"]
    grid = round(OUTLINE_GRID * dbu)
    row_pair = round(2 * ROW_HEIGHT * dbu)
    die = design["die"]
    if (die[2] - die[0]) % grid:
        failures.add("grid", "the die's width %.3f um is no multiple of %.3f um" % ((die[2] - die[0]) / dbu, OUTLINE_GRID))
    if (die[3] - die[1]) % row_pair:
        failures.add("grid", "the die's height %.3f um is no even number of rows" % ((die[3] - die[1]) / dbu))
    for master in sorted(set(PARTITION_MASTERS.values())):
        if master not in sizes:
            continue
        width = round(sizes[master]["width"] * dbu)
        height = round(sizes[master]["height"] * dbu)
        if width % grid:
            failures.add("grid", "the %s is %.3f um wide, no multiple of %.3f um" % (master, width / dbu, OUTLINE_GRID))
        if height % row_pair:
            failures.add("grid", "the %s is %.3f um high, no even number of rows" % (master, height / dbu))
    tracks = check_tracks(design, failures)
    shift = round(MIRROR_SHIFT * dbu)
    for name in boxes:
        x, y, orientation = design["components"][name]["location"]
        if name in MIRRORED:
            if (x - die[0] + shift) % grid:
                failures.add("grid", "%s stands at x %.3f um, not %.3f um left of the %.3f um grid"
                             % (name, x / dbu, MIRROR_SHIFT, OUTLINE_GRID))
        elif (x - die[0]) % grid:
            failures.add("grid", "%s stands at x %.3f um, off the %.3f um grid" % (name, x / dbu, OUTLINE_GRID))
        check_pin_tracks(name, boxes[name], orientation, tracks, dbu, failures)
        if (y - die[1]) % row_pair:
            failures.add("grid", "%s stands at y %.3f um, not on a row pair" % (name, y / dbu))
        wanted = "FN" if name in MIRRORED else "N"
        if orientation != wanted:
            failures.add("partitions", "%s is placed %s, not %s" % (name, ORIENTATION_NAMES.get(orientation, orientation),
                                                                   ORIENTATION_NAMES[wanted]))

    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            if overlaps(boxes[first], boxes[second]):
                failures.add("partitions", "%s and %s overlap" % (first, second))
    slices = [name for name in SLICES if name in boxes]
    if sorted(slices, key=lambda name: boxes[name][0]) != slices:
        failures.add("partitions", "the slices do not stand in order from left to right")
    if len({boxes[name][1] for name in slices}) > 1:
        failures.add("partitions", "the slices do not stand in one row")

    channels = []
    ordered = sorted(slices, key=lambda name: boxes[name][0])
    for left, right in zip(ordered, ordered[1:]):
        width = (boxes[right][0] - boxes[left][2]) / dbu
        channels.append(width)
        if width > CHANNEL_LIMIT:
            failures.add("channels", "the channel between %s and %s is %.3f um wide, above %.0f um"
                         % (left, right, width, CHANNEL_LIMIT))
    strip = None
    if notch and slices:
        strip = (notch[1] - max(boxes[name][3] for name in slices)) / dbu
        if strip > STRIP_LIMIT:
            failures.add("strip", "the strip is %.3f um high between the slices' upper edge and the notch, above %.0f um"
                         % (strip, STRIP_LIMIT))
        if strip <= 0:
            failures.add("strip", "the notch reaches down to the slices")
    return channels, strip


def check_pin_tracks(name, box, orientation, tracks, dbu, failures):
    """A pin on the partition's track at x lands at x0 + x, or at x0 + width - x when mirrored."""
    for layer, (start, step) in sorted(tracks.items()):
        offset = round(PIN_TRACKS[layer][0] * dbu)
        if orientation in ("FN", "S"):
            landing = box[2] - offset
        else:
            landing = box[0] + offset
        miss = (landing - start) % step
        if miss:
            failures.add("tracks", "%s's %s pins miss the top's tracks by %.3f um" % (name, layer, min(miss, step - miss) / dbu))


def check_top_pins(design, notch, boxes, top_layer, failures):
    die = design["die"]
    tolerance = round(EDGE_TOLERANCE * design["dbu"])
    unplanned = []
    unplaced = []
    wrong = []
    strays = []
    high = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        base = name.split("[")[0]
        wanted = next((side for side, patterns in TOP_PIN_SIDES
                       if any(fnmatch.fnmatch(base, pattern) for pattern in patterns)), None)
        if wanted is None:
            unplanned.append(name)
            continue
        if not pin["boxes"]:
            unplaced.append(name)
            continue
        box = (min(b[0] for l, b in pin["boxes"]), min(b[1] for l, b in pin["boxes"]),
               max(b[2] for l, b in pin["boxes"]), max(b[3] for l, b in pin["boxes"]))
        if wanted == "left":
            right = abs(box[0] - die[0]) <= tolerance
        elif wanted == "bottom":
            right = abs(box[1] - die[1]) <= tolerance
        else:
            setback = round(NOTCH_PIN_SETBACK * design["dbu"])
            right = (notch is not None and -tolerance <= notch[0] - box[2] <= setback + tolerance
                     and notch[1] <= box[1] and box[3] <= notch[3])
        if not right:
            wrong.append("%s (not on the %s edge)" % (name, wanted))
        if wanted == "bottom":
            site = re.search(r"_s(\d+)$", base)
            owner = "u_slice%s" % site.group(1) if site else None
            if owner not in boxes or not (boxes[owner][0] <= box[0] and box[2] <= boxes[owner][2]):
                strays.append(name)
        if any(LAYER_ORDER.index(layer) > LAYER_ORDER.index(top_layer) for layer, b in pin["boxes"]):
            high.append(name)
    counts = {}
    for name, pin in design["pins"].items():
        base = name.split("[")[0]
        side = next((side for side, patterns in TOP_PIN_SIDES
                     if any(fnmatch.fnmatch(base, pattern) for pattern in patterns)), None)
        if side and not pin["special"]:
            counts[side] = counts.get(side, 0) + 1
    if unplanned:
        failures.add("pins", "%d ports have no planned edge, such as %s" % (len(unplanned), unplanned[0]))
    if unplaced:
        failures.add("pins", "%d ports are not placed, such as %s" % (len(unplaced), unplaced[0]))
    if wrong:
        failures.add("pins", "%d ports on the wrong edge, such as %s" % (len(wrong), wrong[0]))
    if strays:
        failures.add("pins", "%d operand or result ports lie outside their slice's width, such as %s"
                     % (len(strays), strays[0]))
    if high:
        failures.add("layers", "%d ports above %s, such as %s" % (len(high), top_layer, high[0]))
    return counts


def check_top_layers(design, settings, limits, failures):
    top_layer = check_layers(design, "kelowna", settings, limits, failures)
    signal = [(net, layer) for net, kind, layer, box in design["wires"]
              if kind not in ("POWER", "GROUND") and layer in LAYER_ORDER
              and LAYER_ORDER.index(layer) > LAYER_ORDER.index(top_layer)]
    if signal:
        failures.add("layers", "%d signal wires above %s, such as net %s on %s"
                     % (len(signal), top_layer, signal[0][0], signal[0][1]))
    return top_layer


def clock_of(design, pin_net, drivers, instance):
    """The clock port that reaches a register's clock pin, through buffers and clock gates."""
    net = pin_net.get((instance, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        for owner, pin in design["nets"].get(net, []):
            if owner == "PIN" and pin in CLOCK_PORTS:
                return pin
        driver = drivers.get(net)
        if driver is None:
            return None
        owner, pin = driver
        master = design["components"][owner]["master"]
        if re.match(r"(BUF|HB|INV|CKINV)", master):
            net = pin_net.get((owner, "A"))
        elif master.startswith("ICG"):
            net = pin_net.get((owner, "CLK"))
        else:
            return None
    return None


def output_drivers(design):
    drivers = {}
    for net, members in design["nets"].items():
        for owner, pin in members:
            if owner == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = (owner, pin)
            elif pin in ("Y", "Q", "QN", "GCLK", "CON", "SN"):
                drivers[net] = (owner, pin)
    return drivers


def flop_output(master):
    return "Q" if re.match(r"DFF[HL]Qx", master) else "QN"


def scan_path(design, pin_net, drivers, start):
    """Ends of a scan wire that may pass buffers, inverters and pipeline flip-flops, with polarity and stages."""
    components = design["components"]
    ends = []
    pipeline = []
    pending = [(pin_net[start], False, 0)]
    visited = set()
    while pending:
        current, inverted, stages = pending.pop()
        if current in visited:
            continue
        visited.add(current)
        for owner, pin in design["nets"].get(current, []):
            master = components.get(owner, {}).get("master", "")
            if pin == "A" and re.match(r"(BUF|HB|INV)", master):
                out = pin_net.get((owner, "Y"))
                if out:
                    pending.append((out, inverted != master.startswith("INV"), stages))
            elif pin == "D" and re.match(r"(DFF|SDF)", master):
                pipeline.append(owner)
                output = flop_output(master)
                out = pin_net.get((owner, output))
                if out:
                    pending.append((out, inverted != (output == "QN"), stages + 1))
            elif (owner, pin) != drivers.get(current) and (owner, pin) != start:
                ends.append((owner, pin, inverted, stages))
    return ends, pipeline


def check_partition_chains(design, pin_net, drivers, failures):
    unreached = []
    misplaced = []
    inverted = []
    pipeline = set()
    for bit, (instance, index) in sorted(PARTITION_CHAINS.items()):
        for start, wanted in ((("PIN", "scan_in[%d]" % bit), (instance, "scan_in[%d]" % index)),
                              ((instance, "scan_out[%d]" % index), ("PIN", "scan_out[%d]" % bit))):
            label = "%s to %s" % ("/".join(start).replace("PIN/", ""), "/".join(wanted).replace("PIN/", ""))
            ends, flops = scan_path(design, pin_net, drivers, start) if start in pin_net else ([], [])
            pipeline.update(flops)
            if not ends:
                unreached.append(label)
                continue
            places = [(owner, pin) for owner, pin, _, _ in ends]
            if places != [wanted]:
                misplaced.append("%s (reaches %s)" % (label, ", ".join("/".join(place).replace("PIN/", "")
                                                                        for place in places[:3])))
                continue
            if ends[0][2]:
                inverted.append(label)
    if unreached:
        failures.add("chains", "%d partition scan paths reach nothing, such as %s" % (len(unreached), unreached[0]))
    if misplaced:
        failures.add("chains", "%d partition scan paths are wired to other pins, such as %s"
                     % (len(misplaced), misplaced[0]))
    if inverted:
        failures.add("chains", "%d partition scan paths invert, such as %s" % (len(inverted), inverted[0]))
    for flop in sorted(pipeline):
        clock = clock_of(design, pin_net, drivers, flop)
        if clock != "clk":
            failures.add("chains", "scan pipeline flip-flop %s is clocked by %s, not clk" % (flop, clock or "no clock port"))
    return pipeline


def chain_plan(settings):
    return {clock: [int(value) for value in (listed or single).split()]
            for clock, listed, single in re.findall(r"(\w+)\s+(?:\{([^}]*)\}|(\d+))", settings.get("scan_chains", ""))}


def check_top_chains(design, settings, failures):
    components = design["components"]
    pin_net = pins_to_nets(design)
    drivers = output_drivers(design)

    planned = chain_plan(settings)
    if planned != TOP_CHAINS:
        failures.add("chains", "the flow stitches %s where the plan has clk chains 18 and 19 and clk_reg chain 20"
                     % (" ".join("%s %s" % (clock, chains) for clock, chains in planned.items()) or "no chains"))

    pipeline = check_partition_chains(design, pin_net, drivers, failures)

    def synchronizer(name):
        return any(name.startswith(prefix + ".") for prefix in RESET_SYNCHRONIZERS)

    scan_flops = {name for name, component in components.items()
                  if component["master"].startswith("SDF") and name not in pipeline}
    plain_flops = sorted(name for name, component in components.items()
                         if re.match(r"DFF", component["master"]) and name not in pipeline and not synchronizer(name))
    if plain_flops:
        failures.add("chains", "%d flip-flops have no scan, such as %s" % (len(plain_flops), plain_flops[0]))
    scanned_resets = sorted(name for name in scan_flops if synchronizer(name))
    if scanned_resets:
        failures.add("chains", "%d reset synchronizer flip-flops are scanned, such as %s"
                     % (len(scanned_resets), scanned_resets[0]))
    if not any(synchronizer(name) for name in components):
        failures.add("chains", "no reset synchronizer flip-flops found under %s" % " ".join(RESET_SYNCHRONIZERS))

    enable = set(owner for owner, pin, inverted in follow_loads(design, pin_net, pin_net.get(("PIN", "scan_en")))
                 if pin == "SE" and not inverted)
    loose = scan_flops - enable
    if loose:
        failures.add("chains", "%d scan flops have no scan_en on SE, such as %s" % (len(loose), sorted(loose)[0]))
    gates = {name for name, component in components.items() if component["master"].startswith("ICG")}
    if gates - enable:
        failures.add("chains", "%d clock gates have no scan_en on their test pin, such as %s"
                     % (len(gates - enable), sorted(gates - enable)[0]))

    avoid = settings.get("scan_avoid_last", "").split()
    seen = set()
    lengths = {}
    for clock, chains in TOP_CHAINS.items():
        for chain in chains:
            port = ("PIN", "scan_out[%d]" % chain)
            net = pin_net.get(("PIN", "scan_in[%d]" % chain))
            flops = []
            ends = False
            while net is not None:
                reached = [(owner, pin) for owner, pin, _ in follow_loads(design, pin_net, net)]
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
                flops.append(flop)
                net = pin_net.get((flop, "QN"))
            if not ends:
                failures.add("chains", "chain %d does not reach scan_out[%d]" % (chain, chain))
            others = [flop for flop in flops if clock_of(design, pin_net, drivers, flop) != clock]
            if others:
                failures.add("chains", "chain %d of %s holds %d flip-flops of another clock, such as %s (%s)"
                             % (chain, clock, len(others), others[0],
                                clock_of(design, pin_net, drivers, others[0]) or "no clock port"))
            if flops and any(fnmatch.fnmatch(flops[-1], pattern) for pattern in avoid):
                failures.add("chains", "chain %d ends on a synchronizer's first stage, %s" % (chain, flops[-1]))
            lengths[chain] = len(flops)
        counts = [lengths[chain] for chain in chains]
        if max(counts) - min(counts) > 1:
            failures.add("chains", "the %s chains are not balanced: %s" % (clock, counts))
    missing = scan_flops - seen
    if missing:
        failures.add("chains", "%d scan flops are on no chain, such as %s" % (len(missing), sorted(missing)[0]))
    return lengths, pipeline


def check_top(design, sizes, settings, limits, failures):
    dbu = design["dbu"]
    notch = find_notch(design, failures)
    boxes = partition_boxes(design, sizes, failures)
    if notch:
        check_notch(design, sizes, notch, failures)
    channels, strip = check_partitions(design, sizes, boxes, notch, failures)
    top_layer = check_top_layers(design, settings, limits, failures)
    counts = check_top_pins(design, notch, boxes, top_layer, failures)
    lengths, pipeline = check_top_chains(design, settings, failures)
    supply = sorted({layer for net, kind, layer, box in design["wires"] if kind in ("POWER", "GROUND")
                     and layer in LAYER_ORDER and LAYER_ORDER.index(layer) > LAYER_ORDER.index(top_layer)},
                    key=LAYER_ORDER.index)

    die = design["die"]
    print("check_floorplan kelowna: die %.3f x %.3f um, notch %s, strip %s, channels %s um"
          % ((die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu,
             "%.3f x %.3f um from (%.3f, %.3f)" % ((notch[2] - notch[0]) / dbu, (notch[3] - notch[1]) / dbu,
                                                  notch[0] / dbu, notch[1] / dbu) if notch else "none",
             "%.3f um" % strip if strip is not None else "none", ", ".join("%.3f" % width for width in channels)))
    print("check_floorplan kelowna: ports %s, supply only above %s (%s)"
          % (", ".join("%d on the %s edge" % (counts.get(side, 0), side) for side, patterns in TOP_PIN_SIDES),
             top_layer, " ".join(supply) or "no wires"))
    print("check_floorplan kelowna: top chains %s, %d scan pipeline flip-flops on the partitions' paths"
          % (", ".join("%d: %d" % item for item in sorted(lengths.items())), len(pipeline)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(UTILIZATION) + ["kelowna"])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--flow", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF abstract of a partition")
    args = parser.parse_args()

    for path in [args.def_path, args.limits] + args.macro_lef:
        if not os.path.exists(path):
            print("check_floorplan: %s is missing" % path)
            return 2
    failures = Failures()
    design = read_def(args.def_path)
    sizes = read_lef_sizes(args.platform, {component["master"] for component in design["components"].values()},
                           args.macro_lef)
    missing = {component["master"] for component in design["components"].values()} - set(sizes)
    if missing:
        print("check_floorplan: no LEF for %s" % ", ".join(sorted(missing)))
        return 2
    settings = read_settings(args.flow, args.level)
    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)

    if args.level == "kelowna":
        check_top(design, sizes, settings, limits, failures)
    else:
        width, height = check_outline(design, args.level, failures)
        check_tracks(design, failures)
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
