#!/usr/bin/env python3
# ============================================================================
# wiring_compare.py : release 1.5's wiring against release 1.4's
# ============================================================================
"""Compare two final DEFs section by section. Everything but the NETS
section must be equal line for line, and so must every net's entry there
(connections and wiring) except the touched nets'. Clock nets (USE CLOCK)
are counted apart. Exit 1 on any difference, or if a touched net is
unchanged while a changed net is not listed.

With --windows (NAME X1 Y1 X2 Y2 in um, one a line), the touched nets
whose new wiring crosses each window are listed.

Usage: wiring_compare.py OLD.def NEW.def TOUCHED.nets [--windows FILE] [--report FILE]"""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def wire_boxes(entry):
    """Boxes of the wire segments and vias of a net entry, in DEF units."""
    boxes = []
    for line in entry:
        if "ROUTED" not in line and not line.startswith("NEW"):
            continue
        last = None
        for x_text, y_text in POINT.findall(line):
            x = last[0] if x_text == "*" else int(x_text)
            y = last[1] if y_text == "*" else int(y_text)
            if last is None:
                boxes.append((x, y, x, y))
            else:
                boxes.append((min(x, last[0]), min(y, last[1]), max(x, last[0]), max(y, last[1])))
            last = (x, y)
    return boxes


def units_of(path):
    for line in open(path):
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            return int(match.group(1))
    sys.exit(f"FAIL wiring_compare: no UNITS in {path}")


def sections(path):
    """Lines outside NETS, and NETS entries by name."""
    other, nets = [], {}
    inside, current = False, None
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            inside = False
            continue
        if not inside:
            other.append(line)
            continue
        if current is None:
            if not line.lstrip().startswith("- "):
                sys.exit(f"FAIL wiring_compare: line outside a net in {path}: {line.rstrip()}")
            current = [line.split()[1].replace("\\", ""), []]
        current[1].append(line.strip())
        if line.rstrip().endswith(";"):
            nets[current[0]] = current[1]
            current = None
    if current is not None or inside:
        sys.exit(f"FAIL wiring_compare: {path} ends inside its NETS section")
    return other, nets


parser = argparse.ArgumentParser()
parser.add_argument("old")
parser.add_argument("new")
parser.add_argument("touched")
parser.add_argument("--windows")
parser.add_argument("--report")
args = parser.parse_args()

touched = {line.strip() for line in open(args.touched) if line.strip()}
old_other, old_nets = sections(args.old)
new_other, new_nets = sections(args.new)

lines = []
failures = 0
if old_other != new_other:
    differ = sum(1 for a, b in zip(old_other, new_other) if a != b) + abs(len(old_other) - len(new_other))
    lines.append(f"FAIL sections outside NETS: {differ} lines differ")
    failures += 1
else:
    lines.append(f"pass sections outside NETS: {len(old_other)} lines equal (components, pins, special nets)")

removed = sorted(set(old_nets) - set(new_nets))
if removed:
    lines.append(f"FAIL nets removed: {len(removed)} ({' '.join(removed[:5])})")
    failures += 1
added = sorted(set(new_nets) - set(old_nets))
unlisted_new = [name for name in added if name not in touched]
if unlisted_new:
    lines.append(f"FAIL nets added that the patch does not list: {' '.join(unlisted_new[:5])}")
    failures += 1

held = [name for name in old_nets if name not in touched]
changed = [name for name in held if name in new_nets and new_nets[name] != old_nets[name]]
clocks = [name for name in held if any("USE CLOCK" in line for line in old_nets[name])]
changed_clocks = [name for name in clocks if name in changed]
if changed:
    lines.append(f"FAIL untouched nets rewired: {len(changed)} ({' '.join(changed[:5])})")
    failures += 1
else:
    lines.append(f"pass untouched nets: {len(held)} equal in connections and wiring")
if changed_clocks:
    lines.append(f"FAIL clock nets rewired: {len(changed_clocks)} ({' '.join(changed_clocks[:5])})")
    failures += 1
else:
    lines.append(f"pass clock nets: {len(clocks)} equal in connections and wiring")

rerouted = [name for name in touched if name in old_nets and new_nets.get(name) != old_nets[name]]
same = [name for name in touched if name in old_nets and new_nets.get(name) == old_nets[name]]
lines.append(f"nets touched: {len(touched)} ({len(added)} new, {len(rerouted)} rewired, {len(same)} unchanged)")

if args.windows:
    units = units_of(args.new)
    windows = []
    for line in open(args.windows):
        if line.strip():
            name, *corners = line.split()
            windows.append((name, [round(float(value) * units) for value in corners]))
    if not windows:
        lines.append(f"FAIL windows: none in {args.windows}")
        failures += 1
    inside = []
    for name, (x1, y1, x2, y2) in windows:
        crossing = sorted(net for net in touched if net in new_nets and any(
            a <= x2 and c >= x1 and b <= y2 and d >= y1 for a, b, c, d in wire_boxes(new_nets[net])))
        if crossing:
            inside.append(f"  {name}: {' '.join(crossing)}")
    lines.append(f"touched nets in the {len(windows)} DRC windows: {len(inside)} windows hold some")
    lines += inside

lines.append("WIRING FAIL" if failures else "WIRING PASS")
text = "\n".join(lines) + "\n"
if args.report:
    open(args.report, "w").write(text)
print(text, end="")
sys.exit(1 if failures else 0)
