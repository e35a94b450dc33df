"""Pins and outline of a routed DEF, in microns."""
import re


def read_def_pins(path):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M)
    if not units or not die or not section:
        raise ValueError(f"{path} has no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    outline = tuple(int(value) / scale for value in die.groups())

    pins = {}
    for name, body in re.findall(r"^\s*- (\S+) \+ NET (.*?);", section.group(1), re.S | re.M):
        shapes = []
        for port in re.split(r"\+ PORT", body):
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not layer:
                continue
            if not place or place.group(3) != "N":
                raise ValueError(f"pin {name} of {path} is not placed in orientation N")
            x, y = int(place.group(1)), int(place.group(2))
            x1, y1, x2, y2 = (int(value) for value in layer.groups()[1:])
            shapes.append((layer.group(1), (x + x1) / scale, (y + y1) / scale, (x + x2) / scale, (y + y2) / scale))
        if not shapes:
            raise ValueError(f"pin {name} of {path} has no shape")
        pins[name.replace("\\", "")] = shapes
    return outline, pins


def side(outline, box):
    """Edge of the outline that a pin shape touches."""
    x1, y1, x2, y2 = box
    left, bottom, right, top = outline
    edges = {"west": x1 - left, "east": right - x2, "south": y1 - bottom, "north": top - y2}
    return min(edges, key=edges.get)


def read_def_directions(path):
    with open(path) as stream:
        text = stream.read()
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path} has no PINS section")
    return {name.replace("\\", ""): direction.lower() for name, direction in
            re.findall(r"^\s*- (\S+) \+ NET .*?\+ DIRECTION (\w+)", section.group(1), re.M)}
