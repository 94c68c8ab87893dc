#!/usr/bin/env python3
import argparse
import collections
import re
import sys

CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def def_masters(path):
    masters = []
    declared = None
    inside = False
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                declared = int(words[1])
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                inside = False
            elif inside and words[0] == "-":
                if len(words) < 3:
                    sys.exit(f"slvt share: unread component at {path}:{number}")
                masters.append(words[2])
            elif inside and not words[0].startswith(("+", ";")):
                sys.exit(f"slvt share: unread line in COMPONENTS at {path}:{number}")
    if declared is None or inside:
        sys.exit(f"slvt share: no complete COMPONENTS section in {path}")
    if declared != len(masters):
        sys.exit(f"slvt share: {path} declares {declared} components and lists {len(masters)}")
    return masters


def verilog_masters(path):
    # declarations, assigns and instances
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    masters = []
    modules = 0
    instance = re.compile(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.S)
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword == "module":
            modules += 1
        elif keyword in ("input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"):
            pass
        elif match := instance.match(statement):
            masters.append(match.group(1))
        else:
            sys.exit(f"slvt share: unread statement in {path}: {statement[:80]!r}")
    if modules != 1:
        sys.exit(f"slvt share: {path} holds {modules} modules, and a flat netlist has one")
    return masters


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of a DEF or netlist.")
    parser.add_argument("layout", help="DEF (.def) or flat Verilog netlist (.v)")
    parser.add_argument("--max-pct", type=float, default=25.0)
    args = parser.parse_args()

    if args.layout.endswith(".def"):
        masters = def_masters(args.layout)
    elif args.layout.endswith(".v"):
        masters = verilog_masters(args.layout)
    else:
        sys.exit(f"slvt share: {args.layout} is neither .def nor .v")

    # no taps, fillers or decaps
    flavours = collections.Counter()
    others = collections.Counter()
    for master in masters:
        match = CELL.search(master)
        if match and not PHYSICAL.match(master):
            flavours[match.group(1)] += 1
        else:
            others[master] += 1
    cells = sum(flavours.values())
    if cells == 0:
        sys.exit(f"slvt share: no standard cells in {args.layout}")

    share = 100.0 * flavours["SL"] / cells
    print(f"slvt share: {args.layout}")
    print(f"{'flavour':8} {'cells':>8} {'share':>7}")
    for flavour in ("SL", "R", "L", "SRAM"):
        print(f"{flavour:8} {flavours[flavour]:8d} {100.0 * flavours[flavour] / cells:6.2f}%")
    print(f"{'total':8} {cells:8d}")
    print("not counted: " + (", ".join(f"{count} {name}" for name, count in sorted(others.items())) or "none"))
    if share > args.max_pct:
        print(f"SLVT SHARE FAIL: {share:.2f}% is above {args.max_pct:g}%")
        sys.exit(1)
    print(f"SLVT SHARE PASS: {share:.2f}% (at most {args.max_pct:g}%)")


if __name__ == "__main__":
    main()
