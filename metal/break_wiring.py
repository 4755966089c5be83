#!/usr/bin/env python3
# ============================================================================
# break_wiring.py : DEF copy with one clock wire moved
# ============================================================================
"""Copy a DEF with the first routed point of the first clock net moved by
one database unit, and print that net's name, for the wiring comparison's
failing twin.

Usage: break_wiring.py IN.def OUT.def"""

import re
import sys

source, target = sys.argv[1:3]
inside = clock = done = False
name = None
with open(source) as src, open(target, "w") as out:
    for line in src:
        if line.startswith("NETS "):
            inside = True
        elif inside and not done and line.lstrip().startswith("- "):
            name = line.split()[1]
            clock = "USE CLOCK" in line
        elif inside and not done and clock and "ROUTED" in line:
            line, count = re.subn(r"\( (\d+) ", lambda m: f"( {int(m.group(1)) + 1} ", line, count=1)
            done = count == 1
            if done:
                print(name.replace("\\", ""))
        out.write(line)
if not done:
    sys.exit("FAIL break_wiring: no routed clock net")
