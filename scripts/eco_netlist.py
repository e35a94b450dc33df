#!/usr/bin/env python3
import argparse
import re
import sys


def liberty_pins(paths):
    """Pin directions of every cell in the Liberty files."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as stream:
            for line in stream:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    cells[cell] = {}
                    pin = None
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
                if found and cell:
                    pin = found.group(1)
                    cells[cell][pin] = None
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if found and cell and pin:
                    cells[cell][pin] = found.group(1)
    return cells


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def plain_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


class Netlist:
    """One flat gate-level module as synthesis writes it: wire declarations and cell instances
    with named connections. Edits change the text of the instances they touch and add new
    declarations and instances at the end, so every other line stays as it was."""

    def __init__(self, path):
        with open(path) as stream:
            self.text = stream.read()
        if len(re.findall(r"^module\s", self.text, re.M)) != 1:
            sys.exit(f"{path}: expected exactly one module")
        self.nets = set()
        for found in re.finditer(r"^\s*(?:wire|input|output|inout)\s+(\[\d+:\d+\]\s*)?(\\\S+|\w+)\s*;", self.text, re.M):
            name = plain_name(found.group(2))
            if found.group(1):
                high, low = (int(value) for value in re.findall(r"\d+", found.group(1)))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.nets.add(f"{name}[{bit}]")
            else:
                self.nets.add(name)
        self.cells = {}
        pattern = r"^  (\w+) (\\\S+ |\w+) \((.*?)\n  \);\n"
        for found in re.finditer(pattern, self.text, re.M | re.S):
            name = plain_name(found.group(2))
            pins = {}
            for pin in re.finditer(r"\.(\w+)\((.*?)\)(?:,|\s*$)", found.group(3), re.S):
                pins[pin.group(1)] = plain_name(pin.group(2))
            self.cells[name] = {"master": found.group(1), "pins": pins, "span": found.span(), "new": False}
        if not self.cells:
            sys.exit(f"{path}: no cell instances found")
        self.new_nets = []
        self.new_cells = []

    def instance_text(self, name):
        cell = self.cells[name]
        lines = [f"  {cell['master']} {verilog_name(name)} ("]
        pins = [f"    .{pin}({verilog_name(net)})" for pin, net in cell["pins"].items()]
        lines.append(",\n".join(pins))
        lines.append("  );\n")
        return "\n".join(lines)

    def rewired_text(self, name):
        # Only the pins that the edits name change; the rest of the instance keeps its text.
        cell = self.cells[name]
        start, end = cell["span"]
        text = self.text[start:end]
        for pin in cell["touched"]:
            text, done = re.subn(r"\." + pin + r"\((.*?)\)(,|\s*\n)",
                                 lambda found: f".{pin}({verilog_name(cell['pins'][pin])})" + found.group(2),
                                 text, count=1, flags=re.S)
            if done != 1:
                sys.exit(f"{name}: pin {pin} not found in its text")
        return text

    def write(self, path, header):
        # Rewritten instances replace their own text, from the end so spans stay valid.
        text = self.text
        touched = [name for name, cell in self.cells.items() if cell.get("touched") and not cell["new"]]
        for name in sorted(touched, key=lambda item: self.cells[item]["span"][0], reverse=True):
            start, end = self.cells[name]["span"]
            text = text[:start] + self.rewired_text(name) + text[end:]
        # New wires go after the last declaration, ahead of the rewired instances that use them.
        tail = text.rindex("endmodule")
        text = text[:tail] + "".join(self.instance_text(name) for name in self.new_cells) + text[tail:]
        declarations = list(re.finditer(r"^\s*(?:wire|input|output|inout)\b[^;]*;\n", text, re.M))
        last = declarations[-1].end()
        text = text[:last] + "".join(f"  wire {verilog_name(net)};\n" for net in self.new_nets) + text[last:]
        with open(path, "w") as stream:
            stream.write(header + text)


def main():
    parser = argparse.ArgumentParser(
        description="Applies an edit list to a flat synthesized netlist and writes the patched copy.")
    parser.add_argument("netlist")
    parser.add_argument("edits")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files that define every cell used")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters = liberty_pins(args.liberty)
    netlist = Netlist(args.netlist)
    errors = []
    count = 0

    with open(args.edits) as stream:
        lines = stream.readlines()

    # EDITS
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        where = f"{args.edits}:{number}"
        kind = words[0]
        count += 1
        if kind == "net" and len(words) == 2:
            if words[1] in netlist.nets:
                errors.append(f"{where}: net {words[1]} exists already")
                continue
            netlist.nets.add(words[1])
            netlist.new_nets.append(words[1])
        elif kind == "cell" and len(words) == 3:
            name, master = words[1], words[2]
            if name in netlist.cells:
                errors.append(f"{where}: cell {name} exists already")
                continue
            if master not in masters:
                errors.append(f"{where}: no cell type {master} in the Liberty files")
                continue
            netlist.cells[name] = {"master": master, "pins": {}, "span": None, "new": True}
            netlist.new_cells.append(name)
        elif kind == "connect" and len(words) == 4:
            name, pin, net = words[1:]
            if name not in netlist.cells:
                errors.append(f"{where}: no cell {name}")
                continue
            cell = netlist.cells[name]
            if pin not in masters.get(cell["master"], {}):
                errors.append(f"{where}: {name} ({cell['master']}) has no pin {pin}")
                continue
            if net not in netlist.nets:
                errors.append(f"{where}: no net {net}")
                continue
            if not cell["new"] and pin not in cell["pins"]:
                errors.append(f"{where}: pin {pin} of {name} is not connected in the netlist")
                continue
            cell["pins"][pin] = net
            cell.setdefault("touched", set()).add(pin)
        else:
            errors.append(f"{where}: cannot read '{line.strip()}'")

    # CHECKS
    # Every pin of a new cell is connected, and every net that the edits made has one driver.
    for name in netlist.new_cells:
        cell = netlist.cells[name]
        for pin, direction in masters[cell["master"]].items():
            if pin not in cell["pins"] and direction in ("input", "output"):
                errors.append(f"{name}: pin {pin} is not connected")
    for net in netlist.new_nets:
        drivers = [name for name, cell in netlist.cells.items()
                   if any(value == net and masters.get(cell["master"], {}).get(pin) == "output"
                          for pin, value in cell["pins"].items())]
        loads = [name for name, cell in netlist.cells.items()
                 if any(value == net and masters.get(cell["master"], {}).get(pin) == "input"
                        for pin, value in cell["pins"].items())]
        if len(drivers) != 1:
            errors.append(f"net {net}: {len(drivers)} drivers")
        if not loads:
            errors.append(f"net {net}: no load")

    if count == 0:
        errors.append(f"{args.edits}: no edits")
    if errors:
        for error in errors:
            print(f"ECO NETLIST FAIL: {error}")
        sys.exit(1)

    header = f"// Patched copy of {args.netlist}, written by scripts/eco_netlist.py from {args.edits}.\n"
    netlist.write(args.out, header)
    print(f"ECO NETLIST: {count} edits, {len(netlist.new_cells)} cells and {len(netlist.new_nets)} nets added, "
          f"{sum(1 for cell in netlist.cells.values() if cell.get('touched') and not cell['new'])} cells rewired")


if __name__ == "__main__":
    main()
