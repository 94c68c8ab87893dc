#!/usr/bin/env python3
import argparse
import filecmp
import os
import re
import shutil
import sys
from pathlib import Path

TOP_LAYER = "M7"
TOP_LEVEL = 7

# Everything above M7 goes. V9 and Pad sit on M9, so they would otherwise land straight on M7.
REMOVED = ("V7", "M8", "V8", "M9", "V9", "Pad")
REMOVED_WORD = re.compile(r"\b(" + "|".join(REMOVED) + r")\b")

TECH_LEF = "lef/asap7_tech_1x_201209.lef"
RC_SCRIPT = "setRC.tcl"
RCX_RULES = "rcx_patterns.rules"
TRACKS = "openRoad/make_tracks.tcl"
CONFIG = "config.mk"
EDITED = (TECH_LEF, RC_SCRIPT, RCX_RULES, TRACKS, CONFIG)

# Files that the layout flow reads for layers, RC, tracks and the grid. The GDS layer maps, the DRC
# deck, the cell views and the unused OpenLane settings keep naming M8 and M9 as the kit has them.
ROUTING_FILES = (TECH_LEF, RC_SCRIPT, TRACKS, CONFIG, "fastroute.tcl",
                 "openRoad/tapcell.tcl", "openRoad/pdn/*.tcl", "openRoad/pdn/*.cfg")

NOTE = "Derived by flow/stack/derive_platform.py: layers above M7 removed from the kit's asap7 platform."


# TECHNOLOGY LEF

def cut_tech_lef(text):
    """Drop the layers above M7 and every via or via rule that touches them."""
    out = []
    block = None
    for line in text.splitlines(keepends=True):
        if block is None:
            start = re.match(r"(LAYER|VIA|VIARULE)\s+(\S+)", line)
            if start:
                block = {"name": start.group(2), "kind": start.group(1), "lines": [line]}
                continue
            out.append(line)
            continue
        block["lines"].append(line)
        if re.match(r"END\s+" + re.escape(block["name"]) + r"\s*$", line):
            body = "".join(block["lines"][1:])
            touched = block["kind"] == "LAYER" and block["name"] in REMOVED
            touched |= any(m in REMOVED for m in re.findall(r"^\s+LAYER\s+(\S+)\s*;", body, re.M))
            if not touched:
                out.extend(block["lines"])
            block = None
    if block is not None:
        raise SystemExit(f"tech LEF: block {block['name']} has no END")
    return f"# {NOTE}\n" + "".join(out)


# RC DATA

def cut_rc_script(text):
    kept = [line for line in text.splitlines(keepends=True) if not REMOVED_WORD.search(line)]
    return f"# {NOTE}\n" + "".join(kept)


def cut_rcx_rules(text):
    """Keep the OpenRCX tables of metals 1 to 7 against metals 0 to 7 only."""
    lines = text.splitlines(keepends=True)
    sections = []                       # [header lines, [subsections]]
    preamble = []
    tail = []
    current = None
    index = 0
    while index < len(lines):
        line = lines[index]
        head = re.match(r"Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\s*$", line)
        sub = re.match(r"Metal (\d+) (?:RESOVER|OVER|UNDER|DIAGUNDER) (\d+)(?: UNDER (\d+))?\s*$", line)
        if head:
            current = {"metal": int(head.group(1)), "kind": head.group(2), "header": [line], "subs": []}
            sections.append(current)
            index += 1
            while index < len(lines) and not lines[index].startswith("Metal ") \
                    and not lines[index].startswith("END DensityModel"):
                current["header"].append(lines[index])
                index += 1
            continue
        if sub:
            levels = [int(level) for level in sub.groups()[1:] if level is not None]
            block = [line]
            index += 1
            while index < len(lines) and not lines[index].startswith("END DIST"):
                block.append(lines[index])
                index += 1
            block.append(lines[index])
            index += 1
            while index < len(lines) and lines[index].strip() == "":
                block.append(lines[index])
                index += 1
            current["subs"].append((max([int(sub.group(1))] + levels), block))
            continue
        if current is None:
            preamble.append(line)
        else:
            tail.append(line)
        index += 1

    out = [re.sub(r"^LayerCount\s+\d+", f"LayerCount {TOP_LEVEL}", line) for line in preamble]
    for section in sections:
        if section["metal"] > TOP_LEVEL:
            continue
        subs = [block for level, block in section["subs"] if level <= TOP_LEVEL]
        if subs:
            out.extend(section["header"])
            for block in subs:
                out.extend(block)
        elif section["kind"] in ("UNDER", "DIAGUNDER"):
            # the top layer carries empty tables, as the kit writes its own top layer
            out.append(section["header"][0])
            out.append("WIDTH Table 0 entries: \n\n")
    out.extend(tail)
    return "".join(out)


# ROUTING LAYERS

def cut_tracks(text):
    kept = [line for line in text.splitlines(keepends=True)
            if not re.match(r"\s*make_tracks\s+(\S+)", line)
            or re.match(r"\s*make_tracks\s+(\S+)", line).group(1) not in REMOVED]
    return f"# {NOTE}\n" + "".join(kept)


def set_config(text):
    text, count = re.subn(r"^(export\s+MAX_ROUTING_LAYER\s*\??=\s*)\S+", r"\g<1>" + TOP_LAYER, text, flags=re.M)
    if count != 1:
        raise SystemExit("config.mk: expected one MAX_ROUTING_LAYER setting")
    return f"# {NOTE}\n" + text


EDITS = {TECH_LEF: cut_tech_lef, RC_SCRIPT: cut_rc_script, RCX_RULES: cut_rcx_rules,
         TRACKS: cut_tracks, CONFIG: set_config}


# CHECK

def routing_layers(lef_text):
    return re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING", lef_text, re.M)


def check(platform, kit):
    faults = []
    platform = Path(platform)
    kit = Path(kit)

    tech = (platform / TECH_LEF).read_text()
    layers = routing_layers(tech)
    if layers != [f"M{level}" for level in range(1, TOP_LEVEL + 1)]:
        faults.append(f"{TECH_LEF}: routing layers are {' '.join(layers)}")

    for pattern in ROUTING_FILES:
        matches = sorted(platform.glob(pattern))
        if not matches:
            faults.append(f"{pattern}: missing")
        for path in matches:
            for number, line in enumerate(path.read_text().splitlines(), 1):
                if line.lstrip().startswith("#"):
                    continue
                found = REMOVED_WORD.search(line)
                if found:
                    faults.append(f"{path.relative_to(platform)}:{number}: names {found.group(1)}")

    config = (platform / CONFIG).read_text()
    top = re.findall(r"^export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)", config, re.M)
    if top != [TOP_LAYER]:
        faults.append(f"{CONFIG}: MAX_ROUTING_LAYER is {top}")

    rules = (platform / RCX_RULES).read_text()
    count = re.findall(r"^LayerCount\s+(\d+)", rules, re.M)
    if count != [str(TOP_LEVEL)]:
        faults.append(f"{RCX_RULES}: LayerCount {count}")
    for number, line in enumerate(rules.splitlines(), 1):
        levels = re.match(r"Metal ((?:\d+\D*)+)$", line)
        if levels and max(int(level) for level in re.findall(r"\d+", line)) > TOP_LEVEL:
            faults.append(f"{RCX_RULES}:{number}: {line.strip()}")

    for path in sorted((platform / "lef").glob("*.lef")):
        if path.name == Path(TECH_LEF).name:
            continue
        used = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", path.read_text(), re.M)) & set(REMOVED)
        if used:
            faults.append(f"{path.relative_to(platform)}: uses {' '.join(sorted(used))}")

    # nothing else differs from the kit
    for root, _, files in os.walk(kit):
        for name in files:
            relative = Path(root, name).relative_to(kit)
            if str(relative) in EDITED:
                continue
            copy = platform / relative
            if not copy.is_file() or not filecmp.cmp(kit / relative, copy, shallow=False):
                faults.append(f"{relative}: differs from the kit")
    for root, _, files in os.walk(platform):
        for name in files:
            relative = Path(root, name).relative_to(platform)
            if not (kit / relative).exists():
                faults.append(f"{relative}: not in the kit")
    return faults


def derive(kit, out):
    kit = Path(kit)
    out = Path(out)
    scratch = out.with_name(out.name + ".new")
    shutil.rmtree(scratch, ignore_errors=True)
    shutil.copytree(kit, scratch, symlinks=False)
    for relative, edit in EDITS.items():
        path = scratch / relative
        path.write_text(edit(path.read_text()))
    faults = check(scratch, kit)
    if faults:
        for fault in faults:
            print(f"stack: {fault}", file=sys.stderr)
        raise SystemExit(f"stack: the derived platform in {scratch} still reaches above {TOP_LAYER}")
    shutil.rmtree(out, ignore_errors=True)
    scratch.rename(out)
    print(f"stack: {out} holds the kit's platform cut to M1..{TOP_LAYER}")


def main():
    parser = argparse.ArgumentParser(description="Derives the seven-layer ASAP7 platform from the kit, or checks one.")
    parser.add_argument("action", choices=("derive", "check"))
    parser.add_argument("platform", help="the derived platform folder")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "asap7"))
    args = parser.parse_args()
    if args.action == "derive":
        derive(args.kit, args.platform)
        return
    faults = check(args.platform, args.kit)
    for fault in faults:
        print(f"stack: {fault}", file=sys.stderr)
    if faults:
        raise SystemExit(f"stack: {args.platform} fails the seven-layer check ({len(faults)} findings)")
    print(f"stack: {args.platform} passes the seven-layer check")


if __name__ == "__main__":
    main()
