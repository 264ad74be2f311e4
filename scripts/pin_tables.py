#!/usr/bin/env python3
"""Tables of the top's pins along its edges, for the neighbouring blocks, from the routed DEF."""

import argparse
import fnmatch
import re
import sys

ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "E": "R270", "W": "R90", "FE": "MYR90", "FW": "MXR90"}

# groups of the left edge, in the order of the interface specification
LEFT_GROUPS = [
    ("constant load", ["cload_*"]),
    ("register port", ["reg_*"]),
    ("clock", ["clk", "clk_reg"]),
    ("reset", ["rst_n", "rst_reg_n"]),
    ("scan", ["scan_*"]),
]

# A pin belongs to the outline edge nearest to its centre within this
# distance. The pair port's pins stand 0.12 um inside the notch edge.
EDGE_DISTANCE_UM = 1.0

NUMBER = r"(-?\d+)"
POINT = re.compile(r"\(\s*" + NUMBER + r"\s+" + NUMBER + r"\s*\)")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*" + NUMBER + r"\s+" + NUMBER + r"\s*\)\s*(\w+)")


def unescape(name):
    return name.replace("\\", "")


def statements(lines):
    """DEF statements of a section, each from its '-' to its ';'."""
    parts = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("-") and parts:
            yield " ".join(parts)
            parts = []
        if stripped:
            parts.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(parts)
            parts = []
    if parts:
        yield " ".join(parts)


def read_def(path, masters=(), sections=("COMPONENTS", "PINS", "BLOCKAGES")):
    """Die, partition placements, pins and blockages of a DEF, read line by line.

    Only components whose master is in masters are kept. Reading stops once
    every named section has been read, so the nets are never parsed."""
    design = {"dbu": 1000, "die": [], "components": {}, "pins": {}, "blockages": []}
    wanted = set(sections)
    current, body = None, []
    with open(path) as handle:
        for line in handle:
            if current:
                if line.startswith("END " + current):
                    finish_section(design, current, body, masters)
                    wanted.discard(current)
                    current, body = None, []
                    if not wanted:
                        break
                else:
                    body.append(line)
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [(int(x), int(y)) for x, y in POINT.findall(line)]
            elif words[0] in wanted and len(words) > 1 and words[1].isdigit():
                current = words[0]
            elif words[0] == "END" and words[1:] == ["DESIGN"]:
                break
    if not design["die"]:
        sys.exit(f"pin_tables: {path} has no DIEAREA")
    return design


def finish_section(design, section, body, masters):
    if section == "COMPONENTS":
        for statement in statements(body):
            words = statement.split()
            if len(words) < 3 or words[2] not in masters:
                continue
            place = PLACEMENT.search(statement)
            if place:
                x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
                design["components"][unescape(words[1])] = {"master": words[2], "x": x, "y": y, "orientation": orientation}
    elif section == "PINS":
        for statement in statements(body):
            pin = read_pin(statement)
            if pin:
                design["pins"][pin["name"]] = pin
    elif section == "BLOCKAGES":
        for statement in statements(body):
            layer = re.match(r"-\s*LAYER\s+(\S+)", statement)
            kind = layer.group(1) if layer else "PLACEMENT" if re.match(r"-\s*PLACEMENT", statement) else "other"
            for corners in re.findall(r"RECT\s*" + POINT.pattern + r"\s*" + POINT.pattern, statement):
                design["blockages"].append((kind, tuple(int(value) for value in corners)))


def read_pin(statement):
    """A signal pin's name, direction, layers and placed shapes; None for a supply pin."""
    words = statement.split()
    if "SPECIAL" in words or re.search(r"\+\s*USE\s+(POWER|GROUND)", statement):
        return None
    direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
    pin = {"name": unescape(words[1]), "direction": direction.group(1).lower() if direction else "", "shapes": []}
    # Each port holds its shapes, then its placement.
    for port in re.split(r"\+\s*PORT\b", statement):
        place = PLACEMENT.search(port)
        if not place:
            continue
        x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        for layer, *corners in re.findall(r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+SPACING\s+\d+|\s+DESIGNRULEWIDTH\s+\d+)?\s*"
                                          + POINT.pattern + r"\s*" + POINT.pattern, port):
            pin["shapes"].append((layer, oriented_box(x, y, orientation, [int(value) for value in corners])))
    return pin if pin["shapes"] else None


def oriented_box(x, y, orientation, rect):
    corners = []
    for dx, dy in ((rect[0], rect[1]), (rect[2], rect[3])):
        dx, dy = {"N": (dx, dy), "S": (-dx, -dy), "FN": (-dx, dy), "FS": (dx, -dy),
                  "E": (dy, -dx), "W": (-dy, dx), "FE": (dy, dx), "FW": (-dy, -dx)}[orientation]
        corners.append((x + dx, y + dy))
    (a, b), (c, d) = corners
    return (min(a, c), min(b, d), max(a, c), max(b, d))


def read_lef_sizes(paths):
    """{macro: (width, height)} in um, from the SIZE of each MACRO."""
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def find_notch(design):
    """The box cut from the die: from a rectilinear DIEAREA, or else the
    placement blockage that fills one of the die's corners. None if neither."""
    points = design["die"]
    xs = sorted({x for x, y in points})
    ys = sorted({y for x, y in points})
    box = (xs[0], ys[0], xs[-1], ys[-1])
    if len(points) > 2:
        corners = {(box[0], box[1]), (box[2], box[1]), (box[2], box[3]), (box[0], box[3])}
        missing = corners - set(points)
        inner = [point for point in points if point[0] not in (box[0], box[2]) and point[1] not in (box[1], box[3])]
        if len(missing) != 1 or len(inner) != 1:
            sys.exit("pin_tables: the die area is no box with one corner cut away")
        (cx, cy), (ix, iy) = missing.pop(), inner[0]
        return (min(cx, ix), min(cy, iy), max(cx, ix), max(cy, iy))
    cut = []
    for kind, rect in design["blockages"]:
        if kind != "PLACEMENT":
            continue
        on_x = rect[0] == box[0] or rect[2] == box[2]
        on_y = rect[1] == box[1] or rect[3] == box[3]
        if on_x and on_y and rect != box:
            cut.append(rect)
    if not cut:
        return None
    return max(cut, key=lambda rect: (rect[2] - rect[0]) * (rect[3] - rect[1]))


def outline_edges(design, notch):
    """(name, (x0, y0), (x1, y1)) for each edge of the outline."""
    points = design["die"]
    x0, y0 = min(x for x, y in points), min(y for x, y in points)
    x1, y1 = max(x for x, y in points), max(y for x, y in points)
    edges = [("bottom", (x0, y0), (x1, y0)), ("right", (x1, y0), (x1, y1)),
             ("top", (x1, y1), (x0, y1)), ("left", (x0, y1), (x0, y0))]
    if not notch:
        return edges
    nx0, ny0, nx1, ny1 = notch
    cut = []
    for name, (ax, ay), (bx, by) in edges:
        if ay == by:
            low, high = sorted((ax, bx))
            inside = (nx0, nx1) if ay in (ny0, ny1) else None
            spans = [(low, high)] if not inside else [(low, inside[0]), (inside[1], high)]
            cut += [(name, (a, ay), (b, ay)) for a, b in spans if b > a]
        else:
            low, high = sorted((ay, by))
            inside = (ny0, ny1) if ax in (nx0, nx1) else None
            spans = [(low, high)] if not inside else [(low, inside[0]), (inside[1], high)]
            cut += [(name, (ax, a), (ax, b)) for a, b in spans if b > a]
    vertical_x = nx0 if nx0 > x0 else nx1
    horizontal_y = ny0 if ny0 > y0 else ny1
    cut.append(("notch vertical", (vertical_x, ny0), (vertical_x, ny1)))
    cut.append(("notch horizontal", (nx0, horizontal_y), (nx1, horizontal_y)))
    return cut


def distance(point, edge):
    (px, py), (_, (ax, ay), (bx, by)) = point, edge
    x = min(max(px, min(ax, bx)), max(ax, bx))
    y = min(max(py, min(ay, by)), max(ay, by))
    return ((px - x) ** 2 + (py - y) ** 2) ** 0.5


def pin_centre(pin):
    box = pin["shapes"][0][1]
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def pins_by_edge(design, edges):
    reach = EDGE_DISTANCE_UM * design["dbu"]
    found = {}
    for pin in design["pins"].values():
        centre = pin_centre(pin)
        nearest = min(edges, key=lambda edge: distance(centre, edge))
        name = nearest[0] if distance(centre, nearest) <= reach else "inside"
        found.setdefault(name, []).append(pin)
    return found


def slice_sites(design, sizes, master):
    """Site boxes of the slice instances, left to right."""
    if master not in sizes:
        sys.exit(f"pin_tables: no LEF gives the size of {master}")
    width, height = (round(value * design["dbu"]) for value in sizes[master])
    sites = []
    for name, component in design["components"].items():
        if component["master"] != master:
            continue
        across = height if component["orientation"] in ("E", "W", "FE", "FW") else width
        sites.append({"instance": name, "x0": component["x"], "x1": component["x"] + across,
                      "orientation": component["orientation"], "width": width})
    return sorted(sites, key=lambda site: site["x0"])


def group_of(name):
    for group, patterns in LEFT_GROUPS:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return group
    return "other"


def microns(value, dbu):
    return f"{value / dbu:.3f}"


def layers_of(pin):
    return " ".join(dict.fromkeys(layer for layer, box in pin["shapes"]))


def csv_table(title, header, rows, widths=None):
    if not rows:
        return ["None.", ""]
    lines = [f".. csv-table:: {title}", "   :header: " + ", ".join(f'"{cell}"' for cell in header)]
    if widths:
        lines.append("   :widths: " + ", ".join(str(width) for width in widths))
    lines.append("")
    lines += ["   " + ", ".join(f'"{cell}"' for cell in row) for row in rows]
    return lines + [""]


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def write_tables(design, edges, notch, sites, source, generator):
    dbu = design["dbu"]
    um = lambda value: microns(value, dbu)
    found = pins_by_edge(design, edges)
    x0 = min(x for x, y in design["die"])
    y0 = min(y for x, y in design["die"])
    x1 = max(x for x, y in design["die"])
    y1 = max(y for x, y in design["die"])
    out = [f".. Generated by {generator} from {source}; do not edit.", ""]
    out += heading("Top-level pins", "=")
    out.append(f"The die of ``{source}`` is {um(x1 - x0)} x {um(y1 - y0)} um"
               + (f", with the notch from ({um(notch[0])}, {um(notch[1])}) to ({um(notch[2])}, {um(notch[3])}) um cut away."
                  if notch else ", a plain box with no notch."))
    out.append("Positions are the centres of the pin shapes, in um from the die's lower left corner. Pins are "
               "numbered from 1 along each edge, from left to right on a horizontal edge and from the bottom "
               "upwards on a vertical one.")
    out.append("")
    counts = [[name, str(len(pins))] for name, pins in sorted(found.items(), key=lambda item: item[0])]
    out += list_table(["edge", "pins"], counts)

    # sequencer
    out += heading("Notch edge (sequencer)", "-")
    notch_pins = sorted(found.get("notch vertical", []), key=lambda pin: pin_centre(pin)[1])
    if not notch:
        out += ["The die has no notch, so no pin faces the sequencer.", ""]
    else:
        edge = next(edge for edge in edges if edge[0] == "notch vertical")
        out.append(f"The notch's vertical edge stands at x = {um(edge[1][0])} um, from y = {um(edge[1][1])} "
                   f"to {um(edge[2][1])} um, and holds {len(notch_pins)} pins.")
        out.append("")
        rows = [[index, pin["name"], pin["direction"], layers_of(pin), um(pin_centre(pin)[1]), um(pin_centre(pin)[0])]
                for index, pin in enumerate(notch_pins, 1)]
        out += csv_table("Pins on the notch's vertical edge, from the bottom up",
                         ["order", "pin", "direction", "layer", "y (um)", "x (um)"], rows)

    # ALU
    out += heading("Bottom edge (ALU)", "-")
    bottom = sorted(found.get("bottom", []), key=lambda pin: pin_centre(pin)[0])
    if not sites:
        out += [f"No slice instance stands in the die, so the bottom edge's {len(bottom)} pins form one table.", ""]
        rows = [[index, pin["name"], pin["direction"], layers_of(pin), um(pin_centre(pin)[0])]
                for index, pin in enumerate(bottom, 1)]
        out += csv_table("Pins on the bottom edge, from left to right",
                         ["order", "pin", "direction", "layer", "x (um)"], rows)
    else:
        out.append("Each slice site takes the bottom pins that lie nearest to it. The slice x is the position in "
                   "the slice's own frame, so that it rises from left to right at a site in R0 and falls at a "
                   "mirrored (MY) site, whose pins stand in the reverse order.")
        out.append("")
        per_site = {site["instance"]: [] for site in sites}
        for pin in bottom:
            x = pin_centre(pin)[0]
            site = min(sites, key=lambda site: 0 if site["x0"] <= x <= site["x1"] else min(abs(x - site["x0"]), abs(x - site["x1"])))
            per_site[site["instance"]].append(pin)
        summary = []
        for index, site in enumerate(sites):
            pins = per_site[site["instance"]]
            mirrored = site["orientation"] in ("FN", "S")
            frame = lambda x, site=site, mirrored=mirrored: (site["x1"] - x) if mirrored else (x - site["x0"])
            site["rows"] = [[number, pin["name"], pin["direction"], layers_of(pin), um(pin_centre(pin)[0]),
                             um(frame(pin_centre(pin)[0]))] for number, pin in enumerate(pins, 1)]
            first = pins[0]["name"] if pins else ""
            last = pins[-1]["name"] if pins else ""
            summary.append([str(index), f"``{site['instance']}``", ORIENTATIONS.get(site["orientation"], site["orientation"]),
                            f"{um(site['x0'])} to {um(site['x1'])}", str(len(pins)),
                            f"``{first}``", f"``{last}``", "reversed" if mirrored else "as in the slice"])
        out += list_table(["site", "instance", "orientation", "x (um)", "pins", "leftmost", "rightmost", "order"], summary)
        for index, site in enumerate(sites):
            out += heading(f"Site {index}, ``{site['instance']}``", "~")
            out += csv_table(f"Pins of site {index}, from left to right",
                             ["order", "pin", "direction", "layer", "x (um)", "slice x (um)"], site["rows"])

    # left edge
    out += heading("Left edge", "-")
    left = sorted(found.get("left", []), key=lambda pin: pin_centre(pin)[1])
    groups = {}
    for pin in left:
        groups.setdefault(group_of(pin["name"]), []).append(pin_centre(pin)[1])
    if not left:
        out += ["No pin stands on the left edge.", ""]
    else:
        out.append(f"The left edge holds {len(left)} pins: the constant load, the register port, the clocks, "
                   "the resets and the scan ports.")
        out.append("")
        out += list_table(["group", "pins", "lowest y (um)", "highest y (um)"],
                          [[group, str(len(groups[group])), um(min(groups[group])), um(max(groups[group]))]
                           for group in [name for name, patterns in LEFT_GROUPS] + ["other"] if group in groups])
        rows = [[index, pin["name"], group_of(pin["name"]), pin["direction"], layers_of(pin), um(pin_centre(pin)[1])]
                for index, pin in enumerate(left, 1)]
        out += csv_table("Pins on the left edge, from the bottom up",
                         ["order", "pin", "group", "direction", "layer", "y (um)"], rows)

    # anything else
    others = [(name, pins) for name, pins in sorted(found.items()) if name not in ("notch vertical", "bottom", "left")]
    if others:
        out += heading("Other edges", "-")
        out.append("These pins face none of the three neighbours above.")
        out.append("")
        rows = []
        for name, pins in others:
            vertical = name in ("left", "right", "notch vertical")
            for index, pin in enumerate(sorted(pins, key=lambda pin: pin_centre(pin)[1 if vertical else 0]), 1):
                x, y = pin_centre(pin)
                rows.append([name, index, pin["name"], pin["direction"], layers_of(pin), um(x), um(y)])
        out += csv_table("Pins on the other edges", ["edge", "order", "pin", "direction", "layer", "x (um)", "y (um)"], rows)
    return "\n".join(out).rstrip("\n") + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the top's routed DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a partition, for its size")
    parser.add_argument("--site-master", default="slice", help="master of the instances on the bottom edge")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    design = read_def(args.def_file, masters=set(sizes) | {args.site_master})
    notch = find_notch(design)
    edges = outline_edges(design, notch)
    sites = slice_sites(design, sizes, args.site_master) if any(
        component["master"] == args.site_master for component in design["components"].values()) else []
    text = write_tables(design, edges, notch, sites, args.def_file, "scripts/pin_tables.py (make pin-tables)")
    with open(args.out, "w") as handle:
        handle.write(text)
    counts = {name: len(pins) for name, pins in pins_by_edge(design, edges).items()}
    print(f"pin_tables: {sum(counts.values())} pins, " + ", ".join(f"{count} {name}" for name, count in sorted(counts.items()))
          + f", {len(sites)} slice sites, written to {args.out}")


if __name__ == "__main__":
    main()
