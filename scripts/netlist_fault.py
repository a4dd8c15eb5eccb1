#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chain_params import (INVERTING, NON_INVERTING, PCLK_CHAIN, SCAN_REGISTER,  # noqa: E402
                               Netlist, NetlistError)


def raw_pin(netlist, name, pin):
    start, end = netlist.instances[name][2]
    match = re.search(r"\." + pin + r"\(([^()]*)\)", netlist.text[start:end])
    return match.group(1)


def rewire(netlist, name, pin, net_text):
    """Netlist text with one pin of one instance connected to net_text."""
    start, end = netlist.instances[name][2]
    connections, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({net_text})", netlist.text[start:end])
    if count != 1:
        raise NetlistError(f"{name}: pin {pin} found {count} times")
    return netlist.text[:start] + connections + netlist.text[end:]


def break_chain(netlist, chain):
    """The middle register of a chain takes its scan input from the middle of a neighbouring chain."""
    donor = chain + 1 if chain + 1 < PCLK_CHAIN else 0
    registers, _ = netlist.walk_chain(chain)
    donor_registers, _ = netlist.walk_chain(donor)
    victim = registers[len(registers) // 2]
    source = donor_registers[len(donor_registers) // 2]
    net_text = raw_pin(netlist, source, "SI")
    print(f"chain {chain}: {victim} (register {len(registers) // 2} of {len(registers)}) "
          f"takes SI from {net_text.strip()}, the scan input of {source} in chain {donor}")
    return rewire(netlist, victim, "SI", net_text)


def drop_reset(netlist, port):
    """The register behind an output port, through buffers and inverters, loses its data input."""
    net = port
    while True:
        if net in netlist.assigned:
            net = netlist.assigned[net]
            continue
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            raise NetlistError(f"{port}: net {net} has {len(drivers)} drivers")
        name, _ = drivers[0]
        master = netlist.master(name)
        if SCAN_REGISTER.match(master):
            break
        if not (INVERTING.match(master) or NON_INVERTING.match(master)):
            raise NetlistError(f"{port}: driven through {name} ({master}), not straight from a register")
        net = netlist.pin_net(name, "A")
    print(f"{port}: register {name} ({master}) has D tied to X")
    return rewire(netlist, name, "D", "1'bx")


def main():
    parser = argparse.ArgumentParser(description="Copy of a netlist with one fault, to see a check fail.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--break-chain", type=int, metavar="CHAIN", help="rewire the middle of this scan chain")
    fault.add_argument("--drop-reset", metavar="PORT", help="tie the data input of the register behind PORT to X")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        if args.break_chain is not None:
            text = break_chain(netlist, args.break_chain)
        else:
            text = drop_reset(netlist, args.drop_reset)
    except (NetlistError, OSError) as error:
        print(f"netlist fault: {error}", file=sys.stderr)
        return 1

    with open(args.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
