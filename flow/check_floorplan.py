#!/usr/bin/env python3
import argparse
import re
import statistics
import sys
from collections import defaultdict

# TARGETS
ASPECT_RATIO = 4.0
ASPECT_TOLERANCE = 0.02
DIE_AREA_RANGE = (15370.0, 15380.0)   # um2, locked at RTL freeze
THIRD_SPREAD = 10.0            # points that a third may differ from the whole
SIGNAL_LAYERS = ("M2", "M7")
PIN_LAYERS = {"M4", "M6"}
FORBIDDEN_LAYERS = {"M8", "M9", "V7", "V8", "Pad"}
SCAN_CHAINS = {"core_clk": 8, "pclk": 1}
EAST_PORTS = re.compile(r"^(retire_|fallback)")
GROUP_NAME = re.compile(r"(?:^|\.)[^.]*group[^.]*\[(\d+)\]")
UNIT_NAME = re.compile(r"(?:^|\.)[^.]*unit[^.]*\[(\d+)\]")
PAIR_NAME = re.compile(r"\[(\d+)\]")
TRACK_SNAP_UM = 0.048
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")
READ_REGISTER_REACH = 10.0      # um from a macro's read data pin to its register
# A port's buffer, or a clock port's root buffer, stands on the free site nearest its pin, within 3 um of
# the core's edge; port nets of 10 to 38 um had moved the hand-off model's arcs by up to 1.14 ps.
PORT_REACH = 5.0                # um from a pin to its port's one cell

# SPARE CELLS
SPARE_KINDS = {"flop0": "SDFH", "flop1": "SDFH", "nand0": "NAND2", "nand1": "NAND2", "nor0": "NOR2",
               "nor1": "NOR2", "inv0": "INV", "inv1": "INV", "xor0": "XOR2", "aoi0": "AOI22", "buf0": "BUF",
               "tie": "TIELO"}
SPARE_FLAVOURS = {"R", "L"}
SPARE_REACH = 23.0             # um, core cell centre to the nearest group centre
SPARE_WATCH = 20.0             # um, cells farther out are counted
SPARE_SETTINGS = ("SPARE_PREFIX", "SPARE_COLUMNS", "SPARE_ROWS", "SPARE_DENSE_REGISTERS", "SPARE_FLAVOUR",
                  "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y", "TECH_LEF", "SC_LEF")
CELL_MASTER = re.compile(r"^([A-Z0-9]+?)x[0-9p]+[a-z]*_ASAP7_75t_([A-Z]+)$")
NOT_FUNCTION = re.compile(r"^(TAPCELL|FILLER|FILLCELL|DECAP)")
DENSE_NAME = re.compile(r"^u_core\.(g_unit\[[0-9]+\]|u_retire|u_counters)\.")
MEMORY_PAIR = re.compile(r"(?:^|\.)g_pair\[(\d+)\]")
SPARE_CLOCK = "core_clk"


def read_settings(path):
    settings = {}
    unread = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = re.match(r"^([A-Z_0-9]+): ?(.*)$", line.rstrip("\n"))
            if match:
                settings[match.group(1)] = match.group(2).strip()
            elif line.strip():
                unread.append(f"{path}:{number} '{line.strip()[:40]}'")
    return settings, unread


def covered_share(box, keepouts):
    left, bottom, right, top = box
    clipped = [(max(x0, left), max(y0, bottom), min(x1, right), min(y1, top)) for x0, y0, x1, y1 in keepouts]
    clipped = [item for item in clipped if item[0] < item[2] and item[1] < item[3]]
    edges = sorted({value for item in clipped for value in (item[0], item[2])})
    area = 0.0
    for x0, x1 in zip(edges, edges[1:]):
        spans = sorted((item[1], item[3]) for item in clipped if item[0] <= x0 and item[2] >= x1)
        length = 0.0
        reach = None
        for y0, y1 in spans:
            if reach is None or y0 > reach:
                length += y1 - y0
                reach = y1
            elif y1 > reach:
                length += y1 - reach
                reach = y1
        area += (x1 - x0) * length
    return area / ((right - left) * (top - bottom))


def faults(problems):
    if not problems:
        return ""
    return f"; {len(problems)} fault{'' if len(problems) == 1 else 's'}: " + ", ".join(problems[:6])


def tokens(path):
    with open(path) as handle:
        for line in handle:
            if line.lstrip().startswith("#"):
                continue
            for token in line.split():
                yield token


class Library:
    def __init__(self):
        self.size = {}
        self.kind = {}
        self.pins = defaultdict(dict)
        self.pin_origin = defaultdict(dict)
        self.layers = []

    def read(self, path):
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                keyword = words[0]
                if keyword == "MACRO":
                    macro = words[1]
                elif keyword == "LAYER" and macro is None and len(words) == 2:
                    self.layers.append(words[1])
                elif macro and keyword == "CLASS" and pin is None:
                    self.kind[macro] = words[1]
                elif macro and keyword == "SIZE":
                    self.size[macro] = (float(words[1]), float(words[3]))
                elif macro and keyword == "PIN":
                    pin = words[1]
                elif macro and pin and keyword == "DIRECTION":
                    self.pins[macro][pin] = words[1]
                elif macro and pin and keyword == "RECT" and pin not in self.pin_origin[macro]:
                    self.pin_origin[macro][pin] = (float(words[1]), float(words[2]))
                elif keyword == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None


class Design:
    SIMPLE = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY", "TRACKS", "GCELLGRID"}
    SKIPPED = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "STYLES", "REGIONS", "GROUPS", "BLOCKAGES",
               "FILLS", "SLOTS", "SCANCHAINS"}
    PARSED = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS"}

    def __init__(self, path):
        self.path = path
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.status = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = set()
        self.unread = []
        self.read(path)

    def read(self, path):
        stream = tokens(path)
        ended = False
        for token in stream:
            if token == "END":
                if next(stream, None) == "DESIGN":
                    ended = True
                    break
                self.unread.append("END outside a section")
            elif token == "UNITS":
                fields = self.statement(stream)
                try:
                    self.units = int(fields[2])
                except (IndexError, ValueError):
                    self.unread.append("UNITS " + " ".join(fields))
            elif token == "DIEAREA":
                fields = self.statement(stream)
                values = [item for item in fields if item not in "()"]
                if len(values) == 4 and all(re.match(r"^-?\d+$", value) for value in values):
                    self.die = [int(value) for value in values]
                else:
                    self.unread.append("DIEAREA " + " ".join(fields))
            elif token == "ROW":
                fields = self.statement(stream)
                try:
                    x, y = int(fields[2]), int(fields[3])
                    count = int(fields[fields.index("DO") + 1])
                    step = int(fields[fields.index("STEP") + 1])
                    self.rows.append((x, y, x + count * step))
                except (IndexError, ValueError):
                    self.unread.append("ROW " + " ".join(fields))
            elif token in self.SIMPLE:
                self.statement(stream)
            elif token in self.SKIPPED:
                for item in stream:
                    if item == "END" and next(stream, None) == token:
                        break
            elif token in self.PARSED:
                self.section(token, stream)
            else:
                self.unread.append(f"{token} {' '.join(self.statement(stream))[:60]}")
        if not ended:
            self.unread.append("no END DESIGN")
        self.unread = [f"{path}: {line}" for line in self.unread]

    def statement(self, stream):
        fields = []
        for item in stream:
            if item == ";":
                return fields
            fields.append(item)
        self.unread.append("file ends inside a statement")
        return fields

    def section(self, name, stream):
        header = self.statement(stream)
        declared = int(header[0]) if len(header) == 1 and header[0].isdigit() else None
        if declared is None:
            self.unread.append(f"{name} {' '.join(header)}")
        read = 0
        for token in stream:
            if token == "END":
                if next(stream, None) != name:
                    self.unread.append(f"{name} closed by another END")
                break
            fields = self.statement(stream)
            if token != "-" or not fields:
                self.unread.append(f"{name}: {token} {' '.join(fields)[:60]}")
                continue
            try:
                getattr(self, "_" + name.lower())(fields)
                read += 1
            except (IndexError, ValueError):
                self.unread.append(f"{name}: - {' '.join(fields)[:60]}")
        if declared is not None and read != declared:
            self.unread.append(f"{name} holds {read} statements read of {declared}")

    def _components(self, statement):
        name, master = statement[0], statement[1]
        place = None
        for index, item in enumerate(statement):
            if item in ("PLACED", "FIXED", "COVER"):
                if statement[index + 1] != "(" or statement[index + 4] != ")":
                    raise ValueError(name)
                place = (int(statement[index + 2]), int(statement[index + 3]), statement[index + 5])
                self.status[name] = item
        self.components[name] = (master, place)

    def _pins(self, statement):
        name = statement[0]
        pin = {"layers": set(), "place": None, "direction": None, "use": None}
        for index, item in enumerate(statement):
            if item == "LAYER":
                pin["layers"].add(statement[index + 1])
            elif item in ("PLACED", "FIXED", "COVER"):
                pin["place"] = (int(statement[index + 2]), int(statement[index + 3]))
            elif item == "DIRECTION":
                pin["direction"] = statement[index + 1]
            elif item == "USE":
                pin["use"] = statement[index + 1]
        self.pins.setdefault(name, pin)
        if pin is not self.pins[name]:
            self.pins[name]["layers"] |= pin["layers"]

    def _nets(self, statement):
        name = statement[0]
        members = []
        index = 1
        while index < len(statement) and statement[index] == "(":
            if statement[index + 3] != ")":
                raise ValueError(name)
            members.append((statement[index + 1], statement[index + 2]))
            index += 4
        if index < len(statement) and statement[index] != "+":
            raise ValueError(name)
        self.nets[name] = members
        for position, item in enumerate(statement):
            if item in ("ROUTED", "NEW", "FIXED") and position + 1 < len(statement):
                self.special_layers.add(statement[position + 1])

    def _specialnets(self, statement):
        for position, item in enumerate(statement):
            if item in ("ROUTED", "NEW", "FIXED", "LAYER") and position + 1 < len(statement):
                self.special_layers.add(statement[position + 1])


class Checker:
    def __init__(self, design, library, settings):
        self.design = design
        self.library = library
        self.settings = settings
        self.results = []
        scale = design.units
        self.die = [value / scale for value in design.die] if design.die else None
        if design.rows:
            self.core = [
                min(row[0] for row in design.rows) / scale,
                min(row[1] for row in design.rows) / scale,
                max(row[2] for row in design.rows) / scale,
                (max(row[1] for row in design.rows) / scale) + self.row_height(),
            ]
        else:
            self.core = None

    def row_height(self):
        for master, (width, height) in self.library.size.items():
            if self.library.kind.get(master) == "CORE":
                return height
        return 0.27

    def record(self, name, passed, figure):
        self.results.append((name, passed, figure))

    def rectangle(self, name):
        master, place = self.design.components[name]
        width, height = self.library.size[master]
        if place[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = place[0] / self.design.units, place[1] / self.design.units
        return x, y, x + width, y + height

    def macros(self):
        return sorted(name for name, (master, _) in self.design.components.items()
                      if self.library.kind.get(master) == "BLOCK")

    def outline(self):
        width = self.die[2] - self.die[0]
        height = self.die[3] - self.die[1]
        ratio = width / height
        self.record("outline 4:1, long edges east-west",
                    abs(ratio - ASPECT_RATIO) <= ASPECT_TOLERANCE * ASPECT_RATIO,
                    f"die {width:.2f} x {height:.2f} um, {ratio:.3f}:1")

        low, high = DIE_AREA_RANGE
        self.record("die area fixed at RTL freeze", low <= width * height <= high,
                    f"{width * height:.1f} um2, locked {low:,.0f} to {high:,.0f}")

        # fixed outline
        built = {"DIE_AREA": self.die, "CORE_AREA": self.core}
        wrong = []
        for name, box in built.items():
            setting = [float(value) for value in self.settings.get(name, "").split()]
            if len(setting) != 4 or max(abs(a - b) for a, b in zip(setting, box)) > 0.0005:
                wrong.append(f"{name} '{self.settings.get(name, '')}'")
        self.record("die and core as set", not wrong,
                    "core " + " ".join(f"{value:.3f}" for value in self.core)
                    + (", differs from " + ", ".join(wrong) if wrong else ""))

    def utilization(self, placed):
        west, south, east, north = self.core
        third = (east - west) / 3
        bounds = [(west + index * third, west + (index + 1) * third) for index in range(3)]
        used = [0.0, 0.0, 0.0]
        for name, (master, place) in placed.components.items():
            if place is None or master not in self.library.size:
                continue
            kind = self.library.kind.get(master)
            if kind not in ("CORE", "BLOCK"):
                continue
            left, bottom, right, top = self.rectangle_in(placed, name)
            for index, (low, high) in enumerate(bounds):
                overlap = min(right, high) - max(left, low)
                if overlap > 0:
                    used[index] += overlap * (top - bottom)
        area = (east - west) * (north - south)
        overall = 100 * sum(used) / area
        thirds = [100 * value / (third * (north - south)) for value in used]
        density = 100 * float(self.settings.get("PLACE_DENSITY", "nan"))
        self.record("utilization after global placement, under the placement density",
                    overall <= density, f"{overall:.1f}% of {density:.0f}%")
        spread = max(abs(value - overall) for value in thirds)
        self.record("utilization by thirds west to east", spread <= THIRD_SPREAD,
                    " / ".join(f"{value:.1f}%" for value in thirds))

    def rectangle_in(self, design, name):
        master, place = design.components[name]
        width, height = self.library.size[master]
        if place[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = place[0] / design.units, place[1] / design.units
        return x, y, x + width, y + height

    def macro_placement(self):
        macros = self.macros()
        west, south, east, north = self.core
        wrong = [name for name in macros if self.design.components[name][1][2] != "N"]
        self.record("macros unrotated (R0)", macros and not wrong,
                    f"{len(macros)} macros" + (f", turned: {', '.join(wrong)}" if wrong else ""))

        # A macro may stand in from the edge by less than one M4 track pitch, which puts its pins on the
        # tracks and leaves no room for a row.
        edges = {}
        for name in macros:
            left, bottom, right, top = self.rectangle(name)
            if -0.001 < north - top < TRACK_SNAP_UM:
                edges[name] = "north"
            elif -0.001 < bottom - south < TRACK_SNAP_UM:
                edges[name] = "south"
            else:
                edges[name] = "inside"
        loose = [name for name, edge in edges.items() if edge == "inside"]
        self.record("macros flush with the north or south core edge", not loose,
                    ", ".join(loose) if loose else "all flush")

        pairs = defaultdict(list)
        for name in macros:
            match = PAIR_NAME.search(name.replace("\\", ""))
            pairs[int(match.group(1)) if match else -1].append(name)
        order = sorted(pairs, key=lambda index: min(self.rectangle(name)[0] for name in pairs[index]))
        sides = []
        for index in order:
            members = pairs[index]
            side = {edges[name] for name in members}
            sides.append(side.pop() if len(side) == 1 and len(members) == 2 else "split")
        alternate = all(side in ("north", "south") for side in sides) and all(
            first != second for first, second in zip(sides, sides[1:]))
        self.record("memory pairs alternate north and south", alternate,
                    " ".join(f"{index}:{side}" for index, side in zip(order, sides)))

        groups = len(pairs) + 2
        zone = (east - west) / groups
        outside = []
        for index in order:
            left = min(self.rectangle(name)[0] for name in pairs[index])
            right = max(self.rectangle(name)[2] for name in pairs[index])
            if left < west + zone - 1.0 or right > east - zone + 1.0:
                outside.append(str(index))
        self.record("memory pairs beside groups 1 to G-2", not outside,
                    f"zone {zone:.1f} um" + (f", outside: pair {' '.join(outside)}" if outside else ""))

        halo_x = float(self.settings.get("MACRO_ROWS_HALO_X", "0"))
        halo_y = float(self.settings.get("MACRO_ROWS_HALO_Y", "0"))
        intruders = 0
        boxes = [self.rectangle(name) for name in macros]
        for name, (master, place) in self.design.components.items():
            if place is None or self.library.kind.get(master) != "CORE":
                continue
            left, bottom, right, top = self.rectangle(name)
            for box_left, box_bottom, box_right, box_top in boxes:
                if (left < box_right + halo_x - 0.001 and right > box_left - halo_x + 0.001
                        and bottom < box_top + halo_y - 0.001 and top > box_bottom - halo_y + 0.001):
                    intruders += 1
                    break
        self.record("keep-out around macros", halo_x > 0 and halo_y > 0 and intruders == 0,
                    f"halo {halo_x:g} x {halo_y:g} um, {intruders} cells inside")

    def read_registers(self):
        design = self.design
        macros = set(self.macros())
        worst = 0.0
        count = 0
        for net, members in design.nets.items():
            sources = [(inst, pin) for inst, pin in members if inst in macros
                       and self.library.pins[design.components[inst][0]].get(pin) == "OUTPUT"]
            if not sources:
                continue
            macro, pin = sources[0]
            master, place = design.components[macro]
            offset_x, offset_y = self.library.pin_origin[master][pin]
            pin_x = place[0] / design.units + offset_x
            pin_y = place[1] / design.units + offset_y
            for inst, load in members:
                if load == "D" and design.components[inst][0].startswith("SDF"):
                    left, bottom, right, top = self.rectangle(inst)
                    distance = abs(pin_x - right) + abs(pin_y - (bottom + top) / 2)
                    worst = max(worst, distance)
                    count += 1
        self.record("read registers at the macro pins", count > 0 and worst <= READ_REGISTER_REACH,
                    f"{count} registers, farthest {worst:.1f} um from its pin")

    def spine(self, placed):
        positions = defaultdict(list)
        for name, (master, place) in placed.components.items():
            if place is None:
                continue
            plain = name.replace("\\", "")
            group = GROUP_NAME.search(plain)
            unit = UNIT_NAME.search(plain)
            if group:
                positions[("group", int(group.group(1)))].append(place[0] / placed.units)
            elif unit:
                positions[("unit", int(unit.group(1)))].append(place[0] / placed.units)
        groups = sorted(index for kind, index in positions if kind == "group")
        medians = [statistics.median(positions[("group", index)]) for index in groups]
        ordered = len(groups) >= 2 and all(a < b for a, b in zip(medians, medians[1:]))
        self.record("check groups in order west to east", ordered,
                    " ".join(f"g{index}:{median:.0f}" for index, median in zip(groups, medians)))

        text = []
        for kind, index in sorted(positions):
            if kind == "unit":
                median = statistics.median(positions[(kind, index)])
                text.append(f"u{index}:{median:.0f}")
        self.record("unit positions", None, " ".join(text))

    def pin_sides(self):
        west, south, east, north = self.die
        wrong = []
        layers = set()
        for name, pin in self.design.pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            if pin["place"] is None:
                wrong.append(f"{name} unplaced")
                continue
            x, y = (value / self.design.units for value in pin["place"])
            distance = {"west": x - west, "east": east - x, "south": y - south, "north": north - y}
            side = min(distance, key=distance.get)
            expected = "east" if EAST_PORTS.match(name) else "west"
            if side != expected:
                wrong.append(f"{name} {side}")
            layers |= pin["layers"]
            if not pin["layers"] <= PIN_LAYERS:
                wrong.append(f"{name} on {' '.join(sorted(pin['layers']))}")
        count = sum(1 for pin in self.design.pins.values() if pin["use"] not in ("POWER", "GROUND"))
        self.record("signal pins west and east on M4 and M6", count > 0 and not wrong,
                    f"{count} pins on {' '.join(sorted(layers))}"
                    + (f", wrong: {', '.join(wrong[:8])}" if wrong else ""))

        supply = [name for name, pin in self.design.pins.items() if pin["use"] in ("POWER", "GROUND")]
        supply_layers = set()
        for name in supply:
            supply_layers |= self.design.pins[name]["layers"]
        self.record("supply pins on M7", bool(supply) and supply_layers == {"M7"},
                    f"{' '.join(sorted(supply))} on {' '.join(sorted(supply_layers))}")

    def port_cells(self):
        cells_of = {}
        for net, members in self.design.nets.items():
            for inst, pin in members:
                if inst == "PIN":
                    cells_of[pin] = [member for member in members if member[0] != "PIN"]
        worst, worst_name, count = 0.0, "-", 0
        far, several, unused = [], [], []
        for name, pin in sorted(self.design.pins.items()):
            if pin["use"] in ("POWER", "GROUND"):
                continue
            cells = cells_of.get(name, [])
            if pin["place"] is None or not cells:
                unused.append(name)
                continue
            if len(cells) > 1:
                several.append(name)
                continue
            left, bottom, right, top = self.rectangle(cells[0][0])
            x, y = (value / self.design.units for value in pin["place"])
            distance = max(left - x, 0.0, x - right) + max(bottom - y, 0.0, y - top)
            count += 1
            if distance > worst:
                worst, worst_name = distance, f"{name} to {cells[0][0]}"
            if distance > PORT_REACH:
                far.append(f"{name} {distance:.1f} um")
        self.record(f"each port's one cell within {PORT_REACH:.0f} um of its pin", count > 0 and not far,
                    f"{count} ports, farthest {worst:.2f} um ({worst_name})"
                    + (f"; {len(far)} beyond: {', '.join(far[:6])}" if far else "")
                    + f"; on several cells, not judged: {', '.join(several) if several else 'none'}"
                    + f"; on no cell or unplaced: {len(unused)}")

    def routing_layers(self):
        low = self.settings.get("MIN_ROUTING_LAYER")
        high = self.settings.get("MAX_ROUTING_LAYER")
        self.record("signal routing layers", (low, high) == SIGNAL_LAYERS, f"{low} to {high}")
        used = set(self.design.special_layers)
        for pin in self.design.pins.values():
            used |= pin["layers"]
        above = used & FORBIDDEN_LAYERS
        defined = set(self.library.layers) & FORBIDDEN_LAYERS
        self.record("nothing above M7", not above and not defined,
                    f"layers in use: {' '.join(sorted(used))}"
                    + (f"; technology still defines {' '.join(sorted(defined))}" if defined else ""))

    def scan(self):
        design = self.design
        library = self.library
        driver = {}
        loads = defaultdict(list)
        net_of = {}
        for net, members in design.nets.items():
            for inst, pin in members:
                if inst == "PIN":
                    if design.pins.get(pin, {}).get("direction") == "INPUT":
                        driver[net] = ("PIN", pin)
                    continue
                master = design.components[inst][0]
                net_of[(inst, pin)] = net
                direction = library.pins[master].get(pin)
                if direction == "OUTPUT":
                    driver[net] = (inst, pin)
                elif direction == "INPUT":
                    loads[net].append((inst, pin))

        def master(inst):
            return design.components[inst][0]

        def clock_of(inst):
            net = net_of.get((inst, "CLK"))
            for _ in range(64):
                source = driver.get(net)
                if source is None:
                    return None
                cell, pin = source
                if cell == "PIN":
                    return pin
                if master(cell).startswith("ICG"):
                    net = net_of.get((cell, "CLK"))
                elif PASS_THROUGH.match(master(cell)):
                    net = net_of.get((cell, "A"))
                else:
                    return None
            return None

        # The spare flops are on no chain, because their outputs stay open.
        spare = self.settings.get("SPARE_PREFIX") or None
        flops = [inst for inst, (cell, _) in design.components.items()
                 if cell.startswith("SDF") and not (spare and inst.startswith(spare))]
        plain = [inst for inst, (cell, _) in design.components.items()
                 if cell.startswith("DFF") and "RESETN" not in library.pins[cell]]
        self.record("every flop but the reset synchronizers scanned", flops and not plain,
                    f"{len(flops)} scan flops" + (f", {len(plain)} plain, such as {plain[0]}" if plain else ""))

        clocks = {inst: clock_of(inst) for inst in flops}
        registers = dict(clocks)
        for inst, (cell, _) in design.components.items():
            if cell.startswith("DFF"):
                registers[inst] = clock_of(inst)

        def first_stage(inst):
            net = net_of.get((inst, "D"))
            for _ in range(4):
                source = driver.get(net)
                if source is None or source[0] == "PIN":
                    return False
                cell, _ = source
                if cell in registers:
                    return registers[cell] != clocks[inst]
                if not PASS_THROUGH.match(master(cell)):
                    return False
                net = net_of.get((cell, "A"))
            return False

        def follow(net):
            # scan inputs reached from a net through buffers and inverters
            found = []
            queue = [net]
            seen = set()
            while queue:
                current = queue.pop()
                if current in seen:
                    continue
                seen.add(current)
                for inst, pin in loads.get(current, []):
                    if pin == "SI":
                        found.append(inst)
                    elif PASS_THROUGH.match(master(inst)):
                        output = next((net_of[(inst, name)] for name, direction in
                                       library.pins[master(inst)].items()
                                       if direction == "OUTPUT" and (inst, name) in net_of), None)
                        if output:
                            queue.append(output)
            return found

        def reaches_port(net, port):
            queue = [net]
            seen = set()
            while queue:
                current = queue.pop()
                if current in seen:
                    continue
                seen.add(current)
                if ("PIN", port) in [(kind, name) for kind, name in design.nets.get(current, [])]:
                    return True
                for inst, pin in loads.get(current, []):
                    if PASS_THROUGH.match(master(inst)):
                        for name, direction in library.pins[master(inst)].items():
                            if direction == "OUTPUT" and (inst, name) in net_of:
                                queue.append(net_of[(inst, name)])
            return False

        port_net = {}
        for net, members in design.nets.items():
            for inst, pin in members:
                if inst == "PIN":
                    port_net[pin] = net

        chains = []
        problems = []
        visited = set()
        index = 0
        while f"scan_in[{index}]" in design.pins:
            start = port_net.get(f"scan_in[{index}]")
            chain = []
            net = start
            while net is not None:
                following = [inst for inst in follow(net) if inst not in visited]
                if not following:
                    break
                if len(following) > 1:
                    problems.append(f"chain {index} forks")
                    break
                inst = following[0]
                visited.add(inst)
                chain.append(inst)
                net = net_of.get((inst, "QN"))
            if not chain:
                problems.append(f"chain {index} is empty")
            elif not reaches_port(net_of.get((chain[-1], "QN")), f"scan_out[{index}]"):
                problems.append(f"chain {index} does not reach scan_out[{index}]")
            chain_clocks = {clocks[inst] for inst in chain}
            if len(chain_clocks) != 1:
                problems.append(f"chain {index} crosses clocks {sorted(map(str, chain_clocks))}")
            if chain and first_stage(chain[-1]):
                problems.append(f"chain {index} ends on a synchronizer first stage")
            chains.append((index, chain_clocks.pop() if len(chain_clocks) == 1 else None, len(chain)))
            index += 1

        missing = len(flops) - len(visited)
        if missing:
            problems.append(f"{missing} scan flops on no chain")
        counts = defaultdict(list)
        for _, clock, length in chains:
            counts[clock].append(length)
        expected = {clock: count for clock, count in SCAN_CHAINS.items()}
        found = {clock: len(lengths) for clock, lengths in counts.items()}
        if found != expected:
            problems.append(f"chains by clock {found}, expected {expected}")
        for clock, lengths in counts.items():
            if max(lengths) - min(lengths) > 1:
                problems.append(f"{clock} chains unbalanced, {min(lengths)} to {max(lengths)}")
        setting = self.settings.get("SCAN_CHAINS", "")
        if setting.split() != [str(item) for pair in SCAN_CHAINS.items() for item in pair]:
            problems.append(f"SCAN_CHAINS setting is '{setting}'")
        summary = ", ".join(f"{clock}: {len(lengths)} of {min(lengths)}-{max(lengths)}"
                            for clock, lengths in sorted(counts.items(), key=lambda item: str(item[0])))
        self.record("scan chains by clock, balanced, ends clear of synchronizers",
                    not problems, summary + ("; " + "; ".join(problems[:6]) if problems else ""))

    def read_in_full(self, designs, unread):
        problems = list(unread)
        for design in designs:
            problems += design.unread
            strange = sorted({master for master, _ in design.components.values()
                              if master not in self.library.size})
            if strange:
                problems.append(f"{design.path}: masters not in the LEF: {' '.join(strange[:4])}")
        figure = ", ".join(f"{design.path.split('/')[-1]} {len(design.components)} components "
                           f"{len(design.nets)} nets" for design in designs)
        if problems:
            figure += f"; {len(problems)} unread: " + "; ".join(problems[:4])
        self.record("design and settings read in full", not problems, figure)

    def connections(self):
        net_of = {}
        driver = defaultdict(list)
        for net, members in self.design.nets.items():
            for inst, pin in members:
                if inst == "PIN":
                    if self.design.pins.get(pin, {}).get("direction") == "INPUT":
                        driver[net].append(("PIN", pin))
                    continue
                net_of[(inst, pin)] = net
                master = self.design.components.get(inst, ("",))[0]
                if self.library.pins.get(master, {}).get(pin) == "OUTPUT":
                    driver[net].append((inst, pin))
        return net_of, driver

    def clock_source(self, net, net_of, driver):
        for _ in range(64):
            sources = driver.get(net, [])
            if len(sources) != 1:
                return None
            inst, pin = sources[0]
            if inst == "PIN":
                return pin
            master = self.design.components[inst][0]
            if master.startswith("ICG"):
                net = net_of.get((inst, "CLK"))
            elif PASS_THROUGH.match(master):
                net = net_of.get((inst, "A"))
            else:
                return None
        return None

    def pair_keepouts(self, halo_x, halo_y):
        pairs = defaultdict(list)
        problems = []
        for name in self.macros():
            match = MEMORY_PAIR.search(name.replace("\\", ""))
            if match:
                pairs[int(match.group(1))].append(self.rectangle(name))
            else:
                problems.append(f"macro {name} in no pair")
        keepouts = []
        for index, boxes in sorted(pairs.items()):
            if len(boxes) != 2:
                problems.append(f"pair {index} has {len(boxes)} macros")
            keepouts.append((min(box[0] for box in boxes) - halo_x, min(box[1] for box in boxes) - halo_y,
                             max(box[2] for box in boxes) + halo_x, max(box[3] for box in boxes) + halo_y))
        return keepouts, problems

    def spares(self, used_allowed=False):
        design = self.design
        library = self.library
        settings = self.settings

        # settings
        try:
            missing = [name for name in SPARE_SETTINGS if not settings.get(name)]
            if missing:
                raise ValueError("missing " + " ".join(missing))
            prefix = settings["SPARE_PREFIX"]
            flavour = settings["SPARE_FLAVOUR"]
            columns = int(settings["SPARE_COLUMNS"])
            rows = int(settings["SPARE_ROWS"])
            dense = int(settings["SPARE_DENSE_REGISTERS"])
            halo_x = float(settings["MACRO_ROWS_HALO_X"])
            halo_y = float(settings["MACRO_ROWS_HALO_Y"])
            core = self.core or [float(value) for value in settings.get("CORE_AREA", "").split()]
            if len(core) != 4 or columns < 1 or rows < 1:
                raise ValueError(f"core {core}, grid {columns} x {rows}")
        except ValueError as error:
            self.record("spare settings", False, str(error))
            return
        self.record("spare settings", flavour in SPARE_FLAVOURS,
                    f"prefix {prefix}, {columns} x {rows} bins, flavour {flavour}, halo {halo_x:g} x {halo_y:g} um")

        # groups and their cells
        name_pattern = re.compile("^" + re.escape(prefix) + r"(\d{2,})_([a-z0-9]+)$")
        groups = defaultdict(dict)
        problems = []
        flavours = defaultdict(int)
        for name, (master, place) in sorted(design.components.items()):
            if not name.startswith(prefix):
                continue
            match = name_pattern.match(name)
            if not match or match.group(2) not in SPARE_KINDS:
                problems.append(f"unexpected {name}")
                continue
            kind = match.group(2)
            groups[match.group(1)][kind] = name
            cell = CELL_MASTER.match(master)
            if not cell or cell.group(1) != SPARE_KINDS[kind] or cell.group(2) not in SPARE_FLAVOURS:
                problems.append(f"{name} is {master}")
            elif master not in library.size or place is None:
                problems.append(f"{name} {master} unplaced or not in the LEF")
            elif design.status.get(name) != "FIXED":
                problems.append(f"{name} is not fixed")
            else:
                flavours[cell.group(2)] += 1
        for number, cells in sorted(groups.items()):
            lacking = sorted(set(SPARE_KINDS) - set(cells))
            if lacking:
                problems.append(f"{prefix}{number} lacks {' '.join(lacking)}")
        count = sum(len(cells) for cells in groups.values())
        function = [name for name, (master, _) in design.components.items()
                    if library.kind.get(master) == "CORE" and not name.startswith(prefix)
                    and not NOT_FUNCTION.match(master)]
        share = 100 * count / len(function) if function else 0.0
        self.record("spare groups complete, each cell of its kind and fixed, no SLVT", bool(groups) and not problems,
                    f"{len(groups)} groups, {count} cells "
                    f"({', '.join(f'{number} {tag}' for tag, number in sorted(flavours.items()))}), "
                    f"{share:.1f}% of {len(function)} function cells"
                    + faults(problems))

        # ties and open outputs
        # After a metal-only fix, a spare whose input has left the tie net or whose output drives a net
        # is in use, and its group no longer counts as complete.
        net_of, driver = self.connections()
        used = {}
        for number, cells in sorted(groups.items()):
            low = f"{prefix}{number}_low"
            for kind, name in sorted(cells.items()):
                if kind == "tie":
                    continue
                master = design.components[name][0]
                wired = [f"{pin} {net_of.get((name, pin))}"
                         for pin, direction in sorted(library.pins.get(master, {}).items())
                         if pin != "CLK" and ((direction == "INPUT" and net_of.get((name, pin)) != low)
                                              or (direction == "OUTPUT" and net_of.get((name, pin)) is not None))]
                if wired:
                    used[name] = (number, kind, wired)
        touched = sorted({number for number, _, _ in used.values()})
        if used_allowed:
            self.record("spares in use", None,
                        "; ".join(f"{name} ({', '.join(wired)})" for name, (_, _, wired) in sorted(used.items()))
                        or "none")
            self.record("spares left in the groups in use", None,
                        "; ".join(f"{prefix}{number}: " + " ".join(sorted(kind for kind, name in groups[number].items()
                                                                          if name not in used and kind != "tie"))
                                  for number in touched) or "none")
        problems = []
        tied = 0
        clocked = 0
        for number, cells in sorted(groups.items()):
            if used_allowed and number in touched:
                continue
            low = f"{prefix}{number}_low"
            members = set(cells.values())
            if low not in design.nets:
                problems.append(f"{low} missing")
            else:
                for inst, pin in design.nets[low]:
                    if inst not in members:
                        problems.append(f"{low} reaches {inst} {pin}")
                sources = driver.get(low, [])
                if sources != [(cells.get("tie"), "L")]:
                    problems.append(f"{low} driven by "
                                    + (", ".join(f"{inst} {pin}" for inst, pin in sources) or "nothing"))
            for kind, name in sorted(cells.items()):
                master = design.components[name][0]
                for pin, direction in sorted(library.pins.get(master, {}).items()):
                    net = net_of.get((name, pin))
                    if direction == "INPUT" and pin == "CLK" and kind.startswith("flop"):
                        if net is None or net == low:
                            problems.append(f"{name} CLK on {net or 'no net'}")
                        elif self.clock_source(net, net_of, driver) != SPARE_CLOCK:
                            problems.append(f"{name} CLK on {net}, not from {SPARE_CLOCK}")
                        else:
                            clocked += 1
                    elif direction == "INPUT":
                        if net != low:
                            problems.append(f"{name} {pin} on {net or 'no net'}")
                        else:
                            tied += 1
                    elif direction == "OUTPUT" and not (kind == "tie" and pin == "L"):
                        if net is not None:
                            problems.append(f"{name} {pin} drives {net}")
                    elif direction == "OUTPUT" and net != low:
                        problems.append(f"{name} L on {net or 'no net'}")
        self.record("spare inputs tied to the group's low net, outputs open"
                    + (", in every group not in use" if used_allowed else ""), bool(groups) and not problems,
                    f"{tied} inputs tied, {clocked} flop clocks from {SPARE_CLOCK}"
                    + (f", {len(groups) - len(touched)} complete groups of {len(groups)}" if used_allowed else "")
                    + faults(problems))

        # grid
        centres = {}
        for number, cells in groups.items():
            boxes = [self.rectangle(name) for name in cells.values()
                     if design.components[name][1] and design.components[name][0] in library.size]
            if boxes:
                centres[number] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                                   (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
        west, south, east, north = core
        width = (east - west) / columns
        height = (north - south) / rows

        def bin_of(x, y):
            if not (west <= x <= east and south <= y <= north):
                return None
            return min(columns - 1, int((x - west) / width)), min(rows - 1, int((y - south) / height))

        held = defaultdict(list)
        for number, (x, y) in centres.items():
            held[bin_of(x, y)].append(number)
        keepouts, problems = self.pair_keepouts(halo_x, halo_y)
        exempt = []
        free = 0
        for row in range(rows):
            for column in range(columns):
                box = (west + column * width, south + row * height,
                       west + (column + 1) * width, south + (row + 1) * height)
                covered = covered_share(box, keepouts)
                if covered >= 0.5:
                    exempt.append(covered)
                    continue
                free += 1
                if not held[(column, row)]:
                    problems.append(f"bin ({column},{row}) at {box[0]:.1f}-{box[2]:.1f}, {box[1]:.1f}-{box[3]:.1f} um "
                                    f"{100 * covered:.0f}% covered, empty")
        self.record("spare groups in every bin outside the pair keep-outs", free > 0 and not problems,
                    f"bins {width:.2f} x {height:.2f} um, {free} free, {len(exempt)} at least half under "
                    f"{len(keepouts)} pair keep-outs"
                    + (f" ({100 * min(exempt):.1f}% to {100 * max(exempt):.1f}%)" if exempt else "")
                    + ("; " + ", ".join(problems[:6]) if problems else ""))

        # reach
        worst = (-1.0, None, None)
        beyond = 0
        unplaced = 0
        points = [(x, y, number) for number, (x, y) in sorted(centres.items())
                  if not (used_allowed and number in touched)]
        for name in function if points else []:
            if design.components[name][1] is None:
                unplaced += 1
                continue
            left, bottom, right, top = self.rectangle(name)
            x, y = (left + right) / 2, (bottom + top) / 2
            distance, number = min((abs(x - group_x) + abs(y - group_y), number) for group_x, group_y, number in points)
            if distance > SPARE_WATCH:
                beyond += 1
            if distance > worst[0]:
                worst = (distance, name, number)
        distance, name, number = worst
        self.record(f"{'complete ' if used_allowed else ''}spare group within {SPARE_REACH:g} um of every core cell",
                    bool(points) and not unplaced and distance <= SPARE_REACH,
                    (f"farthest {distance:.2f} um, {name} to {prefix}{number}; "
                     f"{beyond} cells beyond {SPARE_WATCH:g} um" if name else "no groups or no cells")
                    + (f"; {unplaced} cells unplaced" if unplaced else ""))

        # dense bins
        registers = defaultdict(int)
        for name, (master, place) in design.components.items():
            if place and master.startswith(("SDF", "DFF")) and DENSE_NAME.match(name.replace("\\", "")):
                registers[bin_of(place[0] / design.units, place[1] / design.units)] += 1
        crowded = sorted(item for item, total in registers.items() if item and total >= dense)
        self.record(f"spare groups in bins of {dense} or more unit, retire and counter registers", None,
                    ", ".join(f"({column},{row}) {registers[(column, row)]} registers in "
                              f"{len(held[(column, row)])} group{'' if len(held[(column, row)]) == 1 else 's'}"
                              for column, row in crowded) or "none")


def main():
    parser = argparse.ArgumentParser(
        description="Holds the placed design and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed design")
    parser.add_argument("--global-placement", help="design after global placement")
    parser.add_argument("--settings", required=True, help="the flow's variables, NAME: value")
    parser.add_argument("--spares-only", action="store_true", help="check the spare cell groups alone")
    parser.add_argument("--ports-only", action="store_true", help="check the ports' cells alone")
    parser.add_argument("--spares-in-use", action="store_true",
                        help="a metal-only fix may use spares: name them, and hold the other groups complete")
    arguments = parser.parse_args()
    if arguments.spares_only and arguments.ports_only:
        parser.error("--spares-only and --ports-only exclude each other")
    if not (arguments.spares_only or arguments.ports_only) and not arguments.global_placement:
        parser.error("--global-placement is needed for the whole check")

    settings, unread = read_settings(arguments.settings)
    library = Library()
    lefs = [settings.get("TECH_LEF", "")] + settings.get("SC_LEF", "").split() \
        + settings.get("ADDITIONAL_LEFS", "").split()
    for path in lefs:
        if path:
            library.read(path)
    if not library.size:
        print("FAIL: no LEF read from the settings")
        return 1

    design = Design(arguments.def_file)
    checker = Checker(design, library, settings)
    if arguments.spares_only or arguments.ports_only:
        checker.read_in_full([design], unread)
    else:
        placed = Design(arguments.global_placement)
        checker.read_in_full([design, placed], unread)
        checker.outline()
        checker.utilization(placed)
        checker.macro_placement()
        checker.read_registers()
        checker.spine(placed)
        checker.pin_sides()
        checker.port_cells()
        checker.routing_layers()
        checker.scan()
    if arguments.ports_only:
        checker.port_cells()
    else:
        checker.spares(arguments.spares_in_use)

    width = max(len(name) for name, _, _ in checker.results)
    for name, passed, figure in checker.results:
        verdict = "INFO" if passed is None else "PASS" if passed else "FAIL"
        print(f"{verdict}  {name:<{width}}  {figure}")
    failed = sum(1 for _, passed, _ in checker.results if passed is False)
    passed = sum(1 for _, passed, _ in checker.results if passed)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
