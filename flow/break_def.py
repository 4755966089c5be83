#!/usr/bin/env python3
# ============================================================================
# break_def.py : a placed DEF with known floorplan and scan faults
# ============================================================================
"""Writes a copy of a placed DEF that check_floorplan.tcl must reject:
observation SRAM A unflipped (R0) and 10 um below the north edge, orxa_clk
on the south edge, and one SI pin cut from its chain.

    break_def.py PLACED.def BROKEN.def
"""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
die_width = int(re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M).group(1))


def replace_once(pattern, replacement, fault):
    global text
    text, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"break_def.py: no place for the {fault} fault")


# SRAM turned to R0 and moved off the core edge
replace_once(
    r"^(\s*- \S*obs_a\S* fakeram_256x128 \+ (?:FIXED|PLACED|FIRM|LOCKED) \( )(\d+) (\d+)( \) )\w+ ;",
    lambda found: f"{found.group(1)}{found.group(2)} {int(found.group(3)) - 10 * units}{found.group(4)}N ;",
    "orientation")

# Lane clock on the south edge
replace_once(
    r"(^\s*- orxa_clk \+ NET orxa_clk [^;]*?\+ (?:FIXED|PLACED) \( )\d+ \d+( \) )\w+ ;",
    lambda found: f"{found.group(1)}{die_width // 2} 0{found.group(2)}N ;",
    "pin side")

# One flop taken off its chain
replace_once(r"\( \S+ SI \) ", "", "chain")

open(target, "w").write(text)
