#!/usr/bin/env python3
# ============================================================================
# break_notes.py : notes copy with one chain length changed
# ============================================================================
import argparse
import sys

from chain_notes import NotesError, column_name, plain, select


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("notes")
    parser.add_argument("broken")
    choice = parser.add_mutually_exclusive_group(required=True)
    choice.add_argument("--label")
    choice.add_argument("--section")
    parser.add_argument("--chain", type=int, required=True, help="a chain with a row of its own")
    parser.add_argument("--change", type=int, default=1, help="flops added to its length")
    args = parser.parse_args()

    text = open(args.notes).read()
    lines = text.splitlines()
    try:
        table = select(lines, args.label, args.section)[0]
    except NotesError as error:
        raise SystemExit(f"break_notes: {error}")
    columns = [column_name(cell) for cell in table["header"]]
    chain, flops = columns.index("chain"), columns.index("flops")
    rows = [row for row in table["rows"] if plain(row["cells"][chain]) == str(args.chain)]
    if len(rows) != 1:
        raise SystemExit(f"break_notes: chain {args.chain} has {len(rows)} rows of its own in the table")

    # The cell keeps its width, so that the simple table's columns stay put
    number, start, stop = rows[0]["where"][flops]
    line = lines[number]
    cell = line[start:stop]
    old = cell.strip()
    if not old.replace(",", "").isdigit():
        raise SystemExit(f"break_notes: flops '{old}' of chain {args.chain} is not a number")
    value = int(old.replace(",", "")) + args.change
    new = f"{value:,}" if "," in old or value >= 1000 else str(value)
    offset = cell.index(old)
    changed = cell[:offset] + new + cell[offset + len(old):]
    if stop < len(line):
        if len(changed.rstrip()) >= len(cell):
            raise SystemExit(f"break_notes: {new} does not fit its column on line {number + 1}")
        changed = changed[:len(cell)].ljust(len(cell))
    lines[number] = line[:start] + changed + line[stop:]

    open(args.broken, "w").write("\n".join(lines) + ("\n" if text.endswith("\n") else ""))
    print(f"break_notes: chain {args.chain} given {new} flops instead of {old} on line {number + 1}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
