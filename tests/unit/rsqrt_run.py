#!/usr/bin/env python3
"""Run rsqrt_tb on Verilator against model/rsqrt.py."""

import argparse
import os
import random
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import rsqrt
import rsqrt_table

VALUE_MAX = (1 << rsqrt.VALUE_BITS) - 1


def edge_values():
    values = {0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 15, 16, 17, VALUE_MAX}
    for bit in range(rsqrt.VALUE_BITS):
        for offset in (-1, 0, 1):
            values.add((1 << bit) + offset)

    # both sides of every segment start, for a low, a middle and the top shift
    for shift in (3, 12, 25):
        for index in range(rsqrt.SEGMENT_FIRST, rsqrt.SEGMENT_LAST + 1):
            start = index << (2 * shift - rsqrt.SEGMENT_BITS)
            for offset in (-1, 0, 1):
                values.add(start + offset)

    # both sides of every fraction step in the first and last segment
    shift = 8
    for index in (rsqrt.SEGMENT_FIRST, rsqrt.SEGMENT_LAST - 1):
        for fraction in range(1 << rsqrt.FRACTION_BITS):
            start = ((index << rsqrt.FRACTION_BITS) + fraction) << (2 * shift - rsqrt.WINDOW_BITS + 2)
            values.add(start)
            values.add(start - 1)
    return sorted(value for value in values if 0 <= value <= VALUE_MAX)


def random_value(generator):
    width = generator.randint(1, rsqrt.VALUE_BITS)
    return generator.randint(1 << (width - 1), (1 << width) - 1)


def write_vectors(path, count, seed):
    generator = random.Random(seed)
    lines = []

    def issue(value):
        mantissa, shift = rsqrt.rsqrt(value)
        lines.append("issue %x %x %x" % (value, mantissa, shift))

    for value in edge_values():
        issue(value)

    for _ in range(count):
        choice = generator.random()
        if choice < 0.05:
            lines.append("idle %d" % generator.randint(1, 8))
        elif choice < 0.06:
            lines.append("reset %d" % generator.randint(1, 3))
        issue(random_value(generator))

    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return sum(line.startswith("issue") for line in lines)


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
        handle.write(gate.replace("ICGx1_ASAP7_75t_R", "ICGx1_ASAP7_75t_L") + "\n\n")
        handle.write(latch + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--count", type=int, default=50000, help="random values")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    work = os.path.join(ROOT, "build", "rsqrt", "unit")
    os.makedirs(work, exist_ok=True)

    table = os.path.join(ROOT, "rtl", "mudet_rsqrt_table.sv")
    with open(table) as handle:
        if handle.read() != rsqrt_table.render():
            print("rsqrt: rtl/mudet_rsqrt_table.sv differs from model/rsqrt_table.py")
            return 1

    bound, unclamped = rsqrt.error_bound()
    print("rsqrt: error bound %.4f LSB (%.4f LSB where the clamp plays no part)" % (bound, unclamped))
    if bound > 1.0:
        return 1

    vectors = os.path.join(work, "vectors.txt")
    issued = write_vectors(vectors, arguments.count, arguments.seed)
    print("rsqrt: %d values issued, results in flight at a reset are dropped" % issued)
    cells = os.path.join(work, "cells.v")
    write_cell_models(cells)

    sources = [os.path.join(ROOT, "rtl", name) for name in
               ("mudet_pkg.sv", "clock_gate.sv", "mudet_rsqrt_table.sv", "mudet_rsqrt.sv")]
    sources += [cells, os.path.join(ROOT, "tests", "unit", "rsqrt_tb.sv")]
    build = ["verilator", "--binary", "--timing", "-j", "4", "--build-jobs", "4",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
             "--top-module", "rsqrt_tb", "--Mdir", os.path.join(work, "obj"), "-o", "rsqrt_tb"]
    subprocess.run(build + sources, check=True, stdout=subprocess.DEVNULL)

    run = subprocess.run([os.path.join(work, "obj", "rsqrt_tb"), "+vectors=" + vectors],
                         check=True, capture_output=True, text=True)
    for line in run.stdout.splitlines():
        if not line.startswith("- "):
            print(line)
    summary = re.search(r"^rsqrt: (\d+) passed, (\d+) failed$", run.stdout, re.M)
    if not summary:
        return 1
    passed, failed = int(summary.group(1)), int(summary.group(2))
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
