#!/usr/bin/env python3
"""Compares the footprint of two routed DEFs: outline, rows, macro placement, pins and the supply grid.

Usage: same_footprint.py --reference BASE.def --layout GRADE.def [--fault-copy OUT.def]
Exit status 0 when every part is equal, 1 otherwise. --fault-copy also writes the layout with its first
macro moved east by one site, which must then fail.
"""
import argparse
import hashlib
import re
import sys


def section(text, name):
    match = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (name, name), text, re.M | re.S)
    if not match:
        raise ValueError("no %s section" % name)
    return match.group(1)


def footprint(path):
    with open(path) as f:
        text = f.read()
    parts = {}
    parts["units"] = re.search(r"^UNITS DISTANCE MICRONS \d+ ;", text, re.M).group(0)
    parts["outline"] = re.search(r"^DIEAREA .*;", text, re.M).group(0)
    parts["rows"] = "\n".join(sorted(re.findall(r"^ROW .*;", text, re.M)))
    macros = []
    for match in re.finditer(r"^\s*- (\S+) (fakeram\S*)(.*?);", section(text, "COMPONENTS"), re.M | re.S):
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        macros.append("%s %s %s" % (match.group(1), match.group(2), place.groups() if place else "unplaced"))
    parts["macros"] = "\n".join(sorted(macros))
    # A pin's net may take another name where the port buffers differ; its shape and place may not.
    pins = [re.sub(r" \+ NET \S+", "", " ".join(block.split()))
            for block in re.findall(r"^\s*- .*?;", section(text, "PINS"), re.M | re.S)]
    parts["pins"] = "\n".join(sorted(pins))
    grid = [" ".join(block.split()) for block in re.findall(r"^\s*- .*?;", section(text, "SPECIALNETS"), re.M | re.S)]
    parts["supply grid"] = "\n".join(sorted(grid))
    return parts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reference", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--fault-copy")
    args = parser.parse_args()
    if args.fault_copy:
        with open(args.layout) as f:
            text = f.read()
        fault, count = re.subn(r"(- \S+ fakeram\S* \+ (?:PLACED|FIXED) \( )(-?\d+)",
                               lambda m: m.group(1) + str(int(m.group(2)) + 54), text, count=1)
        if count != 1:
            print("footprint: FAIL, no macro to move in %s" % args.layout)
            return 1
        with open(args.fault_copy, "w") as f:
            f.write(fault)
    try:
        reference, layout = footprint(args.reference), footprint(args.layout)
    except (OSError, ValueError, AttributeError) as error:
        print("footprint: FAIL, cannot read: %s" % error)
        return 1
    failed = 0
    for name in reference:
        counts = {"macros": reference[name].count("\n") + 1 if reference[name] else 0}
        same = reference[name] == layout[name]
        digest = hashlib.md5(layout[name].encode()).hexdigest()[:8]
        size = "%d macros, " % counts["macros"] if name == "macros" else ""
        print("footprint: %s %s (%s%d characters, MD5 %s)" % ("PASS" if same else "FAIL", name, size,
                                                                len(layout[name]), digest))
        if not same:
            failed += 1
            ours = set(layout[name].splitlines())
            for line in [l for l in reference[name].splitlines() if l not in ours][:3]:
                print("  reference only: %s" % line[:160])
    if reference["macros"].count("\n") + 1 != 24:
        print("footprint: FAIL, %d macros in the reference, expected 24" % (reference["macros"].count("\n") + 1))
        failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
