#!/usr/bin/env python3
# ============================================================================
# break_lef.py : abstract copy with one pin moved
# ============================================================================
import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("broken")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--shift-um", type=float, required=True, help="moves the pin's shapes along y")
    args = parser.parse_args()

    text = open(args.lef).read()
    found = re.search(rf"^\s*PIN\s+{re.escape(args.pin)}\s*$.*?^\s*END\s+{re.escape(args.pin)}\s*$", text, re.M | re.S)
    if not found:
        raise SystemExit(f"break_lef: no pin {args.pin} in {args.lef}")

    def shift(match):
        x1, y1, x2, y2 = (float(value) for value in match.group(1, 2, 3, 4))
        return f"RECT  {x1:g} {y1 + args.shift_um:g} {x2:g} {y2 + args.shift_um:g} ;"

    pin, count = re.subn(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", shift, found.group(0))
    if count == 0:
        raise SystemExit(f"break_lef: pin {args.pin} has no RECT")
    open(args.broken, "w").write(text[:found.start()] + pin + text[found.end():])
    print(f"break_lef: {args.pin} moved {args.shift_um} um in {count} shapes")


if __name__ == "__main__":
    main()
