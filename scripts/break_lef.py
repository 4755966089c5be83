#!/usr/bin/env python3
# ============================================================================
# break_lef.py : abstract copy with a pin moved or two swapped
# ============================================================================
import argparse
import re


# The PORT blocks trade places, each pin keeping its name, direction and use
def swap(lef, broken, first, second):
    text = open(lef).read()
    ports = []
    for name in (first, second):
        pin = re.search(rf"^\s*PIN\s+{re.escape(name)}\s*$.*?^\s*END\s+{re.escape(name)}\s*$", text, re.M | re.S)
        if not pin:
            raise SystemExit(f"break_lef: no pin {name} in {lef}")
        blocks = list(re.finditer(r"^[ \t]*PORT\s*$.*?^[ \t]*END[ \t]*$", pin.group(0), re.M | re.S))
        if not blocks:
            raise SystemExit(f"break_lef: pin {name} has no PORT")
        ports.append((pin.start() + blocks[0].start(), pin.start() + blocks[-1].end()))
    (first_start, first_end), (second_start, second_end) = sorted(ports)
    if first_end > second_start:
        raise SystemExit(f"break_lef: pins {first} and {second} overlap")
    swapped = (text[:first_start] + text[second_start:second_end] + text[first_end:second_start]
               + text[first_start:first_end] + text[second_end:])
    open(broken, "w").write(swapped)
    print(f"break_lef: shapes of {first} and {second} exchanged")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("broken")
    parser.add_argument("--pin")
    parser.add_argument("--shift-um", type=float, help="moves the pin's shapes along y")
    parser.add_argument("--swap", nargs=2, metavar="PIN", help="exchanges the shapes of two pins")
    args = parser.parse_args()
    if args.swap:
        if args.pin is not None or args.shift_um is not None:
            parser.error("--swap takes neither --pin nor --shift-um")
        swap(args.lef, args.broken, *args.swap)
        return
    if args.pin is None or args.shift_um is None:
        parser.error("the following arguments are required: --pin, --shift-um")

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
