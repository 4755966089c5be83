#!/usr/bin/env python3
# ============================================================================
# tied_inputs.py : cells with two inputs on one net
# ============================================================================
"""List the ASAP7 cells of a netlist that have two or more inputs on one net,
by cell type, with one example instance of each.

Usage: tied_inputs.py NETLIST.v"""

import collections
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_(?:L|R|SL))\s+(\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")

text = open(sys.argv[1]).read()
counts = collections.Counter()
examples = {}
cells = 0
for cell, name, body in INSTANCE.findall(text):
    cells += 1
    nets = collections.Counter(net for pin, net in CONNECTION.findall(body)
                               if pin not in OUTPUTS and net and not net.startswith("1'b"))
    if any(count > 1 for count in nets.values()):
        counts[cell] += 1
        examples.setdefault(cell, name)
if not cells:
    sys.exit(f"tied_inputs: no ASAP7 cell found in {sys.argv[1]}")

for cell, count in counts.most_common():
    print(f"{count:6d} {cell:24s} {examples[cell]}")
print(f"{sum(counts.values())} of {cells} cells have two or more inputs on one net")
