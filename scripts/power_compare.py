#!/usr/bin/env python3
# ============================================================================
# power_compare.py : workload power of two layouts by part
# ============================================================================
"""Compare the instance power tables of two sign-off power runs.

Usage: power_compare.py BEFORE.tsv AFTER.tsv --duty CLOCK.tsv
       [--macro-mw CELL=MW ...] [--label-before R26] [--label-after R28]

BEFORE and AFTER are sign-off's power/instances.tsv (watts). CLOCK.tsv is
the macro clock table of the workload run (pin, edges, enabled cycles).
Prints reStructuredText tables in mW: each SRAM's view power and the
specification's added figure, the logic by unit, the SRAM clock gates and
the totals. Fails on a missing column, an unknown macro or an empty table.
"""

import argparse
import csv
import sys
from collections import defaultdict

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_table(path):
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            sys.exit(f"power_compare: {path} has columns {reader.fieldnames}, expected {COLUMNS}")
        rows = list(reader)
    if not rows:
        sys.exit(f"power_compare: {path} is empty")
    for row in rows:
        for column in COLUMNS[2:]:
            row[column] = float(row[column]) * 1e3
    return rows


def read_duty(path):
    duty = defaultdict(dict)
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            instance, pin = row["pin"].rsplit("/", 1)
            duty[instance.replace(".", "/")][pin] = 100.0 * int(row["enabled_cycles"]) / int(row["cycles"])
    if len(duty) != 10:
        sys.exit(f"power_compare: {path} names {len(duty)} macros, expected 10")
    return duty


def is_macro(row):
    return row["cell"].startswith("fake")


def is_sram_gate(row):
    return row["cell"].startswith("ICG") and "/u_mem" not in row["instance"] \
        and ("_mem/" in row["instance"] or "/u_bank" in row["instance"])


def unit_of(row):
    name = row["instance"]
    return name.split("/", 1)[0] if "/" in name else "top"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--duty", required=True)
    parser.add_argument("--macro-mw", nargs="*", default=["fakeram_256x128=4.0", "fakeregfile_128x64=1.5"])
    parser.add_argument("--label-before", default="before")
    parser.add_argument("--label-after", default="after")
    args = parser.parse_args()

    added = {}
    for entry in args.macro_mw:
        cell, value = entry.split("=")
        added[cell] = float(value)

    before = read_table(args.before)
    after = read_table(args.after)
    duty = read_duty(args.duty)

    # SRAMs
    views_before = {row["instance"]: row for row in before if is_macro(row)}
    views_after = {row["instance"]: row for row in after if is_macro(row)}
    if sorted(views_before) != sorted(views_after) or len(views_after) != 10:
        sys.exit("power_compare: the two runs do not have the same ten macros")
    rows = []
    for name in sorted(views_after):
        old, new = views_before[name], views_after[name]
        if new["cell"] not in added:
            sys.exit(f"power_compare: no added figure for {new['cell']}")
        pins = ", ".join(f"{pin} {value:.1f}" for pin, value in sorted(duty[name].items()))
        rows.append([name, f"{old['total_w']:.3f}", f"{new['total_w']:.3f}", f"{new['leakage_w']:.3f}",
                     f"{added[new['cell']]:.3f}", f"{new['total_w'] + added[new['cell']]:.3f}", pins])
    print(table(["SRAM", f"View {args.label_before}", f"View {args.label_after}", "Leakage",
                 "Added", f"Counted {args.label_after}", "Enable high (%)"], rows))
    print()

    # Logic by unit
    logic_before = defaultdict(float)
    logic_after = defaultdict(float)
    for row in before:
        if not is_macro(row):
            logic_before[unit_of(row)] += row["total_w"]
    for row in after:
        if not is_macro(row):
            logic_after[unit_of(row)] += row["total_w"]
    rows = []
    for unit in sorted(set(logic_before) | set(logic_after), key=lambda name: -logic_after.get(name, 0.0)):
        old, new = logic_before.get(unit, 0.0), logic_after.get(unit, 0.0)
        if old < 0.0005 and new < 0.0005:
            continue
        rows.append([unit, f"{old:.3f}", f"{new:.3f}", f"{new - old:+.3f}"])
    rows.append(["all logic", f"{sum(logic_before.values()):.3f}", f"{sum(logic_after.values()):.3f}",
                 f"{sum(logic_after.values()) - sum(logic_before.values()):+.3f}"])
    print(table(["Unit", args.label_before, args.label_after, "Change"], rows))
    print()

    # SRAM clock gates
    gates = [row for row in after if is_sram_gate(row)]
    if len(gates) != 16:
        sys.exit(f"power_compare: {len(gates)} SRAM clock gates in {args.after}, expected 16")
    rows = [[row["instance"], row["cell"], f"{row['internal_w'] * 1e3:.2f}", f"{row['switching_w'] * 1e3:.2f}",
             f"{row['leakage_w'] * 1e3:.3f}", f"{row['total_w'] * 1e3:.2f}"] for row in sorted(gates, key=lambda r: r["instance"])]
    rows.append(["all 16", "", "", "", "", f"{sum(row['total_w'] for row in gates) * 1e3:.2f}"])
    print(table(["Gate", "Cell", "Internal (uW)", "Switching (uW)", "Leakage (uW)", "Total (uW)"], rows))
    print()

    # Totals
    def totals(rows_of_run):
        views = sum(row["total_w"] for row in rows_of_run if is_macro(row))
        fixed = sum(added[row["cell"]] for row in rows_of_run if is_macro(row))
        logic = sum(row["total_w"] for row in rows_of_run if not is_macro(row))
        return views, fixed, logic, views + fixed + logic
    old, new = totals(before), totals(after)
    rows = [[label, f"{a:.2f}", f"{b:.2f}", f"{b - a:+.2f}"]
            for label, a, b in zip(["SRAM views", "SRAM added figures", "Logic", "Block"], old, new)]
    print(table(["Part", args.label_before, args.label_after, "Change"], rows))


if __name__ == "__main__":
    main()
