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


def remove_group(args):
    group = spare_prefix(args.settings) + args.group
    member = re.compile(r"\(\s*" + re.escape(group) + r"_\w+\s+\S+\s*\)\s*")
    removed = {"COMPONENTS": 0, "NETS": 0, "pins": 0}

    def edit(section, text):
        name = statement_name(text)
        if (section == "COMPONENTS" and name.startswith(group + "_")) or name == f"{group}_low":
            removed[section] += 1
            return None
        if section == "NETS":
            text, count = member.subn("", text)
            removed["pins"] += count
        return text

    rewrite(args.def_file, args.out, edit)
    if not removed["COMPONENTS"] or removed["NETS"] != 1:
        sys.exit(f"plant fault: group {group} not found in {args.def_file}")
    print(f"plant fault: {group} removed, {removed['COMPONENTS']} cells, its low net and "
          f"{removed['pins']} pins on other nets")


def untie(args):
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


def main():
    parser = argparse.ArgumentParser(description="Copies a placed DEF with one spare cell fault in it.")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("remove-group", help="drop one group, its low net and its clock pins")
    command.set_defaults(run=remove_group)
    command = commands.add_parser("untie", help="take one spare cell off its group's low net")
    command.add_argument("--kind", required=True, help="cell of the group, such as nand0")
    command.set_defaults(run=untie)
    for command in commands.choices.values():
        command.add_argument("--settings", required=True, help="the flow's variables, with SPARE_PREFIX")
        command.add_argument("--group", required=True, help="group number, such as 00")
        command.add_argument("def_file")
        command.add_argument("out")
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
