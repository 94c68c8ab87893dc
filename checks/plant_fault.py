#!/usr/bin/env python3
import argparse
import os
import re
import sys

from scan_shift import chain_report


def swap_link(args):
    """Swaps the scan inputs of two flops on different chains, as a wrong stitch would."""
    chains = chain_report(args.chains)
    first, second = chains[0][10], chains[1][20]
    text = open(args.netlist).read()
    nets = {}
    for name in (first, second):
        match = re.search(r"\\" + re.escape(name) + r" \s*\((.*?)\);", text, re.S)
        pin = match and re.search(r"\.SI\(([^()]*)\)", match.group(1))
        if not pin:
            sys.exit(f"plant fault: no SI pin found for {name}")
        nets[name] = (match.start(1) + pin.start(1), match.start(1) + pin.end(1), pin.group(1))
    (start_a, end_a, net_a), (start_b, end_b, net_b) = sorted(nets.values())
    text = text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:]
    open(args.out, "w").write(text)
    print(f"plant fault: SI of {first} (chain 0, position 10) and {second} (chain 1, position 20) swapped")


def link_spare(args):
    """Puts a spare flop's SE on the scan enable of a chain flop, as a fix that links it would."""
    chains = chain_report(args.chains)
    text = open(args.netlist).read()
    chain_flop = re.search(r"\\" + re.escape(chains[0][0]) + r" \s*\((.*?)\);", text, re.S)
    enable = chain_flop and re.search(r"\.SE\(([^()]*)\)", chain_flop.group(1))
    spare = re.search(r"\b" + re.escape(args.spare) + r"\s*\((.*?)\);", text, re.S)
    pin = spare and re.search(r"\.SE\(([^()]*)\)", spare.group(1))
    if not enable or not pin:
        sys.exit(f"plant fault: no SE pin found for {chains[0][0]} or {args.spare}")
    start, end = spare.start(1) + pin.start(1), spare.start(1) + pin.end(1)
    open(args.out, "w").write(text[:start] + enable.group(1) + text[end:])
    print(f"plant fault: SE of {args.spare} moved to {enable.group(1).strip()}, the scan enable of chain 0")


def unreset(args):
    """Copies the RTL with the clear of the retire stage's output_valid taken out."""
    os.makedirs(args.out, exist_ok=True)
    cleared = ("    if (!rst_sync_n)\n      output_valid <= 1'b0;\n    else\n"
               "      output_valid <= head_take | (output_valid & ~retire_ready);\n")
    kept = "    output_valid <= head_take | (output_valid & ~retire_ready);\n"
    changed = 0
    for path in args.files:
        text = open(path).read()
        if os.path.basename(path) == "fd_retire.sv":
            changed = text.count(cleared)
            text = text.replace(cleared, kept)
        copy = os.path.join(args.out, os.path.basename(path))
        open(copy, "w").write(text)
    if changed != 1:
        sys.exit(f"plant fault: the clear of output_valid was found {changed} times in fd_retire.sv")
    print(f"plant fault: output_valid in {args.out}/fd_retire.sv has no reset")


def more_slvt(args):
    """Turns every second RVT component of a DEF into its SLVT twin."""
    seen = 0
    inside = False
    with open(args.def_file) as source, open(args.out, "w") as out:
        for line in source:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                inside = False
            elif inside and words[:1] == ["-"] and words[2].endswith("_ASAP7_75t_R"):
                seen += 1
                if seen % 2 == 0:
                    line = line.replace(words[2], words[2][:-1] + "SL", 1)
            out.write(line)
    print(f"plant fault: {seen // 2} of {seen} RVT components of {args.def_file} made SLVT")


def ir_drop(args):
    """Copies a sign-off IR folder with the drop of the worst VDD terminal raised by 2 mV."""
    import shutil
    shutil.rmtree(args.out, ignore_errors=True)
    shutil.copytree(args.ir, args.out)
    path = os.path.join(args.out, "VDD.voltage.csv")
    lines = open(path).read().splitlines()
    worst = min(range(1, len(lines)), key=lambda i: float(lines[i].rsplit(",", 1)[1]))
    head, value = lines[worst].rsplit(",", 1)
    lines[worst] = f"{head},{float(value) - 0.002:.6f}"
    open(path, "w").write("\n".join(lines) + "\n")
    print(f"plant fault: VDD at line {worst + 1} of {path} lowered from {value} to {float(value) - 0.002:.6f} V")


def main():
    parser = argparse.ArgumentParser(description="Plants a fault in a copy of a check's input.")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("swap-link")
    command.add_argument("netlist")
    command.add_argument("chains")
    command.add_argument("out")
    command = commands.add_parser("link-spare")
    command.add_argument("netlist")
    command.add_argument("chains")
    command.add_argument("out")
    command.add_argument("--spare", default="spare_00_flop0")
    command = commands.add_parser("unreset")
    command.add_argument("out")
    command.add_argument("files", nargs="+")
    command = commands.add_parser("more-slvt")
    command.add_argument("def_file")
    command.add_argument("out")
    command = commands.add_parser("ir-drop")
    command.add_argument("ir")
    command.add_argument("out")
    args = parser.parse_args()
    {"swap-link": swap_link, "link-spare": link_spare, "unreset": unreset, "more-slvt": more_slvt, "ir-drop": ir_drop}[args.command](args)


if __name__ == "__main__":
    main()
