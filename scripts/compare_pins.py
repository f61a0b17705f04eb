#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from decimal import Decimal

parser = argparse.ArgumentParser(
    description="Compare the outline and pins of one macro in two LEF abstracts, or the "
    "die area and PINS section of two DEFs. Exit 0 equal, 1 different, 2 not able to run.")
parser.add_argument("before", help="LEF or DEF taken as the reference")
parser.add_argument("after", help="LEF or DEF compared against it")
parser.add_argument("--macro", help="macro to compare where a LEF holds more than one")
args = parser.parse_args()


class Unreadable(Exception):
    pass


class Tokens:
    def __init__(self, path, text):
        self.path = path
        self.items = []
        for number, line in enumerate(text.splitlines(), 1):
            line = line.split("#", 1)[0]
            for token in re.findall(r'"[^"]*"|;|[^\s;]+', line):
                self.items.append((token, number))
        self.index = 0

    def more(self):
        return self.index < len(self.items)

    def peek(self):
        return self.items[self.index][0] if self.more() else None

    def take(self):
        if not self.more():
            raise Unreadable(f"{self.path}: ends inside a statement")
        token = self.items[self.index][0]
        self.index += 1
        return token

    def line(self):
        return self.items[min(self.index, len(self.items) - 1)][1] if self.items else 0

    def statement(self):
        words = []
        while True:
            token = self.take()
            if token == ";":
                return words
            words.append(token)

    def skip_block(self, name):
        while True:
            if self.take() == "END" and self.peek() == name:
                self.take()
                return


def number(text, where):
    try:
        return Decimal(text)
    except ArithmeticError:
        raise Unreadable(f"{where}: '{text}' is not a number") from None


def rectangle(values, where):
    if len(values) != 4:
        raise Unreadable(f"{where}: a rectangle needs four numbers, not {' '.join(values)}")
    x1, y1, x2, y2 = (number(value, where) for value in values)
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


# LEF
def read_geometry(tokens, where):
    shapes = []
    layer = None
    while True:
        keyword = tokens.take()
        if keyword == "END":
            return shapes
        words = tokens.statement()
        if keyword == "LAYER":
            if not words:
                raise Unreadable(f"{where}: LAYER without a name")
            layer = words[0]
        elif keyword == "RECT":
            if words[:1] == ["MASK"]:
                words = words[2:]
            if layer is None:
                raise Unreadable(f"{where}: RECT before any LAYER")
            shapes.append((layer, rectangle(words, where)))
        else:
            raise Unreadable(f"{where}: unparsed {keyword} {' '.join(words)} (line {tokens.line()})")


def read_lef_pin(tokens, name, where):
    pin = {"direction": None, "use": None, "shape": None, "shapes": []}
    where = f"{where} pin {name}"
    while True:
        keyword = tokens.take()
        if keyword == "END":
            closing = tokens.take()
            if closing != name:
                raise Unreadable(f"{where}: closed by END {closing}")
            return pin
        if keyword == "PORT":
            pin["shapes"].extend(read_geometry(tokens, where))
            continue
        words = tokens.statement()
        if keyword in ("DIRECTION", "USE", "SHAPE") and words:
            pin[keyword.lower()] = " ".join(words)
        else:
            raise Unreadable(f"{where}: unparsed {keyword} {' '.join(words)} (line {tokens.line()})")


OUTLINE_WORDS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")


def read_lef_macro(tokens, name, path):
    macro = {"name": name, "outline": {}, "pins": {}, "obstructions": []}
    where = f"{path} macro {name}"
    while True:
        keyword = tokens.take()
        if keyword == "END":
            closing = tokens.take()
            if closing != name:
                raise Unreadable(f"{where}: closed by END {closing}")
            return macro
        if keyword == "PIN":
            pin_name = tokens.take()
            if pin_name in macro["pins"]:
                raise Unreadable(f"{where}: pin {pin_name} is given twice")
            macro["pins"][pin_name] = read_lef_pin(tokens, pin_name, where)
        elif keyword == "OBS":
            macro["obstructions"].extend(read_geometry(tokens, f"{where} OBS"))
        elif keyword in OUTLINE_WORDS:
            macro["outline"][keyword] = " ".join(tokens.statement())
        elif keyword in ("PROPERTY", "SOURCE", "EEQ", "LEQ"):
            tokens.statement()
        else:
            raise Unreadable(f"{where}: unparsed {keyword} (line {tokens.line()})")


def read_lef(path, text):
    tokens = Tokens(path, text)
    macros = {}
    while tokens.more():
        keyword = tokens.take()
        if keyword == "MACRO":
            name = tokens.take()
            macros[name] = read_lef_macro(tokens, name, path)
        elif keyword == "END" and tokens.peek() == "LIBRARY":
            break
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS"):
            tokens.skip_block(keyword)
        elif keyword in ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE"):
            tokens.skip_block(tokens.take())
        else:
            tokens.statement()
    if not macros:
        raise Unreadable(f"{path}: no MACRO")
    if args.macro:
        if args.macro not in macros:
            raise Unreadable(f"{path}: no MACRO {args.macro}")
        macro = macros[args.macro]
    elif len(macros) == 1:
        macro = next(iter(macros.values()))
    else:
        raise Unreadable(f"{path}: {len(macros)} macros, name one with --macro")

    # Geometry is drawn from the macro's origin, so the outline's lower left
    # lies at minus ORIGIN.
    size = macro["outline"].get("SIZE", "").split()
    if len(size) != 3 or size[1] != "BY":
        raise Unreadable(f"{path}: macro {macro['name']} has no SIZE w BY h")
    origin = macro["outline"].get("ORIGIN", "0 0").split()
    if len(origin) != 2:
        raise Unreadable(f"{path}: ORIGIN {' '.join(origin)} is not a point")
    left, bottom = (-number(value, path) for value in origin)
    macro["box"] = (left, bottom, left + number(size[0], path), bottom + number(size[2], path))
    return macro


# DEF
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def_pin(words, scale, where):
    if len(words) < 2 or words[0] != "-":
        raise Unreadable(f"{where}: a pin statement starts with {' '.join(words[:3])}")
    name = words[1]
    pin = {"direction": None, "use": None, "shapes": [], "placed": []}
    where = f"{where} pin {name}"
    drawn = []
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise Unreadable(f"{where}: unparsed {words[index]}")
        keyword = words[index + 1] if index + 1 < len(words) else ""
        index += 2
        if keyword == "NET":
            index += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword in ("DIRECTION", "USE"):
            pin[keyword.lower()] = words[index]
            index += 1
        elif keyword == "PORT":
            if drawn:
                raise Unreadable(f"{where}: a PORT without a placement")
        elif keyword == "LAYER":
            layer = words[index]
            index += 1
            if words[index] == "MASK":
                index += 2
            corners = words[index:index + 8]
            if corners[0::4] != ["(", "("] or corners[3::4] != [")", ")"]:
                raise Unreadable(f"{where}: unparsed LAYER {layer} {' '.join(corners)}")
            drawn.append((layer, rectangle(corners[1:3] + corners[5:7], where)))
            index += 8
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if words[index] != "(" or words[index + 3] != ")":
                raise Unreadable(f"{where}: unparsed {keyword} {' '.join(words[index:index + 5])}")
            x, y = number(words[index + 1], where), number(words[index + 2], where)
            orientation = words[index + 4]
            if orientation not in ORIENTATIONS:
                raise Unreadable(f"{where}: unknown orientation {orientation}")
            index += 5
            turn = ORIENTATIONS[orientation]
            for layer, (x1, y1, x2, y2) in drawn:
                a, b = turn(x1, y1)
                c, d = turn(x2, y2)
                pin["shapes"].append((layer, tuple(value / scale for value in (
                    min(a, c) + x, min(b, d) + y, max(a, c) + x, max(b, d) + y))))
            pin["placed"].append(f"{keyword} ({(x / scale).normalize():f} {(y / scale).normalize():f}) {orientation}")
            drawn = []
        else:
            raise Unreadable(f"{where}: unparsed + {keyword}")
    if drawn:
        raise Unreadable(f"{where}: shapes without a placement")
    return name, pin


def read_def(path, text_lines):
    macro = {"name": None, "outline": {}, "pins": {}, "obstructions": []}
    scale = None
    declared = None
    statement = []
    in_pins = False
    for line in text_lines:
        if not in_pins:
            words = line.split()
            if words[:1] == ["DESIGN"]:
                macro["name"] = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = Decimal(words[3])
            elif words[:1] == ["DIEAREA"]:
                macro["outline"]["DIEAREA"] = " ".join(words[1:]).rstrip(" ;")
            elif words[:1] == ["PINS"]:
                declared = int(words[1])
                in_pins = True
            continue
        if line.strip() == "END PINS":
            break
        statement.extend(re.findall(r";|[^\s;]+", line))
        while ";" in statement:
            end = statement.index(";")
            words, statement = statement[:end], statement[end + 1:]
            if scale is None:
                raise Unreadable(f"{path}: PINS before UNITS DISTANCE MICRONS")
            name, pin = read_def_pin(words, scale, path)
            if name in macro["pins"]:
                raise Unreadable(f"{path}: pin {name} is given twice")
            macro["pins"][name] = pin
    else:
        raise Unreadable(f"{path}: no complete PINS section")
    if statement:
        raise Unreadable(f"{path}: unfinished pin statement {' '.join(statement[:4])}")
    if len(macro["pins"]) != declared:
        raise Unreadable(f"{path}: PINS {declared} declared, {len(macro['pins'])} read")
    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", macro["outline"].get("DIEAREA", ""))
    if len(points) < 2:
        raise Unreadable(f"{path}: no DIEAREA")
    xs = [Decimal(x) / scale for x, _ in points]
    ys = [Decimal(y) / scale for _, y in points]
    macro["box"] = (min(xs), min(ys), max(xs), max(ys))
    return macro


def read(path):
    try:
        with open(path) as handle:
            if path.endswith(".def"):
                return "DEF", read_def(path, handle)
            return "LEF", read_lef(path, handle.read())
    except OSError as error:
        raise Unreadable(str(error)) from None


# EDGES
# A pin sits on every edge that one of its shapes touches, at the lowest
# middle of those shapes along that edge. Pins that touch no edge are only
# compared by their shapes.
def edges(macro):
    left, bottom, right, top = macro["box"]
    sides = {"bottom": [], "right": [], "top": [], "left": []}
    for name, pin in macro["pins"].items():
        seen = {}
        for _, (x1, y1, x2, y2) in pin["shapes"]:
            for side, touches, middle in (
                    ("bottom", y1 == bottom, (x1 + x2) / 2), ("top", y2 == top, (x1 + x2) / 2),
                    ("left", x1 == left, (y1 + y2) / 2), ("right", x2 == right, (y1 + y2) / 2)):
                if touches:
                    seen[side] = min(seen.get(side, middle), middle)
        for side, position in seen.items():
            sides[side].append((position, name))
    return {side: [name for _, name in sorted(pins)] for side, pins in sides.items()}


def show(shape):
    layer, rect = shape
    return f"{layer} ({' '.join(f'{value.normalize():f}' for value in rect)})"


def compare(before, after):
    differences = []
    if before["name"] != after["name"]:
        differences.append(f"name: {before['name']} against {after['name']}")
    for word in sorted(set(before["outline"]) | set(after["outline"])):
        old = before["outline"].get(word, "absent")
        new = after["outline"].get(word, "absent")
        if old != new:
            differences.append(f"outline {word}: {old} against {new}")

    old_pins, new_pins = before["pins"], after["pins"]
    for name in sorted(set(old_pins) - set(new_pins)):
        differences.append(f"pin {name}: missing from the second")
    for name in sorted(set(new_pins) - set(old_pins)):
        differences.append(f"pin {name}: not in the first")
    for name in sorted(set(old_pins) & set(new_pins)):
        old, new = old_pins[name], new_pins[name]
        for field in ("direction", "use", "shape"):
            if old.get(field) != new.get(field):
                differences.append(f"pin {name}: {field} {old.get(field)} against {new.get(field)}")
        old_shapes, new_shapes = Counter(old["shapes"]), Counter(new["shapes"])
        for shape in sorted(old_shapes - new_shapes):
            differences.append(f"pin {name}: shape {show(shape)} only in the first")
        for shape in sorted(new_shapes - old_shapes):
            differences.append(f"pin {name}: shape {show(shape)} only in the second")
        if "placed" in old and old["placed"] != new["placed"]:
            differences.append(f"pin {name}: placed {'; '.join(old['placed'])} against {'; '.join(new['placed'])}")

    old_obstructions = Counter(before["obstructions"])
    new_obstructions = Counter(after["obstructions"])
    for shape in sorted(old_obstructions - new_obstructions):
        differences.append(f"obstruction {show(shape)} only in the first")
    for shape in sorted(new_obstructions - old_obstructions):
        differences.append(f"obstruction {show(shape)} only in the second")

    # ORDER ALONG EACH EDGE
    # Pins on the edge in both files keep their relative order. A pin that
    # changed edge is reported once as such.
    old_edges, new_edges = edges(before), edges(after)
    for side in old_edges:
        for name in old_edges[side]:
            if name in new_pins and name not in new_edges[side]:
                differences.append(f"pin {name}: on the {side} edge in the first only")
        for name in new_edges[side]:
            if name in old_pins and name not in old_edges[side]:
                differences.append(f"pin {name}: on the {side} edge in the second only")
        common = set(old_edges[side]) & set(new_edges[side])
        old_order = [name for name in old_edges[side] if name in common]
        new_order = [name for name in new_edges[side] if name in common]
        moved = [index for index, (a, b) in enumerate(zip(old_order, new_order)) if a != b]
        if moved:
            first = moved[0]
            differences.append(
                f"order on the {side} edge: {len(moved)} of {len(old_order)} places differ, "
                f"first at place {first + 1}: {old_order[first]} against {new_order[first]}")
    return differences, old_edges, new_edges


def summary(label, path, kind, macro, sides):
    placed = sum(len(names) for names in sides.values())
    inside = sum(1 for name in macro["pins"] if not any(name in names for names in sides.values()))
    counts = ", ".join(f"{side} {len(names)}" for side, names in sides.items())
    left, bottom, right, top = macro["box"]
    print(f"compare_pins: {label} {path}: {kind} {macro['name']}, "
          f"{(right - left).normalize():f} x {(top - bottom).normalize():f} um, "
          f"{len(macro['pins'])} pins, on edges {counts} ({placed} in all), {inside} inside")


# A crash counts as not able to run, never as a difference.
try:
    before_kind, before = read(args.before)
    after_kind, after = read(args.after)
    if before_kind != after_kind:
        raise Unreadable(f"a {before_kind} is not compared with a {after_kind}")
    differences, before_edges, after_edges = compare(before, after)
except Unreadable as error:
    print(f"compare_pins: {error}")
    print("FAIL")
    sys.exit(2)
except Exception as error:
    print(f"compare_pins: stopped by {type(error).__name__}: {error}")
    print("FAIL")
    sys.exit(2)

summary("first", args.before, before_kind, before, before_edges)
summary("second", args.after, after_kind, after, after_edges)
for line in differences:
    print(f"DIFF {line}")
count = len(differences)
print(f"compare_pins: {count} difference{'' if count == 1 else 's'}")
print("FAIL" if differences else "PASS")
sys.exit(1 if differences else 0)
