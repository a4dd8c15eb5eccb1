#!/usr/bin/env python3
"""Which windows of the die the sign-off command's DRC deck ran on, over several draws.

The command runs the deck on a sample of the die's windows, each written as drc/windowN.gds in its output
folder with the shapes around it, and draws a new sample for each --seed; its drc check notes how many
of how many windows it ran on. This script tells the windows of several folders apart by the extent of
their shapes on every layer, which two draws of one window on one layout share (a window that another
revision changed counts apart), counts the distinct windows over all the folders given, and gives each
draw's markers. It judges nothing: the verdict and the judged rules are the command's own (report.json).
Run it with the Python that has the klayout module.
"""
import argparse
import collections
import json
import pathlib
import re
import sys

import klayout.db as kdb


def signature(path):
    """The extent of a window's shapes on each layer, which tells one window from another."""
    layout = kdb.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells")
    extents = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        box = tops[0].bbox_per_layer(index)
        extents.append((info.layer, info.datatype, box.left, box.bottom, box.right, box.top))
    if not extents:
        raise ValueError(f"{path}: no shapes")
    return tuple(sorted(extents))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("folders", nargs="+", help="output folders of drc runs (each with report.json and drc/)")
    args = parser.parse_args()

    seen = set()
    totals = set()
    status = 0
    for folder in map(pathlib.Path, args.folders):
        report = folder / "report.json"
        if not report.is_file():
            print(f"{folder}: no report.json")
            status = 1
            continue
        drc = json.loads(report.read_text())["checks"].get("drc")
        if not drc:
            print(f"{folder}: the report has no drc check")
            status = 1
            continue
        note = [m for m in (re.search(r"ran on (\d+) of the die's (\d+) windows", n) for n in drc.get("notes", [])) if m]
        if len(note) != 1:
            print(f"{folder}: no note of the windows run")
            status = 1
            continue
        ran, total = int(note[0].group(1)), int(note[0].group(2))
        totals.add(total)
        windows = sorted((folder / "drc").glob("window*.gds"))
        signatures = {signature(path) for path in windows}
        if len(windows) != ran or len(signatures) != ran:
            print(f"{folder}: {len(windows)} window files, {len(signatures)} distinct, the note says {ran}")
            status = 1
        new = signatures - seen
        seen |= signatures
        rules = collections.Counter()
        violations = folder / "drc" / "violations.txt"
        if not violations.is_file():
            print(f"{folder}: no violations.txt")
            status = 1
        else:
            for line in violations.read_text().splitlines():
                if line.strip():
                    rules[line.split()[0]] += 1
        figures = drc.get("figures", {})
        judged = figures.get("drc_violations", {}).get("value")
        stock = figures.get("drc_stock_markers", {}).get("value")
        print(f"{folder}: {drc['status']}, {ran} of {total} windows ({len(new)} not in an earlier folder), "
              f"judged violations {judged}, stock markers {stock} ({sum(rules.values())} lines in "
              f"violations.txt, {len(rules)} rules)")
    if len(totals) != 1:
        print(f"the folders give {len(totals)} different window counts")
        return 1
    total = totals.pop()
    print(f"distinct windows: {len(seen)} of {total} ({100.0 * len(seen) / total:.1f}%)")
    return status


if __name__ == "__main__":
    sys.exit(main())
