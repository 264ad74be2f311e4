#!/usr/bin/env python3
"""Risks at the slices' edges, from the sign-off layouts and flat timing of the top."""

import argparse
import csv
import hashlib
import json
import os
import re
import sys

import pin_tables

EDGE_LAYERS = ("M3", "M5")
CONTROL_PINS = ("issue_ctl", "const_data", "write_ctl")
SITES = ("u_slice0", "u_slice1", "u_slice2", "u_slice3")
CORNERS = ("SS", "FF")
SIDES = ("setup", "hold")
STEPS = {"allocator_to_station1": "allocator to station 1",
         "station1_to_station2": "station 1 to station 2",
         "staging_to_write_copy": "write staging to write copy",
         "station2_to_slice": "station 2 and write copy to slice",
         "results": "result inputs", "operands": "operand outputs"}

# A supply strap takes a track where a wire of the layer's minimum width on
# the track would overlap it within this distance of the edge.
STRAP_REACH_UM = 1.0

TRACKS = re.compile(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+([\w ]+?)\s*;")
STRIPE = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+(?:\+\s*SHAPE\s+\w+\s+)?(?:\+\s*MASK\s+\d+\s+)?"
                    r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")


def fail(text):
    sys.exit(f"edge_risks: {text}")


def require(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    return path


class Names:
    """Paths as the document shows them: inside a build folder as build/..., else as given."""

    def __init__(self, builds):
        self.builds = [os.path.realpath(build) for build in builds]

    def __call__(self, path):
        real = os.path.realpath(path)
        for build in self.builds:
            if real.startswith(build + os.sep):
                return "build/" + os.path.relpath(real, build)
        return path


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


# layout

def read_tracks(path):
    """{layer: [(start, count, step)]} of the X tracks, from the TRACKS statements."""
    tracks = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith(("COMPONENTS", "PINS", "SPECIALNETS", "NETS")):
                break
            if not line.startswith("TRACKS"):
                continue
            match = TRACKS.match(line)
            if not match:
                fail(f"{path}: unparsed TRACKS statement: {line.strip()}")
            axis, start, count, step, layers = match.groups()
            if axis != "X":
                continue
            for layer in layers.split():
                pattern = (int(start), int(count), int(step))
                if pattern not in tracks.setdefault(layer, []):
                    tracks[layer].append(pattern)
    for layer in EDGE_LAYERS:
        if layer not in tracks:
            fail(f"{path}: no TRACKS X on {layer}")
        if len(tracks[layer]) != 1:
            fail(f"{path}: {len(tracks[layer])} patterns of TRACKS X on {layer}, one expected")
    return {layer: tracks[layer][0] for layer in EDGE_LAYERS}


def read_stripes(path, layers):
    """Vertical supply wires on the given layers: (layer, x, half width, y low, y high)."""
    stripes = []
    inside = found = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("SPECIALNETS"):
                    inside = found = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            for layer, width, x0, y0, x1, y1 in STRIPE.findall(line):
                if layer not in layers or int(width) == 0:
                    continue
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                if x0 != x1:
                    continue
                stripes.append((layer, int(x0), int(width) // 2, min(int(y0), int(y1)), max(int(y0), int(y1))))
    if not found:
        fail(f"{path}: no SPECIALNETS section")
    if not stripes:
        fail(f"{path}: no vertical supply wire on {' or '.join(layers)} in SPECIALNETS")
    return stripes


def read_widths(path):
    """{layer: (direction, pitch, width)} in um for the edge layers, from the technology LEF."""
    found, layer = {}, None
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].replace(";", " ").split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1] if words[1] in EDGE_LAYERS else None
            elif layer and len(words) >= 2 and words[0] in ("DIRECTION", "PITCH", "WIDTH"):
                found.setdefault(layer, {}).setdefault(words[0], words[1])
            elif layer and words[:1] == ["END"]:
                layer = None
    rules = {}
    for layer in EDGE_LAYERS:
        entry = found.get(layer, {})
        if not {"DIRECTION", "PITCH", "WIDTH"} <= set(entry):
            fail(f"{path}: no DIRECTION, PITCH and WIDTH for {layer}")
        rules[layer] = (entry["DIRECTION"], float(entry["PITCH"]), float(entry["WIDTH"]))
    return rules


def read_layout(path, masters=()):
    require(path)
    design = pin_tables.read_def(path, masters=set(masters), sections=("COMPONENTS", "PINS"))
    if not design["pins"]:
        fail(f"{path}: no signal pins read")
    design["tracks"] = read_tracks(path)
    design["stripes"] = read_stripes(path, EDGE_LAYERS)
    design["path"] = path
    return design


def box_of(design):
    xs = [x for x, y in design["die"]]
    ys = [y for x, y in design["die"]]
    return min(xs), min(ys), max(xs), max(ys)


def place(component, size, x, y):
    """A point of a partition in the top's frame."""
    width, _ = size
    orientation = component["orientation"]
    if orientation == "N":
        return component["x"] + x, component["y"] + y
    if orientation == "FN":
        return component["x"] + width - x, component["y"] + y
    fail(f"partition placed {orientation}, only N and FN are read")


def track_positions(pattern, low, high):
    start, count, step = pattern
    first = max(0, -(-(low - start) // step))
    last = min(count - 1, (high - start) // step)
    return [start + index * step for index in range(first, last + 1)]


def on_track(x, pattern):
    start, count, step = pattern
    return (x - start) % step == 0 and 0 <= (x - start) // step < count


def clear_tracks(tracks, stripes, layer, edge_y, reach, half_width):
    near = [(x, half) for kind, x, half, low, high in stripes
            if kind == layer and low <= edge_y + reach and high >= edge_y - reach]
    return [track for track in tracks if not any(abs(track - x) < half + half_width for x, half in near)]


def centre_x(pin):
    box = pin["shapes"][0][1]
    return (box[0] + box[2]) // 2


def edge_pins(design, edge_y, reach):
    pins = []
    for pin in design["pins"].values():
        box = pin["shapes"][0][1]
        if abs(box[1] - edge_y) <= reach:
            pins.append(pin)
    return pins


def group_name(name):
    return re.sub(r"_s\d+$", "", re.sub(r"\[.*", "", name))


def density(top, part, rules, dbu):
    """Rows of the slice pins at each site and of the top's own pins under it."""
    reach = round(STRAP_REACH_UM * dbu)
    width, height = box_of(part)[2], box_of(part)[3]
    part_pins = edge_pins(part, 0, reach)
    if not part_pins:
        fail(f"{part['path']}: no pin on the slice's lower edge")
    top_pins = edge_pins(top, box_of(top)[1], reach)
    if not top_pins:
        fail(f"{top['path']}: no pin on the top's lower edge")
    for pin in part_pins + top_pins:
        layer = pin["shapes"][0][0]
        if layer not in EDGE_LAYERS:
            fail(f"edge pin {pin['name']} on {layer}, outside {' and '.join(EDGE_LAYERS)}")

    own_rows = []
    for layer in EDGE_LAYERS:
        half = round(rules[layer][2] * dbu / 2)
        tracks = track_positions(part["tracks"][layer], 0, width)
        clear = clear_tracks(tracks, part["stripes"], layer, 0, reach, half)
        pins = [pin for pin in part_pins if pin["shapes"][0][0] == layer]
        off = sum(1 for pin in pins if not on_track(centre_x(pin), part["tracks"][layer]))
        own_rows.append((layer, pins, len(tracks), len(clear), off))

    site_rows, top_rows, moved = [], [], {}
    sites = sorted((name for name, item in top["components"].items() if item["master"] == "slice"),
                   key=lambda name: top["components"][name]["x"])
    if tuple(sites) != SITES:
        fail(f"{top['path']}: slice instances {', '.join(sites) or 'none'}, expected {', '.join(SITES)}")
    taken = set()
    for site in sites:
        component = top["components"][site]
        low, high = component["x"], component["x"] + width
        edge_y = component["y"]
        mirrored = [(kind, place(component, (width, height), x, 0)[0], half, lo + edge_y, hi + edge_y)
                    for kind, x, half, lo, hi in part["stripes"]]
        here = [pin for pin in top_pins if low <= centre_x(pin) <= high]
        taken.update(pin["name"] for pin in here)
        shifts, others = [], []
        for pin in here:
            match = re.match(r"(\w+)_s(\d+)(\[\d+\])?$", pin["name"])
            partner = None
            if match and match.group(2) == site[-1]:
                partner = part["pins"].get(match.group(1) + (match.group(3) or ""))
            if not partner:
                others.append(pin["name"])
                continue
            x = place(component, (width, height), centre_x(partner), 0)[0]
            shifts.append(abs(centre_x(pin) - x))
        moved[site] = (shifts, others)
        for layer in EDGE_LAYERS:
            half = round(rules[layer][2] * dbu / 2)
            tracks = track_positions(top["tracks"][layer], low, high)
            slice_clear = clear_tracks(tracks, mirrored, layer, edge_y, reach, half)
            band_clear = clear_tracks(tracks, top["stripes"], layer, box_of(top)[1], reach, half)
            pins = [pin for pin in part_pins if pin["shapes"][0][0] == layer]
            xs = [place(component, (width, height), centre_x(pin), 0)[0] for pin in pins]
            off = sum(1 for x in xs if not on_track(x, top["tracks"][layer]))
            site_rows.append((site, component["orientation"], layer, len(pins), len(tracks), len(slice_clear), off))
            own = [pin for pin in here if pin["shapes"][0][0] == layer]
            own_off = sum(1 for pin in own if not on_track(centre_x(pin), top["tracks"][layer]))
            top_rows.append((site, layer, own, len(tracks), len(band_clear), own_off))
    stray = [pin["name"] for pin in top_pins if pin["name"] not in taken]
    return own_rows, site_rows, top_rows, moved, stray


def distances(top, part, alc, dbu):
    """Manhattan distance from each allocator control pin to the same pin of every slice site."""
    if "u_alc" not in top["components"]:
        fail(f"{top['path']}: no u_alc instance")
    alc_box, part_box = box_of(alc), box_of(part)
    alc_size = (alc_box[2], alc_box[3])
    part_size = (part_box[2], part_box[3])
    sources = {}
    for name, pin in alc["pins"].items():
        if re.sub(r"\[.*", "", name) in CONTROL_PINS:
            box = pin["shapes"][0][1]
            sources[name] = place(top["components"]["u_alc"], alc_size, centre_x(pin), (box[1] + box[3]) // 2)
    if not sources:
        fail(f"{alc['path']}: no control pins ({', '.join(CONTROL_PINS)})")
    rows = []
    for site in SITES:
        component = top["components"][site]
        reach = []
        for name, (ax, ay) in sources.items():
            pin = part["pins"].get(name)
            if not pin:
                fail(f"{part['path']}: no pin {name}, which the allocator drives")
            box = pin["shapes"][0][1]
            sx, sy = place(component, part_size, centre_x(pin), (box[1] + box[3]) // 2)
            reach.append((abs(sx - ax) + abs(sy - ay), name))
        reach.sort()
        mean = sum(value for value, name in reach) / len(reach)
        rows.append((site, len(reach), reach[0][0], mean, reach[-1][0], reach[-1][1]))
    return rows


# timing

def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: unparsed slack {text!r}")


def read_flat(path, corner):
    require(path)
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != ["level", "group", "site", "setup_ps", "hold_ps"]:
        fail(f"{path}: not a flat timing ports table")
    found = {}
    for row in rows[1:]:
        if len(row) != 5:
            fail(f"{path}: unparsed row {row}")
        level, group, site, setup, hold = row
        values = {}
        for side, text in (("setup", setup), ("hold", hold)):
            # the flat timing times setup at SS only and marks it "-" at FF
            if text == "-" and side == "setup" and corner != "SS":
                continue
            values[side] = number(text, f"{path}, {group} at {site}")
        found[(level, group, site)] = values
    for group in ("results", "operands", "control"):
        for site in SITES:
            if ("slice", group, site) not in found:
                fail(f"{path}: no row for slice {group} at {site}")
    return found


def read_slack(path, corner):
    require(path)
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    header = ["corner", "group", "site", "side", "slack_ps", "startpoint", "endpoint"]
    if not rows or rows[0] != header:
        fail(f"{path}: not an edge slack table")
    found = {}
    for row in rows[1:]:
        if len(row) != len(header):
            fail(f"{path}: unparsed row {row}")
        if row[0] != corner:
            fail(f"{path}: a row of corner {row[0]} in the {corner} table")
        found[(row[1], row[2], row[3])] = (number(row[4], f"{path}, {row[1]} {row[3]} at {row[2]}"), row[5], row[6])
    wanted = [(group, site) for group in ("results", "operands", "results_pins", "operands_pins",
                                          "station1_to_station2", "staging_to_write_copy", "station2_to_slice")
              for site in SITES] + [("allocator_to_station1", "u_alc")]
    for group, site in wanted:
        for side in SIDES:
            if (group, site, side) not in found:
                fail(f"{path}: no {side} row for {group} at {site}")
    return found


def read_inputs(path):
    require(path)
    with open(path) as handle:
        files = [line.strip() for line in handle if line.strip()]
    if not files:
        fail(f"{path}: no inputs listed")
    return files


def read_report(path):
    require(path)
    try:
        with open(path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")
    for key in ("name", "verdict", "inputs"):
        if key not in report:
            fail(f"{path}: no {key}")
    return report


def signed_def(report, level, path, report_path):
    """The sign-off report's hash of the level's layout DEF, which must be the file read."""
    keys = [key for key in report["inputs"] if key.endswith(f"pnr/{level}/final.def")]
    if len(keys) != 1:
        fail(f"{report_path}: no single input pnr/{level}/final.def")
    value = digest(path)
    if report["inputs"][keys[0]] != value:
        fail(f"{path} (sha256 {value[:12]}) is not the DEF that {report_path} signed off "
             f"(sha256 {report['inputs'][keys[0]][:12]})")
    return value


# document

def table(header, rows, title=None):
    lines = [f".. list-table::{' ' + title if title else ''}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def ps(value):
    return f"{value:.1f}"


def um(value, dbu):
    return f"{value / dbu:.3f}"


def write(args, name, top, part, alc, rules, reports, hashes, layout_hash, flat, slack, inputs):
    dbu = top["dbu"]
    own_rows, site_rows, top_rows, moved, stray = density(top, part, rules, dbu)
    reach_rows = distances(top, part, alc, dbu)

    # the flat timing and the edge slack sessions must time the same design
    for corner in CORNERS:
        for group in ("results", "operands"):
            for site in SITES:
                for side, value in flat[corner][("slice", group, site)].items():
                    other = slack[corner][(group + "_pins", site, side)][0]
                    if abs(other - value) > 0.05:
                        fail(f"{side} at {corner} through the {group} pins of {site}: {value} ps in "
                             f"{args.flat[corner]}, {other} ps in {args.slack[corner]}")

    sources = [name(top["path"]), name(part["path"]), name(alc["path"]),
               "the kit's technology LEF " + os.path.basename(args.tech_lef)]
    runs = [f"{name(path)} ({reports[level]['name']}, verdict {reports[level]['verdict']})"
            for level, path in sorted(args.report.items())]
    timing = [name(args.flat[corner]) for corner in CORNERS] + [name(args.slack[corner]) for corner in CORNERS]
    out = [f".. Generated by scripts/edge_risks.py (make edge-risks); do not edit.",
           f".. Layouts: {', '.join(sources)}.",
           f".. Sign-off reports: {', '.join(runs)}.",
           f".. Timing: flat timing sessions func-SS and func-FF and edge slack sessions SS and FF "
           f"(scripts/edge_slack.tcl): {', '.join(timing)}.", ""]
    out += heading("Operand edge risks", "=")

    farthest = max(reach_rows, key=lambda row: row[4])
    out.append("Each of the four slice sites meets the ALU on its lower edge, where the operands leave and the "
               "results return, and the bundles from the allocator reach the upper edge of each slice through "
               f"the stations in the strip, farthest at ``{farthest[0]}`` ({um(farthest[4], dbu)} um). This "
               "document gives the pin density of that edge, the slack of the forwarding loop through it and "
               "the allocator's reach to every site.")
    out.append("")
    top_hash = hashes["kelowna"]
    out.append(f"The figures are read from the sign-off layouts of the three levels, which are the DEFs "
               f"that the sign-off reports list (sha256 {top_hash[:12]} for the top, "
               f"{hashes['slice'][:12]} for the slice and {hashes['alc'][:12]} for the allocator), "
               f"and from flat timing of the sign-off netlists with the sign-off extraction of every level.")
    if layout_hash == top_hash:
        out.append(f"The layout folder's {name(args.layout_def)} is the same file.")
    else:
        out.append(f"The layout folder's {name(args.layout_def)} differs from it (sha256 {layout_hash[:12]}), "
                   f"so the figures are not those of that layout.")
    out.append("Slack is in ps, distances in um, and a negative slack is a miss.")
    out.append("")

    # pin density
    out += heading("Pin density of the operand edge", "-")
    width = box_of(part)[2]
    out.append(f"The slice's lower edge, {um(width, dbu)} um wide, carries its operand outputs and result "
               f"inputs, and every site carries the same pins, in reverse order at the mirrored sites. "
               f"A track counts as clear where no supply strap within {STRAP_REACH_UM:.1f} um of the edge "
               f"overlaps a wire of the layer's minimum width on it. Tracks are those of the DEFs' TRACKS "
               f"statements over the slice's width.")
    out.append("")
    rows = []
    for layer, pins, tracks, clear, off in own_rows:
        groups = {}
        for pin in pins:
            groups[group_name(pin["name"])] = groups.get(group_name(pin["name"]), 0) + 1
        step = part["tracks"][layer][2]
        pitch = rules[layer][1]
        rows.append([layer, ", ".join(f"``{group}`` {count}" for group, count in sorted(groups.items())),
                     len(pins), f"{um(step, dbu)} ({pitch:.3f})", tracks, clear,
                     f"{100 * len(pins) / tracks:.1f}%", f"{100 * len(pins) / clear:.1f}%", off or "none"])
    out += table(["layer", "pins", "all", "track pitch (LEF)", "tracks", "clear tracks", "pins per track",
                  "pins per clear track", "pins off track"], rows, "Lower edge of the slice, in its own frame")
    out.append("At each site the slice's pins are counted against the top's tracks over the site's width, "
               "with the tracks that the slice's own straps close at that site.")
    out.append("")
    rows = [[f"``{site}``", orientation, layer, pins, tracks, clear, f"{pins} / {clear} ({100 * pins / clear:.1f}%)",
             off or "none"]
            for site, orientation, layer, pins, tracks, clear, off in site_rows]
    out += table(["site", "orientation", "layer", "pins", "top tracks", "clear tracks", "used / clear",
                  "pins off the top's tracks"], rows, "Slice pins at each site")
    out.append("The top's own pins for the ALU stand on its lower edge under each site, in the port band "
               "below the slice, where the band's straps close tracks of their own. The last table counts "
               "the top pins that do not stand at the x of their slice pin.")
    out.append("")
    rows = []
    for site, layer, pins, tracks, clear, off in top_rows:
        groups = {}
        for pin in pins:
            groups[group_name(pin["name"])] = groups.get(group_name(pin["name"]), 0) + 1
        rows.append([f"``{site}``", layer, ", ".join(f"``{group}`` {count}" for group, count in sorted(groups.items())),
                     len(pins), tracks, clear, f"{len(pins)} / {clear} ({100 * len(pins) / clear:.1f}%)", off or "none"])
    out += table(["site", "layer", "pins", "all", "top tracks", "clear tracks", "used / clear", "pins off track"],
                 rows, "Top pins on the lower edge")
    rows = []
    for site in SITES:
        shifts, others = moved[site]
        away = [shift for shift in shifts if shift]
        rows.append([f"``{site}``", len(shifts), len(away), um(max(away), dbu) if away else "none moved",
                     ", ".join(f"``{pin}``" for pin in others) or "none"])
    out += table(["site", "top pins of the site's slice pins", "not at the slice pin's x", "largest offset (um)",
                  "other pins under the site"], rows, "Top pins against their slice pins")
    if stray:
        out.append(f"{len(stray)} top pins on the lower edge stand under no site: "
                   + ", ".join(f"``{pin}``" for pin in stray[:10]) + ("." if len(stray) <= 10 else ", and more."))
    else:
        out.append("Every top pin on the lower edge stands under its own site.")
    out.append("")

    # forwarding loop
    out += heading("Forwarding loop through the edge", "-")
    out.append("The ALU's results enter each slice on ``res_data`` and its operands leave on ``opnd_valid`` and "
               "``opnd_data``, so the loop crosses the edge twice. The table gives the worst slack of the "
               "paths through those slice pins at each site in the functional mode. Setup at SS and hold at SS "
               f"and FF are the flat timing's ({name(args.flat['SS'])} and {name(args.flat['FF'])}), which "
               f"times setup at SS only. Setup at FF is from the edge slack session at FF "
               f"({name(args.slack['FF'])}), which loads the same inputs and finds the flat timing's figures "
               "for the other three columns.")
    out.append("")
    rows = []
    for group, label in (("results", "``res_data``"), ("operands", "``opnd_valid``, ``opnd_data``")):
        for site in SITES:
            values = [flat["SS"][("slice", group, site)]["setup"], flat["SS"][("slice", group, site)]["hold"],
                      slack["FF"][(group + "_pins", site, "setup")][0], flat["FF"][("slice", group, site)]["hold"]]
            rows.append([label, f"``{site}``"] + [ps(value) for value in values])
    out += table(["pins", "site", "setup at SS", "hold at SS", "setup at FF", "hold at FF"], rows,
                 "Worst slack through the slice's edge pins")
    same = all(slack[corner][(group, site, side)][0] == slack[corner][(group + "_pins", site, side)][0]
               for corner in CORNERS for group in ("results", "operands") for site in SITES for side in SIDES)
    if same:
        out.append("Timed from and to the top's own pins (``res_data_s<k>``, ``opnd_valid_s<k>`` and "
                   "``opnd_data_s<k>``), the edge slack sessions find the same worst slack at every site, "
                   "side and corner.")
        out.append("")
    else:
        rows = []
        for group, label in (("results", "``res_data_s<k>``"), ("operands", "``opnd_valid_s<k>``, ``opnd_data_s<k>``")):
            for site in SITES:
                rows.append([label, f"``{site}``"] + [ps(slack[corner][(group, site, side)][0])
                                                      for corner in CORNERS for side in SIDES])
        out += table(["top pins", "site", "setup at SS", "hold at SS", "setup at FF", "hold at FF"], rows,
                     "Worst slack through the top's edge pins")
    rows = []
    for corner, side in (("SS", "setup"), ("FF", "hold")):
        for group in ("results", "operands"):
            worst = min(SITES, key=lambda site: slack[corner][(group, site, side)][0])
            value, start, end = slack[corner][(group, worst, side)]
            rows.append([f"{side} at {corner}", STEPS[group], f"``{worst}``", ps(value), f"``{start}``", f"``{end}``"])
    out += table(["check", "pins", "site", "slack", "startpoint", "endpoint"], rows, "Worst paths over all sites")

    # stations
    out += heading("Reach of the allocator", "-")
    start = slack["SS"][("staging_to_write_copy", SITES[0], "setup")][1]
    match = re.match(r"(write_stage\[\d+\])\[", start)
    if not match:
        fail(f"{args.slack['SS']}: the write copy's path starts at {start}, not at a write staging register")
    last_stage = match.group(1)
    out.append("The allocator drives the issue control, the constants and the write control from its lower "
               "edge, and each bit reaches the same pin on the upper edge of every slice. The distance is the "
               "Manhattan distance between the centres of the two pins in the top's frame.")
    out.append("")
    rows = [[f"``{site}``", count, um(low, dbu), um(mean, dbu), um(high, dbu), f"``{far}``"]
            for site, count, low, mean, high, far in reach_rows]
    out += table(["site", "pins", "shortest", "mean", "longest", "farthest pin"], rows,
                 "Distance from the allocator's control pins")
    out.append("The bundles cross the top in registers: station 1 (``issue_station``, ``const_station``, "
               "``write_station``) at the mouth of the strip, then station 2 above each slice (``site_issue``, "
               "``site_const``) for the issue control and the constants, and the last write staging register "
               f"(``{last_stage}``) and the copy above each slice (``site_write``) for the write control. "
               f"The slack is from the edge slack sessions ({name(args.slack['SS'])} and "
               f"{name(args.slack['FF'])}), on the registers named in the top's netlist.")
    out.append("")
    rows = []
    value = [slack[corner][("allocator_to_station1", "u_alc", side)][0] for corner in CORNERS for side in SIDES]
    rows.append([STEPS["allocator_to_station1"], "all"] + [ps(item) for item in value])
    for site in SITES:
        for group in ("station1_to_station2", "staging_to_write_copy", "station2_to_slice"):
            value = [slack[corner][(group, site, side)][0] for corner in CORNERS for side in SIDES]
            rows.append([STEPS[group], f"``{site}``"] + [ps(item) for item in value])
    out += table(["path", "site", "setup at SS", "hold at SS", "setup at FF", "hold at FF"], rows,
                 "Worst slack along the stations")
    control = all(abs(flat[corner][("slice", "control", site)][side] - slack[corner][("station2_to_slice", site, side)][0]) <= 0.05
                  for corner in CORNERS for site in SITES for side in flat[corner][("slice", "control", site)])
    out.append("The last step, from station 2 and the write copy into the slice, "
               + ("equals the flat timing's worst slack through the slice's control pins at every site."
                  if control else "differs from the flat timing's worst slack through the slice's control pins, "
                  "so other paths reach those pins."))
    out.append("")
    stations = ("allocator_to_station1", "station1_to_station2", "staging_to_write_copy", "station2_to_slice")
    along = [(value[0], group, site, corner, side) for corner in CORNERS
             for (group, site, side), value in slack[corner].items() if group in stations]
    for side in SIDES:
        value, group, site, corner, _ = min(item for item in along if item[4] == side)
        out.append(f"The least {side} slack along the stations is {ps(value)} ps at {corner}, {STEPS[group]} "
                   f"at ``{site}``.")
    out.append("")
    misses = [(group, site, corner, side, value[0]) for corner in CORNERS for (group, site, side), value in slack[corner].items()
              if value[0] < 0 and not group.endswith("_pins")]
    if misses:
        out.append("The paths of these tables that miss are:")
        out.append("")
        for group, site, corner, side, value in sorted(misses, key=lambda item: item[4]):
            start, end = slack[corner][(group, site, side)][1:]
            out.append(f"* {STEPS.get(group, group)} at ``{site}``, {side} at {corner}: {ps(value)} ps, "
                       f"from ``{start}`` to ``{end}``")
        out.append("")
    else:
        out.append("No path of these tables misses at either corner.")
        out.append("")

    sessions = ", ".join(sorted({name(os.path.dirname(os.path.dirname(os.path.dirname(path)))) for path in inputs
                                 if path.endswith(".spef") or path.endswith("final.v")}))
    out.append(f"The edge slack sessions read the netlists and the extraction of every level from {sessions}, "
               "with the functional constraints of the top, as the flat timing does.")
    return "\n".join(out).rstrip("\n") + "\n"


def pairs(values, option):
    found = {}
    for value in values:
        key, _, path = value.partition("=")
        if not path:
            fail(f"{option} {value}: expected KEY=PATH")
        found[key] = path
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--alc-def", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--report", action="append", default=[], help="LEVEL=report.json of its sign-off")
    parser.add_argument("--layout-def", required=True, help="the top's DEF in the layout folder")
    parser.add_argument("--flat", action="append", default=[], help="CORNER=ports.csv of the flat timing")
    parser.add_argument("--slack", action="append", default=[], help="CORNER=edge_slack.csv")
    parser.add_argument("--build", action="append", default=[], help="a build folder, shown as build/")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    args.report = pairs(args.report, "--report")
    args.flat = pairs(args.flat, "--flat")
    args.slack = pairs(args.slack, "--slack")
    for option, found, keys in (("--report", args.report, ("kelowna", "slice", "alc")),
                                ("--flat", args.flat, CORNERS), ("--slack", args.slack, CORNERS)):
        for key in keys:
            if key not in found:
                fail(f"no {option} {key}=...")

    name = Names(args.build)
    rules = read_widths(require(args.tech_lef))
    top = read_layout(args.top_def, masters=("slice", "alc"))
    part = read_layout(args.slice_def)
    alc = read_layout(args.alc_def)
    if not top["dbu"] == part["dbu"] == alc["dbu"]:
        fail("the DEFs differ in their units")
    for design in (top, part):
        for layer in EDGE_LAYERS:
            direction, pitch, _ = rules[layer]
            if direction != "VERTICAL" or design["tracks"][layer][2] != round(pitch * design["dbu"]):
                fail(f"{design['path']}: {layer} tracks at {design['tracks'][layer][2]} against the LEF's "
                     f"{direction.lower()} pitch {pitch}")

    reports = {level: read_report(path) for level, path in args.report.items()}
    hashes = {"kelowna": signed_def(reports["kelowna"], "kelowna", args.top_def, args.report["kelowna"]),
              "slice": signed_def(reports["slice"], "slice", args.slice_def, args.report["slice"]),
              "alc": signed_def(reports["alc"], "alc", args.alc_def, args.report["alc"])}
    layout_hash = digest(require(args.layout_def))

    flat = {corner: read_flat(args.flat[corner], corner) for corner in CORNERS}
    slack = {corner: read_slack(args.slack[corner], corner) for corner in CORNERS}
    inputs = []
    for corner in CORNERS:
        listed = read_inputs(os.path.join(os.path.dirname(args.slack[corner]), "inputs.txt"))
        for level in ("kelowna", "slice", "alc"):
            netlist = os.path.join(os.path.dirname(os.path.dirname(args.report[level])), level, "layout", "final.v")
            if not any(os.path.realpath(path) == os.path.realpath(netlist) for path in listed):
                fail(f"the {corner} edge slack session did not read {netlist}")
        inputs += listed

    text = write(args, name, top, part, alc, rules, reports, hashes, layout_hash, flat, slack, inputs)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"edge_risks: written to {args.out}")


if __name__ == "__main__":
    main()
