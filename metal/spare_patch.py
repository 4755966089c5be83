#!/usr/bin/env python3
# ============================================================================
# spare_patch.py : release 1.5 logic from release 1.4's spare cells
# ============================================================================
"""Write the connection edits that build release 1.5's REFUSAL register and
ID change from spare gates and flops of release 1.4's final layout, and
that keep the run flags through a core reset by one moved gate input.

The new logic is the gate list below. Its inputs are nets of the layout
found by their function: each is given as a function of named registers and
ports, and the net whose exact truth table over those leaves is equal (or
complementary, where the list asks for it) is taken. Spare cells are taken
by name prefix, cell type, clock domain and distance to the cells that they
join. No cell is added, removed, moved or resized.

Usage: spare_patch.py --netlist FINAL.v --def FINAL.def --lefs 'LEF...'
                      --edits EDITS.tcl --nets TOUCHED.nets --table SPARES.tsv --report REPORT.txt LIB...
"""

import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "eco"))
import logic_diff as ld  # noqa: E402

SPARE_PREFIX = "spare_"
SPARE_NAME = re.compile(r"^spare_(\d{3})_(g\d\d|f\d+|tie\d+)$")
SUPPORT_LIMIT = 2000
MASK_OF = lambda width: (1 << (1 << width)) - 1  # noqa: E731

# ============================================================================
# Leaves
# ============================================================================
# Registers by their RTL name, ports by name. A register's value is its
# state, whatever output pin its net leaves from.
LEAVES = {f"addr{k}": ("register", f"u_ring/second_data_q[{k}]") for k in range(16)}
LEAVES.update({f"wdata{k}": ("register", f"u_ring/first_data_q[{k}]") for k in range(16)})
LEAVES.update({
    "busy":          ("register", "u_regs/busy_q"),
    "core_in_reset": ("register", "u_regs/u_core_rst_to_ring/stage2_q"),
    "lane_a_rst_n":  ("register", "u_regs/u_lane_a_rst_to_ring/stage2_q"),
    "lane_b_rst_n":  ("register", "u_regs/u_lane_b_rst_to_ring/stage2_q"),
    "ring_rst":      ("register", "u_ring_rst_sync/stage2_q"),
    "first_valid":   ("register", "u_ring/first_valid_q"),
    "second_valid":  ("register", "u_ring/second_valid_q"),
    "out_valid":     ("register", "u_ring/out_valid_q"),
    "in_valid":      ("port", "ring_in_valid"),
})

# Leaves of the run flags' clear in the core domain
FLAG_LEAVES = {
    "status_rst":    ("register", "u_status/rst_q"),
    "run_start":     ("register", "u_regs/run_start_q"),
    "ring_in_reset": ("register", "u_regs/u_ring_rst_to_core/stage2_q"),
}
FLAG_REGISTERS = [f"u_status/{name}_q" for name in
                  ("saturated", "overflow_a", "overflow_b", "silent_a", "silent_b", "lane_reset")]


def address(v, value):
    result = -1
    for k in range(8):
        result &= v[f"addr{k}"] if (value >> k) & 1 else ~v[f"addr{k}"]
    return result


def rows_in_range(v):
    """24 <= wdata <= 1,021, as in the register bank."""
    def at_least(bound):
        greater, equal = 0, -1
        for k in range(15, -1, -1):
            if (bound >> k) & 1:
                equal &= v[f"wdata{k}"]
            else:
                greater |= equal & v[f"wdata{k}"]
                equal &= ~v[f"wdata{k}"]
        return greater | equal
    return at_least(24) & ~at_least(1022)


def execute(v):
    frame = v["second_valid"] & ~v["out_valid"] & v["first_valid"] & ~v["in_valid"]
    hop_zero = ~(v["addr8"] | v["addr9"] | v["addr10"] | v["addr11"] | v["addr12"])
    return frame & ~v["addr15"] & hop_zero


ADDR = [f"addr{k}" for k in range(8)]
FRAME = ["first_valid", "second_valid", "out_valid", "in_valid", "addr8", "addr9", "addr10", "addr11",
         "addr12", "addr15"]

# ============================================================================
# Nets taken from the layout
# ============================================================================
# name: (leaves, function). A name that starts with not_ takes the net of
# the complement.
FOUND = {
    "addr0":                (["addr0"], lambda v: v["addr0"]),
    "not_addr1":            (["addr1"], lambda v: ~v["addr1"]),
    "write":                (["addr14"], lambda v: v["addr14"]),
    "busy":                 (["busy"], lambda v: v["busy"]),
    "ring_rst":             (["ring_rst"], lambda v: v["ring_rst"]),
    "lane_a_in_reset":      (["lane_a_rst_n"], lambda v: ~v["lane_a_rst_n"]),
    "lane_b_in_reset":      (["lane_b_rst_n"], lambda v: ~v["lane_b_rst_n"]),
    "addr_4_to_7":          (ADDR, lambda v: address(v, 4) | address(v, 5) | address(v, 6) | address(v, 7)),
    "not_addr_id":          (ADDR, lambda v: ~address(v, 0)),
    "is_rows":              (ADDR, lambda v: address(v, 5)),
    "start_control":        (ADDR + ["wdata0"], lambda v: address(v, 1) & v["wdata0"]),
    "reset_control_status": (ADDR + ["core_in_reset"],
                             lambda v: (address(v, 1) | address(v, 2)) & v["core_in_reset"]),
    "busy_setup_write":     (ADDR + ["addr14", "busy"],
                             lambda v: (address(v, 3) | address(v, 4) | address(v, 5)) & v["addr14"] & v["busy"]),
    # Every refusal for the request itself but the ROWS range: an address
    # not listed before release 1.5, or a write to ID or STATUS
    "request_base":         (ADDR + ["addr14"],
                             lambda v: ~(address(v, 0) | address(v, 1) | address(v, 2) | address(v, 3)
                                         | address(v, 4) | address(v, 5))
                             | ((address(v, 0) | address(v, 2)) & v["addr14"])),
    "rows_out_of_range":    ([f"wdata{k}" for k in range(16)], lambda v: ~rows_in_range(v)),
    "execute":              (FRAME, execute),
    "execute_read":         (FRAME + ["addr14"], lambda v: execute(v) & ~v["addr14"])}
FOUND.update({f"not_wdata{k}": ([f"wdata{k}"], (lambda bit: lambda v: ~v[f"wdata{bit}"])(k)) for k in range(3)})

# Run flags kept through a core reset: the gate that enables the flags
# while neither a core reset nor a start clears them takes the ring reset's
# core copy in place of the core reset. (gate output, input moved, new input)
FLAG_FOUND = {
    "flags_kept":    (["status_rst", "run_start"], lambda v: ~v["status_rst"] & ~v["run_start"]),
    "not_core_rst":  (["status_rst"], lambda v: ~v["status_rst"]),
    "not_ring_rst":  (["ring_in_reset"], lambda v: ~v["ring_in_reset"])}
PIN_MOVES = [("flags_kept", "not_core_rst", "not_ring_rst")]

# Data inputs of existing registers that the change takes over: the read
# data bits 2:0 as the ring node loads them
REGISTER_D = {f"rdata_d{k}": f"u_ring/second_data_q[{k}]" for k in range(3)}

# ============================================================================
# Gate list
# ============================================================================
# (net, cell, inputs in pin order, function). Cells: the spare types.
# refusal{k}_n is the QN of the spare flop that holds REFUSAL bit k.
GATES = [
    # Address 0x06
    ("addr_a1_not_a0",    "NOR2",  ["not_addr1", "addr0"],                      "address bits 1:0 = 10"),
    ("refusal_addr_n",    "NAND2", ["addr_4_to_7", "addr_a1_not_a0"],            "not address 0x06"),
    ("refusal_addr",      "AND2",  ["addr_4_to_7", "addr_a1_not_a0"],            "address 0x06"),

    # Refusal causes, low when the cause holds
    ("request_listed",    "AND2",  ["request_base", "refusal_addr_n"],          "request refusal, 0x06 listed"),
    ("rows_write",        "AND2",  ["is_rows", "write"],                        "ROWS write"),
    ("start_write",       "AND2",  ["start_control", "write"],                  "START write"),
    ("lane_in_reset",     "OR2",   ["lane_a_in_reset", "lane_b_in_reset"],      "a lane reset pin low"),
    ("busy_cause_n",      "AOI21", ["start_write", "busy", "busy_setup_write"], "not BUSY cause"),
    ("reset_cause_n",     "AOI21", ["start_write", "lane_in_reset", "reset_control_status"], "not RESET cause"),
    ("request_cause_n",   "AOI21", ["rows_write", "rows_out_of_range", "request_listed"], "not REQUEST cause"),

    # Write of 1 to clear
    ("execute_n",         "INV",   ["execute"],                                 "no access this cycle"),
    ("execute_write",     "AND2",  ["execute", "write"],                        "write access"),
    ("clear_enable_n",    "NAND2", ["execute_write", "refusal_addr"],           "not a REFUSAL write")]

CAUSES = ["busy_cause_n", "reset_cause_n", "request_cause_n"]
for bit, cause in enumerate(CAUSES):
    GATES += [
        (f"refusal{bit}_clear", "NOR2", ["clear_enable_n", f"not_wdata{bit}"],       f"bit {bit} written 1"),
        (f"refusal{bit}_hold",  "NOR2", [f"refusal{bit}_n", f"refusal{bit}_clear"],  f"bit {bit} kept"),
        (f"refusal{bit}_set",   "NOR2", ["execute_n", cause],                        f"bit {bit} set"),
        (f"refusal{bit}_next_n", "NOR2", [f"refusal{bit}_hold", f"refusal{bit}_set"], f"bit {bit} next, inverted"),
        (f"refusal{bit}_d",     "NOR2", ["ring_rst", f"refusal{bit}_next_n"],        f"bit {bit} next, ring reset"),
        (f"refusal{bit}",       "INV",  [f"refusal{bit}_n"],                         f"bit {bit}")]

# Read data: ID bit 0 and REFUSAL bits 2:0
GATES += [
    ("refusal_read",      "AND2",  ["execute_read", "refusal_addr"],            "REFUSAL read"),
    ("addr_id",           "INV",   ["not_addr_id"],                             "address 0x00"),
    ("rdata0_extra_n",    "AOI22", ["execute_read", "addr_id", "refusal_read", "refusal0"], "not read bit 0 added"),
    ("rdata0_extra",      "INV",   ["rdata0_extra_n"],                          "read bit 0 added"),
    ("rdata0_new",        "OR2",   ["rdata_d0", "rdata0_extra"],                "read data bit 0"),
    ("rdata1_extra",      "AND2",  ["refusal_read", "refusal1"],                "read bit 1 added"),
    ("rdata1_new",        "OR2",   ["rdata_d1", "rdata1_extra"],                "read data bit 1"),
    ("rdata2_extra",      "AND2",  ["refusal_read", "refusal2"],                "read bit 2 added"),
    ("rdata2_new",        "OR2",   ["rdata_d2", "rdata2_extra"],                "read data bit 2")]

# Existing pins moved to new nets: every load of a found net, or the D pin
# of a register
LOAD_MOVES = [("request_base", "request_listed")]
D_MOVES = [(REGISTER_D[f"rdata_d{k}"], f"rdata{k}_new") for k in range(3)]
FLOP_D = {f"refusal{bit}": f"refusal{bit}_d" for bit in range(3)}

# Spare types: the cells a function may take, first choice first
SPARE_TYPES = {
    "INV":   ["INVx1_ASAP7_75t_R", "INVx2_ASAP7_75t_L"],
    "NAND2": ["NAND2xp5_ASAP7_75t_R"],
    "NOR2":  ["NOR2xp33_ASAP7_75t_R"],
    "AND2":  ["AND2x2_ASAP7_75t_R", "AND2x2_ASAP7_75t_L"],
    "OR2":   ["OR2x2_ASAP7_75t_R"],
    "AOI21": ["AOI21xp5_ASAP7_75t_R"],
    "AOI22": ["AOI22xp5_ASAP7_75t_R"]}
PINS = {"INV": ["A"], "NAND2": ["A", "B"], "NOR2": ["A", "B"], "AND2": ["A", "B"], "OR2": ["A", "B"],
        "AOI21": ["A1", "A2", "B"], "AOI22": ["A1", "A2", "B1", "B2"]}
FLOP_CELL = "SDFHx1_ASAP7_75t_R"
FLOP_CLOCK = "ring_clk"


# ============================================================================
# Layout
# ============================================================================
def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_places(path, sizes):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section, flags=re.S):
        name, master, rest = match.groups()
        at = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        if not at:
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        name = name.replace("\\", "")
        places[name] = (int(at.group(1)) / units + width / 2, int(at.group(2)) / units + height / 2)
    return places


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# ============================================================================
# Functions of nets
# ============================================================================
class Leaves:
    """Leaf keys of the simulator for the named registers and ports."""

    def __init__(self, netlist, table=LEAVES):
        self.key = {}
        for name, (kind, target) in table.items():
            if kind == "port":
                if target not in netlist.ports:
                    sys.exit(f"FAIL spare_patch: no port {target}")
                self.key[name] = "port:" + target
                continue
            found = [inst for inst in netlist.insts if inst.startswith(target + "$") or inst == target]
            if len(found) != 1:
                sys.exit(f"FAIL spare_patch: register {target} matches {len(found)} cells")
            self.key[name] = found[0]


def leaf_of(netlist, net):
    inst, pin = netlist.driver[net]
    return "port:" + net if inst == "port" else inst


def support(simulator, netlist, net):
    seen, stack, leaves = set(), [net], set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if len(seen) > SUPPORT_LIMIT:
            return None
        inputs = simulator.inputs_of(current)
        if inputs is None:
            if current.startswith("1'b") or current not in netlist.driver:
                continue
            leaves.add(leaf_of(netlist, current))
        else:
            stack.extend(inputs)
    return leaves


class TruthTable(ld.Simulator):
    """Exact values over a few leaves: leaf k takes bit k of the row index."""

    def __init__(self, netlist, cells, keys):
        super().__init__(netlist, cells, {"scan_en"})
        rows = 1 << len(keys)
        self.columns = {key: sum(1 << row for row in range(rows) if (row >> k) & 1) for k, key in enumerate(keys)}
        self.mask = (1 << rows) - 1

    def leaf_value(self, net):
        if net in self.netlist.driver:
            inst, pin = self.netlist.driver[net]
            key = "port:" + net if inst == "port" else inst
            if key in self.columns:
                state = self.columns[key]
                if inst == "port":
                    return state
                master = self.netlist.insts[inst][0]
                return ld.evaluate(self.tree(master, pin), {"IQ": state, "IQN": state ^ self.mask}) & self.mask
        return super().leaf_value(net) & self.mask


def find_nets(netlist, cells, leaves):
    simulator = ld.Simulator(netlist, cells, {"scan_en"})
    candidates = []
    for net, (inst, pin) in netlist.driver.items():
        if inst == "port" or inst.startswith(SPARE_PREFIX):
            continue
        if not (inst.startswith("u_regs/") or inst.startswith("u_ring/") or "/" not in inst):
            continue
        found = support(simulator, netlist, net)
        if found:
            candidates.append((net, found))
    found_nets = {}
    for name, (names, function) in FOUND.items():
        keys = [leaves.key[n] for n in names]
        table = TruthTable(netlist, cells, keys)
        target = function({n: table.columns[k] for n, k in zip(names, keys)}) & table.mask
        matches = sorted(net for net, leaf_set in candidates
                         if leaf_set <= set(keys) and table.signature(net) & table.mask == target)
        if not matches:
            sys.exit(f"FAIL spare_patch: no net of the layout computes {name}")
        found_nets[name] = matches[0]
    return found_nets


def matching_nets(netlist, cells, keys, target, prefixes):
    """Nets driven under the prefixes, or at the top, whose truth table over
    keys is target."""
    simulator = ld.Simulator(netlist, cells, {"scan_en"})
    table = TruthTable(netlist, cells, keys)
    matches = []
    for net, (inst, pin) in netlist.driver.items():
        if inst == "port" or not (inst.startswith(prefixes) or "/" not in inst):
            continue
        found = support(simulator, netlist, net)
        if found and found <= set(keys) and table.signature(net) & table.mask == target:
            matches.append(net)
    return sorted(matches)


def forward_registers(netlist, cells, net):
    """Registers and macros that net reaches through logic alone."""
    seen, stack, reached = set(), [net], set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in netlist.loads.get(current, []):
            if inst == "port":
                reached.add("port:" + current)
                continue
            master, pins = netlist.insts[inst]
            if master != "BUF" and (cells[master].sequential or cells[master].macro):
                reached.add(inst)
                continue
            stack.extend(net for name, net in pins.items()
                         if master == "BUF" and name == "Y" or master != "BUF" and name in cells[master].outputs)
    return reached


def find_pin_moves(netlist, cells, places):
    """Connection edits of the run flags' clear: (cell, pin, old net, new net)."""
    leaves = Leaves(netlist, FLAG_LEAVES)
    flag_cells = {leaves_register(netlist, name) for name in FLAG_REGISTERS}
    moves = []
    for gate_name, old_name, new_name in PIN_MOVES:
        names, function = FLAG_FOUND[gate_name]
        keys = [leaves.key[n] for n in names]
        table = TruthTable(netlist, cells, keys)
        target = function({n: table.columns[k] for n, k in zip(names, keys)}) & table.mask
        gates = [net for net in matching_nets(netlist, cells, keys, target, ("u_status/",))
                 if not netlist.insts[netlist.driver[net][0]][0] == "BUF"]
        names, function = FLAG_FOUND[old_name]
        old_keys = [leaves.key[n] for n in names]
        old_table = TruthTable(netlist, cells, old_keys)
        old_target = function({n: old_table.columns[k] for n, k in zip(names, old_keys)}) & old_table.mask
        edits = []
        for net in gates:
            inst = netlist.driver[net][0]
            master, pins = netlist.insts[inst]
            for pin, source in sorted(pins.items()):
                if pin in cells[master].outputs:
                    continue
                support_set = support(ld.Simulator(netlist, cells, {"scan_en"}), netlist, source)
                if support_set and support_set <= set(old_keys) \
                        and old_table.signature(source) & old_table.mask == old_target:
                    edits.append((inst, pin, source, net))
        if len(edits) != 1:
            sys.exit(f"FAIL spare_patch: {len(edits)} gates compute {gate_name} from {old_name}, 1 expected")
        inst, pin, source, net = edits[0]
        reached = forward_registers(netlist, cells, net)
        if not reached or not reached <= flag_cells:
            sys.exit(f"FAIL spare_patch: {gate_name} reaches {sorted(reached - flag_cells)[:4]} beside the run flags")
        names, function = FLAG_FOUND[new_name]
        new_keys = [leaves.key[n] for n in names]
        new_table = TruthTable(netlist, cells, new_keys)
        new_target = function({n: new_table.columns[k] for n, k in zip(names, new_keys)}) & new_table.mask
        options = matching_nets(netlist, cells, new_keys, new_target, ("u_status/", "u_regs/"))
        if not options:
            sys.exit(f"FAIL spare_patch: no net of the layout computes {new_name}")
        here = places[inst]
        nearest = min(options, key=lambda option: (round(distance(places.get(netlist.driver[option][0], here), here), 3),
                                                   option))
        moves.append((inst, pin, source, nearest))
    return moves


# ============================================================================
# Spare choice
# ============================================================================
def clock_domain_nets(netlist, cells, clock):
    return ld.clock_nets(netlist, cells, [clock])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()

    cells = ld.read_liberty(args.libs)
    netlist = ld.read_verilog(args.netlist, "similaun_dpd", cells)
    places = read_places(args.def_path, read_sizes(args.lefs.split()))
    leaves = Leaves(netlist)
    found = find_nets(netlist, cells, leaves)
    report = [f"{name:22s} {net}" for name, net in found.items()]
    pin_moves = find_pin_moves(netlist, cells, places)
    report += [f"pin moved              {inst}/{pin} from {old_net} to {new_net}"
               for inst, pin, old_net, new_net in pin_moves]

    # Existing nets by role
    nets = dict(found)
    for name, register in REGISTER_D.items():
        inst = leaves_register(netlist, register)
        nets[name] = netlist.insts[inst][1]["D"]

    # Spare flops of the ring clock, nearest to the register bank's ring
    # registers first
    ring_nets = clock_domain_nets(netlist, cells, FLOP_CLOCK)
    anchors = [places[leaves.key[n]] for n in ("busy", "addr0", "core_in_reset") if leaves.key[n] in places]
    centre = (sum(p[0] for p in anchors) / len(anchors), sum(p[1] for p in anchors) / len(anchors))
    flops = sorted((inst for inst, (master, pins) in netlist.insts.items()
                    if SPARE_NAME.match(inst) and master == FLOP_CELL and pins.get("CLK") in ring_nets),
                   key=lambda inst: (distance(places[inst], centre), inst))
    report.append(f"ring_clk spare flops: {len(flops)}")
    if len(flops) < len(FLOP_D) + 1:
        sys.exit(f"FAIL spare_patch: {len(flops)} ring_clk spare flops, {len(FLOP_D) + 1} needed")
    chosen = {}
    for bit, register in enumerate(FLOP_D):
        chosen[register] = flops[bit]
        nets[f"{register}_n"] = netlist.insts[flops[bit]][1]["QN"]

    # Gates in list order, each at the spare nearest to what it joins:
    # the drivers of its inputs and, for the last gates, the loads that
    # they take over
    taken = set(chosen.values())
    free = {}
    for inst, (master, pins) in netlist.insts.items():
        if SPARE_NAME.match(inst) and "_g" in inst:
            free.setdefault(master, []).append(inst)
    output_loads = {new: register for register, new in D_MOVES}
    for old, new in LOAD_MOVES:
        output_loads[new] = [inst for inst, pin in netlist.loads[found[old]]][0]
    for register, net_name in FLOP_D.items():
        output_loads[net_name] = chosen[register]

    def position_of_net(name):
        if name in gate_cell:
            return places[gate_cell[name]]
        net = nets[name]
        inst = netlist.driver[net][0]
        return places.get(inst)

    gate_cell = {}
    for net_name, kind, inputs, function in GATES:
        points = [p for p in (position_of_net(n) for n in inputs) if p]
        if net_name in output_loads:
            load = output_loads[net_name]
            load = leaves_register(netlist, load) if load in REGISTER_D.values() else load
            points.append(places[load])
        target = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        options = [inst for master in SPARE_TYPES[kind] for inst in free.get(master, []) if inst not in taken]
        if not options:
            sys.exit(f"FAIL spare_patch: no free spare {kind} for {net_name}")
        best = min(options, key=lambda inst: (round(distance(places[inst], target), 3), inst))
        taken.add(best)
        gate_cell[net_name] = best
        nets[net_name] = net_name

    # Edits and touched nets
    edits = ["# Generated by metal/spare_patch.py from release 1.4's final layout; do not edit"]
    touched = set()
    for net_name, kind, inputs, function in GATES:
        edits.append(f"eco_net {net_name}")
        touched.add(net_name)
    for net_name, kind, inputs, function in GATES:
        inst = gate_cell[net_name]
        pins = netlist.insts[inst][1]
        for pin, source in zip(PINS[kind], inputs):
            touched.add(pins[pin])
            edits.append(f"eco_connect {{{inst}}} {pin} {{{nets[source]}}}")
            touched.add(nets[source])
        edits.append(f"eco_connect {{{inst}}} Y {{{net_name}}}")
    for register, net_name in FLOP_D.items():
        inst = chosen[register]
        touched.add(netlist.insts[inst][1]["D"])
        touched.add(nets[f"{register}_n"])
        edits.append(f"eco_connect {{{inst}}} D {{{net_name}}}")
    for old, new in LOAD_MOVES:
        for inst, pin in netlist.loads[found[old]]:
            edits.append(f"eco_connect {{{inst}}} {pin} {{{new}}}")
        touched.add(found[old])
    for register, new in D_MOVES:
        inst = leaves_register(netlist, register)
        touched.add(netlist.insts[inst][1]["D"])
        edits.append(f"eco_connect {{{inst}}} D {{{new}}}")
    for inst, pin, old_net, new_net in pin_moves:
        edits.append(f"eco_connect {{{inst}}} {pin} {{{new_net}}}")
        touched.update((old_net, new_net))
    Path(args.edits).write_text("\n".join(edits) + "\n")
    Path(args.nets).write_text("\n".join(sorted(touched)) + "\n")

    # Spares used
    rows = ["module\tinstance\tmaster\tfunction\tclock\tfanin_um\tfanout_um"]
    loads_of = {}
    for net_name, kind, inputs, function in GATES:
        for source in inputs:
            loads_of.setdefault(source, []).append(gate_cell[net_name])
    for register, inst in chosen.items():
        reach_in = distance(places[inst], places[gate_cell[FLOP_D[register]]])
        reach_out = max(distance(places[inst], places[c]) for c in loads_of.get(f"{register}_n", [inst]))
        rows.append(f"{SPARE_NAME.match(inst).group(1)}\t{inst}\t{FLOP_CELL}\tREFUSAL bit {list(FLOP_D).index(register)}"
                    f"\t{FLOP_CLOCK}\t{reach_in:.1f}\t{reach_out:.1f}")
    for net_name, kind, inputs, function in GATES:
        inst = gate_cell[net_name]
        sources = [position_of_net(n) for n in inputs]
        reach_in = max(distance(places[inst], p) for p in sources if p)
        sinks = [places[c] for c in loads_of.get(net_name, [])]
        if net_name in output_loads:
            load = output_loads[net_name]
            sinks.append(places[leaves_register(netlist, load) if load in REGISTER_D.values() else load])
        reach_out = max(distance(places[inst], p) for p in sinks)
        rows.append(f"{SPARE_NAME.match(inst).group(1)}\t{inst}\t{netlist.insts[inst][0]}\t{function}"
                    f"\t-\t{reach_in:.1f}\t{reach_out:.1f}")
    Path(args.table).write_text("\n".join(rows) + "\n")

    modules = sorted({row.split("\t")[0] for row in rows[1:]})
    report += [f"spare gates used: {len(GATES)}", f"spare flops used: {len(FLOP_D)}",
               f"modules used: {len(modules)} ({' '.join(modules)})", f"pins moved: {len(pin_moves)}",
               f"nets touched: {len(touched)}"]
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))


def leaves_register(netlist, register):
    found = [inst for inst in netlist.insts if inst.startswith(register + "$") or inst == register]
    if len(found) != 1:
        sys.exit(f"FAIL spare_patch: register {register} matches {len(found)} cells")
    return found[0]


if __name__ == "__main__":
    main()
