#!/usr/bin/env python3
"""Compares the top's outputs, cycle by cycle, with and without planted mutants."""

import argparse
import concurrent.futures
import hashlib
import json
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Each mutant is one exact edit of one file. The read enables are forced at
# their only load, so they hold from time zero like the sign-off's stuck-at
# faults on the register's output.
MUTANTS = {
    "ren_even_high": ("rtl/slice/slice.sv", ".read_even    (ren_even_e5 & in_read_phase)",
                      ".read_even    (1'b1 & in_read_phase)", "ren_even_e5 stuck at 1"),
    "ren_odd_high": ("rtl/slice/slice.sv", ".read_odd     (ren_odd_e5 & in_read_phase)",
                     ".read_odd     (1'b1 & in_read_phase)", "ren_odd_e5 stuck at 1"),
    "ren_even_low": ("rtl/slice/slice.sv", ".read_even    (ren_even_e5 & in_read_phase)",
                     ".read_even    (1'b0 & in_read_phase)", "ren_even_e5 stuck at 0"),
}
REFERENCE = "unmutated"
RUN_LIMIT_S = 900

BENCH_LINE = re.compile(r"^BENCH (PASS|FAIL)\s*$", re.M)
TIME_FIELD = re.compile(r"^\d+$")
VALUE_FIELD = re.compile(r"^[01xz]+$")


class Fault(Exception):
    pass


def output_ports(text, top):
    """Output ports of an ANSI header, in order."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    match = re.search(rf"\bmodule\s+{top}\b.*?\(\s*(.*?)\)\s*;", text, re.S)
    if not match:
        raise Fault(f"no ANSI header of module {top}")
    ports = []
    direction = None
    for item in match.group(1).split(","):
        words = re.sub(r"\[[^\]]*\]", " ", item).split()
        if not words:
            raise Fault(f"empty port item in module {top}")
        if words[0] in ("input", "output", "inout"):
            direction = words[0]
        if direction is None or not re.match(r"^[A-Za-z_]\w*$", words[-1]):
            raise Fault(f"port item '{item.strip()}' of module {top} cannot be read")
        if direction == "output":
            ports.append(words[-1])
    if not ports:
        raise Fault(f"module {top} has no outputs")
    return ports


def write_monitor(path, bench_top, instance, ports):
    header = " ".join(f"{port}:%0d" for port in ports)
    widths = ", ".join(f"$bits(bench.{instance}.{port})" for port in ports)
    fields = " ".join("%b" for _ in ports)
    values = ", ".join(f"bench.{instance}.{port}" for port in ports)
    path.write_text(f"""`timescale 1ns / 1ps

module mutant_trace;
  {bench_top} bench ();

  int trace_file;
  int trace_lines;

  initial begin
    string trace_path;
    trace_lines = 0;
    if (!$value$plusargs("trace=%s", trace_path))
      $fatal(1, "no +trace file");
    trace_file = $fopen(trace_path, "w");
    if (trace_file == 0)
      $fatal(1, "cannot open %s", trace_path);
    $fwrite(trace_file, "ports {header}\\n", {widths});
  end

  // outputs change only at rising edges, so the falling edge sees what the bench sees
  always @(negedge bench.clk) begin
    $fwrite(trace_file, "%0d {fields}\\n", longint'($realtime * 1000.0), {values});
    trace_lines++;
  end

  final begin
    $fwrite(trace_file, "end %0d\\n", trace_lines);
    $fclose(trace_file);
  end
endmodule
""")


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def read_trace(path):
    """Yields (time, values) for each cycle, after checking every line."""
    if not path.exists() or path.stat().st_size == 0:
        raise Fault(f"{path} is missing or empty")
    with open(path) as trace:
        first = trace.readline().split()
        if len(first) < 2 or first[0] != "ports":
            raise Fault(f"{path}:1: no port list")
        names = []
        widths = []
        for word in first[1:]:
            name, _, width = word.partition(":")
            if not width.isdigit() or int(width) == 0:
                raise Fault(f"{path}:1: cannot read '{word}'")
            names.append(name)
            widths.append(int(width))
        yield names, widths
        count = 0
        last = -1
        ended = None
        for number, line in enumerate(trace, 2):
            words = line.split()
            if ended is not None:
                raise Fault(f"{path}:{number}: text after the end line")
            if len(words) == 2 and words[0] == "end" and words[1].isdigit():
                ended = int(words[1])
                continue
            if len(words) != len(widths) + 1 or not TIME_FIELD.match(words[0]):
                raise Fault(f"{path}:{number}: cannot parse the line")
            for word, width, name in zip(words[1:], widths, names):
                if len(word) != width or not VALUE_FIELD.match(word):
                    raise Fault(f"{path}:{number}: {name} is not {width} bits of 0, 1, x or z")
            if int(words[0]) <= last:
                raise Fault(f"{path}:{number}: time does not advance")
            last = int(words[0])
            count += 1
            yield words[0], words[1:]
        if ended is None:
            raise Fault(f"{path}: no end line, so the run stopped early")
        if ended != count or count == 0:
            raise Fault(f"{path}: end line counts {ended} cycles, the trace holds {count}")


def compare(reference, mutant):
    """Returns None if both traces are equal, else the first difference."""
    left = read_trace(reference)
    right = read_trace(mutant)
    names, widths = next(left)
    if next(right) != (names, widths):
        return "the port lists differ"
    cycle = 0
    while True:
        a = next(left, None)
        b = next(right, None)
        if a is None and b is None:
            return None
        if a is None or b is None:
            longer = "mutant" if a is None else "unmutated"
            return f"lengths differ, the {longer} trace runs past cycle {cycle}"
        if a != b:
            if a[0] != b[0]:
                return f"cycle {cycle}: time {b[0]} ps against {a[0]} ps"
            ports = [name for name, x, y in zip(names, a[1], b[1]) if x != y]
            return f"cycle {cycle} at {a[0]} ps: {', '.join(ports)}"
        cycle += 1


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as trace:
        for block in iter(lambda: trace.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:16]


def simulate(template, top, files, plusargs, trace, log):
    command = shlex.split(template.format(top=top, files=files)) + plusargs.split() + [f"+trace={trace}"]
    began = time.time()
    with open(log, "w") as out:
        try:
            code = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT,
                                  timeout=RUN_LIMIT_S).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    return code, time.time() - began


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--sim", required=True,
                        help="simulator command, with {top} and {files} for the top module and file list")
    parser.add_argument("--mutant", action="append", choices=sorted(MUTANTS), required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--models", default="models", help="folder of memory and cell models")
    parser.add_argument("--jobs", type=int, default=1)
    args = parser.parse_args()

    began = time.time()
    out = Path(args.out).resolve()
    report_lines = []
    faults = []

    def say(text):
        print(text, flush=True)
        report_lines.append(text)

    def fault(owner, text):
        faults.append(owner)
        say(f"FAULT {owner}: {text}")

    # sources, copied once so that every variant sees the same text
    design = json.loads((ROOT / args.design).read_text())
    top = design["top"]
    bench = design["bench"]
    runs = bench["plusargs"]
    if not runs:
        print("mutant-check: design.json lists no bench runs")
        return 1
    if out.exists():
        shutil.rmtree(out)
    source = out / "source"
    for name in design["files"] + bench["files"]:
        (source / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(ROOT / name, source / name)
    models = sorted((ROOT / args.models).glob("*.v"))
    (source / args.models).mkdir(parents=True)
    for model in models:
        shutil.copyfile(model, source / args.models / model.name)

    top_files = [name for name in design["files"]
                 if re.search(rf"^\s*module\s+{top}\b", (source / name).read_text(), re.M)]
    bench_text = "".join((source / name).read_text() for name in bench["files"])
    instances = re.findall(rf"^\s*{top}\s+(\w+)\s*\(", bench_text, re.M)
    try:
        if len(top_files) != 1:
            raise Fault(f"module {top} is defined in {len(top_files)} files")
        if len(instances) != 1:
            raise Fault(f"the bench holds {len(instances)} instances of {top}")
        ports = output_ports((source / top_files[0]).read_text(), top)
    except Fault as error:
        print(f"mutant-check: {error}")
        return 1
    monitor = out / "mutant_trace.sv"
    write_monitor(monitor, bench["top"], instances[0], ports)
    say(f"mutant-check: {len(ports)} outputs of {top} traced at every falling edge of clk, "
        f"{len(runs)} bench runs from {args.design}")

    # variants, each a copy of the design files with at most one edit
    variants = [REFERENCE] + args.mutant
    for variant in variants:
        folder = out / variant
        shutil.copytree(source, folder / "src")
        if variant != REFERENCE:
            name, old, new, text = MUTANTS[variant]
            target = folder / "src" / name
            original = target.read_text()
            if original.count(old) != 1:
                print(f"mutant-check: the edit of {variant} matches {original.count(old)} times in {name}, not once")
                return 1
            target.write_text(original.replace(old, new))
            say(f"mutant-check: {variant} ({text}) planted in {name}")
        files = [folder / "src" / name for name in design["files"]]
        files += [folder / "src" / args.models / model.name for model in models]
        files += [folder / "src" / name for name in bench["files"]]
        files.append(monitor)
        (folder / "files.f").write_text("".join(f"{path}\n" for path in files))

    # every run of every variant
    jobs = [(variant, plusargs) for variant in variants for plusargs in runs]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        started = {
            pool.submit(simulate, args.sim, "mutant_trace", out / variant / "files.f", plusargs,
                        out / variant / f"{run_name(plusargs)}.trace",
                        out / variant / f"{run_name(plusargs)}.log"): (variant, plusargs)
            for variant, plusargs in jobs}
        for future in concurrent.futures.as_completed(started):
            results[started[future]] = future.result()

    # verdicts
    for plusargs in runs:
        name = run_name(plusargs)
        reference = out / REFERENCE / f"{name}.trace"
        verdicts = {}
        for variant in variants:
            code = results[(variant, plusargs)][0]
            log = out / variant / f"{name}.log"
            verdicts[variant] = BENCH_LINE.findall(log.read_text(errors="replace"))
            if code != 0:
                fault(variant, f"{name}: the simulator exited with {code}, see {log}")
        reference_ok = True
        if verdicts[REFERENCE] != ["PASS"]:
            ending = ", ".join(f"BENCH {word}" for word in verdicts[REFERENCE]) or "no verdict"
            fault(REFERENCE, f"{name}: the bench ends with {ending}, not one BENCH PASS")
        try:
            lines = sum(1 for _ in read_trace(reference)) - 1
            say(f"{name}: {REFERENCE} {lines} cycles, trace {digest(reference)}, "
                f"{results[(REFERENCE, plusargs)][1]:.0f} s")
        except Fault as error:
            fault(REFERENCE, f"{name}: {error}")
            reference_ok = False
        for variant in args.mutant:
            trace = out / variant / f"{name}.trace"
            if not reference_ok:
                break
            try:
                difference = compare(reference, trace)
            except Fault as error:
                fault(variant, f"{name}: {error}")
                continue
            if difference:
                fault(variant, f"{name}: trace differs, {difference}")
            elif verdicts[variant] != verdicts[REFERENCE]:
                ending = ", ".join(f"BENCH {word}" for word in verdicts[variant]) or "no verdict"
                fault(variant, f"{name}: trace equal, but the bench ends with {ending}")
            else:
                say(f"{name}: {variant} equal, {results[(variant, plusargs)][1]:.0f} s")
                trace.unlink()

    for variant in args.mutant:
        if variant not in faults:
            say(f"mutant-check: {variant} equal to {REFERENCE} in all {len(runs)} runs")
    verdict = "PASS" if not faults else "FAIL"
    if not faults:
        for trace in out.glob("*/*.trace"):
            trace.unlink()
    say(f"mutant-check: {verdict} in {time.time() - began:.0f} s")
    (out / "report.txt").write_text("".join(f"{line}\n" for line in report_lines))
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main())
