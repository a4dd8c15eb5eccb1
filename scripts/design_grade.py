#!/usr/bin/env python3
"""Writes the design description of a speed grade: design.json with the core clock at another period."""
import argparse
import json
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--period-ps", type=int, required=True)
parser.add_argument("--clock", default="clk")
parser.add_argument("design")
args = parser.parse_args()

with open(args.design) as f:
    design = json.load(f)
clocks = [c for c in design["clocks"] if c["port"] == args.clock]
if len(clocks) != 1:
    sys.exit("design_grade: %d clocks on port %s in %s" % (len(clocks), args.clock, args.design))
clocks[0]["period_ns"] = clocks[0]["target_ns"] = args.period_ps / 1000
json.dump(design, sys.stdout, indent=2)
print()
