#!/usr/bin/env python3
"""Writes the figure tables of the integration notes from a built hand-off and its sign-off run."""
import argparse
import collections
import csv
import json
import os
import re
import sys

from block_pins import read_def_pins, side

INTERFACES = [("cls_", "classifier"), ("bw_", "buffer writer"), ("sch_", "scheduler"), ("reg_", "register port"),
              ("clk_", "clocks"), ("rst_", "resets"), ("test_mode", "test"), ("scan_", "test"), ("mbist_", "test"),
              ("VDD", "supply"), ("VSS", "supply")]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule, *(line(row) for row in rows), rule, ""]


def clock_tree_paths(path):
    """First entry (smallest clock transition) of each clock pin's min and max clock-tree-path tables."""
    with open(path) as stream:
        text = stream.read()
    found = {}
    for clock in ("clk_core", "clk_reg"):
        body = re.search(rf'pin\("{clock}"\) \{{(.*?)\n    \}}', text, re.S)
        if not body:
            raise ValueError(f"no pin {clock} in {path}")
        for kind in ("min", "max"):
            group = re.search(rf"timing_type : {kind}_clock_tree_path;.*?cell_rise\(\w+\) \{{\s*values\(\"([\d.]+)", body.group(1), re.S)
            if not group:
                raise ValueError(f"no {kind}_clock_tree_path on {clock} in {path}")
            found[(clock, kind)] = float(group.group(1))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--run", required=True, help="name of the sign-off run, as the notes cite it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        with open(os.path.join(args.signoff, "report.json")) as stream:
            report = json.load(stream)
        outline, pins = read_def_pins(args.def_file)
        with open(os.path.join(args.handoff, "work", "supply.tsv")) as stream:
            supply = dict(row for row in csv.reader(stream, delimiter="\t"))
        paths = {corner: clock_tree_paths(os.path.join(args.handoff, f"roller_fqm_{corner}.lib")) for corner in CORNERS}
        with open(os.path.join(args.handoff, "model_vs_signoff.rst")) as stream:
            model = stream.read()
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL integration figures: {error}")
        return 1
    figures = report["figures"]
    clocks = {item["name"]: item["text"] for item in report["checks"].get("clocks", {}).get("items", [])}

    lines = [".. Written by scripts/integration_figures.py from the hand-off views and the sign-off",
             "   run named below. Rebuild it with make integration-figures and do not edit it.", "",
             "Figures of the current layout", "=============================", "",
             f"Every figure below comes from {args.run},",
             "and from the hand-off views built from it, on the layout whose DEF has sha256",
             f"{[digest for name, digest in report['inputs'].items() if name.endswith('.def')][0][:16]}.", ""]

    # PINS
    groups = collections.defaultdict(list)
    for name, shapes in pins.items():
        group = next((label for prefix, label in INTERFACES if name.startswith(prefix)), "other")
        for shape in shapes:
            groups[(group, side(outline, shape[1:]), shape[0])].append(shape)
    rows = []
    for (group, edge, layer), shapes in sorted(groups.items(), key=lambda item: item[0]):
        along = [(s[1] + s[3]) / 2 if edge in ("north", "south") else (s[2] + s[4]) / 2 for s in shapes]
        axis = "x" if edge in ("north", "south") else "y"
        rows.append((group, edge, layer, len(shapes), f"{axis} {min(along):.2f} to {max(along):.2f}"))
    lines += ["Pins", "----", "",
              f"Die {outline[2] - outline[0]:.2f} x {outline[3] - outline[1]:.2f} um, origin at the lower left corner.", ""]
    lines += table(("interface", "edge", "layer", "pins", "span (um)"), rows)

    # SUPPLY
    rows = []
    for key, value in supply.items():
        match = re.match(r"tap_(VDD|VSS)_(\w+)_([\d.]+)_([\d.]+)_ma", key)
        if match:
            rows.append((match.group(1), match.group(2), match.group(3), match.group(4), value,
                         f"{1.25 * float(value):.2f}"))
    lines += ["Supply taps", "-----------", "",
              f"Workload power {supply['power_mw']} mW at {supply['supply_v']} V. Each tap is a 16 x 16 um TopMetal2 pin.", ""]
    lines += table(("rail", "edge", "x (um)", "y (um)", "current (mA)", "at 1.25x (mA)"), rows)
    rows = [(net, supply[f"drop_{net}_mv"], supply[f"drop_{net}_pct"], supply[f"drop_{net}_125_pct"]) for net in ("VDD", "VSS")]
    lines += ["Block drop", "----------", ""]
    lines += table(("rail", "static drop (mV)", "of the supply (%)", "at 1.25x power (%)"), rows)

    # CLOCKS
    rows = []
    for corner in CORNERS:
        for clock in ("clk_core", "clk_reg"):
            mean = figures.get(f"clock_arrival_{clock}_func_{corner}_ns")
            skew = clocks.get(f"port_skew/func/{corner}/{clock}", "").split(" ns")[0]
            rows.append((corner, clock, f"{mean:.3f}" if mean is not None else "not read", skew or "not read",
                         f"{paths[corner][(clock, 'min')]:.3f}", f"{paths[corner][(clock, 'max')]:.3f}"))
    lines += ["Clocks", "------", "",
              "Mean arrival and port skew are the sign-off run's, in the func mode, over the registers that",
              "sign-off counts at the ports. The model's clock tree paths are its min and max tables at the",
              "smallest clock transition.", ""]
    lines += table(("corner", "clock", "mean arrival (ns)", "port skew (ns)", "model min (ns)", "model max (ns)"), rows)

    # MODEL
    lines += ["Model against sign-off", "----------------------", "",
              "Worst port slack of each interface under the sign-off run's budgets, in the model and in",
              "the sign-off run. The worst gap of an output is taken port by port, that of an input over",
              "the interface.", "", model]

    with open(args.out, "w") as stream:
        stream.write("\n".join(lines))
    print(f"integration figures: {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
