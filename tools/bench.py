#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys


def sources(design, extra=()):
    bench = design["bench"]
    files = list(design["files"])
    # memory and clock-gate models stand in for the kit's cells
    files += [path for path in sorted(glob.glob("sim/*.sv")) if path not in files]
    files += [path for path in bench["files"] if path not in files]
    files += [path for path in extra if path not in files]
    return files, design.get("inc", []) + bench.get("inc", [])


def run_poppy(design, files, includes, plusargs, log, cache, threads):
    command = ["poppy", "sim", "--top", design["bench"]["top"], "--cache", cache,
               "--threads", str(threads), "--build-threads", str(threads)]
    command += [f"+incdir+{folder}" for folder in includes]
    command += files + shlex.split(plusargs)
    return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode


def run_verilator(design, files, includes, plusargs, log, build, threads):
    binary = os.path.join(build, "V" + design["bench"]["top"])
    if not os.path.exists(binary):
        command = ["verilator", "--binary", "--timing", "-j", str(threads), "-Wno-fatal",
                   "--top-module", design["bench"]["top"], "--Mdir", build, "-o", os.path.basename(binary)]
        command += [f"-I{folder}" for folder in includes] + files
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
        if status:
            return status
    return subprocess.run([binary] + shlex.split(plusargs), stdout=log, stderr=subprocess.STDOUT).returncode


def verdict(status, path):
    # Verilator ends a run with report lines of its own, each starting with "- "
    # a bound check's summary line follows the bench's last line
    lines = [line.strip() for line in open(path, errors="replace")
             if line.strip() and not line.startswith("- ") and not re.match(r"[A-Z ]+ (CHECK|COUNT): ", line)]
    failed = any(re.search(r"BENCH FAIL|%Error|\$error|Assertion failed|assertion .*failed", line, re.I)
                 for line in lines)
    return status == 0 and not failed and bool(lines) and lines[-1].endswith("BENCH PASS")


def main():
    parser = argparse.ArgumentParser(description="Runs every run of the testbench that design.json lists.")
    parser.add_argument("--simulator", choices=("poppy", "verilator"), default="poppy")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", default="build/bench")
    parser.add_argument("--extra", nargs="*", default=[], help="more sources, such as bound checks")
    parser.add_argument("--only", help="the one run whose plusargs hold this text")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    args = parser.parse_args()

    design = json.load(open(args.design))
    files, includes = sources(design, args.extra)
    period = design["clocks"][0]["period_ns"]
    build = os.path.join(args.out, args.simulator)
    os.makedirs(build, exist_ok=True)

    passed = failed = 0
    for plusargs in design["bench"]["plusargs"]:
        if args.only and args.only not in plusargs:
            continue
        plusargs = f"{plusargs} +period_ns={period}"
        name = re.sub(r"[^\w=,.-]", "", plusargs.replace(" ", ",").replace("+", ""))
        log_path = os.path.join(args.out, f"{name}.log")
        with open(log_path, "w") as log:
            if args.simulator == "poppy":
                status = run_poppy(design, files, includes, plusargs, log, build, args.threads)
            else:
                status = run_verilator(design, files, includes, plusargs, log, build, args.threads)
        if verdict(status, log_path):
            passed += 1
            print(f"bench: {name} passed")
        else:
            failed += 1
            print(f"bench: {name} failed ({log_path})")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)


if __name__ == "__main__":
    main()
