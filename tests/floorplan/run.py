#!/usr/bin/env python3
"""Bad floorplans that the floorplan check must refuse, each for the stated reasons."""

import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

CASES = [
    ("bad placed slice", os.path.join(ROOT, "flow"), [
        "FAIL outline: width 100.000 um is no multiple of 1.728 um",
        "FAIL outline: height 50.000 um is no even number of rows",
        "FAIL utilization:",
        "FAIL keepout: 1 cells lie within 1.0 um of a macro, such as flop_a",
        "FAIL keepout: a row at y 16.200 um runs into a macro's keep-out",
        "FAIL macros: 2 register-file macros where 16 are planned",
        "FAIL macros: g_pixel[0].u_pixel.g_macro[0].u_ram.u_macro has its pins on the left, away from its pair's channel",
        "FAIL pins: 1 ports on the wrong edge, such as issue_ctl[0] (bottom, not top)",
        "FAIL pins: 1 operand or result pins lie outside their lane, such as opnd_data[1535]",
        "FAIL pins: the clock pin is not at the centre of the upper edge",
        "FAIL layers: 1 ports above M6, such as res_data[0]",
        "FAIL chains: 1 flip-flops have no scan, such as flop_c",
        "FAIL chains: 1 scan flops have no scan_en on SE, such as flop_b",
        "FAIL chains: 1 clock gates have no scan_en on their test pin, such as gate_a",
        "FAIL chains: chain 0 does not reach scan_out[0]",
        "FAIL chains: 1 scan flops are on no chain, such as flop_b",
    ]),
    ("bad flow settings", os.path.join(HERE, "bad_flow"), [
        "FAIL layers: the flow routes up to M7 where the limit is M6",
        "FAIL chains: the flow stitches 3 chains where 4 are planned",
    ]),
]


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    passed = failed = 0
    for name, flow, expected in CASES:
        result = subprocess.run(
            [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"), "--level", "slice",
             "--def", os.path.join(HERE, "bad_slice.def"), "--platform", platform, "--flow", flow,
             "--limits", os.path.join(ROOT, "signoff", "slice.limits.toml")],
            capture_output=True, text=True)
        lines = result.stdout.splitlines()
        missing = [line for line in expected if not any(seen.startswith(line) for seen in lines)]
        if result.returncode == 1 and not missing:
            passed += 1
            print("ok   %s: refused with %d expected reasons" % (name, len(expected)))
        else:
            failed += 1
            print("FAIL %s: exit %d" % (name, result.returncode))
            for line in missing:
                print("     not reported: %s" % line)
            print(result.stdout + result.stderr)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
