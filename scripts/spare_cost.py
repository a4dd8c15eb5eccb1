#!/usr/bin/env python3
import argparse
import glob
import gzip
import itertools
import os
import re
import sys


def read_plan(path):
    kinds, holds, regions, settings = {}, {}, [], {}
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] in ("kind", "hold"):
            cells = [(f"{cell}_ASAP7_75t_{words[2]}", int(count)) for cell, count in zip(words[3::2], words[4::2])]
            (kinds if words[0] == "kind" else holds).setdefault(words[1], []).extend(cells)
            if words[0] == "kind":
                settings[f"flavour {words[1]}"] = words[2]
        elif words[0] == "region":
            regions.append((words[1], words[2], int(words[3])))
        else:
            settings[words[0]] = words[1:]
    return kinds, holds, regions, settings


def cell_groups(lib_dir, corner, names):
    """The text of each named cell's group in the corner's Liberty files."""
    found = {}
    for path in sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_*_{corner}_nldm_*.lib*"))):
        if "_SRAM_" in path or "RVT_FF_nldm_2504" in path:
            continue
        text = (gzip.open if path.endswith(".gz") else open)(path, "rt").read()
        for name in names:
            start = text.find(f"cell ({name})")
            if name in found or start < 0:
                continue
            end = text.find("\n  cell (", start + 1)
            found[name] = text[start:end if end > 0 else len(text)]
    missing = sorted(set(names) - set(found))
    if missing:
        sys.exit(f"spare cost: no {corner} Liberty group for {', '.join(missing)}")
    return found


def pin_groups(text):
    pins = {}
    for match in re.finditer(r"\n    pin \((\w+)\)", text):
        stop = text.find("\n    pin (", match.end())
        pins[match.group(1)] = text[match.end():stop if stop > 0 else len(text)]
    return pins


def holds_when(when, values):
    expression = when.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    return eval(expression, {}, values)


def leakage(text, tied):
    """The leakage without a state condition, and its mean over the states that tied inputs allow (pW)."""
    groups = re.findall(r"leakage_power \(\) \{(.*?)\}", text, re.S)
    plain = sum(float(re.search(r"value : ([0-9.eE+-]+);", group).group(1)) for group in groups if "when" not in group)
    conditioned = [(re.search(r'when : "([^"]*)"', group).group(1), float(re.search(r"value : ([0-9.eE+-]+);", group).group(1)))
                   for group in groups if "when" in group and "VDD" in group]
    names = sorted(set(re.findall(r"[A-Za-z]\w*", " ".join(when for when, _ in conditioned))))
    free = [name for name in names if name not in tied]
    values = []
    for states in itertools.product((False, True), repeat=len(free)):
        state = dict(tied, **dict(zip(free, states)))
        matched = [value for when, value in conditioned if holds_when(when, state)]
        if matched:
            values.append(matched[0])
    return plain, sum(values) / len(values) if values else plain


def interpolate(index, values, x):
    for low, high, a, b in zip(index, index[1:], values, values[1:]):
        if x <= high:
            return a + (b - a) * (x - low) / (high - low)
    return values[-1]


def clock_energy(text, state, slew):
    """Internal energy of the clock pin per clock cycle, a rise and a fall, on every supply pin (fJ)."""
    clock = pin_groups(text)["CLK"]
    free = ["SI"]
    energy = 0.0
    count = 0
    for states in itertools.product((False, True), repeat=len(free)):
        values = dict(state, **dict(zip(free, states)))
        for group in re.finditer(r"internal_power \(\) \{\s*when : \"([^\"]*)\";(.*?)\n      \}", clock, re.S):
            if not holds_when(group.group(1), values):
                continue
            for table in re.finditer(r"(rise|fall)_power \((\w+)\) \{(.*?)\}", group.group(2), re.S):
                numbers = [float(v) for v in re.findall(r"[0-9.eE+-]+", re.search(r"values \((.*?)\);", table.group(3), re.S).group(1))]
                index = re.search(r'index_1 \("([^"]*)"\)', table.group(3))
                energy += numbers[0] if not index else interpolate([float(v) for v in index.group(1).split(",")], numbers, slew)
        count += 1
    return energy / count, float(re.search(r"\bcapacitance : ([0-9.eE+-]+);", clock).group(1))


def main():
    parser = argparse.ArgumentParser(description="Area, leakage and clock power of the spare field, from the Liberty.")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lib/NLDM"))
    parser.add_argument("--period-ps", type=float, nargs="+", default=[943.0, 869.0])
    parser.add_argument("--clock-slew-ps", type=float, default=40.0)
    args = parser.parse_args()
    kinds, holds, regions, settings = read_plan(args.plan)
    tie_low, tie_high = settings["ties"]
    tie_inputs = int(settings["tie_inputs"][0])

    # Cells of a cluster, its tie cells packed as the placement step packs them
    clusters = {}
    for kind, cells in kinds.items():
        flavour = settings[f"flavour {kind}"]
        masters = [master for master, count in cells + holds.get(kind, []) for _ in range(count)]
        masters.sort(key=lambda master: not master.startswith("SDFH"))
        clusters[kind] = {"masters": masters, "tie_low": f"{tie_low}_ASAP7_75t_{flavour}",
                          "tie_high": f"{tie_high}_ASAP7_75t_{flavour}"}
    names = {name for cluster in clusters.values() for name in cluster["masters"] + [cluster["tie_low"], cluster["tie_high"]]}
    corners = {corner: cell_groups(args.lib_dir, corner, names) for corner in ("SS", "TT")}

    def tied_pins(master):
        if master.startswith("SDFH"):
            return ["D"]
        return [pin for pin, text in pin_groups(corners["TT"][master]).items()
                if re.search(r"direction : input;", text)]

    for kind, cluster in clusters.items():
        runs, pins = 1, 0
        for master in cluster["masters"]:
            count = len(tied_pins(master))
            if pins and pins + count > tie_inputs:
                runs += 1
                pins = 0
            pins += count
        cluster["cells"] = cluster["masters"] + [cluster["tie_low"]] * runs + [cluster["tie_high"]]

    # Sums by kind
    rows = []
    for kind, cluster in clusters.items():
        count = sum(number for _, region_kind, number in regions if region_kind == kind)
        row = {"kind": kind, "clusters": count, "cells": count * len(cluster["cells"]),
               "flops": count * sum(master.startswith("SDFH") for master in cluster["masters"]),
               "ties": count * sum(master.startswith(("TIELO", "TIEHI")) for master in cluster["cells"])}
        row["gates"] = row["cells"] - row["flops"] - row["ties"]
        row["area"] = count * sum(float(re.search(r"\barea : ([0-9.]+)", corners["TT"][master]).group(1))
                                  for master in cluster["cells"])
        for corner in ("SS", "TT"):
            plain = tied = 0.0
            for master in cluster["cells"]:
                state = {pin: False for pin in tied_pins(master)}
                if master.startswith("SDFH"):
                    state.update({"SE": False, "QN": True})
                one, low = leakage(corners[corner][master], state)
                plain += one
                tied += low
            row[f"leakage {corner}"] = count * plain * 1e-6
            row[f"tied {corner}"] = count * tied * 1e-6
        rows.append(row)
    total = {key: sum(row[key] for row in rows) for key in rows[0] if key != "kind"}
    total["kind"] = "total"

    print("kind      clusters  cells  gates  flops  ties  area_um2  leak_SS_uW  tied_SS_uW  leak_TT_uW  tied_TT_uW")
    for row in rows + [total]:
        print(f"{row['kind']:9s} {row['clusters']:8d} {row['cells']:6d} {row['gates']:6d} {row['flops']:6d} {row['ties']:5d}"
              f" {row['area']:9.2f} {row['leakage SS']:11.2f} {row['tied SS']:11.2f} {row['leakage TT']:11.2f}"
              f" {row['tied TT']:11.2f}")

    # Clock power of a spare flop: the internal energy of its clock pin and the charge of the pin itself,
    # in the functional mode (data and scan enable low, so QN high), at the given slew
    print(f"\nclock power of a spare flop, {args.clock_slew_ps:g} ps slew at the clock pin, leaf wire not counted")
    for kind, cluster in clusters.items():
        flop = next(master for master in cluster["masters"] if master.startswith("SDFH"))
        for corner, volts in (("TT", 0.7), ("SS", 0.63)):
            energy, capacitance = clock_energy(corners[corner][flop], {"D": False, "SE": False, "QN": True},
                                               args.clock_slew_ps)
            for period in args.period_ps:
                internal = energy / period * 1e3
                pin = capacitance * volts * volts / period * 1e3
                print(f"  {kind:9s} {flop:20s} {corner} {period:6.0f} ps: {internal:5.2f} uW internal + {pin:4.2f} uW pin"
                      f" = {internal + pin:5.2f} uW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
