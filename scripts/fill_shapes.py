#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

FILL_DATATYPE = 22
METAL_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}


def main():
    parser = argparse.ArgumentParser(
        description="Writes the Metal1 to Metal5 fill of a filled GDS as rectangles, one a line "
                    "(layer, then x1 y1 x2 y2 in database units), for extraction with the fill.")
    parser.add_argument("gds", help="filled GDS of the block")
    parser.add_argument("--out", required=True, help="rectangle list")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    total = 0
    with open(args.out, "w") as stream:
        for name, number in METAL_LAYERS.items():
            index = layout.find_layer(number, FILL_DATATYPE)
            if index is None:
                sys.exit(f"{args.gds}: no fill on {name} ({number}/{FILL_DATATYPE})")

            # Fill pieces are rectilinear, so their trapezoids are rectangles.
            region = db.Region(top.shapes(index))
            pieces = region.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids)
            count = 0
            for polygon in pieces.each():
                if not polygon.is_box():
                    sys.exit(f"{args.gds}: a {name} fill piece is not rectilinear at {polygon.bbox()}")
                box = polygon.bbox()
                stream.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
                count += 1
            print(f"{name}: {region.count()} fill shapes, {count} rectangles, "
                  f"{region.area() * layout.dbu ** 2 / 1e6:.3f} mm2")
            total += count
    if not total:
        sys.exit(f"{args.gds}: no metal fill")


if __name__ == "__main__":
    main()
