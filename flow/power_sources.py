#!/usr/bin/env python3
# ============================================================================
# power_sources.py : supply feed points for the sign-off drop analysis
# ============================================================================
"""Print the [power] sources table of the sign-off configuration.

The chip feeds the block from its own M9 straps, which run north-south
across the block's M8 supply pins. Each rail has a strap every PITCH um,
VDD from X0 on and VSS half a pitch later, and a via stack where a strap
crosses a pin of its rail is one feed point.
"""
import argparse
import re
import sys


def supply_pins(path, nets):
    """{net: [(layer, x0, y0, x1, y1)]} of the supply pins in a DEF, in um."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit(f"{path}: no PINS section")
    pins = {net: [] for net in nets}
    for entry in section.group(1).split(";"):
        found = re.search(r"- (\S+) \+ NET (\S+)", entry)
        if not found or found.group(2) not in pins:
            continue
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N\b", entry)
        if not place:
            sys.exit(f"{path}: supply pin {found.group(1)} is not placed unturned")
        origin_x, origin_y = int(place.group(1)), int(place.group(2))
        for layer, x0, y0, x1, y1 in re.findall(
                r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            pins[found.group(2)].append((layer,
                                         (origin_x + int(x0)) / units, (origin_y + int(y0)) / units,
                                         (origin_x + int(x1)) / units, (origin_y + int(y1)) / units))
    for net, shapes in pins.items():
        if not shapes:
            sys.exit(f"{path}: no pin shapes on {net}")
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--pitch", type=float, default=40.0)
    parser.add_argument("--x0", type=float, default=10.0)
    args = parser.parse_args()

    pins = supply_pins(args.def_file, ["VDD", "VSS"])
    print("# Feed points written by flow/power_sources.py from the final DEF:")
    print(f"# chip M9 straps every {args.pitch:g} um per rail, VDD from x = {args.x0:g} um,")
    print(f"# VSS {args.pitch / 2:g} um later, each fed where it crosses an M8 pin")
    for offset, net in ((0.0, "VDD"), (args.pitch / 2, "VSS")):
        points = []
        for layer, x0, y0, x1, y1 in sorted(pins[net], key=lambda shape: shape[2]):
            x = args.x0 + offset
            while x <= x1:
                if x >= x0:
                    points.append(f'["{layer}", {x:.3f}, {(y0 + y1) / 2:.3f}]')
                x += args.pitch
        if not points:
            sys.exit(f"no feed point falls on a pin of {net}")
        print(f"sources.{net} = [")
        for point in points:
            print(f"    {point},")
        print("]")


if __name__ == "__main__":
    main()
