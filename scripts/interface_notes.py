#!/usr/bin/env python3
"""Interface notes of the top for its neighbours, from the sign-off report, the constraints and the documents."""

import argparse
import csv
import fnmatch
import json
import os
import re
import sys
import tomllib

MAKE_TARGET = "interface-notes"
MODE = "func"
CORNERS = ("SS", "TT", "FF")
SLACK_CORNERS = ("SS", "FF")


class NotesError(Exception):
    pass


def fail(text):
    raise NotesError(text)


def read_text(path, what):
    if not os.path.isfile(path):
        fail("missing %s: %s" % (what, path))
    with open(path) as handle:
        return handle.read()


# port groups of the top
# Each group names its ports as the interface specification does, with
# <k> for the slice number and an optional range of bits.
class Group:
    def __init__(self, key, neighbour, ports, partition=None):
        self.key = key
        self.neighbour = neighbour
        self.ports = ports
        self.partition = partition or []
        self.bits = []


def port_groups(slices):
    groups = [
        Group("sequencer_pair", "sequencer", [("seq_valid", None), ("seq_pair", None)], [("alc", "pair", "u_alc")]),
        Group("sequencer_stall", "sequencer", [("seq_stall", None)], [("alc", "stall", "u_alc")]),
    ]
    for k in slices:
        groups.append(Group("operands_s%d" % k, "ALU", [("opnd_valid_s%d" % k, None), ("opnd_data_s%d" % k, None)],
                            [("slice", "operands", "u_slice%d" % k)]))
    for k in slices:
        groups.append(Group("results_s%d" % k, "ALU", [("res_data_s%d" % k, None)],
                            [("slice", "results", "u_slice%d" % k)]))
    groups += [
        Group("constant_load", "left edge", [("cload_valid", None), ("cload_addr", None), ("cload_data", None)]),
        Group("constant_ready", "left edge", [("cload_ready", None)], [("alc", "constant_ready", "u_alc")]),
        Group("register_request", "left edge", [("reg_req", None), ("reg_we", None), ("reg_addr", None),
                                                 ("reg_wdata", None)]),
        Group("register_response", "left edge", [("reg_ack", None), ("reg_rdata", None)]),
        Group("clocks", "left edge", [("clk", None), ("clk_reg", None)]),
        Group("resets", "left edge", [("rst_n", None), ("rst_reg_n", None)]),
        Group("scan_enable", "left edge", [("scan_en", None)]),
        Group("scan_in_clk", "left edge", [("scan_in", range(0, 20))]),
        Group("scan_out_clk", "left edge", [("scan_out", range(0, 20))]),
        Group("scan_in_clk_reg", "left edge", [("scan_in", range(20, 21))]),
        Group("scan_out_clk_reg", "left edge", [("scan_out", range(20, 21))]),
    ]
    return groups


# reStructuredText documents
HEADING_MARKS = "=-~^"


def read_document(path):
    """Title and sections of a document: a list of (heading, parent, text)."""
    lines = read_text(path, "document").splitlines()
    sections = []
    levels = []
    stack = []
    current = None
    body = []
    index = 0
    while index < len(lines):
        line = lines[index]
        under = lines[index + 1] if index + 1 < len(lines) else ""
        if (line.strip() and under and under[0] in HEADING_MARKS and set(under) == {under[0]}
                and len(under) >= len(line.rstrip())):
            if current is not None:
                sections.append((current, stack[-2] if len(stack) > 1 else None, "\n".join(body)))
            if under[0] not in levels:
                levels.append(under[0])
            depth = levels.index(under[0])
            stack = stack[:depth] + [line.strip()]
            current = line.strip()
            body = []
            index += 2
            continue
        body.append(line)
        index += 1
    if current is not None:
        sections.append((current, stack[-2] if len(stack) > 1 else None, "\n".join(body)))
    if not sections:
        fail("no title in %s" % path)
    return {"path": path, "title": sections[0][0], "sections": sections}


def section(document, heading):
    found = [entry for entry in document["sections"] if entry[0] == heading]
    if len(found) != 1:
        fail("%s has %d sections named '%s', expected one" % (document["path"], len(found), heading))
    return found[0]


def cite(document, heading):
    name, parent, _ = section(document, heading)
    if name == document["title"]:
        return "%s, opening section" % document["title"]
    if parent and parent != document["title"]:
        return "%s, section %s, %s" % (document["title"], parent, name)
    return "%s, section %s" % (document["title"], name)


def find(document, heading, pattern):
    text = " ".join(section(document, heading)[2].split())
    match = re.search(pattern, text)
    if not match:
        fail("%s, section '%s': no text matches %s" % (document["path"], heading, pattern))
    return match


def list_table(text, index=0):
    """Rows of a list-table in a section's text, the first by default."""
    rows = []
    cell = None
    started = False
    seen = 0
    for line in text.splitlines():
        if ".. list-table::" in line:
            if started:
                break
            started = seen == index
            seen += 1
            continue
        if not started:
            continue
        stripped = line.strip()
        if stripped.startswith("* - "):
            rows.append([stripped[4:]])
            cell = rows[-1]
        elif stripped.startswith("- ") and cell is not None:
            cell.append(stripped[2:])
        elif stripped == "-" and cell is not None:
            cell.append("")
        elif stripped and cell is not None and not stripped.startswith(":"):
            cell[-1] += " " + stripped
    if not rows:
        fail("no list-table number %d found" % (index + 1))
    return rows


SPEC_PORT = re.compile(r"^``(\w+?)(<k>)?(?:\[(\d+):(\d+)\])?``$")


def spec_ports(interface):
    """Every port bit of the specification's Ports table, with its direction."""
    rows = list_table(section(interface, "Ports")[2])
    if rows[0][:2] != ["port", "dir"]:
        fail("the Ports table of %s starts with %s, not port and dir" % (interface["path"], rows[0]))
    slices = find(interface, "Ports", r"Slice \*k\* \(``k`` = (\d+) to (\d+)\)")
    slice_numbers = range(int(slices.group(1)), int(slices.group(2)) + 1)
    ports = {}
    for row in rows[1:]:
        match = SPEC_PORT.match(row[0])
        if not match or row[1] not in ("in", "out"):
            fail("cannot read the port row %s of %s" % (row, interface["path"]))
        base, per_slice, high, low = match.groups()
        names = [base + str(k) for k in slice_numbers] if per_slice else [base]
        for name in names:
            width = int(high) - int(low) + 1 if high is not None else None
            ports[name] = {"direction": row[1], "width": width}
    chains = list_table(section(interface, "Ports")[2], 1)
    if chains[0] != ["bits", "chain"]:
        fail("the scan chain table of %s starts with %s, not bits and chain" % (interface["path"], chains[0]))
    allocator = [row for row in chains[1:] if row[1] == "allocator"]
    if len(allocator) != 1:
        fail("the scan chain table of %s has %d allocator rows" % (interface["path"], len(allocator)))
    bits = re.match(r"^(\d+) to (\d+)$", allocator[0][0]) or fail("cannot read the chain bits '%s'" % allocator[0][0])
    return ports, list(slice_numbers), range(int(bits.group(2)), int(bits.group(1)) + 1)


def bit_names(name, width, bits=None):
    if width is None:
        if bits is not None:
            fail("port %s has no bits to select" % name)
        return [name]
    selected = bits if bits is not None else range(width)
    for bit in selected:
        if bit >= width:
            fail("port %s has no bit %d" % (name, bit))
    return ["%s[%d]" % (name, bit) for bit in selected]


def assign_bits(groups, ports):
    owner = {}
    for group in groups:
        for name, bits in group.ports:
            if name not in ports:
                fail("group %s names %s, which the specification does not list" % (group.key, name))
            for bit in bit_names(name, ports[name]["width"], bits):
                if bit in owner:
                    fail("port %s is in both %s and %s" % (bit, owner[bit], group.key))
                owner[bit] = group.key
                group.bits.append(bit)
        directions = {ports[name]["direction"] for name, _ in group.ports}
        if len(directions) != 1:
            fail("group %s mixes inputs and outputs" % group.key)
        group.direction = directions.pop()
    for name, port in ports.items():
        for bit in bit_names(name, port["width"]):
            if bit not in owner:
                fail("port %s is in no group" % bit)
    return owner


# constraints
# The SDC is evaluated as Tcl, with each constraint command recorded by the
# handlers below. A command that has no handler stops the run.
def read_sdc(path, ports):
    try:
        import tkinter
        tcl = tkinter.Tcl()
    except Exception as error:
        fail("the SDC is read by Python's own Tcl interpreter (tkinter), which is not available: %s" % error)
    read_text(path, "constraints")
    bits = {}
    for name, port in ports.items():
        for bit in bit_names(name, port["width"]):
            bits[bit] = port["direction"]
    sdc = {"clocks": {}, "uncertainty": {}, "input_delay": {}, "output_delay": {}, "driver": {}, "load": {},
           "case": {}, "max_delay": [], "false_path": [], "max_transition": {}, "sourced": []}

    def split(value):
        return list(tcl.splitlist(value))

    def objects(values, kind):
        found = []
        for value in values:
            for item in split(value):
                if not item.startswith(kind + ":"):
                    fail("%s: expected %s objects, got %s" % (path, kind, item))
                found.append(item[len(kind) + 1:])
        return found

    def options(args, flags, valued):
        found, rest = {}, []
        args = list(args)
        while args:
            arg = args.pop(0)
            if arg in flags:
                found[arg] = True
            elif arg in valued:
                if not args:
                    fail("%s: %s needs a value" % (path, arg))
                found.setdefault(arg, []).append(args.pop(0))
            elif arg.startswith("-") and not re.match(r"^-?[\d.]+$", arg):
                fail("%s: option %s is not read by the notes" % (path, arg))
            else:
                rest.append(arg)
        return found, rest

    def listed(items, kind):
        return " ".join("{%s:%s}" % (kind, item) for item in items)

    def glob_ports(pattern):
        regex = "^" + "".join(".*" if char == "*" else "." if char == "?" else re.escape(char)
                              for char in pattern) + "$"
        return [bit for bit in bits if re.match(regex, bit) or re.match(regex, bit.split("[")[0])]

    def get_ports(*args):
        found, rest = options(args, {"-quiet"}, set())
        matched = []
        for value in rest:
            for pattern in split(value):
                hits = glob_ports(pattern)
                if not hits:
                    fail("%s: get_ports %s matches no port of the specification" % (path, pattern))
                matched += [hit for hit in hits if hit not in matched]
        return listed(matched, "port")

    def all_inputs():
        return listed([bit for bit, direction in bits.items() if direction == "in"], "port")

    def all_outputs():
        return listed([bit for bit, direction in bits.items() if direction == "out"], "port")

    def get_pins(*args):
        return listed([pattern for value in args for pattern in split(value)], "pin")

    def get_clocks(*args):
        names = [name for value in args for name in split(value)]
        for name in names:
            if name not in sdc["clocks"]:
                fail("%s: get_clocks %s before its create_clock" % (path, name))
        return listed(names, "clock")

    def all_clocks():
        return listed(sdc["clocks"], "clock")

    def create_clock(*args):
        found, rest = options(args, set(), {"-name", "-period", "-waveform"})
        name = found["-name"][0]
        sdc["clocks"][name] = {"period": float(found["-period"][0]), "ports": objects(rest, "port")}

    def set_clock_uncertainty(*args):
        found, rest = options(args, {"-setup", "-hold"}, set())
        value, targets = float(rest[0]), objects(rest[1:], "clock")
        for side in [side for side in ("-setup", "-hold") if side in found] or ["-setup", "-hold"]:
            for clock in targets:
                sdc["uncertainty"][(clock, side[1:])] = value

    def set_timing_derate(*args):
        options(args, {"-early", "-late", "-cell_delay", "-net_delay", "-data", "-clock"}, set())

    def set_case_analysis(value, *targets):
        for port in objects(targets, "port"):
            sdc["case"][port] = value

    def set_driving_cell(*args):
        found, rest = options(args, set(), {"-lib_cell", "-pin"})
        for port in objects(rest, "port"):
            sdc["driver"][port] = found["-lib_cell"][0]

    def set_load(value, *targets):
        for port in objects(targets, "port"):
            sdc["load"][port] = float(value)

    def set_max_transition(value, *targets):
        for item in [item for target in targets for item in split(target)]:
            sdc["max_transition"][item] = float(value)

    def source(file):
        if os.path.basename(file) != "sdc.tcl":
            fail("%s sources %s, which the notes cannot follow" % (path, file))
        sdc["sourced"].append(file)

    def at_mean_arrival(clock):
        if clock not in sdc["clocks"]:
            fail("%s: at_mean_arrival %s before its create_clock" % (path, clock))
        return "-clock %s -reference_pin mean:%s" % (clock, clock)

    def port_delay(kind):
        def handler(*args):
            found, rest = options(args, {"-max", "-min", "-add_delay"}, {"-clock", "-reference_pin"})
            if len(rest) != 2:
                fail("%s: %s with %d values, expected a delay and ports" % (path, kind, len(rest)))
            clock = found["-clock"][0]
            reference = found.get("-reference_pin", [""])[0]
            sides = [side[1:] for side in ("-max", "-min") if side in found] or ["max", "min"]
            for port in objects(rest[1:], "port"):
                entry = sdc[kind].setdefault(port, {})
                for side in sides:
                    key = (clock, side)
                    if key in entry and "-add_delay" not in found:
                        fail("%s: %s of %s on %s set twice" % (path, kind, side, port))
                    entry[key] = {"value": float(rest[0]), "mean": reference == "mean:" + clock}
        return handler

    def path_exception(kind):
        def handler(*args):
            found, rest = options(args, {"-setup", "-hold", "-ignore_clock_latency"},
                                  {"-from", "-to", "-through"})
            entry = {"kind": kind, "flags": sorted(flag for flag in found if not isinstance(found[flag], list))}
            if kind == "max_delay":
                entry["value"] = float(rest.pop(0))
            if rest:
                fail("%s: %s has stray values %s" % (path, kind, rest))
            for key in ("-from", "-to", "-through"):
                entry[key[1:]] = [item for value in found.get(key, []) for item in split(value)]
            sdc[kind].append(entry)
        return handler

    handlers = {
        "get_ports": get_ports, "all_inputs": all_inputs, "all_outputs": all_outputs, "get_pins": get_pins,
        "get_clocks": get_clocks, "all_clocks": all_clocks, "create_clock": create_clock,
        "set_clock_uncertainty": set_clock_uncertainty, "set_timing_derate": set_timing_derate,
        "set_case_analysis": set_case_analysis, "set_driving_cell": set_driving_cell, "set_load": set_load,
        "set_max_transition": set_max_transition, "at_mean_arrival": at_mean_arrival,
        "set_input_delay": port_delay("input_delay"), "set_output_delay": port_delay("output_delay"),
        "set_max_delay": path_exception("max_delay"), "set_false_path": path_exception("false_path"),
    }
    tcl.eval("rename source tcl_source")
    tcl.createcommand("source", source)
    for name, handler in handlers.items():
        tcl.createcommand(name, handler)
    try:
        tcl.call("tcl_source", path)
    except NotesError:
        raise
    except Exception as error:
        fail("%s could not be read: %s" % (path, error))
    if not sdc["sourced"]:
        fail("%s does not source the sign-off's sdc.tcl, so its budgets are not against the mean clock arrival" % path)
    return sdc


# sign-off limits
PORT_KEYS = {"name", "modes", "input_ns", "output_ns", "input_pct", "output_pct", "driver", "load_ff", "against",
             "both_edges", "optional"}


def read_limits(config_path, limits_path):
    config = tomllib.loads(read_text(config_path, "sign-off configuration"))
    limits = tomllib.loads(read_text(limits_path, "sign-off limits"))
    if config.get("include") != limits_path:
        fail("%s includes %s, not %s" % (config_path, config.get("include"), limits_path))
    entries = []
    slew = []
    for path, data in ((limits_path, limits), (config_path, config)):
        timing = data.get("timing", {})
        for entry in timing.get("port", []):
            unknown = set(entry) - PORT_KEYS
            if unknown:
                fail("%s: [[timing.port]] key %s is not read by the notes" % (path, ", ".join(sorted(unknown))))
            names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
            entries.append(dict(entry, name=names, file=path))
        if "max_slew_ns" in timing:
            slew.append((path, float(timing["max_slew_ns"])))
    if not entries:
        fail("no [[timing.port]] entry in %s or %s" % (limits_path, config_path))
    return entries, slew


def binding(entries, port, key):
    """The first entry that names the port in the func mode and holds the key."""
    base = port.split("[")[0]
    for entry in entries:
        if "modes" in entry and MODE not in entry["modes"]:
            continue
        if any(fnmatch.fnmatchcase(base, name) for name in entry["name"]):
            if key in entry:
                return entry
    return None


def group_binding(entries, group, key):
    found = {id(binding(entries, bit, key)): binding(entries, bit, key) for bit in group.bits}
    if len(found) != 1:
        fail("the limits bind %s of the group %s with %d different entries" % (key, group.key, len(found)))
    return found.popitem()[1]


# sign-off report
SLACK_ITEM = re.compile(r"^(-?[\d.]+) ns \(at least (-?[\d.]+)\), (\S+)(?: to (\S+))?$")
SKEW_ITEM = re.compile(r"^([\d.]+) ns \(at most ([\d.]+)\), (\S+) at ([\d.]+), mean ([\d.]+); (\d+) of (\d+) port registers over$")
POWER_TOTAL = re.compile(r"^([\d.]+) mW on the run (\S+), mode (\w+), corner (\w+)$")
POWER_PERIOD = re.compile(r"^the workload (\S+) runs (\w+) at ([\d.]+) ns, and the mode (\w+) signs it off at ([\d.]+) ns$")
POWER_ANNOTATED = re.compile(r"^([\d.]+) % \(at least ([\d.]+)\), of (\d+) pins$")
POWER_NOTES = [
    re.compile(r"^activity comes from a run without cell delays, so glitch power is left out$"),
    re.compile(r"^each (\w+) counts with the ([\d.]+) mW of its own run$"),
]
DROP_ITEM = re.compile(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)$")
DROP_NOTE = re.compile(r"^static, with ideal supplies: (.+)$")
DROP_RAIL = re.compile(r"^(\w+) over its (\d+) pin shapes on (\w+)$")


def read_report(path):
    report = json.loads(read_text(path, "sign-off report"))
    for key in ("name", "verdict", "checks", "figures", "inputs"):
        if key not in report:
            fail("%s has no '%s'" % (path, key))
    return report


def check(report, path, name):
    if name not in report["checks"]:
        fail("%s has no check '%s'" % (path, name))
    entry = report["checks"][name]
    if not entry.get("items"):
        fail("%s: check '%s' has no items" % (path, name))
    return entry


def items(entry, path, check_name, pattern):
    found = {}
    for item in entry["items"]:
        if re.match(pattern, item["name"]):
            found[item["name"]] = item
    if not found:
        fail("%s: check '%s' has no item like %s" % (path, check_name, pattern))
    return found


def parse(regex, text, where):
    match = regex.match(text)
    if not match:
        fail("cannot read %s: '%s'" % (where, text))
    return match


def figure(report, path, name):
    if name not in report["figures"]:
        fail("%s has no figure '%s'" % (path, name))
    return float(report["figures"][name])


# timing tables
def read_csv(path, columns, what):
    text = read_text(path, what)
    rows = list(csv.DictReader(text.splitlines()))
    if not rows:
        fail("%s has no rows" % path)
    header = text.splitlines()[0].split(",")
    if header != columns:
        fail("%s has the columns %s, expected %s" % (path, header, columns))
    for number, row in enumerate(rows, 2):
        if None in row or any(value is None or value == "" for value in row.values()):
            fail("%s line %d is incomplete" % (path, number))
    return rows


def slack_value(text, where):
    if text in ("-", "none"):
        return None
    try:
        return float(text)
    except ValueError:
        fail("cannot read the slack '%s' in %s" % (text, where))


FLAT_COLUMNS = ["level", "group", "site", "setup_ps", "hold_ps"]
PORT_SLACK_COLUMNS = ["group", "direction", "ports", "setup_ps", "setup_pin", "hold_ps", "hold_pin", "slew_ps"]


def read_port_slack(path, groups):
    rows = read_csv(path, PORT_SLACK_COLUMNS, "port slack table")
    found = {}
    for row in rows:
        found[row["group"]] = row
    for group in groups:
        if group.key == "clocks":
            continue
        row = found.pop(group.key, None)
        if row is None:
            fail("%s has no row for the group %s" % (path, group.key))
        if row["direction"] != group.direction or int(row["ports"]) != len(group.bits):
            fail("%s: group %s has %s ports, %s, against %d %s ports in the specification"
                 % (path, group.key, row["ports"], row["direction"], len(group.bits), group.direction))
        row["setup"] = slack_value(row["setup_ps"], path)
        row["hold"] = slack_value(row["hold_ps"], path)
        row["slew"] = float(row["slew_ps"])
        found[group.key] = row
    extra = [key for key in found if key not in {group.key for group in groups}]
    if extra:
        fail("%s has groups the notes do not know: %s" % (path, ", ".join(extra)))
    inputs = read_text(path + ".inputs", "list of the port slack run's inputs").split()
    if not inputs:
        fail("%s.inputs is empty" % path)
    return found, inputs


# text
def ps(value, signed=False):
    return ("%+.1f" if signed else "%.1f") % value


def number(value):
    return "%d" % round(value) if abs(value - round(value)) < 1e-6 else "%.1f" % value


def literal(text):
    return "``%s``" % text


def port_label(group, ports):
    parts = []
    for name, bits in group.ports:
        width = ports[name]["width"]
        if bits is not None and len(bits) == 1:
            parts.append(literal("%s[%d]" % (name, bits[0])))
        elif bits is not None:
            parts.append(literal("%s[%d:%d]" % (name, bits[-1], bits[0])))
        elif width is not None:
            parts.append(literal("%s[%d:0]" % (name, width - 1)))
        else:
            parts.append(literal(name))
    return ", ".join(parts)


def table(title, header, rows, widths=None):
    lines = [".. list-table:: " + title, "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        if len(row) != len(header):
            fail("a table row has %d cells against %d columns" % (len(row), len(header)))
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(cell) if str(cell) else
                         ("   * -" if index == 0 else "     -"))
    return lines + [""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def paragraph(text):
    words = text.split()
    lines, line = [], ""
    for word in words:
        if line and len(line) + 1 + len(word) > 78:
            lines.append(line)
            line = word
        else:
            line = "%s %s" % (line, word) if line else word
    return lines + [line, ""]


def uniform(values, what):
    distinct = sorted(set(values), key=str)
    if len(distinct) != 1:
        fail("%s differ within the group: %s" % (what, distinct))
    return distinct[0]


# inputs
class Inputs:
    def __init__(self, args):
        self.args = args
        self.interface = read_document(args.interface)
        self.plan = read_document(args.plan)
        self.ports, slices, self.allocator_chains = spec_ports(self.interface)
        self.groups = port_groups(slices)
        self.owner = assign_bits(self.groups, self.ports)
        self.by_key = {group.key: group for group in self.groups}
        self.sdc = read_sdc(args.sdc, self.ports)
        self.entries, self.slew_limits = read_limits(args.config, args.limits)

        self.report = read_report(args.report)
        for name in ("slack", "clocks", "electrical", "power", "ir"):
            check(self.report, args.report, name)
        self.report_dir = os.path.dirname(args.report)
        self.run = "sign-off run ``%s`` (%s)" % (self.report["name"], self.report_dir)

        given = dict(args.flat)
        self.flat = {}
        for corner in SLACK_CORNERS:
            if corner not in given:
                fail("no flat timing port table given for %s" % corner)
            self.flat[corner] = (given[corner], read_csv(given[corner], FLAT_COLUMNS, "flat timing port table"))

        given = dict(args.port_slack)
        self.port_slack = {}
        netlist = "/%s/layout/final.v" % self.report["name"]
        for corner in SLACK_CORNERS:
            if corner not in given:
                fail("no port slack table given for %s" % corner)
            rows, inputs = read_port_slack(given[corner], self.groups)
            if not any(path.endswith(netlist) for path in inputs):
                fail("the port slack run %s read no netlist of a sign-off run named %s" % (
                    given[corner], self.report["name"]))
            self.port_slack[corner] = rows
        self.port_slack_dir = uniform([os.path.dirname(path) for path in given.values()], "folders of the port slack runs")
        self.port_slack_levels = sorted({os.path.dirname(os.path.dirname(path)) for path in inputs
                                         if path.endswith("/layout/final.v")})

    def label(self, key):
        return port_label(self.by_key[key], self.ports)

    def sources(self):
        args = self.args
        return [args.report, args.sdc, args.config, args.limits] + [path for path, _ in self.flat.values()] + \
            [os.path.join(self.port_slack_dir, corner + ".csv") for corner in SLACK_CORNERS] + \
            [args.latency, args.interface, args.plan]


# port budgets
def budget_of(notes, group):
    """Clock, max and min (ps) and the sign-off's limit of a group."""
    sdc = notes.sdc
    delays = sdc["input_delay" if group.direction == "in" else "output_delay"]
    if group.key == "clocks":
        clocks = [name for name in sdc["clocks"] if set(sdc["clocks"][name]["ports"]) & set(group.bits)]
        return ["clock (%s)" % ", ".join(literal(name) for name in clocks), "--", "--", "--"]

    covered = [bit for bit in group.bits if bit in delays]
    if not covered:
        starts = {"port:" + bit for bit in group.bits}
        bound = [entry for entry in sdc["max_delay"] if set(entry["from"]) & starts]
        no_hold = [entry for entry in sdc["false_path"] if set(entry["from"]) & starts and "-hold" in entry["flags"]]
        if len(bound) != 1 or len(no_hold) != 1:
            fail("%s has no port delays in %s and not one max delay and one hold false path from its ports"
                 % (group.key, notes.args.sdc))
        latency = ", clock latency ignored" if "-ignore_clock_latency" in bound[0]["flags"] else ""
        return ["--", "bound %s to the first registers%s" % (number(bound[0]["value"]), latency), "no hold check",
                "none"]
    if len(covered) != len(group.bits):
        fail("%s: %d of %d ports have delays in %s" % (group.key, len(covered), len(group.bits), notes.args.sdc))

    keys = uniform([tuple(sorted(delays[bit])) for bit in group.bits], "delay clocks of %s" % group.key)
    clocks = sorted({clock for clock, _ in keys})
    if len(clocks) != 1:
        fail("%s has delays on %d clocks" % (group.key, len(clocks)))
    clock = clocks[0]
    values = {}
    for side in ("max", "min"):
        if (clock, side) not in keys:
            fail("%s has no %s delay in %s" % (group.key, side, notes.args.sdc))
        value, mean = uniform([(delays[bit][(clock, side)]["value"], delays[bit][(clock, side)]["mean"])
                               for bit in group.bits], "%s delays of %s" % (side, group.key))
        if not mean:
            fail("%s: the %s delay does not count from the mean clock arrival" % (group.key, side))
        values[side] = value

    against = group_binding(notes.entries, group, "against")
    if against and against["against"] != "mean":
        fail("%s: the limits time %s against %s, which the notes do not describe"
             % (group.key, group.key, against["against"]))
    key = "input" if group.direction == "in" else "output"
    bound = [group_binding(notes.entries, group, key + suffix) for suffix in ("_ns", "_pct")]
    chosen = [entry for entry in notes.entries if any(entry is other for other in bound)]
    if not chosen:
        limit = "none"
    else:
        entry = chosen[0]
        if key + "_ns" in entry:
            low, high = (1000.0 * value for value in entry[key + "_ns"])
            basis = ""
        else:
            period = notes.sdc["clocks"][clock]["period"]
            low, high = (period * value / 100.0 for value in entry[key + "_pct"])
            basis = " (%g%% of %s)" % (entry[key + "_pct"][1], number(period))
        meets = values["max"] >= high - 1e-6 and values["min"] <= low + 1e-6
        limit = "%s / %s%s%s" % (number(high), number(low), basis, "" if meets else ", not met by the constraints")

    text = literal(clock)
    case = sorted({sdc["case"][bit] for bit in group.bits if bit in sdc["case"]})
    if case:
        text += ", held at %s by case analysis" % ", ".join(case)
    return [text, number(values["max"]), number(values["min"]), limit]


def driver_and_load(notes, group):
    sdc = notes.sdc
    if group.direction == "in":
        driver = uniform([sdc["driver"].get(bit, "none") for bit in group.bits], "drivers of %s" % group.key)
        bound = group_binding(notes.entries, group, "driver")
        if bound is None or bound["driver"] != driver:
            driver += " (limits: %s)" % (bound["driver"] if bound else "none")
        return driver, "--"
    load = uniform([sdc["load"].get(bit) for bit in group.bits], "loads of %s" % group.key)
    if load is None:
        fail("%s has outputs without a load in %s" % (group.key, notes.args.sdc))
    text = number(load)
    bound = group_binding(notes.entries, group, "load_ff")
    if bound is None or float(bound["load_ff"]) != load:
        text += " (limits: %s)" % (bound["load_ff"] if bound else "none")
    return "--", text


def budgets(notes):
    args = notes.args
    out = heading("Port budgets", "-")
    out += paragraph(
        "Every budget counts from the mean clock arrival at the top's port registers (``at_mean_arrival`` of "
        "the sign-off's constraint procedures), which the section on clocking gives for each corner. For an "
        "input, max is the latest arrival at the pin and min the time for which the neighbour must hold its "
        "data after the edge. For an output, max is the time that the neighbour may take from the pin to its "
        "own capture, setup included, and min is the hold that it may need. Max and min are those of the "
        "constraints %s. The limit is the sign-off's port budget from %s and %s (input_ns or output_ns, or a "
        "share of the delay's clock), which the constraints must not tighten." % (
            literal(args.sdc), literal(args.limits), literal(args.config)))

    slews = []
    for name, value in notes.slew_limits:
        slews.append("%s sets ``max_slew_ns`` = %g" % (literal(name), value))
    for value in sorted(set(notes.sdc["max_transition"].values())):
        slews.append("%s sets a maximum transition of %s ps" % (literal(args.sdc), number(value)))
    electrical = items(check(notes.report, args.report, "electrical"), args.report, "electrical", r"^slew/%s/" % MODE)
    name = "slew/%s/SS" % MODE
    if name not in electrical:
        fail("%s: no electrical item %s" % (args.report, name))
    worst = parse(re.compile(r"^(\d+) pins over; worst (\S+) ([\d.]+) ns \(at most ([\d.]+)\)$"),
                  electrical[name]["text"], "electrical item %s" % name)
    if slews:
        out += paragraph("The transition at the ports is limited: %s." % " and ".join(slews))
    else:
        out += paragraph(
            "Neither the sign-off limits (``max_slew_ns``) nor the constraints (``set_max_transition``) limit "
            "the transition at the ports, so the sign-off's electrical check holds every pin to its Liberty "
            "limit. In the %s at SS %s pins are over, and the worst is %s at %s ns against %s ns." % (
                notes.run, worst.group(1), literal(worst.group(2)), worst.group(3), worst.group(4)))
    out += paragraph(
        "The transition column gives the worst transition at the pins of each group in the port slack run "
        "%s, with the driver and load of the table. An input driver slower than the assumed one must be timed "
        "with its own transition." % literal(os.path.join(notes.port_slack_dir, "SS")))

    rows = []
    for group in notes.groups:
        driver, load = driver_and_load(notes, group)
        slew = "--" if group.key == "clocks" else ps(notes.port_slack["SS"][group.key]["slew"])
        rows.append([notes.label(group.key), group.direction, group.neighbour] + budget_of(notes, group) +
                    [driver, load, slew])
    return out + table("Budgets of the top's ports, mode ``%s``" % MODE,
                       ["ports", "dir", "neighbour", "clock", "max (ps)", "min (ps)", "limit max / min (ps)",
                        "driver", "load (fF)", "transition (ps)"], rows, [22, 4, 8, 10, 8, 7, 12, 13, 5, 7])


# slack
def read_slack_items(notes):
    args = notes.args
    slack = check(notes.report, args.report, "slack")
    found = []
    for name, item in items(slack, args.report, "slack", r".").items():
        if not re.match(r"^[a-z_]+/[a-z]+/[A-Z]+$", name):
            fail("%s: slack item %s is not read by the notes" % (args.report, name))
        kind, mode, corner = name.split("/")
        match = parse(SLACK_ITEM, item["text"], "slack item %s" % name)
        ends = [end for end in match.groups()[2:] if end]
        keys = sorted({notes.owner[end] for end in ends if end in notes.owner})
        found.append({"name": name, "kind": kind, "mode": mode, "corner": corner, "ends": ends, "groups": keys,
                      "slack": 1000.0 * float(match.group(1))})
    for kind in ("setup", "hold", "output_setup", "output_hold"):
        for corner in CORNERS:
            if not any(entry["name"] == "%s/%s/%s" % (kind, MODE, corner) for entry in found):
                fail("%s: no slack item %s/%s/%s" % (args.report, kind, MODE, corner))
    return found


def port_slack(notes, slack_items):
    out = heading("Slack at the ports", "-")
    out += paragraph(
        "The sign-off reports the worst path of each class (setup, hold, output setup, output hold and so on) "
        "in each mode and corner, not the worst path of each port group. A group below is given only those "
        "items whose reported path starts or ends at one of its ports, and the slack of every other group is "
        "not in the report.")
    out += paragraph(
        "The slack through every group is therefore taken from the port slack runs %s and %s, which time the "
        "flat netlists of the top and its partitions on the extractions of the sign-off runs in %s, one corner "
        "a session. Each path runs from an input to the first register that captures it, in the top or inside "
        "a partition, or from the last register to an output. A group without a timed path shows none." % (
            literal(os.path.join(notes.port_slack_dir, "SS")), literal(os.path.join(notes.port_slack_dir, "FF")),
            ", ".join(literal(path) for path in notes.port_slack_levels)))
    named = {group.key: [] for group in notes.groups}
    for entry in slack_items:
        if entry["mode"] == MODE:
            for key in entry["groups"]:
                named[key].append("%s %s" % (entry["name"], ps(entry["slack"], True)))
    rows = []
    for group in notes.groups:
        if group.key == "clocks":
            continue
        cells = [notes.label(group.key)]
        for corner in SLACK_CORNERS:
            row = notes.port_slack[corner][group.key]
            cells += ["none" if row[side] is None else ps(row[side], True) for side in ("setup", "hold")]
        cells.append(", ".join(named[group.key]) or "not named")
        rows.append(cells)
    return out + table(
        "Worst slack through each port group, port slack runs %s and %s" % (
            literal(os.path.join(notes.port_slack_dir, "SS")), literal(os.path.join(notes.port_slack_dir, "FF"))),
        ["ports"] + ["%s at %s (ps)" % (side, corner) for corner in SLACK_CORNERS for side in ("setup", "hold")] +
        ["items of the %s that name the ports" % notes.run], rows, [26, 9, 9, 9, 9, 38])


def signoff_paths(notes, slack_items):
    out = heading("Worst paths of the sign-off", "~")
    rows = []
    other = {}
    for entry in slack_items:
        if entry["mode"] == MODE:
            rows.append([entry["name"], ps(entry["slack"], True), literal(entry["ends"][0]),
                         literal(entry["ends"][1]) if len(entry["ends"]) > 1 else "--",
                         ", ".join(notes.label(key) for key in entry["groups"]) or "none"])
        elif entry["kind"] in ("setup", "hold", "output_setup", "output_hold"):
            key = (entry["mode"], entry["kind"])
            if key not in other or entry["slack"] < other[key]["slack"]:
                other[key] = entry
    if not other:
        fail("%s: no slack items of a mode other than %s" % (notes.args.report, MODE))
    out += paragraph(
        "Every slack item of the %s in the ``%s`` mode follows, with the ports that its path names. In the "
        "other modes the least slack of each class is %s." % (notes.run, MODE, ", ".join(
            "%s %s ps (%s)" % (entry["kind"].replace("_", " "), ps(entry["slack"], True), entry["name"])
            for entry in other.values())))
    return out + table("Slack items of the %s, mode ``%s``" % (notes.run, MODE),
                       ["item", "slack (ps)", "from", "to", "top ports named"], rows, [18, 8, 30, 30, 14])


def partitions(notes):
    out = heading("Partition port groups", "-")
    faces = {}
    for group in notes.groups:
        for key in group.partition:
            faces[key] = notes.label(group.key)
    # the allocator's chains reach their pins without a register of the top between
    chains = Group("allocator_scan", "", [("scan_in", notes.allocator_chains), ("scan_out", notes.allocator_chains)])
    faces[("alc", "scan", "u_alc")] = port_label(chains, notes.ports)
    out += paragraph(
        "The flat timing runs %s time the top with each partition copy and its own parasitics in the ``%s`` "
        "mode, setup at SS only. They give the worst slack through each port group of the partitions at every "
        "site. Where a partition's pins stand behind top ports with no register of the top between them, the "
        "ports are named." % (" and ".join(literal(os.path.dirname(path)) for path, _ in notes.flat.values()), MODE))
    merged = {}
    for corner in SLACK_CORNERS:
        path, rows = notes.flat[corner]
        for row in rows:
            key = (row["level"], row["group"], row["site"])
            merged.setdefault(key, {})[corner] = (slack_value(row["setup_ps"], path), slack_value(row["hold_ps"], path))
    for key in faces:
        if key not in merged:
            fail("the flat timing tables have no group %s" % "/".join(key))
    rows = []
    for key, values in merged.items():
        if set(values) != set(SLACK_CORNERS):
            fail("flat timing group %s is not in the table of every corner" % "/".join(key))
        setup = values["SS"][0]
        holds = [values[corner][1] for corner in SLACK_CORNERS]
        if setup is None or None in holds:
            fail("flat timing group %s lacks a slack" % "/".join(key))
        rows.append([key[0], key[1].replace("_", " "), literal(key[2]), ps(setup, True)] +
                    [ps(value, True) for value in holds] + [faces.get(key, "--")])
    return out + table(
        "Partition port groups, flat timing runs %s" % " and ".join(
            literal(os.path.dirname(path)) for path, _ in notes.flat.values()),
        ["level", "group", "site", "setup at SS (ps)"] + ["hold at %s (ps)" % corner for corner in SLACK_CORNERS] +
        ["top ports in front"], rows, [8, 12, 10, 10, 10, 10, 40])


# clocking
def clocking(notes):
    args = notes.args
    skew = items(check(notes.report, args.report, "clocks"), args.report, "clocks", r"^port_skew/%s/" % MODE)
    clocks = list(notes.sdc["clocks"])
    rows = []
    means = {}
    for clock in clocks:
        for corner in CORNERS:
            name = "port_skew/%s/%s/%s" % (MODE, corner, clock)
            if name not in skew:
                fail("%s: no clocks item %s" % (args.report, name))
            spread, bound, pin, at, mean, over, count = parse(SKEW_ITEM, skew[name]["text"],
                                                              "clocks item %s" % name).groups()
            means[(clock, corner)] = 1000.0 * float(mean)
            rows.append([literal(clock), corner, ps(1000.0 * float(mean)), ps(1000.0 * float(spread)),
                         ps(1000.0 * float(bound)), "%s at %s" % (literal(pin), ps(1000.0 * float(at))),
                         "%s of %s" % (over, count)])
    periods = []
    for clock in clocks:
        setup = notes.sdc["uncertainty"].get((clock, "setup"))
        hold = notes.sdc["uncertainty"].get((clock, "hold"))
        if setup is None or hold is None:
            fail("%s sets no setup and hold uncertainty on %s" % (args.sdc, clock))
        periods.append("%s with a period of %s ps and an uncertainty of %s ps for setup and %s ps for hold" % (
            literal(clock), number(notes.sdc["clocks"][clock]["period"]), number(setup), number(hold)))
    moves = []
    for clock in clocks:
        values = [means[(clock, corner)] for corner in CORNERS]
        moves.append("%s ps for %s" % (ps(max(values) - min(values)), literal(clock)))

    out = heading("Clocking", "-")
    out += paragraph("The constraints define %s." % " and ".join(periods))
    out += paragraph(
        "The table gives the insertion from each clock port to the top's port registers (those on paths "
        "from and to the ports) in the ``clocks`` items ``port_skew/%s/CORNER/CLOCK`` of the %s. The mean is "
        "the arrival from which every budget counts. The spread is the largest distance of one port register "
        "from the mean, against the sign-off's bound, and the farthest register is the one at that distance. "
        "Between the corners the mean moves by %s, so a neighbour must count from the mean of the corner at "
        "which it is timed." % (MODE, notes.run, " and by ".join(moves)))
    return out + table("Clock insertion to the port registers, %s" % notes.run,
                       ["clock", "corner", "mean (ps)", "spread (ps)", "bound (ps)", "farthest register (ps)",
                        "registers over the bound"], rows, [9, 7, 9, 9, 9, 40, 9])


# supply
def supply(notes):
    args = notes.args
    power = check(notes.report, args.report, "power")
    power_items = items(power, args.report, "power", r".")
    if "total" not in power_items or "annotated" not in power_items:
        fail("%s: the power check lacks its total or annotated item" % args.report)
    total = parse(POWER_TOTAL, power_items["total"]["text"], "power item total")
    annotated = parse(POWER_ANNOTATED, power_items["annotated"]["text"], "power item annotated")
    periods = []
    for name, item in power_items.items():
        if name.startswith("period/"):
            match = parse(POWER_PERIOD, item["text"], "power item %s" % name)
            periods.append("%s at %s ns" % (literal(match.group(2)), match.group(3)))
        elif name not in ("total", "annotated"):
            fail("%s: power item %s is not read by the notes" % (args.report, name))
    if not periods:
        fail("%s: no power item period/*" % args.report)
    counted = []
    glitch = ""
    for note in power.get("notes", []):
        if POWER_NOTES[0].match(note):
            glitch = " The activity comes from a run without cell delays, so glitch power is left out."
            continue
        match = parse(POWER_NOTES[1], note, "power note")
        counted.append("each ``%s`` with the %s mW of its own run" % (match.group(1), match.group(2)))
    if not counted:
        fail("%s: the power check says nothing of the partitions" % args.report)
    shares = [[label, "%.2f" % figure(notes.report, args.report, name)] for label, name in (
        ("partitions", "macro_power_mw"), ("combinational", "combinational_power_mw"),
        ("sequential", "sequential_power_mw"), ("clock network", "clock_power_mw"), ("leakage", "leakage_power_mw"))]

    drop = check(notes.report, args.report, "ir")
    rows = []
    for name, item in items(drop, args.report, "ir", r".").items():
        if not name.startswith("drop/"):
            fail("%s: ir item %s is not read by the notes" % (args.report, name))
        match = parse(DROP_ITEM, item["text"], "ir item %s" % name)
        rows.append([literal(name.split("/", 1)[1]), match.group(1), match.group(2), match.group(3),
                     "%s at (%s, %s)" % (literal(match.group(4)), match.group(5), match.group(6))])
    rails = []
    for note in drop.get("notes", []):
        for part in parse(DROP_NOTE, note, "ir note").group(1).split("; "):
            rail = parse(DROP_RAIL, part, "ir note")
            rails.append("%s over its %s pin shapes on %s" % (literal(rail.group(1)), rail.group(2), rail.group(3)))
    if not rails:
        fail("%s: the ir check names no supply pins" % args.report)

    out = heading("Supply", "-")
    out += paragraph(
        "The %s gives %s mW for the whole block on the bench run %s in the ``%s`` mode at %s, with %s, and "
        "%s%% of %s pins annotated with activity. It counts %s.%s" % (
            notes.run, total.group(1), literal(total.group(2)), total.group(3), total.group(4),
            " and ".join(periods), annotated.group(1), annotated.group(3), " and ".join(counted), glitch))
    out += table("Power of the whole block, %s" % notes.run, ["share", "power (mW)"], shares)
    out += paragraph(
        "The same run takes the static drop with ideal supplies on the top's own pins, %s, so chip "
        "integration must deliver each rail at those pins. The figures below are the top's share alone, "
        "since each partition is judged in its own sign-off run." % " and ".join(rails))
    return out + table("Static drop of the top, %s" % notes.run,
                       ["rail", "drop (%)", "bound (%)", "drop (mV)", "worst instance (um)"], rows)


# latencies
LATENCY_LINES = {
    "runs": re.compile(r"^latency: (\d+) testbench runs in (\S+), the newest written (.+)$"),
    "forwarding": re.compile(r"^latency: forwarding, longest result-to-operand latency (\d+) edges \(run (\S+)\) "
                             r"over (\d+) forwarded reads, limit (\d+)$"),
    "pipeline": re.compile(r"^latency: pipeline, longest input-to-operand latency (\d+) edges \(run (\S+)\), "
                           r"limit (\d+)$"),
    "verdict": re.compile(r"^latency: (passed|\d+ failed)$"),
}


def latencies(notes):
    interface, plan = notes.interface, notes.plan
    rows = []

    def latency(neighbour, what, heading_name, pattern, form, also=None):
        match = find(interface, heading_name, pattern)
        citation = cite(interface, heading_name)
        if also:
            document, other_heading, other_pattern = also
            other = find(document, other_heading, other_pattern)
            if other.groupdict() != match.groupdict():
                fail("%s and %s disagree on %s: %s against %s" % (interface["path"], document["path"], what,
                                                                   match.groupdict(), other.groupdict()))
            citation += "; %s" % cite(document, other_heading)
        rows.append([neighbour, what, form.format(**match.groupdict()), citation])
        return match

    accepted = latency("sequencer", "pair accepted to its operands, empty pipeline", "Latency",
                       r"delivered (?P<edges>\d+) edges after its acceptance", "{edges} edges",
                       (plan, "Pipeline", r"reaches the operand register (?P<edges>\d+) edges after its acceptance"))
    latency("sequencer", "``seq_stall`` of a pair that needs a stall", "Pair acceptance and ``seq_stall``",
            r"raises it in the (?P<when>cycle after) its acceptance", "in the {when} acceptance")
    latency("ALU", "issue cycle *t* to ``opnd_valid`` and the operands", "Operand collection",
            r"from edge \*t\* \+ (?P<edges>\d+) of the delivery cycle", "edge *t* + {edges}")
    latency("ALU", "operands to the results on ``res_data_s<k>``", "Results",
            r"that is (?P<cycles>\d+) cycles after the operands were loaded", "{cycles} cycles",
            (interface, interface["title"], r"``ALU_LATENCY`` = (?P<cycles>\d+) cycles"))
    latency("ALU", "result to a forwarded operand", "Results",
            r"reaches an operand output at edge \*r\* \+ (?P<first>\d+) or \*r\* \+ (?P<last>\d+) at the earliest",
            "{first} or {last} edges")
    latency("constant load", "transfer to the load buffer", "Constant loads",
            r"enters the load buffer at edge \*t\* \+ (?P<edges>\d+)", "{edges} edges")
    latency("constant load", "steady stream of loads", "Constant loads",
            r"taken at (?P<taken>\w+) in every (?P<cycles>\w+) cycles", "{taken} in every {cycles} cycles")
    latency("register port", "``reg_req`` to ``reg_ack``, access that needs no port", "Access timing",
            r"acknowledged at ``reg_ack`` about (?P<cycles>\w+) ``clk_reg`` cycles", "about {cycles} ``clk_reg`` cycles")
    latency("register port", "``CONST`` read served in cycle *t* to the core's acknowledge", "Access timing",
            r"A ``CONST`` read is served [^.]*? acknowledge rises at edge \*t\* \+ (?P<edges>\d+)", "edge *t* + {edges}")
    latency("register port", "``REG`` read served in cycle *t* to the core's acknowledge", "Access timing",
            r"A ``REG`` read is served [^.]*? acknowledge rises at edge \*t\* \+ (?P<edges>\d+)", "edge *t* + {edges}")
    latency("resets", "``rst_n`` released to the end of reset at every level", "Resets",
            r"the (?P<edge>\w+) ``clk`` edge after the port is released", "the {edge} ``clk`` edge")

    path = notes.args.latency
    found = {}
    for line in read_text(path, "bench latency check").splitlines():
        for key, regex in LATENCY_LINES.items():
            if regex.match(line):
                found[key] = regex.match(line)
                break
        else:
            fail("cannot read %s: '%s'" % (path, line))
    for key in LATENCY_LINES:
        if key not in found:
            fail("%s has no %s line" % (path, key))
    if found["pipeline"].group(1) != accepted.group("edges"):
        fail("%s measured %s edges from pair input to operands, the documents give %s" % (
            path, found["pipeline"].group(1), accepted.group("edges")))

    out = heading("Fixed latencies", "-")
    out += paragraph("The latencies that the neighbours see are fixed by the documents named in the table.")
    out += table("Fixed latencies", ["neighbour", "latency", "value", "document and section"], rows, [12, 32, 16, 40])
    out += paragraph(
        "The latency check %s read %s testbench runs in %s. It found at most %s edges from pair input to "
        "operand output (run %s) and at most %s edges from result to forwarded operand over %s forwarded reads "
        "(run %s), and its verdict is %s." % (
            literal(path), found["runs"].group(1), literal(found["runs"].group(2)), found["pipeline"].group(1),
            literal(found["pipeline"].group(2)), found["forwarding"].group(1), found["forwarding"].group(3),
            literal(found["forwarding"].group(2)), found["verdict"].group(1)))
    return out


# document
def build(args):
    notes = Inputs(args)
    slack_items = read_slack_items(notes)
    report = notes.report
    layout = [path for path in report["inputs"] if path.endswith("/kelowna/final.def")]
    if len(layout) != 1:
        fail("%s lists %d final DEFs of the top among its inputs, expected one" % (args.report, len(layout)))

    out = [".. Generated by scripts/interface_notes.py (make %s); do not edit." % MAKE_TARGET,
           "   Read from %s." % ", ".join(notes.sources()), ""]
    out += heading("Kelowna-RF interface notes", "=")
    out += paragraph(
        "The top level ``%s`` has three neighbours: the instruction sequencer in the notch, the ALU along the "
        "bottom edge, and the left edge, which carries the constant load, the register port, the clocks, the "
        "resets and scan. These notes give what each group of ports is budgeted, the slack that it has, and "
        "what the neighbour must meet. The sign-off figures are from the %s, verdict %s, on the layout whose "
        "final DEF has the SHA-256 %s." % (report["top"], notes.run, report["verdict"],
                                          report["inputs"][layout[0]][:12]))
    out += budgets(notes)
    out += port_slack(notes, slack_items)
    out += signoff_paths(notes, slack_items)
    out += partitions(notes)
    out += clocking(notes)
    out += supply(notes)
    out += latencies(notes)
    return "\n".join(out).rstrip() + "\n"


def corner_path(text):
    if "=" not in text:
        raise argparse.ArgumentTypeError("expected CORNER=PATH, got %s" % text)
    corner, path = text.split("=", 1)
    return corner, path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--config", required=True, help="the top's sign-off configuration")
    parser.add_argument("--limits", required=True, help="the top's sign-off limits")
    parser.add_argument("--flat", type=corner_path, action="append", default=[], help="CORNER=ports.csv of flat timing")
    parser.add_argument("--port-slack", type=corner_path, action="append", default=[],
                        help="CORNER=CSV of scripts/port_slack.tcl")
    parser.add_argument("--latency", required=True, help="report of the bench latency check")
    parser.add_argument("--interface", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        text = build(args)
    except NotesError as error:
        print("interface notes: FAIL: %s" % error, file=sys.stderr)
        return 1
    partial = args.out + ".part"
    with open(partial, "w") as handle:
        handle.write(text)
    os.replace(partial, args.out)
    print("interface notes: wrote %s" % args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
