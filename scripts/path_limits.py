#!/usr/bin/env python3
import argparse
import re
import sys

POINT = re.compile(r"^\s*(?:(\d+)\s+([\d.]+)\s+)?([\d.]+)?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)")
SLACK = re.compile(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


def paths(lines):
    path = None
    for line in lines:
        if line.startswith("Startpoint:"):
            path = {"start": line.split()[1], "points": [], "group": ""}
        elif path is None:
            continue
        elif line.startswith("Endpoint:"):
            path["end"] = line.split()[1]
        elif line.startswith("Path Group:"):
            path["group"] = line.split(":", 1)[1].strip()
        elif "clock reconvergence pessimism" in line:
            path["crpr"] = float(line.split()[0])
        else:
            point = POINT.match(line)
            if point:
                path["points"].append({"delay": float(point.group(4)), "time": float(point.group(5)),
                                       "pin": point.group(7), "cell": point.group(8)})
            slack = SLACK.match(line)
            if slack:
                path["slack"] = float(slack.group(1))
                yield path
                path = None


# CLOCK AND DATA PARTS
# The launch clock ends at the first register clock pin, the data path at the endpoint's data pin, and the
# capture clock at the endpoint's clock pin. Each cell line's delay holds the cell and the wire into it.
def split(path, period):
    points = path["points"]
    launch_end = next(i for i, point in enumerate(points) if point["pin"].endswith("/CLK"))
    data_end = next(i for i in range(launch_end + 1, len(points)) if points[i]["pin"] == path["end"] + "/D"
                    or points[i]["pin"].startswith(path["end"] + "/"))
    capture_clock = points[data_end + 1:]
    launch = points[launch_end]["time"]
    capture = capture_clock[-1]["time"] - period if capture_clock else launch
    data = points[launch_end + 1:data_end + 1]
    cells = [point for point in data if not point["pin"].endswith("/D")]
    largest = max(cells, key=lambda point: point["delay"])
    return {"launch": launch, "capture": capture, "stages": len(cells) - 1,
            "data": data[-1]["time"] - launch, "largest": largest}


def main():
    parser = argparse.ArgumentParser(description="What limits each path of a timing report: logic, a stage, or the clock")
    parser.add_argument("report")
    parser.add_argument("--group", default="clk")
    parser.add_argument("--period-ps", type=float, required=True)
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()

    found = [path for path in paths(open(args.report)) if path["group"] == args.group][:args.count]
    if not found:
        sys.exit(f"path limits: no path of group {args.group} in {args.report}")
    period = args.period_ps / 1000.0
    print(f"{'slack':>7} {'stages':>6} {'data':>6} {'skew':>6} {'largest stage':>28}  start -> end  (ps)")
    for path in found:
        parts = split(path, period)
        skew = (parts["capture"] - parts["launch"] + path.get("crpr", 0.0)) * 1000
        largest = parts["largest"]
        print(f"{path['slack'] * 1000:+7.1f} {parts['stages']:6d} {parts['data'] * 1000:6.1f} {skew:+6.1f} "
              f"{largest['delay'] * 1000:5.1f} {largest['cell']:>22}  {path['start']} -> {path['end']}")


if __name__ == "__main__":
    main()
