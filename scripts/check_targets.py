#!/usr/bin/env python3
"""Holds the built levels to the plan's targets that sign-off does not judge."""

import argparse
import glob
import json
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_lef_sizes  # noqa: E402

SLVT_LIMIT = 32.0
UTILIZATION = {"slice": 56.0, "alc": 62.0}
PIPELINE_LIMIT = 10
FORWARDING_LIMIT = 3
IR_DROP_LIMIT = 3.0

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")

# The testbench prints these once for each run. Its forwarding figure is the
# longest result-to-operand latency that it measured.
FORWARDING_LINE = re.compile(r"^forwarding: longest result-to-operand latency (\d+) edges")
FORWARDED_READS = re.compile(r"^checked: (\d+) forwarded reads at distance 6, (\d+) at distance 7")
PIPELINE_LINE = re.compile(r"^latency: longest input-to-operand latency (\d+) edges")
LATENCY_COUNTS = re.compile(r"^checked: .*?(\d+) latencies \((\d+) reference\)")


class Report:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.lines = []
        self.failures = 0

    def say(self, text):
        self.lines.append(text)
        print(text)

    def fail(self, text):
        self.failures += 1
        self.say("FAIL %s: %s" % (self.name, text))

    def close(self):
        verdict = "%s: %d failed" % (self.name, self.failures) if self.failures else "%s: passed" % self.name
        self.say(verdict)
        if self.path:
            os.makedirs(os.path.dirname(os.path.abspath(self.path)), exist_ok=True)
            with open(self.path, "w") as handle:
                handle.write("\n".join(self.lines) + "\n")
        return 1 if self.failures else 0


def layout_of(pnr, level):
    """The final DEF of a level when it exists, else its placed DEF."""
    for stage in ("final", "placed"):
        path = os.path.join(pnr, level, stage + ".def")
        if os.path.exists(path):
            return stage, path
    return None, None


def stale_note(report, pnr, level, stage, path):
    placed = os.path.join(pnr, level, "placed.def")
    if stage == "final" and os.path.exists(placed) and os.path.getmtime(placed) > os.path.getmtime(path):
        report.say("%s: note: %s's placed DEF is newer than its final DEF, which may be from an earlier layout"
                   % (report.name, level))


def read_components(path):
    with open(path) as handle:
        text = handle.read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M) if section else []
    return masters, (x1 - x0) * (y1 - y0) / dbu / dbu


def check_slvt(args):
    report = Report("slvt", args.report)
    report.say("slvt: standard cells of the kit (masters ending in _R, _L, _SL or _SRAM) without taps, fillers "
               "and decaps; SLVT are those ending in _SL; memories and partitions are not counted")
    totals = {}
    for level in args.levels:
        stage, path = layout_of(args.pnr, level)
        if path is None:
            report.fail("%s has neither a final nor a placed DEF under %s" % (level, args.pnr))
            continue
        stale_note(report, args.pnr, level, stage, path)
        masters, _ = read_components(path)
        cells = [master for master in masters if STANDARD_CELL.search(master) and not PHYSICAL_ONLY.match(master)]
        slvt = sum(1 for master in cells if master.endswith("_SL"))
        if not cells:
            report.fail("%s: no standard cells in %s" % (level, path))
            continue
        share = 100.0 * slvt / len(cells)
        totals[level] = (slvt, len(cells))
        report.say("slvt: %s, %s DEF %s: %d SLVT of %d cells, %.1f%% (limit %.0f%%)"
                   % (level, stage, path, slvt, len(cells), share, SLVT_LIMIT))
        if share > SLVT_LIMIT:
            report.fail("%s has %.1f%% SLVT cells, above %.0f%%" % (level, share, SLVT_LIMIT))
    copies = {"slice": 4}
    if set(totals) == set(args.levels) and len(totals) > 1:
        slvt = sum(count * copies.get(level, 1) for level, (count, cells) in totals.items())
        cells = sum(cells * copies.get(level, 1) for level, (count, cells) in totals.items())
        report.say("slvt: all levels with four slices, %d SLVT of %d cells, %.1f%%" % (slvt, cells, 100.0 * slvt / cells))
    return report.close()


def check_utilization(args):
    report = Report("utilization", args.report)
    report.say("utilization: cells, taps and macros over the core (the die, which the core equals in both "
               "partitions); fillers and decaps are left out")
    for level in args.levels:
        target = UTILIZATION[level]
        stage, path = layout_of(args.pnr, level)
        if path is None:
            report.fail("%s has neither a final nor a placed DEF under %s" % (level, args.pnr))
            continue
        stale_note(report, args.pnr, level, stage, path)
        masters, core = read_components(path)
        sizes = read_lef_sizes(args.platform, set(masters))
        missing = set(masters) - set(sizes)
        if missing:
            report.fail("%s: no LEF for %s" % (level, ", ".join(sorted(missing))))
            continue
        areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
        for master in masters:
            size = sizes[master]
            area = size["width"] * size["height"]
            if size["class"].startswith("BLOCK"):
                areas["macros"] += area
            elif TAP.match(master) or size["class"] == "CORE WELLTAP":
                areas["taps"] += area
            elif size["class"] != "CORE SPACER":
                areas["cells"] += area
        used = sum(areas.values())
        utilization = 100.0 * used / core
        report.say("utilization: %s, %s DEF %s: cells %.1f, taps %.1f, macros %.1f of %.1f um2, %.1f%% (target %.0f%%)"
                   % (level, stage, path, areas["cells"], areas["taps"], areas["macros"], core, utilization, target))
        if stage != "final":
            report.say("utilization: %s is not routed yet, so this is the placed figure" % level)
        # the target is a whole percent, so a figure that rounds to it meets it
        if utilization >= target + 0.5:
            report.fail("%s is %.1f%% used, above its routed target of %.0f%%" % (level, utilization, target))
    return report.close()


def check_latency(args):
    report = Report("latency", args.report)
    logs = sorted(glob.glob(os.path.join(args.logs, "run.*.log"))) if args.logs else []
    if not logs:
        report.fail("no testbench run logs (run.*.log) in %s" % (args.logs or "the given folder"))
        return report.close()
    newest = max(os.path.getmtime(path) for path in logs)
    report.say("latency: %d testbench runs in %s, the newest written %s"
               % (len(logs), args.logs, time.strftime("%Y-%m-%d %H:%M", time.localtime(newest))))
    forwarding = []
    pipeline = []
    forwarded_reads = 0
    compared = reference = 0
    silent = []
    for path in logs:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle]
        run = os.path.basename(path)[len("run."):-len(".log")]
        if "BENCH PASS" not in lines:
            report.fail("run %s did not pass, so its figures are not taken" % run)
            continue
        if not any(PIPELINE_LINE.match(line) for line in lines):
            silent.append(run)
        for line in lines:
            match = FORWARDING_LINE.match(line)
            if match:
                forwarding.append((int(match.group(1)), run))
            match = FORWARDED_READS.match(line)
            if match:
                forwarded_reads += int(match.group(1)) + int(match.group(2))
            match = PIPELINE_LINE.match(line)
            if match:
                pipeline.append((int(match.group(1)), run))
            match = LATENCY_COUNTS.match(line)
            if match:
                compared += int(match.group(1))
                reference += int(match.group(2))

    if not forwarding:
        report.fail("no run prints its longest result-to-operand latency")
    elif forwarded_reads == 0:
        report.fail("no run forwarded a result, so the forwarding latency was not measured")
    else:
        worst, run = max(forwarding)
        report.say("latency: forwarding, longest result-to-operand latency %d edges (run %s) over %d forwarded reads, "
                   "limit %d" % (worst, run, forwarded_reads, FORWARDING_LIMIT))
        if worst > FORWARDING_LIMIT:
            report.fail("a result reaches an operand %d edges after it is sampled, above %d" % (worst, FORWARDING_LIMIT))

    if not pipeline:
        report.fail("the testbench prints no latency from pair input to operand output: its logs count the "
                    "deliveries whose latency it compared with the model (%d, %d of them pairs that issued on entry) "
                    "and end on BENCH PASS, but never give the latency itself" % (compared, reference))
    else:
        if silent:
            report.fail("%d runs print no input-to-operand latency, such as %s" % (len(silent), silent[0]))
        worst, run = max(pipeline)
        report.say("latency: pipeline, longest input-to-operand latency %d edges (run %s), limit %d"
                   % (worst, run, PIPELINE_LIMIT))
        if worst > PIPELINE_LIMIT:
            report.fail("a pair reaches the operand outputs %d edges after its input, above %d" % (worst, PIPELINE_LIMIT))
    return report.close()


def check_ir(args):
    report = Report("ir", args.report)
    drops = {}
    for level in [args.top] + args.partitions:
        path = os.path.join(args.signoff, level, "report.json")
        if not os.path.exists(path):
            report.fail("no sign-off report %s" % path)
            continue
        with open(path) as handle:
            data = json.load(handle)
        value = data.get("figures", {}).get("ir_drop_pct")
        if value is None:
            report.fail("%s has no ir_drop_pct figure (verdict %s)" % (path, data.get("verdict", "none")))
            continue
        drops[level] = float(value)
        report.say("ir: %s static drop %.3f%% (%s, verdict %s)" % (level, drops[level], path, data.get("verdict", "none")))
    if args.top in drops:
        for partition in args.partitions:
            if partition not in drops:
                continue
            total = drops[args.top] + drops[partition]
            report.say("ir: %s and %s together %.3f%% (limit %.1f%%)" % (args.top, partition, total, IR_DROP_LIMIT))
            if total > IR_DROP_LIMIT:
                report.fail("%s and %s drop %.3f%% together, above %.1f%%" % (args.top, partition, total, IR_DROP_LIMIT))
    return report.close()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    slvt = commands.add_parser("slvt", help="share of SLVT cells at every level")
    slvt.add_argument("--pnr", required=True)
    slvt.add_argument("--levels", nargs="+", required=True)
    slvt.set_defaults(run=check_slvt)

    utilization = commands.add_parser("utilization", help="routed utilization of each partition")
    utilization.add_argument("--pnr", required=True)
    utilization.add_argument("--platform", required=True)
    utilization.add_argument("--levels", nargs="+", required=True, choices=sorted(UTILIZATION))
    utilization.set_defaults(run=check_utilization)

    latency = commands.add_parser("latency", help="pipeline and forwarding latency from the testbench's logs")
    latency.add_argument("--logs", default="")
    latency.set_defaults(run=check_latency)

    ir = commands.add_parser("ir", help="static drop of the top and each partition together")
    ir.add_argument("--signoff", required=True)
    ir.add_argument("--top", required=True)
    ir.add_argument("--partitions", nargs="+", required=True)
    ir.set_defaults(run=check_ir)

    for command in (slvt, utilization, latency, ir):
        command.add_argument("--report", help="copy of the output")
    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
