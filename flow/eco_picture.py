#!/usr/bin/env python3
"""Draw the cells and the rerouted nets of a metal-only fix around its spare group.

Cells are light grey, the group's spares in use orange and its free spares dark grey, the other cells
with a rewired pin brown, and the wires of the changed nets blue (M2), red (M3), green (M4) and purple
(M5).
"""
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

WIRE_COLOURS = {"M2": 0x1f77b4, "M3": 0xd62728, "M4": 0x2ca02c, "M5": 0x9467bd}
CELL_COLOUR = 0xd9d9d9
USED_COLOUR = 0xff7f0e
REWIRED_COLOUR = 0x8c564b
SPARE_COLOUR = 0x7f7f7f
WIRE_UM = 0.04


def read_def(path, nets):
    """Components with their places and the routed segments of the named nets."""
    units = 1000
    components = {}
    segments = []
    section = None
    current = None
    layer = None
    point = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] in ("COMPONENTS", "NETS") and len(words) > 1:
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "COMPONENTS":
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                components[match.group(1)] = (match.group(2), int(match.group(3)) / units,
                                              int(match.group(4)) / units)
        elif section == "NETS":
            if words[0] == "-":
                current = words[1] if words[1] in nets else None
                continue
            if current is None:
                continue
            text = line.replace("+ ROUTED", "NEW")
            for part in text.split("NEW")[1:]:
                tokens = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)|(\bM\d\b)", part)
                layer = None
                point = None
                for x, y, name in tokens:
                    if name:
                        layer = name
                        continue
                    if point is None:
                        point = (int(x) / units, int(y) / units)
                        continue
                    following = (point[0] if x == "*" else int(x) / units, point[1] if y == "*" else int(y) / units)
                    if "RECT" not in part:
                        segments.append((current, layer, point, following))
                    point = following
    return components, segments


def cell_sizes(lefs):
    sizes = {}
    macro = None
    for path in lefs:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--record", required=True, help="ECO record naming the changed nets")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--margin", type=float, default=1.0, help="um around the changed nets' wires")
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--picture", required=True)
    arguments = parser.parse_args()

    nets = {line.split()[1] for line in open(arguments.record) if line.startswith("changed ")}
    used = {line.split()[1].split("/")[0] for line in open(arguments.record) if line.startswith("rewired ")}
    if not nets:
        sys.exit(f"{arguments.record} names no changed net")
    components, segments = read_def(arguments.def_file, nets)
    drawn_nets = {net for net, _, _, _ in segments}
    if drawn_nets != nets:
        sys.exit(f"no routed wire found for {', '.join(sorted(nets - drawn_nets))}")
    sizes = cell_sizes(arguments.lef)
    groups = sorted({re.sub(r"_[a-z0-9]+$", "", name) for name in used if name.startswith("spare_")})
    if len(groups) != 1:
        sys.exit(f"the record rewires spares of {len(groups)} groups, where the picture takes one")
    group = groups[0]
    xs = [x for _, _, start, end in segments for x in (start[0], end[0])]
    ys = [y for _, _, start, end in segments for y in (start[1], end[1])]
    area = db.DBox(min(xs) - arguments.margin, min(ys) - arguments.margin,
                   max(xs) + arguments.margin, max(ys) + arguments.margin)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    layers = {}
    for index, key in enumerate(["cell", "spare", "used", "rewired"] + list(WIRE_COLOURS)):
        layers[key] = layout.layer(index + 1, 0)
    for name, (master, x, y) in components.items():
        if master not in sizes or not area.overlaps(db.DBox(x, y, x + sizes[master][0], y + sizes[master][1])):
            continue
        if name in used and name.startswith(group + "_"):
            key = "used"
        elif name in used:
            key = "rewired"
        elif name.startswith(group + "_"):
            key = "spare"
        else:
            key = "cell"
        width, height = sizes[master]
        top.shapes(layers[key]).insert(db.DBox(x + 0.01, y + 0.01, x + width - 0.01, y + height - 0.01))
    for _, layer, start, end in segments:
        if layer in WIRE_COLOURS:
            path = db.DPath([db.DPoint(*start), db.DPoint(*end)], WIRE_UM, WIRE_UM / 2, WIRE_UM / 2)
            top.shapes(layers[layer]).insert(path)

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.clear_layers()
    for key, index in layers.items():
        node = lay.LayerPropertiesNode()
        info = layout.get_info(index)
        node.source = f"{info.layer}/{info.datatype}"
        colour = WIRE_COLOURS.get(key, {"cell": CELL_COLOUR, "spare": SPARE_COLOUR, "used": USED_COLOUR,
                                              "rewired": REWIRED_COLOUR}.get(key))
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    height = round(arguments.width * area.height() / area.width())
    view.save_image_with_options(arguments.picture, arguments.width, height, 0, 1, 0, area, False)
    print(f"Picture written to {arguments.picture} ({arguments.width} x {height} px), "
          f"{len(segments)} wire segments of {len(nets)} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
