#!/usr/bin/env python3
import argparse
import glob
import math
import os
import re
import statistics
import sys

DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}
REPEATERS = ("BUF", "INV", "CKINV", "HB")
MACRO_NAME = re.compile(r"^(g_bank|g_row)\\?\[(\d+)\\?\]\.(u_comb_ram|u_app_ram|u_row_ram)\.u_macro$")

# Planned orientation of each macro, by kind, column (bank parity) and level in the row-state stack.
PLAN = {
    ("u_comb_ram", 0, 0): "R180", ("u_comb_ram", 1, 0): "MX",
    ("u_app_ram", 0, 0): "MY", ("u_app_ram", 1, 0): "R0",
    ("u_row_ram", 0, 0): "MY", ("u_row_ram", 1, 0): "R0",
    ("u_row_ram", 0, 1): "R180", ("u_row_ram", 1, 1): "MX",
}


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail=""):
        print(f"{'PASS' if ok else 'FAIL'}  {name}{'  ' + detail if detail else ''}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_pin_order(path):
    order = {"south": [], "west": []}
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        edge, port = line.split()
        bus = re.match(r"^(\w+)\[(\d+):(\d+)\]$", port)
        if bus:
            order[edge] += [f"{bus.group(1)}[{bit}]" for bit in range(int(bus.group(2)), int(bus.group(3)) + 1)]
        else:
            order[edge].append(port)
    return order


def read_lefs(paths):
    sizes, pins = {}, {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, pins


def read_def(path):
    text = open(path).read()
    unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / unit for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        x, y, count, step = (int(v) for v in match.groups())
        rows.append((x / unit, y / unit, (x + count * step) / unit))

    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        components[name] = (master, (int(place.group(2)) / unit, int(place.group(3)) / unit, place.group(4))
                            if place else None)

    pins = {}
    section = text[text.index("\nPINS"):text.index("\nEND PINS")]
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section, re.M | re.S):
        name, _, rest = match.groups()
        layers = re.findall(r"\+ LAYER (\S+)", rest)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", rest)
        pins[name] = (layers, (int(place.group(1)) / unit, int(place.group(2)) / unit) if place else None)

    nets = {}
    section = text[text.index("\nNETS"):text.index("\nEND NETS")]
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section, re.M | re.S):
        nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2).split("+")[0])
    return die, rows, components, pins, nets


def read_spare_plan(path):
    plan = {"kinds": {}, "holds": {}, "regions": [], "settings": {}}
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] in ("kind", "hold"):
            cells = {f"{cell}_ASAP7_75t_{words[2]}": int(count) for cell, count in zip(words[3::2], words[4::2])}
            if words[0] == "kind":
                plan["kinds"][words[1]] = (words[2], cells)
            else:
                plan["holds"].setdefault(words[1], {}).update(cells)
        elif words[0] == "region":
            plan["regions"].append((words[1], words[2], int(words[3]), words[4:]))
        else:
            plan["settings"][words[0]] = words[1:]
    return plan


def synchronizers(netlist):
    found = []
    for line in open(netlist):
        match = re.match(r"^\s*(?:sync_2ff|reset_sync)\S*\s+\\?(\S+)\s*\(", line)
        if match:
            found.append(match.group(1))
    return found


def main():
    parser = argparse.ArgumentParser(description="Holds a placed or routed DEF and the flow settings to the floorplan, scan plan and targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the synchronizer instances")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"))
    parser.add_argument("--spares", required=True, help="the spare-cell plan")
    parser.add_argument("--spares-taken", help="report of a metal-only ECO, whose spares are wired as logic")
    args = parser.parse_args()
    checks = Checks()

    settings = read_config(args.config)
    order = read_pin_order(args.pin_order)
    sizes, directions = read_lefs(glob.glob(os.path.join(args.lef_dir, "*.lef")))
    die, rows, components, pins, nets = read_def(args.def_file)
    missing = sorted({master for master, _ in components.values() if master not in sizes})
    if missing:
        checks.check("lef", False, f"no LEF size for {', '.join(missing[:5])}")
        return 1

    # OUTLINE AND UTILIZATION
    width, height = die[2] - die[0], die[3] - die[1]
    checks.check("settings:utilization", settings.get("CORE_UTILIZATION") == "46",
                 f"CORE_UTILIZATION = {settings.get('CORE_UTILIZATION')}")
    checks.check("settings:aspect", settings.get("CORE_ASPECT_RATIO") == "0.625",
                 f"CORE_ASPECT_RATIO = {settings.get('CORE_ASPECT_RATIO')}")
    checks.check("outline", width > height and abs(width / height - 1.6) < 0.03,
                 f"{width:.1f} x {height:.1f} um, {width / height:.3f}:1, long edge south")

    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows),
            max(r[1] for r in rows) + 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(sizes[master][0] * sizes[master][1] for master, place in components.values()
               if not master.startswith(("FILLER", "DECAP")))
    utilization = 100 * used / core_area
    checks.check("utilization", 46 <= utilization <= 58,
                 f"{utilization:.1f}% of the core (cells, taps and macros); 46% at the start, at most 58% placed")

    # THRESHOLD VOLTAGE
    # Logic cells only: taps, fill and decaps carry no threshold of their own.
    logic = [master for master, _ in components.values()
             if master.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL"))
             and not master.startswith(("TAPCELL", "FILLER", "DECAP"))]
    slvt = sum(master.endswith("_SL") for master in logic)
    share = 100 * slvt / len(logic) if logic else 100
    checks.check("slvt_share", logic and share <= 28, f"{slvt} of {len(logic)} logic cells SLVT ({share:.1f}%), at most 28%")

    # MACROS
    macros = {name: value for name, value in components.items() if value[0].startswith("fakeram")}
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    boxes = {}
    wrong = []
    for name, (master, place) in macros.items():
        match = MACRO_NAME.match(name)
        if not match or place is None:
            wrong.append(f"{name} unplaced or off the plan")
            continue
        bank = int(match.group(2))
        level = (bank % 4) // 2 if match.group(3) == "u_row_ram" else 0
        orient = DEF_ORIENT.get(place[2], place[2])
        if PLAN[(match.group(3), bank % 2, level)] != orient:
            wrong.append(f"{name} {orient}")
        w, h = sizes[master]
        boxes[name] = (place[0], place[1], place[0] + w, place[1] + h, match.group(3), bank)
    checks.check("macros:count", len(macros) == 24 and len(boxes) == 24, f"{len(boxes)} of 24 macros on the plan")
    checks.check("macros:orientation", not wrong, ", ".join(wrong[:4]) or "R0, MX, MY and R180 as planned")

    outside = [name for name, b in boxes.items() if b[0] < core[0] - 1e-3 or b[2] > core[2] + 1e-3
               or b[1] < core[1] - 1e-3 or b[3] > core[3] + 1e-3]
    overlaps = [(a, b) for a in boxes for b in boxes if a < b and boxes[a][0] < boxes[b][2] - 1e-3
                and boxes[b][0] < boxes[a][2] - 1e-3 and boxes[a][1] < boxes[b][3] - 1e-3
                and boxes[b][1] < boxes[a][3] - 1e-3]
    checks.check("macros:inside", not outside and not overlaps,
                 f"{len(outside)} outside the core {' '.join(outside[:3])}, {len(overlaps)} overlaps")

    flush = []
    for name, b in boxes.items():
        if b[4] == "u_comb_ram" and abs(b[3] - core[3]) > 0.5:
            flush.append(f"{name} not at the north edge")
        if b[4] == "u_row_ram":
            if b[5] % 4 < 2 and abs(b[1] - core[1]) > 0.5:
                flush.append(f"{name} not at the south edge")
            if b[5] < 4 and b[5] % 2 == 0 and abs(b[0] - core[0]) > 0.5:
                flush.append(f"{name} not at the west edge")
            if b[5] >= 4 and b[5] % 2 == 1 and abs(b[2] - core[2]) > 0.5:
                flush.append(f"{name} not at the east edge")
    checks.check("macros:places", not flush, ", ".join(flush[:4]) or "bank array north, stacks west and east")

    # KEEP-OUTS
    intruders = 0
    for name, (master, place) in components.items():
        if place is None or master.startswith("fakeram"):
            continue
        w, h = sizes[master]
        x0, y0, x1, y1 = place[0], place[1], place[0] + w, place[1] + h
        for b in boxes.values():
            if x0 < b[2] + halo_x - 1e-3 and b[0] - halo_x + 1e-3 < x1 and y0 < b[3] + halo_y - 1e-3 \
                    and b[1] - halo_y + 1e-3 < y1:
                intruders += 1
                break
    checks.check("keepouts", intruders == 0,
                 f"{intruders} cells inside a macro or its halo of {halo_x} x {halo_y} um")

    # PINS
    listed = order["south"] + order["west"]
    signal_pins = {name for name in pins if name not in ("VDD", "VSS")}
    checks.check("pins:listed", set(listed) == signal_pins and len(listed) == len(set(listed)),
                 f"{len(signal_pins)} ports, {len(listed)} in the pin order")
    misplaced = [p for p in order["south"] if not pins.get(p, (0, None))[1] or abs(pins[p][1][1] - die[1]) > 0.5]
    misplaced += [p for p in order["west"] if not pins.get(p, (0, None))[1] or abs(pins[p][1][0] - die[0]) > 0.5]
    checks.check("pins:sides", not misplaced, ", ".join(misplaced[:5]) or "stream ports south, the rest west")
    south = [pins[p][1][0] for p in order["south"] if p in pins and pins[p][1]]
    west = [pins[p][1][1] for p in order["west"] if p in pins and pins[p][1]]
    checks.check("pins:order", all(a < b for a, b in zip(south, south[1:])) and
                 all(a > b for a, b in zip(west, west[1:])), "south west to east, west north to south")

    # LAYERS
    checks.check("settings:layers", settings.get("MAX_ROUTING_LAYER") == "M7",
                 f"MAX_ROUTING_LAYER = {settings.get('MAX_ROUTING_LAYER')}")
    high = [p for p in signal_pins if any(layer in ("M8", "M9", "Pad") for layer in pins[p][0])]
    checks.check("layers:signal_pins", not high, ", ".join(high[:5]) or "signal pins on M7 and below")
    supply = all(name in pins and set(pins[name][0]) == {"M9"} for name in ("VDD", "VSS"))
    checks.check("layers:supply_pins", supply, "VDD and VSS pins on M9")

    # SCAN CHAINS
    net_of = {}
    for net, members in nets.items():
        for member in members:
            net_of[member] = net

    def driver(net):
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_in") or pin in ("clk", "pclk"):
                    return ("PIN", pin)
                continue
            if directions.get(components[inst][0], {}).get(pin) == "OUTPUT":
                return (inst, pin)
        return None

    def through(inst):
        # The input that a buffer, inverter or clock gate passes on.
        master = components[inst][0]
        inputs = [pin for pin, kind in directions[master].items() if kind == "INPUT"]
        pin = "CLK" if "CLK" in inputs else inputs[0] if len(inputs) == 1 else None
        return net_of.get((inst, pin)) if pin else None

    def clock_of(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            source = driver(net) if net else None
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            net = through(source[0])
        return None

    scan_registers = {name for name, (master, _) in components.items() if master.startswith("SDFH")}
    chained = {}
    faults = []
    for chain in range(16):
        members = []
        source = driver(net_of.get(("PIN", f"scan_out[{chain}]")))
        while source and source[0] != "PIN":
            inst, master = source[0], components[source[0]][0]
            if master.startswith("SDFH"):
                members.append(inst)
                source = driver(net_of.get((inst, "SI")))
            elif master.startswith(("BUF", "INV", "CKINV", "HB")):
                source = driver(through(inst))
            else:
                faults.append(f"chain {chain} runs through {inst} ({master})")
                break
            if len(members) > len(scan_registers):
                faults.append(f"chain {chain} loops")
                break
        if not source or source != ("PIN", f"scan_in[{chain}]"):
            faults.append(f"chain {chain} does not start at scan_in[{chain}]")
            continue
        clocks = {clock_of(inst) for inst in members}
        expected = "pclk" if chain == 15 else "clk"
        if clocks != {expected}:
            faults.append(f"chain {chain} is clocked by {sorted(map(str, clocks))}, not {expected}")
        for inst in members:
            chained.setdefault(inst, []).append(chain)
    checks.check("scan:chains", not faults, "; ".join(faults[:4]) or "16 chains from scan_in[k] to scan_out[k], "
                 "15 on clk and chain 15 on pclk")
    loose = scan_registers - set(chained)
    twice = [inst for inst, found in chained.items() if len(found) > 1]
    checks.check("scan:coverage", not loose and not twice,
                 f"{len(chained)} of {len(scan_registers)} scan registers chained, {len(twice)} twice")

    prefixes = tuple(f"{name}/" for name in synchronizers(args.netlist))
    in_sync = [name for name in scan_registers if name.replace("\\", "").startswith(prefixes)]
    plain = [name for name, (master, _) in components.items() if master.startswith(("DFF", "ASYNC"))
             and not name.replace("\\", "").startswith(prefixes)]
    checks.check("scan:synchronizers", prefixes and not in_sync and not plain,
                 f"{len(prefixes)} synchronizers, {len(in_sync)} of their registers scanned, "
                 f"{len(plain)} other registers without scan")

    # SPARE CELLS
    plan = read_spare_plan(args.spares)
    rules = plan["settings"]
    tie_low, tie_high = rules["ties"]
    tie_inputs = int(rules["tie_inputs"][0])
    plain = {name.replace("\\", ""): name for name in components}
    spare_name = re.compile(r"^spare_(\w+)_(\d+)_(\d+)$")
    clusters = {}
    strays = []
    for name in components:
        match = spare_name.match(name)
        if match:
            clusters.setdefault((match.group(1), int(match.group(2))), []).append(name)
        elif name.startswith("spare_"):
            strays.append(name)
    spare_cells = {name: key for key, names in clusters.items() for name in names}

    def centre(name):
        master, place = components[name]
        return (place[0] + sizes[master][0] / 2, place[1] + sizes[master][1] / 2)

    def is_master(name, base):
        return components[name][0].startswith(base + "_ASAP7_75t_")

    def is_register(master):
        return master.startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC"))

    def tied_pins(master):
        if master.startswith("SDFH"):
            return ["D"]
        return [pin for pin, kind in directions[master].items() if kind == "INPUT"]

    kind_of = {}
    faults = []
    expected = set()
    # A region's spare flops take the clock of its registers that clocks the fewest registers of the block.
    region_registers = {}
    region_clocks = {}
    clock_registers = {}
    for name, (master, place) in components.items():
        if place is None or not is_register(master) or name in spare_cells:
            continue
        clock = clock_of(name)
        clock_registers[clock] = clock_registers.get(clock, 0) + 1
        for region, _, _, prefixes in plan["regions"]:
            if name.replace("\\", "").startswith(tuple(prefixes)):
                region_registers.setdefault(region, []).append(centre(name) + (name.replace("\\", ""),))
                region_clocks.setdefault(region, set()).add(clock)
    for region, _, _, prefixes in plan["regions"]:
        for prefix in prefixes:
            if not any(name.startswith(prefix) for name in plain if is_register(components[plain[name]][0])):
                faults.append(f"no register of region {region} begins with {prefix}")
    flag = plain.get(rules["grant_flag"][0])
    if flag is None:
        faults.append(f"no flag {rules['grant_flag'][0]}")
    else:
        region_clocks["grant"] = {clock_of(flag)}
    clock_wanted = {region: min(found, key=lambda clock: clock_registers.get(clock, 0))
                    for region, found in region_clocks.items()}

    for region, kind, count, _ in plan["regions"]:
        flavour, cells = plan["kinds"][kind]
        want = dict(cells)
        want.update(plan["holds"].get(kind, {}))
        want[f"{tie_high}_ASAP7_75t_{flavour}"] = 1
        least = -(-sum(number * len(tied_pins(master)) for master, number in want.items()) // tie_inputs)
        for index in range(count):
            expected.add((region, index))
            kind_of[(region, index)] = kind
            members = clusters.get((region, index), [])
            counts = {}
            for name in members:
                counts[components[name][0]] = counts.get(components[name][0], 0) + 1
            lows = counts.pop(f"{tie_low}_ASAP7_75t_{flavour}", 0)
            if not members:
                faults.append(f"spare_{region}_{index} missing")
            elif counts != want or lows < least:
                wrong = sorted(set(counts) | set(want))
                faults.append(f"spare_{region}_{index}: " + ", ".join(
                    f"{master} {counts.get(master, 0)}/{want.get(master, 0)}" for master in wrong
                    if counts.get(master, 0) != want.get(master, 0)) + (f", {lows} tie low, at least {least}" if lows < least else ""))
    unplanned = sorted(f"spare_{region}_{index}" for region, index in set(clusters) - expected) + strays
    if unplanned:
        faults.append(f"not in the plan: {', '.join(unplanned[:4])}")
    by_kind = {}
    for key in expected & set(clusters):
        by_kind[kind_of[key]] = by_kind.get(kind_of[key], 0) + 1
    tie_lows = sum(1 for name in spare_cells if is_master(name, tie_low))
    checks.check("spares:count", not faults, "; ".join(faults[:4]) or
                 f"{len(expected)} clusters as planned ({', '.join(f'{kind} {n}' for kind, n in sorted(by_kind.items()))}), "
                 f"{tie_lows} tie low and {len(expected)} tie high cells")

    # Ties and open outputs
    # The spares that a metal-only ECO took are logic now. They are counted above and held to no tie here.
    tie_reach = float(rules["tie_reach"][0])
    taken = set()
    if args.spares_taken:
        with open(args.spares_taken) as handle:
            taken = {match.group(1) for match in re.finditer(r"^\s+(spare_\S+)\s+\S+\s+\(", handle.read(), re.M)}
        unknown = sorted(taken - set(spare_cells))
        checks.check("spares:taken", taken and not unknown,
                     f"not spare cells of the layout: {', '.join(unknown[:4])}" if unknown else
                     f"{len(taken)} spares taken by the ECO" if taken else f"no spare named in {args.spares_taken}")
    faults = []
    open_faults = []
    loads = {}
    for name, key in spare_cells.items():
        if key not in kind_of or is_master(name, tie_low) or name in taken:
            continue
        master = components[name][0]
        outputs = [pin for pin, kind in directions[master].items() if kind == "OUTPUT" and (name, pin) in net_of]
        if is_master(name, tie_high):
            if outputs:
                open_faults.append(f"{name} output connected")
            continue
        for pin in tied_pins(master):
            net = net_of.get((name, pin))
            source = driver(net) if net else None
            if not source or source[0] == "PIN" or not is_master(source[0], tie_low) or spare_cells.get(source[0]) != key:
                faults.append(f"{name}/{pin} not on a tie low cell of its cluster")
                continue
            loads.setdefault(net, []).append(name)
        if not master.startswith("SDFH") and outputs:
            open_faults.append(f"{name}/{outputs[0]} connected")
    worst_count = worst_reach = 0
    for net, members in loads.items():
        others = [member for member in nets[net] if member[0] != "PIN" and member[0] not in spare_cells]
        if others or any(member[0] == "PIN" for member in nets[net]):
            faults.append(f"tie net {net} also feeds {others[0][0] if others else 'a port'}")
        if len(members) > tie_inputs:
            faults.append(f"tie net {net} takes {len(members)} inputs, at most {tie_inputs}")
        tie_x, tie_y = centre(driver(net)[0])
        reach = max(abs(x - tie_x) + abs(y - tie_y) for x, y in map(centre, members))
        if reach > tie_reach:
            faults.append(f"tie net {net} reaches an input {reach:.1f} um away, at most {tie_reach:g}")
        worst_count = max(worst_count, len(members))
        worst_reach = max(worst_reach, reach)
    checks.check("spares:ties", not faults, "; ".join(faults[:4]) or
                 f"{len(loads)} tie nets, every spare input on a tie low cell of its cluster, at most {worst_count} "
                 f"inputs a tie cell ({tie_inputs} allowed), the farthest {worst_reach:.1f} um from it ({tie_reach:g})")
    checks.check("spares:outputs", not open_faults, "; ".join(open_faults[:4]) or
                 "every spare gate output and tie high output open")

    # Spare registers: clock, scan enable and chain
    def port_behind(net):
        """The input port that a net comes from through buffers and inverters alone, and the inversion."""
        inverted = False
        for _ in range(64):
            if net is None:
                return None, inverted
            ports = [pin for inst, pin in nets.get(net, []) if inst == "PIN"]
            if ports:
                return ports[0], inverted
            source = driver(net)
            if not source or source[0] == "PIN" or not components[source[0]][0].startswith(REPEATERS):
                return None, inverted
            inverted ^= components[source[0]][0].startswith(("INV", "CKINV"))
            net = through(source[0])
        return None, inverted

    faults = []
    registers = [name for name in spare_cells if components[name][0].startswith("SDFH")]
    pairs = {}
    for name in registers:
        wanted = clock_wanted.get(spare_cells[name][0])
        if port_behind(net_of.get((name, "CLK"))) != (wanted, False):
            faults.append(f"{name}/CLK not on the free {wanted or 'region clock'} tree")
        if port_behind(net_of.get((name, "SE"))) != ("scan_en", False):
            faults.append(f"{name}/SE not on scan_en")
        source = driver(net_of.get((name, "SI")))
        while source and source[0] != "PIN" and components[source[0]][0].startswith(REPEATERS):
            source = driver(through(source[0]))
        if not source or not (source[0] == "PIN" and source[1].startswith("scan_in")
                              or source[0] != "PIN" and components[source[0]][0].startswith("SDFH")):
            faults.append(f"{name}/SI not driven by a scan register or scan_in")
        if name not in chained:
            faults.append(f"{name} in no chain")
        pairs.setdefault(spare_cells[name], []).append(name)
    flop_pair = float(rules["flop_pair"][0])
    worst_pair = 0.0
    for (region, index), names in pairs.items():
        if len({net_of.get((name, "CLK")) for name in names}) > 1:
            faults.append(f"spare_{region}_{index} flops on different clock leaves")
        points = [centre(name) for name in names]
        apart = max(math.hypot(a[0] - b[0], a[1] - b[1]) for a in points for b in points)
        worst_pair = max(worst_pair, apart)
        if apart > flop_pair:
            faults.append(f"spare_{region}_{index} flops {apart:.1f} um apart, at most {flop_pair:g}")
    checks.check("spares:registers", registers and not faults, "; ".join(faults[:4]) or
                 f"{len(registers)} spare flops on scan_en and in the chains, each cluster's pair on one net of its "
                 f"region's free clock tree and at most {worst_pair:.1f} um apart ({flop_pair:g} allowed)")

    # Places
    faults = []

    def sequential(master):
        return is_register(master) or master.startswith(("ICG", "fakeram"))

    def outputs_of(inst):
        return [net_of.get((inst, pin)) for pin, kind in directions[components[inst][0]].items() if kind == "OUTPUT"]

    depth = int(rules["grant_depth"][0])
    requests = [plain[name] for name in plain if name.startswith(rules["grant_requests"][0])
                and is_register(components[plain[name]][0])]
    captures = [plain[name] for name in plain if name.startswith(rules["grant_captures"][0])
                and is_register(components[plain[name]][0])]
    after = set()
    front = requests
    for _ in range(depth):
        following = []
        for inst in front:
            for net in outputs_of(inst):
                for member, pin in nets.get(net, []):
                    if member == "PIN" or member in after or sequential(components[member][0]) \
                            or directions[components[member][0]].get(pin) != "INPUT":
                        continue
                    after.add(member)
                    following.append(member)
        front = following
    grant_cells = []
    seen = set()
    front = [net_of.get((inst, "D")) for inst in captures]
    for _ in range(depth):
        following = []
        for net in front:
            source = driver(net) if net else None
            if not source or source[0] == "PIN" or source[0] in seen or sequential(components[source[0]][0]):
                continue
            seen.add(source[0])
            if source[0] in after:
                grant_cells.append(source[0])
            following += [net_of.get((source[0], pin)) for pin, kind in directions[components[source[0]][0]].items()
                          if kind == "INPUT"]
        front = following
    grant_points = [centre(name) for name in requests + grant_cells]

    comb = [box for box in boxes.values() if box[4] == "u_comb_ram"]
    app = [box for box in boxes.values() if box[4] == "u_app_ram"]
    keepouts = [("the spine", (min(box[0] for box in comb), max(box[3] for box in app),
                           max(box[2] for box in comb), min(box[1] for box in comb)))]
    channel = float(settings.get("BANK_PIN_CHANNEL", "0")) + 1
    for left in boxes.values():
        for right in boxes.values():
            bottom, top = max(left[1], right[1]), min(left[3], right[3])
            if 0 < right[0] - left[2] <= channel and top > bottom:
                keepouts.append(("a pin channel", (left[2], bottom, right[0], top)))

    bank = comb + app
    array = (min(box[0] for box in bank), min(box[1] for box in bank), max(box[2] for box in bank), max(box[3] for box in bank))
    grant_reach = float(rules["grant_reach"][0])
    region_reach = float(rules["region_reach"][0])
    array_reach = float(rules["array_reach"][0])
    radius = float(rules["cluster_radius"][0])
    if not grant_points or flag is None:
        faults.append(f"{len(requests)} request flops, {len(grant_cells)} load grant cells, flag {flag}")
    worst = {"grant": 0.0, "regional": 0.0, "array": 0.0, "radius": 0.0}
    for region, kind, count, _ in plan["regions"]:
        found = region_registers.get(region, [])
        if kind != "grant" and not found:
            faults.append(f"no register of region {region}")
            continue
        axis = 0 if found and statistics.pstdev(p[0] for p in found) >= statistics.pstdev(p[1] for p in found) else 1
        found.sort(key=lambda p: (p[axis], p[2]))
        for index in range(count):
            members = clusters.get((region, index))
            if not members:
                continue
            points = [centre(name) for name in members]
            middle = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            spread = max(math.hypot(p[0] - middle[0], p[1] - middle[1]) for p in points)
            worst["radius"] = max(worst["radius"], spread)
            if spread > radius:
                faults.append(f"spare_{region}_{index} spreads {spread:.1f} um")
            if kind == "grant":
                if not grant_points or flag is None:
                    continue
                anchors = [centre(flag)] if index == 0 else grant_points
                distance = min(math.hypot(p[0] - middle[0], p[1] - middle[1]) for p in anchors)
                reach = grant_reach
            else:
                group = found[index * len(found) // count:(index + 1) * len(found) // count]
                group_x = sum(p[0] for p in group) / len(group)
                group_y = sum(p[1] for p in group) / len(group)
                distance = math.hypot(group_x - middle[0], group_y - middle[1])
                reach = array_reach if array[0] < group_x < array[2] and array[1] < group_y < array[3] else region_reach
                inside = [label for label, box in keepouts
                          if any(box[0] < x < box[2] and box[1] < y < box[3] for x, y in points)]
                if inside:
                    faults.append(f"spare_{region}_{index} in {inside[0]}")
            worst_key = "array" if kind != "grant" and reach == array_reach else kind
            worst[worst_key] = max(worst.get(worst_key, 0.0), distance)
            if distance > reach:
                faults.append(f"spare_{region}_{index} {distance:.1f} um away, at most {reach:g}")
    checks.check("spares:places", not faults, "; ".join(faults[:4]) or
                 f"grant clusters at most {worst['grant']:.1f} um from the flag or a load grant ({grant_reach:g} allowed, "
                 f"{len(grant_cells)} grant cells found), regional clusters {worst['regional']:.1f} um from their "
                 f"group's centre ({region_reach:g}), or {worst['array']:.1f} um where it lies in the bank array "
                 f"({array_reach:g}), and clear of the spine and {len(keepouts) - 1} pin channels, "
                 f"cells {worst['radius']:.1f} um from their cluster's centre ({radius:g})")

    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
