#!/usr/bin/env python3
# ============================================================================
# unit_cells.py : cell count and area by unit of a netlist
# ============================================================================
"""Counts the leaf cells under each instance of the top module.

Cells inside the SRAM and clock gate wrappers are counted on a row of their
own. Areas come from the Liberty files given after the netlist.

    unit_cells.py NETLIST TOP LIBERTY...
"""

import gzip
import re
import sys
from collections import defaultdict

WRAPPERS = ("sram_256x128", "sram_128x64", "clock_gate")


def read_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            cell = None
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def read_modules(path):
    modules = {}
    name = None
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    instance = re.compile(r"^\s*(\\\S+|[\w$]+)\s+(\\\S+|[\w$\[\].]+)\s*\(")
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "module":
            name = re.match(r"\s*module\s+(\\\S+|[\w$]+)", statement).group(1)
            modules[name] = []
            continue
        if words[0] in ("endmodule",) or name is None:
            if words[0] == "endmodule" and len(words) > 1:
                statement = statement.split("endmodule", 1)[1]
                found = re.match(r"\s*module\s+(\\\S+|[\w$]+)", statement)
                if found:
                    name = found.group(1)
                    modules[name] = []
            continue
        if words[0] in ("input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"):
            continue
        found = instance.match(statement)
        if found:
            modules[name].append((found.group(1).lstrip("\\"), found.group(2).lstrip("\\")))
    return modules


def base_name(module):
    return re.sub(r"(__[0-9a-f]+)?(\$\w+)?$", "", module)


def main():
    netlist, top, libraries = sys.argv[1], sys.argv[2], sys.argv[3:]
    areas = read_areas(libraries)
    modules = read_modules(netlist)
    if top not in modules:
        sys.exit(f"unit_cells.py: no module {top} in {netlist}")

    counts = defaultdict(lambda: [0, 0.0])
    missing = set()

    def walk(module, unit):
        for cell, _ in modules[module]:
            if cell in modules:
                below = "wrappers" if base_name(cell) in WRAPPERS else unit
                walk(cell, below)
            else:
                if cell not in areas:
                    missing.add(cell)
                counts[unit][0] += 1
                counts[unit][1] += areas.get(cell, 0.0)

    for cell, instance_name in modules[top]:
        if cell in modules:
            walk(cell, "wrappers" if base_name(cell) in WRAPPERS else instance_name)
        else:
            counts["top"][0] += 1
            counts["top"][1] += areas.get(cell, 0.0)
            if cell not in areas:
                missing.add(cell)

    if missing:
        sys.exit("unit_cells.py: no Liberty area for " + " ".join(sorted(missing)))

    print("unit\tcells\tarea_um2")
    total = [0, 0.0]
    for unit in sorted(counts, key=lambda name: (name in ("wrappers", "top"), name)):
        cells, area = counts[unit]
        total[0] += cells
        total[1] += area
        print(f"{unit}\t{cells}\t{area:.1f}")
    print(f"total\t{total[0]}\t{total[1]:.1f}")


if __name__ == "__main__":
    main()
