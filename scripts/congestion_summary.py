#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

TABLE_TITLE = "Final congestion report"
TABLE_ROW = re.compile(
    r"^(?P<layer>\S+)\s+(?P<resource>\d+)\s+(?P<demand>\d+)\s+(?P<usage>[\d.]+)%\s+"
    r"(?P<max_h>\d+)\s*/\s*(?P<max_v>\d+)\s*/\s*(?P<overflow>\d+)\s*$")
WIRELENGTH = re.compile(r"Total wirelength: (\d+) um")
MARKER_FIELDS = [
    ("type", re.compile(r"^violation type: (Horizontal|Vertical) congestion$")),
    ("sources", re.compile(r"^srcs:")),
    ("comment", re.compile(r"^comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$")),
    ("box", re.compile(r"^bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$")),
]
# Reports in the order the route writes them: the passes of the first route, its end, then after each repair
STAGE_ORDER = ["congestion-", "congestion.rpt", "congestion_post_repair_design", "congestion_post_repair_timing",
               "congestion_post_recover_power"]


class SummaryError(Exception):
    pass


def read_table(log):
    lines = log.read_text().splitlines()
    starts = [number for number, line in enumerate(lines) if TABLE_TITLE in line]
    if not starts:
        raise SummaryError(f"{log}: no '{TABLE_TITLE}' section")

    # The last table is the one that stands; each route prints its own
    number = starts[-1] + 1
    header = lines[number] if number < len(lines) else ""
    if not header.startswith("Layer") or "Demand" not in header or "Usage" not in header:
        raise SummaryError(f"{log}:{number + 1}: no table header after '{TABLE_TITLE}'")
    number += 1
    if number >= len(lines) or not lines[number].startswith("---"):
        raise SummaryError(f"{log}:{number + 1}: no rule under the table header")
    number += 1

    layers = []
    total = None
    while number < len(lines):
        line = lines[number]
        number += 1
        if line.startswith("---"):
            continue
        if not line.strip():
            break
        match = TABLE_ROW.match(line)
        if not match:
            raise SummaryError(f"{log}:{number}: unreadable table row: {line.strip()}")
        row = {key: match[key] for key in ("layer", "resource", "demand", "usage", "max_h", "max_v", "overflow")}
        if row["layer"] == "Total":
            total = row
            break
        layers.append(row)
    if total is None or not layers:
        raise SummaryError(f"{log}: the congestion table has no Total row or no layer rows")

    wirelength = None
    for line in lines[starts[-1]:]:
        match = WIRELENGTH.search(line)
        if match:
            wirelength = int(match[1])
            break
    return layers, total, wirelength


def read_markers(report):
    markers = []
    field = 0
    marker = {}
    for number, raw in enumerate(report.read_text().splitlines(), 1):
        line = raw.strip()
        if not line:
            continue
        name, pattern = MARKER_FIELDS[field]
        match = pattern.match(line)
        if not match:
            raise SummaryError(f"{report}:{number}: expected the marker's {name} line, got: {line[:80]}")
        if name == "type":
            marker = {"direction": match[1]}
        elif name == "comment":
            marker["capacity"], marker["usage"], marker["overflow"] = (int(value) for value in match.groups())
        elif name == "box":
            marker["box"] = tuple(float(value) for value in match.groups()[:4])
            markers.append(marker)
        field = (field + 1) % len(MARKER_FIELDS)
    if field != 0:
        raise SummaryError(f"{report}: the last marker is cut short")
    return markers


def stage_key(report):
    for rank, prefix in enumerate(STAGE_ORDER):
        if report.name.startswith(prefix):
            # The passes congestion-N go by N
            number = re.search(r"-(\d+)\.rpt$", report.name)
            return (rank, int(number[1]) if number else 0, report.name)
    return (len(STAGE_ORDER), 0, report.name)


def summarize(log, reports_dir):
    layers, total, wirelength = read_table(log)
    reports = sorted(reports_dir.glob("congestion*.rpt"), key=stage_key)
    if not reports:
        raise SummaryError(f"{reports_dir}: no congestion*.rpt")

    lines = [f"Global route, last congestion table of {log.name}",
             f"{'layer':<6} {'resource':>10} {'demand':>10} {'usage':>7} {'overflow':>9} {'max H/V':>8}"]
    for row in layers + [total]:
        lines.append(f"{row['layer']:<6} {int(row['resource']):>10,} {int(row['demand']):>10,} {row['usage']:>6}% "
                     f"{int(row['overflow']):>9,} {row['max_h'] + '/' + row['max_v']:>8}")
    lines.append(f"wirelength {wirelength:,} um" if wirelength is not None
                 else "wirelength: not in the log after the table")

    lines.append("")
    lines.append("Overflow markers by report, in route order (gcells over capacity)")
    lines.append(f"{'report':<36} {'markers':>7} {'H':>5} {'V':>5} {'tracks':>7} {'worst':>6}  worst at (um)")
    for report in reports:
        markers = read_markers(report)
        horizontal = sum(marker["direction"] == "Horizontal" for marker in markers)
        overflow = sum(marker["overflow"] for marker in markers)
        if markers:
            worst = max(markers, key=lambda marker: marker["overflow"])
            place = "({:.1f}, {:.1f})".format(*worst["box"][:2])
            worst_overflow = worst["overflow"]
        else:
            place, worst_overflow = "-", 0
        lines.append(f"{report.name:<36} {len(markers):>7} {horizontal:>5} {len(markers) - horizontal:>5} "
                     f"{overflow:>7} {worst_overflow:>6}  {place}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Global-route congestion by layer and by report.")
    parser.add_argument("--log", type=Path, required=True, help="global route log (5_1_grt.log)")
    parser.add_argument("--reports", type=Path, required=True, help="folder of the congestion*.rpt files")
    parser.add_argument("--output", type=Path, help="also write the summary here")
    arguments = parser.parse_args()

    try:
        summary = summarize(arguments.log, arguments.reports)
    except (SummaryError, OSError) as error:
        print(f"congestion summary: {error}", file=sys.stderr)
        return 1
    sys.stdout.write(summary)
    if arguments.output:
        arguments.output.write_text(summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
