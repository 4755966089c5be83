#!/usr/bin/env python3
# ============================================================================
# logic_diff.py : functional difference of two netlists as a layout patch
# ============================================================================
"""Find the registers, macro inputs and outputs whose next-state function
differs between the base layout's netlist and the changed RTL's netlist, and
write the smallest patch that makes the layout compute the new functions.

Both netlists are flat. Registers, macros and ports are paired by name; the
gates between them are compared by function only, since a new synthesis
renames and restructures them. Every net gets a signature: its value under
65,536 random assignments of the ports, register states and macro outputs.
An endpoint whose signature differs has changed. An endpoint whose new cone
passes through the changed units or a new register, and whose signature is
equal, is compared by an SMT solver (z3), since a rarely true condition (a
ring frame addressed to this node) hides from random values. Each changed
endpoint's new cone is copied from the changed netlist, and each net of the
cone that the layout already computes is taken from the layout instead of
copied, once the solver has proved the two equal. Gates that drive nothing
once the endpoints are reconnected are removed.

The patched netlist is proved equal to the changed RTL's netlist afterwards.

Usage: logic_diff.py --base BASE.v --new NEW.v --top TOP --patch PATCH.tcl
                     --report REPORT.txt --work DIR --changed PREFIX...
                     [--hold-low PORT]... [--clock PORT]... LIB...
"""

import argparse
import gzip
import random
import re
import subprocess
import sys
from pathlib import Path
from collections import defaultdict

BITS = 1 << 16
MASK = (1 << BITS) - 1
SCAN_PINS = {"SE", "SI"}

# A reused net must take both values often enough that an equal signature
# is not an accident of a rarely true function
MIN_EACH_VALUE = 64


# ============================================================================
# Liberty
# ============================================================================
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clocks = set()
        self.sequential = False
        self.clock_gate = False
        self.macro = False


def liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def read_liberty(paths):
    cells = {}
    header_re = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*$', re.S)
    attribute_re = re.compile(r'^\s*(\w+)\s*:\s*(.*?)\s*$', re.S)
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", liberty_text(path), flags=re.S)
        text = text.replace("\\\n", " ")
        stack = []
        cell = None
        pin = None
        for match in re.finditer(r"([^{};]*)([{};])", text):
            body, mark = match.group(1), match.group(2)
            if mark == "{":
                header = header_re.match(body)
                kind, name = (header.group(1), header.group(2).strip()) if header else (body.strip(), "")
                stack.append(kind)
                if kind == "cell":
                    cell = Cell(name)
                    cells[name] = cell
                elif kind in ("pin", "bus") and cell is not None and len(stack) == 3:
                    pin = {"name": name, "direction": None, "function": None, "clock": False}
                elif kind in ("ff", "latch", "statetable") and cell is not None:
                    cell.sequential = True
            elif mark == "}":
                kind = stack.pop()
                if kind in ("pin", "bus") and pin is not None and len(stack) == 2:
                    if pin["direction"] == "output":
                        cell.outputs[pin["name"]] = pin["function"]
                    elif pin["direction"] == "input":
                        cell.inputs.append(pin["name"])
                        if pin["clock"]:
                            cell.clocks.add(pin["name"])
                    pin = None
                elif kind == "cell":
                    if cell.outputs and all(f is None for f in cell.outputs.values()):
                        cell.macro = True
                    cell = None
            else:
                attribute = attribute_re.match(body)
                if cell is None or not attribute:
                    continue
                key, value = attribute.group(1), attribute.group(2).strip('"')
                if key == "clock_gating_integrated_cell":
                    cell.clock_gate = True
                    cell.sequential = True
                if pin is not None and len(stack) == 3:
                    if key == "direction":
                        pin["direction"] = value
                    elif key == "function":
                        pin["function"] = value
                    elif key == "clock" and value == "true":
                        pin["clock"] = True
    return cells


def parse_function(text):
    """Liberty Boolean function to a nested tuple tree."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!'()*&+|^]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def term():
        node = primary()
        while peek() is not None and peek() not in (")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def xor_term():
        node = term()
        while peek() == "^":
            take()
            node = ("xor", node, term())
        return node

    def expression():
        node = xor_term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, xor_term())
        return node

    tree = expression()
    if position != len(tokens):
        raise ValueError(f"function not understood: {text}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return evaluate(tree[1], values) ^ MASK
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# ============================================================================
# Verilog
# ============================================================================
class Netlist:
    def __init__(self):
        self.ports = {}
        self.insts = {}
        self.driver = {}
        self.loads = defaultdict(list)


def tokens_of(text):
    token_re = re.compile(r"\\(\S+)\s|(\d+'[bB][01xX])|([A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+\])?)|(\[\d+:\d+\])|([(){},.;=])")
    for match in token_re.finditer(text):
        if match.group(1):
            yield ("id", match.group(1))
        elif match.group(2):
            yield ("const", match.group(2)[-1].lower())
        elif match.group(3):
            yield ("id", re.sub(r"\s+", "", match.group(3)))
        elif match.group(4):
            yield ("range", match.group(4))
        else:
            yield ("sym", match.group(5))


def read_verilog(path, top, cells):
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        sys.exit(f"FAIL logic_diff: no module {top} in {path}")
    body = text[start.start():text.index("endmodule", start.start())]
    netlist = Netlist()
    for statement in body.split(";")[1:]:
        parts = list(tokens_of(statement + " "))
        if not parts:
            continue
        head = parts[0][1]
        if head in ("input", "output", "inout", "wire"):
            width = None
            names = []
            for kind, value in parts[1:]:
                if kind == "range":
                    high, low = map(int, value[1:-1].split(":"))
                    width = (high, low)
                elif kind == "id":
                    names.append(value)
            if head == "wire":
                continue
            for name in names:
                bits = [name] if width is None else [f"{name}[{i}]" for i in range(min(width), max(width) + 1)]
                for bit in bits:
                    netlist.ports[bit] = head
                    if head == "input":
                        netlist.driver[bit] = ("port", bit)
                    else:
                        netlist.loads[bit].append(("port", bit))
            continue
        if head == "assign":
            ids = [value for kind, value in parts if kind in ("id", "const")]
            target, source = ids[1], ids[2]
            name = f"assign:{target}"
            netlist.insts[name] = ("BUF", {"A": source, "Y": target})
            netlist.driver[target] = (name, "Y")
            netlist.loads[source].append((name, "A"))
            continue
        if head not in cells:
            sys.exit(f"FAIL logic_diff: cell {head} of {path} is in no Liberty file")
        cell = cells[head]
        name = parts[1][1]
        pins = {}
        index = 2
        while index < len(parts):
            kind, value = parts[index]
            if kind == "sym" and value == ".":
                pin = parts[index + 1][1]
                index += 3
                members = []
                while not (parts[index][0] == "sym" and parts[index][1] == ")"):
                    kind, value = parts[index]
                    if kind == "id":
                        members.append(value)
                    elif kind == "const":
                        members.append("1'b" + value)
                    index += 1
                if len(members) == 1:
                    pins[pin] = members[0]
                else:
                    for offset, member in enumerate(members):
                        pins[f"{pin}[{len(members) - 1 - offset}]"] = member
            index += 1
        netlist.insts[name] = (head, pins)
        for pin, net in pins.items():
            base_pin = pin.split("[")[0]
            if base_pin in cell.outputs:
                netlist.driver[net] = (name, pin)
            else:
                netlist.loads[net].append((name, pin))
    return netlist


# ============================================================================
# Signatures
# ============================================================================
def leaf(key):
    return random.Random(key).getrandbits(BITS)


class Simulator:
    def __init__(self, netlist, cells, hold_low):
        self.netlist = netlist
        self.cells = cells
        self.hold_low = hold_low
        self.value = {}
        self.trees = {}

    def tree(self, cell_name, pin):
        key = (cell_name, pin)
        if key not in self.trees:
            self.trees[key] = parse_function(self.cells[cell_name].outputs[pin.split("[")[0]])
        return self.trees[key]

    def inputs_of(self, net):
        """Nets that the value of net depends on directly, or None for a leaf."""
        if net.startswith("1'b") or net not in self.netlist.driver:
            return None
        inst, pin = self.netlist.driver[net]
        if inst == "port":
            return None
        master, pins = self.netlist.insts[inst]
        if master == "BUF":
            return [pins["A"]]
        cell = self.cells[master]
        if cell.sequential or cell.macro:
            return None
        return [pins[p] for p in cell.inputs if p in pins]

    def leaf_value(self, net):
        if net.startswith("1'b"):
            return MASK if net == "1'b1" else 0
        if net not in self.netlist.driver:
            return 0
        inst, pin = self.netlist.driver[net]
        if inst == "port":
            return 0 if net in self.hold_low else leaf("port:" + net)
        master, pins = self.netlist.insts[inst]
        cell = self.cells[master]
        if cell.clock_gate:
            return leaf("clock:" + inst)
        if cell.macro:
            return leaf(f"macro:{inst}/{pin}")
        state = leaf("register:" + inst)
        return evaluate(self.tree(master, pin), {"IQ": state, "IQN": state ^ MASK})

    def signature(self, net):
        if net in self.value:
            return self.value[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            inputs = self.inputs_of(current)
            if inputs is None:
                self.value[current] = self.leaf_value(current)
                stack.pop()
                continue
            waiting = [n for n in inputs if n not in self.value]
            if waiting:
                stack.extend(waiting)
                continue
            inst, pin = self.netlist.driver[current]
            master, pins = self.netlist.insts[inst]
            if master == "BUF":
                self.value[current] = self.value[pins["A"]]
            else:
                values = {p: self.value[pins[p]] if p in pins else 0 for p in self.cells[master].inputs}
                self.value[current] = evaluate(self.tree(master, pin), values)
            stack.pop()
        return self.value[net]



# ============================================================================
# Proofs
# ============================================================================
class Prover:
    """Equality of one net of each netlist, over the registers, ports and
    macro outputs that both share, by z3 on an SMT-LIB file."""

    def __init__(self, work, cells, hold_low, cone_limit=20000):
        self.work = Path(work)
        self.work.mkdir(parents=True, exist_ok=True)
        self.cells = cells
        self.hold_low = hold_low
        self.cone_limit = cone_limit
        self.queries = 0

    def leaf_term(self, netlist, net, declared):
        if net.startswith("1'b"):
            return "true" if net == "1'b1" else "false"
        if net not in netlist.driver:
            return "false"
        inst, pin = netlist.driver[net]
        if inst == "port":
            if net in self.hold_low:
                return "false"
            key = "port!" + net
        else:
            master = netlist.insts[inst][0]
            cell = self.cells[master]
            if cell.macro and not cell.clock_gate:
                key = f"macro!{inst}!{pin}"
            elif cell.clock_gate:
                key = "clock!" + inst
            else:
                key = "register!" + inst
                declared.add(key)
                function = cell.outputs[pin.split("[")[0]]
                tree = parse_function(function)
                return self.smt(tree, {"IQ": f"|{key}|", "IQN": f"(not |{key}|)"})
        declared.add(key)
        return f"|{key}|"

    def smt(self, tree, names):
        kind = tree[0]
        if kind == "var":
            return names[tree[1]]
        if kind == "const":
            return "true" if tree[1] else "false"
        if kind == "not":
            return f"(not {self.smt(tree[1], names)})"
        return f"({kind} {self.smt(tree[1], names)} {self.smt(tree[2], names)})"

    def cone(self, netlist, simulator, root, tag, lines, declared):
        """Definitions of root's cone; returns root's term."""
        seen = {}
        stack = [root]
        order = []
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            inputs = simulator.inputs_of(net)
            seen[net] = inputs
            order.append(net)
            if len(seen) > self.cone_limit:
                raise RuntimeError(f"cone of {root} exceeds {self.cone_limit} nets")
            if inputs:
                stack.extend(inputs)

        def name(net):
            return f"|{tag}!{net}|"

        for net in reversed(order):
            inputs = seen[net]
            if inputs is None:
                lines.append(f"(define-fun {name(net)} () Bool {self.leaf_term(netlist, net, declared)})")
        defined = {net for net in order if seen[net] is None}
        pending = [net for net in order if seen[net] is not None]
        while pending:
            rest = []
            for net in pending:
                if all(n in defined for n in seen[net]):
                    inst, pin = netlist.driver[net]
                    master, pins = netlist.insts[inst]
                    if master == "BUF":
                        term = name(pins["A"])
                    else:
                        names = {p: name(pins[p]) if p in pins else "false" for p in self.cells[master].inputs}
                        term = self.smt(simulator.tree(master, pin), names)
                    lines.append(f"(define-fun {name(net)} () Bool {term})")
                    defined.add(net)
                else:
                    rest.append(net)
            if len(rest) == len(pending):
                raise RuntimeError(f"combinational loop in the cone of {root}")
            pending = rest
        return name(root)

    def equal(self, new, new_sim, new_net, base, base_sim, base_net):
        """True when proved equal, False when a difference was found or the
        solver did not decide."""
        self.queries += 1
        lines = []
        declared = set()
        try:
            new_root = self.cone(new, new_sim, new_net, "new", lines, declared)
            base_root = self.cone(base, base_sim, base_net, "base", lines, declared)
        except RuntimeError as error:
            print(f"logic_diff: no proof, {error}")
            return False
        text = [f"(declare-const |{key}| Bool)" for key in sorted(declared)]
        text += lines
        text.append(f"(assert (not (= {new_root} {base_root})))")
        text.append("(check-sat)")
        path = self.work / f"query_{self.queries}.smt2"
        path.write_text("\n".join(text) + "\n")
        result = subprocess.run(["z3", "-smt2", "-T:120", str(path)], capture_output=True, text=True)
        answer = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else ""
        if answer not in ("sat", "unsat"):
            print(f"logic_diff: z3 gave '{answer}' on {path}")
        return answer == "unsat"


def cone_touches(netlist, cells, simulator, net, prefixes, added):
    """Whether the cone of net holds a gate of the changed units or a new
    register."""
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in netlist.driver:
            inst = netlist.driver[current][0]
            if inst in added:
                return True
            if inst != "port" and simulator.inputs_of(current) is not None:
                if any(inst.startswith(prefix) for prefix in prefixes) or "/" not in inst and "top" in prefixes:
                    return True
        inputs = simulator.inputs_of(current)
        if inputs:
            stack.extend(inputs)
    return False

# ============================================================================
# Endpoints
# ============================================================================
def endpoints(netlist, cells):
    """Data inputs of registers, clock gates and macros, and output ports."""
    found = {}
    for inst, (master, pins) in netlist.insts.items():
        if master == "BUF":
            continue
        cell = cells[master]
        if not (cell.sequential or cell.macro):
            continue
        for pin, net in pins.items():
            base_pin = pin.split("[")[0]
            if base_pin in cell.outputs or base_pin in cell.clocks:
                continue
            if base_pin in SCAN_PINS and not cell.clock_gate:
                continue
            found[(inst, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output" and not port.startswith("scan_out"):
            found[("port", port)] = port
    return found


def clock_nets(netlist, cells, clock_ports):
    """Nets of the clock trees: from the clock ports through buffers,
    inverters and clock gates."""
    seen = set()
    queue = list(clock_ports)
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in netlist.loads.get(net, []):
            if inst == "port":
                continue
            master, pins = netlist.insts[inst]
            if master != "BUF":
                cell = cells[master]
                if cell.macro or (cell.sequential and not cell.clock_gate):
                    continue
            for out_pin, out_net in pins.items():
                if master == "BUF" and out_pin == "Y" or master != "BUF" and out_pin.split("[")[0] in cells[master].outputs:
                    queue.append(out_net)
    return seen


# ============================================================================
# Patch
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--hold-low", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--work", required=True, help="folder for the solver's queries")
    parser.add_argument("--changed", action="append", default=[],
                        help="instance prefix of a changed unit, or 'top' for the top's own gates")
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    cells = read_liberty(args.libs)
    base = read_verilog(args.base, args.top, cells)
    new = read_verilog(args.new, args.top, cells)
    base_sim = Simulator(base, cells, set(args.hold_low))
    new_sim = Simulator(new, cells, set(args.hold_low))
    report = []

    # Registers and macros pair by name
    def state_insts(netlist):
        return {inst: master for inst, (master, pins) in netlist.insts.items()
                if master != "BUF" and (cells[master].sequential or cells[master].macro)}

    base_state = state_insts(base)
    new_state = state_insts(new)
    added_state = sorted(set(new_state) - set(base_state))
    removed_state = sorted(set(base_state) - set(new_state))
    if removed_state:
        sys.exit("FAIL logic_diff: registers or macros of the base are gone: " + " ".join(removed_state[:10]))

    # Changed endpoints
    base_ends = endpoints(base, cells)
    new_ends = endpoints(new, cells)
    prover = Prover(args.work, cells, set(args.hold_low))
    changed = []
    proved_equal = 0
    for key, net in sorted(new_ends.items()):
        inst = key[0]
        if inst in added_state:
            changed.append(key)
            continue
        if key not in base_ends:
            sys.exit(f"FAIL logic_diff: endpoint {key[0]}/{key[1]} of the new netlist has no base counterpart")
        if new_sim.signature(net) != base_sim.signature(base_ends[key]):
            changed.append(key)
        elif cone_touches(new, cells, new_sim, net, args.changed, set(added_state)):
            if prover.equal(new, new_sim, net, base, base_sim, base_ends[key]):
                proved_equal += 1
            else:
                changed.append(key)
    for key in base_ends:
        if key not in new_ends and key[0] not in removed_state:
            sys.exit(f"FAIL logic_diff: base endpoint {key[0]}/{key[1]} is missing from the new netlist")

    # Base nets by signature, for reuse; clock nets are never taken
    excluded = clock_nets(base, cells, args.clock)
    by_signature = {}
    for net in list(base.driver):
        if net in excluded:
            continue
        value = base_sim.signature(net)
        ones = value.bit_count()
        if ones < MIN_EACH_VALUE or BITS - ones < MIN_EACH_VALUE:
            continue
        inst, pin = base.driver[net]
        master = base.insts[inst][0] if inst != "port" else "port"
        buffered = master == "BUF" or master.startswith(("BUF", "HB")) or inst.startswith(("hold", "rebuffer", "split", "input", "output"))
        rank = (0 if not buffered else 1, net)
        previous = by_signature.get(value)
        if previous is None or rank < previous[0]:
            by_signature[value] = (rank, net)

    # New cells, named after the changed netlist's
    new_cells = []
    new_nets = []
    resolved = {}
    counter = [0]

    def fresh_net():
        counter[0] += 1
        name = f"eco_net_{counter[0]}"
        new_nets.append(name)
        return name

    def cell_name(new_inst):
        counter[0] += 1
        prefix = new_inst.rsplit("/", 1)[0] + "/" if "/" in new_inst else ""
        return f"{prefix}eco_{counter[0]}"

    copied = {}
    reused = [0]

    def copy_inst(inst):
        """The base's copy of one gate of the changed netlist."""
        if inst in copied:
            return copied[inst]
        master, pins = new.insts[inst]
        if master == "BUF":
            sys.exit("FAIL logic_diff: an assign in the new netlist's changed cone")
        cell = cells[master]
        name = inst if inst in added_state else cell_name(inst)
        # New registers come as scan flops, as the base's were swapped after
        # the floorplan: DFFHQNxN becomes SDFHxN, DFFLQNxN SDFLxN
        if inst in added_state:
            twin = re.sub(r"^DFF([HL])QNx(\d+)_", r"SDF\1x\2_", master)
            if twin == master or twin not in cells:
                sys.exit(f"FAIL logic_diff: new register {inst} is a {master}, which has no scan twin")
            master = twin
        connections = {}
        copied[inst] = (name, connections)
        for pin, net in pins.items():
            if pin.split("[")[0] in cell.outputs:
                connections[pin] = None
        new_cells.append((name, master, connections))
        for pin, net in pins.items():
            base_pin = pin.split("[")[0]
            if base_pin in cell.outputs:
                connections[pin] = resolve_output(net)
            elif base_pin in cell.clocks:
                connections[pin] = ("clock", net)
            else:
                connections[pin] = resolve(net)
        return copied[inst]

    def resolve_output(net):
        if net not in resolved:
            resolved[net] = fresh_net()
        return resolved[net]

    def resolve(net):
        """A base net that carries the new netlist's net."""
        if net in resolved:
            return resolved[net]
        if net.startswith("1'b"):
            return net
        inst, pin = new.driver.get(net, (None, None))
        if inst is None:
            sys.exit(f"FAIL logic_diff: net {net} of the new netlist has no driver")
        if inst == "port":
            resolved[net] = net
            return net
        master = new.insts[inst][0]
        state = master != "BUF" and (cells[master].sequential or cells[master].macro)
        if state and inst not in added_state:
            base_pins = base.insts[inst][1]
            if pin not in base_pins:
                sys.exit(f"FAIL logic_diff: {inst}/{pin} is not connected in the base")
            resolved[net] = base_pins[pin]
            return resolved[net]
        value = new_sim.signature(net)
        if not state and value in by_signature:
            candidate = by_signature[value][1]
            if prover.equal(new, new_sim, net, base, base_sim, candidate):
                reused[0] += 1
                resolved[net] = candidate
                return resolved[net]
        copy_inst(inst)
        return resolved[net]

    reconnect = []
    for key in changed:
        inst, pin = key
        if inst == "port":
            sys.exit(f"FAIL logic_diff: output port {pin} changed; ports are not patched")
        if inst in added_state:
            copy_inst(inst)
            continue
        net = resolve(new_ends[key])
        reconnect.append((inst, pin, net))

    # Constants: one tie cell each
    for name, master, connections in new_cells:
        for pin, net in list(connections.items()):
            if isinstance(net, str) and net.startswith("1'b"):
                tie_net = resolved.get(net)
                if tie_net is None:
                    tie_net = fresh_net()
                    resolved[net] = tie_net
                    tie = "TIEHIx1_ASAP7_75t_R" if net == "1'b1" else "TIELOx1_ASAP7_75t_R"
                    new_cells.append(("eco_tie_high" if net == "1'b1" else "eco_tie_low", tie,
                                      {"H" if net == "1'b1" else "L": tie_net}))
                connections[pin] = tie_net

    # Gates that drive nothing once the endpoints are reconnected
    loads = {net: list(pins) for net, pins in base.loads.items()}
    for inst, pin, net in reconnect:
        old = base.insts[inst][1][pin]
        loads[old] = [load for load in loads.get(old, []) if load != (inst, pin)]
    used = set()
    for name, master, connections in new_cells:
        for net in connections.values():
            if isinstance(net, str):
                used.add(net)
    for inst, pin, net in reconnect:
        used.add(net)
    removed = []
    queue = [base.insts[inst][1][pin] for inst, pin, net in reconnect]
    while queue:
        net = queue.pop()
        if net in used or loads.get(net) or net not in base.driver:
            continue
        inst, pin = base.driver[net]
        if inst == "port" or inst in removed:
            continue
        master, pins = base.insts[inst]
        if master != "BUF" and (cells[master].sequential or cells[master].macro):
            continue
        outputs = [n for p, n in pins.items() if master == "BUF" and p == "Y" or
                   master != "BUF" and p.split("[")[0] in cells[master].outputs]
        if any(loads.get(n) or n in used for n in outputs):
            continue
        removed.append(inst)
        for p, n in pins.items():
            if n in outputs:
                continue
            loads[n] = [load for load in loads.get(n, []) if load[0] != inst]
            queue.append(n)

    # Patch for the layout script
    with open(args.patch, "w") as out:
        out.write(f"# Generated by eco/logic_diff.py from {args.base} and {args.new}; not edited by hand\n")
        for name in new_nets:
            out.write(f"eco_net {{{name}}}\n")
        for name, master, connections in new_cells:
            pairs = []
            for pin, net in connections.items():
                if isinstance(net, tuple):
                    pairs.append(f"{pin} {{clock {net[1]}}}")
                else:
                    pairs.append(f"{pin} {{{net}}}")
            out.write(f"eco_cell {{{name}}} {master} {{{' '.join(pairs)}}}\n")
        for inst, pin, net in reconnect:
            out.write(f"eco_reconnect {{{inst}}} {pin} {{{net}}}\n")
        for inst in removed:
            out.write(f"eco_remove {{{inst}}}\n")

    report.append(f"endpoints compared     {len(new_ends)}")
    report.append(f"endpoints proved equal {proved_equal}")
    report.append(f"endpoints changed      {len(changed)}")
    report.append(f"nets reused, proved    {reused[0]}")
    report.append(f"solver queries         {prover.queries}")
    report.append(f"registers added        {len(added_state)}")
    report.append(f"cells added            {len(new_cells)}")
    report.append(f"nets added             {len(new_nets)}")
    report.append(f"pins reconnected       {len(reconnect)}")
    report.append(f"cells removed          {len(removed)}")
    report.append("")
    report.append("changed endpoints:")
    report.extend(f"  {inst}/{pin}" for inst, pin in changed)
    report.append("added registers:")
    report.extend(f"  {inst}" for inst in added_state)
    report.append("added cells:")
    report.extend(f"  {name} {master}" for name, master, connections in new_cells)
    report.append("removed cells:")
    report.extend(f"  {inst} {base.insts[inst][0]}" for inst in removed)
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report[:10]))


if __name__ == "__main__":
    main()
