#!/usr/bin/env python3
import argparse
import sys
from decimal import Decimal, InvalidOperation

MACRO_STATEMENTS = ("CLASS", "FOREIGN", "ORIGIN", "SITE", "SYMMETRY")
PIN_STATEMENTS = ("DIRECTION", "USE", "SHAPE")


class LefError(Exception):
    pass


class Macro:
    def __init__(self, name):
        self.name = name
        self.statements = {}
        self.size = None
        self.pins = {}
        self.obstructions = []


def statement(line, path, number):
    """Splits one statement line into its words, without the closing semicolon."""
    words = line.split()
    if words[-1] != ";" or ";" in words[:-1]:
        raise LefError(f"{path}:{number}: cannot parse '{line.strip()}'")
    return words[:-1]


def coordinate(word, grid, path, number):
    try:
        value = Decimal(word)
    except InvalidOperation:
        raise LefError(f"{path}:{number}: '{word}' is no number")
    if (value * grid) % 1:
        raise LefError(f"{path}:{number}: {word} um is off the database grid of {1 / grid} um")
    return value


def um(value):
    return format(value.normalize(), "f")


def normal(words):
    """Writes the numbers of a statement alike, so that 0 and 0.000 compare equal."""
    normalized = []
    for word in words:
        try:
            normalized.append(um(Decimal(word)))
        except InvalidOperation:
            normalized.append(word)
    return " ".join(normalized)


def read_rect(words, layer, grid, path, number):
    if layer is None:
        raise LefError(f"{path}:{number}: RECT before any LAYER")
    mask = ""
    if len(words) == 7 and words[1] == "MASK":
        mask, words = words[2], words[2:]
    if len(words) != 5:
        raise LefError(f"{path}:{number}: cannot parse RECT '{' '.join(words)}'")
    x0, y0, x1, y1 = (coordinate(word, grid, path, number) for word in words[1:])
    return (layer, mask, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def read_lef(path):
    """Reads the one MACRO of an abstract LEF. Every line of a PIN, PORT or SIZE must parse."""
    grid = Decimal(1000)
    macros = []
    macro = pin = port = None
    layer = None
    in_units = in_obstruction = False
    with open(path) as source:
        lines = source.read().splitlines()
    for number, line in enumerate(lines, 1):
        line = line.split("#", 1)[0]
        words = line.split()
        if not words:
            continue
        keyword = words[0]

        # HEADER
        if macro is None:
            if keyword == "UNITS":
                in_units = True
            elif in_units and keyword == "END":
                in_units = False
            elif in_units and keyword == "DATABASE":
                grid = Decimal(statement(line, path, number)[2])
            elif keyword == "MACRO":
                macro = Macro(words[1])
                macros.append(macro)
            continue

        # PORT
        if port is not None:
            if keyword == "END" and len(words) == 1:
                pin["ports"].append(tuple(sorted(port)))
                port = None
            elif keyword == "LAYER":
                words = statement(line, path, number)
                if len(words) != 2:
                    raise LefError(f"{path}:{number}: cannot parse '{line.strip()}'")
                layer = words[1]
            elif keyword == "RECT":
                port.append(read_rect(statement(line, path, number), layer, grid, path, number))
            else:
                raise LefError(f"{path}:{number}: cannot parse '{line.strip()}' in a PORT of {pin['name']}")
            continue

        # PIN
        if pin is not None:
            if keyword == "PORT" and len(words) == 1:
                port = []
                layer = None
            elif keyword == "END":
                if words[1:] != [pin["name"]]:
                    raise LefError(f"{path}:{number}: '{line.strip()}' does not end PIN {pin['name']}")
                pin = None
            elif keyword in PIN_STATEMENTS:
                words = statement(line, path, number)
                pin[keyword] = normal(words[1:])
            else:
                raise LefError(f"{path}:{number}: cannot parse '{line.strip()}' in PIN {pin['name']}")
            continue

        # OBSTRUCTIONS
        if in_obstruction:
            if keyword == "END" and len(words) == 1:
                in_obstruction = False
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                macro.obstructions.append(read_rect(statement(line, path, number), layer, grid, path, number))
            continue

        # MACRO
        if keyword == "PIN":
            if len(words) != 2 or words[1] in macro.pins:
                raise LefError(f"{path}:{number}: cannot parse '{line.strip()}'")
            pin = {"name": words[1], "ports": []}
            macro.pins[words[1]] = pin
        elif keyword == "OBS":
            in_obstruction = True
            layer = None
        elif keyword == "SIZE":
            words = statement(line, path, number)
            if len(words) != 4 or words[2] != "BY":
                raise LefError(f"{path}:{number}: cannot parse '{line.strip()}'")
            macro.size = (coordinate(words[1], grid, path, number), coordinate(words[3], grid, path, number))
        elif keyword in MACRO_STATEMENTS:
            macro.statements[keyword] = normal(statement(line, path, number)[1:])
        elif keyword == "END":
            if words[1:] != [macro.name]:
                raise LefError(f"{path}:{number}: '{line.strip()}' does not end MACRO {macro.name}")
            macro = None
        else:
            raise LefError(f"{path}:{number}: cannot parse '{line.strip()}' in MACRO {macro.name}")

    if macro is not None or pin is not None or port is not None:
        raise LefError(f"{path}: the file ends inside a MACRO")
    if len(macros) != 1:
        raise LefError(f"{path}: {len(macros)} MACROs, where an abstract holds one")
    if macros[0].size is None:
        raise LefError(f"{path}: MACRO {macros[0].name} has no SIZE")
    macros[0].statements.setdefault("ORIGIN", normal(["0", "0"]))
    return macros[0]


def shape_text(shape):
    layer, mask, x0, y0, x1, y1 = shape
    return f"{layer}{' MASK ' + mask if mask else ''} ({um(x0)} {um(y0)}) ({um(x1)} {um(y1)})"


def pin_differences(name, reference, candidate):
    lines = []
    for keyword in PIN_STATEMENTS:
        if reference.get(keyword) != candidate.get(keyword):
            lines.append(f"  {name}: {keyword} {reference.get(keyword)} in the reference, "
                         f"{candidate.get(keyword)} in the compared view")
    if sorted(reference["ports"]) != sorted(candidate["ports"]):
        shapes = [set(shape for port in pin["ports"] for shape in port) for pin in (reference, candidate)]
        if shapes[0] == shapes[1]:
            lines.append(f"  {name}: the same shapes, grouped into other PORTs")
        for shape in sorted(shapes[0] - shapes[1]):
            lines.append(f"  {name}: reference  {shape_text(shape)}")
        for shape in sorted(shapes[1] - shapes[0]):
            lines.append(f"  {name}: compared   {shape_text(shape)}")
    return lines


def pins(count):
    return f"{count} pin" if count == 1 else f"{count} pins"


def obstruction_summary(macro):
    area = sum((x1 - x0) * (y1 - y0) for _, _, x0, y0, x1, y1 in macro.obstructions)
    layers = len(set(shape[0] for shape in macro.obstructions))
    return f"{len(macro.obstructions)} obstruction shapes on {layers} layers, {um(Decimal(area))} um2"


def main():
    parser = argparse.ArgumentParser(description="Compare the outline and pins of two abstract LEF views.")
    parser.add_argument("reference")
    parser.add_argument("lef")
    args = parser.parse_args()

    try:
        reference = read_lef(args.reference)
        candidate = read_lef(args.lef)
    except (OSError, LefError) as error:
        print(f"LEF COMPARE FAIL: {error}")
        return 2
    except (IndexError, ValueError, ArithmeticError) as error:
        print(f"LEF COMPARE FAIL: a line is not read ({type(error).__name__}: {error})")
        return 2

    faults = []
    for label, macro, path in (("reference", reference, args.reference), ("compared", candidate, args.lef)):
        print(f"{label}: {path}: MACRO {macro.name}, {um(macro.size[0])} x {um(macro.size[1])} um, "
              f"{len(macro.pins)} pins, {obstruction_summary(macro)}")

    # OUTLINE
    if reference.name != candidate.name:
        faults.append(f"MACRO {candidate.name}, where the reference names {reference.name}")
    if reference.size != candidate.size:
        faults.append(f"SIZE {um(candidate.size[0])} x {um(candidate.size[1])}, "
                      f"where the reference has {um(reference.size[0])} x {um(reference.size[1])}")
    for keyword in sorted(set(reference.statements) | set(candidate.statements)):
        if reference.statements.get(keyword) != candidate.statements.get(keyword):
            faults.append(f"{keyword} {candidate.statements.get(keyword)}, "
                          f"where the reference has {reference.statements.get(keyword)}")

    # PINS
    only_reference = sorted(set(reference.pins) - set(candidate.pins))
    only_candidate = sorted(set(candidate.pins) - set(reference.pins))
    differing = []
    for name in sorted(set(reference.pins) & set(candidate.pins)):
        lines = pin_differences(name, reference.pins[name], candidate.pins[name])
        if lines:
            differing.append(name)
            faults.extend(lines)
    if only_reference:
        faults.append(f"{pins(len(only_reference))} only in the reference: {' '.join(only_reference)}")
    if only_candidate:
        faults.append(f"{pins(len(only_candidate))} only in the compared view: {' '.join(only_candidate)}")

    for fault in faults:
        print(fault)
    equal = len(reference.pins) - len(only_reference) - len(differing)
    outline = f"{um(reference.size[0])} x {um(reference.size[1])}"
    if faults:
        print(f"LEF COMPARE FAIL: {equal} pins equal, {len(differing)} differing, {len(only_reference)} only in "
              f"the reference, {len(only_candidate)} only in the compared view, outline "
              f"{'equal' if reference.size == candidate.size else 'differs'} ({outline} in the reference)")
        return 1
    print(f"LEF COMPARE PASS: {equal} pins equal, outline {outline}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
