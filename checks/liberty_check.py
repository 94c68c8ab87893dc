#!/usr/bin/env python3
import argparse
import filecmp
import fnmatch
import math
import os
import re
import sys

GROUPS = [
    ("ingest", ["ingest_*"]),
    ("retire", ["retire_*"]),
    ("fallback", ["fallback"]),
    ("APB", ["psel", "penable", "pwrite", "paddr[[]*", "pwdata[[]*", "prdata[[]*", "pready", "pslverr"]),
]
NOT_COMPARED = [
    (["core_clk", "pclk"], "clock port"),
    (["core_rst_n", "presetn"], "timed by a bound to the synchronizers' asynchronous pins, which a model cannot hold"),
    (["scan_en", "scan_mode", "scan_in[[]*"], "held at 0 in func mode"),
    (["scan_out[[]*"], "false path in func mode"),
]
KINDS = {
    ("input", "max"): ("setup", ("setup_rising", "setup_falling")),
    ("input", "min"): ("hold", ("hold_rising", "hold_falling")),
    ("output", "max"): ("out max", ("rising_edge", "falling_edge")),
    ("output", "min"): ("out min", ("rising_edge", "falling_edge")),
}
KIND_ORDER = ["setup", "hold", "out max", "out min"]
TABLES = ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")

# the views' tables print to 0.01 ps
ROUNDING_PS = 0.01

# A port passes when the model's slack is within this of flat timing's. The chip times the block's
# ports with 8 ps of hold and 30 ps of setup uncertainty, and the block leaves about 10 ps of hold
# at FF; an error of 1 ps is an eighth of the smallest of these. The bound of each port's model error
# (interpolation, drive and rounding) is reported beside it, but does not decide.
ACCEPT_PS = 1.0


class CheckError(Exception):
    pass


class NoBound(CheckError):
    """A table whose index gives no error bound; the port is still compared."""


# LIBERTY
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    tokens = [(match.group(0), match.start(), match.end()) for match in TOKEN.finditer(text)
              if not (match.group(0).isspace() or match.group(0).startswith("/*") or match.group(0) == "\\\n")]
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        if expected is not None and token[0] != expected:
            line = text.count("\n", 0, token[1]) + 1
            raise CheckError(f"unread Liberty at {path}:{line}: {token[0]!r} where {expected!r} belongs")
        position += 1
        return token

    def arguments():
        args = []
        while tokens[position][0] != ")":
            word = take()[0]
            if word != ",":
                args.append(word.strip('"'))
        take(")")
        return args

    def body(group):
        while tokens[position][0] != "}":
            name, start, _ = take()
            if tokens[position][0] == ":":
                take(":")
                words = []
                while tokens[position][0] != ";":
                    words.append(take()[0])
                take(";")
                group.attributes[name] = " ".join(words).strip('"')
            elif tokens[position][0] == "(":
                take("(")
                args = arguments()
                if tokens[position][0] == "{":
                    take("{")
                    child = Group(name, args)
                    body(child)
                    take("}")
                    group.groups.append(child)
                else:
                    end = tokens[position - 1][2]
                    if tokens[position][0] == ";":
                        end = take(";")[2]
                    group.complex[name] = (args, start, end)
            else:
                line = text.count("\n", 0, start) + 1
                raise CheckError(f"unread Liberty at {path}:{line}: {name!r}")

    try:
        if take()[0] != "library":
            raise CheckError(f"{path} does not begin with a library group")
        take("(")
        library = Group("library", arguments())
        take("{")
        body(library)
        take("}")
    except IndexError:
        raise CheckError(f"{path} ends inside a group")
    return library, text


def numbers(strings):
    rows = []
    for string in strings:
        try:
            rows.append([float(word) for word in string.replace(",", " ").split()])
        except ValueError:
            raise CheckError(f"unread numbers {string!r}")
    return rows


class View:
    def __init__(self, path):
        self.path = path
        self.library, self.text = parse_liberty(path)
        cells = self.library.children("cell")
        if len(cells) != 1:
            raise CheckError(f"{path} holds {len(cells)} cells, and a block's view holds one")
        self.cell = cells[0]
        self.name = self.cell.args[0]
        if self.library.attributes.get("time_unit") != "1ps":
            raise CheckError(f"{path} has the time unit {self.library.attributes.get('time_unit')}, not 1ps")
        self.templates = {}
        for template in self.library.children("lu_table_template"):
            variables = [template.attributes.get(f"variable_{axis}") for axis in (1, 2)]
            indices = [numbers(template.complex[f"index_{axis}"][0])[0] if f"index_{axis}" in template.complex else None
                       for axis in (1, 2)]
            self.templates[template.args[0]] = [(variable, index) for variable, index in zip(variables, indices)
                                                if variable is not None]
        try:
            bus_types = {}
            for bus_type in self.library.children("type"):
                bus_types[bus_type.args[0]] = (int(bus_type.attributes["bit_from"]), int(bus_type.attributes["bit_to"]))
            self.supplies = [pin.args[0] for pin in self.cell.children("pg_pin")]
            self.ports = []
            self.pins = {}
            for group in self.cell.groups:
                if group.kind == "pin":
                    self.ports.append((group.args[0], group.attributes["direction"], None))
                    self.pins[group.args[0]] = group
                elif group.kind == "bus":
                    self.ports.append((group.args[0], group.attributes["direction"],
                                       bus_types[group.attributes["bus_type"]]))
                    for pin in group.children("pin"):
                        self.pins[pin.args[0]] = pin
        except (KeyError, ValueError) as error:
            raise CheckError(f"{path}: a pin, bus or bus type lacks {error}")

    def arcs(self, pin, types, related):
        found = []
        for timing in self.pins[pin].children("timing") if pin in self.pins else []:
            if timing.attributes.get("timing_type") in types and timing.attributes.get("related_pin") == related:
                found.append(timing)
        return found

    def table(self, group):
        template = group.args[0] if group.args else "scalar"
        axes = [list(axis) for axis in self.templates.get(template, [])]
        if template != "scalar" and template not in self.templates:
            raise CheckError(f"{self.path}: table template {template} is not defined")
        for axis in (1, 2):
            if f"index_{axis}" in group.complex:
                axes[axis - 1][1] = numbers(group.complex[f"index_{axis}"][0])[0]
        if "values" not in group.complex or any(index is None for _, index in axes):
            raise CheckError(f"{self.path}: a {group.kind} table has no values or no index")
        values = numbers(group.complex["values"][0])
        if len(axes) == 1:
            values = [[value] for value in values[0]]
        elif not axes:
            values = [values[0]]
        rows = len(axes[0][1]) if axes else 1
        columns = len(axes[1][1]) if len(axes) == 2 else 1
        if len(values) != rows or any(len(row) != columns for row in values):
            raise CheckError(f"{self.path}: a {group.kind} table does not fit its index")
        return axes, values


# INTERPOLATION
# Linear interpolation between index points a and b misses a function with second derivative M by at most
# M/2 |(x - a)(x - b)|. M is taken from the second differences of the neighbouring index points.
def curvature(index, values, interval):
    estimates = []
    for first in (interval - 1, interval):
        if first < 0 or first + 2 >= len(index):
            continue
        x0, x1, x2 = index[first:first + 3]
        y0, y1, y2 = values[first:first + 3]
        estimates.append(abs(2 * ((y2 - y1) / (x2 - x1) - (y1 - y0) / (x1 - x0)) / (x2 - x0)))
    if not estimates:
        raise NoBound("an index of two points gives no curvature")
    return max(estimates)


def interval_of(index, x):
    for interval in range(len(index) - 1):
        if x <= index[interval + 1]:
            return interval
    return len(index) - 2


def axis_points(index, low, high):
    points = {low, high}
    for interval in range(len(index) - 1):
        middle = (index[interval] + index[interval + 1]) / 2
        if low <= middle <= high:
            points.add(middle)
    return sorted(points)


def nodes_between(index, low, high):
    first = interval_of(index, low)
    last = interval_of(index, high) + 1
    return range(first, last + 1)


def line_error(index, values, points):
    if len(index) < 2:
        return 0.0, 0.0
    error = 0.0
    slope = 0.0
    for x in points:
        interval = interval_of(index, x)
        a, b = index[interval], index[interval + 1]
        error = max(error, curvature(index, values, interval) / 2 * abs((x - a) * (x - b)))
        slope = max(slope, abs((values[interval + 1] - values[interval]) / (b - a)))
    return error, slope


def table_bounds(axes, values, region):
    # error bound and largest slopes over the region
    ranges = []
    for variable, index in axes:
        if variable not in region:
            raise CheckError(f"no operating point for the table variable {variable}")
        ranges.append(region[variable])
    error = 0.0
    slopes = {}
    if len(axes) == 1:
        (variable, index), (low, high) = axes[0], ranges[0]
        error, slopes[variable] = line_error(index, [row[0] for row in values], axis_points(index, low, high))
    elif len(axes) == 2:
        (first, first_index), (second, second_index) = axes
        slopes = {first: 0.0, second: 0.0}
        for column in nodes_between(second_index, *ranges[1]):
            along, slope = line_error(first_index, [row[column] for row in values],
                                      axis_points(first_index, *ranges[0]))
            error = max(error, along)
            slopes[first] = max(slopes[first], slope)
        across_error = 0.0
        for row in nodes_between(first_index, *ranges[0]):
            across, slope = line_error(second_index, values[row], axis_points(second_index, *ranges[1]))
            across_error = max(across_error, across)
            slopes[second] = max(slopes[second], slope)
        error += across_error
    return error, slopes


# SESSION RESULTS
def number(word):
    if word == "-":
        return None
    value = float(word)
    return value if math.isfinite(value) else None


def read_result(path, side, corner):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != ["side", side, corner]:
        raise CheckError(f"{path} is not the {side} result at {corner}")
    if lines[-1] != "end":
        raise CheckError(f"{path} is cut off")
    clocks, ports, paths, drives = {}, {}, {}, {}
    for number_of_line, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        try:
            if fields[0] == "time_unit" and len(fields) == 2:
                if float(fields[1]) != 1e-12:
                    raise CheckError(f"{path} is timed in units of {fields[1]} s, not ps")
            elif fields[0] == "clock" and len(fields) == 3:
                clocks[fields[1]] = fields[2]
            elif fields[0] == "port" and len(fields) == 9:
                ports[fields[1]] = {
                    "direction": fields[2], "loads": int(fields[3]), "capacitance": number(fields[4]),
                    "slew": dict(zip(["max_rise", "max_fall", "min_rise", "min_fall"], map(number, fields[5:9]))),
                }
            elif fields[0] == "path" and len(fields) == 4 and fields[3] == "none":
                paths[fields[1], fields[2]] = None
            elif fields[0] == "path" and len(fields) == 9:
                paths[fields[1], fields[2]] = {
                    "slack": float(fields[3]), "clock": fields[4], "start": fields[5], "end": fields[6],
                    "drive": number(fields[7]), "memories": [] if fields[8] == "-" else fields[8].split(","),
                }
            elif fields[0] == "drive" and len(fields) == 4:
                drives[fields[1]] = {"late": number(fields[2]), "early": number(fields[3])}
            else:
                raise ValueError
        except ValueError:
            raise CheckError(f"unread line {path}:{number_of_line}: {line[:100]!r}")
    return clocks, ports, paths, drives


def group_of(port):
    for name, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return name, None
    for patterns, reason in NOT_COMPARED:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return None, reason
    return None, None


def largest_change(first, second, keys):
    if first is None or second is None or any(side[key] is None for side in (first, second) for key in keys):
        raise CheckError(f"no {' or '.join(keys)} on one side")
    return max(abs(first[key] - second[key]) for key in keys)


def hull(*values):
    present = [value for value in values if value is not None]
    if not present:
        raise CheckError("no operating point")
    return min(present), max(present)


# COMPARISON
def compare_corner(corner, view, flat_path, model_path):
    flat_clocks, flat_ports, flat_paths, flat_drives = read_result(flat_path, "flat", corner)
    model_clocks, model_ports, model_paths, model_drives = read_result(model_path, "model", corner)
    errors, rows, skipped = [], [], []

    supplies = {name for name, port in flat_ports.items() if port["direction"] in ("power", "ground")}
    if supplies != set(view.supplies):
        errors.append(f"supply ports differ: layout {sorted(supplies)}, view {sorted(view.supplies)}")
    flat_names = set(flat_ports) - supplies
    model_names = set(model_ports)
    for name in sorted(flat_names ^ model_names):
        errors.append(f"{name} is a port of the {'layout' if name in flat_names else 'model'} only")
    if flat_clocks != model_clocks:
        errors.append(f"clocks differ: layout {flat_clocks}, model {model_clocks}")

    for name in sorted(flat_names & model_names):
        group, reason = group_of(name)
        if group is None:
            if reason is None:
                errors.append(f"{name} is in no port group")
            else:
                skipped.append((name, reason))
            continue
        flat_port, model_port = flat_ports[name], model_ports[name]
        direction = flat_port["direction"]
        if direction != model_port["direction"] or direction not in ("input", "output"):
            errors.append(f"{name} is {direction} in the layout and {model_port['direction']} in the model")
            continue
        for delay in ("max", "min"):
            kind, types = KINDS[direction, delay]
            flat, model = flat_paths.get((name, delay), "missing"), model_paths.get((name, delay), "missing")
            if "missing" in (flat, model):
                errors.append(f"{name} {kind}: no result on the {'layout' if flat == 'missing' else 'model'} side")
                continue
            if flat is None and model is None:
                if flat_port["loads"] == 0:
                    skipped.append((name, "unconnected in the layout, no path on either side"))
                else:
                    errors.append(f"{name} {kind}: no path on either side, "
                                  f"though the port has {flat_port['loads']} loads")
                continue
            if flat is None or model is None:
                errors.append(f"{name} {kind}: a path in the {'model' if flat is None else 'layout'} only")
                continue
            if flat["memories"]:
                errors.append(f"{name} {kind}: the layout's path passes the memory pin {flat['memories'][0]}, whose "
                              "derate the model's arcs cannot carry")
                continue
            if flat["clock"] != model["clock"]:
                errors.append(f"{name} {kind}: clocked by {flat['clock']} in the layout "
                              f"and {model['clock']} in the model")
                continue
            clock_port = flat_clocks.get(flat["clock"])
            if clock_port is None:
                errors.append(f"{name} {kind}: the clock {flat['clock']} has no source port")
                continue
            if clock_port not in flat_ports or clock_port not in model_ports:
                errors.append(f"{name} {kind}: the clock port {clock_port} is missing on one side")
                continue
            arcs = view.arcs(name, types, clock_port)
            if not arcs:
                errors.append(f"{name} {kind}: the view has no {'/'.join(types)} arc from {clock_port}")
                continue
            try:
                clock_drive = largest_change(flat_drives.get(clock_port), model_drives.get(clock_port),
                                             ["late", "early"])
                data_drive = largest_change(flat, model, ["drive"]) if direction == "input" else 0.0
                tolerance = tolerance_of(view, arcs, direction, flat_port, model_port, flat_ports[clock_port],
                                         model_ports[clock_port], clock_drive + data_drive)
            except CheckError as error:
                errors.append(f"{name} {kind}: {error}")
                continue
            rows.append({
                "port": name, "group": group, "kind": kind, "flat": flat["slack"], "model": model["slack"],
                "difference": model["slack"] - flat["slack"], **tolerance,
            })
    return rows, errors, skipped


def tolerance_of(view, arcs, direction, flat_port, model_port, flat_clock, model_clock, drive_delay):
    clock_slew = hull(*(port["slew"][key] for port in (flat_clock, model_clock) for key in ("max_rise", "min_rise")))
    region = {"related_pin_transition": clock_slew, "input_net_transition": clock_slew}
    if direction == "input":
        region["constrained_pin_transition"] = hull(*(port["slew"][key] for port in (flat_port, model_port)
                                                      for key in port["slew"]))
    else:
        region["total_output_net_capacitance"] = hull(flat_port["capacitance"], model_port["capacitance"])

    interpolation = 0.0
    slopes = {}
    unbounded = False
    for timing in arcs:
        for group in timing.groups:
            if group.kind not in TABLES:
                continue
            try:
                error, table_slopes = table_bounds(*view.table(group), region)
            except NoBound:
                unbounded = True
                continue
            interpolation = max(interpolation, error)
            for variable, slope in table_slopes.items():
                slopes[variable] = max(slopes.get(variable, 0.0), slope)

    # The driving cells are the same on both sides, but they drive the layout's port nets in one and the
    # model's pin capacitance in the other. Their delays differ by drive_delay, and their slews are carried
    # through the slopes of the tables.
    clock_slew_slope = max(slopes.get("related_pin_transition", 0.0), slopes.get("input_net_transition", 0.0))
    drive = drive_delay
    drive += clock_slew_slope * largest_change(flat_clock["slew"], model_clock["slew"], ["max_rise", "min_rise"])
    if direction == "input":
        drive += slopes.get("constrained_pin_transition", 0.0) * largest_change(
            flat_port["slew"], model_port["slew"], list(flat_port["slew"]))
    else:
        drive += slopes.get("total_output_net_capacitance", 0.0) * largest_change(
            flat_port, model_port, ["capacitance"])
    # A table of two index points gives no curvature, so its port has no bound; it still has to lie
    # within ACCEPT_PS of flat timing.
    tolerance = math.inf if unbounded else interpolation + drive + ROUNDING_PS
    return {"interpolation": interpolation, "drive": drive, "tolerance": tolerance}


# REPORT
def summary_rows(rows, corner):
    table = []
    for group, _ in GROUPS:
        for kind in KIND_ORDER:
            selected = [row for row in rows if row["group"] == group and row["kind"] == kind]
            if not selected:
                continue
            worst = max(selected, key=lambda row: abs(row["difference"]))
            beyond = [row for row in selected if abs(row["difference"]) > ACCEPT_PS]
            over_bound = [row for row in selected if abs(row["difference"]) > row["tolerance"]]
            table.append((corner, group, kind, len(selected), worst["difference"], worst["port"], worst["tolerance"],
                          max(row["tolerance"] for row in selected), len(over_bound), len(beyond)))
    return table


def compare(args):
    lines = []
    all_errors = []
    summary = []
    beyond = []
    over_bound = []
    unbounded = []
    skipped_all = {}
    if args.handoff_spef:
        if not os.path.exists(args.handoff_spef):
            lines.append(f"note: no {args.handoff_spef} beside the views")
        elif not os.path.exists(args.spef):
            all_errors.append(f"no file {args.spef}")
        elif not filecmp.cmp(args.spef, args.handoff_spef, shallow=False):
            lines.append(f"note: {args.handoff_spef} differs from {args.spef}, "
                         "so the views come from another extraction")
    for spec in args.corner:
        try:
            corner, view_path, flat_path, model_path = spec.split(":")
        except ValueError:
            sys.exit(f"liberty check: --corner takes CORNER:VIEW:FLAT:MODEL, not {spec}")
        lines.append(f"{corner}: view {view_path}")
        for path in (view_path, args.database, args.spef):
            if not os.path.exists(path):
                all_errors.append(f"{corner}: no file {path}")
        if os.path.exists(view_path) and os.path.exists(args.database) and \
                os.path.getmtime(view_path) < os.path.getmtime(args.database):
            lines.append(f"{corner}: note: the view is older than {args.database}")
        try:
            view = View(view_path)
            rows, errors, skipped = compare_corner(corner, view, flat_path, model_path)
        except CheckError as error:
            all_errors.append(f"{corner}: {error}")
            continue
        all_errors.extend(f"{corner}: {error}" for error in errors)
        for name, reason in skipped:
            skipped_all.setdefault(reason, []).append(name)
        summary.extend(summary_rows(rows, corner))
        for group, _ in GROUPS:
            if not any(row["group"] == group for row in rows):
                all_errors.append(f"{corner}: no port of the group {group} was compared")
        beyond.extend((corner, row) for row in rows if abs(row["difference"]) > ACCEPT_PS)
        unbounded.extend((corner, row) for row in rows if math.isinf(row["tolerance"]))
        over_bound.extend((corner, row) for row in rows if ACCEPT_PS >= abs(row["difference"]) > row["tolerance"])

    lines.append("")
    lines.append(f"Difference is model slack minus flat slack, in ps; a port passes within {ACCEPT_PS} ps. "
                 f"Bound = the model's expected error, interpolation + drive + {ROUNDING_PS} ps rounding.")
    lines.append(f"{'corner':<7} {'group':<9} {'kind':<8} {'ports':>5} {'worst diff':>10}  {'at':<18} "
                 f"{'bound there':>11} {'largest bound':>13} {'over bound':>10} {'beyond':>6}")
    def bound(value, width):
        return f"{'none':>{width}}" if math.isinf(value) else f"{value:>{width}.2f}"

    for corner, group, kind, count, worst, port, tolerance, largest, over, out in summary:
        lines.append(f"{corner:<7} {group:<9} {kind:<8} {count:>5} {worst:>+10.2f}  {port:<18} {bound(tolerance, 11)} "
                     f"{bound(largest, 13)} {over:>10} {out:>6}")
    details = []
    if over_bound:
        details.append("")
        details.append(f"Within {ACCEPT_PS} ps but over the expected bound:")
        for corner, row in sorted(over_bound, key=lambda item: -abs(item[1]["difference"])):
            details.append(f"{corner:<7} {row['port']:<18} {row['kind']:<8} {row['difference']:>+8.2f} "
                           f"bound {row['tolerance']:.2f}")
    if beyond:
        details.append("")
        details.append(f"Beyond {ACCEPT_PS} ps:")
        details.append(f"{'corner':<7} {'port':<18} {'kind':<8} {'flat':>10} {'model':>10} {'diff':>8} {'tol':>6} "
                       f"{'interp':>6} {'drive':>6}")
        for corner, row in sorted(beyond, key=lambda item: -abs(item[1]["difference"])):
            details.append(f"{corner:<7} {row['port']:<18} {row['kind']:<8} {row['flat']:>10.3f} {row['model']:>10.3f} "
                           f"{row['difference']:>+8.2f} {row['tolerance']:>6.2f} {row['interpolation']:>6.2f} "
                           f"{row['drive']:>6.2f}")
    if unbounded:
        details.append("")
        details.append(f"Compared within {ACCEPT_PS} ps with no bound, since a table's index has two points:")
        for corner, row in unbounded:
            details.append(f"{corner:<7} {row['port']:<18} {row['kind']:<8} {row['difference']:>+8.2f}")
    if skipped_all:
        details.append("")
        details.append("Not compared:")
        for reason, names in skipped_all.items():
            details.append(f"  {reason}: {', '.join(sorted(set(names), key=names.index))}")
    if all_errors:
        details.append("")
        details.append("Could not compare:")
        details.extend(f"  {error}" for error in all_errors)
    details.append("")
    if all_errors or beyond or not summary:
        verdict = (f"LIBERTY CHECK FAIL: {len(beyond)} port checks beyond {ACCEPT_PS} ps, "
                   f"{len(all_errors)} that could not be compared")
    else:
        verdict = f"LIBERTY CHECK PASS: {sum(row[3] for row in summary)} port checks within {ACCEPT_PS} ps"
    details.append(verdict)
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as report:
            report.write("\n".join(lines + details) + "\n")

    # shorter listing on the terminal
    shown = details
    if len(details) > 40:
        shown = details[:24] + [f"... {len(details) - 26} more lines in {args.report}"] + details[-2:]
    print("\n".join(lines + shown))
    return 0 if verdict.startswith("LIBERTY CHECK PASS") else 1


# WRAPPER
def wrapper(args):
    view = View(args.view)
    names = [name for name, _, _ in view.ports]
    lines = [f"module flip_decoder_model ({', '.join(names)});"]
    for name, direction, bits in view.ports:
        width = "" if bits is None else f"[{bits[0]}:{bits[1]}] "
        lines.append(f"  {direction} {width}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines.append(f"  {view.name} block (\n    {connections}\n  );")
    lines.append("endmodule")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    return 0


# SHIFTED COPY
def shift(args):
    view = View(args.view)
    if args.pin not in view.pins:
        sys.exit(f"liberty check: {args.view} has no pin {args.pin}")
    edits = []
    for timing in view.pins[args.pin].children("timing"):
        if timing.attributes.get("timing_type") != args.timing_type:
            continue
        for group in timing.groups:
            if group.kind in TABLES:
                values, start, end = group.complex["values"]
                rows = [",".join(f"{value + args.add_ps:g}" for value in row) for row in numbers(values)]
                edits.append((start, end, "values(" + ", \\\n ".join(f'"{row}"' for row in rows) + ");"))
    if not edits:
        sys.exit(f"liberty check: {args.pin} has no {args.timing_type} table in {args.view}")
    text = view.text
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(args.out, "w") as out:
        out.write(text)
    print(f"liberty check: {len(edits)} tables of {args.pin} {args.timing_type} moved by {args.add_ps:+g} ps "
          f"in {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="The block's Liberty views against flat timing of its layout")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("wrapper", help="a netlist that holds the view's cell alone")
    command.add_argument("view")
    command.add_argument("out")
    command = commands.add_parser("shift", help="a copy of a view with one pin's arc moved")
    command.add_argument("view")
    command.add_argument("out")
    command.add_argument("--pin", required=True)
    command.add_argument("--timing-type", required=True)
    command.add_argument("--add-ps", type=float, required=True)
    command = commands.add_parser("compare", help="port slack of the model against the layout")
    command.add_argument("--corner", action="append", required=True, help="CORNER:VIEW:FLAT:MODEL")
    command.add_argument("--database", required=True)
    command.add_argument("--spef", required=True)
    command.add_argument("--handoff-spef")
    command.add_argument("--report")
    args = parser.parse_args()
    try:
        return {"wrapper": wrapper, "shift": shift, "compare": compare}[args.command](args)
    except CheckError as error:
        sys.exit(f"liberty check: {error}")


if __name__ == "__main__":
    sys.exit(main())
