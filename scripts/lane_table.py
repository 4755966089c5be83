#!/usr/bin/env python3
# ============================================================================
# lane_table.py : lane and clock tree table over the corners
# ============================================================================
import argparse
import sys

ITEMS = [
    "lane A clock insertion",
    "lane A data minus clock spread",
    "lane B clock insertion",
    "lane B data minus clock spread",
    "core_clk insertion",
    "core_clk skew",
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("results", nargs="+", help="CORNER=FILE")
    args = parser.parse_args()

    corners = []
    sources = []
    values = {}
    problems = []
    for entry in args.results:
        corner, _, path = entry.partition("=")
        corners.append(corner)
        try:
            lines = open(path).read().splitlines()
        except OSError:
            problems.append(f"{corner}: no result {path}")
            continue
        for line in lines:
            if line.startswith("#"):
                sources.append(line[2:])
                continue
            fields = line.split("\t")
            if len(fields) != 6 or fields[0] != corner or fields[1] not in ITEMS:
                problems.append(f"{corner}: line not understood: {line}")
                continue
            values[(corner, fields[1])] = fields[2:]

    for corner in corners:
        for item in ITEMS:
            if (corner, item) not in values:
                problems.append(f"{corner}: no figure for {item}")

    failed = 0
    out = [args.title, ""]
    out += sources + [""]
    header = f"{'figure, ps':34s} {'limit':>7s}" + "".join(f" {corner:>9s}" for corner in corners)
    out += [header, "-" * len(header)]
    for item in ITEMS:
        limits = {values[(corner, item)][1] for corner in corners if (corner, item) in values}
        row = f"{item:34s} {'/'.join(sorted(limits)):>7s}"
        for corner in corners:
            if (corner, item) not in values:
                row += f" {'missing':>9s}"
                continue
            value, _, status, _ = values[(corner, item)]
            mark = "" if status == "PASS" else " !"
            if status != "PASS":
                failed += 1
            row += f" {value + mark:>9s}"
        out.append(row)
    out.append("")
    out.append("Worst place at each corner:")
    for corner in corners:
        for item in ITEMS:
            if (corner, item) in values:
                out.append(f"  {corner} {item}: {values[(corner, item)][3]}")
    out.append("")
    for problem in problems:
        out.append(f"FAIL {problem}")
    if failed:
        out.append(f"FAIL {failed} figures over their limits (marked !)")
    if not problems and not failed:
        out.append("PASS every figure within its limit at every corner")

    text = "\n".join(out) + "\n"
    open(args.report, "w").write(text)
    sys.stdout.write(text)
    return 1 if problems or failed else 0


if __name__ == "__main__":
    sys.exit(main())
