#!/usr/bin/env python3
"""Splice the routed wiring of an ECO's changed nets into the DEF that holds every other wire."""
import argparse
import re
import sys


def sections(lines, name):
    """Index range of a DEF section's entries, between its header and its END line."""
    start = next((i for i, line in enumerate(lines) if re.match(rf"{name} \d+ ;", line)), None)
    if start is None:
        return None, None
    end = next(i for i in range(start, len(lines)) if lines[i].startswith(f"END {name}"))
    return start, end


def entries(lines, start, end):
    """Entries of a section, by name, as lists of lines."""
    found = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r"\s*- (\S+)", line)
        if match:
            current = match.group(1)
            found[current] = []
            order.append(current)
        if current is not None:
            found[current].append(line)
    return found, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--held", required=True, help="DEF with every wire but those of the changed nets")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session with the changed nets routed")
    parser.add_argument("--record", required=True, help="ECO record that names the changed nets")
    parser.add_argument("--top-layer", required=True, help="highest layer that the changed nets may use")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changed = []
    for line in open(args.record):
        match = re.match(r"changed (\S+)$", line.strip())
        if match:
            changed.append(match.group(1))
    if not changed:
        sys.exit(f"{args.record} names no changed net")

    held = open(args.held).read().split("\n")
    routed = open(args.routed).read().split("\n")

    net_start, net_end = sections(held, "NETS")
    held_nets, _ = entries(held, net_start, net_end)
    routed_start, routed_end = sections(routed, "NETS")
    routed_nets, _ = entries(routed, routed_start, routed_end)

    top = int(args.top_layer.lstrip("M"))
    failures = []
    spliced = {}
    used_vias = set()
    for name in changed:
        def_name = name.replace("[", "\\[").replace("]", "\\]") if "\\" not in name else name
        if def_name not in held_nets:
            failures.append(f"{name}: not in {args.held}")
            continue
        if any("ROUTED" in line for line in held_nets[def_name]):
            failures.append(f"{name}: still has wires in {args.held}")
        entry = routed_nets.get(def_name)
        if entry is None or not any("ROUTED" in line for line in entry):
            failures.append(f"{name}: not routed in {args.routed}")
            continue
        text = "\n".join(entry)
        layers = sorted({int(layer) for layer in re.findall(r"(?:ROUTED|NEW) M(\d+)", text)})
        if layers and layers[-1] > top:
            failures.append(f"{name}: uses M{layers[-1]}, above {args.top_layer}")
        used_vias.update(set(re.findall(r"\) ([A-Za-z_][\w.]*)", text)) - {"RECT", "NEW", "VIRTUAL", "MASK"})
        spliced[def_name] = entry
        print(f"spliced {name} layers {' '.join(f'M{layer}' for layer in layers)}")

    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        sys.exit(1)

    # Vias that the router generated for these nets join the held DEF's own.
    via_start, via_end = sections(held, "VIAS")
    held_vias, _ = entries(held, via_start, via_end) if via_start is not None else ({}, [])
    routed_via_start, routed_via_end = sections(routed, "VIAS")
    routed_vias, _ = entries(routed, routed_via_start, routed_via_end) if routed_via_start is not None else ({}, [])
    new_vias = [name for name in sorted(used_vias) if name in routed_vias and name not in held_vias]

    out = []
    index = 0
    while index < len(held):
        line = held[index]
        if via_start is not None and index == via_start and new_vias:
            count = int(re.match(r"VIAS (\d+) ;", line).group(1))
            out.append(f"VIAS {count + len(new_vias)} ;")
            index += 1
            continue
        if via_start is not None and index == via_end and new_vias:
            for name in new_vias:
                out.extend(routed_vias[name])
            out.append(line)
            index += 1
            continue
        if net_start < index < net_end:
            match = re.match(r"\s*- (\S+)", line)
            if match and match.group(1) in spliced:
                out.extend(spliced[match.group(1)])
                index += len(held_nets[match.group(1)])
                continue
        out.append(line)
        index += 1
    if via_start is None and new_vias:
        sys.exit("the held DEF has no VIAS section for the router's generated vias")

    open(args.out, "w").write("\n".join(out))
    print(f"{len(spliced)} nets spliced, {len(new_vias)} generated vias added")


if __name__ == "__main__":
    main()
