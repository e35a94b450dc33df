"""Reads and writes the parts of a block LEF abstract that the hand-off checks: size, pins and
obstructions, in microns."""
import re

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def read_lef(path):
    with open(path) as stream:
        text = stream.read()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not size:
        raise ValueError(f"{path} has no SIZE")
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
        use = re.search(r"USE (\w+) ;", body)
        shapes = []
        for port in re.findall(r"PORT\n(.*?)END", body, re.S):
            layer = None
            for line in port.splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.append((layer, *(float(value) for value in words[1:5])))
        pins[name] = {"use": use.group(1) if use else None, "shapes": shapes}
    obstructions = []
    block = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if block:
        layer = None
        for line in block.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                obstructions.append((layer, *(float(value) for value in words[1:5])))
    return text, (float(size.group(1)), float(size.group(2))), pins, obstructions


def corridor(size, shape):
    """A pin shape stretched to the nearest edge of the outline, the path by which it is reached."""
    layer, x1, y1, x2, y2 = shape
    width, height = size
    gaps = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
    edge = min(gaps, key=gaps.get)
    if edge == "west":
        x1 = 0.0
    elif edge == "east":
        x2 = width
    elif edge == "south":
        y1 = 0.0
    else:
        y2 = height
    return (layer, x1, y1, x2, y2), edge


def subtract(size, holes):
    """The outline less the holes, as rectangles in horizontal slabs."""
    width, height = size
    cuts = sorted({0.0, height, *(y for hole in holes for y in (hole[1], hole[3]))})
    rectangles = []
    for low, high in zip(cuts, cuts[1:]):
        if high <= low:
            continue
        covered = sorted((hole[0], hole[2]) for hole in holes if hole[1] <= low and hole[3] >= high)
        x = 0.0
        for left, right in covered:
            if left > x:
                rectangles.append((x, low, left, high))
            x = max(x, right)
        if x < width:
            rectangles.append((x, low, width, high))
    return rectangles


def area(rectangles):
    return sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in rectangles)


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))
