#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import run_bench

CHAINS = 9


def chain_report(path):
    """Flops of each chain in shift order, from the stitching report."""
    chains = collections.defaultdict(list)
    header = False
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line or line.startswith("#"):
            continue
        if not header:
            if line.split("\t") != ["chain", "clock", "position", "instance"]:
                sys.exit(f"scan shift: unread header at {path}:{number}")
            header = True
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit():
            sys.exit(f"scan shift: unread row at {path}:{number}")
        chain, position = int(fields[0]), int(fields[2])
        if position != len(chains[chain]):
            sys.exit(f"scan shift: chain {chain} skips to position {position} at {path}:{number}")
        chains[chain].append(fields[3].replace("\\", ""))
    if sorted(chains) != list(range(CHAINS)):
        sys.exit(f"scan shift: {path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


def scan_flops(path, spare_prefix):
    """Names of the scan flop instances of a flat netlist, and of the unused spares among them.

    A spare is left out only while its name has the spare prefix and its SE and SI sit on its group's
    tie net, so that a spare flop that a fix has linked must be in the chain report."""
    flops = set()
    spares = set()
    text = open(path).read()
    for match in re.finditer(r"^\s*SDF\w+\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", text, re.M | re.S):
        name = match.group(1).lstrip("\\")
        flops.add(name)
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()\s]*)\s*\)", match.group(2)))
        tie = re.compile(rf"^{re.escape(spare_prefix)}\d+_low$")
        if name.startswith(spare_prefix) and all(tie.match(pins.get(pin, "")) for pin in ("SE", "SI")):
            spares.add(name)
    return flops, spares


def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="stitching report, one row a flop")
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of the spare cells")
    parser.add_argument("models", nargs="+", help="cell and macro models")
    args = parser.parse_args()

    chains = chain_report(args.chains)
    lengths = {chain: len(flops) for chain, flops in chains.items()}
    listed = set(name for flops in chains.values() for name in flops)
    present, spares = scan_flops(args.netlist, args.spare_prefix)
    print(f"scan shift: {args.netlist}, {len(present)} scan flops, {len(spares)} of them unused spares, "
          f"{sum(lengths.values())} in the report")
    present -= spares

    # The report must name exactly the netlist's scan flops, or the lengths below mean nothing.
    if listed != present:
        for name in sorted(listed - present)[:5]:
            print(f"scan shift: {name} is in the report and not in the netlist")
        for name in sorted(present - listed)[:5]:
            print(f"scan shift: {name} is in the netlist and on no chain")
        print(f"SCAN SHIFT FAIL: report and netlist differ ({len(listed - present)} and {len(present - listed)} flops)")
        sys.exit(1)

    plusargs = [f"+length{chain}={length}" for chain, length in sorted(lengths.items())]
    passed = run_bench.run(args.simulate, args.work, "scan_shift_tb",
                           args.models + [args.netlist, "checks/scan_shift_tb.sv"],
                           plusargs + [f"+seed={args.seed}"], "SCAN SHIFT PASS", r"(scan chain|SCAN SHIFT)")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
