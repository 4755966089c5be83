#!/usr/bin/env python3
# ============================================================================
# break_spares.py : broken copy of a spare layout
# ============================================================================

import argparse
import collections
import math
import re
import sys

from spare_census import (BUFFER_MASTER, FLOP_MASTER, INVERTER_MASTER, SKIPPED_MASTER, read_def, read_lefs, read_modules,
                          read_used)


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--modules", required=True)
    parser.add_argument("--domain", default="ring_clk")
    parser.add_argument("--reach", type=float, default=40)
    parser.add_argument("--out-def", required=True)
    parser.add_argument("--out-modules", required=True)
    parser.add_argument("--expected", required=True)
    parser.add_argument("--used")
    parser.add_argument("--out-used")
    args = parser.parse_args()
    if bool(args.used) != bool(args.out_used):
        sys.exit("break_spares: --used and --out-used go together")

    masters, _ = read_lefs(args.lefs.split())
    layout = read_def(args.def_path)
    table = read_modules(args.modules)
    used = read_used(args.used)[0] if args.used else {}
    used_modules = {f"spare_{row['module']}" for row in used.values()}
    dbu = layout.dbu

    cells_of = collections.defaultdict(list)
    for name in layout.cells:
        match = re.match(r"^(spare_\d{3})_", name)
        if match:
            cells_of[match.group(1)].append(name)

    def centre(module):
        box = table[module]["box"]
        return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2

    def cell_centre(name):
        master, status, x, y, orient = layout.cells[name]
        width, height = masters[master]["size"]
        return x / dbu + width / 2, y / dbu + height / 2

    # ========================================================================
    # Domain modules to the far corner
    # ========================================================================
    # Moves keep whole sites and pairs of rows, so every cell keeps its
    # row's orientation
    moved = sorted(module for module, info in table.items() if info["domain"] == args.domain and module in cells_of)
    if not moved:
        sys.exit(f"break_spares: no {args.domain} module")
    home = (sum(centre(m)[0] for m in moved) / len(moved), sum(centre(m)[1] for m in moved) / len(moved))
    lowest = min(table.values(), key=lambda info: info["box"][1])["box"][1]
    corners = [(table_edge, lowest) for table_edge in
               (min(info["box"][0] for info in table.values()), max(info["box"][2] for info in table.values()))]
    target = max(corners, key=lambda corner: manhattan(corner, home))
    site = 0.054
    row_pair = 0.54
    shift = {}
    for index, module in enumerate(moved):
        box = table[module]["box"]
        if target[0] < home[0]:
            left = target[0] + index * 6.0
        else:
            left = target[0] - (box[2] - box[0]) - index * 6.0
        shift[module] = (round((left - box[0]) / site) * site,
                         math.ceil(round((target[1] - box[1]) / row_pair, 6)) * row_pair)

    # ========================================================================
    # Hole in the lattice
    # ========================================================================
    # Every module within the reach of one point is removed, so the point's
    # nearest modules all lie beyond the reach
    others = [centre(m) for m, info in table.items()
              if (info["domain"] != "core_clk" or m in used_modules) and m in cells_of]
    others.append(target)
    candidates = [m for m, info in table.items()
                  if info["domain"] == "core_clk" and m in cells_of and m not in used_modules]
    hole = max(candidates, key=lambda m: min(manhattan(centre(m), other) for other in others))
    point = centre(hole)
    removed = sorted(m for m in cells_of if m not in shift and manhattan(centre(m), point) <= args.reach)
    if used_modules & set(removed):
        sys.exit(f"break_spares: the hole at {hole} would remove the used spares of "
                 f"{' '.join(sorted(used_modules & set(removed)))}")

    # ========================================================================
    # Gate input on a functional net, gate output on a functional load
    # ========================================================================
    kept = [m for m in candidates if m not in removed and manhattan(centre(m), point) > 2 * args.reach]
    if len(kept) < 2:
        sys.exit("break_spares: no module left outside the hole for the wiring faults")
    input_module, output_module = kept[0], kept[1]

    def first_gate(module, inputs):
        for name in sorted(cells_of[module]):
            if re.search(r"_g\d\d$", name) and name not in used:
                pins = [pin for pin, direction in masters[layout.cells[name][0]]["pins"].items() if direction == "INPUT"]
                if len(pins) >= inputs:
                    return name, pins
        sys.exit(f"break_spares: no gate with {inputs} inputs in {module}")

    input_gate, input_pins = first_gate(input_module, 2)
    input_pin = input_pins[-1]
    tie_net = layout.pin_net[(input_gate, input_pin)]
    output_gate, _ = first_gate(output_module, 1)
    output_pin = [pin for pin, direction in masters[layout.cells[output_gate][0]]["pins"].items() if direction == "OUTPUT"][0]

    def nearest_logic(module, flops):
        here = centre(module)
        best = None
        for name, (master, status, x, y, orient) in layout.cells.items():
            if name.startswith("spare_") or SKIPPED_MASTER.match(master) or master not in masters:
                continue
            if bool(FLOP_MASTER.match(master)) != flops or BUFFER_MASTER.match(master) or INVERTER_MASTER.match(master):
                continue
            pin = "D" if flops else next((p for p, d in masters[master]["pins"].items()
                                          if d == "INPUT" and (name, p) in layout.pin_net), None)
            if pin is None or (name, pin) not in layout.pin_net:
                continue
            distance = manhattan(cell_centre(name), here)
            if best is None or distance < best[0]:
                best = (distance, name, pin)
        return best[1], best[2]

    flop, flop_pin = nearest_logic(input_module, True)
    functional_net = layout.pin_net[(flop, flop_pin)]
    load, load_pin = nearest_logic(output_module, False)
    load_net = layout.pin_net[(load, load_pin)]
    eco_net = f"{output_gate}_{output_pin}_eco"

    # ========================================================================
    # Used gate input back on its tie, unused gate listed as used
    # ========================================================================
    def inputs_of(name):
        return [pin for pin, direction in masters[layout.cells[name][0]]["pins"].items() if direction == "INPUT"]

    def tie_net_of(module):
        nets = [layout.pin_net[(name, "L")] for name in cells_of[module] if re.search(r"_tie\d+$", name)
                and (name, "L") in layout.pin_net]
        return max(nets, key=lambda net: len(layout.nets[net]), default=None)

    retied = listed = None
    if used:
        for name in sorted(used):
            module = name[:9]
            if re.search(r"_g\d\d$", name) and name in layout.cells and module not in removed and tie_net_of(module):
                pins = [pin for pin in inputs_of(name) if (name, pin) in layout.pin_net]
                if pins:
                    retied = (name, pins[-1], layout.pin_net[(name, pins[-1])], tie_net_of(module))
                    break
        if retied is None:
            sys.exit("break_spares: no used gate with a connected input and a tie in its module")
        spare_modules = [m for m in kept[2:] if m not in used_modules]
        if not spare_modules:
            sys.exit("break_spares: no unused module left to list a gate from")
        listed, _ = first_gate(spare_modules[0], 1)

    # ========================================================================
    # Edits
    # ========================================================================
    gone = {name for module in removed for name in cells_of[module]}
    dropped_nets = {net for net, connections in layout.nets.items()
                    if connections and all(inst in gone for inst, pin in connections)}
    add = collections.defaultdict(list)
    remove = collections.defaultdict(set)
    remove[tie_net].add((input_gate, input_pin))
    add[functional_net].append((input_gate, input_pin))
    remove[load_net].add((load, load_pin))
    if retied:
        gate, pin, logic_net, tie_net_used = retied
        remove[logic_net].add((gate, pin))
        add[tie_net_used].append((gate, pin))
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            if inst in gone and net not in dropped_nets:
                remove[net].add((inst, pin))

    def edit_connections(net, text):
        for inst, pin in remove.get(net, ()):
            text = re.sub(r"\(\s*" + re.escape(inst) + r"\s+" + re.escape(pin) + r"\s*\)\s?", "", text)
        return text

    section = None
    net = None
    skipping = False
    in_connections = False
    with open(args.def_path) as source, open(args.out_def, "w") as out:
        for line in source:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                    line = f"COMPONENTS {len(layout.cells) - len(gone)} ;\n"
                elif stripped.startswith("NETS "):
                    section = "NETS"
                    line = f"NETS {len(layout.nets) - len(dropped_nets) + 1} ;\n"
                out.write(line)
                continue
            if stripped == "END " + section:
                if section == "NETS":
                    out.write(f"    - {eco_net} ( {output_gate} {output_pin} ) ( {load} {load_pin} ) + USE SIGNAL ;\n")
                section = None
                out.write(line)
                continue
            if section == "COMPONENTS":
                words = stripped.split()
                if stripped.startswith("- ") and words[1] in gone:
                    continue
                module = words[1][:9] if stripped.startswith("- ") else None
                if module in shift:
                    dx, dy = shift[module]
                    line = re.sub(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                  lambda m: f"( {int(m.group(1)) + round(dx * dbu)} {int(m.group(2)) + round(dy * dbu)} )",
                                  line, count=1)
                out.write(line)
                continue

            # Nets
            if stripped.startswith("- "):
                net = stripped.split()[1]
                skipping = net in dropped_nets
                in_connections = True
                if net in add:
                    extra = " ".join(f"( {inst} {pin} )" for inst, pin in add[net])
                    line = line.replace(f"- {net} ", f"- {net} {extra} ", 1)
            if skipping:
                continue
            if in_connections:
                head, plus, tail = line.partition("+")
                head = edit_connections(net, head)
                line = head + plus + tail
                if plus or ";" in head:
                    in_connections = False
            out.write(line)

    # ========================================================================
    # Module table and expected failures
    # ========================================================================
    with open(args.modules) as source, open(args.out_modules, "w") as out:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[0] in removed:
                continue
            if fields[0] in shift:
                dx, dy = shift[fields[0]]
                numbers = [float(field) for field in fields[3:]]
                numbers = [numbers[0] + dx, numbers[1] + dy, numbers[2] + dx, numbers[3] + dy,
                           numbers[4] + dx, numbers[5] + dy] + numbers[6:]
                fields = fields[:3] + [f"{value:.3f}" for value in numbers]
            out.write("\t".join(fields) + "\n")

    if used:
        with open(args.used) as source, open(args.out_used, "w") as out:
            out.write(source.read().rstrip("\n") + "\n")
            out.write("\t".join([listed[6:9], listed, layout.cells[listed][0], "listed, inputs left tied", "-",
                                 "0.0", "0.0"]) + "\n")

    with open(args.expected, "w") as out:
        out.write(f"tie_input {input_gate}/{input_pin}\n")
        out.write(f"open_output {output_gate}/{output_pin}\n")
        out.write(f"domain {args.domain}\n")
        out.write("reach at\n")
        if used:
            out.write(f"used_tie {retied[0]}/{retied[1]}\n")
            out.write(f"used_tie {listed}/{inputs_of(listed)[0]}\n")

    print(f"break_spares: {input_gate}/{input_pin} moved from {tie_net} to {functional_net} ({flop}/{flop_pin})")
    print(f"break_spares: {output_gate}/{output_pin} drives {load}/{load_pin} on new net {eco_net}")
    print(f"break_spares: {args.domain} modules {' '.join(moved)} moved to {target[0]:.0f} {target[1]:.0f} um")
    if used:
        print(f"break_spares: used {retied[0]}/{retied[1]} moved from {retied[2]} back to {retied[3]}")
        print(f"break_spares: unused {listed} added to the used table with its inputs tied")
    print(f"break_spares: {len(removed)} modules within {args.reach:g} um of {hole} ({point[0]:.0f} {point[1]:.0f} um) "
          f"removed: {' '.join(removed)}")


if __name__ == "__main__":
    main()
