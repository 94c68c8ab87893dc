#!/usr/bin/env python3
import argparse
import math
import os
import re
import statistics
import sys
from collections import defaultdict, deque

import klayout.db as db
import klayout.lay as lay

# COLOURS
UNIT_COLOURS = [0xd62728, 0xff7f0e, 0x9467bd, 0x8c564b, 0xe6550d, 0xfd8d3c]
GROUP_COLOURS = [0x1f4e9c, 0x2ca02c, 0x6baed6, 0x006d2c, 0x17becf, 0x98df8a, 0x3f3fbf, 0x9ecae1]
INGEST_COLOUR = 0xe377c2
RETIRE_COLOUR = 0xbcbd22
STEP_COLOUR = 0x637939
COUNTERS_COLOUR = 0x35605a
LOOP_COLOUR = 0xc49c94
REGISTERS_COLOUR = 0x7b4173
RESETS_COLOUR = 0x00e5ee
PAIR_COLOUR = 0xffd92f
MACRO_COLOUR = 0x505050
OTHER_COLOUR = 0xd4d4d4
SPARE_COLOUR = 0x000000
TEXT_COLOUR = 0x000000

SKIPPED_CLASSES = {"SPACER", "WELLTAP", "ENDCAP"}
CONTROL_PINS = {"CLK", "SE", "SI"}      # clock and scan pins carry no data
EXTENT_TRIM = 0.02                      # share of cells left out at each side of an extent
SPARE_MARK = 1.6                        # um, half the side of a spare group's square


def expression(pattern):
    text = re.escape(pattern).replace(r"%d", r"([0-9]+)").replace(r"\*", ".*")
    return re.compile("^" + text + "$")


class Library:
    def __init__(self, paths):
        self.size = {}
        self.kind = {}
        self.outputs = defaultdict(set)
        for path in paths:
            self.read(path)

    def read(self, path):
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS" and pin is None:
                    self.kind[macro] = " ".join(words[1:])
                elif macro and words[0] == "SIZE":
                    self.size[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    self.outputs[macro].add(pin)
                elif words[0] == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None


class Placement:
    def __init__(self, path):
        self.units = 1000
        self.die = None
        self.rows = []
        self.cells = {}
        self.nets = []
        self.ports = []
        self.read(path)

    def read(self, path):
        section = None
        statement = []
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.units = int(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                        self.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                    elif words[0] == "ROW":
                        x, y = int(words[3]), int(words[4])
                        count, step = int(words[words.index("DO") + 1]), int(words[words.index("STEP") + 1])
                        self.rows.append((x, y, x + count * step))
                    elif words[0] in ("COMPONENTS", "NETS"):
                        section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                statement.extend(words)
                if words[-1] == ";":
                    if section == "COMPONENTS":
                        self.component(statement)
                    else:
                        self.net(statement)
                    statement = []

    def component(self, words):
        name = words[1].replace("\\", "")
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                index = words.index(status)
                self.cells[name] = (words[2], int(words[index + 2]), int(words[index + 3]), words[index + 5])
                return

    def net(self, words):
        if "USE" in words and words[words.index("USE") + 1] in ("CLOCK", "POWER", "GROUND"):
            return
        members = []
        ports = []
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            if words[index + 1] == "PIN":
                ports.append(words[index + 2])
            else:
                members.append((words[index + 1].replace("\\", ""), words[index + 2]))
            index += 4
        self.nets.append(members)
        self.ports.append(ports)


def main():
    parser = argparse.ArgumentParser(description="Draws the placed cells coloured by module.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--picture", required=True, help="PNG to write")
    parser.add_argument("--table", help="text file for the centroid table")
    parser.add_argument("--width", type=int, default=2000, help="picture width in pixels")
    parser.add_argument("--unit", default="u_core.g_unit[%d].*")
    parser.add_argument("--group", default="u_core.g_group[%d].*")
    parser.add_argument("--pair", default="u_core.g_pair[%d].*")
    parser.add_argument("--ingest", default="u_core.u_ingest.*")
    parser.add_argument("--retire", default="u_core.u_retire.*")
    parser.add_argument("--step-control", default="u_core.u_step_control.*")
    parser.add_argument("--counters", default="u_core.u_counters.*")
    parser.add_argument("--loop", default="u_loop.*", help="configuration loop between the clocks")
    parser.add_argument("--registers", default="u_registers.*", help="APB registers")
    parser.add_argument("--resets", default="u_*_reset.*", help="reset synchronizers")
    parser.add_argument("--test-ports", default="scan_*", help="ports whose cells stay unlabelled")
    parser.add_argument("--spare", default="spare_*", help="spare cells, drawn as one box a group")
    arguments = parser.parse_args()

    for path in [arguments.def_file] + arguments.lef:
        if not os.path.isfile(path):
            print(f"error: no file {path}")
            return 1
    library = Library(arguments.lef)
    design = Placement(arguments.def_file)
    scale = design.units
    if not design.cells or not design.rows:
        print(f"error: no placed cells or rows in {arguments.def_file}")
        return 1

    # CELLS BY NAME
    patterns = [("unit", expression(arguments.unit)), ("group", expression(arguments.group)),
                ("pair", expression(arguments.pair)), ("ingest", expression(arguments.ingest)),
                ("retire", expression(arguments.retire)), ("step control", expression(arguments.step_control)),
                ("counters", expression(arguments.counters)), ("loop", expression(arguments.loop)),
                ("registers", expression(arguments.registers)), ("resets", expression(arguments.resets))]
    label = {}
    boxes = {}
    spare_pattern = expression(arguments.spare)
    spare_groups = defaultdict(list)
    for name, (master, x, y, orient) in design.cells.items():
        if master not in library.size or set(library.kind.get(master, "").split()) & SKIPPED_CLASSES:
            continue
        width, height = library.size[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (x / scale, y / scale, x / scale + width, y / scale + height)
        if spare_pattern.match(name):
            spare_groups[name.rsplit("_", 1)[0]].append(boxes.pop(name))
            continue
        for kind, pattern in patterns:
            match = pattern.match(name)
            if match:
                label[name] = (kind, int(match.group(1))) if match.groups() else (kind, None)
                break
        else:
            if "." in name:
                label[name] = ("other", None)
    named = dict(label)
    for kind, pattern in patterns:
        if not any(value[0] == kind for value in named.values()):
            print(f"error: no placed cell matches the {kind} pattern '{pattern.pattern}'")
            return 1

    # LOGIC BY THE REGISTERS IT FEEDS
    # A cell with a flat name (_123_, hold45) takes the module of the nearest
    # named cell that it feeds, because synthesis and repair drop the module.
    drivers = defaultdict(list)
    loads = defaultdict(list)
    port_cells = []
    test_ports = expression(arguments.test_ports)
    for pins, ports in zip(design.nets, design.ports):
        source = [inst for inst, pin in pins
                  if inst in boxes and pin in library.outputs[design.cells[inst][0]]]
        if len(source) != 1:
            continue
        if any(not test_ports.match(port) for port in ports):
            port_cells.append(source[0])
        loads[source[0]] += [("PIN", port) for port in ports]
        for inst, pin in pins:
            if inst != source[0] and inst in boxes:
                loads[source[0]].append((inst, pin))
                if pin not in CONTROL_PINS:
                    drivers[inst].append(source[0])
    queue = deque(label)
    while queue:
        inst = queue.popleft()
        for driver in drivers[inst]:
            if driver not in label:
                label[driver] = label[inst]
                queue.append(driver)

    # OUTPUT PORT CELLS
    # The buffers and gates between the registers and an output port feed no named cell. They take the
    # module of the cells that drive them where that is one module, and stay other where modules mix.
    for inst in port_cells:
        if inst in label:
            continue
        cone = [inst]
        modules = set()
        for member in cone:
            for driver in drivers[member]:
                if driver in label:
                    modules.add(label[driver])
                elif driver not in cone:
                    cone.append(driver)
        if len(modules) == 1:
            module = modules.pop()
            for member in cone:
                label[member] = module

    # WHAT STAYS OTHER
    # Each unlabelled cell is named by the pins that it reaches through other unlabelled cells.
    def reaches(inst):
        found = set()
        seen = {inst}
        queue = deque([inst])
        while queue:
            for load, pin in loads[queue.popleft()]:
                if load == "PIN":
                    found.add("scan outputs" if test_ports.match(pin) else "output ports")
                elif pin in CONTROL_PINS:
                    found.add({"CLK": "clock pins", "SE": "scan enable", "SI": "scan chain"}[pin])
                elif load in label:
                    found.add("module cells")
                elif load not in seen:
                    seen.add(load)
                    queue.append(load)
        return ", ".join(sorted(found)) or "no signal net"

    other = defaultdict(int)
    for name in boxes:
        if label.get(name, ("other", None))[0] == "other":
            other[reaches(name)] += 1
    print("other: " + "; ".join(f"{count} to {kind}" for kind, count in sorted(other.items())))

    # ZONES
    west = min(row[0] for row in design.rows) / scale
    east = max(row[2] for row in design.rows) / scale
    groups = sorted({index for kind, index in named.values() if kind == "group"})
    zone = (east - west) / len(groups)

    def members(kind, index, source):
        return [name for name, value in source.items() if value == (kind, index)]

    def centroid(names):
        return (statistics.fmean((boxes[name][0] + boxes[name][2]) / 2 for name in names),
                statistics.fmean((boxes[name][1] + boxes[name][3]) / 2 for name in names))

    def extent(names):
        trim = int(EXTENT_TRIM * len(names))
        left = sorted(boxes[name][0] for name in names)
        right = sorted(boxes[name][2] for name in names)
        return left[trim], right[len(right) - 1 - trim]

    def floorplan_zone(index):
        return west + index * zone, west + (index + 1) * zone

    entries = []
    for index in sorted({index for kind, index in named.values() if kind == "unit"}):
        target = members("group", index + 1, named)
        entries.append(("unit", index, f"group {index + 1} cells",
                        extent(target) if target else None))
    for index in groups:
        entries.append(("group", index, f"floorplan zone {index}", floorplan_zone(index)))
    entries.append(("ingest", None, "floorplan zone 0", floorplan_zone(0)))
    entries.append(("retire", None, f"floorplan zone {groups[-1]}", floorplan_zone(groups[-1])))
    for index in sorted({index for kind, index in named.values() if kind == "pair"}):
        entries.append(("pair", index, f"floorplan zone {index + 1}", floorplan_zone(index + 1)))
    for kind in ("step control", "counters", "loop", "registers", "resets"):
        entries.append((kind, None, "", None))

    lines = [f"{'Module':<13} {'Cells':>6} {'Centroid x, y um':>17} {'With logic':>11} "
             f"{'Zone':<22} {'x um':>15}  Inside"]
    for kind, index, zone_name, bounds in entries:
        title = kind if index is None else f"{kind} {index}"
        own = members(kind, index, named)
        x, y = centroid(own)
        logic_x, _ = centroid(members(kind, index, label))
        if bounds is None:
            lines.append(f"{title:<13} {len(own):>6} {x:>8.1f}, {y:>6.1f} {logic_x:>11.1f} {zone_name:<22} "
                         f"{'none':>15}  -")
            continue
        inside = "yes" if bounds[0] <= x <= bounds[1] else "no"
        lines.append(f"{title:<13} {len(own):>6} {x:>8.1f}, {y:>6.1f} {logic_x:>11.1f} {zone_name:<22} "
                     f"{bounds[0]:>6.1f} to {bounds[1]:>5.1f}  {inside}")
    report = "\n".join(lines)
    print(report)
    if arguments.table:
        with open(arguments.table, "w") as handle:
            handle.write(report + "\n")

    # PICTURE
    # The legend has a row for the data path from ingest through the groups, one for the units, memories
    # and retire, and one for control, test and what belongs to no module.
    units = sorted({index for kind, index in named.values() if kind == "unit"})
    legend_rows = [[("ingest", ("ingest", None), INGEST_COLOUR)]
                   + [(f"group {index}", ("group", index), GROUP_COLOURS[position % len(GROUP_COLOURS)])
                      for position, index in enumerate(groups)],
                   [(f"unit {index}", ("unit", index), UNIT_COLOURS[position % len(UNIT_COLOURS)])
                    for position, index in enumerate(units)]
                   + [("memory pair cells", "pair", PAIR_COLOUR), ("memory macros", "macro", MACRO_COLOUR),
                      ("retire", ("retire", None), RETIRE_COLOUR)],
                   [("step control", ("step control", None), STEP_COLOUR),
                    ("counters", ("counters", None), COUNTERS_COLOUR),
                    ("configuration loop", ("loop", None), LOOP_COLOUR),
                    ("APB registers", ("registers", None), REGISTERS_COLOUR),
                    ("reset synchronizers", ("resets", None), RESETS_COLOUR)]
                   + ([("spare groups", "spare", SPARE_COLOUR)] if spare_groups else [])
                   + [("other", ("other", None), OTHER_COLOUR)]]
    legend = [entry for row in legend_rows for entry in row]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placement")
    layers = {}
    for number, (_, key, colour) in enumerate(legend):
        layers[key] = (layout.layer(number + 1, 0), colour)
    outline = layout.layer(100, 0)
    text = layout.layer(101, 0)

    for name, box in boxes.items():
        master = design.cells[name][0]
        if "BLOCK" in library.kind.get(master, ""):
            key = "macro"
        else:
            kind, index = label.get(name, ("other", None))
            key = "pair" if kind == "pair" else (kind, index)
        top.shapes(layers.get(key, layers[("other", None)])[0]).insert(db.DBox(*box))
    # Each spare group is drawn as one square, so that it shows at a small size.
    for members_boxes in spare_groups.values():
        x = statistics.fmean((box[0] + box[2]) / 2 for box in members_boxes)
        y = statistics.fmean((box[1] + box[3]) / 2 for box in members_boxes)
        top.shapes(layers["spare"][0]).insert(db.DBox(x - SPARE_MARK, y - SPARE_MARK, x + SPARE_MARK,
                                                      y + SPARE_MARK))
    die = [value / scale for value in design.die]
    top.shapes(outline).insert(db.DPath([db.DPoint(die[0], die[1]), db.DPoint(die[2], die[1]),
                                         db.DPoint(die[2], die[3]), db.DPoint(die[0], die[3]),
                                         db.DPoint(die[0], die[1])], 0.2))

    # legend in rows under the die
    generator = db.TextGenerator.default_generator()
    letter = 2.4
    row_pitch = 4.5
    columns = max(len(row) for row in legend_rows)
    column_width = (die[2] - die[0]) / columns
    for row, entries in enumerate(legend_rows):
        column = 0
        for title, key, _ in entries:
            x = die[0] + column * column_width
            y = die[1] - 3.0 - row_pitch * (row + 1)
            top.shapes(layers[key][0]).insert(db.DBox(x, y, x + 3.0, y + letter))
            shape = generator.text(title.upper(), layout.dbu, letter)
            column += math.ceil((5.0 + shape.bbox().width() * layout.dbu) / column_width)
            top.shapes(text).insert(shape.moved(round((x + 4.0) / layout.dbu), round(y / layout.dbu)))
    rows_used = len(legend_rows)
    note_y = die[1] - 3.0 - row_pitch * (rows_used + 1)
    note = ("LOGIC CELLS TAKE THE COLOUR OF THE NEAREST NAMED CELL THEY FEED, OUTPUT PORT CELLS THAT OF "
            "THEIR DRIVERS")
    top.shapes(text).insert(generator.text(note, layout.dbu, letter * 0.8).moved(
        round(die[0] / layout.dbu), round(note_y / layout.dbu)))

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.clear_layers()
    # The spare groups are drawn over the cells.
    drawn = [item for item in layers.items() if item[0] != "spare"]
    drawn += [item for item in layers.items() if item[0] == "spare"]
    for key, (index, colour) in drawn + [("outline", (outline, 0x000000)), ("text", (text, TEXT_COLOUR))]:
        node = lay.LayerPropertiesNode()
        info = layout.get_info(index)
        node.source = f"{info.layer}/{info.datatype}"
        node.fill_color = colour
        node.frame_color = 0xffffff if key == "spare" else (0x000000 if key == "macro" else colour)
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    margin = 1.0
    area = db.DBox(die[0] - margin, note_y - margin, die[2] + margin, die[3] + margin)
    height = round(arguments.width * area.height() / area.width())
    view.save_image_with_options(arguments.picture, arguments.width, height, 0, 1, 0, area, False)
    print(f"Picture written to {arguments.picture} ({arguments.width} x {height} px)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
