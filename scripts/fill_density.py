#!/usr/bin/env python3
import argparse
import multiprocessing
import re
import sys
import time

import klayout.db as db

# FILL SHAPES
# Fill is what a fixed grid of cells leaves of the free space, opened to the minimum width.
# The grid is tied to the die origin and each tile keeps the cells whose corner it owns, so
# tiles agree along their edges without seeing each other. Sizes are in microns.
METAL_FILL = {
    "Metal1": {"layer": 8,  "cell": (4.5, 5.0), "space": 1.0},
    "Metal2": {"layer": 10, "cell": (4.5, 5.0), "space": 1.0},
    "Metal3": {"layer": 30, "cell": (4.5, 5.0), "space": 1.0},
    "Metal4": {"layer": 50, "cell": (4.5, 5.0), "space": 1.0},
    "Metal5": {"layer": 67, "cell": (4.0, 5.0), "space": 1.0},
}
ACTIV_FILL = {"layer": 1, "cell": (3.4, 5.0)}
FILL_DATATYPE = 22
NOFILL_DATATYPE = 23
SLIT_DATATYPE = 24
NO_METAL_FILL = (160, 0)
FILL_WIDTH = 1.0
FILL_SPACE = 0.42

# KEEP-OUTS
# Metal1 to Metal4 stay off the memories, whose own layout sets their density there.
EDGE_SPACE = 1.0
MACRO_SPACE = 1.0
OVER_MACROS = {"Metal5"}

# Signal wires are the top cell's own shapes narrower than the 0.44 um Metal1 rail, the
# narrowest supply wire. Fill keeps 1.5 um off them, because at 1.0 um it cost the worst setup
# path 75 ps. A 2.0 um space failed the window density of Metal2 and Metal3. Metal2 keeps
# 1.25 um, because at 1.5 um the routing of release 1.4.1 left its global density at 34.7%,
# under the kit's 35% (36.1% at 1.25 um; a finer fill grid gave 32.9%).
SIGNAL_WIDTH = 0.44
SIGNAL_SPACE = {"Metal2": 1.25}
SIGNAL_SPACE_OTHER = 1.5

# Nets with a non-default rule are the clock trunk. Fill keeps off them on their own layer and
# off their outline on the layers above and below.
TRUNK_SPACE = 2.0
TRUNK_SHADOW = 1.0

# Activ fill goes only where there is no cell and no memory. Every shape of a cell lies inside
# its outline, so 1.5 um from it (AFil.i, the largest Activ fill space) keeps every space to
# the cell. Shapes of the top cell itself keep their own spaces.
CELL_SPACE = 1.5
ACTIV_KEEPOUTS = [((1, 0), 0.42), ((1, 20), 0.42), ((6, 0), 1.1), ((5, 0), 1.1),
                  ((26, 0), 1.0)]
ACTIV_EDGE_KEEPOUTS = [((31, 0), 1.0), ((32, 0), 1.0), ((46, 21), 1.5)]

# DENSITY LIMITS
LIMITS = {"Activ": (0.35, 0.55), "GatPoly": (0.15, None), "Metal1": (0.35, 0.60),
          "Metal2": (0.35, 0.60), "Metal3": (0.35, 0.60), "Metal4": (0.35, 0.60),
          "Metal5": (0.35, 0.60)}
DENSITY_LAYERS = {"Activ": [(1, 0), (1, 20)], "GatPoly": [(5, 0)], "Metal1": [(8, 0)],
                  "Metal2": [(10, 0)], "Metal3": [(30, 0)], "Metal4": [(50, 0)],
                  "Metal5": [(67, 0)]}
FILLED = {"Activ": 1, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}

TILE = 100.0
TILE_MARGIN = 15.0

layout = None
top = None
state = {}


def um(value):
    return int(round(value / layout.dbu))


def layer_shapes(number, datatypes, window, depth=None, macros=False):
    """Shapes in the window, with the memories' own layout only when asked for."""
    region = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        shapes = db.RecursiveShapeIterator(layout, top, index, window, False)
        if not macros:
            shapes.unselect_cells(state["macro_cells"])
        if depth is not None:
            shapes.max_depth = depth
        region.insert(shapes)
    return region


# DEF READER
def trunk_wires(def_path):
    with open(def_path) as stream:
        text = stream.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rules = {}
    section = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES", text, re.S | re.M)
    if section:
        for name, body in re.findall(r"-\s+(\S+)(.*?);", section.group(1), re.S):
            rules[name] = {layer: int(width) for layer, width in
                           re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", body)}
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if nets is None:
        raise SystemExit(f"{def_path}: no NETS section")
    wires = {}
    count = 0
    for statement in nets.group(1).split(";"):
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", statement)
        if rule is None:
            continue
        if rule.group(1) not in rules:
            raise SystemExit(f"{def_path}: non-default rule {rule.group(1)} is not defined")
        count += 1
        widths = rules[rule.group(1)]
        for piece in re.split(r"\+ (?:ROUTED|FIXED|COVER)|\bNEW\b", statement)[1:]:
            words = piece.replace("(", " ( ").replace(")", " ) ").split()
            layer = words[0]
            if layer not in widths:
                continue
            width = widths[layer] / scale
            points, position = [], None
            index = 1
            while index < len(words):
                if words[index] == "RECT" and position:
                    left, bottom, right, upper = (float(value) / scale
                                                  for value in words[index + 2:index + 6])
                    wires.setdefault(layer, []).append(db.DBox(
                        position[0] + left, position[1] + bottom,
                        position[0] + right, position[1] + upper))
                    index += 7
                elif words[index] == "(":
                    x, y = words[index + 1], words[index + 2]
                    x = position[0] if x == "*" else float(x) / scale
                    y = position[1] if y == "*" else float(y) / scale
                    position = (x, y)
                    points.append(db.DPoint(x, y))
                    index = words.index(")", index) + 1
                else:
                    index += 1
            if len(points) > 1:
                wires.setdefault(layer, []).append(
                    db.DPath(points, width, width / 2, width / 2))
    if not count:
        raise SystemExit(f"{def_path}: no net with a non-default rule, so no clock trunk")
    return wires, count


def trunk_keepouts(wires):
    names = list(METAL_FILL) + ["TopMetal1"]
    keepouts = {name: db.Region() for name in names}
    for position, name in enumerate(names):
        own = db.Region()
        for shape in wires.get(name, []):
            own.insert(shape.to_itype(layout.dbu))
        keepouts[name] += own.sized(um(TRUNK_SPACE))
        for other in (position - 1, position + 1):
            if 0 <= other < len(names):
                keepouts[names[other]] += own.sized(um(TRUNK_SHADOW))
    return {name: keepouts[name].merged() for name in METAL_FILL}


def squares(area, size, pitch):
    """Grid squares whose lower left corner lies in the area."""
    size, pitch = um(size), um(pitch)
    region = db.Region()
    first_x = -(-area.left // pitch) * pitch
    first_y = -(-area.bottom // pitch) * pitch
    for x in range(first_x, area.right, pitch):
        for y in range(first_y, area.top, pitch):
            region.insert(db.Box(x, y, x + size, y + size))
    return region


def place(setting, allowed, tile):
    half = um(FILL_WIDTH / 2)
    pieces = (allowed & squares(tile, *setting["cell"])).sized(-half).sized(half)

    # The opening leaves stepped pieces whose inner corners lie under the minimum width apart
    # on the diagonal, which the deck's Euclidean width check finds. Such a piece goes.
    narrow = pieces.width_check(um(FILL_WIDTH)).edges()
    pieces = pieces.not_interacting(narrow)

    # A cell may keep two pieces that face each other across the narrow neck of a keep-out.
    # Both go.
    close = pieces.space_check(um(FILL_SPACE)).polygons()
    return pieces.not_interacting(close)


def fill_tile(box):
    tile = db.Box(*box)
    window = tile.enlarged(um(TILE_MARGIN), um(TILE_MARGIN))
    window_region = db.Region(window)
    usable = window_region & state["die"]
    result = {}

    # METAL
    for name, setting in METAL_FILL.items():
        number = setting["layer"]
        drawn = layer_shapes(number, state["datatypes"][name], window,
                             macros=name in OVER_MACROS)
        blocked = drawn.sized(um(setting["space"])) + (state["trunk"][name] & window_region)
        wires = layer_shapes(number, [0], window, depth=0)
        wires.merged_semantics = False
        blocked += wires.with_bbox_min(0, um(SIGNAL_WIDTH)).sized(um(SIGNAL_SPACE.get(name, SIGNAL_SPACE_OTHER)))
        blocked += layer_shapes(number, [NOFILL_DATATYPE], window)
        blocked += layer_shapes(NO_METAL_FILL[0], [NO_METAL_FILL[1]], window)
        if name not in OVER_MACROS:
            blocked += state["macros"].sized(um(MACRO_SPACE)) & window_region
        result[name] = place(setting, usable - blocked, tile)

    # ACTIV
    blocked = state["outlines"] & window_region
    for (number, datatype), space in ACTIV_KEEPOUTS:
        blocked += layer_shapes(number, [datatype], window, depth=0).sized(um(space))
    for (number, datatype), space in ACTIV_EDGE_KEEPOUTS:
        shapes = layer_shapes(number, [datatype], window, depth=0).merged()
        blocked += shapes.sized(um(space)) - shapes.sized(-um(space))
    blocked += layer_shapes(1, [NOFILL_DATATYPE], window)
    result["Activ"] = place(ACTIV_FILL, usable - blocked, tile)

    return {name: [[[(point.x, point.y) for point in polygon.each_point_hull()]] +
                   [[(point.x, point.y) for point in polygon.each_point_hole(hole)]
                    for hole in range(polygon.holes())]
                   for polygon in region.each()]
            for name, region in result.items()}


def main():
    global layout, top
    parser = argparse.ArgumentParser(
        description="Adds Activ and Metal1 to Metal5 fill to a block's merged GDS, and fails "
                    "when a layer ends outside the kit's global density limits.")
    parser.add_argument("gds", help="merged GDS of the block")
    parser.add_argument("--def", dest="def_path", required=True,
                        help="routed DEF, for the wires of the clock trunk")
    parser.add_argument("--out", required=True, help="filled GDS")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    start = time.time()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    die = top.bbox()
    print(f"read {args.gds}: {top.name}, die {top.dbbox()}")

    # KEEP-OUTS
    state["die"] = db.Region(die).sized(-um(EDGE_SPACE))
    state["datatypes"] = {
        name: sorted({layout.get_info(index).datatype for index in layout.layer_indexes()
                      if layout.get_info(index).layer == setting["layer"]}
                     - {FILL_DATATYPE, NOFILL_DATATYPE, SLIT_DATATYPE})
        for name, setting in METAL_FILL.items()}
    macros, outlines, macro_cells = db.Region(), db.Region(), set()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA") or name.endswith("_DEF_FILL"):
            continue
        outlines.insert(instance.bbox())
        if not name.startswith("sg13g2_"):
            macros.insert(instance.bbox())
            macro_cells.add(instance.cell_index)
    state["macros"] = macros.merged()
    state["macro_cells"] = sorted(macro_cells)
    state["outlines"] = outlines.merged().sized(um(CELL_SPACE))
    wires, count = trunk_wires(args.def_path)
    state["trunk"] = trunk_keepouts(wires)
    print(f"{macros.count()} memories, {outlines.count() - macros.count()} cells, "
          f"{count} nets with a non-default rule")

    tiles = []
    step = um(TILE)
    for x in range(die.left, die.right, step):
        for y in range(die.bottom, die.top, step):
            tiles.append((x, y, min(x + step, die.right), min(y + step, die.top)))
    context = multiprocessing.get_context("fork")
    with context.Pool(args.threads) as pool:
        filled = pool.map(fill_tile, tiles)
    print(f"filled {len(tiles)} tiles of {TILE:.0f} um in {time.time() - start:.0f} s")

    # DRAWN AREA
    # Hierarchical, as the density deck takes it, and before the fill goes in.
    store = db.DeepShapeStore()
    store.threads = args.threads
    drawn = {}
    for name, layers in DENSITY_LAYERS.items():
        region = db.Region()
        for number, datatype in layers:
            index = layout.find_layer(number, datatype)
            if index is not None:
                region += db.Region(top.begin_shapes_rec(index), store)
        drawn[name] = region.area()

    # OUTPUT
    # Into the top cell itself, because sign-off holds every cell instance to the database.
    fill_area, fill_count = {}, {}
    for boxes in filled:
        for name, shapes in boxes.items():
            index = layout.layer(FILLED[name], FILL_DATATYPE)
            for contours in shapes:
                polygon = db.Polygon([db.Point(*point) for point in contours[0]])
                for hole in contours[1:]:
                    polygon.insert_hole([db.Point(*point) for point in hole])
                top.shapes(index).insert(polygon)
                fill_area[name] = fill_area.get(name, 0) + polygon.area()
            fill_count[name] = fill_count.get(name, 0) + len(shapes)
    layout.write(args.out)
    print(f"wrote {args.out} in {time.time() - start:.0f} s")

    # DENSITY
    total = die.area()
    failed = []
    print(f"{'layer':10s} {'drawn':>8s} {'filled':>8s} {'limits':>12s} {'fill shapes':>12s}")
    for name, (low, high) in LIMITS.items():
        after = drawn[name] + fill_area.get(name, 0)
        bound = f"{low:.0%}..{high:.0%}" if high else f">= {low:.0%}"
        print(f"{name:10s} {drawn[name] / total:8.2%} {after / total:8.2%} {bound:>12s} "
              f"{fill_count.get(name, 0):12d}")
        if after / total < low or (high and after / total > high):
            failed.append(name)
    if failed:
        print(f"global density outside the kit's limits: {' '.join(failed)}")
        sys.exit(1)


if __name__ == "__main__":
    main()
