#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import re
import sys

CHUNKS = 16
WIDTH = 64 * CHUNKS
MASK = (1 << WIDTH) - 1
# Each 64-bit chunk of a signature draws its leaves with its own probability of a one, so that wide AND and
# OR terms are exercised as well as balanced logic.
BIASES = [(1, 0), (1, 0), (1, 0), (1, 0), (2, 0), (2, 1), (3, 0), (3, 1),
          (4, 0), (4, 1), (1, 0), (2, 0), (2, 1), (5, 0), (5, 1), (1, 0)]

STATEMENT_END = re.compile(r";")
MODULE = re.compile(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", re.S)
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\b\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
VT_SUFFIX = re.compile(r"_(R|L|SL)$")


class PatchError(Exception):
    pass


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def split_list(text):
    """Items of a comma-separated list, escaped names kept whole."""
    items, current, escaped = [], [], False
    for char in text:
        if escaped:
            current.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
            current.append(char)
        elif char == ",":
            items.append("".join(current).strip())
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        items.append("".join(current).strip())
    return items


def bits_of(expression, widths):
    """Bit nets of a connection, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        return [bit for item in split_list(expression[1:-1]) for bit in bits_of(item, widths)]
    if re.fullmatch(r"\d*'[bB][01xXzZ]+", expression):
        return [f"1'b{char.lower()}" for char in expression.split("'")[1][1:]]
    name = plain(expression)
    if not expression.startswith("\\"):
        ranged = re.fullmatch(r"([\w$]+)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]", expression)
        if ranged:
            high, low = int(ranged.group(2)), int(ranged.group(3))
            step = -1 if high >= low else 1
            return [f"{ranged.group(1)}[{index}]" for index in range(high, low + step, step)]
        name = re.sub(r"\s+", "", expression)
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


class Library:
    """Pin directions and output functions of the cells, from Liberty."""

    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                self._read(handle)

    def _read(self, handle):
        cell = pin = None
        depth = 0
        cell_depth = pin_depth = -1
        for line in handle:
            stripped = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", stripped)
            if match and cell is None:
                cell = {"pins": {}, "functions": {}, "sequential": False, "widths": {}}
                self.cells[VT_SUFFIX.sub("", match.group(1))] = cell
                cell_depth = depth
            elif cell is not None:
                match = re.match(r"(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", stripped)
                if match and pin is None:
                    pin = match.group(2)
                    pin_depth = depth
                    if match.group(1) == "bus":
                        cell["widths"][pin] = None
                elif re.match(r"(ff|latch|statetable|memory)\s*\(", stripped) \
                        or stripped.startswith("clock_gating_integrated_cell"):
                    cell["sequential"] = True
                elif pin is not None:
                    match = re.match(r"direction\s*:\s*(\w+)", stripped)
                    if match and pin not in cell["pins"]:
                        cell["pins"][pin] = match.group(1)
                    match = re.match(r"function\s*:\s*\"(.*)\"", stripped)
                    if match and pin not in cell["functions"]:
                        cell["functions"][pin] = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None

    def cell(self, master):
        return self.cells.get(VT_SUFFIX.sub("", master))


def compile_function(text, inputs):
    if text.strip() in ("0", "1"):
        constant = MASK if text.strip() == "1" else 0
        return [], lambda: constant
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)'", r"(~\1)", expression)
    if re.search(r"[^\w\s()&|^~]", expression):
        raise PatchError(f"function '{text}' not understood")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    unknown = [name for name in names if name not in inputs]
    if unknown:
        raise PatchError(f"function '{text}' reads unknown pins {unknown}")
    return names, eval(f"lambda {', '.join(names)}: ({expression})")


def leaf_value(name, seed):
    digest = hashlib.shake_256(f"{seed}:{name}".encode()).digest(8 * CHUNKS * 6)
    words = [int.from_bytes(digest[8 * index:8 * index + 8], "little") for index in range(CHUNKS * 6)]
    value = 0
    for chunk, (terms, ones) in enumerate(BIASES):
        word = words[chunk * 6]
        for term in range(1, terms):
            word = (word | words[chunk * 6 + term]) if ones else (word & words[chunk * 6 + term])
        value |= (word & 0xFFFFFFFFFFFFFFFF) << (64 * chunk)
    return value


class Netlist:
    """A flat view of a gate netlist: kept modules are inlined under INSTANCE/ names, as the layout names them."""

    def __init__(self, path, library, top):
        self.library = library
        self.insts = {}
        self.drivers = {}
        self.loads = {}
        self.alias = {}
        self.ports = set()
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.modules = {match.group(1): match.group(3) for match in MODULE.finditer(text)}
        if top not in self.modules:
            raise PatchError(f"{path}: no module {top}")
        self._flatten(top, "", {})
        for name, (master, pins) in self.insts.items():
            cell = library.cell(master)
            if cell is None:
                raise PatchError(f"{path}: {name} is a {master}, which no Liberty file describes")
            for pin, net in pins.items():
                direction = cell["pins"].get(re.sub(r"\[\d+\]$", "", pin), cell["pins"].get(pin))
                if direction == "output":
                    if net in self.drivers:
                        raise PatchError(f"{path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))
                else:
                    raise PatchError(f"{path}: pin {pin} of {master} has no direction")
        self.values = {}

    def _statements(self, body):
        return [statement for statement in STATEMENT_END.split(body) if statement.strip()]

    def _flatten(self, module, prefix, port_map):
        widths = {}
        statements = self._statements(self.modules[module])
        for statement in statements:
            match = DECLARATION.match(statement)
            if match and match.group(2):
                for name in split_list(match.group(5)):
                    widths[plain(name)] = (int(match.group(3)), int(match.group(4)))

        def net(bit):
            if bit.startswith("1'b"):
                return bit
            if prefix:
                return port_map.get(bit, prefix + bit)
            return bit

        for statement in statements:
            match = DECLARATION.match(statement)
            if match:
                if match.group(1) == "input" and not prefix:
                    for name in split_list(match.group(5)):
                        self.ports.update(bits_of(plain(name) if not match.group(2) else
                                                  f"{plain(name)}[{match.group(3)}:{match.group(4)}]", widths))
                continue
            match = ASSIGN.match(statement)
            if match:
                targets, sources = bits_of(match.group(1), widths), bits_of(match.group(2), widths)
                if len(targets) != len(sources):
                    raise PatchError(f"{module}: assign of {len(sources)} bits to {len(targets)}")
                for target, source in zip(targets, sources):
                    self.alias[net(target)] = net(source)
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise PatchError(f"{module}: statement not understood: {statement.strip()[:80]}")
            master, name = match.group(1), prefix + plain(match.group(2))
            connections = {pin: bits_of(expression, widths) for pin, expression in PIN.findall(match.group(3))}
            if master in self.modules:
                inner = {}
                for pin, bits in connections.items():
                    inner_bits = self._port_bits(master, pin, len(bits))
                    for inner_bit, bit in zip(inner_bits, bits):
                        inner[inner_bit] = net(bit)
                self._flatten(master, name + "/", inner)
                continue
            pins = {}
            for pin, bits in connections.items():
                if len(bits) == 1:
                    pins[pin] = net(bits[0])
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = net(bit)
            self.insts[name] = (master, pins)

    def _port_bits(self, module, port, count):
        if count == 1:
            for statement in self._statements(self.modules[module]):
                match = DECLARATION.match(statement)
                if match and match.group(2) and port in [plain(item) for item in split_list(match.group(5))]:
                    return [f"{port}[{match.group(4)}]"]
            return [port]
        return [f"{port}[{index}]" for index in range(count - 1, -1, -1)]

    def is_leaf_driver(self, name):
        master = self.insts[name][0]
        cell = self.library.cell(master)
        return cell["sequential"] or not cell["functions"]

    def resolve(self, net):
        seen = 0
        while net in self.alias:
            net = self.alias[net]
            seen += 1
            if seen > 1000:
                raise PatchError(f"assign loop at {net}")
        return net

    def leaf_name(self, net):
        """Name of the value that a net carries when no logic computes it, or None."""
        net = self.resolve(net)
        if net.startswith("1'b"):
            return None
        driver = self.drivers.get(net)
        if driver is None:
            return net
        if self.is_leaf_driver(driver[0]):
            return f"{driver[0]}/{driver[1]}"
        return None

    def value(self, net, seed, cache=None, leaves=None):
        cache = self.values if cache is None else cache
        leaves = leaves or {}
        net = self.resolve(net)
        pending = [net]
        while pending:
            if len(pending) > 200000:
                raise PatchError(f"combinational loop behind {net}")
            current = self.resolve(pending[-1])
            if current in cache:
                pending.pop()
                continue
            if current in ("1'b0", "1'bx", "1'bz"):
                cache[current] = 0
                pending.pop()
                continue
            if current == "1'b1":
                cache[current] = MASK
                pending.pop()
                continue
            leaf = self.leaf_name(current)
            if leaf is not None:
                cache[current] = leaves[leaf] if leaf in leaves else leaf_value(leaf, seed)
                pending.pop()
                continue
            name, pin = self.drivers[current]
            master, pins = self.insts[name]
            cell = self.library.cell(master)
            arguments, function = compiled(master, cell, pin)
            missing = [self.resolve(pins[argument]) for argument in arguments
                       if self.resolve(pins.get(argument, "1'bx")) not in cache]
            if missing:
                pending.extend(missing)
                continue
            values = [cache[self.resolve(pins.get(argument, "1'bx"))] for argument in arguments]
            cache[current] = function(*values) & MASK
            pending.pop()
        return cache[net]

    def outputs(self, name):
        master, pins = self.insts[name]
        return [(pin, net) for pin, net in pins.items() if self.drivers.get(net) == (name, pin)]

    def levels(self):
        """Logic depth of every net from the leaves."""
        level = {}
        for start in list(self.drivers) + list(self.loads):
            pending = [self.resolve(start)]
            while pending:
                current = pending[-1]
                if current in level:
                    pending.pop()
                    continue
                driver = self.drivers.get(current)
                if driver is None or current.startswith("1'b") or self.is_leaf_driver(driver[0]):
                    level[current] = 0
                    pending.pop()
                    continue
                inputs = [self.resolve(net) for pin, net in self.insts[driver[0]][1].items()
                          if self.drivers.get(net) != (driver[0], pin)]
                missing = [net for net in inputs if net not in level]
                if missing:
                    pending.extend(missing)
                    continue
                level[current] = 1 + max((level[net] for net in inputs), default=0)
                pending.pop()
        return level


COMPILED = {}


def compiled(master, cell, pin):
    key = (VT_SUFFIX.sub("", master), pin)
    if key not in COMPILED:
        if pin not in cell["functions"]:
            raise PatchError(f"{master}: output {pin} has no function")
        inputs = [name for name, direction in cell["pins"].items() if direction == "input"]
        COMPILED[key] = compile_function(cell["functions"][pin], inputs)
    return COMPILED[key]


def endpoints(netlist):
    """Input pins of registers and macros, with their nets."""
    found = {}
    for name, (master, pins) in netlist.insts.items():
        if not netlist.is_leaf_driver(name):
            continue
        for pin, net in pins.items():
            if netlist.drivers.get(net) != (name, pin):
                found[(name, pin)] = net
    return found


def near_constant(value):
    ones = bin(value).count("1")
    return ones < WIDTH // 32 or ones > WIDTH - WIDTH // 32


def tcl_word(text):
    if re.fullmatch(r"[\w./:-]+", text):
        return text
    return "{" + text + "}"


class Overlay:
    """Values of the layout netlist with some nets or pins given other values, updated through their fan-out."""

    def __init__(self, layout, base_values, targets, level):
        self.layout = layout
        self.base = base_values
        self.targets = targets
        self.level = level
        self.net_values = {}
        self.pin_values = {}

    def net(self, net):
        net = self.layout.resolve(net)
        return self.net_values.get(net, self.base[net])

    def pin(self, name, pin):
        if (name, pin) in self.pin_values:
            return self.pin_values[(name, pin)]
        return self.net(self.layout.insts[name][1][pin])

    def wrong(self, name, pin):
        return self.pin(name, pin) != self.targets[(name, pin)]

    def trial(self, nets, pins):
        """Endpoints fixed and broken if these nets and pins took the given values; the changes to keep."""
        layout = self.layout
        new_nets = dict(nets)
        new_pins = dict(pins)
        before = {}
        queue = []
        seen = set()

        def touch(name, pin):
            if layout.is_leaf_driver(name):
                if (name, pin) in self.targets and (name, pin) not in before:
                    before[(name, pin)] = self.wrong(name, pin)
            elif name not in seen:
                seen.add(name)
                out_level = max((self.level.get(layout.resolve(net), 0) for _, net in layout.outputs(name)), default=0)
                queue.append((out_level, name))

        for net in nets:
            for name, pin in layout.loads.get(net, []):
                touch(name, pin)
        for name, pin in pins:
            touch(name, pin)
        import heapq
        heapq.heapify(queue)

        def value_of(name, pin):
            if (name, pin) in new_pins:
                return new_pins[(name, pin)]
            if (name, pin) in self.pin_values:
                return self.pin_values[(name, pin)]
            net = layout.resolve(layout.insts[name][1][pin])
            if net in new_nets:
                return new_nets[net]
            return self.net(net)

        while queue:
            _, name = heapq.heappop(queue)
            master, pins_of = layout.insts[name]
            cell = layout.library.cell(master)
            for out_pin, out_net in layout.outputs(name):
                out_net = layout.resolve(out_net)
                if out_net in nets:
                    continue
                arguments, function = compiled(master, cell, out_pin)
                value = function(*[value_of(name, argument) for argument in arguments]) & MASK
                if value != new_nets.get(out_net, self.net(out_net)):
                    new_nets[out_net] = value
                    for load_name, load_pin in layout.loads.get(out_net, []):
                        if layout.is_leaf_driver(load_name):
                            if (load_name, load_pin) in self.targets and (load_name, load_pin) not in before:
                                before[(load_name, load_pin)] = self.wrong(load_name, load_pin)
                        elif load_name not in seen:
                            seen.add(load_name)
                            out_level = max((self.level.get(layout.resolve(net), 0)
                                             for _, net in layout.outputs(load_name)), default=0)
                            heapq.heappush(queue, (out_level, load_name))
        fixed = broken = 0
        for (name, pin), was_wrong in before.items():
            now_wrong = value_of(name, pin) != self.targets[(name, pin)]
            fixed += was_wrong and not now_wrong
            broken += now_wrong and not was_wrong
        return fixed, broken, new_nets, new_pins

    def keep(self, new_nets, new_pins):
        self.net_values.update(new_nets)
        self.pin_values.update(new_pins)


def main():
    parser = argparse.ArgumentParser(description="Functional patch from two synthesized netlists onto a routed one.")
    parser.add_argument("--base", required=True, help="synthesized netlist of the base RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed base layout")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files, one corner")
    parser.add_argument("--top", default="cobourg_ldpc")
    parser.add_argument("--prefix", default="eco_", help="prefix of the new cells and nets")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R", help="cell for a complemented signal")
    parser.add_argument("--output", required=True, help="Tcl edit list for the layout")
    parser.add_argument("--report", required=True, help="text report of the changed endpoints and the edits")
    parser.add_argument("--opposites", help="for each existing net that the edits read, the layout nets of the "
                        "opposite value (Tcl list), for a stage that maps the cone again")
    parser.add_argument("--passes", type=int, default=1, help="rounds of rewiring over the layout nets")
    parser.add_argument("--seed", default="cobourg")
    parser.add_argument("--check-seed", default="second draw")
    args = parser.parse_args()

    try:
        library = Library(args.liberty)
        base = Netlist(args.base, library, args.top)
        patched = Netlist(args.patched, library, args.top)
        layout = Netlist(args.layout, library, args.top)
    except (PatchError, OSError) as error:
        print(f"eco patch: {error}", file=sys.stderr)
        return 1
    lines = []
    status = 0

    # CHANGED ENDPOINTS
    # Register and macro inputs whose function differs between the two synthesized netlists, by name.
    base_ends = endpoints(base)
    patched_ends = endpoints(patched)
    changed, added = [], []
    for key, net in sorted(patched_ends.items()):
        if key not in base_ends:
            added.append(key)
        elif patched.value(net, args.seed) != base.value(base_ends[key], args.seed):
            changed.append(key)
    removed = sorted(key for key in base_ends if key not in patched_ends)
    new_registers = sorted({name for name, _ in added if name not in base.insts})
    lines.append(f"endpoints compared: {len(patched_ends)} in the patched netlist, {len(base_ends)} in the base")
    lines.append(f"changed endpoints: {len(changed)}")
    lines.append(f"new registers: {len(new_registers)}")
    lines.extend(f"  new {name} ({patched.insts[name][0]})" for name in new_registers)
    stray = [key for key in added if key[0] not in new_registers] + removed
    if stray:
        lines.append(f"eco patch: {len(stray)} endpoints appear or vanish on registers that both netlists have")
        lines.extend(f"  {name}/{pin}" for name, pin in stray[:20])
        status = 1

    # LAYOUT AGAINST BASE
    # The routed netlist must give the base function at every endpoint that both have.
    layout_ends = endpoints(layout)
    base_values = {}
    mismatch = [key for key, net in layout_ends.items() if key in base_ends
                and layout.value(net, args.seed, base_values) != base.value(base_ends[key], args.seed)]
    lines.append(f"layout endpoints that differ from the base netlist: {len(mismatch)}")
    lines.extend(f"  {name}/{pin}" for name, pin in mismatch[:20])
    if mismatch:
        status = 1

    # REWIRING
    # With the new priority flag held clear the patched logic is the base logic, so a patched net whose value
    # moves with the flag and whose flag-clear value is a layout net can take over that net's loads. Nets
    # are tried from the leaves on, first whole and then pin by pin, and a change is kept only where it
    # mends endpoints and breaks none.
    flag_clear = {f"{name}/{pin}": MASK for name in new_registers
                  for pin, net in patched.insts[name][1].items() if patched.drivers.get(net) == (name, pin)}
    clear_values = {}
    by_clear = {}
    for net in set(patched.drivers):
        net = patched.resolve(net)
        value = patched.value(net, args.seed)
        clear = patched.value(net, args.seed, clear_values, flag_clear)
        if value != clear and not near_constant(clear):
            by_clear.setdefault(clear, (net, False))
            by_clear.setdefault(clear ^ MASK, (net, True))
    targets = {key: patched.value(patched_ends[key], args.seed) for key in layout_ends if key in patched_ends}
    for name in new_registers:
        for pin, net in patched.insts[name][1].items():
            if patched.drivers.get(net) != (name, pin):
                targets[(name, pin)] = patched.value(net, args.seed)
    level = layout.levels()
    overlay = Overlay(layout, base_values, targets, level)
    for net in list(layout.drivers) + list(layout.loads):
        layout.value(net, args.seed, base_values)
    wrong_before = sum(overlay.wrong(name, pin) for name, pin in targets if name in layout.insts)
    substitutes = []
    replaced = set()
    for _ in range(args.passes):
        kept = len(substitutes)
        for net in sorted(base_values, key=lambda item: (level.get(item, 0), item)):
            if net.startswith("1'b") or net not in layout.loads or net in replaced:
                continue
            entry = by_clear.get(overlay.net(net))
            if entry is None:
                continue
            source, complement = entry
            value = patched.value(source, args.seed) ^ (MASK if complement else 0)
            fixed, broken, new_nets, new_pins = overlay.trial({net: value}, {})
            if fixed and not broken:
                overlay.keep(new_nets, new_pins)
                replaced.add(net)
                substitutes.append(("net", net, source, complement, fixed))
                continue
            for name, pin in layout.loads[net]:
                if (name, pin) in overlay.pin_values:
                    continue
                fixed, broken, new_nets, new_pins = overlay.trial({}, {(name, pin): value})
                if fixed and not broken:
                    overlay.keep(new_nets, new_pins)
                    substitutes.append(("pin", (name, pin), source, complement, fixed))
        if len(substitutes) == kept:
            break
    left = sorted(key for key in targets if key[0] in layout.insts and overlay.wrong(*key))
    lines.append(f"endpoints to change in the layout: {wrong_before}")
    lines.append(f"rewired: {len(substitutes)} nets or pins, {wrong_before - len(left)} endpoints mended")
    for kind, where, source, complement, fixed in substitutes:
        where_text = where if kind == "net" else f"{where[0]}/{where[1]}"
        lines.append(f"  {kind} {where_text} takes {'~' if complement else ''}{source}, mends {fixed}")
    lines.append(f"endpoints left to the cone copy: {len(left)}")

    # CONES
    # New logic is copied from the patched netlist. A net whose value an unchanged layout net already
    # carries is taken from the layout.
    # Nets whose value the rewiring changed are left out, since a copy fed from them can close a loop.
    by_value = {}
    for net, value in base_values.items():
        if net.startswith("1'b") or net in overlay.net_values or near_constant(value):
            continue
        by_value.setdefault(value, []).append(net)
    layout_leaves = {}
    for net in base_values:
        leaf = layout.leaf_name(net)
        if leaf is not None:
            layout_leaves.setdefault(leaf, net)
    new_cells = {}
    new_pins = []
    net_map = {}
    counter = [0]

    def new_net():
        counter[0] += 1
        return f"{args.prefix}net{counter[0]}"

    def candidate_rank(candidate):
        driver = layout.drivers.get(candidate)
        master = layout.insts[driver[0]][0] if driver else ""
        buffered = 1 if re.match(r"(BUF|HB|INV)", master) or (driver and driver[0].startswith("hold")) else 0
        return (buffered, len(layout.loads.get(candidate, [])), candidate)

    # Nets of equal value in one draw can still differ on rare patterns, so every candidate must also match
    # in a draw of its own. The ECO stage may take any candidate of a list.
    confirm_seed = f"{args.seed} confirm"
    layout_confirm, patched_confirm = {}, {}

    def confirmed(net, candidates, complement=False):
        wanted = patched.value(net, confirm_seed, patched_confirm) ^ (MASK if complement else 0)
        return [candidate for candidate in candidates
                if layout.value(candidate, confirm_seed, layout_confirm) == wanted]

    def map_net(net):
        net = patched.resolve(net)
        if net in net_map:
            return net_map[net]
        if net in ("1'b0", "1'b1"):
            raise PatchError(f"constant {net} on a pin of the cone; the netlist should use a tie cell")
        leaf = patched.leaf_name(net)
        if leaf is not None and leaf in layout_leaves:
            net_map[net] = ("existing", [layout_leaves[leaf]])
            return net_map[net]
        driver = patched.drivers.get(net)
        value = patched.value(net, args.seed)
        candidates = confirmed(net, by_value.get(value, [])) if driver is not None and driver[0] not in new_registers else []
        if candidates:
            net_map[net] = ("existing", sorted(candidates, key=candidate_rank))
            return net_map[net]
        if driver is None:
            raise PatchError(f"net {net} has no driver in the patched netlist and no counterpart in the layout")
        name, pin = driver
        master, pins = patched.insts[name]
        cell_name = name if name in new_registers else f"{args.prefix}{re.sub(r'[^A-Za-z0-9_]', '_', name)}"
        output = ("new", [new_net()])
        net_map[net] = output
        new_cells[cell_name] = master
        for other_pin, other_net in pins.items():
            if other_pin == pin:
                new_pins.append((cell_name, other_pin, output))
            elif patched.drivers.get(patched.resolve(other_net)) == (name, other_pin):
                new_pins.append((cell_name, other_pin, map_net(other_net)))
            elif other_pin == "CLK" and name in new_registers:
                new_pins.append((cell_name, other_pin, ("clock", [])))
            else:
                new_pins.append((cell_name, other_pin, map_net(other_net)))
        return output

    complements = {}

    def map_complement(net):
        if net not in complements:
            target = map_net(net)
            if target[0] == "existing":
                value = patched.value(net, args.seed) ^ MASK
                candidates = confirmed(net, by_value.get(value, []), complement=True)
                if candidates:
                    complements[net] = ("existing", sorted(candidates, key=candidate_rank))
                    return complements[net]
            name = f"{args.prefix}inv{len(complements) + 1}"
            output = ("new", [new_net()])
            new_cells[name] = args.inverter
            new_pins.append((name, "A", target))
            new_pins.append((name, "Y", output))
            complements[net] = output
        return complements[net]

    # Buffers and inverters that lead only to scan inputs carry the chain, not the function, and stay.
    def scan_path(name):
        pending = [name]
        while pending:
            current = pending.pop()
            if not re.match(r"(BUF|HB|INV)", layout.insts[current][0]):
                return False
            for _, net in layout.outputs(current):
                for load, pin in layout.loads.get(net, []):
                    if pin != "SI":
                        pending.append(load)
        return True

    rewires = []
    try:
        for name in new_registers:
            for pin, net in patched.insts[name][1].items():
                if patched.drivers.get(patched.resolve(net)) == (name, pin):
                    map_net(net)
        for kind, where, source, complement, _ in substitutes:
            target = map_complement(source) if complement else map_net(source)
            if kind == "net":
                rewires.extend((name, pin, target) for name, pin in layout.loads[where]
                               if (not layout.is_leaf_driver(name) and not scan_path(name))
                               or (name, pin) in targets)
            else:
                rewires.append((where[0], where[1], target))
        for name, pin in left:
            rewires.append((name, pin, map_net(patched_ends[(name, pin)])))
    except PatchError as error:
        print(f"eco patch: {error}", file=sys.stderr)
        return 1

    lines.append(f"new cells: {len(new_cells)}")
    for cell_name, master in sorted(new_cells.items()):
        lines.append(f"  cell {cell_name} {master}")
    lines.append(f"pins reconnected: {len(rewires)}")
    for name, pin, (kind, nets) in rewires:
        lines.append(f"  {name}/{pin} -> {kind} {nets[0] if nets else ''}")

    # CHECK
    # The layout netlist with every edit applied, drawn anew with another seed, against the patched netlist.
    edited = Netlist.__new__(Netlist)
    edited.library = library
    edited.insts = {name: (master, dict(pins)) for name, (master, pins) in layout.insts.items()}
    edited.alias = layout.alias

    def physical(target):
        kind, nets = target
        return nets[0] if kind in ("existing", "new") else "clk"

    for name, pin, target in rewires:
        edited.insts[name][1][pin] = physical(target)
    for cell_name, master in new_cells.items():
        edited.insts[cell_name] = (master, {})
    for cell_name, pin, target in new_pins:
        edited.insts[cell_name][1][pin] = physical(target)
    edited.drivers, edited.loads = {}, {}
    for name, (master, pins) in edited.insts.items():
        cell = library.cell(master)
        for pin, net in pins.items():
            direction = cell["pins"].get(re.sub(r"\[\d+\]$", "", pin), cell["pins"].get(pin))
            if direction == "output":
                edited.drivers[net] = (name, pin)
            else:
                edited.loads.setdefault(net, []).append((name, pin))
    edited.values = {}
    edited_ends = endpoints(edited)
    patched.values = {}
    try:
        wrong = [key for key, net in edited_ends.items() if key in patched_ends
                 and edited.value(net, args.check_seed) != patched.value(patched_ends[key], args.check_seed)]
    except PatchError as error:
        print(f"eco patch: the edited netlist: {error}", file=sys.stderr)
        return 1
    # Any candidate of a list may be taken, so each must carry the value in the check's draw too.
    candidate_lists = [(source, target, False) for source, target in net_map.items()]
    candidate_lists += [(source, target, True) for source, target in complements.items()]
    for source, (kind, nets), complement in candidate_lists:
        if kind != "existing":
            continue
        wanted = patched.value(source, args.check_seed) ^ (MASK if complement else 0)
        wrong.extend((candidate, f"candidate for {source}") for candidate in nets
                     if edited.value(candidate, args.check_seed) != wanted)
    missing = [key for key in patched_ends if key not in edited_ends]
    lines.append(f"check with a second draw: {len(edited_ends)} endpoints, {len(wrong)} differ from the patched "
                 f"netlist, {len(missing)} missing")
    lines.extend(f"  differs {name}/{pin}" for name, pin in wrong[:40])
    lines.extend(f"  missing {name}/{pin}" for name, pin in missing[:40])
    if wrong or missing:
        status = 1

    # OPPOSITES
    # Layout nets that carry the complement of an existing net of the edits, confirmed in both draws.
    # The patched netlist's own cache holds the check's draw by now, so each draw gets a cache of its own.
    opposites = []
    if args.opposites:
        seed_values, check_values = {}, {}
        for source, (kind, nets) in net_map.items():
            if kind != "existing":
                continue
            value = patched.value(source, args.seed, seed_values) ^ MASK
            wanted = patched.value(source, args.check_seed, check_values) ^ MASK
            found = [candidate for candidate in confirmed(source, by_value.get(value, []), complement=True)
                     if edited.value(candidate, args.check_seed) == wanted]
            opposites.append((nets, sorted(found, key=candidate_rank)))
        lines.append(f"opposites: {sum(bool(found) for _, found in opposites)} of {len(opposites)} existing nets "
                     f"have nets of the opposite value")

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    if args.opposites:
        with open(args.opposites, "w") as handle:
            for nets, found in opposites:
                handle.write("{{" + " ".join(tcl_word(net) for net in nets[:400]) + "} {"
                             + " ".join(tcl_word(net) for net in found[:400]) + "}}\n")

    def reference(target):
        kind, nets = target
        return "{" + kind + " {" + " ".join(tcl_word(net) for net in nets[:400]) + "}}"

    with open(args.output, "w") as handle:
        handle.write(f"# Written by scripts/eco_patch.py from {args.base}, {args.patched} and {args.layout}.\n")
        handle.write("set eco_cells {\n")
        for cell_name, master in sorted(new_cells.items()):
            handle.write(f"  {{{tcl_word(cell_name)} {master} {int(cell_name in new_registers)}}}\n")
        handle.write("}\nset eco_pins {\n")
        for cell_name, pin, target in new_pins:
            handle.write(f"  {{{tcl_word(cell_name)} {pin} {reference(target)}}}\n")
        handle.write("}\nset eco_rewires {\n")
        for name, pin, target in rewires:
            handle.write(f"  {{{tcl_word(name)} {pin} {reference(target)}}}\n")
        handle.write("}\n")
    print(f"eco patch: {len(changed)} changed endpoints, {len(new_registers)} new registers, "
          f"{len(substitutes)} rewires, {len(new_cells)} new cells, {len(wrong) + len(missing)} endpoints wrong")
    return status


if __name__ == "__main__":
    sys.exit(main())
