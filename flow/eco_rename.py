#!/usr/bin/env python3
"""Name each register of a synthesized netlist that a spare flop carries after that spare."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("table", help="register and spare, one pair a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pairs = []
    for line in open(args.table):
        fields = line.split()
        if not fields or line.startswith("#") or fields == ["register", "spare"]:
            continue
        if len(fields) != 2:
            sys.exit(f"{args.table}: '{line.strip()}' does not hold a register and a spare")
        pairs.append(fields)
    if not pairs:
        sys.exit(f"{args.table} names no register")

    text = open(args.netlist).read()
    for register, spare in pairs:
        # A flop instance is named after its register, escaped, with the synthesis cell's suffix.
        pattern = re.compile(r"^(\s*\w+\s+)\\" + re.escape(register) + r"\$_\w+_(\s+\()", re.M)
        found = pattern.findall(text)
        if len(found) != 1:
            sys.exit(f"{args.netlist}: {len(found)} flops of register {register}, where one is expected")
        if re.search(r"^\s*\w+\s+\\?" + re.escape(spare) + r"\s+\(", text, re.M):
            sys.exit(f"{args.netlist}: {spare} is already a cell")
        text = pattern.sub(lambda match: match.group(1) + spare + match.group(2), text)
        print(f"renamed {register} to {spare}")
    open(args.out, "w").write(text)


if __name__ == "__main__":
    main()
