#!/usr/bin/env python3
import argparse
import collections
import gzip
import re
import sys

# UNITS
# First match wins. Names are those of a flat netlist with '.' as the separator.
UNITS = [
    (r"u_decoder[./]g_lane\[\d+\][./]", "decoder lanes"),
    (r"u_decoder[./]u_shifter[./]", "decoder shifter"),
    (r"u_decoder[./]u_sequencer[./]", "decoder sequencer"),
    (r"u_decoder[./]u_stop[./]", "decoder stop unit"),
    (r"u_decoder[./]", "decoder, other"),
    (r"u_combiner[./]", "combiner"),
    (r"u_load_unit[./]", "load unit"),
    (r"u_output_unit[./]", "output unit"),
    (r"u_desc_unit[./]", "descriptor unit"),
    (r"u_llr_input[./]", "LLR input"),
    (r"u_apb_regs[./]", "APB registers"),
    (r"u_decode_control[./]", "decode control"),
    (r"u_bank_arbiter[./]", "bank arbiter"),
    (r"u_rst_[a-z]+[./]", "reset synchronizers"),
    (r"g_(bank|row)\[\d+\][./]", "macros and the logic at their pins"),
]
UNIT_PATTERNS = [(re.compile(pattern), name) for pattern, name in UNITS]
TOP_LEVEL = "top level, or no unit in the name"
UNREACHED = "feeds ports only"
UNNAMED = re.compile(r"(.*[./])?_\d+_$")

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
MODULE = re.compile(r"^module\s+(\\\S+|[\w$]+)\s*\(.*?^endmodule", re.M | re.S)


def read_liberty(paths):
    """Output pins and register flag of every cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as text:
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    cells[cell] = {"outputs": set(), "register": False}
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    pin = match.group(2)
                elif re.match(r"\s*(ff|ff_bank)\s*\(", line):
                    cells[cell]["register"] = True
                elif pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    cells[cell]["outputs"].add(pin)
    return cells


def unit_of(name):
    for pattern, unit in UNIT_PATTERNS:
        if pattern.match(name):
            return unit
    return TOP_LEVEL


def outer(connection, prefix, ports):
    """Nets of a pin connection as the top sees them, most significant bit first."""
    nets = []
    for net in connection.strip().strip("{}").split(","):
        net = net.strip()
        match = re.fullmatch(r"\\?([\w$]+)(?:\[(\d+)\])?", net)
        if match and match.group(1) in ports:
            bits = ports[match.group(1)]
            nets.append(bits[len(bits) - 1 - int(match.group(2) or 0)])
        elif net:
            nets.append(prefix + net.lstrip("\\"))
    return nets


def read_netlist(path, top, library):
    """Leaf cells of the top with their kept modules expanded: (name, ref, inputs, outputs)."""
    text = open(path).read()
    modules = {match.group(1).lstrip("\\"): match.group(0) for match in MODULE.finditer(text)}
    if top not in modules:
        sys.exit(f"unit_cells: no module {top} in {path}")

    def leaves(module, prefix, ports):
        body = modules[module]
        body = body[body.index(";") + 1:]
        for match in INSTANCE.finditer(body):
            ref, name, pins = match.groups()
            name = prefix + name.lstrip("\\")
            connections = {pin: outer(net, prefix, ports) for pin, net in PIN.findall(pins)}
            if ref in modules:
                yield from leaves(ref, name + ".", connections)
                continue
            if ref not in library:
                sys.exit(f"unit_cells: cell {ref} of {name} is in no Liberty file given")
            inputs = [net for pin, nets in connections.items() if pin not in library[ref]["outputs"]
                      for net in nets]
            outputs = [net for pin, nets in connections.items() if pin in library[ref]["outputs"]
                       for net in nets]
            yield name, ref, inputs, outputs

    return list(leaves(top, "", {}))


def by_fanout(cells):
    """Unit of every cell: that of its name, else that of the nearest cell with a unit that it feeds.

    A gate that feeds two units goes to the nearer, and at equal distance to the one first in the netlist.
    """
    driver = {}
    for index, (_, _, _, outputs) in enumerate(cells):
        for net in outputs:
            driver[net] = index
    unit = {}
    queue = collections.deque()
    for index, (name, _, _, _) in enumerate(cells):
        if unit_of(name) != TOP_LEVEL or not UNNAMED.match(name):
            unit[index] = unit_of(name)
            queue.append(index)
    while queue:
        index = queue.popleft()
        for net in cells[index][2]:
            source = driver.get(net)
            if source is not None and source not in unit:
                unit[source] = unit[index]
                queue.append(source)
    return [unit.get(index, UNREACHED) for index in range(len(cells))]


def main():
    parser = argparse.ArgumentParser(description="Cells and registers of a flat netlist by unit.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="cobourg_ldpc")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--fanout", action="store_true",
                        help="give a cell with no unit in its name the unit of the nearest cell it feeds")
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    cells = read_netlist(arguments.netlist, arguments.top, library)
    if arguments.fanout:
        units = by_fanout(cells)
    else:
        units = [unit_of(name) for name, _, _, _ in cells]

    count = collections.Counter(units)
    registers = collections.Counter(unit for unit, (_, ref, _, _) in zip(units, cells)
                                    if library[ref]["register"])
    order = [name for _, name in UNITS] + [TOP_LEVEL, UNREACHED]
    print(f"{'unit':34s} {'cells':>8s} {'registers':>10s}")
    for unit in order:
        if count[unit]:
            print(f"{unit:34s} {count[unit]:8d} {registers[unit]:10d}")
    print(f"{'total':34s} {len(cells):8d} {sum(registers.values()):10d}")


if __name__ == "__main__":
    main()
