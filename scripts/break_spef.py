#!/usr/bin/env python3
# ============================================================================
# break_spef.py : SPEF copy with one net loaded far beyond its wire
# ============================================================================
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("broken")
    parser.add_argument("--net", required=True)
    parser.add_argument("--factor", type=float, required=True)
    args = parser.parse_args()

    lines = open(args.spef).read().split("\n")

    # Names in a flat layout hold slashes, so the copy divides paths with
    # another character, as sign-off's SPEF does
    lines = ["*DIVIDER |" if line.startswith("*DIVIDER") else line for line in lines]

    # Nets may stand under an index of the name map
    names = {args.net}
    for line in lines:
        if line.startswith("*D_NET"):
            break
        match = re.match(r"^(\*\d+)\s+(\S+)", line)
        if match and match.group(2).replace("\\", "") == args.net:
            names.add(match.group(1))

    scaled = 0
    section = None
    inside = False
    for index, line in enumerate(lines):
        fields = line.split()
        if line.startswith("*D_NET"):
            inside = fields[1].replace("\\", "") in names
            if inside:
                fields[2] = "%g" % (float(fields[2]) * args.factor)
                lines[index] = " ".join(fields)
            continue
        if not inside:
            continue
        if line.startswith("*END"):
            inside = False
        elif line.startswith("*CAP"):
            section = "cap"
        elif line.startswith("*"):
            section = None
        elif section == "cap" and len(fields) >= 3:
            fields[-1] = "%g" % (float(fields[-1]) * args.factor)
            lines[index] = " ".join(fields)
            scaled += 1

    if not scaled:
        print(f"FAIL break: no capacitance of net {args.net} in {args.spef}")
        return 1
    open(args.broken, "w").write("\n".join(lines))
    print(f"{args.net}: {scaled} capacitances multiplied by {args.factor:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
