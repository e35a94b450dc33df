#!/usr/bin/env python3
"""Holds every supply wire and via of a routed DEF, at 1.25 times the currents of the sign-off
run's ir/NET.current.csv files, under 70% of 0.6 times the technology LEF's DCCURRENTDENSITY."""
import argparse
import collections
import csv
import re
import sys

POWER_SCALE = 1.25
LIMIT_SHARE = 0.7 * 0.6
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


class Fault(Exception):
    pass


def read_lefs(tech, macros):
    """Layer order, DC limits (mA/um or mA per cut), vias by name and macro sizes (um)."""
    order, limits, vias, sizes = [], {}, {}, {}
    with open(tech) as stream:
        text = stream.read()
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
        kind = re.search(r"TYPE\s+(\w+)", body)
        if kind and kind.group(1) in ("ROUTING", "CUT"):
            order.append((name, kind.group(1)))
            limit = re.search(r"DCCURRENTDENSITY AVERAGE ([\d.]+)", body)
            if limit:
                limits[name] = float(limit.group(1))
    for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.S | re.M):
        vias[name] = via_from_rects(re.findall(r"LAYER (\S+)\s*;\s*((?:RECT[^;]*;\s*)+)", body), 1000)
    for path in macros:
        with open(path) as stream:
            for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", stream.read(), re.S | re.M):
                sizes[name] = (float(width), float(height))
    if not order or not limits:
        raise Fault(f"no layers or current limits in {tech}")
    return order, limits, vias, sizes


def via_from_rects(layer_rects, scale):
    cuts, boxes = collections.Counter(), {}
    for layer, rects in layer_rects:
        for numbers in re.findall(r"RECT\s+\(?\s*(-?[\d.]+)\s+(-?[\d.]+)\s*\)?\s*\(?\s*(-?[\d.]+)\s+(-?[\d.]+)", rects):
            x1, y1, x2, y2 = (float(value) * scale for value in numbers)
            cuts[layer] += 1
            old = boxes.get(layer, (x1, y1, x2, y2))
            boxes[layer] = (min(old[0], x1), min(old[1], y1), max(old[2], x2), max(old[3], y2))
    return {"cuts": cuts, "boxes": boxes}


def read_def(path, order, lef_vias, sizes):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    special = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not units or not special:
        raise Fault(f"{path} has no UNITS or SPECIALNETS section")
    units = int(units.group(1))
    cut_layers = [name for name, kind in order if kind == "CUT"]
    vias = {name: {"cuts": via["cuts"], "boxes": {layer: tuple(v * units / 1000 for v in box) for layer, box in via["boxes"].items()}}
            for name, via in lef_vias.items()}
    section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.S | re.M)
    for name, body in re.findall(r"^\s*- (\S+)(.*?);", section.group(1) if section else "", re.S | re.M):
        if "+ ROWCOL" in body or "+ CUTSIZE" in body:
            cut_x, cut_y = map(int, re.search(r"\+ CUTSIZE (\d+) (\d+)", body).groups())
            low, cut, high = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body).groups()
            space_x, space_y = map(int, re.search(r"\+ CUTSPACING (\d+) (\d+)", body).groups())
            enclosure = list(map(int, re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", body).groups()))
            rows, columns = map(int, re.search(r"\+ ROWCOL (\d+) (\d+)", body).groups()) if "ROWCOL" in body else (1, 1)
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            vias[name] = {"cuts": {cut: rows * columns}, "boxes": {
                low: (-half_x - enclosure[0], -half_y - enclosure[1], half_x + enclosure[0], half_y + enclosure[1]),
                high: (-half_x - enclosure[2], -half_y - enclosure[3], half_x + enclosure[2], half_y + enclosure[3])}}
        else:
            rects = [(layer, "RECT " + box) for layer, box in re.findall(r"\+ RECT (\S+) (\([^)]*\) \([^)]*\))", body)]
            via = via_from_rects(rects, 1)
            # A via of drawn rectangles lists its metal enclosures beside its cuts.
            vias[name] = {"cuts": {layer: count for layer, count in via["cuts"].items() if layer in cut_layers},
                          "boxes": {layer: box for layer, box in via["boxes"].items() if layer not in cut_layers}}
        if not set(vias[name]["cuts"]) <= set(cut_layers):
            raise Fault(f"via {name} is not read")

    nets = {}
    for name, body in re.findall(r"^\s*- (\S+) .*?\n(.*?);\s*$", special.group(1), re.S | re.M):
        wires, placed = collections.defaultdict(list), collections.defaultdict(list)
        for entry in re.split(r"\s(?:\+ ROUTED|NEW)\s", " " + body)[1:]:
            match = re.match(r"(\S+) (\d+) \+ SHAPE (\w+) \( (\d+) (\d+) \) (\(.*?\)|\S+)", entry.strip())
            if not match:
                raise Fault(f"supply wiring of {name} not read: {entry.strip()[:60]}")
            layer, width, shape, x, y, tail = match.groups()
            x, y, width = int(x), int(y), int(width)
            if tail.startswith("("):
                end = re.match(r"\( (\S+) (\S+) \)", tail)
                x2 = x if end.group(1) == "*" else int(end.group(1))
                y2 = y if end.group(2) == "*" else int(end.group(2))
                half = width / 2
                wires[layer].append((min(x, x2) - half, min(y, y2) - half, max(x, x2) + half, max(y, y2) + half, shape))
            elif tail in vias:
                for cut, count in vias[tail]["cuts"].items():
                    box = [0, 0, 0, 0]
                    for metal in vias[tail]["boxes"].values():
                        box = [min(box[0], metal[0]), min(box[1], metal[1]), max(box[2], metal[2]), max(box[3], metal[3])]
                    placed[cut].append((x + box[0], y + box[1], x + box[2], y + box[3], count))
            else:
                raise Fault(f"via {tail} of {name} is not defined")
        nets[name] = {"wires": wires, "vias": placed}
    instances = []
    for instance, master, x, y, orient in re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\w+)", text, re.M):
        if master in sizes:
            width, height = (value * units for value in sizes[master])
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            instances.append((int(x), int(y), int(x) + width, int(y) + height, master))
    return units, nets, instances


def inside(box, x, y, slack=1):
    return box[0] - slack <= x <= box[2] + slack and box[1] - slack <= y <= box[3] + slack


class Index:
    """Boxes bucketed on a coarse grid, so that a point finds the few boxes near it."""

    def __init__(self, boxes, step):
        self.step, self.buckets = step, collections.defaultdict(list)
        for box in boxes:
            for gx in range(int(box[0] // step), int(box[2] // step) + 1):
                for gy in range(int(box[1] // step), int(box[3] // step) + 1):
                    self.buckets[(gx, gy)].append(box)

    def at(self, x, y):
        return [box for box in self.buckets.get((int(x // self.step), int(y // self.step)), []) if inside(box, x, y)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--cell-lef", action="append", default=[], help="LEF of cells and memories whose own pins carry current")
    parser.add_argument("--report", help="tab-separated worst wire or via of each net and layer")
    parser.add_argument("currents", nargs="+", help="NET.current.csv files")
    args = parser.parse_args()
    try:
        order, limits, lef_vias, sizes = read_lefs(args.lef, args.cell_lef)
        units, nets, instances = read_def(args.def_file, order, lef_vias, sizes)
    except (OSError, Fault, AttributeError, ValueError) as error:
        print(f"FAIL inputs {error}")
        return 1
    names = [name for name, _ in order]
    between = {(names[index - 1], names[index + 1]): names[index] for index, (name, kind) in enumerate(order)
               if kind == "CUT" and 0 < index < len(names) - 1}

    step = 20 * units
    cells = Index(instances, step)
    faults, worst, judged, in_cells = [], {}, 0, 0
    by_net = {}

    def judge(layer, milliamps, allowed, where, x, y, net):
        share = milliamps / allowed
        if share > worst.get(layer, (0,))[0]:
            worst[layer] = (share, f"{milliamps:.3g} mA against {allowed:.3g} mA ({where}) at ({x:g}, {y:g}) on {net}")
        if share > by_net.get((net, layer), (0,))[0]:
            by_net[(net, layer)] = (share, milliamps, allowed, where, x, y)
        if share > 1:
            faults.append(f"{net} {where} at ({x:g}, {y:g}): {milliamps:.3g} mA over {allowed:.3g} mA")

    for path in args.currents:
        net = re.sub(r"\.current\.csv$", "", path.split("/")[-1])
        if net not in nets:
            print(f"FAIL inputs {path}: no supply net {net} in {args.def_file}")
            return 1
        wires = {layer: Index(boxes, step) for layer, boxes in nets[net]["wires"].items()}
        vias = {cut: Index(boxes, step) for cut, boxes in nets[net]["vias"].items()}
        try:
            with open(path, newline="") as stream:
                rows = list(csv.reader(stream))
        except OSError as error:
            print(f"FAIL inputs {error}")
            return 1
        if not rows or [cell.strip() for cell in rows[0]] != HEADER or len(rows) < 2:
            print(f"FAIL inputs {path}: not a current file with the header {','.join(HEADER)} and segments")
            return 1

        # A via array can appear as several parallel segments, so its current is summed over
        # them and shared evenly by its cuts.
        through = collections.defaultdict(float)
        for number, row in enumerate(rows[1:], 2):
            try:
                if len(row) != 7 or row[0] not in names or row[3] not in names:
                    raise ValueError
                layer0, layer1 = row[0], row[3]
                x0, y0, x1, y1, amperes = (float(row[index]) for index in (1, 2, 4, 5, 6))
            except ValueError:
                print(f"FAIL inputs {path} line {number} not read: {','.join(row)[:80]}")
                return 1
            milliamps = POWER_SCALE * abs(amperes) * 1000
            points = [(x0 * units, y0 * units), (x1 * units, y1 * units)]
            if layer0 == layer1:
                index = wires.get(layer0)
                shapes = [box for box in (index.at(*points[0]) if index else []) if box[4] != "DRCFILL" and inside(box, *points[1])]
                if not shapes:
                    # Pin shapes inside cells join the rails; a segment with each end in a cell
                    # or on a rail runs in the cell's own metal.
                    if all(cells.at(*point) or (index and index.at(*point)) for point in points) and \
                            any(cells.at(*point) for point in points):
                        in_cells += 1
                        continue
                    faults.append(f"{net} {layer0} segment at ({x0:g}, {y0:g}) lies on no supply wire")
                    continue
                width = max(min(box[2] - box[0], box[3] - box[1]) for box in shapes) / units
                judged += 1
                judge(layer0, milliamps, LIMIT_SHARE * limits[layer0] * width, f"{layer0} {width:g} um", x0, y0, net)
            else:
                cut = between.get((layer0, layer1)) or between.get((layer1, layer0))
                index = vias.get(cut)
                arrays = [box for point in points for box in (index.at(*point) if index else [])]
                if not arrays:
                    if cells.at(*points[0]) or cells.at(*points[1]):
                        in_cells += 1
                        continue
                    faults.append(f"{net} via {layer0}-{layer1} at ({x0:g}, {y0:g}) matches no supply via")
                    continue
                through[(net, cut, arrays[0])] += milliamps

        for (net, cut, box), milliamps in through.items():
            judged += 1
            x, y = (box[0] + box[2]) / 2 / units, (box[1] + box[3]) / 2 / units
            judge(cut, milliamps / box[4], LIMIT_SHARE * limits[cut], f"{cut} per cut of {box[4]}", x, y, net)

    if args.report:
        with open(args.report, "w") as stream:
            stream.write("net\tlayer\tshare\tmilliamps\tallowed_milliamps\twhere\tx_um\ty_um\n")
            for (net, layer), (share, milliamps, allowed, where, x, y) in sorted(
                    by_net.items(), key=lambda item: (item[0][0], names.index(item[0][1]))):
                stream.write(f"{net}\t{layer}\t{share:.4f}\t{milliamps:.4g}\t{allowed:.4g}\t{where}\t{x:g}\t{y:g}\n")

    for layer in names:
        if layer in worst:
            print(f"  {layer:10s} worst {100 * worst[layer][0]:6.1f}% of the limit: {worst[layer][1]}")
    if in_cells:
        print(f"  {in_cells} segments on the supply pins of cells and memories are not judged")
    for fault in faults[:20]:
        print(f"  {fault}")
    print(f"{'FAIL' if faults or not judged else 'PASS'} electromigration {judged} wire segments and vias at "
          f"{POWER_SCALE} times the current, {len(faults)} over {LIMIT_SHARE:.2f} of the LEF limit or not matched")
    return 1 if faults or not judged else 0


if __name__ == "__main__":
    sys.exit(main())
