#!/usr/bin/env python3
import argparse
import sys


def main():
    # The simulator writes every package as a top-level instance beside the bench, and the timing
    # tool reads only one, so the packages' blocks are dropped.
    parser = argparse.ArgumentParser(description="Keeps one top-level instance of a SAIF file.")
    parser.add_argument("saif")
    parser.add_argument("instance", help="the top-level instance to keep, such as power_top")
    parser.add_argument("out")
    args = parser.parse_args()

    kept = 0
    keep = True
    with open(args.saif) as source, open(args.out, "w") as out:
        for line in source:
            # top-level blocks open as " (INSTANCE NAME" and close as " )", one space in
            if line.startswith(" (INSTANCE "):
                keep = line.split()[1] == args.instance
                kept += keep
            if keep:
                out.write(line)
            if line.rstrip("\n") == " )":
                keep = True
    if kept != 1:
        sys.exit(f"saif_scope: {args.saif} holds {kept} top-level instances named {args.instance}, not one")
    print(f"saif_scope: kept {args.instance} of {args.saif}")


if __name__ == "__main__":
    main()
