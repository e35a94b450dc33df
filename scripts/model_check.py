#!/usr/bin/env python3
"""Times the block's Liberty model at its ports under the port budgets that the sign-off run
applied, and compares each interface's setup, hold and clock-to-output slack with that run's.

prepare: writes a wrapper netlist and, for each corner, the constraints of the model session.
compare: reads the model session's port slacks and the sign-off run's timing folder."""
import argparse
import collections
import os
import sys

from block_pins import read_def_directions

# The sign-off budgets count from the clock arrival at a reference register, midway between
# early and late. With 5% OCV on every clock delay, the late arrival is about 1.05 times that
# figure and the early one about 0.95 times.
LATE, EARLY = 1.05, 0.95
MODES = ["func", "shift"]
INTERFACES = [("cls_", "classifier"), ("bw_", "buffer writer"), ("sch_", "scheduler"), ("reg_", "register"),
              ("scan_", "scan"), ("test_mode", "scan"), ("mbist_", "memory BIST")]


def interface(port):
    return next((name for prefix, name in INTERFACES if port.startswith(prefix)), None)


def read_signoff(path, keep=interface):
    """Port constraints, reference arrivals and port slacks of one mode and corner; keep picks the ports."""
    delays, references, clocks, slacks = [], {}, {}, collections.defaultdict(dict)
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "clock":
                clocks[fields[1]] = float(fields[2])
            elif fields[0] == "reference":
                references[fields[1]] = float(fields[3])
            elif fields[0] == "sdc" and fields[1] in ("set_input_delay", "set_output_delay") and "-reference_pin" in fields:
                clock = fields[fields.index("-clock") + 1].split(":", 1)[1]
                side = "max" if "-max" in fields else "min" if "-min" in fields else None
                port = fields[-1].split(":", 1)[1]
                if side:
                    delays.append((fields[1], float(fields[2]), clock, side, port))
            elif fields[0] == "slack" and len(fields) >= 7:
                _, side, kind, _, value, end, start = fields[:7]
                kind = kind.replace("output ", "output_")
                for port in (start, end):
                    key = (kind, side)
                    if keep(port) and value and (key not in slacks[port] or float(value) < slacks[port][key]):
                        slacks[port][key] = float(value)
    if not delays or not references or not clocks:
        raise ValueError(f"{path} has no clocks, port delays or reference arrivals")
    return delays, references, clocks, slacks


def prepare(args):
    directions = read_def_directions(args.def_file)
    widths, kinds = collections.defaultdict(int), {}
    for name, direction in directions.items():
        if name in ("VDD", "VSS"):
            continue
        base, _, bit = name.partition("[")
        widths[base] = max(widths[base], int(bit.rstrip("]")) + 1 if bit else 0)
        kinds[base] = direction
    with open(os.path.join(args.out, "model_wrapper.v"), "w") as stream:
        stream.write(f"module model_wrapper ({', '.join(sorted(widths))});\n")
        for base, width in sorted(widths.items()):
            stream.write(f"  {kinds[base]} {'[%d:0] ' % (width - 1) if width else ''}{base};\n")
        stream.write("  roller_fqm block (" + ", ".join(f".{base}({base})" for base in sorted(widths)) + ");\n")
        stream.write("endmodule\n")

    for mode, corner in ((mode, corner) for mode in MODES for corner in args.corners):
        delays, references, clocks, _ = read_signoff(os.path.join(args.timing, mode, corner, "sta.tsv"))
        lines = [f"create_clock -name {name} -period {period:g} [get_ports {name}]" for name, period in clocks.items()]
        for command, value, clock, side, port in delays:
            # An input is launched late for setup and early for hold, an output captured the other way.
            if command == "set_input_delay":
                shifted = value + (LATE if side == "max" else EARLY) * references[clock]
            else:
                shifted = value - (EARLY if side == "max" else LATE) * references[clock]
            lines.append(f"{command} -clock {clock} -{side} -add_delay {shifted:.6f} [get_ports {{{port}}}]")
        with open(os.path.join(args.out, f"model_ports_{mode}_{corner}.sdc"), "w") as stream:
            stream.write("\n".join(lines) + "\n")
    return 0


def compare(args):
    rows, faults = [], []
    for mode, corner in ((mode, corner) for mode in MODES for corner in args.corners):
        _, _, _, signoff = read_signoff(os.path.join(args.timing, mode, corner, "sta.tsv"))
        model = collections.defaultdict(dict)
        with open(os.path.join(args.out, f"model_slack_{mode}_{corner}.tsv")) as stream:
            for line in stream:
                port, direction, setup, hold = line.split()
                model[port] = {"direction": direction, "max": float(setup), "min": float(hold)}
        if not model:
            raise ValueError(f"no model slack for {corner}")
        groups = collections.defaultdict(lambda: {"signoff": None, "model": None, "worst_gap": 0.0, "ports": 0})
        for port, figures in model.items():
            group = interface(port)
            if group is None or (group == "scan") != (mode == "shift"):
                continue
            kinds = [("setup", "max"), ("hold", "min")] if figures["direction"] == "input" else \
                    [("output_setup", "max"), ("output_hold", "min")]
            for kind, side in kinds:
                measured = signoff.get(port, {}).get((kind, side))
                label = {"setup": "input setup", "hold": "input hold", "output_setup": "clock to output, late",
                         "output_hold": "clock to output, early"}[kind]
                entry = groups[(group, label)]
                entry["ports"] += 1
                value = figures[side]
                if entry["model"] is None or value < entry["model"]:
                    entry["model"] = value
                if measured is not None:
                    if entry["signoff"] is None or measured < entry["signoff"]:
                        entry["signoff"] = measured
                    # The run lists the worst path of each endpoint, so an input's own worst path may
                    # be missing; inputs are compared by interface only.
                    gap = value - measured
                    if figures["direction"] == "output" and abs(gap) > abs(entry["worst_gap"]):
                        entry["worst_gap"] = gap
                        entry["worst_port"] = port
        for (group, label), entry in sorted(groups.items()):
            if entry["model"] is None:
                continue
            if label.startswith("input") and entry["signoff"] is not None:
                entry["worst_gap"] = entry["model"] - entry["signoff"]
                entry["worst_port"] = "(interface)"
            rows.append((f"{mode} {corner}", group, label, entry))

    rule = "=====================  ===============  ======================  ========  ========  ========  =============="
    lines = [rule,
             "mode and corner        interface        figure                  sign-off  model     worst     at port",
             "                                                                slack ns  slack ns  gap ns",
             rule]
    for corner, group, label, entry in rows:
        signoff = f"{entry['signoff']:.3f}" if entry["signoff"] is not None else "not read"
        gap = f"{entry['worst_gap']:+.3f}" if entry["signoff"] is not None else ""
        lines.append(f"{corner:21s}  {group:15s}  {label:22s}  {signoff:>8s}  {entry['model']:8.3f}  {gap:>8s}  "
                     f"{entry.get('worst_port', '')}")
        if entry["model"] < 0:
            faults.append(f"{corner} {group} {label}: model slack {entry['model']:.3f} ns")
    lines.append(lines[0])
    with open(os.path.join(args.out, "model_vs_signoff.rst"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(("FAIL model: " + "; ".join(faults)) if faults else
          f"PASS model: every port of the model meets its budget at {len(args.corners)} corners, "
          "functional ports in the func mode and scan ports in the shift mode")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["prepare", "compare"])
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--timing", required=True, help="timing folder of the sign-off run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()
    try:
        return prepare(args) if args.step == "prepare" else compare(args)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL model: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
