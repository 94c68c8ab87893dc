#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tempfile
import time
from collections import defaultdict
from heapq import nsmallest
from itertools import islice

import klayout.db as db

METAL_MASKS = {f"V{number}" for number in range(1, 10)} | {f"M{number}" for number in range(2, 10)}
NEEDED_NAMES = METAL_MASKS | {"M1", "V0"}


class CompareError(Exception):
    pass


# LAYER MAP

def layer_names(lyt_path):
    try:
        with open(lyt_path) as lyt:
            pairs = re.findall(r"'(\w+) : (\d+)/\d+'", lyt.read())
    except OSError as error:
        raise CompareError(f"{lyt_path}: unreadable ({error.strerror})")
    names = {}
    for name, number in pairs:
        number = int(number)
        if names.get(number, name) != name:
            raise CompareError(f"{lyt_path}: layer {number} is named both {names[number]} and {name}")
        names[number] = name
    missing = sorted(NEEDED_NAMES - set(names.values()))
    if missing:
        raise CompareError(f"{lyt_path}: the layer map names no {', '.join(missing)}")
    return names


def layer_label(names, key):
    if key[0] == "undefined":
        return f"undefined cell {key[1]}"
    return f"{names.get(key[0], 'unnamed')} {key[0]}/{key[1]}"


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"{path}: unreadable ({error})")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CompareError(f"{path}: {len(tops)} top cells, expected one")
    return layout, tops[0]


# CANONICAL FORMS

def shape_set(shapes, where):
    polygons = [shape.polygon for shape in shapes.each(db.Shapes.SBoxes | db.Shapes.SPaths | db.Shapes.SPolygons)]
    texts = [(shape.text_string, str(shape.text_trans)) for shape in shapes.each(db.Shapes.STexts)]
    if len(polygons) + len(texts) != shapes.size():
        raise CompareError(f"{where} holds a shape that is neither a polygon, a path, a box nor a text")
    return frozenset(polygons), frozenset(texts)


def placement_key(instance):
    return str(instance.cell_inst).partition(" ")[2]


def placed_box(box, key):
    trans, _, array = key.partition(" [")
    placed = box.transformed(db.ICplxTrans.from_s(trans))

    # array of the form "[ax,ay*na;bx,by*nb]"
    for vector in array.rstrip("]").split(";") if array else []:
        step, count = vector.split("*")
        x, y = (int(value) * (int(count) - 1) for value in step.split(","))
        placed = db.Box(placed.left + min(x, 0), placed.bottom + min(y, 0),
                        placed.right + max(x, 0), placed.top + max(y, 0))
    return placed


class Table:
    def __init__(self):
        self.ids = {}
        self.values = []

    def id(self, value):
        number = self.ids.get(value)
        if number is None:
            number = self.ids[value] = len(self.values)
            self.values.append(value)
        return number


# LAYER CONTENT PER CELL
#
# Every cell gets, per layer, an id that two cells share exactly when their own shapes on that
# layer are the same set and their children with content on that layer sit at the same places.
# The ids ignore cell names, so renamed via cells compare equal.

class Stream:
    def __init__(self, path, tables):
        self.path = path
        self.layout, self.top = read_layout(path)
        self.shape_sets, self.place_sets, self.contents = tables
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[index] = (info.layer, info.datatype)
        self.own = {}
        self.groups = {}
        self.content = {}
        self.sample = {}
        self.names = {}
        self.indexes = {key: index for index, key in self.layers.items()}
        held = {}

        for cell_index in self.layout.each_cell_bottom_up():
            cell = self.layout.cell(cell_index)
            layers = set()

            # A cell that is placed but not defined (a macro without layout) counts as a layer of its
            # own, so its placements are compared and any change to them fails.
            if cell.is_ghost_cell():
                layers.add(("undefined", cell.name))

            for index, key in self.layers.items():
                shapes = cell.shapes(index)
                if shapes.is_empty():
                    continue
                layers.add(key)
                where = f"{path}: cell {cell.name} layer {key[0]}/{key[1]}"
                self.own[cell_index, key] = self.shape_sets.id(shape_set(shapes, where))

            places = defaultdict(set)
            for instance in cell.each_inst():
                places[instance.cell_index].add(placement_key(instance))
            children = {child: self.place_sets.id(frozenset(keys)) for child, keys in places.items()}
            for child in children:
                layers |= held[child]
            held[cell_index] = layers

            for key in layers:
                groups = {}
                for child, places_id in children.items():
                    content = self.content.get((child, key))
                    if content is None:
                        continue
                    if content in groups:
                        merged = self.place_sets.values[groups[content]] | self.place_sets.values[places_id]
                        places_id = self.place_sets.id(merged)
                    groups[content] = places_id
                own = self.own.get((cell_index, key), -1)
                content = self.contents.id((own, frozenset(groups.items())))
                self.content[cell_index, key] = content
                self.groups[cell_index, key] = groups
                self.sample.setdefault((key, content), cell_index)

        self.held = held[self.top.cell_index()]
        if not self.held:
            raise CompareError(f"{path}: {self.top.name} holds no shape")

    def own_shapes(self, cell_index, key):
        if (cell_index, key) not in self.own:
            return frozenset(), frozenset()
        return self.shape_sets.values[self.own[cell_index, key]]

    def places(self, places_id):
        return frozenset() if places_id is None else self.place_sets.values[places_id]

    def sample_name(self, key, content):
        if (key, content) not in self.names:
            self.names[key, content] = self.layout.cell(self.sample[key, content]).name
        return self.names[key, content]

    def top_content(self, key):
        return self.content.get((self.top.cell_index(), key))

    def child_box(self, key, content, place):
        if key not in self.indexes:
            return placed_box(db.Box(0, 0, 0, 0), place)
        return placed_box(self.layout.cell(self.sample[key, content]).bbox(self.indexes[key]), place)


# DIFFERENCES OF ONE LAYER

XOR_LIMIT = 10000


def lower_left(box):
    return (box.bottom, box.left)


def point_box(point):
    return db.Box(point.x, point.y, point.x, point.y)


class LayerDifference:
    def __init__(self, old, new, key):
        self.old = old
        self.new = new
        self.key = key
        self.shapes = 0
        self.instances = 0
        self.seen = {}

    # Returns the boxes of the differing shapes and instances in the coordinates of the cell pair,
    # at most one more than XOR_LIMIT of them.
    def walk(self, old_cell, new_cell):
        pair = (old_cell, new_cell)
        if pair in self.seen:
            return self.seen[pair]
        self.seen[pair] = []
        key = self.key
        boxes = []

        # own shapes
        old_polygons, old_texts = self.old.own_shapes(old_cell, key)
        new_polygons, new_texts = self.new.own_shapes(new_cell, key)
        polygons = old_polygons ^ new_polygons
        texts = sorted(old_texts ^ new_texts)
        self.shapes += len(polygons) + len(texts)
        boxes += [polygon.bbox() for polygon in islice(polygons, XOR_LIMIT + 1)]
        boxes += [point_box(db.Trans.from_s(trans).disp) for _, trans in texts[:XOR_LIMIT + 1]]

        # child instances
        old_groups = self.old.groups.get((old_cell, key), {})
        new_groups = self.new.groups.get((new_cell, key), {})
        removed = {}
        added = {}
        for content in set(old_groups) | set(new_groups):
            old_places = self.old.places(old_groups.get(content))
            new_places = self.new.places(new_groups.get(content))
            if old_places != new_places:
                removed[content] = set(old_places - new_places)
                added[content] = set(new_places - old_places)

        # Pair a removed and an added instance only when they sit at the same place and name the same
        # cell. That cell has changed and is walked itself, and any other pair is a replaced instance.
        both = set().union(*removed.values()) & set().union(*added.values())
        added_at = defaultdict(list)
        for content, places in added.items():
            for place in places & both:
                added_at[place].append(content)
        for content, places in removed.items():
            for place in sorted(places & both):
                name = self.old.sample_name(key, content)
                partner = next((other for other in added_at[place] if self.new.sample_name(key, other) == name), None)
                if partner is None:
                    continue
                places.discard(place)
                added[partner].discard(place)
                added_at[place].remove(partner)
                child_boxes = self.walk(self.old.sample[key, content], self.new.sample[key, partner])
                room = max(XOR_LIMIT + 1 - len(boxes), 0)
                boxes += [placed_box(box, place) for box in child_boxes[:room]]

        for stream, lost in ((self.old, removed), (self.new, added)):
            for content, places in lost.items():
                self.instances += len(places)
                room = XOR_LIMIT + 1 - len(boxes)
                if room > 0:
                    boxes += [stream.child_box(key, content, place) for place in nsmallest(room, places)]

        boxes = boxes[:XOR_LIMIT + 1]
        self.seen[pair] = boxes
        return boxes


# Shapes that differ can change the layer only inside their own boxes, so comparing the shapes
# of both layouts that touch those boxes is the same as comparing the whole layer flat.
def flat_difference(old, new, key, boxes):
    window = db.Region()
    for box in boxes:
        window.insert(box.enlarged(1, 1))
    regions = []
    texts = []
    for stream in (old, new):
        if key not in stream.indexes:
            regions.append(db.Region())
            texts.append(set())
            continue
        shapes = db.RecursiveShapeIterator(stream.layout, stream.top, stream.indexes[key], window, False)
        shapes.shape_flags = db.Shapes.SBoxes | db.Shapes.SPaths | db.Shapes.SPolygons
        regions.append(db.Region(shapes))
        labels = set()
        shapes = db.RecursiveShapeIterator(stream.layout, stream.top, stream.indexes[key], window, False)
        shapes.shape_flags = db.Shapes.STexts
        while not shapes.at_end():
            text = shapes.shape().text.transformed(shapes.trans())
            labels.add((text.string, str(text.trans)))
            shapes.next()
        texts.append(labels)
    moved = [point_box(db.Trans.from_s(trans).disp) for _, trans in sorted(texts[0] ^ texts[1])]
    return regions[0] ^ regions[1], moved


def plural(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def compare(arguments):
    started = time.time()
    names = layer_names(arguments.lyt)
    tables = (Table(), Table(), Table())
    old = Stream(arguments.old, tables)
    new = Stream(arguments.new, tables)
    if old.layout.dbu != new.layout.dbu:
        raise CompareError(f"{arguments.old} and {arguments.new} differ in database unit "
                           f"({old.layout.dbu} and {new.layout.dbu} um)")
    dbu = old.layout.dbu
    read = time.time() - started

    lines = []
    changed = []
    for key in sorted(old.held | new.held, key=lambda key: (key[0] == "undefined", key)):
        label = layer_label(names, key)
        if old.top_content(key) == new.top_content(key):
            lines.append(f"{label:<16} unchanged")
            continue
        difference = LayerDifference(old, new, key)
        boxes = difference.walk(old.top.cell_index() if key in old.held else None,
                                new.top.cell_index() if key in new.held else None)
        if not boxes:
            raise CompareError(f"{label} differs, but no differing shape or instance was found")
        found = f"{plural(difference.shapes, 'shape')} and {plural(difference.instances, 'instance')} differ"

        # geometry check
        if key[0] == "undefined":
            xor = "no layout to XOR"
        elif len(boxes) > XOR_LIMIT:
            xor = f"XOR skipped above {XOR_LIMIT} differences"
        else:
            region, texts = flat_difference(old, new, key, boxes)
            if region.is_empty() and not texts:
                lines.append(f"{label:<16} unchanged  {found}, but their XOR is empty")
                continue
            boxes = [polygon.bbox() for polygon in islice(region.each(), XOR_LIMIT)] + texts
            xor = f"XOR {plural(region.count(), 'polygon')}"
            if texts:
                xor += f" and {plural(len(texts), 'text')}"

        changed.append(key)
        center = min(boxes, key=lower_left).center()
        lines.append(f"{label:<16} changed    {found}, {xor}, one at {center.x * dbu:.3f} {center.y * dbu:.3f} um")

    layers = [key for key in old.held | new.held if key[0] != "undefined"]
    lines.append(f"{len(layers)} layers compared in {time.time() - started:.1f} s "
                 f"({read:.1f} s reading and indexing)")

    base = ", ".join(layer_label(names, key) for key in changed if names.get(key[0]) not in METAL_MASKS)
    metal = ", ".join(layer_label(names, key) for key in changed if names.get(key[0]) in METAL_MASKS)
    if base:
        lines.append(f"MASK COMPARE FAIL: base layers changed {base}, metal layers changed {metal or 'none'}")
        return lines, 1
    lines.append(f"MASK COMPARE PASS: changed layers {metal or 'none'}")
    return lines, 0


# PLANTED FAULTS

def plant_box(layout, top, number, size, inside):
    index = layout.layer(number, 0)

    # A box inside a drawn shape changes the cell but not the mask.
    if inside:
        for shape in top.shapes(index).each(db.Shapes.SBoxes | db.Shapes.SPaths | db.Shapes.SPolygons):
            box = shape.polygon.bbox()
            if shape.polygon.is_box() and box.width() > 2 and box.height() > 2:
                box = box.enlarged(-1, -1)
                top.shapes(index).insert(box)
                return box
        raise CompareError(f"no box on layer {number} in {top.name}")

    step = 5 * size
    area = top.bbox()
    center = area.center()
    for ring in range(200):
        for dx in range(-ring, ring + 1):
            for dy in range(-ring, ring + 1):
                if max(abs(dx), abs(dy)) != ring:
                    continue
                box = db.Box(center.x + dx * step, center.y + dy * step,
                             center.x + dx * step + size, center.y + dy * step + size)
                if not area.contains(box.p1) or not area.contains(box.p2):
                    continue
                if db.RecursiveShapeIterator(layout, top, index, box.enlarged(size, size), False).at_end():
                    top.shapes(index).insert(box)
                    return box
    raise CompareError(f"no free place for a box on layer {number}")


def move_cell(layout, top, site):
    candidates = []
    for instance in top.each_inst():
        name = instance.cell.name
        if "_ASAP7_" in name and not name.startswith(("FILLER", "DECAP", "TAPCELL")):
            candidates.append(instance)
    if not candidates:
        raise CompareError(f"{top.name} places no standard cell")
    center = top.bbox().center()
    instance = min(candidates, key=lambda inst: (inst.bbox().center() - center).sq_length())
    instance.transform(db.Trans(site, 0))
    return instance


def plant(arguments):
    names = layer_names(arguments.lyt)
    layout, top = read_layout(arguments.gds)
    dbu = layout.dbu
    if arguments.move_cell:
        instance = move_cell(layout, top, round(arguments.site / dbu))
        where = instance.bbox()
        message = (f"moved {instance.cell.name} by {arguments.site:.3f} um to "
                   f"{where.left * dbu:.3f} {where.bottom * dbu:.3f} um")
    else:
        numbers = {name: number for number, name in names.items()}
        if arguments.layer not in numbers:
            raise CompareError(f"{arguments.lyt}: the layer map names no {arguments.layer}")
        box = plant_box(layout, top, numbers[arguments.layer], round(0.1 / dbu), arguments.inside)
        message = f"added a box on {arguments.layer} at {box.left * dbu:.3f} {box.bottom * dbu:.3f} um"
        if arguments.inside:
            message += ", inside a drawn box"
    layout.write(arguments.out)
    return [f"{arguments.out}: {message} in {top.name}"], 0


def restream(arguments):
    layout, top = read_layout(arguments.gds)
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.is_ghost_cell():
            cell.name = f"{cell.name}_RESTREAM"
        for index in layout.layer_indexes():
            shapes = cell.shapes(index)
            kept = [shape.polygon if shape.is_path() else shape for shape in reversed(list(shapes.each()))]
            copy = db.Shapes()
            for shape in kept:
                copy.insert(shape)
            shapes.clear()
            shapes.insert(copy)
    layout.write(arguments.out)
    return [f"{arguments.out}: {arguments.gds} with defined cells renamed, paths as polygons and shapes reversed"], 0


# SMALL CASES

def small_layout(change):
    layout = db.Layout()
    layout.dbu = 0.00025
    well, m1, m2, label, v1, m5 = (layout.layer(*pair) for pair in ((1, 0), (19, 0), (20, 0), (20, 2), (21, 0), (50, 0)))
    inverter = layout.create_cell("INVx1_ASAP7_75t_R")
    inverter.shapes(well).insert(db.Box(0, 0, 300, 900))
    inverter.shapes(m1).insert(db.Box(0, 0, 72, 864))
    via = layout.create_cell("VIA_VIA12")
    via.shapes(m1).insert(db.Box(-36, -44, 36, 44))
    via.shapes(v1).insert(db.Box(-36, -36, 36, 36))
    via.shapes(m2).insert(db.Box(-56, -36, 56, 36))
    macro = layout.create_cell("fakeregfile_64x64")
    top = layout.create_cell("flip_decoder")
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(1000, 0)))
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(1036, 200)))
    top.insert(db.CellInstArray(macro.cell_index(), db.Trans(3000, 0)))
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(6000, 0), db.Vector(400, 0), db.Vector(0, 1000), 2, 1))
    top.shapes(m2).insert(db.Box(0, 0, 5000, 72))
    top.shapes(label).insert(db.Text("A", db.Trans(100, 36)))
    change(layout, top, {"m1": m1, "m2": m2, "label": label, "m5": m5})
    macro.ghost_cell = True
    return layout


def rename_cells(names):
    def change(layout, top, layers):
        for cell in layout.each_cell():
            if cell.name in names:
                cell.name = f"{cell.name}_1"
    return change


def add_point(layout, top, layers):
    top.shapes(layers["m2"]).clear()
    points = [db.Point(0, 0), db.Point(0, 72), db.Point(2500, 72), db.Point(5000, 72), db.Point(5000, 0)]
    top.shapes(layers["m2"]).insert(db.Polygon(points, True))


def move_instance(name, step):
    def change(layout, top, layers):
        for instance in top.each_inst():
            if instance.cell.name == name:
                instance.transform(db.Trans(step, 0))
    return change


def add_via(y):
    def change(layout, top, layers):
        top.insert(db.CellInstArray(layout.cell("VIA_VIA12").cell_index(), db.Trans(1036, y)))
    return change


def grow_array(layout, top, layers):
    for instance in top.each_inst():
        if instance.is_regular_array():
            instance.na = 3


def redraw_pin(layout, top, layers):
    inverter = layout.cell("INVx1_ASAP7_75t_R")
    inverter.shapes(layers["m1"]).clear()
    inverter.shapes(layers["m1"]).insert(db.Box(0, 0, 72, 900))


def add_box(layer):
    def change(layout, top, layers):
        top.shapes(layers[layer]).insert(db.Box(4000, 400, 4400, 800))
    return change


def move_label(layout, top, layers):
    top.shapes(layers["label"]).clear()
    top.shapes(layers["label"]).insert(db.Text("A", db.Trans(200, 36)))


def coarse_unit(layout, top, layers):
    layout.dbu = 0.001


def second_top(layout, top, layers):
    layout.create_cell("spare").shapes(layers["m1"]).insert(db.Box(0, 0, 72, 72))


SMALL_CASES = (
    ("same", lambda layout, top, layers: None, "PASS: changed layers none"),
    ("cells renamed", rename_cells(("flip_decoder", "INVx1_ASAP7_75t_R", "VIA_VIA12")), "PASS: changed layers none"),
    ("macro renamed", rename_cells(("fakeregfile_64x64",)),
     "FAIL: base layers changed undefined cell fakeregfile_64x64, undefined cell fakeregfile_64x64_1, "
     "metal layers changed none"),
    ("extra polygon point", add_point, "PASS: changed layers none",
     "M2 20/0          unchanged  2 shapes and 0 instances differ, but their XOR is empty"),
    ("via on the pin", add_via(600), "PASS: changed layers M2 20/0, V1 21/0",
     "M1 19/0          unchanged  0 shapes and 1 instance differ, but their XOR is empty"),
    ("via past the pin end", add_via(850), "FAIL: base layers changed M1 19/0, metal layers changed M2 20/0, V1 21/0"),
    ("box on M5", add_box("m5"), "PASS: changed layers M5 50/0"),
    ("box on M1", add_box("m1"), "FAIL: base layers changed M1 19/0, metal layers changed none",
     "M1 19/0          changed    1 shape and 0 instances differ, XOR 1 polygon, one at 1.050 0.150 um"),
    ("cell moved", move_instance("INVx1_ASAP7_75t_R", 216),
     "FAIL: base layers changed unnamed 1/0, M1 19/0, metal layers changed none",
     "M1 19/0          changed    0 shapes and 4 instances differ, XOR 7 polygons, one at 0.259 0.019 um"),
    ("cell redrawn", redraw_pin, "FAIL: base layers changed M1 19/0, metal layers changed none",
     "M1 19/0          changed    2 shapes and 0 instances differ, XOR 3 polygons, one at 0.259 0.221 um"),
    ("macro moved", move_instance("fakeregfile_64x64", 216),
     "FAIL: base layers changed undefined cell fakeregfile_64x64, metal layers changed none"),
    ("label moved", move_label, "PASS: changed layers M2 20/2"),
    ("array grown", grow_array, "FAIL: base layers changed unnamed 1/0, M1 19/0, metal layers changed none"),
    ("two top cells", second_top, "2 top cells, expected one"),
    ("database unit", coarse_unit, "differ in database unit (0.00025 and 0.001 um)"),
)


def selftest(arguments):
    lines = []
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        reference = os.path.join(folder, "reference.gds")
        small_layout(SMALL_CASES[0][1]).write(reference)
        for name, change, expected, *line in SMALL_CASES:
            path = os.path.join(folder, name.replace(" ", "_") + ".gds")
            small_layout(change).write(path)
            case = argparse.Namespace(old=reference, new=path, lyt=arguments.lyt)
            try:
                result, status = compare(case)
            except CompareError as error:
                result, status = [f"MASK COMPARE FAIL: {error}"], 1
            summary = result[-1]
            good = summary.endswith(expected) and status == (0 if expected.startswith("PASS") else 1)
            good = good and all(text in result for text in line)
            failures += not good
            lines.append(f"{name:<22} {'as expected' if good else 'NOT AS EXPECTED'}  {summary}")
    if failures:
        lines.append(f"MASK COMPARE SELFTEST FAIL: {failures} of {len(SMALL_CASES)} cases not as expected")
        return lines, 1
    lines.append(f"MASK COMPARE SELFTEST PASS: {len(SMALL_CASES)} cases as expected")
    return lines, 0


def main():
    parser = argparse.ArgumentParser(description="Compares two GDS files layer by layer for a metal-only change.")
    commands = parser.add_subparsers(dest="command", required=True)
    compare_parser = commands.add_parser("compare", help="list changed layers, fail on any change below V1")
    compare_parser.add_argument("old")
    compare_parser.add_argument("new")
    compare_parser.add_argument("--lyt", required=True, help="the kit's KLayout technology file")
    compare_parser.add_argument("--report", help="also write the lines to this file")
    plant_parser = commands.add_parser("plant", help="copy a GDS with one box added or one cell moved")
    plant_parser.add_argument("gds")
    plant_parser.add_argument("out")
    plant_parser.add_argument("--lyt", required=True)
    fault = plant_parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--layer", help="add a 0.1 um box on this layer in the top cell")
    fault.add_argument("--move-cell", action="store_true", help="move the standard cell nearest the center by one site")
    plant_parser.add_argument("--inside", action="store_true", help="put the box inside a drawn box of the layer")
    plant_parser.add_argument("--site", type=float, default=0.054, help="site width in um")
    restream_parser = commands.add_parser("restream", help="copy a GDS with renamed cells and reordered shapes")
    restream_parser.add_argument("gds")
    restream_parser.add_argument("out")
    selftest_parser = commands.add_parser("selftest", help="compare small generated layouts with known answers")
    selftest_parser.add_argument("--lyt", required=True)
    arguments = parser.parse_args()

    report = getattr(arguments, "report", None)
    try:
        command = {"compare": compare, "plant": plant, "restream": restream, "selftest": selftest}[arguments.command]
        lines, status = command(arguments)
    except CompareError as error:
        summary = "MASK COMPARE FAIL" if arguments.command == "compare" else f"{arguments.command} failed"
        lines, status = [f"{summary}: {error}"], 1
    for line in lines:
        print(line)
    if report:
        with open(report, "w") as output:
            output.write("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
