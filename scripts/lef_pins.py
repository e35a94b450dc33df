#!/usr/bin/env python3
import argparse
import collections
import decimal
import hashlib
import re
import sys

MACRO_KEYS = ["MACRO", "CLASS", "FOREIGN", "ORIGIN", "SIZE"]


def micron(text, where):
    try:
        value = decimal.Decimal(text)
    except decimal.InvalidOperation:
        raise ValueError(f"{where}: {text} is not a number") from None
    if not value.is_finite():
        raise ValueError(f"{where}: {text} is not a number")
    return value


def show(value):
    return "0" if value == 0 else format(value.normalize(), "f")


def show_rectangle(rectangle):
    return " ".join(show(value) for value in rectangle)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# LEF READER
# Only the one MACRO is read. Statements end at a semicolon, except the block words and their
# END lines, and a quoted string is one word.
class Words:
    def __init__(self, path):
        self.path = path
        self.words = []
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                for word in re.findall(r'"[^"]*"|;|[^\s;]+', line.split("#", 1)[0]):
                    self.words.append((number, word))
        self.position = 0

    def done(self):
        return self.position >= len(self.words)

    def peek(self, inside):
        if self.done():
            raise ValueError(f"{self.path} ends inside {inside}")
        return self.words[self.position]

    def take(self, inside):
        word = self.peek(inside)
        self.position += 1
        return word

    def statement(self, inside):
        number, word = self.take(inside)
        words = [word]
        while words[-1] != ";":
            words.append(self.take(inside)[1])
        if len(words) == 1:
            raise ValueError(f"{self.path} line {number}: empty statement inside {inside}")
        return number, words[:-1]


def read_lef(path):
    words = Words(path)
    macros = []
    while not words.done():
        if words.take("the library")[1] == "MACRO":
            macros.append(read_macro(words))
    if not macros:
        raise ValueError(f"{path} has no MACRO")
    if len(macros) > 1:
        raise ValueError(f"{path} has {len(macros)} macros, not one")
    return macros[0]


def read_macro(words):
    name = words.take("MACRO")[1]
    inside = f"MACRO {name}"
    # LEF gives a macro without ORIGIN the origin 0 0
    macro = {"MACRO": name, "CLASS": "none", "FOREIGN": "none", "ORIGIN": "0 0", "SIZE": None, "pins": {}}
    while True:
        number, word = words.peek(inside)
        if word == "END":
            words.take(inside)
            closing = words.take(inside)[1]
            if closing != name:
                raise ValueError(f"{words.path} line {number}: END {closing} inside {inside}")
            break
        if word == "PIN":
            words.take(inside)
            pin_name, pin = read_pin(words)
            if pin_name in macro["pins"]:
                raise ValueError(f"{words.path} line {number}: PIN {pin_name} is given twice")
            macro["pins"][pin_name] = pin
            continue
        if word == "OBS":
            words.take(inside)
            while words.peek("OBS")[1] != "END":
                words.statement("OBS")
            words.take("OBS")
            continue

        number, statement = words.statement(inside)
        where = f"{words.path} line {number}"
        if statement[0] == "SIZE":
            if len(statement) != 4 or statement[2] != "BY":
                raise ValueError(f"{where}: SIZE is not 'SIZE width BY height'")
            width, height = (micron(text, where) for text in statement[1::2])
            macro["SIZE"] = f"{show(width)} BY {show(height)}"
        elif statement[0] == "ORIGIN":
            if len(statement) != 3:
                raise ValueError(f"{where}: ORIGIN is not 'ORIGIN x y'")
            macro["ORIGIN"] = " ".join(show(micron(text, where)) for text in statement[1:])
        elif statement[0] in ("CLASS", "FOREIGN"):
            macro[statement[0]] = " ".join(statement[1:])
    if macro["SIZE"] is None:
        raise ValueError(f"{words.path}: MACRO {name} has no SIZE")
    return macro


def read_pin(words):
    number, name = words.take("PIN")
    inside = f"PIN {name}"
    pin = {"direction": "none", "use": "none", "shapes": []}
    while True:
        word = words.peek(inside)[1]
        if word == "END":
            words.take(inside)
            closing = words.take(inside)[1]
            if closing != name:
                raise ValueError(f"{words.path}: END {closing} inside {inside}")
            break
        if word == "PORT":
            words.take(inside)
            pin["shapes"] += read_port(words, name)
            continue
        statement = words.statement(inside)[1]
        if statement[0] == "DIRECTION":
            pin["direction"] = " ".join(statement[1:])
        elif statement[0] == "USE":
            pin["use"] = " ".join(statement[1:])
    if not pin["shapes"]:
        raise ValueError(f"{words.path} line {number}: PIN {name} has no PORT shapes")
    return name, pin


# A PORT may hold LAYER and RECT alone. Polygons, vias, masks and layer rules would need a
# comparison of their own, so they stop the check instead of passing unseen.
def read_port(words, pin):
    inside = f"a PORT of PIN {pin}"
    shapes = []
    layer = None
    while words.peek(inside)[1] != "END":
        number, statement = words.statement(inside)
        where = f"{words.path} line {number}"
        if statement[0] == "LAYER" and len(statement) == 2:
            layer = statement[1]
        elif statement[0] == "RECT" and len(statement) == 5:
            if layer is None:
                raise ValueError(f"{where}: RECT before LAYER in {inside}")
            x1, y1, x2, y2 = (micron(text, where) for text in statement[1:])
            shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        else:
            raise ValueError(f"{where}: unknown statement in {inside}: {' '.join(statement)} ;")
    words.take(inside)
    return shapes


# TABLE
def table_lines(macro, source):
    with open(source, "rb") as stream:
        digest = hashlib.sha256(stream.read()).hexdigest()
    lines = [f"# generated by scripts/lef_pins.py --write from {source} (sha256 {digest})",
             "# PIN name direction use layer x1 y1 x2 y2, in um"]
    lines += [f"{key} {macro[key]}" for key in MACRO_KEYS]
    rows = []
    for name, pin in macro["pins"].items():
        for shape in pin["shapes"]:
            rows.append(((natural(name), shape[0], shape[1:]),
                         f"PIN {name} {pin['direction']} {pin['use']} {shape[0]} {show_rectangle(shape[1:])}"))
    lines += [line for _, line in sorted(rows)]
    return lines


def read_table(path):
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or not lines[0].startswith("# generated by scripts/lef_pins.py"):
        raise ValueError(f"{path} does not begin with the line that names its LEF")
    macro = {"pins": {}}
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        where = f"{path} line {number}"
        if fields[0] in MACRO_KEYS and len(fields) > 1:
            if fields[0] in macro:
                raise ValueError(f"{where}: {fields[0]} is given twice")
            macro[fields[0]] = " ".join(fields[1:])
        elif fields[0] == "PIN" and len(fields) == 9:
            name, direction, use, layer = fields[1:5]
            pin = macro["pins"].setdefault(name, {"direction": direction, "use": use, "shapes": []})
            if (pin["direction"], pin["use"]) != (direction, use):
                raise ValueError(f"{where}: PIN {name} has another direction or use than above")
            pin["shapes"].append((layer, *(micron(text, where) for text in fields[5:])))
        else:
            raise ValueError(f"{where}: unknown line: {line}")
    missing = [key for key in MACRO_KEYS if key not in macro]
    if missing or not macro["pins"]:
        raise ValueError(f"{path} has no {', '.join(missing) or 'PIN'} line")
    return macro


# COMPARISON
def centre_distance(a, b):
    return abs((a[1] + a[3]) - (b[1] + b[3])) + abs((a[2] + a[4]) - (b[2] + b[4]))


def shape_differences(name, held, found):
    held_left = collections.Counter(held)
    found_left = collections.Counter(found)
    common = held_left & found_left
    held_left = sorted((held_left - common).elements())
    found_left = sorted((found_left - common).elements())
    differences = []

    # Each held shape left over is paired with the nearest one found, same layer first.
    for old in held_left:
        if not found_left:
            differences.append(f"pin {name}: {old[0]} shape {show_rectangle(old[1:])} is missing")
            continue
        new = min(found_left, key=lambda shape: (shape[0] != old[0], centre_distance(shape, old)))
        found_left.remove(new)
        old_size = (old[3] - old[1], old[4] - old[2])
        new_size = (new[3] - new[1], new[4] - new[2])
        if new[0] != old[0] and new[1:] == old[1:]:
            differences.append(f"pin {name}: shape {show_rectangle(old[1:])} is on {new[0]}, not {old[0]}")
        elif new[0] != old[0]:
            differences.append(f"pin {name}: {old[0]} shape {show_rectangle(old[1:])} is now on {new[0]} "
                               f"at {show_rectangle(new[1:])}")
        elif new_size == old_size:
            differences.append(f"pin {name}: {old[0]} shape {show_rectangle(old[1:])} moved by "
                               f"{show(new[1] - old[1])} {show(new[2] - old[2])} to {show_rectangle(new[1:])}")
        else:
            differences.append(f"pin {name}: {old[0]} shape {show_rectangle(old[1:])} resized to "
                               f"{show_rectangle(new[1:])}")
    for new in found_left:
        differences.append(f"pin {name}: extra {new[0]} shape {show_rectangle(new[1:])}")
    return differences


def compare(held, found):
    differences = []
    for key in MACRO_KEYS:
        if found[key] != held[key]:
            differences.append(f"{key} is {found[key]}, not {held[key]}")

    for name in sorted(set(held["pins"]) - set(found["pins"]), key=natural):
        differences.append(f"pin {name} is missing")
    for name in sorted(set(found["pins"]) - set(held["pins"]), key=natural):
        pin = found["pins"][name]
        differences.append(f"pin {name} is extra ({pin['direction']} {pin['use']} on "
                           f"{', '.join(sorted({shape[0] for shape in pin['shapes']}))})")

    for name in sorted(set(held["pins"]) & set(found["pins"]), key=natural):
        old, new = held["pins"][name], found["pins"][name]
        for field in ("direction", "use"):
            if new[field] != old[field]:
                differences.append(f"pin {name}: {field} {new[field]}, not {old[field]}")
        differences += shape_differences(name, old["shapes"], new["shapes"])
    return differences


def main():
    parser = argparse.ArgumentParser()
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--write", metavar="REF")
    mode.add_argument("--ref", metavar="REF")
    parser.add_argument("lef")
    args = parser.parse_args()

    try:
        found = read_lef(args.lef)
    except (OSError, ValueError) as error:
        print(f"FAIL lef pins {args.lef}: cannot read: {error}")
        return 1
    shapes = sum(len(pin["shapes"]) for pin in found["pins"].values())

    if args.write:
        with open(args.write, "w") as stream:
            stream.write("".join(f"{line}\n" for line in table_lines(found, args.lef)))
        print(f"wrote {args.write}: {len(found['pins'])} pins, {shapes} shapes, SIZE {found['SIZE']} from {args.lef}")
        return 0

    try:
        held = read_table(args.ref)
    except (OSError, ValueError) as error:
        print(f"FAIL lef pins {args.lef}: cannot read the table: {error}")
        return 1
    differences = compare(held, found)
    for difference in differences:
        print(f"  - {difference}")
    if differences:
        noun = "difference" if len(differences) == 1 else "differences"
        print(f"FAIL lef pins {args.lef}: {len(differences)} {noun} from {args.ref}")
        return 1
    print(f"PASS lef pins {args.lef}: {len(found['pins'])} pins, {shapes} shapes, SIZE {found['SIZE']}, "
          f"CLASS {found['CLASS']}, ORIGIN {found['ORIGIN']} as in {args.ref}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
