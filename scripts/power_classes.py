#!/usr/bin/env python3
"""Workload power of the standard cells by class and threshold flavour.

Reads the per-instance table (instances.tsv) that the sign-off command's power check writes in its
power folder, with the workload's activity and the layout's parasitics at its power corner, and
sums it by class: clock tree, registers, hold buffers, repair and port buffers, other logic, and
fill, decap and tap cells. Internal, switching and leakage power are summed apart. The macros are
left out, since the power check takes their figure from the limits. It judges nothing.

Usage: power_classes.py BEFORE.tsv [AFTER.tsv]   (names may be given as LABEL=PATH)
"""
import re
import sys

MACRO = re.compile(r"^fakeram")
CLASSES = ["clock tree", "registers", "hold buffers", "repair and port buffers", "other logic",
           "fill, decap and tap"]


def classify(name, cell):
    if cell.startswith(("FILLER", "DECAP", "TAPCELL")):
        return "fill, decap and tap"
    if name.startswith(("clkbuf", "clkload", "sram_clock")) or cell.startswith("ICG"):
        return "clock tree"
    if cell.startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC")):
        return "registers"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith(("rebuffer", "load_slew", "split", "input", "output", "port", "scan_",
                        "wire", "max_cap", "max_length")):
        return "repair and port buffers"
    return "other logic"


def flavour(cell):
    m = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
    return m.group(1) if m else "?"


def read(path):
    sums = {}
    with open(path) as f:
        header = f.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit("power_classes: %s is not the power check's instance table" % path)
        for number, line in enumerate(f, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit("power_classes: %s line %d has %d fields" % (path, number, len(fields)))
            name, cell = fields[0], fields[1]
            if MACRO.match(cell):
                continue
            values = [float(v) * 1e3 for v in fields[2:6]]
            for key in ((classify(name, cell), "all"), (classify(name, cell), flavour(cell)),
                        ("standard cells", "all"), ("standard cells", flavour(cell))):
                entry = sums.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
                entry[0] += 1
                for i in range(4):
                    entry[i + 1] += values[i]
    return sums


def row(label, entry):
    return "%-34s %8d %9.3f %9.3f %9.4f %9.3f" % (label, entry[0], *entry[1:])


def main():
    args = sys.argv[1:]
    if not 1 <= len(args) <= 2:
        sys.exit(__doc__.strip().splitlines()[-1])
    runs = []
    for arg in args:
        label, _, path = arg.rpartition("=")
        runs.append((label or path, read(path)))
    empty = [0, 0.0, 0.0, 0.0, 0.0]
    head = "%-34s %8s %9s %9s %9s %9s" % ("class (flavour)", "cells", "int mW", "switch mW",
                                           "leak mW", "total mW")
    for label, sums in runs:
        print("%s\n%s" % (label, head))
        for cls in CLASSES + ["standard cells"]:
            print(row(cls, sums.get((cls, "all"), empty)))
            for vt in ("R", "L", "SL", "?"):
                if (cls, vt) in sums:
                    print(row("  " + vt, sums[(cls, vt)]))
        print()
    if len(runs) == 2:
        before, after = runs[0][1], runs[1][1]
        print("change, %s against %s\n%s" % (runs[1][0], runs[0][0], head))
        for cls in CLASSES + ["standard cells"]:
            for vt in ("all", "R", "L", "SL"):
                a, b = after.get((cls, vt), empty), before.get((cls, vt), empty)
                if a == empty and b == empty:
                    continue
                diff = [a[i] - b[i] for i in range(5)]
                print(row(cls if vt == "all" else "  " + vt, diff))


if __name__ == "__main__":
    main()
