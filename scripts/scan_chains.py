#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : chain table for the scan flush bench
# ============================================================================
import argparse
import sys

from netlist import instances, is_flop, is_scan_flop, plain

# Similaun-DPD block specification, section 8
CHAIN_CLOCKS = ["core_clk"] * 9 + ["orxa_clk", "orxb_clk", "ring_clk"]


def read_chains(path):
    chains = {}
    with open(path) as tsv:
        for number, line in enumerate(tsv, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise ValueError(f"{path}:{number}: {len(fields)} fields, expected 5")
            chain, clock, position, name, master = fields
            chains.setdefault(int(chain), []).append((int(position), clock, plain(name), master))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("table")
    args = parser.parse_args()

    errors = []
    chains = read_chains(args.chains)
    text = open(args.netlist).read()
    cells = {cell.name: cell for cell in instances(text)}

    if sorted(chains) != list(range(len(CHAIN_CLOCKS))):
        errors.append(f"chains {sorted(chains)}, expected 0 to {len(CHAIN_CLOCKS) - 1}")

    rows = []
    on_chain = set()
    for index in sorted(chains):
        flops = sorted(chains[index])
        positions = [flop[0] for flop in flops]
        if positions != list(range(len(flops))):
            errors.append(f"chain {index}: positions are not 0 to {len(flops) - 1}")
        clocks = {flop[1] for flop in flops}
        wanted = CHAIN_CLOCKS[index] if index < len(CHAIN_CLOCKS) else "?"
        if clocks != {wanted}:
            errors.append(f"chain {index}: clocks {sorted(clocks)}, expected {wanted}")

        # SDFH and SDFL drive QN alone, so every flop inverts once
        inversions = 0
        for _, _, name, _ in flops:
            cell = cells.get(name)
            if cell is None:
                errors.append(f"chain {index}: {name} is not in the netlist")
                continue
            if not is_scan_flop(cell.master):
                errors.append(f"chain {index}: {name} is a {cell.master}, whose output polarity is unknown")
                continue
            inversions += 1
            on_chain.add(name)
        rows.append((index, wanted, len(flops), inversions % 2))

    off_chain = sorted(name for name, cell in cells.items()
                       if is_flop(cell.master) and name not in on_chain)
    if off_chain:
        errors.append(f"{len(off_chain)} flops are on no chain, first {off_chain[:5]}")

    for error in errors:
        print(f"FAIL scan table: {error}")
    if errors:
        return 1

    with open(args.table, "w") as table:
        for row in rows:
            table.write("%d %s %d %d\n" % row)
    for index, clock, length, invert in rows:
        print(f"chain {index:2d}  {clock:9s} {length:5d} flops  scan_out {'inverted' if invert else 'true'}")
    print(f"{sum(row[2] for row in rows)} flops on {len(rows)} chains, {len(on_chain)} found in the netlist")
    return 0


if __name__ == "__main__":
    sys.exit(main())
