#!/usr/bin/env python3
"""Leakage of the fill, decap and tap cells by threshold flavour, from the kit's transistor models.

The kit's Liberty has no entry for FILLER*, DECAP* or TAPCELL* in any flavour, so timing and power
tools count these cells at 0 W. This script takes each cell's transistors from the kit's cell
netlists (CDL) at run time, simulates the DC operating point of the cell alone with the kit's
BSIM-CMG models in the circuit simulator, and prints the supply current and power at the typical
corner (0.7 V, 25 C, the power check's corner) and the slow corner (0.63 V, 100 C). INVx1 with its
input low is simulated too and printed beside its Liberty leakage, as a check of the method.

With --def, the cells placed in that DEF are counted by master, the leakage of the whole fill is added
up by flavour, and the fill cells whose flavour is that of the cell on their left are counted.

Usage: fill_leakage.py [--def 6_final.def] [--work DIR]
Exit status 1 if a simulation fails or a cell can't be found.
"""
import argparse
import gzip
import os
import re
import subprocess
import sys
import tempfile

PDK = os.environ.get("ASAP7_PDK", "/opt/pdk/asap7")
LIBERTY = os.environ.get("ASAP7_LIBERTY", "/opt/orfs/flow/platforms/asap7/lib/NLDM")
FLAVOURS = {"R": "rvt", "L": "lvt", "SL": "slvt"}
LIB_VT = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
FILL = ["FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10", "TAPCELL"]
CORNERS = [("TT", 0.7, 25), ("SS", 0.63, 100)]


def subckt(cdl, name):
    """The cell's subcircuit with devices renamed for the Verilog-A model (N prefix, no width)."""
    m = re.search(r"^\.SUBCKT %s\s.*?^\.ENDS" % re.escape(name), cdl, re.M | re.S | re.I)
    if not m:
        return None
    text = re.sub(r"^M", "N", m.group(0), flags=re.M)
    return re.sub(r"\s+w=[0-9.]+[a-z]*", "", text, flags=re.I)


def simulate(work, corner, volt, temp, cells):
    """cells: list of (name, text, ports). Returns {name: supply current in A}."""
    with open(os.path.join(work, ".spiceinit"), "w") as f:
        f.write("osdi %s/models/osdi/bsimcmg.osdi\n" % PDK)
    lines = ["* fill leakage, %s" % corner, ".include %s/models/ngspice/7nm_%s.pm" % (PDK, corner)]
    probes = []
    for i, (name, text, ports) in enumerate(cells):
        lines.append(text)
        lines.append("V%d s%d 0 %g" % (i, i, volt))
        lines.append("X%d %s %s" % (i, " ".join({"VDD": "s%d" % i, "VSS": "0", "A": "0",
                                                  "Y": "y%d" % i}[p] for p in ports), name))
        probes.append((name, "v%d#branch" % i))
    lines += [".temp %g" % temp, ".op", ".control", "run",
              "print " + " ".join(p for _, p in probes), ".endc", ".end"]
    deck = os.path.join(work, "fill_%s.sp" % corner)
    with open(deck, "w") as f:
        f.write("\n".join(lines) + "\n")
    out = subprocess.run(["ngspice", "-b", os.path.basename(deck)], cwd=work, capture_output=True,
                         text=True, timeout=300)
    values = {}
    for name, probe in probes:
        m = re.search(r"^%s\s*=\s*([-0-9.eE+]+)" % re.escape(probe), out.stdout, re.M)
        if not m:
            sys.exit("fill_leakage: no current for %s at %s; simulator said:\n%s"
                     % (name, corner, (out.stdout + out.stderr)[-2000:]))
        values[name] = -float(m.group(1))
    return values


def liberty_inv_leakage(vt, corner):
    """Leakage of INVx1 with A low from the kit's Liberty, in W."""
    path = [p for p in os.listdir(LIBERTY) if p.startswith("asap7sc7p5t_INVBUF_%s_%s_" % (vt, corner))]
    if not path:
        return None
    opener = gzip.open if path[0].endswith(".gz") else open
    with opener(os.path.join(LIBERTY, path[0]), "rt") as f:
        text = f.read()
    cell = text[text.index("cell (INVx1_ASAP7_75t_"):]
    m = re.search(r'leakage_power \(\) \{\s*value : ([0-9.eE+-]+);\s*when : "\(!A \* Y\)";\s*'
                  r'related_pg_pin : VDD;', cell)
    return float(m.group(1)) * 1e-12 if m else None


def read_def(path):
    """Fill, decap and tap cells by master, and how many fill cells take the flavour of the nearest
    other cell on their left in the row (a tap counts as its own flavour, the row's start as RVT)."""
    counts = {}
    rows = {}
    placed = re.compile(r"\s*- \S+ (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    with open(path) as f:
        for line in f:
            m = placed.match(line)
            if not m:
                continue
            master = m.group(1)
            if master.startswith(("FILLER", "DECAP", "TAPCELL")):
                counts[master] = counts.get(master, 0) + 1
            rows.setdefault(int(m.group(3)), []).append((int(m.group(2)), master))
    same = total = 0
    for cells in rows.values():
        left = "R"
        for _, master in sorted(cells):
            tag = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
            if master.startswith(("FILLER", "DECAP")):
                total += 1
                same += tag is not None and tag.group(1) == left
            elif tag:
                left = tag.group(1)
    return counts, same, total


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("--def", dest="def_file")
    ap.add_argument("--work")
    args = ap.parse_args()
    work = args.work or tempfile.mkdtemp(prefix="fill_leakage_")
    os.makedirs(work, exist_ok=True)

    cells = []
    devices = {}
    for tag, vt in FLAVOURS.items():
        with open("%s/netlist/asap7sc7p5t_28_%s.cdl" % (PDK, tag)) as f:
            cdl = f.read()
        for base in FILL + ["INVx1"]:
            name = "%s_ASAP7_75t_%s" % (base, tag)
            text = subckt(cdl, name)
            if text is None:
                if base.startswith("FILLER"):
                    devices[name] = 0        # no subcircuit: the filler holds no device
                    continue
                sys.exit("fill_leakage: %s not in the kit's netlist" % name)
            ports = text.splitlines()[0].split()[2:]
            devices[name] = sum(1 for l in text.splitlines() if l.startswith("N"))
            if devices[name] == 0:
                continue
            cells.append((name, text, ports))

    print("Leakage of fill, decap and tap cells from the kit's transistor models (circuit simulator, "
          "DC operating point, cell alone)")
    results = {}
    for corner, volt, temp in CORNERS:
        current = simulate(work, corner, volt, temp, cells)
        for name, amps in current.items():
            results[(name, corner)] = amps * volt
        for name, n in devices.items():
            if n == 0:
                results[(name, corner)] = 0.0

    print("%-26s %7s %14s %14s" % ("cell", "devices", "TT 0.7V 25C nW", "SS 0.63V 100C nW"))
    for tag in FLAVOURS:
        for base in FILL:
            name = "%s_ASAP7_75t_%s" % (base, tag)
            print("%-26s %7d %14.4f %14.4f" % (name, devices[name], results[(name, "TT")] * 1e9,
                                              results[(name, "SS")] * 1e9))
    print("\nMethod check, INVx1 with A low: simulated against the kit's Liberty (nW)")
    for tag, vt in LIB_VT.items():
        name = "INVx1_ASAP7_75t_%s" % tag
        for corner, _, _ in CORNERS:
            lib = liberty_inv_leakage(vt, corner)
            if lib is None:
                sys.exit("fill_leakage: no Liberty leakage for %s at %s" % (name, corner))
            print("%-26s %s simulated %9.4f  Liberty %9.4f" % (name, corner,
                                                             results[(name, corner)] * 1e9, lib * 1e9))

    if args.def_file:
        counts, same, total = read_def(args.def_file)
        if not counts or not total:
            sys.exit("fill_leakage: no fill, decap or tap cell in %s" % args.def_file)
        print("\nPlaced in %s" % args.def_file)
        print("%-8s %9s %9s %14s %14s" % ("flavour", "decaps", "fillers", "TT uW", "SS uW"))
        for tag in FLAVOURS:
            dec = sum(n for c, n in counts.items() if c.startswith("DECAP") and c.endswith("_" + tag))
            fil = sum(n for c, n in counts.items() if c.startswith("FILLER") and c.endswith("_" + tag))
            tt = sum(n * results[(c, "TT")] for c, n in counts.items() if c.endswith("_" + tag))
            ss = sum(n * results[(c, "SS")] for c, n in counts.items() if c.endswith("_" + tag))
            print("%-8s %9d %9d %14.3f %14.3f" % (tag, dec, fil, tt * 1e6, ss * 1e6))
        print("fill cells with the flavour of the nearest cell on their left: %d of %d" % (same, total))
        unknown = [c for c in counts if (c, "TT") not in results]
        if unknown:
            sys.exit("fill_leakage: cells without a figure: %s" % " ".join(unknown))


if __name__ == "__main__":
    main()
