#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

FORBIDDEN = ("M8", "M9", "V7", "V8", "V9")


def layer_numbers(lyt_path):
    with open(lyt_path) as lyt:
        numbers = {name: int(number) for name, number in re.findall(r"'(\w+) : (\d+)/\d+'", lyt.read())}
    missing = [name for name in FORBIDDEN + ("M1", "M7") if name not in numbers]
    if missing:
        raise SystemExit(f"{lyt_path}: the layer map names no {', '.join(missing)}")
    return numbers


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise SystemExit(f"{path}: unreadable ({error})")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"{path}: {len(tops)} top cells, expected one")
    return layout, tops[0]


def check(arguments):
    numbers = layer_numbers(arguments.lyt)
    forbidden = {numbers[name]: name for name in FORBIDDEN}
    layout, top = read_layout(arguments.gds)

    present = set()
    faults = []
    for index in layout.layer_indexes():
        shapes = layout.begin_shapes(top, index)
        if shapes.at_end():
            continue
        info = layout.get_info(index)
        present.add(info.layer)
        if info.layer not in forbidden:
            continue
        first = shapes.shape().bbox().transformed(shapes.trans())
        count = 0
        while not shapes.at_end():
            count += 1
            shapes.next()
        faults.append(f"{forbidden[info.layer]} ({info.layer}/{info.datatype}): {count} shapes, "
                      f"the first at {first.left * layout.dbu:.3f} {first.bottom * layout.dbu:.3f} um")

    # An empty or cut-off file would pass the test above, so the routed metals must be present.
    for name in ("M1", "M7"):
        if numbers[name] not in present:
            faults.append(f"{name} has no shape, so the file holds no routed block")

    for fault in faults:
        print(f"{arguments.gds}: {fault}")
    if faults:
        print(f"GDS layer check failed: {len(faults)} faults in {top.name}")
        return 1
    print(f"GDS layer check passed: {top.name} has no shape on {', '.join(FORBIDDEN)}")
    return 0


def plant(arguments):
    numbers = layer_numbers(arguments.lyt)
    layout, top = read_layout(arguments.gds)
    center = top.bbox().center()
    top.shapes(layout.layer(numbers[arguments.layer], 0)).insert(
        db.Box(center.x, center.y, center.x + 100, center.y + 100))
    layout.write(arguments.out)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Holds a GDS to the seven-layer stack.")
    commands = parser.add_subparsers(dest="command", required=True)
    check_parser = commands.add_parser("check", help="fail on any shape on M8, M9 or their vias")
    check_parser.add_argument("gds")
    check_parser.add_argument("--lyt", required=True, help="the kit's KLayout technology file")
    plant_parser = commands.add_parser("plant", help="copy a GDS with one box added on a barred layer")
    plant_parser.add_argument("gds")
    plant_parser.add_argument("out")
    plant_parser.add_argument("--lyt", required=True)
    plant_parser.add_argument("--layer", choices=FORBIDDEN, default="M8")
    arguments = parser.parse_args()
    return check(arguments) if arguments.command == "check" else plant(arguments)


if __name__ == "__main__":
    sys.exit(main())
