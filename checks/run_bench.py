#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys


def run(simulate, work, top, files, plusargs, pass_line, show):
    """Runs one testbench and passes only on exit 0 with the pass line and no failure line."""
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        print(f"{top}: missing {', '.join(missing)}")
        return False
    os.makedirs(work, exist_ok=True)
    listing = os.path.join(work, "files.f")
    with open(listing, "w") as out:
        out.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    log = os.path.join(work, "run.log")
    status = subprocess.run([simulate, os.path.join(work, "cache"), top, log, "-f", listing] + plusargs).returncode

    lines = open(log, errors="replace").read().splitlines() if os.path.exists(log) else []
    for line in lines:
        if re.match(show, line):
            print(line)
    passed = status == 0 and any(line.startswith(pass_line) for line in lines) \
        and not any(re.search(r"\bFAIL\b|^(ERROR|FATAL)\b|: error:|Assertion failed", line) for line in lines)
    if not passed:
        print("\n".join(line for line in lines[-20:] if not re.match(show, line)))
        print(f"{top}: failed with exit {status} ({log})")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Runs a check's testbench in the four-state simulator.")
    parser.add_argument("--simulate", required=True, help="simulator script: WORK TOP LOG ARGS...")
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--pass-line", required=True)
    parser.add_argument("--show", default=r"\S", help="log lines to print")
    parser.add_argument("files", nargs="+", help="sources, then +plusargs")
    args = parser.parse_args()
    files = [word for word in args.files if not word.startswith("+")]
    plusargs = [word for word in args.files if word.startswith("+")]
    sys.exit(0 if run(args.simulate, args.work, args.top, files, plusargs, args.pass_line, args.show) else 1)


if __name__ == "__main__":
    main()
