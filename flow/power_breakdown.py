#!/usr/bin/env python3
import argparse
import collections
import os
import re
import statistics
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
EMPTY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
MEMORY = "fakeregfile_64x64"


def read_instances(path):
    """Rows of report_power -instances: internal, switching, leakage and total in watts, then the name."""
    rows = {}
    for line in open(path):
        words = line.split()
        if len(words) != 5:
            continue
        try:
            values = [float(word) for word in words[:4]]
        except ValueError:
            continue
        rows[words[4].replace("\\", "")] = values
    if not rows:
        sys.exit(f"power_breakdown: no instance rows in {path}")
    return rows


def read_activity(path):
    pins = collections.defaultdict(dict)
    cells = {}
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if words[0] == "instance":
            continue
        if len(words) != 5:
            sys.exit(f"power_breakdown: unparsed activity line in {path}: {line.strip()}")
        name = words[0].replace("\\", "")
        cells[name] = words[1]
        pins[name][words[2]] = (float(words[3]), float(words[4]))
    return pins, cells


def read_def(path):
    """Cell of every component and the sinks that each component drives."""
    cells = {}
    drives = collections.defaultdict(set)
    section = None
    net = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS") and len(words) > 1 and words[-1] == ";":
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1:
            section = None
            continue
        if section == "COMPONENTS" and words[0] == "-":
            cells[words[1].replace("\\", "")] = words[2]
        elif section == "NETS":
            if words[0] == "-":
                net = []
            net += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line)
            if line.rstrip().endswith(";"):
                terms = [(inst.replace("\\", ""), pin) for inst, pin in net if inst != "PIN"]
                drivers = [inst for inst, pin in terms
                           if pin in OUTPUT_PINS or pin.startswith("rdata_out")]
                for driver in drivers:
                    drives[driver].update(inst for inst, pin in terms if inst != driver)
                net = []
    if not cells:
        sys.exit(f"power_breakdown: no components in {path}")
    return cells, drives


def module_of(name):
    parts = name.split(".")
    if len(parts) == 1:
        return None
    if parts[0] == "u_core":
        return "u_core." + re.sub(r"\$.*", "", parts[1])
    return parts[0]


def attribute(cells, drives):
    """Each unnamed cell takes the module of the nearest named cell in its fan-out."""
    modules = {}
    for name in cells:
        module = module_of(name)
        if module:
            modules[name] = module
    for name in sorted(cells):
        if name in modules:
            continue
        seen = {name}
        level = sorted(drives.get(name, ()))
        found = None
        while level and not found:
            named = sorted(modules[sink] for sink in level if sink in modules)
            if named:
                found = collections.Counter(named).most_common(1)[0][0]
                break
            following = set()
            for sink in level:
                if sink not in seen:
                    seen.add(sink)
                    following.update(drives.get(sink, ()))
            level = sorted(following - seen)
        modules[name] = found or "ports"
    return modules


def group_of(name, cell):
    if cell == MEMORY:
        return "memory macros (Liberty)"
    if EMPTY.match(cell):
        return None
    if name.startswith("spare_"):
        return "spares"
    if cell.startswith("ICG"):
        return "clock gates"
    if re.match(r"(clkbuf_|\w*clk_root|pclk_root)", name):
        return "clock buffers"
    if name.startswith("hold"):
        return "hold buffers"
    if re.match(r"(input|output)\d+$", name):
        return "port buffers"
    if REGISTER.match(cell):
        return "registers"
    return "combinational logic"


def flavour(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)] if match else None


def clock_energy(rows, pins, cells):
    """Energy a clock toggle of each register cell, from registers whose output never changed."""
    samples = collections.defaultdict(list)
    for name, cell in cells.items():
        if not REGISTER.match(cell) or name not in rows:
            continue
        clock = pins[name].get("CLK", (0.0, 0.0))[0]
        output = max(pins[name].get("QN", (0.0, 0.0))[0], pins[name].get("Q", (0.0, 0.0))[0])
        if clock > 0 and output < 1e-4 * clock:
            samples[cell].append(rows[name][0] / clock)
    energy = {cell: statistics.median(values) for cell, values in samples.items()}
    if not energy:
        sys.exit("power_breakdown: no register that never changed, so the clock pins' share is unknown")
    return energy


def mw(value):
    return f"{value * 1e3:.3f}"


def table(out, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out.write(rule + "\n" + "  ".join(str(h).ljust(w) for h, w in zip(header, widths)) + "\n" + rule + "\n")
    for row in rows:
        out.write("  ".join(str(v).ljust(w) for v, w in zip(row, widths)) + "\n")
    out.write(rule + "\n\n")


def main():
    parser = argparse.ArgumentParser(description="Groups a stage's power by cell kind, module and threshold voltage.")
    parser.add_argument("--instances", required=True, help="report_power -instances output")
    parser.add_argument("--activity", required=True, help="activity table of flow/power_report.tcl")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro-mw", type=float, default=3.0, help="assumed power added to each memory")
    parser.add_argument("--clock-hz", type=float, default=1e9)
    parser.add_argument("--out", required=True, help="folder for breakdown.rst, gates.tsv and registers.tsv")
    parser.add_argument("--title", default="Power breakdown")
    args = parser.parse_args()

    rows = read_instances(args.instances)
    pins, _ = read_activity(args.activity)
    cells, drives = read_def(args.def_file)
    missing = [name for name in cells if name not in rows and not EMPTY.match(cells[name])]
    if missing:
        sys.exit(f"power_breakdown: {len(missing)} cells have no power row, such as {missing[0]}")
    modules = attribute(cells, drives)
    energy = clock_energy(rows, pins, cells)
    fallback = max(energy.values())
    cycles = args.clock_hz

    groups = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    counts = collections.Counter()
    by_module = collections.defaultdict(lambda: collections.defaultdict(float))
    by_flavour = collections.defaultdict(lambda: [0, 0.0])
    register_clock = 0.0
    memories = 0
    for name, cell in cells.items():
        group = group_of(name, cell)
        if group is None:
            continue
        values = rows[name]
        counts[group] += 1
        for i in range(4):
            groups[group][i] += values[i]
        module = modules[name]
        if group in ("registers", "combinational logic", "clock gates"):
            by_module[module][group] += values[3]
        if group == "memory macros (Liberty)":
            memories += 1
            by_module[module]["memory macros (Liberty)"] += values[3]
        if group == "registers":
            clock = min(energy.get(cell, fallback) * pins[name].get("CLK", (0.0, 0.0))[0], values[0])
            register_clock += clock
        kind = flavour(cell)
        if kind:
            by_flavour[kind][0] += 1
            by_flavour[kind][1] += values[3]

    assumed = memories * args.macro_mw * 1e-3
    total = sum(values[3] for values in groups.values()) + assumed
    os.makedirs(args.out, exist_ok=True)
    out = open(os.path.join(args.out, "breakdown.rst"), "w")
    out.write(f"{args.title}\n{'=' * len(args.title)}\n\n")
    out.write(f"Total {mw(total)} mW, of which {mw(assumed)} mW are the {memories} memories' assumed "
              f"{args.macro_mw} mW each.\n\n")

    order = ["memory macros (Liberty)", "registers", "clock buffers", "clock gates", "combinational logic",
             "hold buffers", "port buffers", "spares"]
    lines = [["memory macros (assumed)", memories, "", "", "", mw(assumed)]]
    for group in order:
        values = groups.get(group, [0.0] * 4)
        lines.append([group, counts[group], mw(values[0]), mw(values[1]), mw(values[2]), mw(values[3])])
    lines.append(["total", sum(counts.values()), mw(sum(v[0] for v in groups.values())),
                  mw(sum(v[1] for v in groups.values())), mw(sum(v[2] for v in groups.values())), mw(total)])
    table(out, ["group", "cells", "internal mW", "switching mW", "leakage mW", "total mW"], lines)
    registers = groups.get("registers", [0.0] * 4)[3]
    out.write(f"Registers: {mw(register_clock)} mW at their clock pins (estimated from registers whose output "
              f"never changed) and {mw(registers - register_clock)} mW for data.\n\n")

    lines = []
    for kind in ("RVT", "LVT", "SLVT"):
        number, power = by_flavour.get(kind, [0, 0.0])
        share = 100.0 * number / max(sum(v[0] for v in by_flavour.values()), 1)
        lines.append([kind, number, f"{share:.2f}", mw(power)])
    table(out, ["threshold voltage", "cells", "share %", "total mW"], lines)

    lines = []
    for module in sorted(by_module, key=lambda m: -sum(by_module[m].values())):
        parts = by_module[module]
        lines.append([module, mw(parts.get("memory macros (Liberty)", 0.0)), mw(parts.get("registers", 0.0)),
                      mw(parts.get("clock gates", 0.0)), mw(parts.get("combinational logic", 0.0)),
                      mw(sum(parts.values()))])
    table(out, ["module", "memories mW", "registers mW", "clock gates mW", "logic mW", "total mW"], lines)

    # memories: clock edges a cycle against the write and read enables
    lines = []
    for name in sorted(n for n, c in cells.items() if c == MEMORY):
        activity = pins[name]
        read_edges = activity.get("rclk", (0.0, 0.0))[0] / 2 / cycles
        write_edges = activity.get("wclk", (0.0, 0.0))[0] / 2 / cycles
        data = [activity[pin][0] for pin in activity if pin.startswith("wdata_in")]
        data_rate = sum(data) / max(len(data), 1) / cycles
        lines.append([name, f"{read_edges:.3f}", f"{write_edges:.3f}", f"{data_rate:.3f}", mw(rows[name][3])])
    table(out, ["memory", "read edges/cycle", "write edges/cycle", "write data toggles/bit/cycle", "Liberty mW"],
          lines)

    # clock gates: share of cycles in which the gated clock runs
    with open(os.path.join(args.out, "gates.tsv"), "w") as gates:
        gates.write("gate\tmodule\tcell\tduty\ttotal_mw\n")
        duties = collections.defaultdict(list)
        for name in sorted(n for n, c in cells.items() if c.startswith("ICG")):
            activity = pins[name]
            clock = activity.get("CLK", (0.0, 0.0))[0]
            duty = activity.get("GCLK", (0.0, 0.0))[0] / clock if clock else 0.0
            duties[modules[name]].append(duty)
            gates.write(f"{name}\t{modules[name]}\t{cells[name]}\t{duty:.4f}\t{mw(rows[name][3])}\n")
    lines = [[module, len(values), f"{min(values):.3f}", f"{statistics.mean(values):.3f}", f"{max(values):.3f}"]
             for module, values in sorted(duties.items())]
    table(out, ["module", "clock gates", "least duty", "mean duty", "largest duty"], lines)

    # registers: clock edges that change nothing
    stats = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, cell in cells.items():
        if not REGISTER.match(cell) or name.startswith("spare_"):
            continue
        activity = pins[name]
        edges = activity.get("CLK", (0.0, 0.0))[0] / 2
        changes = max(activity.get("QN", (0.0, 0.0))[0], activity.get("Q", (0.0, 0.0))[0])
        entry = stats[modules[name]]
        entry[0] += 1
        entry[1] += edges / cycles
        entry[2] += min(changes, edges) / cycles
        entry[3] += min(energy.get(cell, fallback) * activity.get("CLK", (0.0, 0.0))[0], rows[name][0])
        entry[4] += min(energy.get(cell, fallback) * activity.get("CLK", (0.0, 0.0))[0], rows[name][0]) \
            * (1 - min(changes, edges) / edges if edges else 0.0)
    with open(os.path.join(args.out, "registers.tsv"), "w") as registers_out:
        registers_out.write("module\tregisters\tedges_per_cycle\tchanges_per_cycle\tclock_mw\tidle_clock_mw\n")
        lines = []
        for module, (number, edges, changes, clock, idle) in sorted(stats.items(), key=lambda i: -i[1][4]):
            registers_out.write(f"{module}\t{number}\t{edges:.2f}\t{changes:.2f}\t{mw(clock)}\t{mw(idle)}\n")
            lines.append([module, number, f"{edges / number:.3f}", f"{changes / number:.3f}",
                          f"{100 * (1 - changes / edges) if edges else 0:.1f}", mw(clock), mw(idle)])
    table(out, ["module", "registers", "edges/cycle", "changes/cycle", "idle edges %", "clock pins mW",
                "idle clock mW"], lines)
    out.close()
    print(open(os.path.join(args.out, "breakdown.rst")).read())


if __name__ == "__main__":
    main()
