#!/usr/bin/env python3
import argparse
import re
import sys


def rewrite(source, out, edit):
    """Copies a DEF, passing each component and net through edit, which returns new text or None to drop it."""
    with open(source) as handle:
        lines = handle.readlines()
    result = []
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if words[:1] not in (["COMPONENTS"], ["NETS"]):
            result.append(lines[index])
            index += 1
            continue
        section = words[0]
        index += 1
        kept = []
        while not lines[index].split()[:2] == ["END", section]:
            statement = [lines[index]]
            while statement[-1].split()[-1:] != [";"]:
                index += 1
                statement.append(lines[index])
            index += 1
            text = edit(section, "".join(statement))
            if text is not None:
                kept.append(text)
        result.append(f"{section} {len(kept)} ;\n")
        result.extend(kept)
    with open(out, "w") as handle:
        handle.writelines(result)


def statement_name(text):
    return text.split()[1]


def spare_prefix(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("SPARE_PREFIX:") and line.split(":", 1)[1].strip():
                return line.split(":", 1)[1].strip()
    sys.exit(f"plant fault: no SPARE_PREFIX in {path}")


def setting(path, name):
    with open(path) as handle:
        for line in handle:
            if line.startswith(name + ":") and line.split(":", 1)[1].strip():
                return line.split(":", 1)[1].strip()
    sys.exit(f"plant fault: no {name} in {path}")


def groups_in_bin(args, prefix):
    """Numbers of the groups whose centre lies in bin COLUMN,ROW of the spare grid."""
    column, row = (int(value) for value in args.bin.split(","))
    x0, y0, x1, y1 = (float(value) for value in setting(args.settings, "CORE_AREA").split())
    columns = int(setting(args.settings, "SPARE_COLUMNS"))
    rows = int(setting(args.settings, "SPARE_ROWS"))
    units = 1000
    places = {}
    pattern = re.compile(r"^\s*-\s+" + re.escape(prefix) + r"(\d+)_\w+\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)")
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = pattern.match(line)
            if match:
                places.setdefault(match.group(1), []).append((int(match.group(2)) / units, int(match.group(3)) / units))
    chosen = []
    for number, points in sorted(places.items()):
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        if (int((x - x0) / ((x1 - x0) / columns)), int((y - y0) / ((y1 - y0) / rows))) == (column, row):
            chosen.append(number)
    if not chosen:
        sys.exit(f"plant fault: no group in bin {args.bin} of {args.def_file}")
    return chosen


def remove_group(args):
    prefix = spare_prefix(args.settings)
    if not args.bin and not args.group:
        sys.exit("plant fault: give --group or --bin")
    numbers = groups_in_bin(args, prefix) if args.bin else [args.group]
    groups = [prefix + number for number in numbers]
    member = re.compile(r"\(\s*(?:" + "|".join(re.escape(group) for group in groups) + r")_\w+\s+\S+\s*\)\s*")
    removed = {"COMPONENTS": 0, "NETS": 0, "pins": 0}

    def edit(section, text):
        name = statement_name(text)
        if (section == "COMPONENTS" and any(name.startswith(group + "_") for group in groups)) \
                or name in {f"{group}_low" for group in groups}:
            removed[section] += 1
            return None
        if section == "NETS":
            text, count = member.subn("", text)
            removed["pins"] += count
        return text

    rewrite(args.def_file, args.out, edit)
    if not removed["COMPONENTS"] or removed["NETS"] != len(groups):
        sys.exit(f"plant fault: groups {' '.join(groups)} not found in {args.def_file}")
    print(f"plant fault: {' '.join(groups)} removed, {removed['COMPONENTS']} cells, their low nets and "
          f"{removed['pins']} pins on other nets")


def untie(args):
    if not args.group:
        sys.exit("plant fault: give --group")
    group = spare_prefix(args.settings) + args.group
    cell = f"{group}_{args.kind}"
    low = f"{group}_low"
    member = re.compile(r"\(\s*" + re.escape(cell) + r"\s+\S+\s*\)\s*")
    removed = []

    def edit(section, text):
        if section == "NETS" and statement_name(text) == low:
            text, count = member.subn("", text)
            removed.append(count)
        return text

    rewrite(args.def_file, args.out, edit)
    if not removed or not removed[0]:
        sys.exit(f"plant fault: {cell} not found on {low} in {args.def_file}")
    print(f"plant fault: {removed[0]} pins of {cell} taken off {low}")


def move_port_cell(args):
    """Moves the one cell on a port's net by --um toward the core's middle."""
    cells = []

    def find(section, text):
        if section == "NETS" and re.search(r"\(\s*PIN\s+" + re.escape(args.port) + r"\s*\)", text):
            cells.extend(inst for inst, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text) if inst != "PIN")
        return text

    rewrite(args.def_file, args.out, find)
    if len(cells) != 1:
        sys.exit(f"plant fault: port {args.port} is on {len(cells)} cells in {args.def_file}")
    x0, _, x1, _ = (float(value) for value in setting(args.settings, "CORE_AREA").split())
    units = 1000
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
                break
    moved = []

    def move(section, text):
        if section != "COMPONENTS" or statement_name(text) != cells[0]:
            return text
        match = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not match:
            return text
        x = int(match.group(2))
        step = round(args.um * units) * (1 if x < (x0 + x1) / 2 * units else -1)
        moved.append(step / units)
        return text[:match.start(2)] + str(x + step) + text[match.end(2):]

    rewrite(args.def_file, args.out, move)
    if not moved:
        sys.exit(f"plant fault: {cells[0]} is not placed in {args.def_file}")
    print(f"plant fault: {cells[0]} of port {args.port} moved {moved[0]:+.1f} um")


def main():
    parser = argparse.ArgumentParser(description="Copies a placed DEF with one spare cell or port cell fault in it.")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("remove-group", help="drop one group, or every group of a bin, with low nets and clock pins")
    command.add_argument("--bin", help="COLUMN,ROW of the spare grid, in place of --group")
    command.set_defaults(run=remove_group)
    command = commands.add_parser("untie", help="take one spare cell off its group's low net")
    command.add_argument("--kind", required=True, help="cell of the group, such as nand0")
    command.set_defaults(run=untie)
    command = commands.add_parser("move-port-cell", help="move the one cell of a port away from its pin")
    command.add_argument("--port", required=True, help="port name, such as fallback")
    command.add_argument("--um", type=float, default=20.0, help="distance to move, toward the core's middle")
    command.set_defaults(run=move_port_cell)
    for command in commands.choices.values():
        command.add_argument("--settings", required=True, help="the flow's variables, with SPARE_PREFIX")
        command.add_argument("--group", help="group number, such as 00")
        command.add_argument("def_file")
        command.add_argument("out")
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
