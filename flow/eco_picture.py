#!/usr/bin/env python3
import argparse
import math
import re
import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {"cell": 0xd9d9d9, "spare": 0x7f7f7f, "used": 0xff7f0e, "rewired": 0x8c564b,
           "M2": 0x1f77b4, "M3": 0xd62728, "M4": 0x2ca02c, "M5": 0x9467bd, "scale": 0x000000,
           "text": 0xffffff}
TEXT_COLOUR = "#000000"
WIRE_LAYERS = ("M2", "M3", "M4", "M5")
WIRE_UM = 0.04

# LEGEND
# Sizes are in pixels of a picture 1400 pixels wide and scale with --width.
LEGEND_WIDTH_PX = 1400
TEXT_PX = 22
CHARACTER_PX = 19  # advance of the view's sans-serif font at TEXT_PX
ROW_PX = 38
PAD_PX = 14
SWATCH_PX = 40
GAP_PX = 12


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


def label(top, layer, text, x, y, size, pixel, halign=db.HAlign.HAlignLeft):
    """Text at (x, y) in um, centred vertically."""
    # The view draws text strokes one pixel wide, too thin at the README's size, so each label is
    # drawn twice, one pixel apart.
    for offset in (0, pixel):
        item = db.DText(text, db.DTrans(db.DVector(x + offset, y)))
        item.size = size
        item.halign = halign
        item.valign = db.VAlign.VAlignCenter
        top.shapes(layer).insert(item)


def scale_length(span):
    """The longest of 1, 2 and 5 um times a power of ten that is at most a quarter of span."""
    step = 10 ** math.floor(math.log10(span / 4))
    return max(factor * step for factor in (1, 2, 5) if factor * step <= span / 4)


def draw_legend(top, layers, area, group, width):
    """Legend and scale bar in a strip below area, returning the strip's height in um."""
    unit = area.width() / LEGEND_WIDTH_PX
    pixel = area.width() / width
    size = TEXT_PX * unit
    rows = [area.bottom - (PAD_PX + ROW_PX * (row + 0.5)) * unit for row in range(3)]
    number = group.split("_")[-1]

    # CELLS
    columns = [[("cell", "cell"), ("used", f"spare of group {number} in use")],
               [("rewired", "existing cell with a rewired pin"), ("spare", f"free spare of group {number}")]]
    x = area.left + PAD_PX * unit
    for column in columns:
        for row, (key, text) in zip(rows, column):
            top.shapes(layers[key]).insert(db.DBox(x, row - 0.3 * ROW_PX * unit, x + SWATCH_PX * unit,
                                                   row + 0.3 * ROW_PX * unit))
            label(top, layers["text"], text, x + (SWATCH_PX + GAP_PX) * unit, row, size, pixel)
        longest = max(len(text) for _, text in column)
        x += (SWATCH_PX + 2 * GAP_PX + longest * CHARACTER_PX + 3 * GAP_PX) * unit

    # WIRES
    x = area.left + PAD_PX * unit
    text = "changed nets"
    label(top, layers["text"], text, x, rows[2], size, pixel)
    x += (len(text) * CHARACTER_PX + 2 * GAP_PX) * unit
    for layer in WIRE_LAYERS:
        wire = db.DPath([db.DPoint(x, rows[2]), db.DPoint(x + SWATCH_PX * unit, rows[2])], WIRE_UM)
        top.shapes(layers[layer]).insert(wire)
        label(top, layers["text"], layer, x + (SWATCH_PX + GAP_PX) * unit, rows[2], size, pixel)
        x += (SWATCH_PX + 2 * GAP_PX + len(layer) * CHARACTER_PX + 2 * GAP_PX) * unit

    # SCALE BAR
    length = scale_length(area.width())
    right = area.right - PAD_PX * unit
    bar = 2 * pixel
    tick = 0.3 * ROW_PX * unit
    top.shapes(layers["scale"]).insert(db.DBox(right - length, rows[2] - bar, right, rows[2] + bar))
    for end in (right - length, right):
        top.shapes(layers["scale"]).insert(db.DBox(end - bar, rows[2] - tick, end + bar, rows[2] + tick))
    label(top, layers["text"], f"{length:g} um", right - length / 2, rows[1], size, pixel,
          db.HAlign.HAlignCenter)
    return (2 * PAD_PX + 3 * ROW_PX) * unit


def main():
    parser = argparse.ArgumentParser(description="Picture of a metal-only fix: its spare group, the cells "
                                     "around it and the wires of the changed nets, with a legend and a scale bar")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--record", required=True, help="ECO record naming the changed nets")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--margin", type=float, default=1.0, help="um around the changed nets' wires")
    parser.add_argument("--width", type=int, default=LEGEND_WIDTH_PX, help="picture width in pixels")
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
    layers = {key: layout.layer(index + 1, 0) for index, key in enumerate(COLOURS)}
    for name, (master, x, y) in components.items():
        if master not in sizes:
            continue
        width, height = sizes[master]
        box = db.DBox(x + 0.01, y + 0.01, x + width - 0.01, y + height - 0.01)
        if not area.overlaps(box):
            continue
        if name in used and name.startswith(group + "_"):
            key = "used"
        elif name in used:
            key = "rewired"
        elif name.startswith(group + "_"):
            key = "spare"
        else:
            key = "cell"
        top.shapes(layers[key]).insert(box & area)
    for _, layer, start, end in segments:
        if layer in WIRE_LAYERS:
            path = db.DPath([db.DPoint(*start), db.DPoint(*end)], WIRE_UM, WIRE_UM / 2, WIRE_UM / 2)
            top.shapes(layers[layer]).insert(path)
    strip = draw_legend(top, layers, area, group, arguments.width)

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")  # sans serif, scaled with the text size
    view.set_config("text-lazy-rendering", "false")
    # The view marks each text's origin with a dot of its layer's colour, so the text layer is white and
    # the text itself takes the view's text colour.
    view.set_config("text-color", TEXT_COLOUR)
    view.clear_layers()
    for key, index in layers.items():
        node = lay.LayerPropertiesNode()
        info = layout.get_info(index)
        node.source = f"{info.layer}/{info.datatype}"
        node.fill_color = COLOURS[key]
        node.frame_color = COLOURS[key]
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    pixel = area.width() / arguments.width
    height = round((area.height() + strip) / pixel)
    window = db.DBox(area.left, area.top - height * pixel, area.right, area.top)
    view.save_image_with_options(arguments.picture, arguments.width, height, 0, 1, 0, window, False)
    print(f"Picture written to {arguments.picture} ({arguments.width} x {height} px), "
          f"{len(segments)} wire segments of {len(nets)} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
