#!/usr/bin/env python3
"""Hold buffers of a routed top, counted by the sink at the end of each chain."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

HOLD = re.compile(r"hold\d+$")


def read_nets(text):
    """Each net's connections as (instance or PIN, pin) pairs, and the cells' masters."""
    masters = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit("hold_sinks: the DEF has no COMPONENTS section")
    for match in re.finditer(r"^\s*- (\S+) (\S+)", section.group(1), re.M):
        masters[match.group(1).replace("\\", "")] = match.group(2)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        sys.exit("hold_sinks: the DEF has no NETS section")
    nets = []
    for block in section.group(1).split("\n    - ")[1:]:
        head = block.split("+", 1)[0]
        pairs = [(owner.replace("\\", ""), pin) for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        nets.append(pairs)
    return masters, nets


def sink_group(owner, pin):
    if owner == "PIN":
        match = re.match(r"(opnd_data|opnd_valid)_s(\d)", pin)
        if match:
            return f"operand outputs of slice {match.group(2)}"
        return "other output ports"
    if re.match(r"u_(slice\d|alc)$", owner):
        return "partition input pins"
    if owner.startswith("scan") or pin in ("SI", "SE"):
        return "scan paths"
    if re.match(r"(u_reg_port|u_core_reset|u_reg_reset|cload_|cl_|reg_)", owner):
        return "registers of the left edge"
    if owner.startswith("site_"):
        return "site registers of the strip"
    return "the rest"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    masters, nets = read_nets(Path(args.def_file).read_text())
    holds = {name for name in masters if HOLD.match(name)}
    if not holds:
        sys.exit("hold_sinks: no hold buffers in the DEF")

    # Repair and port buffers behind a chain pass it on to their own loads.
    passing = {name for name, master in masters.items()
               if name in holds or (re.match(r"(output|load_slew|rebuffer)\d+$", name) and master.startswith("BUF"))}

    # the loads of each such buffer's output net
    loads = {}
    for pairs in nets:
        drivers = [owner for owner, pin in pairs if owner in passing and pin == "Y"]
        if drivers:
            loads[drivers[0]] = [(owner, pin) for owner, pin in pairs if owner != drivers[0]]
    missing = holds - set(loads)
    if missing:
        sys.exit(f"hold_sinks: {len(missing)} hold buffers drive no net, such as {sorted(missing)[0]}")

    counts = Counter()
    for name in sorted(holds):
        seen = set()
        current = name
        group = None
        while group is None:
            if current in seen:
                sys.exit(f"hold_sinks: a loop of hold buffers through {current}")
            seen.add(current)
            if current not in loads:
                sys.exit(f"hold_sinks: {current} drives no net")
            sinks = [pair for pair in loads[current] if pair[0] not in passing]
            if sinks:
                group = sink_group(*sinks[0])
            elif not loads[current]:
                sys.exit(f"hold_sinks: {current} drives no load")
            else:
                current = loads[current][0][0]
        counts[group] += 1

    print(f"hold buffers {len(holds)}")
    for group, count in sorted(counts.items(), key=lambda item: (-item[1], item[0])):
        print(f"{group}: {count}")


if __name__ == "__main__":
    main()
