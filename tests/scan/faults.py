#!/usr/bin/env python3
"""Broken copies of a good netlist, each of which the scan shift check must refuse."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path


def statement(text, instance):
    start = text.find(f" {instance} ")
    if start < 0:
        raise SystemExit(f"faults: no instance {instance} in the netlist")
    end = text.index(");", start) + 2
    return start, end


def connection(text, instance, pin):
    start, end = statement(text, instance)
    match = re.search(rf"\.{pin}\(([^()]*)\)", text[start:end])
    if match is None:
        raise SystemExit(f"faults: {instance} has no pin {pin}")
    return match.group(1)


def connect(text, instance, pin, net):
    start, end = statement(text, instance)
    body, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({net})", text[start:end])
    if count != 1:
        raise SystemExit(f"faults: {instance}/{pin} not patched")
    return text[:start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command

    good = Path(args.netlist).read_text()
    out = Path(args.out)

    def check(name, text):
        folder = out / name
        folder.mkdir(parents=True, exist_ok=True)
        netlist = folder / "netlist.v"
        netlist.write_text(text)
        with open(folder / "run.log", "w") as log:
            code = subprocess.run(command + ["--netlist", str(netlist), "--out", str(folder)],
                                  stdout=log, stderr=subprocess.STDOUT).returncode
        return code, (folder / "run.log").read_text(), folder

    # the unchanged netlist must pass, so that each failure below is its patch's
    code, output, folder = check("control", good)
    if code != 0:
        print(f"control: the unchanged netlist fails, see {folder / 'run.log'}")
        return 1
    print("control: the unchanged netlist passes")
    chain = json.loads((folder / "chains.json").read_text())[0]["flops"]
    middle = len(chain) // 2
    first, second = chain[middle], chain[middle + 1]

    # name, patched netlist, what the check must report
    cases = []

    # Two neighbours exchange their scan inputs: the first then loops on
    # itself and drops out of the chain, which becomes one flop shorter.
    text = connect(good, first, "SI", connection(good, second, "SI"))
    text = connect(text, second, "SI", connection(good, first, "SI"))
    cases.append(("swapped", text, "scan flops are on no chain"))

    # One flop in the middle of a chain loses its scan enable. The trace
    # still finds the chain, and only the shift shows the fault.
    text = connect(good, first, "SE", "1'b0")
    cases.append(("enable", text, "FAULT simulation: chain 0:"))

    caught = 0
    for name, text, expected in cases:
        if text == good:
            print(f"fault {name}: patch made no change")
            continue
        code, output, folder = check(name, text)
        lines = [line for line in output.splitlines() if line.startswith("FAULT")]
        if code != 0 and expected in output:
            caught += 1
            print(f"fault {name}: caught")
            for line in lines[:3]:
                print(f"  {line}")
        else:
            print(f"fault {name}: NOT caught (exit {code}), see {folder / 'run.log'}")
    print(f"{caught} of {len(cases)} faults caught")
    return 0 if caught == len(cases) else 1


if __name__ == "__main__":
    sys.exit(main())
