#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

FIGURES = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "macro_power_mw", "leakage_power_mw", "internal_power_mw", "switching_power_mw"]
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE = 0.005

# CELL CLASSES
# Kit cells share one prefix, so any other cell is a macro. Flip-flops and latches are the
# sequential cells of the kit.
KIT_PREFIX = "sg13g2_"
REGISTER_CELL = re.compile(r"^sg13g2_(s?df|dl[hl])")
CLOCK_GATE_CELL = re.compile(r"^sg13g2_s?lgcp")
TIE_CELL = re.compile(r"^sg13g2_tie")
FILL_CELL = re.compile(r"^sg13g2_(fill|decap)")
ANTENNA_CELL = re.compile(r"antenna")

# CLOCK NETWORK NAMES
# The trunk is placed by the flow's own clock script (clk_core_root_buf, clk_core_spine_0_1_buf,
# clk_core_gated_0_3_tap_2_buf). The tree builder names its buffers after the net that they
# drive (clkbuf_leaf_12_clk_core_tap_3_1_0, clkbuf_2_1__f_clk_reg).
TRUNK_NAME = re.compile(r"^(clk_core|clk_reg)_([a-z]+)_")
TREE_NAME = re.compile(r"^clkbuf_(leaf_)?[0-9_]*(?:_f_)?(clk_[a-z]+?)(_gated)?(?:_|$)")

BIT_INDEX = re.compile(r"\[\d+\]")
SYNTHESIS_SUFFIX = re.compile(r"\$.*$")
NAME_KIND = re.compile(r"^([A-Za-z]+(?:_[A-Za-z]+)*)")


class BreakdownError(Exception):
    pass


def read_figures(path):
    if not path.is_file():
        raise BreakdownError(f"missing file {path}")
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise BreakdownError(f"cannot parse {path}: {error}")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise BreakdownError(f"{path} has no figures")
    values = {}
    for name in FIGURES:
        value = figures.get(name)
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise BreakdownError(f"missing figure {name} in {path}")
        values[name] = float(value)
    return values


def read_instances(path):
    if not path.is_file():
        raise BreakdownError(f"missing file {path}")
    instances = []
    seen = set()
    with path.open() as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if number == 1:
                if fields != HEADER:
                    raise BreakdownError(f"cannot parse {path} line 1: header is not {' '.join(HEADER)}")
                continue
            if not line.endswith("\n") or len(fields) != len(HEADER) or not fields[0] or not fields[1]:
                raise BreakdownError(f"cannot parse {path} line {number}: {line.rstrip()[:100]}")
            try:
                powers = [float(value) for value in fields[2:]]
            except ValueError:
                raise BreakdownError(f"cannot parse {path} line {number}: {line.rstrip()[:100]}")
            if not all(math.isfinite(value) for value in powers):
                raise BreakdownError(f"cannot parse {path} line {number}: a power is not finite")
            if fields[0] in seen:
                raise BreakdownError(f"cannot parse {path} line {number}: instance {fields[0]} repeats")
            seen.add(fields[0])
            internal, switching, leakage, total = powers
            instances.append({"name": fields[0], "cell": fields[1], "internal": internal,
                              "switching": switching, "leakage": leakage, "total": total})
    if not instances:
        raise BreakdownError(f"{path} lists no instance")
    return instances


def clock_kind(name, cell):
    if CLOCK_GATE_CELL.match(cell):
        return "clock gate"
    trunk = TRUNK_NAME.match(name)
    if trunk:
        return f"trunk {trunk.group(2)} ({trunk.group(1)})"
    tree = TREE_NAME.match(name)
    if tree:
        level = "leaf" if tree.group(1) else "upper levels"
        clock = tree.group(2) + (" gated" if tree.group(3) else "")
        return f"tree {level} ({clock})"
    return None


def other_kind(name, cell):
    if TIE_CELL.match(cell):
        return "tie cells"
    if FILL_CELL.match(cell):
        return "fill"
    if ANTENNA_CELL.search(cell):
        return "antenna diodes"
    if "." in name:
        return f"other cells in {name.split('.')[0]}"
    if name.startswith("_"):
        return "synthesized logic"
    kind = NAME_KIND.match(name)
    if not kind:
        return "other names"
    words = kind.group(1).split("_")
    return "spare cells" if words[0] == "spare" else kind.group(1)


def register_group(name):
    return BIT_INDEX.sub("", SYNTHESIS_SUFFIX.sub("", name))


def classify(instances):
    for item in instances:
        name, cell = item["name"], item["cell"]
        if not cell.startswith(KIT_PREFIX):
            item["class"], item["kind"] = "macro", cell
        elif REGISTER_CELL.match(cell):
            item["class"] = "register"
            item["kind"] = name.split(".")[0] if "." in name else "top level"
        elif clock_kind(name, cell):
            item["class"], item["kind"] = "clock", clock_kind(name, cell)
        else:
            item["class"], item["kind"] = "other", other_kind(name, cell)


def add_up(items, key):
    sums = defaultdict(lambda: {"count": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0})
    for item in items:
        entry = sums[key(item)]
        entry["count"] += 1
        for part in ("internal", "switching", "leakage", "total"):
            entry[part] += item[part]
    return sums


def milli(value):
    return f"{round(value * 1e3, 3) + 0.0:.3f}"


def micro(value):
    return f"{value * 1e6:.2f}"


def print_table(title, columns, rows):
    widths = [max(len(str(row[index])) for row in [columns] + rows) for index in range(len(columns))]
    rule = "  ".join("=" * width for width in widths)
    print(title)
    print()
    print(rule)
    print("  ".join(str(column).ljust(width) for column, width in zip(columns, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    print(rule)
    print()


def sum_row(label, sums, parts):
    count = sum(entry["count"] for entry in sums.values())
    return [label, count] + [milli(sum(entry[part] for entry in sums.values())) for part in parts]


def main():
    parser = argparse.ArgumentParser(description="power of a sign-off run by unit and cell kind")
    parser.add_argument("run", type=Path, help="the run's folder, with report.json and power/instances.tsv")
    parser.add_argument("--groups", type=int, default=25, help="register groups listed")
    parser.add_argument("--unit-share", type=float, default=0.5,
                        help="units below this percentage of register power share one line")
    args = parser.parse_args()

    try:
        figures = read_figures(args.run / "report.json")
        instances = read_instances(args.run / "power" / "instances.tsv")
    except BreakdownError as error:
        print(f"POWER BREAKDOWN FAIL: {error}", file=sys.stderr)
        return 1
    classify(instances)

    # TOTAL AGAINST THE REPORT
    total = sum(item["total"] for item in instances)
    reported = figures["power_mw"] * 1e-3
    if reported <= 0 or abs(total - reported) > TOLERANCE * reported:
        print(f"POWER BREAKDOWN FAIL: the instance table adds up to {milli(total)} mW, which differs from "
              f"power_mw {figures['power_mw']:.3f} by more than {TOLERANCE * 100:.1f}%", file=sys.stderr)
        return 1

    by_class = add_up(instances, lambda item: item["class"])
    table_values = {
        "power_mw": total,
        "clock_power_mw": by_class["clock"]["total"],
        "sequential_power_mw": by_class["register"]["total"],
        "combinational_power_mw": by_class["other"]["total"],
        "macro_power_mw": by_class["macro"]["total"],
        "leakage_power_mw": sum(item["leakage"] for item in instances),
        "internal_power_mw": sum(item["internal"] for item in instances),
        "switching_power_mw": sum(item["switching"] for item in instances),
    }
    print_table(f"Power figures of {args.run}, from the report and added up from the instance table",
                ["figure", "report mW", "instances mW", "share"],
                [[name, f"{figures[name]:.3f}", milli(table_values[name]),
                  f"{100 * table_values[name] / total:.1f}%"] for name in FIGURES])

    parts = ["internal", "switching", "total"]

    # MACROS
    macros = add_up([item for item in instances if item["class"] == "macro"], lambda item: item["kind"])
    rows = [[cell, entry["count"], milli(entry["internal"]), milli(entry["switching"]),
             milli(entry["total"]), milli(entry["total"] / entry["count"])]
            for cell, entry in sorted(macros.items(), key=lambda pair: -pair[1]["total"])]
    rows.append(sum_row("all macros", macros, parts) + [""])
    print_table("Macros by type",
                ["macro", "count", "internal mW", "switching mW", "total mW", "mW each"], rows)

    # REGISTERS BY UNIT
    registers = [item for item in instances if item["class"] == "register"]
    units = add_up(registers, lambda item: item["kind"])
    register_total = sum(entry["total"] for entry in units.values())
    listed = {unit: entry for unit, entry in units.items()
              if unit != "top level" and entry["total"] >= args.unit_share / 100 * register_total}
    rest = [unit for unit in units if unit not in listed]
    rows = [[unit, entry["count"], milli(entry["internal"]), milli(entry["switching"]),
             milli(entry["total"]), micro(entry["total"] / entry["count"])]
            for unit, entry in sorted(listed.items(), key=lambda pair: -pair[1]["total"])]
    if rest:
        rest_sums = {unit: units[unit] for unit in rest}
        count = sum(entry["count"] for entry in rest_sums.values())
        rest_total = sum(entry["total"] for entry in rest_sums.values())
        label = f"rest ({len(rest)} units)" if "top level" not in rest else f"rest ({len(rest) - 1} units and top level)"
        rows.append(sum_row(label, rest_sums, parts) + [micro(rest_total / count)])
    rows.append(sum_row("all registers", units, parts) + [micro(register_total / len(registers))])
    print_table("Registers (flip-flop cells) by unit",
                ["unit", "flops", "internal mW", "switching mW", "total mW", "uW each"], rows)

    # LARGEST REGISTER GROUPS
    groups = add_up(registers, lambda item: register_group(item["name"]))
    rows = [[group, entry["count"], milli(entry["internal"]), milli(entry["switching"]),
             milli(entry["total"]), micro(entry["total"] / entry["count"])]
            for group, entry in sorted(groups.items(), key=lambda pair: -pair[1]["total"])[:args.groups]]
    print_table(f"The {min(args.groups, len(groups))} largest of {len(groups)} register groups",
                ["group", "flops", "internal mW", "switching mW", "total mW", "uW each"], rows)

    # CLOCK NETWORK
    clock = add_up([item for item in instances if item["class"] == "clock"],
                   lambda item: (item["kind"], item["cell"]))
    rows = [[kind, cell, entry["count"], milli(entry["internal"]), milli(entry["switching"]),
             milli(entry["total"]), micro(entry["total"] / entry["count"])]
            for (kind, cell), entry in sorted(clock.items(), key=lambda pair: (pair[0][0], -pair[1]["total"]))]
    rows.append(["all clock cells", ""] + sum_row("", clock, parts)[1:] + [""])
    print_table("Clock network cells by kind and cell",
                ["kind", "cell", "cells", "internal mW", "switching mW", "total mW", "uW each"], rows)

    # OTHER LOGIC
    other = add_up([item for item in instances if item["class"] == "other"], lambda item: item["kind"])
    rows = [[kind, entry["count"], milli(entry["internal"]), milli(entry["switching"]),
             milli(entry["leakage"]), milli(entry["total"])]
            for kind, entry in sorted(other.items(), key=lambda pair: -pair[1]["total"])]
    rows.append(sum_row("all other cells", other, ["internal", "switching", "leakage", "total"]))
    print_table("Other logic by kind (instance name prefix)",
                ["kind", "cells", "internal mW", "switching mW", "leakage mW", "total mW"], rows)

    print(f"POWER BREAKDOWN PASS: {len(instances)} instances add up to {milli(total)} mW, "
          f"power_mw {figures['power_mw']:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
