#!/usr/bin/env python3
"""Rewrites the obstructions of the block's LEF abstract: every layer from Metal1 to TopMetal2 is
closed over the whole outline, except each pin and the strip between it and the edge, on the
pin's own layer."""
import argparse
import re
import sys

from lef_abstract import LAYERS, corridor, read_lef, subtract


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="abstract as the router wrote it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        text, size, pins, _ = read_lef(args.lef)
    except (OSError, ValueError) as error:
        print(f"FAIL abstract: {error}")
        return 1
    if "  OBS\n" not in text:
        print(f"FAIL abstract: {args.lef} has no OBS section to replace")
        return 1

    holes = {layer: [] for layer in LAYERS}
    for name, pin in pins.items():
        for shape in pin["shapes"]:
            if shape[0] not in holes:
                print(f"FAIL abstract: pin {name} on {shape[0]}, outside {LAYERS[0]} to {LAYERS[-1]}")
                return 1
            holes[shape[0]].append(corridor(size, shape)[0][1:])

    lines = ["  OBS"]
    for layer in LAYERS:
        lines.append(f"    LAYER {layer} ;")
        for x1, y1, x2, y2 in subtract(size, holes[layer]):
            lines.append(f"     RECT  {x1:g} {y1:g} {x2:g} {y2:g} ;")
    lines.append("  END")
    text = re.sub(r"^  OBS\n.*?^  END\n", "\n".join(lines) + "\n", text, count=1, flags=re.S | re.M)
    with open(args.out, "w") as stream:
        stream.write(text)
    counts = ", ".join(f"{layer} {len(holes[layer])}" for layer in LAYERS if holes[layer])
    print(f"abstract: {args.out}, every layer closed but the pins and their strips to the edge ({counts})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
