#!/usr/bin/env python3
# ============================================================================
# def_splice.py : touched nets' wiring into release 1.4's DEF
# ============================================================================
"""Copy release 1.4's final DEF with the NETS entries of the touched nets
taken from the routing session's DEF, and new nets added at the end. Every
other line of the DEF stays as it was.

Usage: def_splice.py BASE.def ROUTED.def TOUCHED.nets OUT.def"""

import sys


def nets_section(lines):
    """Index of the NETS line, of END NETS, and the entries between them as
    (name, lines)."""
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    entries = []
    current = None
    for line in lines[start + 1:end]:
        if line.lstrip().startswith("- ") and current is None:
            current = [line.split()[1], [line]]
        elif current is not None:
            current[1].append(line)
        else:
            sys.exit(f"FAIL def_splice: line outside a net entry: {line.rstrip()}")
        if line.rstrip().endswith(";"):
            entries.append((current[0], current[1]))
            current = None
    if current is not None:
        sys.exit(f"FAIL def_splice: net {current[0]} has no end")
    return start, end, entries


def plain(name):
    return name.replace("\\", "")


base_path, routed_path, touched_path, out_path = sys.argv[1:5]
base = open(base_path).readlines()
routed = open(routed_path).readlines()
touched = {line.strip() for line in open(touched_path) if line.strip()}

base_start, base_end, base_entries = nets_section(base)
routed_start, routed_end, routed_entries = nets_section(routed)
routed_by_name = {plain(name): entry for name, entry in routed_entries}

missing = sorted(touched - set(routed_by_name))
if missing:
    sys.exit(f"FAIL def_splice: {len(missing)} touched nets not in {routed_path}: {' '.join(missing[:5])}")

out_entries = []
replaced = 0
base_names = set()
for name, entry in base_entries:
    base_names.add(plain(name))
    if plain(name) in touched:
        out_entries.append(routed_by_name[plain(name)])
        replaced += 1
    else:
        out_entries.append(entry)
added = [plain(name) for name, entry in routed_entries if plain(name) in touched and plain(name) not in base_names]
for name in added:
    out_entries.append(routed_by_name[name])

with open(out_path, "w") as out:
    out.writelines(base[:base_start])
    out.write(f"NETS {len(out_entries)} ;\n")
    for entry in out_entries:
        out.writelines(entry)
    out.writelines(base[base_end:])
print(f"def_splice: {replaced} nets rewired, {len(added)} nets added, {len(out_entries) - replaced - len(added)} kept")
