#!/usr/bin/env python3
# ============================================================================
# rtl_variant.py : release 1.3 RTL file lists, with one fault
# ============================================================================
# Writes OUT/rtl.f, the RTL files of a design description, one a line. A
# fault other than "none" copies the files it changes to OUT/rtl and lists
# the copies in place of the originals. Each edit must match exactly once.
import argparse
import json
import os
import sys

# Capture's u_obs_a_mem alone is given a copy of the 256x128 wrapper
OBS_A_INSTANCE = ("    sram_256x128 u_obs_a_mem (", "    sram_256x128_variant u_obs_a_mem (")
VARIANT_MODULE = ("module sram_256x128 (", "module sram_256x128_variant (")

FAULTS = {
    "none": {},
    # The gate of u_obs_a_mem held open
    "open_gate": {
        "capture.v": [OBS_A_INSTANCE],
        "sram_256x128.v": [
            VARIANT_MODULE,
            ("        .en      (ce_in),", "        .en      (1'b1),"),
        ],
    },
    # The gated clock of u_obs_a_mem passed through a nonblocking stage, so
    # that it reaches the macro after the registers that feed the macro
    "late_clock": {
        "capture.v": [OBS_A_INSTANCE],
        "sram_256x128.v": [
            VARIANT_MODULE,
            ("    wire mem_clk;\n",
             "    wire mem_clk;\n    reg  late_clk;\n\n    always @(mem_clk) late_clk <= mem_clk;\n"),
            ("        .clk     (mem_clk),\n        .ce_in", "        .clk     (late_clk),\n        .ce_in"),
        ],
    },
    # Macro enables tied high while the gates keep their enables
    "tied_ce": {
        "sram_256x128.v": [("        .ce_in   (ce_in),", "        .ce_in   (1'b1),")],
    },
    "tied_wen": {
        "sram_128x64.v": [("        .wen_in    (wen_in),", "        .wen_in    (1'b1),")],
    },
}

# Files that a fault adds to the list, after the file they are copied from
ADDED = {
    "open_gate": {"sram_256x128.v": "sram_256x128_variant.v"},
    "late_clock": {"sram_256x128.v": "sram_256x128_variant.v"},
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design.json of the source copy")
    parser.add_argument("out", help="output folder")
    parser.add_argument("fault", choices=sorted(FAULTS))
    args = parser.parse_args()

    # Real paths: the source copy lies behind a link, which some tools refuse
    files = [os.path.realpath(path) for path in json.load(open(args.design))["files"]]
    edits = FAULTS[args.fault]
    added = ADDED.get(args.fault, {})
    by_name = {os.path.basename(path): path for path in files}
    missing = sorted(set(edits) - set(by_name))
    if missing:
        sys.exit(f"FAIL rtl-variant: {args.fault}: no {', '.join(missing)} in {args.design}")

    out_dir = os.path.realpath(args.out)
    os.makedirs(os.path.join(out_dir, "rtl"), exist_ok=True)
    listed = []
    for path in files:
        name = os.path.basename(path)
        if name not in edits:
            listed.append(path)
            continue

        text = open(path).read()
        for old, new in edits[name]:
            count = text.count(old)
            if count != 1:
                sys.exit(f"FAIL rtl-variant: {args.fault}: {count} matches of {old.strip()!r} in {path}")
            text = text.replace(old, new)

        # The wrapper copy becomes a module of its own beside the original
        if name in added:
            copy = os.path.join(out_dir, "rtl", added[name])
            listed.extend([path, copy])
        else:
            copy = os.path.join(out_dir, "rtl", name)
            listed.append(copy)
        with open(copy, "w") as out:
            out.write(text)

    with open(os.path.join(out_dir, "rtl.f"), "w") as out:
        out.write("\n".join(listed) + "\n")
    print(f"rtl-variant: {args.fault}, {len(listed)} files in {out_dir}/rtl.f")


if __name__ == "__main__":
    main()
