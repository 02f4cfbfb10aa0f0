#!/usr/bin/env python3
"""Build and run the unit tests of the ring node, configuration, resets and tone input."""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
VERILATOR = ["verilator", "--binary", "--timing", "-j", "4", "--build-jobs", "4",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD"]


def write_cell_models(path):
    # the kit models the clock gate only in its RVT flavour
    stdcell = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    with open(os.path.join(stdcell, "asap7sc7p5t_SEQ_RVT_TT_220101.v")) as handle:
        sequential = handle.read()
    with open(os.path.join(stdcell, "asap7sc7p5t_INVBUF_RVT_TT_201020.v")) as handle:
        buffers = handle.read()
    gate = re.search(r"^module ICGx1_ASAP7_75t_R\b.*?^endmodule", sequential, re.S | re.M).group(0)
    latch = re.search(r"^primitive altos_latch \(.*?^endprimitive", buffers, re.S | re.M).group(0)
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/10ps\n")
        handle.write(gate.replace("ICGx1_ASAP7_75t_R", "ICGx1_ASAP7_75t_L") + "\n\n")
        handle.write(latch + "\n")


def rtl(*names):
    return [os.path.join(ROOT, "rtl", name) for name in names]


def unit(*names):
    return [os.path.join(ROOT, "tests", "unit", name) for name in names]


def build(top, sources, folder):
    command = VERILATOR + ["--top-module", top, "--Mdir", folder] + sources
    with open(folder + ".log", "w") as log:
        subprocess.run(command, check=True, stdout=log, stderr=subprocess.STDOUT)
    return os.path.join(folder, "V" + top)


def run(binary, arguments, log):
    result = subprocess.run([binary] + arguments, capture_output=True, text=True)
    with open(log, "w") as handle:
        handle.write(result.stdout)
    verdict = [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL"))]
    return verdict[-1] if verdict else "FAIL no verdict"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3, 4, 5])
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "ring", "unit"))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    cells = os.path.join(arguments.out, "cells.v")
    write_cell_models(cells)

    tone_in = build("tone_in_tb", [cells] + rtl("mudet_pkg.sv", "clock_gate.sv", "mudet_tone_in.sv") + unit("tone_in_tb.sv"),
                    os.path.join(arguments.out, "tone_in"))

    # the synchronizer is replaced by a model whose first stage resolves a change one cycle late at random
    ring = build("ring_tb", [cells] + rtl("mudet_pkg.sv", "clock_gate.sv", "mudet_reset.sv", "mudet_ring.sv", "mudet_cfg.sv")
                 + unit("sync_2ff_random.sv", "ring_copy.sv", "ring_tb.sv"), os.path.join(arguments.out, "ring"))

    # four-state check with Icarus: nothing that control reads is unknown after both resets
    reset_x = os.path.join(arguments.out, "reset_x.vvp")
    with open(reset_x + ".log", "w") as log:
        subprocess.run(["iverilog", "-g2012", "-o", reset_x, cells]
                       + rtl("mudet_pkg.sv", "clock_gate.sv", "sync_2ff.sv", "mudet_reset.sv", "mudet_ring.sv", "mudet_cfg.sv",
                             "mudet_tone_in.sv") + unit("ring_copy.sv", "reset_x_tb.sv"),
                       check=True, stdout=log, stderr=subprocess.STDOUT)
    verdict = run("vvp", ["-n", reset_x], os.path.join(arguments.out, "reset_x.txt"))
    print(verdict)
    failed = not verdict.startswith("PASS")

    for seed in arguments.seeds:
        for name, binary, extra in (("tone_in", tone_in, []),
                                    ("ring", ring, ["+verilator+seed+%d" % seed, "+verilator+rand+reset+2"])):
            verdict = run(binary, ["+seed=%d" % seed] + extra, os.path.join(arguments.out, "%s_%d.txt" % (name, seed)))
            print("seed %d: %s" % (seed, verdict))
            failed = failed or not verdict.startswith("PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
