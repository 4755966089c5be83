#!/usr/bin/env python3
# ============================================================================
# chain_notes.py : scan chain table of the notes against the flush
# ============================================================================
import argparse
import re
import string
import sys

COLUMNS = ("chain", "clock", "flops", "polarity", "scan_in", "scan_out", "run")
REQUIRED = ("chain", "clock", "flops")
POLARITY = {"true": 0, "inverted": 1}
FULL_LOAD = re.compile(r"full[ -]load(?:(?!\.\s).)*?\btakes\s+([0-9][0-9,]*)\s+shift\s+cycles", re.I)


class NotesError(Exception):
    pass


def words(text):
    return " ".join(text.split())


def plain(text):
    return words(text.replace("``", "").replace("`", ""))


# ============================================================================
# Sections
# ============================================================================
def adornment(line):
    stripped = line.rstrip()
    return bool(stripped) and not line[0].isspace() and len(set(stripped)) == 1 and stripped[0] in string.punctuation


def headings(lines):
    found, styles = [], []
    for index in range(1, len(lines)):
        title = lines[index - 1]
        if not adornment(lines[index]) or not title.strip() or title[0].isspace() or adornment(title):
            continue
        if len(lines[index].rstrip()) < len(title.rstrip()):
            continue
        overline = index >= 2 and lines[index - 2].rstrip() == lines[index].rstrip()
        style = (lines[index][0], overline)
        if style not in styles:
            styles.append(style)
        found.append({"start": index - 2 if overline else index - 1, "title": index - 1, "end": index,
                      "text": words(title), "level": styles.index(style)})
    return found


def section_end(heads, head, count):
    for other in heads:
        if other["start"] > head["end"] and other["level"] <= head["level"]:
            return other["start"]
    return count


# ============================================================================
# Tables
# ============================================================================
BORDER = re.compile(r"^\s*=+( +=+)+\s*$")
LIST_TABLE = re.compile(r"^(\s*)\.\.\s+list-table::\s*(.*?)\s*$")


def simple_table(lines, top):
    spans = [match.span() for match in re.finditer(r"=+", lines[top])]
    borders = [top]
    index = top + 1
    while index < len(lines):
        if BORDER.match(lines[index]):
            borders.append(index)
            if index + 1 == len(lines) or not lines[index + 1].strip():
                break
        index += 1
    else:
        raise NotesError(f"line {top + 1}: table has no closing border")
    if len(borders) == 2:
        header_lines, body = [], range(borders[0] + 1, borders[1])
    elif len(borders) == 3:
        header_lines, body = range(borders[0] + 1, borders[1]), range(borders[1] + 1, borders[2])
    else:
        raise NotesError(f"line {top + 1}: table with {len(borders)} border lines, not 2 or 3")

    starts = [start for start, _ in spans]

    def cells(number):
        line = lines[number]
        found = []
        for column, start in enumerate(starts):
            stop = starts[column + 1] if column + 1 < len(starts) else max(len(line), start)
            found.append((line[start:stop].strip(), (number, start, stop)))
        return found

    rows = []
    for number in body:
        if not lines[number].strip():
            continue
        row = cells(number)
        if row[0][0] or not rows:
            rows.append({"cells": [text for text, _ in row], "where": [place for _, place in row]})
        else:
            for column, (text, _) in enumerate(row):
                if text:
                    rows[-1]["cells"][column] = words(rows[-1]["cells"][column] + " " + text)
    header = [words(" ".join(cells(number)[column][0] for number in header_lines))
              for column in range(len(starts))] if header_lines else []
    return {"kind": "simple", "start": top, "end": borders[-1], "header": header, "rows": rows, "name": None}


def list_table(lines, top):
    indent = len(LIST_TABLE.match(lines[top]).group(1))
    options, index = {}, top + 1
    while index < len(lines):
        option = re.match(r"^\s+:([\w-]+):\s*(.*?)\s*$", lines[index])
        if not option or len(lines[index]) - len(lines[index].lstrip()) <= indent:
            break
        options[option.group(1)] = option.group(2)
        index += 1

    rows, end = [], index
    while index < len(lines):
        line = lines[index]
        if line.strip() and len(line) - len(line.lstrip()) <= indent:
            break
        row_start = re.match(r"^\s*\*\s+-\s*(.*)$", line)
        cell_start = re.match(r"^\s*-\s*(.*)$", line)
        if row_start:
            rows.append({"cells": [row_start.group(1)], "where": [(index, row_start.start(1), len(line))]})
        elif cell_start and rows:
            rows[-1]["cells"].append(cell_start.group(1))
            rows[-1]["where"].append((index, cell_start.start(1), len(line)))
        elif line.strip() and rows:
            rows[-1]["cells"][-1] = words(rows[-1]["cells"][-1] + " " + line)
        elif line.strip():
            raise NotesError(f"line {index + 1}: list-table line outside a row")
        if line.strip():
            end = index
        index += 1
    for row in rows:
        row["cells"] = [words(text) for text in row["cells"]]

    # Other list-tables of the notes may go without a header row
    first = rows[0]["cells"] if rows else []
    if first and column_name(first[0]) == "chain" and options.get("header-rows") != "1":
        raise NotesError(f"line {top + 1}: chain list-table without ':header-rows: 1'")
    header = first if options.get("header-rows") == "1" else []
    return {"kind": "list", "start": top, "end": end, "header": header, "rows": rows[1:] if header else rows,
            "name": options.get("name")}


def tables(lines):
    found, index = [], 0
    while index < len(lines):
        if BORDER.match(lines[index]):
            table = simple_table(lines, index)
        elif LIST_TABLE.match(lines[index]):
            table = list_table(lines, index)
        else:
            index += 1
            continue
        found.append(table)
        index = table["end"] + 1
    return found


def column_name(text):
    return plain(text).lower().replace(" ", "_")


def is_chain_table(table):
    return bool(table["header"]) and column_name(table["header"][0]) == "chain"


# ============================================================================
# Selection
# ============================================================================
def label_key(text):
    return words(text).lower()


def strip_number(title):
    return re.sub(r"^\d+(\.\d+)*\.?\s+", "", title)


# The chain table and the lines that may hold its full-load sentence
def select(lines, label=None, section=None):
    heads = headings(lines)
    found = tables(lines)
    chain_tables = [table for table in found if is_chain_table(table)]

    if section is not None:
        wanted = label_key(section)
        matches = [head for head in heads
                   if label_key(head["text"]) == wanted or label_key(strip_number(head["text"])) == wanted]
        if len(matches) != 1:
            raise NotesError(f"{len(matches)} section titles read '{section}'")
        head = matches[0]
        scope = (head["end"] + 1, section_end(heads, head, len(lines)))
        where = f"section '{head['text']}'"
        inside = [table for table in chain_tables if scope[0] <= table["start"] < scope[1]]
        if len(inside) != 1:
            raise NotesError(f"{where} holds {len(inside)} chain tables, not one (a label can select one)")
        return inside[0], scope, where, found

    wanted = label_key(label)
    targets = [number for number, line in enumerate(lines)
               if re.match(r"^\.\.\s+_(.+?):\s*$", line) and label_key(re.match(r"^\.\.\s+_(.+?):\s*$", line).group(1)) == wanted]
    named = [table for table in found if table["name"] and label_key(table["name"]) == wanted]
    if len(targets) + len(named) != 1:
        raise NotesError(f"label '{label}' is given {len(targets) + len(named)} times")
    where = f"label '{label}'"

    if named:
        table = named[0]
    else:
        index = targets[0] + 1
        while index < len(lines) and (not lines[index].strip() or re.match(r"^\.\.\s+_(.+?):\s*$", lines[index])):
            index += 1
        head = next((head for head in heads if head["start"] == index), None)
        if head:
            scope = (head["end"] + 1, section_end(heads, head, len(lines)))
            inside = [table for table in chain_tables if scope[0] <= table["start"] < scope[1]]
            if len(inside) != 1:
                raise NotesError(f"the section of {where} holds {len(inside)} chain tables, not one")
            return inside[0], scope, f"{where}, section '{head['text']}'", found
        table = next((table for table in found if table["start"] == index), None)
        if table is None:
            raise NotesError(f"{where} stands before neither a section title nor a table (line {index + 1})")
    if not is_chain_table(table):
        raise NotesError(f"the table of {where} has no Chain column first")

    # After the table, up to the next title or chain table
    stops = [head["start"] for head in heads if head["start"] > table["end"]]
    stops += [other["start"] for other in chain_tables if other["start"] > table["end"]]
    return table, (table["start"], min(stops, default=len(lines))), where, found


def full_loads(lines, scope, found):
    skipped = set()
    for table in found:
        skipped.update(range(table["start"], table["end"] + 1))
    prose = words(" ".join(lines[number] for number in range(*scope) if number not in skipped))
    return [int(value.replace(",", "")) for value in FULL_LOAD.findall(plain(prose))]


# ============================================================================
# Rows
# ============================================================================
def number(text, what):
    if not re.fullmatch(r"\d{1,3}(,\d{3})+|\d+", text):
        raise NotesError(f"{what} '{text}' is not a number")
    return int(text.replace(",", ""))


def chain_range(text):
    single = re.fullmatch(r"\d+", text)
    if single:
        return [int(text)]
    span = re.fullmatch(r"(\d+)\s*(?:to|-|–)\s*(\d+)", text)
    if span and int(span.group(1)) < int(span.group(2)):
        return list(range(int(span.group(1)), int(span.group(2)) + 1))
    raise NotesError(f"chain '{text}' is neither a number nor 'N to M'")


def pins_match(text, port, chains):
    text = plain(text).replace(" ", "")
    first, last = chains[0], chains[-1]
    if len(chains) == 1:
        return text == f"{port}[{first}]"
    return text in (f"{port}[{first}]to{port}[{last}]", f"{port}[{first}:{last}]", f"{port}[{last}:{first}]")


def read_rows(table):
    columns = [column_name(text) for text in table["header"]]
    unknown = [text for text, name in zip(table["header"], columns) if name not in COLUMNS]
    if unknown:
        raise NotesError(f"line {table['start'] + 1}: unknown columns {unknown}, known are {list(COLUMNS)}")
    missing = [name for name in REQUIRED if name not in columns]
    if missing:
        raise NotesError(f"line {table['start'] + 1}: no columns {missing}")

    chains = {}
    for row in table["rows"]:
        if len(row["cells"]) != len(columns):
            raise NotesError(f"line {row['where'][0][0] + 1}: {len(row['cells'])} cells, {len(columns)} columns")
        cells = dict(zip(columns, (plain(text) for text in row["cells"])))
        line = row["where"][0][0] + 1
        try:
            numbers = chain_range(cells["chain"])
            if not re.fullmatch(r"[A-Za-z_]\w*", cells["clock"]):
                raise NotesError(f"clock '{cells['clock']}' is not a clock name")
            entry = {"clock": cells["clock"], "flops": number(cells["flops"], "flops"), "line": line}
            if "polarity" in cells:
                if cells["polarity"] not in POLARITY:
                    raise NotesError(f"polarity '{cells['polarity']}' is neither true nor inverted")
                entry["invert"] = POLARITY[cells["polarity"]]
            for port in ("scan_in", "scan_out"):
                if port in cells and not pins_match(cells[port], port, numbers):
                    raise NotesError(f"{port} '{cells[port]}' does not name chains {cells['chain']}")
        except NotesError as error:
            raise NotesError(f"line {line}: {error}")
        for chain in numbers:
            if chain in chains:
                raise NotesError(f"line {line}: chain {chain} is given again (line {chains[chain]['line']})")
            chains[chain] = entry
    if not chains:
        raise NotesError(f"line {table['start'] + 1}: chain table without rows")
    return chains


# ============================================================================
# Flush outputs
# ============================================================================
def read_flush(path):
    chains = {}
    for count, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit() or fields[3] not in ("0", "1"):
            raise NotesError(f"{path}:{count}: not 'chain clock flops polarity'")
        chain = int(fields[0])
        if chain in chains:
            raise NotesError(f"{path}:{count}: chain {chain} again")
        chains[chain] = {"clock": fields[1], "flops": int(fields[2]), "invert": int(fields[3])}
    if not chains:
        raise NotesError(f"{path} holds no chains")
    return chains


def check_flush_log(path, chains):
    text = open(path).read()
    passed = re.search(r"^SCAN FLUSH PASS: (\d+) chains", text, re.M)
    longest = re.search(r"^scan flush: \d+ chains, longest (\d+) flops", text, re.M)
    if not passed or int(passed.group(1)) != len(chains):
        raise NotesError(f"{path} does not show the flush of {len(chains)} chains passing")
    if not longest or int(longest.group(1)) != max(chain["flops"] for chain in chains.values()):
        raise NotesError(f"{path} gives no longest chain, or another than the table's")


def check_order(path, chains):
    counts, clocks = {}, {}
    for count, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5 or not fields[0].isdigit():
            raise NotesError(f"{path}:{count}: not a chain order line")
        chain = int(fields[0])
        counts[chain] = counts.get(chain, 0) + 1
        clocks.setdefault(chain, set()).add(fields[1])
    for chain in sorted(set(counts) | set(chains)):
        if chain not in chains or chain not in counts or counts[chain] != chains[chain]["flops"] \
           or clocks[chain] != {chains[chain]["clock"]}:
            raise NotesError(f"the flush table and the layout's chain order {path} differ on chain {chain}")


# ============================================================================
# Check
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("notes")
    choice = parser.add_mutually_exclusive_group(required=True)
    choice.add_argument("--label", help="label before the chain table or its section")
    choice.add_argument("--section", help="section title, with or without its number")
    parser.add_argument("--flush", required=True, help="chain table written by the scan flush check")
    parser.add_argument("--flush-log", help="log of the same flush, which must have passed")
    parser.add_argument("--order", help="the layout's scan_chains.tsv")
    args = parser.parse_args()

    try:
        lines = open(args.notes).read().splitlines()
        table, scope, where, found = select(lines, args.label, args.section)
        notes = read_rows(table)
        loads = full_loads(lines, scope, found)
        if len(loads) != 1:
            raise NotesError(f"{len(loads)} full-load sentences ('A full load ... takes N shift cycles') "
                             f"for the table of {where}, not one")
        flush = read_flush(args.flush)
        if args.flush_log:
            check_flush_log(args.flush_log, flush)
        if args.order:
            check_order(args.order, flush)
    except (NotesError, OSError) as error:
        print(f"FAIL inputs: {error}")
        return 1

    longest = max(chain["flops"] for chain in flush.values())
    print(f"chain-notes: {args.notes}, {where}: table on lines {table['start'] + 1} to {table['end'] + 1}, "
          f"{len(notes)} chains, full load {loads[0]}")
    print(f"chain-notes: {args.flush}: {len(flush)} chains, longest {longest} flops")

    results = []
    for chain in sorted(set(notes) | set(flush)):
        if chain not in flush:
            results.append((False, f"chain {chain}: in the notes (line {notes[chain]['line']}), not in the flush table"))
            continue
        if chain not in notes:
            results.append((False, f"chain {chain}: in the flush table, not in the notes"))
            continue
        ours, theirs = notes[chain], flush[chain]
        problems = []
        if ours["clock"] != theirs["clock"]:
            problems.append(f"clock {ours['clock']} in the notes, {theirs['clock']} in the flush table")
        if ours["flops"] != theirs["flops"]:
            problems.append(f"{ours['flops']} flops in the notes, {theirs['flops']} in the flush table")
        if "invert" in ours and ours["invert"] != theirs["invert"]:
            problems.append(f"scan_out {'inverted' if ours['invert'] else 'true'} in the notes, "
                            f"{'inverted' if theirs['invert'] else 'true'} in the flush table")
        if problems:
            results.append((False, f"chain {chain}: " + ", ".join(problems) + f" (line {ours['line']})"))
        else:
            polarity = f", {'inverted' if theirs['invert'] else 'true'}" if "invert" in ours else ""
            results.append((True, f"chain {chain}: {theirs['clock']}, {theirs['flops']} flops{polarity}"))

    if loads[0] == longest:
        results.append((True, f"full load: {longest} shift cycles"))
    else:
        results.append((False, f"full load: {loads[0]} shift cycles in the notes, longest chain {longest} flops"))

    for passed, text in results:
        print(f"{'PASS' if passed else 'FAIL'} {text}")
    failed = sum(not passed for passed, _ in results)
    if failed:
        print(f"chain-notes: {failed} of {len(results)} items failed")
        return 1
    print(f"chain-notes: PASS, {len(results)} items: every chain and the full load as the flush found them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
