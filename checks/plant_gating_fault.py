#!/usr/bin/env python3
import argparse
import json
import os
import sys

# fault: file, text, replacement, bench run
FAULTS = {
    "upper-half": ("fd_flip_unit.sv", "mask_any[quarter] <= |flip[16*quarter +: 16];",
                   "mask_any[quarter] <= quarter < 2 && |flip[16*quarter +: 16];", "workload"),
    "no-slide": ("fd_check_group.sv", "(write_row[row] & (update_any | slide))",
                 "(write_row[row] & update_any)", "workload"),
    "bank-flag": ("fd_flip_unit.sv", "bank_any <= (check_read[offset] != '0) | ~rst_sync_n;",
                  "bank_any <= 1'b0;", "workload"),
    "bank-reset": ("fd_flip_unit.sv", ".enable((advance & s2.valid & ((check_read[offset] != '0) | bank_any)) | ~rst_sync_n),",
                   ".enable(advance & s2.valid & ((check_read[offset] != '0) | bank_any)),", "cases"),
    "same-column": ("fd_memory_pair.sv", "write_address <= write_column;",
                    "write_address <= read_column;", "workload"),
}


def main():
    parser = argparse.ArgumentParser(description="Plants one fault of the gated writes into a copy of the RTL.")
    parser.add_argument("--run", action="store_true", help="print the bench run that must fail, and stop")
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("rtl", nargs="?", help="folder with a copy of rtl/")
    parser.add_argument("design", nargs="?", help="design.json to copy beside it")
    args = parser.parse_args()

    name, text, replacement, run = FAULTS[args.fault]
    if args.run:
        print(run)
        return
    path = os.path.join(args.rtl, name)
    source = open(path).read()
    if source.count(text) != 1:
        sys.exit(f"plant_gating_fault: {name} holds '{text}' {source.count(text)} times, not once")
    open(path, "w").write(source.replace(text, replacement))

    design = json.load(open(args.design))
    design["files"] = [os.path.join(args.rtl, os.path.basename(file)) if file.startswith("rtl/") else file
                       for file in design["files"]]
    json.dump(design, open(os.path.join(args.rtl, "..", "design.json"), "w"), indent=2)
    print(f"plant_gating_fault: {args.fault} in {path}")


if __name__ == "__main__":
    main()
