#!/usr/bin/env python3
"""Inputs that the target checks must refuse, each for the stated reasons, and some that they must take."""

import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
PNR = os.path.join(HERE, "pnr")
BENCH = os.path.join(HERE, "bench")

# name, arguments, exit status, lines that must be printed
CASES = [
    # The allocator's placed DEF would fail both checks, so passing on it
    # shows that its final DEF was read.
    ("slvt", ["slvt", "--pnr", PNR, "--levels", "slice", "alc", "kelowna"], 1, [
        "FAIL slvt: slice has 62.5% SLVT cells, above 32%",
        "slvt: alc, final DEF",
        "FAIL slvt: kelowna has neither a final nor a placed DEF",
    ]),
    ("utilization", ["utilization", "--pnr", PNR, "--platform", PLATFORM, "--levels", "slice", "alc"], 1, [
        "FAIL utilization: slice is 65.6% used, above its routed target of 56%",
        "utilization: alc, final DEF",
    ]),
    ("latency above the limits", ["latency", "--logs", os.path.join(BENCH, "bad")], 1, [
        "FAIL latency: run test=masks did not pass, so its figures are not taken",
        "FAIL latency: a result reaches an operand 4 edges after it is sampled, above 3",
        "FAIL latency: 1 runs print no input-to-operand latency, such as test=splits",
        "FAIL latency: a pair reaches the operand outputs 11 edges after its input, above 10",
    ]),
    ("latency not printed", ["latency", "--logs", os.path.join(BENCH, "silent")], 1, [
        "FAIL latency: the testbench prints no latency from pair input to operand output",
    ]),
    ("latency without logs", ["latency", "--logs", os.path.join(BENCH, "none")], 1, [
        "FAIL latency: no testbench run logs",
    ]),
    ("latency within the limits", ["latency", "--logs", os.path.join(BENCH, "good")], 0, [
        "latency: passed",
    ]),
    ("ir", ["ir", "--signoff", os.path.join(HERE, "signoff"), "--top", "kelowna",
            "--partitions", "slice", "alc", "partial"], 1, [
        "FAIL ir: no sign-off report",
        "FAIL ir: %s has no ir_drop_pct figure (verdict PARTIAL)" % os.path.join(HERE, "signoff", "partial", "report.json"),
        "FAIL ir: kelowna and slice drop 3.300% together, above 3.0%",
    ]),
    ("ir within the limit", ["ir", "--signoff", os.path.join(HERE, "signoff_good"), "--top", "kelowna",
                             "--partitions", "slice", "alc"], 0, [
        "ir: kelowna and alc together 2.500% (limit 3.0%)",
        "ir: passed",
    ]),
]


def main():
    passed = failed = 0
    for name, arguments, status, expected in CASES:
        result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "check_targets.py"), *arguments],
                                capture_output=True, text=True)
        lines = result.stdout.splitlines()
        missing = [line for line in expected if not any(seen.startswith(line) for seen in lines)]
        if result.returncode == status and not missing:
            passed += 1
            print("ok   %s: exit %d with %d expected lines" % (name, status, len(expected)))
        else:
            failed += 1
            print("FAIL %s: exit %d, expected %d" % (name, result.returncode, status))
            for line in missing:
                print("     not reported: %s" % line)
            print(result.stdout + result.stderr)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
