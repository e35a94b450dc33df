#!/usr/bin/env python3
"""Static drop, tap currents and electromigration of each rail, from the currents and voltages of
the sign-off run's IR analysis and the worst wires of check_em.py, at the workload power and at
1.25 times it."""
import argparse
import csv
import hashlib
import json
import os
import re
import sys

from block_pins import read_def_pins, side

POWER_SCALE = 1.25
DROP_LIMIT = 0.02
EM_DERATE = 0.6
EM_TARGET = 0.7
LIMIT_SHARE = EM_TARGET * EM_DERATE
TAPS_PER_RAIL = 5


class Fault(Exception):
    pass


def read_log(path):
    with open(path) as stream:
        text = stream.read()
    figures = {}
    for key, pattern in (("watts", r"Total power\s*:\s*(\S+) W"), ("volts", r"Supply voltage\s*:\s*(\S+) V")):
        match = re.search(pattern, text)
        if not match:
            raise Fault(f"{path} has no line '{pattern.split(chr(92))[0]}'")
        figures[key] = float(match.group(1))
    return figures


def read_drop(path, volts, ground):
    worst = None
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if not header or header[-1].strip() != "Voltage":
            raise Fault(f"{path} is not a voltage file")
        for row in rows:
            value = float(row[-1])
            drop = value if ground else volts - value
            if worst is None or drop > worst[0]:
                worst = (drop, row[0], float(row[3]), float(row[4]))
    if worst is None:
        raise Fault(f"{path} has no node")
    return worst


def tap_currents(path, taps):
    """Current leaving each tap: every resistor with one node inside the tap shape and one outside."""
    amperes = [0.0] * len(taps)
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        next(rows, None)
        for row in rows:
            if row[0] != "TopMetal2" and row[3] != "TopMetal2":
                continue
            points = [(row[0], float(row[1]), float(row[2])), (row[3], float(row[4]), float(row[5]))]
            for index, (layer, x1, y1, x2, y2) in enumerate(taps):
                inside = [name == layer and x1 <= x <= x2 and y1 <= y <= y2 for name, x, y in points]
                if inside[0] != inside[1]:
                    amperes[index] += abs(float(row[6]))
    return amperes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--ir", required=True, help="ir folder of the sign-off run")
    parser.add_argument("--em", required=True, help="worst wires by net and layer, from check_em.py --report")
    parser.add_argument("--out", required=True, help="report, reStructuredText")
    parser.add_argument("--figures", required=True, help="figures, tab-separated")
    parser.add_argument("--start-def", help="start layout of the run's frozen check, which is not the one judged")
    args = parser.parse_args()

    try:
        # The currents must come from the layout that the views are built from.
        report = os.path.join(os.path.dirname(os.path.abspath(args.ir)), "report.json")
        with open(report) as stream:
            inputs = json.load(stream).get("inputs", {})
        # A run of a metal-only change also reads its start layout, for its frozen check.
        start = os.path.relpath(os.path.abspath(args.start_def)) if args.start_def else None
        judged = [digest for name, digest in inputs.items() if name.endswith(".def") and name != start]
        with open(args.def_file, "rb") as stream:
            digest = hashlib.sha256(stream.read()).hexdigest()
        if judged != [digest]:
            raise Fault(f"{report} judged another layout than {args.def_file}")

        outline, pins = read_def_pins(args.def_file)
        # The ground analysis reports 0 V as its supply, so both rails take the VDD figure.
        rails = {}
        supply = read_log(os.path.join(args.ir, "VDD.log"))["volts"]
        for net, ground in (("VDD", False), ("VSS", True)):
            log = dict(read_log(os.path.join(args.ir, f"{net}.log")), volts=supply)
            drop = read_drop(os.path.join(args.ir, f"{net}.voltage.csv"), supply, ground)
            shapes = pins.get(net, [])
            if len(shapes) != TAPS_PER_RAIL or any(shape[0] != "TopMetal2" for shape in shapes):
                raise Fault(f"{net} has {len(shapes)} pins, not {TAPS_PER_RAIL} on TopMetal2")
            currents = tap_currents(os.path.join(args.ir, f"{net}.current.csv"), shapes)
            rails[net] = (log, drop, shapes, currents)

        worst = {}
        with open(args.em, newline="") as stream:
            for row in csv.DictReader(stream, delimiter="\t"):
                worst[(row["net"], row["layer"])] = row
        if not worst:
            raise Fault(f"{args.em} lists no wire")
    except (OSError, ValueError, KeyError, StopIteration, Fault) as error:
        print(f"FAIL supply report: {error}")
        return 1

    faults = []
    lines = ["Supply of roller_fqm", "====================", "",
             f"Currents and voltages: {os.path.abspath(args.ir)} (layout sha256 {digest[:16]}).", ""]
    figures = [("figure", "value")]

    lines += ["Static drop", "-----------", "",
              "Static drop is linear in current, so the drop at 1.25 times the workload power is 1.25 times",
              "the drop at that power. The limit is 2% of the supply at 1.25 times the power.", "",
              "=====  =========  ==========  ========  ===========  ========  ================================",
              "rail   power mW   current mA  drop mV   drop 1.25x   limit     worst node",
              "=====  =========  ==========  ========  ===========  ========  ================================"]
    for net, (log, drop, shapes, currents) in rails.items():
        share = POWER_SCALE * drop[0] / log["volts"]
        if share > DROP_LIMIT:
            faults.append(f"{net} drops {100 * share:.2f}% at 1.25 times the power")
        lines.append(f"{net:5s}  {1000 * log['watts']:9.1f}  {1000 * sum(currents):10.1f}  {1000 * drop[0]:8.2f}  "
                     f"{100 * share:10.3f}%  {100 * DROP_LIMIT:7.1f}%  {drop[1]} ({drop[2]:g}, {drop[3]:g})")
        figures += [(f"power_mw", f"{1000 * log['watts']:.1f}"), (f"supply_v", f"{log['volts']:g}"),
                    (f"drop_{net}_mv", f"{1000 * drop[0]:.2f}"),
                    (f"drop_{net}_pct", f"{100 * drop[0] / log['volts']:.3f}"),
                    (f"drop_{net}_125_pct", f"{100 * share:.3f}")]
    lines += ["=====  =========  ==========  ========  ===========  ========  ================================", ""]

    lines += ["Taps", "----", "",
              "The current of a tap is the sum over the resistors that join its TopMetal2 pin to the rest of",
              "the grid.", "",
              "=====  =====  ==========  ==========  ==========  ===========",
              "rail   edge   x um        y um        mA          mA at 1.25x",
              "=====  =====  ==========  ==========  ==========  ==========="]
    for net, (log, drop, shapes, currents) in rails.items():
        for (layer, x1, y1, x2, y2), amperes in sorted(zip(shapes, currents), key=lambda item: (item[0][2], item[0][1])):
            edge = side(outline, (x1, y1, x2, y2))
            x, y = (x1 + x2) / 2, (y1 + y2) / 2
            lines.append(f"{net:5s}  {edge:5s}  {x:10.2f}  {y:10.2f}  {1000 * amperes:10.2f}  {1000 * POWER_SCALE * amperes:11.2f}")
            figures.append((f"tap_{net}_{edge}_{x:.2f}_{y:.2f}_ma", f"{1000 * amperes:.2f}"))
    lines += ["=====  =====  ==========  ==========  ==========  ===========", ""]

    lines += ["Electromigration", "----------------", "",
              "Worst supply wire or via of each layer at 1.25 times the workload current, as a share of",
              "0.6 times the technology LEF's DC limit. The target is under 70%.", "",
              "==========  ========  ========  ==========================================",
              "layer       VDD       VSS       worst (1.25x current, derated limit)",
              "==========  ========  ========  =========================================="]
    for layer in dict.fromkeys(layer for _, layer in worst):
        shares, where = [], ""
        for net in ("VDD", "VSS"):
            row = worst.get((net, layer))
            if row is None:
                shares.append("none")
                continue
            share = float(row["share"]) * EM_TARGET
            if share >= EM_TARGET:
                faults.append(f"{net} {layer} at {100 * share:.1f}% of the derated limit")
            shares.append(f"{100 * share:.1f}%")
            best = max((worst[(other, layer)] for other in ("VDD", "VSS") if (other, layer) in worst),
                       key=lambda item: float(item["share"]))
            allowed = float(best["allowed_milliamps"]) / EM_TARGET
            where = f"{float(best['milliamps']):.3g} of {allowed:.3g} mA, {best['where']}, {best['net']}"
            figures.append((f"em_{net}_{layer}_pct", f"{100 * share:.1f}"))
        lines.append(f"{layer:10s}  {shares[0]:>8s}  {shares[1]:>8s}  {where}")
    lines += ["==========  ========  ========  ==========================================", ""]

    verdict = "FAIL" if faults else "PASS"
    lines += [f"{verdict}: " + ("; ".join(faults) if faults else
              "static drop and every supply wire and via within the specification at 1.25 times the power"), ""]
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines))
    with open(args.figures, "w") as stream:
        stream.write("\n".join("\t".join(pair) for pair in dict.fromkeys(figures)) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
