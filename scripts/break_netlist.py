#!/usr/bin/env python3
# ============================================================================
# break_netlist.py : broken netlist copies for the failing runs
# ============================================================================
import argparse
import re
import sys

from netlist import instances, plain
from scan_chains import read_chains


# An escaped name ends at white space, so it needs one before the bracket
def connection(net):
    return net + " " if net.startswith("\\") else net


def set_pin(text, cell, pin, net):
    body = text[cell.start:cell.end]
    changed, count = re.subn(r"(\.%s\s*\()\s*[^()]*?\s*(\))" % pin, lambda m: m.group(1) + connection(net) + m.group(2), body)
    if count != 1:
        raise ValueError(f"{cell.name} has {count} pins {pin}")
    return text[:cell.start] + changed + text[cell.end:]


# Two neighbours of one chain trade their SI nets. The first then feeds
# itself and the second skips it, so the chain is one flop short.
def swap_si(text, args):
    chain = sorted(read_chains(args.chains)[args.chain])
    first, second = plain(chain[args.position][2]), plain(chain[args.position + 1][2])
    cells = {cell.name: cell for cell in instances(text)}
    pins = {name: cells[name].pins(text) for name in (first, second)}
    for name, other in ((second, first), (first, second)):
        text = set_pin(text, cells[name], "SI", pins[other]["SI"])
        cells = {cell.name: cell for cell in instances(text)}
    print(f"chain {args.chain}: SI of {first} and {second} (positions {args.position} and {args.position + 1}) swapped")
    return text


# The flop loads its own state, so no reset reaches it and it keeps the X
# it starts with
def hold_flop(text, args):
    flop = plain(args.flop)
    found = [cell for cell in instances(text)
             if cell.name == flop or cell.name.endswith("/" + flop)]
    if len(found) != 1:
        raise ValueError(f"{len(found)} instances named {flop}")
    cell = found[0]
    pins = cell.pins(text)
    if "QN" not in pins or "D" not in pins:
        raise ValueError(f"{cell.name} is a {cell.master} without D and QN")
    hold = "broken_hold_net"
    inverter = f"\n INVx1_ASAP7_75t_R broken_hold (.A({connection(pins['QN'])}), .Y({hold}));"
    changed = set_pin(text, cell, "D", hold)
    end = cell.end + len(changed) - len(text)
    text = changed[:cell.start] + f" wire {hold};\n" + changed[cell.start:end] + inverter + changed[end:]
    print(f"{cell.name} ({cell.master}, module {cell.module}) now loads its own state")
    return text


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="mode", required=True)
    swap = sub.add_parser("swap-si")
    swap.add_argument("--chains", required=True)
    swap.add_argument("--chain", type=int, required=True)
    swap.add_argument("--position", type=int, required=True)
    hold = sub.add_parser("hold-flop")
    hold.add_argument("--flop", required=True)
    for each in (swap, hold):
        each.add_argument("netlist")
        each.add_argument("broken")
    args = parser.parse_args()

    text = open(args.netlist).read()
    broken = swap_si(text, args) if args.mode == "swap-si" else hold_flop(text, args)
    if broken == text:
        print("FAIL break: the copy is unchanged")
        return 1
    open(args.broken, "w").write(broken)
    return 0


if __name__ == "__main__":
    sys.exit(main())
