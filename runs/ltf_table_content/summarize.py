#!/usr/bin/env python3
import argparse
import os
import re
import sys

CLASSES = [
    ("inv_buf", re.compile(r"^(INV|BUF|HB)")),
    ("and_or", re.compile(r"^(AND|OR|NAND|NOR)\d")),
    ("complex", re.compile(r"^(AO|OA|AOI|OAI|A2O|O2A)\d")),
    ("xor_maj", re.compile(r"^(XOR|XNOR|MAJ)")),
    ("tie", re.compile(r"^TIE")),
    ("flop", re.compile(r"^(DFF|DHL|DLL|SDF|ICG)")),
]


class ReportError(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise ReportError("missing report %s" % path)
    with open(path) as handle:
        return handle.read()


def parse_stat(path):
    lines = read(path).splitlines()
    total = None
    area = None
    counts = {}
    in_cells = False
    for line in lines:
        match = re.match(r"^\s+(\d+)\s+([\d.]+)\s+cells$", line)
        if match:
            if total is not None:
                raise ReportError("%s: more than one module" % path)
            total = int(match.group(1))
            in_cells = True
            continue
        if in_cells:
            match = re.match(r"^\s+(\d+)\s+([\d.]+)\s+(\S+_ASAP7_75t_\S+)$", line)
            if match:
                counts[match.group(3)] = int(match.group(1))
                continue
            if line.strip() == "":
                in_cells = False
                continue
            raise ReportError("%s: unparsed cell line %r" % (path, line))
        match = re.match(r"^\s+Chip area for module '\\mudet_ltf_table': ([\d.]+)$", line)
        if match:
            area = float(match.group(1))
    if total is None or area is None or not counts:
        raise ReportError("%s: cell count or area not found" % path)
    if sum(counts.values()) != total:
        raise ReportError("%s: cell types add up to %d, not %d" % (path, sum(counts.values()), total))

    classes = {name: 0 for name, _ in CLASSES}
    for cell, count in counts.items():
        for name, pattern in CLASSES:
            if pattern.match(cell):
                classes[name] += count
                break
        else:
            raise ReportError("%s: cell %s fits no class" % (path, cell))
    return total, area, classes


def parse_ltp(path):
    match = re.search(r"Longest topological path in mudet_ltf_table \(length=(\d+)\)", read(path))
    if not match:
        raise ReportError("%s: no longest path" % path)
    return int(match.group(1))


def parse_sta(path):
    text = read(path)
    if re.search(r"^Error", text, re.MULTILINE):
        raise ReportError("%s: timing run reported an error" % path)
    results = {}
    for report in text.split("Startpoint:")[1:]:
        kind = re.search(r"^Path Type: (max|min)$", report, re.MULTILINE)
        arrival = re.search(r"^\s+([\d.]+)\s+data arrival time$", report, re.MULTILINE)
        if not kind or not arrival:
            raise ReportError("%s: path report without type or arrival" % path)
        cells = re.findall(r"^\s+[\d.]+\s+[\d.]+\s+[v^]\s+(\S+)/\S+\s+\(\S+\)$", report, re.MULTILINE)
        results[kind.group(1)] = (float(arrival.group(1)), len(set(cells)))
    if set(results) != {"max", "min"}:
        raise ReportError("%s: expected a max and a min path" % path)
    return results


def check_equivalence(path):
    if "SAT proof finished - no model found: SUCCESS!" not in read(path):
        raise ReportError("%s: netlist not proven equal to its table" % path)


def main():
    parser = argparse.ArgumentParser(description="tabulate the LTF table runs")
    parser.add_argument("runs")
    arguments = parser.parse_args()

    names = sorted(os.listdir(arguments.runs))
    if not names:
        sys.exit("error: no runs in %s" % arguments.runs)

    header = ["run", "cells", "area_um2", "ltp_depth", "max_ps", "max_cells", "min_ps"]
    header += [name for name, _ in CLASSES]
    print("%-16s" % header[0] + " ".join("%9s" % item for item in header[1:]))
    try:
        for name in names:
            directory = os.path.join(arguments.runs, name)
            total, area, classes = parse_stat(os.path.join(directory, "stat.txt"))
            depth = parse_ltp(os.path.join(directory, "ltp.txt"))
            timing = parse_sta(os.path.join(directory, "sta.log"))
            check_equivalence(os.path.join(directory, "equiv.log"))
            row = [total, "%.2f" % area, depth, "%.1f" % timing["max"][0], timing["max"][1], "%.1f" % timing["min"][0]]
            row += [classes[class_name] for class_name, _ in CLASSES]
            print("%-16s" % name + " ".join("%9s" % item for item in row))
    except ReportError as error:
        sys.exit("error: %s" % error)


if __name__ == "__main__":
    main()
