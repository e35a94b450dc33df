#!/usr/bin/env python3
"""Holds every net of each functional clock, from its root buffer to the last buffer level of a
routed DEF, to twice the technology LEF's minimum width and spacing, from its non-default rule and
its routed wires."""
import argparse
import collections
import re
import sys

TREE_CELL = re.compile(r"^sg13g2_(buf|inv|slgcp|lgcp)_")
TREE_INPUTS = {"A", "CLK"}
TREE_OUTPUTS = {"X", "Y", "GCLK"}
IGNORED_CELL = re.compile(r"^sg13g2_(antenna|fill|decap)")
# Pin access: the router tapers to the default width where a wire leaves a cell pin. That is
# accepted below Metal5, up to this length for each pin of the net (the longest single piece
# seen was 3.6 um). Patches (RECT) fill out minimum area at vias and are not wires.
TAPER_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4"}
TAPER_MAX_UM = 4.0
CLOCK_PORTS = ("clk_core", "clk_reg")


class Fault(Exception):
    pass


def read_lef(path):
    """Minimum width and spacing of each routing layer, in microns."""
    layers, name, routing = {}, None, False
    with open(path) as stream:
        lines = [line.split("#")[0].strip() for line in stream]
    for index, line in enumerate(lines):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and name is None:
            name, routing = words[1], False
        elif words[0] == "END" and len(words) == 2 and words[1] == name:
            name = None
        elif name and words[:2] == ["TYPE", "ROUTING"]:
            routing = True
            layers[name] = {}
        elif name and routing and words[0] == "WIDTH" and len(words) == 2:
            layers[name]["width"] = float(words[1])
        elif name and routing and words[0] == "SPACING" and len(words) == 2:
            layers[name].setdefault("spacing", float(words[1]))
        elif name and routing and words[0] == "SPACINGTABLE":
            row = lines[index + 2].replace(";", " ").split()
            if row[:1] != ["WIDTH"]:
                raise Fault(f"spacing table of {name} is not read")
            layers[name].setdefault("spacing", float(row[2]))
    for layer, rules in layers.items():
        if set(rules) != {"width", "spacing"}:
            raise Fault(f"LEF layer {layer} lacks a minimum width or spacing")
    if not layers:
        raise Fault("no routing layer in the LEF")
    return layers


def sections(text):
    found = {}
    for name in ("COMPONENTS", "NETS", "NONDEFAULTRULES"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
        found[name] = match.group(1) if match else ""
    if not found["COMPONENTS"] or not found["NETS"]:
        raise Fault("the DEF has no COMPONENTS or NETS section")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Fault("the DEF has no UNITS line")
    return found, int(units.group(1))


def read_rules(text, units):
    rules = collections.defaultdict(dict)
    for name, body in re.findall(r"^\s*- (\S+)\s*\n(.*?);", text, re.S | re.M):
        for layer, width, spacing in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)(?: SPACING (\d+))?", body):
            rules[name][layer] = (int(width) / units, int(spacing) / units if spacing else 0.0)
    return rules


def read_nets(text):
    nets = {}
    for statement in re.split(r";\s*\n", text):
        statement = statement.strip()
        if not statement:
            continue
        head = re.match(r"- (\S+)", statement)
        if not head:
            raise Fault(f"net statement not read: {statement[:60]}")
        connection_part = re.split(r"\s\+\s", statement, 1)[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connection_part)
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", statement)
        routed = re.search(r"\+ ROUTED (.*)", statement, re.S)
        nets[head.group(1)] = {"pins": pins, "rule": rule.group(1) if rule else None,
                               "wiring": re.split(r"\s+NEW\s+", routed.group(1).strip()) if routed else []}
    return nets


def segments(wiring, units):
    """(layer, taper, length in um, kind) for each wire, patch and via of a net's routing."""
    found = []
    for entry in wiring:
        entry = re.sub(r"\s\+\s(SHAPE|MASK)\s\S+", " ", entry).strip()
        match = re.match(r"(\S+)(\s+TAPER)?\s+(.*)$", entry, re.S)
        if not match:
            raise Fault(f"routing not read: {entry[:60]}")
        layer, taper, rest = match.group(1), bool(match.group(2)), match.group(3)
        if rest.startswith("TAPERRULE") or "VIRTUAL" in rest:
            raise Fault(f"routing not read: {entry[:60]}")
        if "RECT" in rest:
            x1, y1, x2, y2 = map(int, re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", rest).groups())
            found.append((layer, True, max(x2 - x1, y2 - y1) / units, "patch"))
            continue
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest)
        via = re.sub(r"\([^)]*\)", " ", rest).split()
        if not points or len(via) > 2 or (len(points) == 1 and not via):
            raise Fault(f"routing not read: {entry[:60]}")
        x, y = int(points[0][0]), int(points[0][1])
        for px, py in points[1:]:
            nx = x if px == "*" else int(px)
            ny = y if py == "*" else int(py)
            found.append((layer, taper, (abs(nx - x) + abs(ny - y)) / units, "wire"))
            x, y = nx, ny
        if via:
            found.append((layer, taper, 0.0, "via"))
    return found


def trunk_nets(nets, masters, port):
    by_pin = {}
    for name, net in nets.items():
        for instance, pin in net["pins"]:
            by_pin[(instance, pin)] = name
    ports = [name for name, net in nets.items() if ("PIN", port) in net["pins"]]
    if len(ports) != 1:
        raise Fault(f"no net of the {port} port in the DEF")
    # The trunk starts at the root buffer: the net from the port into it is reported apart.
    roots = [by_pin[(instance, out)] for instance, pin in nets[ports[0]]["pins"]
             if TREE_CELL.match(masters.get(instance, "")) and pin in TREE_INPUTS
             for out in TREE_OUTPUTS if (instance, out) in by_pin]
    if not roots:
        raise Fault(f"the {port} port drives no root buffer")
    trunks, leaves, queue, seen = [], 0, list(roots), set()
    while queue:
        name = queue.pop()
        if name in seen:
            continue
        seen.add(name)
        trunk = True
        for instance, pin in nets[name]["pins"]:
            master = masters.get(instance, "")
            if instance == "PIN" or IGNORED_CELL.match(master):
                continue
            if TREE_CELL.match(master):
                if pin in TREE_INPUTS:
                    queue += [by_pin[(instance, out)] for out in TREE_OUTPUTS if (instance, out) in by_pin]
                elif pin not in TREE_OUTPUTS:
                    raise Fault(f"clock net {name} meets pin {pin} of {master}")
            else:
                trunk = False
        if trunk:
            trunks.append(name)
        else:
            leaves += 1
    return trunks, leaves, ports[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("tech_lef")
    parser.add_argument("--faulty-nets", help="file to list the trunk nets with a fault in, one a line")
    args = parser.parse_args()
    try:
        lef = read_lef(args.tech_lef)
        with open(args.def_file) as stream:
            found, units = sections(stream.read())
        masters = dict(re.findall(r"^\s*- (\S+) (\S+)", found["COMPONENTS"], re.M))
        rules = read_rules(found["NONDEFAULTRULES"], units)
        nets = read_nets(found["NETS"])
        trees = {}
        for port in CLOCK_PORTS:
            trees[port] = trunk_nets(nets, masters, port)
            if not trees[port][0]:
                raise Fault(f"{port} has no trunk net")
    except (OSError, Fault, KeyError, IndexError, ValueError) as error:
        print(f"FAIL inputs {error}")
        return 1

    total, faulty = 0, set()
    for port in CLOCK_PORTS:
        total += judge(port, *trees[port], nets, rules, lef, units, faulty)
    if args.faulty_nets:
        with open(args.faulty_nets, "w") as stream:
            stream.writelines(f"{name}\n" for name in sorted(faulty))
    print(f"{'FAIL' if total else 'PASS'} clock_trunk {total} faults")
    return 1 if total else 0


def judge(port, trunks, leaves, port_net, nets, rules, lef, units, faulty):
    """Prints one clock's trunk wire and faults, adds the nets with a fault to faulty, and
    returns the number of faults."""
    faults, lengths, taper_total = [], collections.Counter(), 0.0
    for name in trunks:
        count = len(faults)
        net = nets[name]
        rule = rules.get(net["rule"])
        if rule is None:
            faults.append(f"{name} has no non-default rule")
            faulty.add(name)
            continue
        if not net["wiring"]:
            faults.append(f"{name} is not routed")
            faulty.add(name)
            continue
        taper_run = collections.Counter()
        for layer, taper, length, kind in segments(net["wiring"], units):
            if layer not in lef:
                faults.append(f"{name} is routed on {layer}, which the LEF does not define")
                continue
            width, spacing = rule.get(layer, (0.0, 0.0))
            if width < 2 * lef[layer]["width"] - 1e-6 or spacing < 2 * lef[layer]["spacing"] - 1e-6:
                faults.append(f"{name}: rule {net['rule']} gives {layer} {width:g} um wide at {spacing:g} um, "
                              f"under twice {lef[layer]['width']:g} / {lef[layer]['spacing']:g} um")
            if kind == "patch":
                continue
            # A piece shorter than half the rule width lies within the end extension of the
            # rule-width wire beside it.
            if taper and kind == "wire" and length <= width / 2:
                continue
            if taper and kind != "via":
                taper_run[layer] += length
                if layer not in TAPER_LAYERS:
                    faults.append(f"{name} has {length:g} um at the default width on {layer}")
            if not taper:
                lengths[layer] += length
        for layer, length in taper_run.items():
            taper_total += length
            if length > TAPER_MAX_UM * len(net["pins"]):
                faults.append(f"{name} has {length:g} um at the default width on {layer}, more than pin access")
        if len(faults) > count:
            faulty.add(name)
    port_taper = sum(length for layer, taper, length, kind in segments(nets[port_net]["wiring"], units)
                     if taper and kind == "wire")
    unique = sorted(set(faults))
    print(f"{port}: {len(trunks)} trunk nets, {leaves} leaf nets, {len(unique)} faults; trunk wire "
          + ", ".join(f"{layer} {length:.0f} um" for layer, length in sorted(lengths.items()))
          + f"; {taper_total:.0f} um of pin access at the default width")
    print(f"  port net {port_net} (into the root buffer, not judged): rule {nets[port_net]['rule']}, "
          f"{port_taper:.1f} um at the default width")
    for fault in unique[:20]:
        print(f"  {fault}")
    return len(unique)


if __name__ == "__main__":
    sys.exit(main())
