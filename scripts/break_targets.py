#!/usr/bin/env python3
# ============================================================================
# break_targets.py : DEF copies that miss the outline and Vt targets
# ============================================================================
import argparse
import re
import sys


def components(text):
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    return start, end


# The outline turned on its side, and the rows of the northern quarter
# dropped, which shrinks the core under the same cells
def break_floorplan(text):
    text, turned = re.subn(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;",
                           lambda m: "DIEAREA" + re.sub(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", r"( \2 \1 )", m.group(1)) + " ;",
                           text)
    rows = re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", text, re.M)
    if not rows:
        return text, "no rows"
    cut = min(map(int, rows)) + 0.75 * (max(map(int, rows)) - min(map(int, rows)))
    kept = [line for line in text.split("\n")
            if not (line.startswith("ROW ") and int(line.split()[4]) > cut)]
    dropped = text.count("\nROW ") - sum(line.startswith("ROW ") for line in kept)
    return "\n".join(kept), f"outline turned ({turned}), {dropped} of {len(rows)} rows dropped"


# Every cell that has an SLVT twin takes it
def break_layout(text, slvt_lef):
    twins = set(re.findall(r"^MACRO\s+(\S+)", open(slvt_lef).read(), re.M))
    start, end = components(text)
    swapped = 0

    def swap(match):
        nonlocal swapped
        twin = match.group(2) + "_ASAP7_75t_SL"
        if twin not in twins:
            return match.group(0)
        swapped += 1
        return match.group(1) + twin

    body = re.sub(r"(\n\s*- \S+ )(\w+)_ASAP7_75t_(?:R|L)\b", swap, text[start:end])
    return text[:start] + body + text[end:], f"{swapped} cells moved to SLVT"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["floorplan", "layout"])
    parser.add_argument("def_file")
    parser.add_argument("broken")
    parser.add_argument("--slvt-lef")
    args = parser.parse_args()

    text = open(args.def_file).read()
    if args.kind == "floorplan":
        broken, what = break_floorplan(text)
    else:
        if not args.slvt_lef:
            print("FAIL break: --slvt-lef is needed")
            return 1
        broken, what = break_layout(text, args.slvt_lef)
    if broken == text:
        print("FAIL break: the copy is unchanged")
        return 1
    open(args.broken, "w").write(broken)
    print(f"{args.kind}: {what}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
