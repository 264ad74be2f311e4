#!/usr/bin/env python3
"""Scan shift simulation of one placed or routed level."""

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TESTBENCH = ROOT / "tests" / "scan" / "scan_tb.sv"
CELL_SUFFIX = "_ASAP7_75t_"
VT_FLAVOURS = ("R", "L", "SL")
TRANSPARENT = re.compile(r"^(BUF|HB\d|INV)\w*" + CELL_SUFFIX)
INVERTING = re.compile(r"^INV")
CONSTANTS = {"1'b0", "1'b1"}


class Fault(Exception):
    pass


# kit and partition views
def read_lef_pins(paths):
    masters = {}
    blocks = set()
    for path in paths:
        master = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                masters[master] = {}
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None and words[1] == "BLOCK":
                blocks.add(master)
            elif words[0] == "PIN":
                pin = words[1]
                masters[master][pin] = "input"
            elif words[0] == "DIRECTION" and pin is not None:
                masters[master][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None
    return masters, blocks


def kit_lefs(platform):
    lefs = []
    for vt in VT_FLAVOURS:
        lefs.append(sorted((platform / "lef").glob(f"asap7sc7p5t_28_{vt}_1x_*.lef"))[0])
    return lefs


# netlist
TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|\S")


class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.name = None
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = []
        self.parse()

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def expect(self, token):
        found = self.next()
        if found != token:
            raise Fault(f"netlist: expected '{token}', found '{found}'")

    def bus_range(self):
        if self.peek() != "[":
            return None
        self.next()
        msb = int(self.next())
        self.expect(":")
        lsb = int(self.next())
        self.expect("]")
        return msb, lsb

    def bits(self, name, span):
        if span is None:
            return [name]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    # one reference, as a list of bits from the most significant
    def reference(self):
        token = self.next()
        if token == "{":
            bits = []
            while True:
                bits += self.reference()
                token = self.next()
                if token == "}":
                    return bits
                if token != ",":
                    raise Fault(f"netlist: bad concatenation near '{token}'")
        if "'" in token:
            width, value = token.split("'")
            digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()]))[2:]
            digits = digits.zfill(int(width))
            return [f"1'b{digit}" for digit in digits[-int(width):]]
        if self.peek() == "[":
            self.next()
            msb = int(self.next())
            if self.peek() == ":":
                self.next()
                lsb = int(self.next())
                self.expect("]")
                return self.bits(token, (msb, lsb))
            self.expect("]")
            return [f"{token}[{msb}]"]
        if token in self.widths and self.widths[token] is not None:
            return self.bits(token, self.widths[token])
        return [token]

    def parse(self):
        self.expect("module")
        self.name = self.next()
        while self.next() != ";":
            pass
        while True:
            token = self.next()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                span = self.bus_range()
                while True:
                    name = self.next()
                    self.widths[name] = span
                    if token != "wire":
                        for bit in self.bits(name, span):
                            self.ports[bit] = token
                    if self.next() == ";":
                        break
            elif token == "assign":
                left = self.reference()
                self.expect("=")
                right = self.reference()
                self.expect(";")
                self.aliases += list(zip(left, right))
            else:
                self.instance(token)

    def instance(self, master):
        name = self.next()
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.next()
            self.expect("(")
            bits = [] if self.peek() == ")" else self.reference()
            self.expect(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            if self.peek() == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        self.instances[name] = (master, pins)


class Design:
    def __init__(self, netlist, masters, blocks):
        self.netlist = netlist
        self.masters = masters
        self.instances = netlist.instances
        self.parent = {}
        for left, right in netlist.aliases:
            self.union(left, right)
        self.drivers = {}
        self.loads = {}
        self.clashes = []
        for bit, direction in netlist.ports.items():
            net = self.find(bit)
            if direction == "input":
                self.drivers[net] = ("port", bit)
            else:
                self.loads.setdefault(net, []).append(("port", bit))
        for name, (master, pins) in self.instances.items():
            for pin, bit in pins.items():
                if bit in CONSTANTS:
                    continue
                net = self.find(bit)
                if self.direction(master, pin) == "output":
                    if net in self.drivers:
                        self.clashes.append(f"net {net} has two drivers, {self.drivers[net][0]} and {name}")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.partitions = {
            name for name, (master, _) in self.instances.items()
            if master in blocks and any(pin.startswith("scan_in[") for pin in masters.get(master, {}))
        }

    def find(self, net):
        root = net
        while root in self.parent:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def direction(self, master, pin):
        pins = self.masters.get(master)
        if pins is None:
            raise Fault(f"no view of cell {master}")
        if pin in pins:
            return pins[pin]
        if f"{pin}[0]" in pins:
            return pins[f"{pin}[0]"]
        raise Fault(f"cell {master} has no pin {pin}")

    def pin_net(self, instance, pin):
        bit = self.instances[instance][1].get(pin)
        if bit is None or bit in CONSTANTS:
            return None
        return self.find(bit)

    def is_scan_flop(self, instance):
        pins = self.masters[self.instances[instance][0]]
        return "SI" in pins and "SE" in pins

    def is_plain_flop(self, instance):
        pins = self.masters[self.instances[instance][0]]
        return "D" in pins and "CLK" in pins and ("QN" in pins or "Q" in pins) and "SE" not in pins

    def flop_output(self, instance):
        master, pins = self.instances[instance]
        for pin in ("QN", "Q"):
            if pin in self.masters[master]:
                return pin
        raise Fault(f"scan flop {instance} ({master}) has no output pin")

    # The chain's next stage seen from a net, through buffers and inverters.
    # A plain flop's data pin counts only where no scan stage is reached,
    # since a scan flop's output may also feed plain flops in function.
    def next_stages(self, net):
        found = {}
        plain = {}
        seen = {net}
        queue = [(net, 0, 0)]
        while queue:
            net, parity, cells = queue.pop()
            for instance, pin in self.loads.get(net, []):
                if instance == "port":
                    if pin.startswith("scan_out["):
                        found[("port", pin)] = (parity, cells)
                    continue
                master = self.instances[instance][0]
                if pin == "SI" and self.is_scan_flop(instance):
                    found[(instance, pin)] = (parity, cells)
                elif instance in self.partitions and pin.startswith("scan_in["):
                    found[(instance, pin)] = (parity, cells)
                elif pin == "D" and self.is_plain_flop(instance):
                    plain[(instance, pin)] = (parity, cells)
                elif TRANSPARENT.match(master) and pin == "A":
                    output = self.pin_net(instance, "Y")
                    if output is not None and output not in seen:
                        seen.add(output)
                        queue.append((output, parity ^ bool(INVERTING.match(master)), cells + 1))
        return found or plain

    def clock_root(self, net, cache):
        path = []
        root = None
        while net is not None and net not in cache:
            path.append(net)
            driver = self.drivers.get(net)
            net = None
            if driver is None:
                break
            if driver[0] == "port":
                root = driver[1]
                break
            master = self.instances[driver[0]][0]
            if TRANSPARENT.match(master):
                net = self.pin_net(driver[0], "A")
            elif driver[1] == "GCLK":
                net = self.pin_net(driver[0], "CLK")
            else:
                root = f"{driver[0]} ({master})"
                break
        if net is not None:
            root = cache[net]
        for step in path:
            cache[step] = root
        return root


def trace_chains(design, count):
    chains = []
    faults = []
    on_chain = {}
    clock_cache = {}
    for chain in range(count):
        record = {"chain": chain, "flops": [], "plain": [], "inverters": 0, "cells": 0, "partitions": [],
                  "fault": None}
        chains.append(record)
        net = design.find(f"scan_in[{chain}]")
        parity = 0
        where = f"scan_in[{chain}]"
        try:
            while True:
                stages = design.next_stages(net)
                if not stages:
                    raise Fault(f"chain {chain} is broken after {where}")
                if len(stages) > 1:
                    names = ", ".join(f"{instance}/{pin}" for instance, pin in sorted(stages))
                    raise Fault(f"chain {chain} forks after {where} into {names}")
                (instance, pin), (inverted, cells) = next(iter(stages.items()))
                parity ^= inverted
                record["inverters"] += inverted
                record["cells"] += cells
                if instance == "port":
                    if pin != f"scan_out[{chain}]":
                        raise Fault(f"chain {chain} ends on {pin}")
                    break
                if instance in design.partitions:
                    index = int(pin[len("scan_in["):-1])
                    record["partitions"].append([instance, index])
                    net = design.pin_net(instance, f"scan_out[{index}]")
                    where = f"{instance}/scan_out[{index}]"
                    if net is None:
                        raise Fault(f"chain {chain}: {where} is not connected")
                    continue
                if instance in on_chain:
                    raise Fault(f"chain {chain} reaches {instance} again, which is on chain {on_chain[instance]}")
                on_chain[instance] = chain
                record["flops"].append(instance)
                if pin == "D":
                    record["plain"].append(instance)
                output = design.flop_output(instance)
                parity ^= output == "QN"
                net = design.pin_net(instance, output)
                where = instance
                if net is None:
                    raise Fault(f"chain {chain}: {instance}/{output} is not connected")
        except Fault as fault:
            record["fault"] = str(fault)
            faults.append(str(fault))
        record["parity"] = int(parity)
        roots = set()
        for flop in record["flops"]:
            roots.add(design.clock_root(design.pin_net(flop, "CLK"), clock_cache))
        record["clocks"] = sorted(str(root) for root in roots)
        if len(roots) > 1:
            faults.append(f"chain {chain} mixes clocks: {', '.join(record['clocks'])}")
        elif roots and str(next(iter(roots))) not in design.netlist.ports:
            faults.append(f"chain {chain} is clocked from {record['clocks'][0]}, not from a port")
    return chains, faults, on_chain


def check_rules(design, chains, on_chain, partition_map):
    faults = []
    flops = [name for name in design.instances if design.is_scan_flop(name)]
    missing = [name for name in flops if name not in on_chain]
    if missing:
        faults.append(f"{len(missing)} of {len(flops)} scan flops are on no chain, first {missing[0]}")
    for record in chains:
        if record["fault"] is None and record["parity"]:
            faults.append(f"chain {record['chain']} inverts its input ({len(record['flops'])} flops, "
                          f"{record['inverters']} inverters)")
        expected = partition_map.get(record["chain"], [])
        if record["fault"] is None and record["partitions"] != expected:
            seen = " ".join(f"{name}/scan_in[{index}]" for name, index in record["partitions"]) or "no partition"
            wanted = " ".join(f"{name}/scan_in[{index}]" for name, index in expected) or "no partition"
            faults.append(f"chain {record['chain']} passes {seen}, expected {wanted}")
    return faults, len(flops)


# simulation inputs
def write_cells(platform, path):
    sources = sorted((platform / "verilog" / "stdcell").glob("asap7sc7p5t_*.v"))
    parts = []
    for vt in VT_FLAVOURS:
        for source in sources:
            text = source.read_text()
            # Flop outputs change in the non-blocking region. The kit's tables
            # change them at once, so a flop behind a clock gate, whose edge
            # comes a delta later, took the new value of the flop before it.
            text = re.sub(r"buf \((QN?), (int_fwire_IQN?)\);",
                          r"reg \1_held;\n\talways @(\2) \1_held <= \2;\n\tassign \1 = \1_held;", text)
            parts.append(text.replace(CELL_SUFFIX + "R", CELL_SUFFIX + vt))
    Path(path).write_text("\n".join(parts))
    return "\n".join(parts)


def write_stubs(design, masters, blocks, cell_text, model_names, path):
    # physical-only cells get empty modules, partitions pass their chains through
    defined = set(re.findall(r"^\s*module\s+(\w+)", cell_text, flags=re.M)) | set(model_names)
    used = {}
    for master, pins in design.instances.values():
        used[master] = used.get(master, False) or bool(pins)
    lines = []
    for master, connected in sorted(used.items()):
        if master in defined:
            continue
        if master in blocks and master in {design.instances[name][0] for name in design.partitions}:
            lines += partition_stub(master, masters[master])
        elif not connected:
            lines += [f"module {master};", "endmodule", ""]
        else:
            raise Fault(f"no simulation model of {master}")
    Path(path).write_text("\n".join(lines) + "\n")


def partition_stub(master, pins):
    buses = {}
    for pin, direction in pins.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        name, index = (match.group(1), int(match.group(2))) if match else (pin, None)
        width, _ = buses.get(name, (0, direction))
        buses[name] = (max(width, 0 if index is None else index + 1), direction)
    lines = [f"module {master} ("]
    declarations = []
    for name, (width, direction) in sorted(buses.items()):
        span = f" [{width - 1}:0]" if width else ""
        declarations.append(f"  {direction} wire{span} {name}")
    lines.append(",\n".join(declarations))
    lines.append(");")
    for name, (width, direction) in sorted(buses.items()):
        if direction == "output" and name != "scan_out":
            lines.append(f"  assign {name} = '0;")
    lines.append("  assign scan_out = scan_in;")
    lines += ["endmodule", ""]
    return lines


def write_wrapper(design, clocks, count, path):
    netlist = design.netlist
    lines = [
        "module scan_dut (",
        f"  input wire [{len(clocks) - 1}:0] clocks,",
        "  input wire scan_en,",
        f"  input wire [{count - 1}:0] scan_in,",
        f"  output wire [{count - 1}:0] scan_out",
        ");",
        f"  {netlist.name} dut (",
    ]
    connections = []
    for name, span in sorted(netlist.widths.items()):
        bits = netlist.bits(name, span)
        direction = netlist.ports.get(bits[0])
        if direction is None:
            continue
        if name in clocks:
            value = f"clocks[{clocks.index(name)}]"
        elif name in ("scan_en", "scan_in", "scan_out"):
            value = name
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    lines.append(",\n".join(connections))
    lines += ["  );", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def run(command, log, cwd=None):
    with open(log, "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd).returncode


def seen_delay(stream, chain, margin):
    inputs = [(word >> chain) & 1 for word, _ in stream]
    outputs = [(word >> chain) & 1 for _, word in stream]
    cycles = len(stream)
    for delay in range(cycles - margin):
        for parity in (0, 1):
            if all(outputs[cycle] == inputs[cycle - delay] ^ parity for cycle in range(delay, cycles)):
                return delay, parity
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", help="placed or routed DEF of the level")
    parser.add_argument("--netlist", help="netlist to take instead of one written from the DEF")
    parser.add_argument("--write-netlist", action="store_true", help="only write the netlist from the DEF")
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of a memory or partition")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a memory")
    parser.add_argument("--partition", action="append", default=[],
                        help="INSTANCE=FIRST-LAST: top chains FIRST to LAST pass that partition's chains in order")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--margin", type=int, default=100)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    platform = Path(args.platform)
    report = []
    faults = []
    start = time.time()

    def say(line):
        print(line, flush=True)
        report.append(line)

    # netlist from the database
    netlist_path = out / "netlist.v"
    if args.netlist:
        netlist_path = Path(args.netlist).resolve()
    else:
        if not args.def_file or not Path(args.def_file).exists():
            print(f"scan {args.level}: no DEF {args.def_file}")
            return 1
        environment = {
            "PLATFORM_DIR": str(platform),
            "MACRO_LEFS": " ".join(str(Path(lef).resolve()) for lef in args.macro_lef),
            "DEF": str(Path(args.def_file).resolve()),
            "NETLIST": str(netlist_path),
        }
        command = ["env"] + [f"{key}={value}" for key, value in environment.items()]
        command += [args.openroad, "-threads", str(args.threads), "-exit", str(ROOT / "scripts" / "scan_shift.tcl")]
        netlist_path.unlink(missing_ok=True)
        if run(command, out / "netlist.log") != 0 or not netlist_path.exists():
            print(f"scan {args.level}: netlist not written, see {out / 'netlist.log'}")
            return 1
        if args.write_netlist:
            print(f"scan {args.level}: netlist {netlist_path}")
            return 0
    say(f"scan {args.level}: netlist {netlist_path}")

    # trace
    try:
        masters, blocks = read_lef_pins(kit_lefs(platform) + args.macro_lef)
        design = Design(Netlist(netlist_path), masters, blocks)
    except (Fault, IndexError, ValueError) as fault:
        print(f"scan {args.level}: {fault}")
        return 1
    count = sum(1 for bit in design.netlist.ports if bit.startswith("scan_in["))
    if count == 0 or count != sum(1 for bit in design.netlist.ports if bit.startswith("scan_out[")):
        print(f"scan {args.level}: scan ports missing or unequal")
        return 1
    partition_map = {}
    for entry in args.partition:
        instance, span = entry.split("=")
        first, last = (int(value) for value in span.split("-"))
        for chain in range(first, last + 1):
            partition_map[chain] = [[instance, chain - first]]
    writer_log = netlist_path.with_suffix(".log")
    if writer_log.exists():
        for line in writer_log.read_text().splitlines():
            if line.startswith("name clash:"):
                design.clashes.append(line[len("name clash: "):])
    chains, trace_faults, on_chain = trace_chains(design, count)
    rule_faults, flop_count = check_rules(design, chains, on_chain, partition_map)
    faults += design.clashes + trace_faults + rule_faults
    (out / "chains.json").write_text(json.dumps(chains, indent=1) + "\n")
    say(f"scan {args.level}: {count} chains, {flop_count} scan flops, {len(on_chain) - sum(len(r['plain']) for r in chains)} on chains")
    for fault in design.clashes:
        say(f"FAULT netlist: {fault}")
    for fault in trace_faults + rule_faults:
        say(f"FAULT trace: {fault}")

    # simulation
    clocks = sorted({record["clocks"][0] for record in chains if len(record["clocks"]) == 1})
    if not clocks:
        clocks = ["clk"]
    usable = all(record["fault"] is None for record in chains) and all(
        len(record["clocks"]) <= 1 for record in chains)
    results = {}
    if usable:
        try:
            cell_text = write_cells(platform, out / "cells.v")
            models = [Path(model).resolve() for model in args.model]
            model_names = [name for model in models for name in re.findall(r"^\s*module\s+(\w+)", model.read_text(), re.M)]
            write_stubs(design, masters, blocks, cell_text, model_names, out / "stubs.v")
            write_wrapper(design, clocks, count, out / "scan_dut.sv")
        except Fault as fault:
            print(f"scan {args.level}: {fault}")
            return 1
        with open(out / "chains.hex", "w") as info:
            for record in chains:
                info.write(f"{record['parity']:x}{len(record['flops']):08x}\n")
        build = out / "obj"
        command = [
            args.verilator, "--binary", "--timing", "-j", str(args.threads),
            "--top-module", "scan_tb", "--timescale", "1ns/1ps", "--Mdir", str(build),
            "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN",
            "--x-assign", "unique", "--x-initial", "unique",
            "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
            f"-GCHAINS={count}", f"-GCLOCKS={len(clocks)}", f"-GMARGIN={args.margin}",
            str(TESTBENCH), str(out / "scan_dut.sv"), str(out / "stubs.v"), str(netlist_path),
            str(out / "cells.v"),
        ] + [str(model) for model in models]
        began = time.time()
        if run(command, out / "build.log") != 0:
            print(f"scan {args.level}: simulation build failed, see {out / 'build.log'}")
            return 1
        say(f"scan {args.level}: simulation built in {time.time() - began:.0f} s")
        began = time.time()
        command = [str(build / "Vscan_tb"), f"+chains={out / 'chains.hex'}", f"+stream={out / 'stream.txt'}",
                   "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
        code = run(command, out / "sim.log")
        say(f"scan {args.level}: shifted in {time.time() - began:.0f} s")
        sim_text = (out / "sim.log").read_text()
        for match in re.finditer(r"^chain (\d+) length (\d+) parity (\d+) compared (\d+) mismatches (\d+)",
                                 sim_text, re.M):
            chain, length, parity, compared, mismatches = (int(value) for value in match.groups())
            results[chain] = (compared, mismatches)
        if code != 0 or "SCAN PASS" not in sim_text or len(results) != count:
            faults.append("simulation did not pass")
            say(f"FAULT simulation: exit {code}, see {out / 'sim.log'}")
        stream = []
        if (out / "stream.txt").exists():
            for line in (out / "stream.txt").read_text().split("\n"):
                if line.strip():
                    words = line.split()
                    stream.append((int(words[0], 16), int(words[1], 16)))
        for chain, (compared, mismatches) in sorted(results.items()):
            if mismatches:
                seen = seen_delay(stream, chain, args.margin) if stream else None
                text = "no delay fits" if seen is None else f"seen delay {seen[0]}, parity {seen[1]}"
                faults.append(f"chain {chain} mismatches")
                say(f"FAULT simulation: chain {chain}: {mismatches} of {compared} bits differ, {text}")
    else:
        faults.append("simulation skipped")
        say(f"FAULT simulation: not run, since a chain could not be traced")

    # table
    say("")
    say(f"{'chain':>5}  {'clock':<8} {'scan':>5} {'plain':>5} {'cells':>5} {'inv':>4} {'parity':>6} "
        f"{'compared':>8} {'result':<6}  path")
    for record in chains:
        chain = record["chain"]
        compared, mismatches = results.get(chain, (0, None))
        bad = record["fault"] or mismatches or record["parity"] or any(
            fault.startswith(f"chain {chain} ") for fault in faults)
        result = "FAIL" if bad or mismatches is None else "pass"
        if record["partitions"]:
            path = " ".join(f"{name}/scan_in[{index}]" for name, index in record["partitions"])
        elif record["flops"]:
            path = f"{record['flops'][0]} .. {record['flops'][-1]}"
        else:
            path = record["fault"] or ""
        clock = record["clocks"][0] if len(record["clocks"]) == 1 else ("-" if not record["clocks"] else "mixed")
        plain = len(record["plain"])
        say(f"{chain:>5}  {clock:<8} {len(record['flops']) - plain:>5} {plain:>5} {record['cells']:>5} "
            f"{record['inverters']:>4} {record['parity']:>6} {compared:>8} {result:<6}  {path}")
    verdict = "FAIL" if faults else "PASS"
    say("")
    say(f"scan {args.level}: {verdict} ({time.time() - start:.0f} s)")
    (out / "report.txt").write_text("\n".join(report) + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
