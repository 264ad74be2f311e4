#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
CHECK = HERE.parent.parent / "scripts" / "check_resets.py"
KIT_GROUPS = ("SEQ", "INVBUF", "SIMPLE")
TIME_LIMIT = 300

PASSES, FINDS, ERRORS = 0, 1, 2

CASES = [
    # old core pipeline, one station
    ("station_fanout", "station_fanout.v", ["--reset", "rst_n", "--box", "alc"], FINDS, [
        r"^FINDING flip-flop rst_station_n_reg samples asynchronously asserted net core_sync_qn "
        r"\(QN of u_core_reset\.rst_sync_n_reg\) and drives the data inputs of 6 flip-flops: "
        r"rst_alc_n_reg, rst_slice_n_reg\[0\], rst_slice_n_reg\[1\], rst_slice_n_reg\[2\], "
        r"rst_slice_n_reg\[3\], rst_strip_n_reg$",
        r"^reset check FAIL: 1 finding;",
    ]),
    # old register port
    ("register_port", "register_port.v", ["--reset", "rst_reg_n"], FINDS, [
        r"^FINDING asynchronously asserted net reg_sync_qn \(QN of u_reg_reset\.rst_sync_n_reg, from rst_reg_n\) "
        r"is sampled by 3 flip-flops: u_reg_port\.rac_req_reg, u_reg_port\.reg_ack_reg, u_reg_port\.state_reg$",
        r"^FINDING flip-flop u_reg_reset\.rst_sync_n_reg samples asynchronously asserted net meta_qn .* "
        r"drives the data inputs of 3 flip-flops",
        r"^reset check FAIL: 2 findings;",
    ]),
    # two-stage synchronizers
    ("synchronizer", "synchronizer.v",
     ["--reset", "rst_n", "--reset", "rst_reg_n", "--box", "alc", "--box", "slice",
      "--ports", "alc_ports.sv", "--liberty", "slice_view.lib"], PASSES, [
        r"^reset check PASS: 0 findings; asynchronously asserted nets: 1 from rst_n, 1 from rst_reg_n; "
        r"2 sampling flip-flops;",
    ]),

    # inputs that stop the check
    ("no_synchronizer", "no_synchronizer.v", ["--reset", "rst_n"], ERRORS, [
        r"^reset check ERROR: reset port rst_n reaches no synchronizer",
    ]),
    ("unknown_cell", "unknown_cell.v", ["--reset", "rst_n"], ERRORS, [
        r"^reset check ERROR: no Liberty description of SYNCx2_ASAP7_75t_R$",
    ]),
    ("unparsed", "unparsed.v", ["--reset", "rst_n"], ERRORS, [
        r"^reset check ERROR: .*unparsed\.v:8: unparsed netlist statement at 'supply0'$",
    ]),
    ("missing_netlist", "absent.v", ["--reset", "rst_n"], ERRORS, [
        r"^reset check ERROR: cannot read .*absent\.v",
    ]),
    ("missing_liberty", "synchronizer.v",
     ["--reset", "rst_n", "--box", "alc", "--box", "slice", "--ports", "alc_ports.sv", "--liberty", "absent.lib"],
     ERRORS, [
        r"^reset check ERROR: cannot read absent\.lib",
    ]),
    ("unknown_port", "synchronizer.v",
     ["--reset", "rst_core_n", "--box", "alc", "--box", "slice", "--ports", "alc_ports.sv", "--liberty", "slice_view.lib"],
     ERRORS, [
        r"^reset check ERROR: reset port rst_core_n is not a port of module kelowna$",
    ]),
    ("box_without_pins", "synchronizer.v",
     ["--reset", "rst_n", "--box", "alc", "--box", "slice", "--liberty", "slice_view.lib"], ERRORS, [
        r"^reset check ERROR: box alc has no pin directions",
    ]),
]


def kit_libraries(platform):
    libraries = []
    for group in KIT_GROUPS:
        found = sorted(glob.glob(os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_{group}_RVT_SS_nldm_*.lib*")))
        if not found:
            sys.exit(f"no {group} RVT SS Liberty under {platform}/lib/NLDM")
        libraries.append(found[0])
    return libraries


def run_case(case, libraries, out):
    name, netlist, options, expected, patterns = case
    command = [sys.executable, str(CHECK), "--netlist", netlist, "--liberty", *libraries, *options]
    try:
        result = subprocess.run(command, cwd=HERE, capture_output=True, text=True, timeout=TIME_LIMIT,
                                env={**os.environ, "PYTHONDONTWRITEBYTECODE": "1"})
    except subprocess.TimeoutExpired:
        return [f"no answer in {TIME_LIMIT} s"], ""
    output = result.stdout + result.stderr
    if out:
        (out / f"{name}.log").write_text(output)
    problems = []
    if result.returncode != expected:
        problems.append(f"exit {result.returncode}, expected {expected}")
    for pattern in patterns:
        if not re.search(pattern, result.stdout, re.M):
            problems.append(f"no line matches {pattern!r}")
    return problems, output


def main():
    parser = argparse.ArgumentParser(description="Run the reset check on its fixtures.")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--out", help="folder for each case's output")
    arguments = parser.parse_args()

    libraries = kit_libraries(arguments.platform)
    out = Path(arguments.out) if arguments.out else None
    if out:
        out.mkdir(parents=True, exist_ok=True)

    passed = failed = 0
    for case in CASES:
        problems, output = run_case(case, libraries, out)
        if problems:
            failed += 1
            print(f"FAIL {case[0]}: {'; '.join(problems)}")
            for line in output.splitlines()[-10:]:
                print(f"  | {line}")
        else:
            passed += 1
            print(f"pass {case[0]}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
