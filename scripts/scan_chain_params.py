#!/usr/bin/env python3
import argparse
import re
import sys

CHAIN_COUNT = 16
PCLK_CHAIN = 15
REPORT_LINE = re.compile(r"^chain (\d+) clock (\w+) length (\d+) first (\S+) last (\S+)$")
INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+) \((.*?)\);$", re.M | re.S)
ASSIGN = re.compile(r"^ assign (\\\S+ |\S+) = (\\\S+ |\S+);$", re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
INVERTING = re.compile(r"^(INV|CKINV)")
NON_INVERTING = re.compile(r"^(BUF|HB)")
SCAN_REGISTER = re.compile(r"^SDFH")
SCAN_MUX = re.compile(r"^eco_scan_mux\d+$")


class NetlistError(Exception):
    pass


def plain_name(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def same_instance(first, second):
    return first.replace("\\", "") == second.replace("\\", "")


class Netlist:
    """Instances of a flat netlist as written by the router, with the loads of every net."""

    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.instances = {}
        self.loads = {}
        self.drivers = {}
        for match in INSTANCE.finditer(self.text):
            master, name = match.group(1), plain_name(match.group(2))
            pins = {pin: plain_name(net) for pin, net in PIN.findall(match.group(3))}
            self.instances[name] = (master, pins, match.span(3))
            for pin, net in pins.items():
                if pin in ("Y", "QN", "L", "H"):
                    self.drivers.setdefault(net, []).append((name, pin))
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        if not self.instances:
            raise NetlistError(f"{path}: no cell instances found")

        # Ports joined to internal nets, such as the scan outputs.
        self.assigned = {}
        self.assigned_from = {}
        for match in ASSIGN.finditer(self.text):
            target, source = plain_name(match.group(1)), plain_name(match.group(2))
            self.assigned[target] = source
            self.assigned_from.setdefault(source, []).append(target)

    def master(self, name):
        return self.instances[name][0]

    def pin_net(self, name, pin):
        return self.instances[name][1].get(pin)

    def scan_loads(self, net):
        """Scan inputs and nets reached from a net through buffers and inverters, with their inversion."""
        found = []
        seen = set()
        pending = [(net, 0)]
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            found.append(("net", net, inverted))
            pending.extend((target, inverted) for target in self.assigned_from.get(net, []))
            for name, pin in self.loads.get(net, []):
                master = self.master(name)
                if pin == "SI" and SCAN_REGISTER.match(master):
                    found.append(("register", name, inverted))
                elif pin == "A2" and SCAN_MUX.match(name):
                    # A register with an asynchronous reset takes its scan input through a multiplexer.
                    registers = [load for load, load_pin in self.loads.get(self.pin_net(name, "Y"), [])
                                 if load_pin == "D"]
                    if len(registers) != 1:
                        raise NetlistError(f"scan multiplexer {name} feeds {len(registers)} registers")
                    found.append(("register", registers[0], inverted))
                elif pin == "A" and NON_INVERTING.match(master):
                    pending.append((self.pin_net(name, "Y"), inverted))
                elif pin == "A" and INVERTING.match(master):
                    pending.append((self.pin_net(name, "Y"), inverted ^ 1))
        return found

    def walk_chain(self, chain):
        """Registers of a chain from its scan input to its scan output, and the inversion at the output."""
        registers = []
        members = set()
        net = f"scan_in[{chain}]"
        inverted = 0
        output = f"scan_out[{chain}]"
        while True:
            reached = self.scan_loads(net)
            next_registers = [(name, flip) for kind, name, flip in reached if kind == "register"]
            at_output = [flip for kind, name, flip in reached if kind == "net" and name == output]
            where = registers[-1] if registers else f"scan_in[{chain}]"
            if at_output and not next_registers:
                return registers, inverted ^ at_output[0]
            if len(next_registers) != 1 or at_output:
                raise NetlistError(f"chain {chain}: {where} reaches {len(next_registers)} scan inputs"
                                   f"{' and the scan output' if at_output else ''}")
            name, flip = next_registers[0]
            if name in members:
                raise NetlistError(f"chain {chain}: loop at {name}")
            registers.append(name)
            members.add(name)
            inverted ^= flip ^ 1  # the scan register has an inverted output only
            net = self.pin_net(name, "QN")
            if net is None:
                raise NetlistError(f"chain {chain}: {name} has no output net")


def read_report(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            match = REPORT_LINE.match(line)
            if not match:
                raise NetlistError(f"{path}:{number}: unparsed line: {line}")
            chain = int(match.group(1))
            if chain in chains:
                raise NetlistError(f"{path}:{number}: chain {chain} given twice")
            chains[chain] = {"clock": match.group(2), "length": int(match.group(3)),
                             "first": match.group(4), "last": match.group(5)}
    missing = sorted(set(range(CHAIN_COUNT)) - set(chains))
    extra = sorted(set(chains) - set(range(CHAIN_COUNT)))
    if missing or extra:
        raise NetlistError(f"{path}: chains missing {missing}, unexpected {extra}")
    for chain, entry in chains.items():
        clock = "pclk" if chain == PCLK_CHAIN else "clk"
        if entry["clock"] != clock:
            raise NetlistError(f"{path}: chain {chain} is on {entry['clock']}, {clock} expected")
        if entry["length"] < 1:
            raise NetlistError(f"{path}: chain {chain} has no register")
    return chains


def main():
    parser = argparse.ArgumentParser(description="Chain lengths and inversions for the scan-shift testbench.")
    parser.add_argument("--chains", required=True, help="chain report of the scan stitching")
    parser.add_argument("--netlist", required=True, help="netlist whose chains are walked")
    parser.add_argument("--output", required=True, help="SystemVerilog include to write")
    args = parser.parse_args()

    try:
        chains = read_report(args.chains)
        netlist = Netlist(args.netlist)
        for chain in range(CHAIN_COUNT):
            entry = chains[chain]
            registers, inverted = netlist.walk_chain(chain)
            if len(registers) != entry["length"]:
                raise NetlistError(f"chain {chain}: {len(registers)} registers in the netlist, "
                                   f"{entry['length']} in the report")
            if not (same_instance(registers[0], entry["first"]) and same_instance(registers[-1], entry["last"])):
                raise NetlistError(f"chain {chain}: runs from {registers[0]} to {registers[-1]}, "
                                   f"the report gives {entry['first']} to {entry['last']}")
            entry["inverted"] = inverted
            print(f"chain {chain:2d} {entry['clock']:4s} length {entry['length']:5d} "
                  f"{'inverted' if inverted else 'true'}")
    except (NetlistError, OSError) as error:
        print(f"scan chain parameters: {error}", file=sys.stderr)
        return 1

    def sv_list(key):
        return ", ".join(str(int(chains[chain][key])) for chain in range(CHAIN_COUNT))

    with open(args.output, "w") as handle:
        handle.write(f"localparam int CHAIN_COUNT = {CHAIN_COUNT};\n")
        handle.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{sv_list('length')}}};\n")
        handle.write(f"localparam bit CHAIN_INVERTED [CHAIN_COUNT] = '{{{sv_list('inverted')}}};\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
