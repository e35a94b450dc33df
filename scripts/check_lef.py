#!/usr/bin/env python3
"""Reads the block's LEF abstract back against the routed DEF and the floorplan: the outline,
each pin on its side and layer, the supply taps, and obstructions that close every layer but
the pins and their strips to the edge."""
import argparse
import collections
import sys

from block_pins import read_def_pins
from lef_abstract import LAYERS, area, corridor, overlap, read_lef, subtract

# Roller-FQM specification, section Floorplan, and the power grid's taps
SIDES = [("cls_", "west", "Metal3"), ("bw_", "east", "Metal3"), ("sch_", "east", "Metal3"),
         ("reg_", "north", "Metal2"), ("clk_", "south", "Metal2"), ("rst_", "south", "Metal2"),
         ("test_", "south", "Metal2"), ("scan_", "south", "Metal2"), ("mbist_", "south", "Metal2")]
TAPS = {"VDD": {"north": 3, "south": 2}, "VSS": {"north": 2, "south": 3}}
TAP_LAYER = "TopMetal2"
TOLERANCE = 0.001


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()
    try:
        _, size, pins, obstructions = read_lef(args.lef)
        outline, def_pins = read_def_pins(args.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL lef inputs: {error}")
        return 1
    faults = []

    # OUTLINE
    die = (outline[2] - outline[0], outline[3] - outline[1])
    if any(abs(a - b) > TOLERANCE for a, b in zip(size, die)) or outline[:2] != (0.0, 0.0):
        faults.append(f"SIZE {size[0]:g} x {size[1]:g} is not the die {die[0]:g} x {die[1]:g} at the origin")

    # PINS AGAINST THE LAYOUT
    for name in sorted(set(def_pins) ^ set(pins)):
        faults.append(f"pin {name} is only in the {'layout' if name in def_pins else 'LEF'}")
    for name in sorted(set(def_pins) & set(pins)):
        drawn = sorted(def_pins[name])
        written = sorted(pins[name]["shapes"])
        if len(drawn) != len(written) or any(a[0] != b[0] or any(abs(p - q) > TOLERANCE for p, q in zip(a[1:], b[1:]))
                                             for a, b in zip(drawn, written)):
            faults.append(f"pin {name} has other shapes than in the layout")

    # SIDES AND LAYERS
    counts = collections.Counter()
    for name, pin in sorted(pins.items()):
        for shape in pin["shapes"]:
            edge = corridor(size, shape)[1]
            counts[(edge, shape[0])] += 1
            if name in TAPS:
                continue
            rule = next((rule for rule in SIDES if name.startswith(rule[0])), None)
            if rule is None:
                faults.append(f"pin {name} belongs to no interface of the floorplan")
            elif (edge, shape[0]) != rule[1:]:
                faults.append(f"pin {name} is on the {edge} edge on {shape[0]}, not the {rule[1]} edge on {rule[2]}")
    for side_layer, count in sorted(counts.items()):
        print(f"  {side_layer[0]:5s} {side_layer[1]:9s} {count:4d} pin shapes")

    # SUPPLY TAPS
    for net, edges in TAPS.items():
        pin = pins.get(net)
        if pin is None:
            faults.append(f"no supply pin {net}")
            continue
        if pin["use"] != ("POWER" if net == "VDD" else "GROUND"):
            faults.append(f"{net} has USE {pin['use']}")
        found = collections.Counter(corridor(size, shape)[1] for shape in pin["shapes"] if shape[0] == TAP_LAYER)
        if dict(found) != edges or len(pin["shapes"]) != sum(edges.values()):
            faults.append(f"{net} has taps {dict(found)} on {TAP_LAYER}, not {edges}")
        else:
            print(f"  {net}: {sum(edges.values())} taps on {TAP_LAYER}, " +
                  ", ".join(f"{count} {edge}" for edge, count in edges.items()))

    # OBSTRUCTIONS
    layers = sorted({shape[0] for shape in obstructions}, key=lambda name: LAYERS.index(name) if name in LAYERS else 99)
    if layers != LAYERS:
        faults.append(f"obstructions on {', '.join(layers) or 'no layer'}, not on {', '.join(LAYERS)}")
    for layer in LAYERS:
        closed = [shape[1:] for shape in obstructions if shape[0] == layer]
        strips = [corridor(size, shape)[0][1:] for pin in pins.values() for shape in pin["shapes"] if shape[0] == layer]
        for name, pin in pins.items():
            for shape in pin["shapes"]:
                if shape[0] == layer and any(overlap(strip, box) > 0 for box in closed
                                             for strip in [corridor(size, shape)[0][1:]]):
                    faults.append(f"an obstruction on {layer} covers pin {name} or its strip to the edge")
        expected = area(subtract(size, strips))
        if abs(area(closed) - expected) > 1.0:
            faults.append(f"obstructions on {layer} close {area(closed):.0f} um2, not the {expected:.0f} um2 left by the pins")
    print(f"  obstructions on {', '.join(layers)}")

    for fault in faults[:20]:
        print(f"  - {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"{verdict} lef {args.lef}: {len(pins)} pins, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
