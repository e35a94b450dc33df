#!/usr/bin/env python3
import argparse
import collections

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(
        description="Lists the shapes of one layer whose corners lie off a grid, by the cell that "
                    "draws them. A diagnostic: it counts and names, and judges nothing.")
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell; default: the only top cell")
    parser.add_argument("--layer", default="8/2", help="layer/datatype, default Metal1 pin")
    parser.add_argument("--grid", type=float, default=0.005, help="grid in um, default 0.005")
    parser.add_argument("--examples", type=int, default=3)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top) if args.top else layout.top_cell()
    if top is None:
        raise SystemExit(f"{args.gds}: no cell {args.top}")
    number, datatype = (int(value) for value in args.layer.split("/"))
    index = layout.find_layer(number, datatype)
    if index is None:
        raise SystemExit(f"{args.gds}: no layer {args.layer}")
    grid = int(round(args.grid / layout.dbu))

    # SHAPES
    # Each shape is taken in top-cell coordinates, so a cell placed off the grid counts too.
    total = 0
    shapes = collections.Counter()
    corners = collections.Counter()
    examples = collections.defaultdict(list)
    found = top.begin_shapes_rec(index)
    while not found.at_end():
        shape = found.shape()
        if not shape.is_text():
            total += 1
            polygon = shape.polygon.transformed(found.trans())
            off = sum(1 for point in polygon.each_point_hull() if point.x % grid or point.y % grid)
            if off:
                name = found.cell().name
                shapes[name] += 1
                corners[name] += off
                if len(examples[name]) < args.examples:
                    local = shape.polygon.transformed(db.CplxTrans(layout.dbu))
                    placed = polygon.transformed(db.CplxTrans(layout.dbu))
                    examples[name].append(f"{local} in the cell, {placed} in {top.name}")
        found.next()

    print(f"{args.gds}: {top.name}, layer {args.layer}, {total} shapes, grid {args.grid} um")
    print(f"{sum(shapes.values())} shapes with {sum(corners.values())} corners off the grid")
    for name, count in shapes.most_common():
        print(f"  {name}: {count} shapes, {corners[name]} corners")
        for example in examples[name]:
            print(f"    {example}")


if __name__ == "__main__":
    main()
