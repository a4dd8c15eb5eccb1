#!/usr/bin/env python3
import argparse
import re
import sys

from eco_patch import Library

# The exhaustive check of the mapped cone holds 2**leaves bits a signal.
MAX_LEAVES = 26


class MapError(Exception):
    pass


# FUNCTIONS
# Trees: ("var", name), ("const", 0 or 1), ("not", tree), ("and", [trees]), ("or", [trees]), ("xor", [a, b]).
TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])\b|(.))")


def parse_function(text):
    tokens = []
    for name, constant, symbol in TOKEN.findall(text.strip()):
        if name:
            tokens.append(("var", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif symbol.strip():
            tokens.append(("op", symbol))
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else ("end", None)

    def take():
        token = peek()
        position[0] += 1
        return token

    def expression():
        terms = [xor_term()]
        while peek() in (("op", "+"), ("op", "|")):
            take()
            terms.append(xor_term())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def xor_term():
        tree = and_term()
        while peek() == ("op", "^"):
            take()
            tree = ("xor", [tree, and_term()])
        return tree

    def and_term():
        factors = [unary()]
        while True:
            token = peek()
            if token in (("op", "*"), ("op", "&")):
                take()
                factors.append(unary())
            elif token[0] in ("var", "const") or token in (("op", "("), ("op", "!")):
                factors.append(unary())
            else:
                break
        return factors[0] if len(factors) == 1 else ("and", factors)

    def unary():
        if peek() == ("op", "!"):
            take()
            return ("not", unary())
        token = take()
        if token == ("op", "("):
            tree = expression()
            if take() != ("op", ")"):
                raise MapError(f"function '{text}': unbalanced parentheses")
        elif token[0] in ("var", "const"):
            tree = token
        else:
            raise MapError(f"function '{text}' not understood at {token[1]!r}")
        while peek() == ("op", "'"):
            take()
            tree = ("not", tree)
        return tree

    tree = expression()
    if peek()[0] != "end":
        raise MapError(f"function '{text}' not understood after position {position[0]}")
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return evaluate(tree[1], values, mask) ^ mask
    parts = [evaluate(part, values, mask) for part in tree[1]]
    result = parts[0]
    for part in parts[1:]:
        result = result & part if kind == "and" else result | part if kind == "or" else result ^ part
    return result


def variables(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] in ("not",):
        variables(tree[1], found)
    elif tree[0] != "const":
        for part in tree[1]:
            variables(part, found)
    return found


def exhaustive(count):
    """Every combination of COUNT inputs, one bit a combination: input i as an integer, and the mask."""
    size = 1 << count
    mask = (1 << size) - 1
    patterns = []
    for index in range(count):
        period = 1 << (index + 1)
        ones = ((1 << (1 << index)) - 1) << (1 << index)
        patterns.append(ones * (mask // ((1 << period) - 1)))
    return patterns, mask


# FACTORED FORMS
# Liberty gives the kit's complex gates as sums of products (OA332 as 18 terms), which map badly. The cell
# name gives the factored form (AO, OA, their inverting forms, and the plain gates), which is used only
# where it equals the Liberty function on every input combination.
GROUPED = re.compile(r"^(AO|OA)(I?)(\d+)x")
PLAIN = re.compile(r"^(INV|BUF|HB\d|NAND|NOR|AND|OR|XNOR|XOR)(\d*)x")


def named_form(master):
    match = GROUPED.match(master)
    if match:
        family, inverted, sizes = match.groups()
        groups = []
        for index, size in enumerate(int(digit) for digit in sizes):
            letter = chr(ord("A") + index)
            pins = [("var", letter)] if size == 1 else [("var", f"{letter}{n}") for n in range(1, size + 1)]
            inner = "and" if family == "AO" else "or"
            groups.append(pins[0] if len(pins) == 1 else (inner, pins))
        tree = (("or" if family == "AO" else "and"), groups) if len(groups) > 1 else groups[0]
        return ("not", tree) if inverted else tree
    match = PLAIN.match(master)
    if not match:
        return None
    family, count = match.group(1), int(match.group(2) or 1)
    pins = [("var", chr(ord("A") + index)) for index in range(count)]
    if family in ("INV",):
        return ("not", ("var", "A"))
    if family in ("BUF",) or family.startswith("HB"):
        return ("var", "A")
    if count < 2:
        return None
    if family in ("XOR", "XNOR"):
        tree = ("xor", pins) if count == 2 else None
        return tree if family == "XOR" or tree is None else ("not", tree)
    inner = "and" if family in ("AND", "NAND") else "or"
    tree = (inner, pins)
    return ("not", tree) if family in ("NAND", "NOR") else tree


class Cells:
    """Input pins, output pin and the checked function tree of each master, by the library's own name."""

    def __init__(self, library):
        self.library = library
        self.forms = {}
        self.log = []

    def cell(self, master):
        cell = self.library.cell(master)
        if cell is None:
            raise MapError(f"no Liberty cell for {master}")
        return cell

    def inputs(self, master):
        return [pin for pin, direction in self.cell(master)["pins"].items() if direction == "input"]

    def output(self, master):
        outputs = [pin for pin, direction in self.cell(master)["pins"].items() if direction == "output"]
        if len(outputs) != 1:
            raise MapError(f"{master} has {len(outputs)} outputs")
        return outputs[0]

    def form(self, master):
        if master in self.forms:
            return self.forms[master]
        cell = self.cell(master)
        if cell["sequential"]:
            raise MapError(f"{master} is sequential")
        output = self.output(master)
        if output not in cell["functions"]:
            raise MapError(f"{master}/{output} has no function in Liberty")
        liberty = parse_function(cell["functions"][output])
        pins = self.inputs(master)
        unknown = [name for name in variables(liberty) if name not in pins]
        if unknown:
            raise MapError(f"{master}: function reads {unknown}, which are no input pins")
        patterns, mask = exhaustive(len(pins))
        values = dict(zip(pins, patterns))
        reference = evaluate(liberty, values, mask)
        named = named_form(master)
        if named is not None and set(variables(named)) == set(pins) \
                and evaluate(named, values, mask) == reference:
            self.forms[master] = named
            self.log.append(f"  {master}: factored form from its name, equal to Liberty on all "
                            f"{1 << len(pins)} input combinations")
        else:
            self.forms[master] = liberty
            self.log.append(f"  {master}: Liberty function as given ({'no factored form' if named is None else 'the named form differs'})")
        return self.forms[master]


# AND-INVERTER GRAPH
# An edge is 2 * node + complement, and node 0 is the constant 0.
class Graph:
    def __init__(self):
        self.nodes = [("const",)]
        self.origins = [set()]
        self.table = {}
        self.inputs = {}
        self.candidates = {}

    def input(self, key):
        if key not in self.inputs:
            self.nodes.append(("input", key))
            self.origins.append(set())
            self.inputs[key] = 2 * (len(self.nodes) - 1)
        return self.inputs[key]

    def conjunction(self, a, b, origin):
        if a == 0 or b == 0 or a == b ^ 1:
            return 0
        if a == 1:
            return b
        if b == 1 or a == b:
            return a
        # Against an AND node that reads the other operand: a & (a & x) = a & x, a & (~a & x) = 0,
        # a & ~(a & x) = a & ~x and a & ~(~a & x) = a.
        for first, second in ((a, b), (b, a)):
            node = self.nodes[second >> 1]
            if node[0] != "and" or first not in (node[1], node[2], node[1] ^ 1, node[2] ^ 1):
                continue
            other = node[2] if first in (node[1], node[1] ^ 1) else node[1]
            shared = node[1] if other == node[2] else node[2]
            if not second & 1:
                return second if shared == first else 0
            return self.conjunction(first, other ^ 1, origin) if shared == first else first
        key = (min(a, b), max(a, b))
        if key not in self.table:
            self.nodes.append(("and", key[0], key[1]))
            self.origins.append(set())
            self.table[key] = 2 * (len(self.nodes) - 1)
        edge = self.table[key]
        self.origins[edge >> 1].add(origin)
        return edge

    def build(self, tree, values, origin):
        kind = tree[0]
        if kind == "var":
            return values[tree[1]]
        if kind == "const":
            return tree[1]
        if kind == "not":
            return self.build(tree[1], values, origin) ^ 1
        parts = [self.build(part, values, origin) for part in tree[1]]
        if kind == "xor":
            a, b = parts
            return self.conjunction(self.conjunction(a, b, origin) ^ 1,
                                    self.conjunction(a ^ 1, b ^ 1, origin) ^ 1, origin)
        if kind == "and":
            result = parts[0]
            for part in parts[1:]:
                result = self.conjunction(result, part, origin)
            return result
        result = parts[0] ^ 1
        for part in parts[1:]:
            result = self.conjunction(result, part ^ 1, origin)
        return result ^ 1


def to_pattern(tree):
    """A kind's function as a tree of two-input ANDs and inverters, double inversions removed."""
    def negate(pattern):
        return pattern[1] if pattern[0] == "not" else ("not", pattern)

    kind = tree[0]
    if kind == "var":
        return tree
    if kind == "not":
        return negate(to_pattern(tree[1]))
    if kind == "const":
        raise MapError("a spare kind with a constant in its function")
    parts = [to_pattern(part) for part in tree[1]]
    if kind == "xor":
        a, b = parts
        return ("and", negate(("and", a, b)), negate(("and", negate(a), negate(b))))
    if kind == "or":
        parts = [negate(part) for part in parts]
    result = parts[0]
    for part in parts[1:]:
        result = ("and", result, part)
    return negate(result) if kind == "or" else result


# TCL LISTS
def tcl_list(text):
    items, position = [], 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            return items
        if text[position] == "{":
            depth, start = 1, position + 1
            position += 1
            while depth:
                if position >= len(text):
                    raise MapError("unbalanced braces in the edit list")
                depth += {"{": 1, "}": -1}.get(text[position], 0)
                position += 1
            items.append(text[start:position - 1])
        else:
            start = position
            while position < len(text) and not text[position].isspace():
                position += 1
            items.append(text[start:position])


def tcl_word(text):
    return text if re.fullmatch(r"[\w./:-]+", text) else "{" + text + "}"


def read_edits(path):
    text = open(path).read()
    found = {}
    for name in ("eco_cells", "eco_pins", "eco_rewires"):
        match = re.search(r"^set " + name + r" \{\n(.*?)^\}", text, re.S | re.M)
        if not match:
            raise MapError(f"{path}: no list {name}")
        found[name] = [tcl_list(item) for item in tcl_list(match.group(1))]
    return found


def reference_of(text):
    kind, names = (tcl_list(text) + [""])[:2]
    return kind, tcl_list(names)


def read_opposites(path):
    found = {}
    for line in open(path):
        for entry in tcl_list(line):
            nets, opposite = (tcl_list(part) for part in tcl_list(entry))
            found[tuple(nets)] = opposite
    return found


def read_kinds(path):
    kinds = []
    for line in open(path):
        words = line.split()
        if len(words) >= 3 and words[0] == "kind":
            for cell in words[3::2]:
                if cell not in kinds:
                    kinds.append(cell)
    if not kinds:
        raise MapError(f"{path}: no spare kinds")
    return kinds


# MAPPING
# A cover of the graph by the spare kinds, node by node from the leaves, with the fewest cells (or levels)
# first. A node with several loads ends the trees that read it.
class Mapper:
    def __init__(self, graph, kinds, cells, roots, objective):
        self.rank = (lambda cells, depth: (cells, depth)) if objective == "cells" else (lambda cells, depth: (depth, cells))
        self.graph = graph
        self.cells = cells
        self.patterns = []
        self.inverter = None
        for kind, master in kinds:
            pattern = to_pattern(cells.form(master))
            if pattern == ("not", ("var", cells.inputs(master)[0])) and len(cells.inputs(master)) == 1:
                self.inverter = self.inverter or kind
            elif pattern[0] != "var":
                self.patterns.append((kind, pattern))
        if self.inverter is None:
            raise MapError("the spare field has no inverter")
        fanout = [0] * len(graph.nodes)
        for node in graph.nodes:
            if node[0] == "and":
                fanout[node[1] >> 1] += 1
                fanout[node[2] >> 1] += 1
        for edge in roots:
            fanout[edge >> 1] += 2
        self.boundary = {index for index, count in enumerate(fanout) if count > 1}
        self.root_polarity = {}
        for edge in roots:
            self.root_polarity.setdefault(edge >> 1, edge & 1)
        self.best = {}
        self.preferred = {}

    def match(self, pattern, edge, root, binding, covered):
        if pattern[0] == "var":
            bound = binding.get(pattern[1])
            if bound is None:
                yield {**binding, pattern[1]: edge}, covered
            elif bound == edge:
                yield binding, covered
            return
        if pattern[0] == "not":
            yield from self.match(pattern[1], edge ^ 1, root, binding, covered)
            return
        node = edge >> 1
        if edge & 1 or self.graph.nodes[node][0] != "and" or (not root and node in self.boundary):
            return
        _, a, b = self.graph.nodes[node]
        for first, second in ((a, b), (b, a)):
            for partial, inner in self.match(pattern[1], first, False, binding, covered + [node]):
                yield from self.match(pattern[2], second, False, partial, inner)

    def leaf_cost(self, edge):
        node = edge >> 1
        if self.graph.nodes[node][0] == "input":
            return (1, 1) if edge & 1 and not self.graph.candidates[edge] else (0, 0)
        if node in self.boundary:
            cells, depth = self.best[2 * node + self.preferred[node]][:2]
            return (0, depth) if edge & 1 == self.preferred[node] else (1, depth + 1)
        return self.best[edge][:2]

    def solve(self):
        for node, entry in enumerate(self.graph.nodes):
            if entry[0] != "and":
                continue
            for polarity in (0, 1):
                edge = 2 * node + polarity
                best = None
                for kind, pattern in self.patterns:
                    for binding, covered in self.match(pattern, edge, True, {}, []):
                        costs = [self.leaf_cost(leaf) for leaf in binding.values()]
                        cells = 1 + sum(cost[0] for cost in costs)
                        depth = 1 + max(cost[1] for cost in costs)
                        if best is None or self.rank(cells, depth) < self.rank(*best[:2]):
                            best = (cells, depth, kind, binding, covered)
                self.best[edge] = best
            for polarity in (0, 1):
                edge = 2 * node + polarity
                other = self.best[edge ^ 1]
                if other is not None and other[2] != self.inverter \
                        and (self.best[edge] is None
                             or self.rank(other[0] + 1, other[1] + 1) < self.rank(*self.best[edge][:2])):
                    self.best[edge] = (other[0] + 1, other[1] + 1, self.inverter, {"": edge ^ 1}, [])
            if self.best[2 * node] is None and self.best[2 * node + 1] is None:
                raise MapError(f"node {node} has no cover by the spare kinds")
            # A node with several loads is built once, in a polarity that a gate of its own gives (that of
            # its root where it is one), and any load that wants the other takes an inverter.
            if node in self.boundary:
                own = [polarity for polarity in (0, 1) if "" not in self.best[2 * node + polarity][3]]
                wanted = self.root_polarity.get(node)
                self.preferred[node] = wanted if wanted in own else \
                    min(own, key=lambda polarity: self.rank(*self.best[2 * node + polarity][:2]))


def main():
    parser = argparse.ArgumentParser(description="Map the new gates of an ECO edit list onto the spare cells' kinds.")
    parser.add_argument("--edits", required=True, help="edit list of scripts/eco_patch.py")
    parser.add_argument("--spares", required=True, help="spare field plan (kinds and counts)")
    parser.add_argument("--opposites", help="layout nets of the opposite value to each existing net of the edit list")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files, one corner")
    parser.add_argument("--output", required=True, help="Tcl list of the mapped cells, pins and reconnections")
    parser.add_argument("--report", required=True)
    parser.add_argument("--objective", choices=("cells", "levels"), default="cells",
                        help="what the cover takes fewest of first; the other breaks ties")
    parser.add_argument("--fault", action="store_true",
                        help="bypass the first mapped gate (its output takes its first input), which the check must find")
    args = parser.parse_args()

    try:
        library = Library(args.liberty)
        cells = Cells(library)
        edits = read_edits(args.edits)
        opposites = read_opposites(args.opposites) if args.opposites else {}
        plan = read_kinds(args.spares)
        kind_master = {}
        for kind in plan:
            matches = sorted(name for name in library.cells if name.startswith(kind + "_"))
            if not matches:
                raise MapError(f"spare kind {kind} has no Liberty cell")
            kind_master[kind] = matches[0]
        gate_kinds = [(kind, master) for kind, master in kind_master.items() if not library.cells[master]["sequential"]]
        register_kinds = [kind for kind, master in kind_master.items() if library.cells[master]["sequential"]]
        result = map_edits(edits, opposites, cells, gate_kinds, register_kinds, kind_master, args.objective, args.fault)
    except (MapError, OSError) as error:
        print(f"eco spare map: {error}", file=sys.stderr)
        return 1
    lines, cells_out, pins_out, rewires_out, status = result
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if status:
        print(f"eco spare map: {lines[-1]}", file=sys.stderr)
        return 1
    buffers = [[kind, cells.inputs(master)[0], cells.output(master)] for kind, master in gate_kinds
               if cells.form(master) == ("var", cells.inputs(master)[0])]
    with open(args.output, "w") as handle:
        handle.write(f"# Written by scripts/eco_spare_map.py from {args.edits} and {args.spares}.\n")
        for name, items in (("spare_cells", cells_out), ("spare_pins", pins_out), ("spare_rewires", rewires_out)):
            handle.write(f"set {name} {{\n")
            for item in items:
                handle.write("  {" + " ".join(item) + "}\n")
            handle.write("}\n")
        handle.write(f"set spare_buffer {{{' '.join(buffers[0]) if buffers else ''}}}\n")
    print(f"eco spare map: {lines[-1]}")
    return 0


def map_edits(edits, opposites, cells, gate_kinds, register_kinds, kind_master, objective, fault):
    lines = []
    masters = {entry[0]: entry[1] for entry in edits["eco_cells"]}
    registers = [entry[0] for entry in edits["eco_cells"] if entry[2] == "1"]
    gates = [entry[0] for entry in edits["eco_cells"] if entry[2] != "1"]
    pins = {}
    for name, pin, text in edits["eco_pins"]:
        pins.setdefault(name, {})[pin] = reference_of(text)

    # EDIT LIST GATES
    lines.append(f"edit list: {len(gates)} gates, {len(registers)} registers, {len(edits['eco_rewires'])} reconnections")
    lines.append("gate functions, each checked on all input combinations:")
    for master in sorted({masters[name] for name in gates}):
        cells.form(master)
    lines.extend(cells.log)
    cells.log.clear()

    # CONE
    # Leaves are the existing nets and the new registers' outputs, and roots are the register inputs and the
    # reconnected pins.
    graph = Graph()
    net_edge = {}
    register_outputs = {}
    for name in registers:
        output = cells.output(masters[name])
        kind, nets = pins[name][output]
        if kind != "new":
            raise MapError(f"register {name} drives {kind} {nets}")
        net_edge[nets[0]] = graph.input(("register", name))
        graph.candidates[net_edge[nets[0]]], graph.candidates[net_edge[nets[0]] ^ 1] = [], []
        register_outputs[nets[0]] = (name, output)

    drivers = {}
    for name in gates:
        kind, nets = pins[name][cells.output(masters[name])]
        if kind != "new":
            raise MapError(f"gate {name} drives {kind} {nets}")
        drivers[nets[0]] = name
    building = set()

    # Existing nets of one value, or of opposite values, are one leaf of the cone. Each polarity of a leaf
    # keeps the layout nets that carry it, so a leaf read inverted needs no inverter where a net of the
    # opposite value exists.
    key_edge = {}

    def existing_edge(nets):
        key = tuple(nets)
        if key in key_edge:
            return key_edge[key]
        opposite = opposites.get(key, [])
        edge = None
        for known, candidates in graph.candidates.items():
            if set(nets) & set(candidates):
                edge = known
            elif set(opposite) & set(candidates):
                edge = known ^ 1
            if edge is not None:
                break
        if edge is None:
            edge = graph.input(("existing", key))
            graph.candidates[edge], graph.candidates[edge ^ 1] = [], []
        for polarity, names in ((edge, nets), (edge ^ 1, opposite)):
            graph.candidates[polarity] += [name for name in names if name not in graph.candidates[polarity]]
        key_edge[key] = edge
        return edge

    def edge_of(reference):
        kind, nets = reference
        if kind == "existing":
            return existing_edge(nets)
        if kind != "new":
            raise MapError(f"reference {kind} {nets} not understood")
        net = nets[0]
        if net not in net_edge:
            if net not in drivers:
                raise MapError(f"net {net} has no driver in the edit list")
            name = drivers[net]
            if name in building:
                raise MapError(f"loop through {name}")
            building.add(name)
            master = masters[name]
            values = {pin: edge_of(pins[name][pin]) for pin in cells.inputs(master)}
            net_edge[net] = graph.build(cells.form(master), values, name)
            building.discard(name)
        return net_edge[net]

    roots = []
    for name in registers:
        for pin, reference in pins[name].items():
            if reference[0] != "clock" and pin != cells.output(masters[name]):
                roots.append((name, pin, reference, edge_of(reference)))
    for name, pin, text in edits["eco_rewires"]:
        reference = reference_of(text)
        roots.append((name, pin, reference, edge_of(reference)))
    unused = [name for name in gates if pins[name][cells.output(masters[name])][1][0] not in net_edge]
    if unused:
        raise MapError(f"gates that reach no register or reconnected pin: {unused[:5]}")
    leaves = list(graph.inputs)
    lines.append(f"existing nets read by the edit list: {len(key_edge)}, {sum(bool(opposites.get(key)) for key in key_edge)} "
                 f"of them with nets of the opposite value; one leaf for a value and its complement")
    lines.append(f"cone: {len(leaves)} leaves ({sum(key[0] == 'existing' for key in leaves)} existing nets, "
                 f"{sum(key[0] == 'register' for key in leaves)} register outputs), "
                 f"{sum(node[0] == 'and' for node in graph.nodes)} two-input AND nodes, {len(roots)} roots")

    # COVER
    lines.append("spare kinds:")
    for kind, master in gate_kinds:
        cells.form(master)
    lines.extend(cells.log)
    if len(register_kinds) != 1:
        raise MapError(f"the spare field has {len(register_kinds)} register kinds, one expected")
    register_kind = register_kinds[0]
    for name in registers:
        wanted = set(cells.inputs(masters[name])) | {cells.output(masters[name])}
        offered = set(cells.cell(kind_master[register_kind])["pins"])
        if not wanted <= offered:
            raise MapError(f"spare register {register_kind} lacks pins {sorted(wanted - offered)} of {masters[name]}")
    mapper = Mapper(graph, gate_kinds, cells, [edge for *_, edge in roots], objective)
    mapper.solve()

    mapped = []
    realized = {}
    edit_net = {}
    for net, edge in net_edge.items():
        edit_net.setdefault(edge, net)
    used_names = set()

    def new_net(edge):
        name = edit_net.get(edge)
        if name is None or name in used_names:
            name = f"eco_spare{len(used_names) + 1}"
        used_names.add(name)
        return name

    def emit(kind, inputs, edge, covered):
        origins = sorted(set().union(*[graph.origins[node] for node in covered])) if covered else []
        mapped.append({"name": f"m{len(mapped) + 1}", "kind": kind, "inputs": inputs,
                       "output": cells.output(kind_master[kind]), "net": ("new", [new_net(edge)]), "origins": origins})
        return mapped[-1]["net"]

    def invert(reference, edge):
        return emit(mapper.inverter, {cells.inputs(kind_master[mapper.inverter])[0]: reference}, edge, [edge >> 1])

    def realize(edge):
        if edge in realized:
            return realized[edge]
        node = edge >> 1
        entry = graph.nodes[node]
        if entry[0] == "input":
            if graph.candidates[edge]:
                reference = ("existing", graph.candidates[edge])
                key_edge.setdefault(tuple(graph.candidates[edge]), edge)
            elif entry[1][0] == "existing":
                reference = invert(("existing", graph.candidates[edge ^ 1]), edge)
            else:
                reference = ("new", [next(net for net, (name, _) in register_outputs.items() if name == entry[1][1])])
                if edge & 1:
                    reference = invert(reference, edge)
        elif entry[0] == "const":
            raise MapError("a root of the cone is constant")
        elif node in mapper.boundary and edge & 1 != mapper.preferred[node]:
            reference = invert(realize(edge ^ 1), edge)
        else:
            _, _, kind, binding, covered = mapper.best[edge]
            if "" in binding:
                reference = invert(realize(binding[""]), edge)
            else:
                reference = emit(kind, {pin: realize(leaf) for pin, leaf in binding.items()}, edge, covered)
        realized[edge] = reference
        return reference

    root_references = [realize(edge) for *_, edge in roots]

    # LEVELS
    level = {}
    for cell in mapped:
        level[cell["net"][1][0]] = 1 + max(level.get(reference[1][0], 0) if reference[0] == "new" else 0
                                           for reference in cell["inputs"].values())

    # CHECK
    # Both cones are evaluated on every combination of the leaves, the edit list's gates with their Liberty
    # functions and the mapped cells with theirs.
    if fault:
        first = next(cell for cell in mapped if len(cell["inputs"]) > 1)
        first["bypass"] = True
        lines.append(f"fault: {first['name']} ({first['kind']}) bypassed, its output taken from its first input")
    if len(leaves) > MAX_LEAVES:
        raise MapError(f"{len(leaves)} leaves, more than the {MAX_LEAVES} of an exhaustive check")
    patterns, mask = exhaustive(len(leaves))
    leaf_value = dict(zip(leaves, patterns))

    def edge_value(edge):
        return leaf_value[graph.nodes[edge >> 1][1]] ^ (mask if edge & 1 else 0)
    mapped_driver = {cell["net"][1][0]: cell for cell in mapped}

    def liberty_value(master, inputs):
        function = parse_function(cells.cell(master)["functions"][cells.output(master)])
        return evaluate(function, inputs, mask)

    def value(reference, cache, source):
        kind, nets = reference
        if kind == "existing":
            return edge_value(key_edge[tuple(nets)])
        net = nets[0]
        if net not in cache:
            if net in register_outputs:
                cache[net] = leaf_value[("register", register_outputs[net][0])]
            elif source == "edit":
                name = drivers[net]
                cache[net] = liberty_value(masters[name], {pin: value(pins[name][pin], cache, source)
                                                          for pin in cells.inputs(masters[name])})
            else:
                cell = mapped_driver[net]
                inputs = {pin: value(reference, cache, source) for pin, reference in cell["inputs"].items()}
                cache[net] = inputs[sorted(inputs)[0]] if cell.get("bypass") \
                    else liberty_value(kind_master[cell["kind"]], inputs)
        return cache[net]

    edit_cache, mapped_cache = {}, {}
    differing = [f"{name}/{pin}" for (name, pin, reference, _), mapped_reference in zip(roots, root_references)
                 if value(reference, edit_cache, "edit") != value(mapped_reference, mapped_cache, "mapped")]

    # REPORT
    counts = {}
    for cell in mapped:
        counts[cell["kind"]] = counts.get(cell["kind"], 0) + 1
    depth = max((level.get(reference[1][0], 0) if reference[0] == "new" else 0) for reference in root_references)
    lines.append(f"mapped: {len(mapped)} gates ({', '.join(f'{kind} {count}' for kind, count in sorted(counts.items()))}), "
                 f"{len(registers)} registers on {register_kind}, at most {depth} gate levels")
    for cell in mapped:
        inputs = " ".join(f"{pin}={reference[1][0]}{'*' if reference[0] == 'existing' else ''}"
                          for pin, reference in cell["inputs"].items())
        origins = ", ".join(f"{name} ({masters[name]})" for name in cell["origins"]) \
            or "the inversion of " + " ".join(reference[1][0] for reference in cell["inputs"].values())
        lines.append(f"  {cell['name']} {cell['kind']} {cell['output']}={cell['net'][1][0]} {inputs}  for {origins}")
    for name in registers:
        lines.append(f"  register {name} ({masters[name]}) on {register_kind}")
    lines.append("(* an existing net, any candidate of its list in the edit list serves)")
    if differing:
        lines.append(f"check: {len(differing)} of {len(roots)} roots differ from the edit list on the "
                     f"{1 << len(leaves)} leaf combinations: {', '.join(differing)}")
        return lines, [], [], [], 1
    lines.append(f"check: all {len(roots)} roots equal the edit list's on all {1 << len(leaves)} combinations "
                 f"of the {len(leaves)} leaves")

    def reference_text(reference):
        kind, nets = reference
        return "{" + kind + " {" + " ".join(tcl_word(net) for net in nets) + "}}"

    cells_out, pins_out, rewires_out = [], [], []
    for cell in mapped:
        cells_out.append([cell["name"], cell["kind"], "gate", "{" + " ".join(tcl_word(name) for name in cell["origins"]) + "}",
                          cell["output"]])
        for pin, reference in cell["inputs"].items():
            pins_out.append([cell["name"], pin, reference_text(reference)])
        pins_out.append([cell["name"], cell["output"], reference_text(cell["net"])])
    by_root = {(name, pin): reference for (name, pin, *_), reference in zip(roots, root_references)}
    for net, (name, output) in register_outputs.items():
        cells_out.append([tcl_word(name), register_kind, "register", "{" + tcl_word(masters[name]) + "}", output])
        pins_out.append([tcl_word(name), output, reference_text(("new", [net]))])
        for pin in pins[name]:
            if (name, pin) in by_root:
                pins_out.append([tcl_word(name), pin, reference_text(by_root[(name, pin)])])
    for name, pin, _ in edits["eco_rewires"]:
        rewires_out.append([tcl_word(name), pin, reference_text(by_root[(name, pin)])])
    return lines, cells_out, pins_out, rewires_out, 0


if __name__ == "__main__":
    sys.exit(main())
