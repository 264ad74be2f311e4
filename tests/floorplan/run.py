#!/usr/bin/env python3
"""Bad floorplans that the floorplan check must refuse, each for the stated reasons."""

import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

SLICE = ["--level", "slice", "--def", os.path.join(HERE, "bad_slice.def"),
         "--limits", os.path.join(ROOT, "signoff", "slice.limits.toml")]
TOP = ["--level", "kelowna", "--def", os.path.join(HERE, "bad_top.def"),
       "--limits", os.path.join(ROOT, "signoff", "kelowna.limits.toml"),
       "--macro-lef", os.path.join(HERE, "partitions.lef")]
MIRROR = ["--level", "kelowna", "--def", os.path.join(HERE, "bad_mirror.def"),
          "--limits", os.path.join(ROOT, "signoff", "kelowna.limits.toml"),
          "--macro-lef", os.path.join(HERE, "partitions.lef")]

# name, arguments, flow settings, reasons that must be given, words that no
# reason may contain
CASES = [
    ("bad placed slice", SLICE, os.path.join(ROOT, "flow"), [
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
    ], []),
    ("bad flow settings", SLICE, os.path.join(HERE, "bad_flow"), [
        "FAIL layers: the flow routes up to M7 where the limit is M6",
        "FAIL chains: the flow stitches 3 chains where 4 are planned",
    ], []),
    # Slices 1 and 2 are mirrored the wrong way round, the strip is the
    # 15.12 um of the first top floorplan, and scan_in[0] passes two pipeline
    # flip-flops on its way to slice 0, which is allowed.
    ("bad placed top", TOP, os.path.join(ROOT, "flow"), [
        "FAIL notch: no routing obstruction covers the notch on M8",
        "FAIL notch: 1 instances stand in the notch, such as stray_buffer",
        "FAIL notch: 1 rows reach into the notch, the first at y 35.100 um",
        "FAIL notch: 1 pins lie inside the notch, such as cload_valid",
        "FAIL notch: 1 wires or vias enter the notch on M9, such as net VDD",
        "FAIL grid: the die's height 42.390 um is no even number of rows",
        "FAIL grid: the alc is 6.966 um wide, no multiple of 1.728 um",
        "FAIL grid: the alc is 10.530 um high, no even number of rows",
        "FAIL tracks: the M5 tracks along x are offset 0.012 um pitch 0.048 um where every level has offset 0.015 um",
        "FAIL grid: u_alc stands at x 19.062 um, off the 1.728 um grid",
        "FAIL grid: u_alc stands at y 30.510 um, not on a row pair",
        "FAIL partitions: u_slice1 is placed R0, not MY",
        "FAIL partitions: u_slice2 is placed MY, not R0",
        "FAIL channels: the channel between u_slice2 and u_slice3 is 13.824 um wide, above 12 um",
        "FAIL strip: the strip is 15.120 um high between the slices' upper edge and the notch, above 12 um",
        "FAIL pins: 1 ports have no planned edge, such as test_mode",
        "FAIL pins: 3 ports on the wrong edge, such as seq_stall (not on the notch edge)",
        "FAIL pins: 2 operand or result ports lie outside their slice's width, such as opnd_data_s1[0]",
        "FAIL layers: 1 ports above M7, such as reg_ack",
        "FAIL layers: 1 signal wires above M7, such as net n_high on M8",
        "FAIL chains: 30 partition scan paths reach nothing, such as scan_in[2] to u_slice0/scan_in[2]",
        "FAIL chains: 2 partition scan paths are wired to other pins, such as scan_in[1] to u_slice0/scan_in[1]",
        "FAIL chains: 1 partition scan paths invert, such as scan_in[4] to u_slice1/scan_in[0]",
        "FAIL chains: scan pipeline flip-flop pipeline_16a is clocked by clk_reg, not clk",
        "FAIL chains: 1 flip-flops have no scan, such as plain_flop",
        "FAIL chains: 1 reset synchronizer flip-flops are scanned, such as u_reg_reset.meta",
        "FAIL chains: 1 scan flops have no scan_en on SE, such as t19a",
        "FAIL chains: chain 18 of clk holds 1 flip-flops of another clock, such as t18b (clk_reg)",
        "FAIL chains: chain 19 does not reach scan_out[19]",
    ], ["pipeline_a", "pipeline_b", "scan_in[0] to", "scan_out[0]", "u_slice3 is placed", "u_core_reset"]),
    # Slice 1 stands 0.018 um left of the grid, which is allowed, and slice
    # 3 on the grid itself, where its mirrored pins fall between the tracks.
    ("mirrored slice off the tracks", MIRROR, os.path.join(ROOT, "flow"), [
        "FAIL grid: u_slice3 stands at x 93.312 um, not 0.018 um left of the 1.728 um grid",
        "FAIL tracks: u_slice3's M3 pins miss the top's tracks by 0.018 um",
        "FAIL tracks: u_slice3's M5 pins miss the top's tracks by 0.018 um",
    ], ["u_slice1 stands", "u_slice1's", "u_slice0's", "u_slice2's", "u_alc", "tracks along x"]),
    ("bad top flow settings", TOP, os.path.join(HERE, "bad_flow"), [
        "FAIL layers: the flow routes up to M9 where the limit is M7",
        "FAIL chains: the flow stitches clk [18] clk_reg [19, 20] where the plan has clk chains 18 and 19",
    ], []),
]


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    passed = failed = 0
    for name, arguments, flow, expected, absent in CASES:
        result = subprocess.run(
            [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"), *arguments,
             "--platform", platform, "--flow", flow],
            capture_output=True, text=True)
        lines = result.stdout.splitlines()
        missing = [line for line in expected if not any(seen.startswith(line) for seen in lines)]
        wrong = [seen for seen in lines if seen.startswith("FAIL") and any(word in seen for word in absent)]
        if result.returncode == 1 and not missing and not wrong:
            passed += 1
            print("ok   %s: refused with %d expected reasons" % (name, len(expected)))
        else:
            failed += 1
            print("FAIL %s: exit %d" % (name, result.returncode))
            for line in missing:
                print("     not reported: %s" % line)
            for line in wrong:
                print("     reported wrongly: %s" % line)
            print(result.stdout + result.stderr)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
