#!/usr/bin/env python3
# Drop-in check of a block abstract

import argparse
import collections
import decimal
import os
import re
import sys

SUPPLIES = ["VDD", "VSS"]
MACRO_STATEMENTS = ["CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY"]
HEADER_STATEMENTS = ["VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"]
SHOWN_DIFFERENCES = 40


class LefError(Exception):
    pass


# Normalize numbers so that equal values print alike (200, 200.0 and -0 against 0), because
# shapes are sorted by repr().
def number(text):
    try:
        return (decimal.Decimal(text) + 0).normalize()
    except decimal.InvalidOperation:
        return None


def canonical(items):
    return tuple(sorted(items, key=repr))


def value_of(text):
    parsed = number(text)
    return text if parsed is None else parsed


def show(value):
    if isinstance(value, decimal.Decimal):
        return format(value.normalize(), "f")
    return value


def words(values):
    return " ".join(show(value) for value in values)


# read tokens with their line numbers, comments dropped
def tokenize(path):
    tokens = []
    with open(path) as file:
        for line_number, line in enumerate(file, 1):
            for match in re.finditer(r'"[^"]*"|#.*|[^\s;]+|;', line):
                if not match.group().startswith("#"):
                    tokens.append((match.group(), line_number))
    return tokens


class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(path)
        self.position = 0

    def done(self):
        return self.position >= len(self.tokens)

    def line(self):
        if self.done():
            return self.tokens[-1][1] if self.tokens else 0
        return self.tokens[self.position][1]

    def fail(self, message, line=None):
        raise LefError(f"{self.path} line {line or self.line()}: {message}")

    def next(self):
        if self.done():
            self.fail("file ends inside a statement or block")
        token = self.tokens[self.position][0]
        self.position += 1
        return token

    def expect(self, word):
        line = self.line()
        token = self.next()
        if token != word:
            self.fail(f"expected '{word}', found '{token}'", line)

    # return the words up to the next semicolon
    def statement(self):
        values = []
        while True:
            token = self.next()
            if token == ";":
                return values
            values.append(token)


# turn one RECT or POLYGON into a canonical tuple
def shape(reader, keyword, values, line):
    mask = None
    if values[:1] == ["MASK"]:
        if len(values) < 2:
            reader.fail(f"{keyword} has MASK and no number", line)
        mask = values[1]
        values = values[2:]
    numbers = [number(value) for value in values]
    if None in numbers:
        reader.fail(f"can't read the coordinates of {keyword} {' '.join(values)}", line)
    if keyword == "RECT":
        if len(numbers) != 4:
            reader.fail(f"RECT has {len(numbers)} coordinates, not 4", line)
        x0, y0, x1, y1 = numbers
        points = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
    else:
        if len(numbers) < 6 or len(numbers) % 2:
            reader.fail(f"POLYGON has {len(numbers)} coordinates", line)
        # Start a polygon at its lowest corner and take the lesser of both directions, because the
        # same outline can be written from any vertex either way round.
        corners = list(zip(numbers[0::2], numbers[1::2]))
        turns = []
        for order in (corners, corners[::-1]):
            first = order.index(min(order))
            turns.append(tuple(order[first:] + order[:first]))
        points = tuple(value for corner in min(turns) for value in corner)
    return (keyword,) + ((f"MASK {mask}",) if mask else ()) + points


# read the LAYER, RECT and POLYGON statements of a PORT or OBS up to its END
def geometry(reader, owner):
    shapes = []
    options = []
    layer = None
    while True:
        line = reader.line()
        keyword = reader.next()
        if keyword == "END":
            return shapes, options
        values = reader.statement()
        if keyword == "LAYER":
            if not values:
                reader.fail(f"LAYER without a name in {owner}", line)
            layer = " ".join(values)
        elif keyword in ("RECT", "POLYGON"):
            if layer is None:
                reader.fail(f"{keyword} before any LAYER in {owner}", line)
            shapes.append((layer, shape(reader, keyword, values, line)))
        elif keyword == "CLASS" and owner.startswith("pin "):
            options.append(("CLASS", tuple(values)))
        else:
            reader.fail(f"can't read '{keyword}' in {owner}", line)


def read_pin(reader):
    name = reader.next()
    pin = {"DIRECTION": None, "USE": None, "SHAPE": None, "ports": []}
    while True:
        line = reader.line()
        keyword = reader.next()
        if keyword == "END":
            reader.expect(name)
            return name, pin
        if keyword == "PORT":
            shapes, options = geometry(reader, f"pin {name}")
            pin["ports"].append((canonical(options), canonical(shapes)))
        elif keyword in ("DIRECTION", "USE", "SHAPE"):
            if pin[keyword] is not None:
                reader.fail(f"pin {name} has a second {keyword}", line)
            pin[keyword] = " ".join(reader.statement())
        else:
            reader.fail(f"can't read '{keyword}' in pin {name}", line)


def read_macro(reader):
    macro = {"name": reader.next(), "SITE": [], "pins": {}, "obs": []}
    while True:
        line = reader.line()
        keyword = reader.next()
        if keyword == "END":
            reader.expect(macro["name"])
            return macro
        if keyword == "PIN":
            name, pin = read_pin(reader)
            if name in macro["pins"]:
                reader.fail(f"pin {name} is defined twice", line)
            macro["pins"][name] = pin
        elif keyword == "OBS":
            shapes, _ = geometry(reader, "OBS")
            macro["obs"].extend(shapes)
        elif keyword == "SITE":
            macro["SITE"].append(tuple(value_of(value) for value in reader.statement()))
        elif keyword in MACRO_STATEMENTS:
            if keyword in macro:
                reader.fail(f"macro {macro['name']} has a second {keyword}", line)
            values = tuple(value_of(value) for value in reader.statement())
            macro[keyword] = canonical(values) if keyword == "SYMMETRY" else values
        else:
            reader.fail(f"can't read '{keyword}' in macro {macro['name']}", line)


def read_lef(path):
    if not os.path.isfile(path):
        raise LefError(f"{path} does not exist")
    reader = Reader(path)
    macros = []
    while not reader.done():
        line = reader.line()
        keyword = reader.next()
        if keyword in HEADER_STATEMENTS:
            reader.statement()
        elif keyword == "UNITS":
            while reader.next() != "END":
                reader.statement()
            reader.expect("UNITS")
        elif keyword == "MACRO":
            macros.append(read_macro(reader))
        elif keyword == "END":
            reader.expect("LIBRARY")
            if not reader.done():
                reader.fail("text after END LIBRARY")
        else:
            reader.fail(f"can't read '{keyword}' at the top level", line)
    if len(macros) != 1:
        raise LefError(f"{path} holds {len(macros)} macros, not one")
    macro = macros[0]
    missing = [name for name in SUPPLIES if name not in macro["pins"]]
    if missing:
        raise LefError(f"{path} has no {' or '.join(missing)} pin")
    return macro


# list what one pin's ports hold in one file and not the other
def pin_differences(name, built, reference, built_path, reference_path):
    found = []
    for key in ("DIRECTION", "USE", "SHAPE"):
        if built[key] != reference[key]:
            found.append(f"pin {name}: {key} {built[key] or 'unset'} in {built_path}, "
                         f"{reference[key] or 'unset'} in {reference_path}")
    built_shapes = collections.Counter(item for _, shapes in built["ports"] for item in shapes)
    reference_shapes = collections.Counter(item for _, shapes in reference["ports"] for item in shapes)
    for (layer, item), count in sorted((reference_shapes - built_shapes).items(), key=repr):
        found.append(f"pin {name} layer {layer}: {words(item)} is in {reference_path} only"
                     + (f" ({count} copies)" if count > 1 else ""))
    for (layer, item), count in sorted((built_shapes - reference_shapes).items(), key=repr):
        found.append(f"pin {name} layer {layer}: {words(item)} is in {built_path} only"
                     + (f" ({count} copies)" if count > 1 else ""))
    if not found and canonical(built["ports"]) != canonical(reference["ports"]):
        found.append(f"pin {name}: the same shapes are grouped into {len(built['ports'])} ports in {built_path} "
                     f"and {len(reference['ports'])} in {reference_path}")
    return found


def compare(built, reference, built_path, reference_path):
    found = []

    # compare the macro statements
    for key in ["name"] + MACRO_STATEMENTS + ["SITE"]:
        built_value = built.get(key)
        reference_value = reference.get(key)
        if key == "SITE":
            built_value, reference_value = canonical(built_value), canonical(reference_value)
        if built_value != reference_value:
            found.append(f"macro {key}: {format_value(built_value)} in {built_path}, "
                         f"{format_value(reference_value)} in {reference_path}")

    # compare the pins by name
    for name in sorted(set(reference["pins"]) - set(built["pins"])):
        found.append(f"pin {name} is in {reference_path} only")
    for name in sorted(set(built["pins"]) - set(reference["pins"])):
        found.append(f"pin {name} is in {built_path} only")
    for name in sorted(set(built["pins"]) & set(reference["pins"])):
        found.extend(pin_differences(name, built["pins"][name], reference["pins"][name], built_path, reference_path))
    return found


def format_value(value):
    if value is None:
        return "absent"
    if isinstance(value, str):
        return value
    if value and isinstance(value[0], tuple):
        return "; ".join(words(item) for item in value) or "absent"
    return words(value) or "absent"


def shape_count(pin):
    return sum(len(shapes) for _, shapes in pin["ports"])


def report_obs(built, reference):
    built_count = collections.Counter(layer for layer, _ in built["obs"])
    reference_count = collections.Counter(layer for layer, _ in reference["obs"])
    layers = list(dict.fromkeys([layer for layer, _ in reference["obs"]] + [layer for layer, _ in built["obs"]]))
    for layer in layers:
        same = canonical(item for item in built["obs"] if item[0] == layer) == \
            canonical(item for item in reference["obs"] if item[0] == layer)
        print(f"dropin: OBS {layer}: {built_count[layer]} built, {reference_count[layer]} reference, "
              f"{'same' if same else 'different'}")
    if canonical(built["obs"]) == canonical(reference["obs"]):
        print("dropin: OBS is the same in both")
    else:
        print("dropin: OBS differs, which a drop-in may")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("built", help="the grade's abstract")
    parser.add_argument("reference", help="the released abstract it must replace")
    arguments = parser.parse_args()

    # read both abstracts
    print(f"dropin: built {arguments.built}")
    print(f"dropin: reference {arguments.reference}")
    try:
        built = read_lef(arguments.built)
        reference = read_lef(arguments.reference)
    except (LefError, OSError, UnicodeDecodeError) as error:
        print(f"dropin: FAIL {error}")
        return 2
    for label, macro in (("built", built), ("reference", reference)):
        supplies = ", ".join(f"{name} {shape_count(macro['pins'][name])} shapes" for name in SUPPLIES)
        print(f"dropin: {label} macro {macro['name']}, {len(macro['pins'])} pins ({supplies}), "
              f"{len(macro['obs'])} OBS shapes")

    # compare everything but OBS
    report_obs(built, reference)
    found = compare(built, reference, arguments.built, arguments.reference)
    for message in found[:SHOWN_DIFFERENCES]:
        print(f"dropin: FAIL {message}")
    if len(found) > SHOWN_DIFFERENCES:
        print(f"dropin: FAIL and {len(found) - SHOWN_DIFFERENCES} more differences")
    if found:
        print(f"dropin: {len(found)} differences, {arguments.built} is not a drop-in for {arguments.reference}")
        return 1
    print(f"dropin: passed, macro, sites and all {len(built['pins'])} pins match {arguments.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
