#!/usr/bin/env python3
import argparse
import re
import sys

HORIZONTAL = ("M2", "M4", "M6")
POINT = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")


def read_layout(path):
    text = open(path).read()
    unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    return text, unit, die


def macro_rows(text, unit):
    rows = {"u_app_ram": [], "u_comb_ram": []}
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"^\s*- \S*(u_app_ram|u_comb_ram)\.u_macro (\S+) .*?\+ \w+ \( (-?\d+) (-?\d+) \)", section, re.M):
        rows[match.group(1)].append((int(match.group(3)), int(match.group(4)), match.group(2)))
    return rows


def crossings(text, centre, layers):
    # Wire segments of signal nets that span the cut, as (layer, y).
    found = []
    section = text[text.index("\nNETS"):text.index("\nEND NETS")]
    for statement in re.finditer(r"(?:\+ ROUTED|NEW) (\w+)((?: \( [^)]* \)| \w+)*)", section):
        layer = statement.group(1)
        if layer not in layers:
            continue
        last = None
        for x_text, y_text in POINT.findall(statement.group(2)):
            x = last[0] if x_text == "*" else int(x_text)
            y = last[1] if y_text == "*" else int(y_text)
            if last and y == last[1] and min(x, last[0]) < centre < max(x, last[0]):
                found.append((layer, y))
            last = (x, y)
    return found


def main():
    parser = argparse.ArgumentParser(description="Counts the routed wires across the vertical centre line of the die.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF, for the track pitch of each layer")
    args = parser.parse_args()

    text, unit, die = read_layout(args.def_file)
    pitch = {}
    layer = None
    for line in open(args.lef):
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["PITCH"] and layer in HORIZONTAL:
            pitch[layer] = float(words[1])
    if set(pitch) != set(HORIZONTAL):
        print(f"FAIL  no pitch for {sorted(set(HORIZONTAL) - set(pitch))} in {args.lef}")
        return 1

    centre = (die[0] + die[2]) // 2
    rows = macro_rows(text, unit)
    if len(rows["u_app_ram"]) != 8 or len(rows["u_comb_ram"]) != 8:
        print("FAIL  the bank array is not in the DEF")
        return 1
    app_bottom = min(y for _, y, _ in rows["u_app_ram"])
    comb_bottom = min(y for _, y, _ in rows["u_comb_ram"])
    bands = {
        "lane area": (die[1], app_bottom),
        "APP row and spine": (app_bottom, comb_bottom),
        "combining row": (comb_bottom, die[3]),
    }
    wires = crossings(text, centre, HORIZONTAL)
    if not wires:
        print("FAIL  no routed wire crosses the centre line; the DEF holds no routing")
        return 1

    print(f"centre line x = {centre / unit:.2f} um, die {die[2] / unit:.1f} x {die[3] / unit:.1f} um")
    print(f"{'band':20s} {'y (um)':>16s} " + " ".join(f"{name + ' used/tracks':>18s}" for name in HORIZONTAL))
    for band, (low, high) in bands.items():
        cells = []
        for name in HORIZONTAL:
            used = sum(1 for layer_name, y in wires if layer_name == name and low <= y < high)
            tracks = int((high - low) / unit / pitch[name])
            cells.append(f"{used:>8d}/{tracks:<9d}")
        print(f"{band:20s} {low / unit:7.1f}-{high / unit:7.1f}  " + " ".join(f"{c:>18s}" for c in cells))
    return 0


if __name__ == "__main__":
    sys.exit(main())
