#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", re.S)
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
FLOP = re.compile(r"^sg13g2_sdf")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv")
CLOCK_GATE = re.compile(r"^sg13g2_\w*gcp")


def net_name(text):
    return text.strip()


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"^module\s+\w+.*?;(.*?)^endmodule", text, re.S | re.M)
    if module is None:
        sys.exit(f"scan_chains: no module in {path}")
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(module.group(1)):
        cell, name, body = match.groups()
        if cell in ("input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(body)}
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, pin)
    assigns = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", module.group(1), re.M))
    return instances, drivers, assigns


def source(net, instances, drivers, assigns):
    """Follow buffers and inverters back from a net to the flop or port behind it."""
    inverted = False
    seen = set()
    while True:
        if net in seen:
            sys.exit(f"scan_chains: loop through buffers at {net}")
        seen.add(net)
        if net in assigns:
            net = assigns[net]
            continue
        if net not in drivers:
            return None, net, inverted
        name, pin = drivers[net]
        cell, pins = instances[name]
        if BUFFER.match(cell):
            net = pins["A"]
        elif INVERTER.match(cell):
            net = pins["A"]
            inverted = not inverted
        else:
            return name, pin, inverted


def clock_port(name, instances, drivers, assigns):
    net = instances[name][1]["CLK"]
    while True:
        driver, pin, _ = source(net, instances, drivers, assigns)
        if driver is None:
            return pin
        cell, pins = instances[driver]
        if not CLOCK_GATE.match(cell):
            sys.exit(f"scan_chains: clock of {name} comes from {driver} ({cell})")
        net = pins["CLK"]


def trace(index, instances, drivers, assigns):
    driver, pin, inverted = source(f"scan_out[{index}]", instances, drivers, assigns)
    flops = []
    while driver is not None:
        cell, pins = instances[driver]
        if not FLOP.match(cell) or pin not in ("Q", "Q_N"):
            sys.exit(f"scan_chains: chain {index} reaches {driver} ({cell}.{pin}), not a scan flop")
        if pin == "Q_N":
            inverted = not inverted
        flops.append(driver)
        driver, pin, step_inverted = source(pins["SCD"], instances, drivers, assigns)
        inverted ^= step_inverted
    if pin != f"scan_in[{index}]":
        sys.exit(f"scan_chains: chain {index} starts at {pin}, not at scan_in[{index}]")
    flops.reverse()
    return flops, inverted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--header", required=True)
    parser.add_argument("--broken", help="also write a copy with one flop dropped from chain BREAK_CHAIN")
    parser.add_argument("--break-chain", type=int, default=3)
    parser.add_argument("--show", nargs="*", default=[], help="print the chain and place of these flops")
    args = parser.parse_args()

    instances, drivers, assigns = read_netlist(args.netlist)
    chains = [trace(index, instances, drivers, assigns) for index in range(args.chains)]
    flop_count = sum(1 for cell, _ in instances.values() if FLOP.match(cell))
    chained = sum(len(flops) for flops, _ in chains)
    if chained != flop_count or len({flop for flops, _ in chains for flop in flops}) != chained:
        sys.exit(f"scan_chains: {chained} flops in chains, {flop_count} scan flops in the netlist")

    lengths = [len(flops) for flops, _ in chains]
    inverted = [int(flag) for _, flag in chains]
    clocks = [clock_port(flops[0], instances, drivers, assigns) for flops, _ in chains]
    for index, (flops, _) in enumerate(chains):
        if any(clock_port(flop, instances, drivers, assigns) != clocks[index] for flop in flops):
            sys.exit(f"scan_chains: chain {index} mixes clocks")
    reg_mask = sum(1 << index for index, clock in enumerate(clocks) if clock == "clk_reg")

    with open(args.header, "w") as handle:
        handle.write(f"// Written by tests/netlist/scan_chains.py from {args.netlist}\n")
        handle.write(f"localparam int CHAIN_COUNT = {args.chains};\n")
        handle.write("localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{" + ", ".join(map(str, lengths)) + "};\n")
        handle.write("localparam bit CHAIN_INVERTED [CHAIN_COUNT] = '{" + ", ".join(map(str, inverted)) + "};\n")
        handle.write(f"localparam bit [CHAIN_COUNT-1:0] CHAIN_ON_CLK_REG = {args.chains}'h{reg_mask:x};\n")
    for index, length in enumerate(lengths):
        print(f"chain {index} {clocks[index]} {length} flops, inverted {inverted[index]}")

    places = {flop: (index, place) for index, (flops, _) in enumerate(chains) for place, flop in enumerate(flops)}
    for name in args.show:
        if name not in places:
            sys.exit(f"scan_chains: {name} is in no chain")
        index, place = places[name]
        print(f"{name} is flop {place + 1} of {lengths[index]} in chain {index}")

    # Broken copy for the check's own failure run: the middle flop of one chain is bypassed.
    if args.broken:
        flops = chains[args.break_chain][0]
        middle = flops[len(flops) // 2]
        after = flops[len(flops) // 2 + 1]
        bypass = instances[middle][1]["SCD"]
        with open(args.netlist) as handle:
            text = handle.read()
        start = text.index(f"{instances[after][0]} {after} ")
        end = text.index(");", start)
        statement = text[start:end]
        fixed, count = re.subn(r"\.SCD\((\\\S+\s|[^()]*?)\)", lambda _: f".SCD({bypass} )", statement)
        if count != 1:
            sys.exit(f"scan_chains: no SCD pin on {after}")
        with open(args.broken, "w") as handle:
            handle.write(text[:start] + fixed + text[end:])
        print(f"broken copy: chain {args.break_chain} bypasses {middle}")


if __name__ == "__main__":
    main()
