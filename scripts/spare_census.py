#!/usr/bin/env python3
# ============================================================================
# spare_census.py : census, wiring and reach of the spare cells
# ============================================================================

import argparse
import collections
import gzip
import math
import os
import re
import sys

import numpy as np

SPARE_NAME = re.compile(r"^spare_(\d{3})_(g\d\d|f\d+|tie\d+)$")
MASTER_NAME = re.compile(r"^([A-Z][A-Z0-9]*?)(x(?:p\d+|\d+(?:p\d+)?)[A-Za-z]*)_ASAP7_75t_(R|L|SL)$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
BUFFER_MASTER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER_MASTER = re.compile(r"^(INV|CKINV)")
GATE_MASTER = re.compile(r"^ICG")
FLOP_MASTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
SKIPPED_MASTER = re.compile(r"^(FILLER|TAPCELL|DECAP)")
TIE_MASTER = re.compile(r"^TIE")
USED_COLUMNS = ["module", "instance", "master", "function", "clock", "fanin_um", "fanout_um"]
LISTED_PER_ITEM = 12


class Failures:
    def __init__(self):
        self.lines = []
        self.count = collections.Counter()

    def add(self, item, subject, detail):
        self.count[item] += 1
        if self.count[item] <= LISTED_PER_ITEM:
            self.lines.append(f"FAIL {item} {subject}: {detail}")

    def total(self):
        return sum(self.count.values())

    def overflow(self):
        return [f"FAIL {item}: {n - LISTED_PER_ITEM} more not listed"
                for item, n in sorted(self.count.items()) if n > LISTED_PER_ITEM]


class Report:
    def __init__(self):
        self.lines = []

    def __call__(self, text=""):
        self.lines.append(text)

    def table(self, header, rows):
        widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
        for row in [header] + rows:
            self.lines.append("  " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())


REPORT_PATH = None


def stop(message):
    lines = f"FAIL spare-census: {message}\nspare-census: FAIL\n"
    print(lines, end="")
    if REPORT_PATH:
        with open(REPORT_PATH, "w") as out:
            out.write(lines)
    sys.exit(1)


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# ============================================================================
# LEF
# ============================================================================
def read_lefs(paths):
    masters = {}
    site_height = None
    for path in paths:
        macro = None
        pin = None
        in_site = False
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and len(words) == 2 and macro is None:
                    in_site = True
                elif in_site and words[0] == "SIZE":
                    site_height = site_height or float(words[3])
                elif in_site and words[0] == "END":
                    in_site = False
                elif words[0] == "MACRO":
                    macro = {"size": None, "pins": {}}
                    masters[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin] = words[1]
                elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                    del macro["pins"][pin]
                elif words[0] == "END" and len(words) == 2:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] in masters and masters[words[1]] is macro:
                        macro = None
    return masters, site_height


# ============================================================================
# DEF
# ============================================================================
class Layout:
    def __init__(self):
        self.dbu = 1000.0
        self.die = None
        self.rows = []
        self.cells = {}
        self.ports = {}
        self.nets = {}
        self.pin_net = {}


def read_def(path):
    layout = Layout()
    section = None
    statement = []
    net_name = None
    net_open = False

    def finish_component(text):
        words = text.split()
        name, master = words[1], words[2]
        status, x, y, orient = None, None, None, "N"
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                status = word
                x, y = int(words[index + 2]), int(words[index + 3])
                orient = words[index + 5]
        layout.cells[name] = (master, status, x, y, orient)

    def finish_pin(text):
        words = text.split()
        name = words[1]
        net = words[words.index("NET") + 1] if "NET" in words else name
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
        layout.ports[name] = (net, direction)

    with open_text(path) as source:
        for line in source:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    layout.dbu = float(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(word) for word in re.findall(r"-?\d+", stripped)]
                    layout.die = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif stripped.startswith("ROW "):
                    words = stripped.split()
                    layout.rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                                        int(words[11])))
                elif stripped.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif stripped.startswith("PINS "):
                    section = "PINS"
                elif stripped.startswith("NETS "):
                    section = "NETS"
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            if section in ("COMPONENTS", "PINS"):
                statement.append(stripped)
                if stripped.endswith(";"):
                    text = " ".join(statement)
                    statement = []
                    if text.startswith("- "):
                        (finish_component if section == "COMPONENTS" else finish_pin)(text)
                continue

            # Nets: connections come first and may wrap, routing follows
            if stripped.startswith("- "):
                net_name = stripped.split()[1]
                layout.nets[net_name] = []
                net_open = True
                stripped = stripped[2 + len(net_name):]
            if not net_open:
                continue
            head, plus, _ = stripped.partition("+")
            for inst, pin in CONNECTION.findall(head):
                layout.nets[net_name].append((inst, pin))
            if plus or ";" in head:
                net_open = False

    if layout.die is None or not layout.rows or not layout.cells:
        stop(f"{path} holds no die area, rows or components")
    for net, connections in layout.nets.items():
        for connection in connections:
            layout.pin_net[connection] = net
    return layout


def read_modules(path):
    modules = {}
    with open(path) as table:
        header = None
        for number, line in enumerate(table, 1):
            if not line.strip() or (header is not None and line.startswith("#")):
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = [field.strip("# ").lower() for field in fields]
                continue
            row = dict(zip(header, fields))
            try:
                name = row["module"]
                if re.fullmatch(r"\d+", name):
                    name = f"spare_{int(name):03d}"
                numbers = [float(field) for field in fields[3:]]
                if len(numbers) < 6:
                    raise ValueError
                modules[name] = {"domain": row["domain"], "kind": row["kind"],
                                 "grid": tuple(numbers[:2]), "box": numbers[2:6]}
            except (KeyError, ValueError, IndexError):
                stop(f"{path} line {number} not understood: {line.strip()}")
    if not modules:
        stop(f"{path} lists no module")
    return modules


def read_chains(path):
    chains = {}
    members = collections.defaultdict(dict)
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) < 5 or not fields[0].isdigit() or not fields[2].isdigit():
                stop(f"{path} line {number} not understood: {line.strip()}")
            chain, clock, position, inst = int(fields[0]), fields[1], int(fields[2]), fields[3]
            chains[inst] = (chain, clock, position)
            members[chain][position] = inst
    if not chains:
        stop(f"{path} lists no chain")
    return chains, members


def read_slack(path):
    endpoints = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            try:
                endpoints.append((fields[0], float(fields[1]), float(fields[2]), float(fields[3])))
            except (IndexError, ValueError):
                stop(f"{path} line {number} not understood: {line.strip()}")
    if not endpoints:
        stop(f"{path} holds no endpoint")
    return endpoints


def read_used(path):
    used = {}
    repeated = []
    with open(path) as table:
        lines = [(number, line.rstrip("\n")) for number, line in enumerate(table, 1) if line.strip()]
    if not lines or [field.strip("# ") for field in lines[0][1].split("\t")] != USED_COLUMNS:
        stop(f"{path} does not begin with the header line {' '.join(USED_COLUMNS)}")
    for number, line in lines[1:]:
        fields = line.split("\t")
        try:
            if len(fields) != len(USED_COLUMNS) or not re.fullmatch(r"\d{3}", fields[0]) or not fields[3].strip():
                raise ValueError
            row = dict(zip(USED_COLUMNS, fields))
            row["fanin_um"] = float(row["fanin_um"])
            row["fanout_um"] = float(row["fanout_um"])
        except ValueError:
            stop(f"{path} line {number} not understood: {line.strip()}")
        if row["instance"] in used:
            repeated.append(row["instance"])
        used[row["instance"]] = row
    if not used:
        stop(f"{path} lists no used spare")
    return used, repeated


def flop_use(setting):
    expected = {}
    for word in setting.split():
        match = re.fullmatch(r"([^:]+):(\d+):(\d+)", word)
        if not match:
            stop(f"spare flop use '{word}' not understood (domain:used:unused)")
        expected[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    if not expected:
        stop("the spare flop use per domain is empty")
    return expected


def expand(setting):
    masters = []
    for word in setting.split():
        match = re.fullmatch(r"(?:(\d+)\*)?([^:*]+)(?::(\d+))?", word)
        if not match:
            stop(f"spare setting word {word} not understood")
        masters += [match.group(2)] * int(match.group(1) or match.group(3) or 1)
    return masters


def describe(master):
    match = MASTER_NAME.match(master)
    return match.groups() if match else (master, "-", "-")


# ============================================================================
# Raster of the standard-cell area
# ============================================================================
class Raster:
    def __init__(self, layout, site_height):
        dbu = layout.dbu
        self.width = int(math.ceil(layout.die[2] / dbu))
        self.height = int(math.ceil(layout.die[3] / dbu))
        self.open = np.zeros((self.height, self.width), dtype=bool)
        for x, y, count, _, step in layout.rows:
            low, high = y / dbu, y / dbu + site_height
            left, right = x / dbu, (x + count * step) / dbu
            rows = [j for j in range(int(low), int(high) + 1) if low <= j + 0.5 < high]
            columns = slice(max(0, int(math.ceil(left - 0.5))), min(self.width, int(math.ceil(right - 0.5))))
            for j in rows:
                if 0 <= j < self.height:
                    self.open[j, columns] = True
        self.points = np.argwhere(self.open)

    def snap(self, x, y):
        i, j = int(x), int(y)
        if 0 <= j < self.height and 0 <= i < self.width and self.open[j, i]:
            return j, i
        distance = np.abs(self.points[:, 0] + 0.5 - y) + np.abs(self.points[:, 1] + 0.5 - x)
        j, i = self.points[int(np.argmin(distance))]
        return int(j), int(i)

    def distances(self, sources, limit=None):
        grid = np.full((self.height, self.width), -1, dtype=np.int32)
        queue = collections.deque()
        for j, i in sources:
            if grid[j, i] < 0:
                grid[j, i] = 0
                queue.append((j, i))
        open_area = self.open
        while queue:
            j, i = queue.popleft()
            step = grid[j, i] + 1
            if limit is not None and step > limit:
                continue
            for nj, ni in ((j + 1, i), (j - 1, i), (j, i + 1), (j, i - 1)):
                if 0 <= nj < self.height and 0 <= ni < self.width and open_area[nj, ni] and grid[nj, ni] < 0:
                    grid[nj, ni] = step
                    queue.append((nj, ni))
        return grid

    def nearest(self, sources, count):
        # Each point keeps the first few sources to reach it. The last one
        # kept is then exactly the count-th nearest, although a source
        # turned away early may never be kept further on.
        kept = collections.defaultdict(dict)
        queue = collections.deque()
        for label, (j, i) in enumerate(sources):
            if label not in kept[(j, i)] and len(kept[(j, i)]) < count:
                kept[(j, i)][label] = 0
                queue.append((j, i, label, 0))
        open_area = self.open
        while queue:
            j, i, label, distance = queue.popleft()
            for nj, ni in ((j + 1, i), (j - 1, i), (j, i + 1), (j, i - 1)):
                if 0 <= nj < self.height and 0 <= ni < self.width and open_area[nj, ni]:
                    seen = kept[(nj, ni)]
                    if label not in seen and len(seen) < count:
                        seen[label] = distance + 1
                        queue.append((nj, ni, label, distance + 1))
        return kept


# ============================================================================
# Tracing through buffers
# ============================================================================
def driver_of(layout, masters, net):
    drivers = []
    for inst, pin in layout.nets.get(net, []):
        if inst == "PIN":
            if layout.ports.get(pin, ("", "INPUT"))[1] == "INPUT":
                drivers.append(("PIN", pin))
        elif inst in layout.cells:
            master = masters.get(layout.cells[inst][0])
            if master and master["pins"].get(pin) == "OUTPUT":
                drivers.append((inst, pin))
    return drivers


def single_input(master):
    inputs = [pin for pin, direction in master["pins"].items() if direction == "INPUT"]
    return inputs[0] if len(inputs) == 1 else None


# Back from a net to the port driving it, through buffers and inverters
# (and clock gates if asked). Gives the port or None, the stage counts, and
# the cells passed or the reason it stopped.
def trace(layout, masters, net, through_gates=False):
    buffers = inverters = 0
    path = []
    for _ in range(64):
        drivers = driver_of(layout, masters, net)
        if len(drivers) != 1:
            return None, buffers, inverters, f"net {net} has {len(drivers)} drivers"
        inst, pin = drivers[0]
        if inst == "PIN":
            return pin, buffers, inverters, path
        master_name = layout.cells[inst][0]
        master = masters[master_name]
        if BUFFER_MASTER.match(master_name) and single_input(master):
            buffers += 1
            nxt = single_input(master)
        elif INVERTER_MASTER.match(master_name) and single_input(master):
            inverters += 1
            nxt = single_input(master)
        elif through_gates and GATE_MASTER.match(master_name) and "CLK" in master["pins"]:
            nxt = "CLK"
        else:
            return None, buffers, inverters, f"{inst} ({master_name}) drives {net}"
        path.append(inst)
        net = layout.pin_net.get((inst, nxt))
        if net is None:
            return None, buffers, inverters, f"{inst}/{nxt} is open"
    return None, buffers, inverters, "more than 64 stages"


# Loads of a spare output other than scan inputs and scan_out. Scan repair
# can put buffers or inverters after a spare flop, so these are followed.
def logic_loads(layout, masters, net, source):
    loads = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, depth = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for inst, pin in layout.nets.get(net, []):
            if (inst, pin) == source or pin == "SI" or (inst == "PIN" and pin.startswith("scan_out")):
                continue
            master_name = layout.cells[inst][0] if inst in layout.cells else None
            master = masters.get(master_name)
            if master is not None and master["pins"].get(pin) != "INPUT":
                continue
            repeater = master is not None and not inst.startswith("spare_") and single_input(master) \
                and (BUFFER_MASTER.match(master_name) or INVERTER_MASTER.match(master_name))
            if repeater and depth < 16:
                outputs = [other for other, direction in master["pins"].items() if direction == "OUTPUT"]
                pending += [(layout.pin_net.get((inst, output)), depth + 1) for output in outputs]
                continue
            loads.append((inst, pin))
    return loads


# Repair can put a scan path through a functional inverter pair, which
# keeps the polarity and is accepted
def walk_back(layout, masters, net, target):
    inverters = 0
    source = ("nothing", "-")
    for _ in range(16):
        drivers = driver_of(layout, masters, net) if net else []
        if len(drivers) != 1:
            return source, inverters
        source = drivers[0]
        if source == target or source[0] == "PIN":
            return source, inverters
        master_name = layout.cells[source[0]][0]
        if INVERTER_MASTER.match(master_name):
            inverters += 1
        elif not BUFFER_MASTER.match(master_name):
            return source, inverters
        net = layout.pin_net.get((source[0], single_input(masters[master_name])))
    return source, inverters


# ============================================================================
# Census
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--modules", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--slack")
    parser.add_argument("--stage", default="6_final")
    parser.add_argument("--placed", action="store_true")
    parser.add_argument("--gates", default="")
    parser.add_argument("--flop", default="")
    parser.add_argument("--flops", default="")
    parser.add_argument("--tie", default="")
    parser.add_argument("--widths", default="")
    parser.add_argument("--local-domains", default="")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--reach", type=float, default=40)
    parser.add_argument("--nearest", type=int, default=4)
    parser.add_argument("--domain-min", type=int, default=4)
    parser.add_argument("--tile", type=float, default=18)
    parser.add_argument("--promise", type=float, default=100)
    parser.add_argument("--used")
    parser.add_argument("--flops-used", default="")
    parser.add_argument("--keep-gates", type=int, default=9)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    global REPORT_PATH
    REPORT_PATH = args.report

    for name in ("gates", "flop", "flops", "tie", "widths", "local_domains"):
        if not getattr(args, name).strip():
            stop(f"the spare setting {name} is empty")
    if not args.flops.strip().isdigit():
        stop(f"the spare flop count '{args.flops}' is not a count")
    skipped = args.placed or not args.slack
    for path in [args.def_path, args.modules] + ([] if skipped else [args.chains, args.slack]) \
            + ([args.used] if args.used is not None else []):
        if not path or not os.path.isfile(path):
            stop(f"no input file {path}")
    expected_use = flop_use(args.flops_used) if args.used else {}

    contents = [(f"f{index}", args.flop.strip()) for index in range(int(args.flops))]
    contents += [(f"g{index:02d}", master) for index, master in enumerate(expand(args.gates))]
    masters, site_height = read_lefs(args.lefs.split())
    for master in set(master for role, master in contents) | {args.tie.strip()}:
        if master not in masters:
            stop(f"spare master {master} is in no LEF")

    # The flow packs a module west to east into rows of its kind's width,
    # each row led by a tie cell of its own, so the tie count follows
    # from the widths
    def nanometres(value):
        return int(round(value * 1000))

    tie_width = nanometres(masters[args.tie.strip()]["size"][0])
    expected_of = {}
    for setting in args.widths.split():
        kind, _, width = setting.partition(":")
        if not re.fullmatch(r"\d+(\.\d+)?", width):
            stop(f"module width '{setting}' not understood")
        rows, row_width = 1, tie_width
        for role, master in contents:
            cell_width = nanometres(masters[master]["size"][0])
            if row_width + cell_width > nanometres(float(width)):
                rows += 1
                row_width = tie_width
            row_width += cell_width
        expected_of[kind] = dict(contents, **{f"tie{index}": args.tie.strip() for index in range(rows)})
    layout = read_def(args.def_path)
    site_height = site_height or 0.27
    table = read_modules(args.modules)
    dbu = layout.dbu
    for module, info in table.items():
        if info["kind"] not in expected_of:
            stop(f"{module} is of kind {info['kind']}, which has no module width")

    failures = Failures()
    report = Report()
    report(f"Spare census of {args.def_path.rsplit('/', 1)[-1]} ({args.stage})")
    report()

    # Spare cells by module
    found = collections.defaultdict(dict)
    for name, (master, status, x, y, orient) in layout.cells.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            failures.add("count", name, "a spare_ cell outside the naming scheme")
            continue
        found[f"spare_{match.group(1)}"][match.group(2)] = name

    def centre(name):
        master, status, x, y, orient = layout.cells[name]
        if x is None:
            stop(f"{name} is not placed")
        width, height = masters[master]["size"] if master in masters else (0, 0)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / dbu + width / 2, y / dbu + height / 2

    def box(name):
        master, status, x, y, orient = layout.cells[name]
        if x is None:
            stop(f"{name} is not placed")
        width, height = masters[master]["size"] if master in masters else (0, 0)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / dbu, y / dbu, x / dbu + width, y / dbu + height

    # Used spares: the table names them, the wiring must agree
    used = {}
    if args.used:
        rows, repeated = read_used(args.used)
        for name in sorted(set(repeated)):
            failures.add("used_table", name, "listed more than once")
        for name, row in sorted(rows.items()):
            match = SPARE_NAME.match(name)
            if name not in layout.cells:
                failures.add("used_table", name, "listed as used, not in the layout")
                continue
            if not match or match.group(2).startswith("tie"):
                failures.add("used_table", name, f"listed as used, not a spare gate or flop ({layout.cells[name][0]})")
                continue
            module = f"spare_{match.group(1)}"
            master_name = layout.cells[name][0]
            clock = table.get(module, {}).get("domain", "-") if match.group(2).startswith("f") else "-"
            if row["module"] != match.group(1):
                failures.add("used_table", name, f"listed in module {row['module']}")
            if row["master"] != master_name:
                failures.add("used_table", name, f"listed as {row['master']}, placed as {master_name}")
            if row["clock"] != clock:
                failures.add("used_table", name, f"listed on clock {row['clock']}, expected {clock}")
            used[name] = row
    used_gates = sorted(name for name in used if SPARE_NAME.match(name).group(2).startswith("g"))
    used_flops = sorted(name for name in used if SPARE_NAME.match(name).group(2).startswith("f"))
    used_in = collections.Counter(SPARE_NAME.match(name).group(1) for name in used_gates)
    flops_in = collections.Counter(SPARE_NAME.match(name).group(1) for name in used_flops)

    # ========================================================================
    # 1. Counts
    # ========================================================================
    report("1. Counts")
    wanted_kinds = collections.Counter(describe(master) for info in table.values()
                                       for master in expected_of[info["kind"]].values())
    found_kinds = collections.Counter()
    for module, cells in found.items():
        for role, name in cells.items():
            found_kinds[describe(layout.cells[name][0])] += 1
    rows = []
    for kind in sorted(set(wanted_kinds) | set(found_kinds)):
        want = wanted_kinds[kind]
        rows.append(list(kind) + [found_kinds[kind], want, "" if found_kinds[kind] == want else "!"])
    by_kind = collections.Counter(info["kind"] for info in table.values())
    report(f"Spare cells by function, drive and threshold voltage over {len(table)} modules ("
           + ", ".join(f"{count} {kind} of {len(expected_of[kind])} cells" for kind, count in sorted(by_kind.items()))
           + "):")
    report.table(["function", "drive", "vt", "found", "expected", ""], rows)
    report(f"  total {sum(found_kinds.values())} found, {sum(wanted_kinds.values())} expected")

    centres = {}
    module_rows = []
    for module in sorted(set(table) | set(found)):
        cells = found.get(module, {})
        info = table.get(module)
        expected = expected_of[info["kind"]] if info else {}
        missing = sorted(set(expected) - set(cells))
        extra = sorted(set(cells) - set(expected))
        if info is None:
            failures.add("count", module, f"{len(cells)} cells in the layout, not in the module table")
        elif not cells:
            failures.add("count", module, "in the module table, no cell in the layout")
        else:
            if missing:
                failures.add("count", module, f"missing {' '.join(missing)}")
            if extra:
                failures.add("count", module, f"extra {' '.join(extra)}")
        if cells:
            boxes = [box(name) for name in cells.values()]
            placed = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                      max(b[2] for b in boxes), max(b[3] for b in boxes))
            centres[module] = ((placed[0] + placed[2]) / 2, (placed[1] + placed[3]) / 2)
            if info and len(info["box"]) == 4 and max(abs(a - b) for a, b in zip(placed, info["box"])) > 0.5:
                failures.add("table", module, "placed box %.1f %.1f %.1f %.1f differs from the table's %s"
                             % (placed + (" ".join(f"{v:.1f}" for v in info["box"]),)))
        roles = collections.Counter(re.sub(r"\d+$", "", role) for role in cells)
        number = module[len("spare_"):]
        module_rows.append([module, info["domain"] if info else "-", info["kind"] if info else "-",
                            "%.1f %.1f" % centres[module] if module in centres else "-",
                            roles["g"], roles["f"], roles["tie"]]
                           + ([used_in[number] or "", flops_in[number] or ""] if args.used else [])
                           + ["" if info and not missing and not extra else "!"])
    report()
    gates = sum(1 for role, master in contents if role.startswith("g"))
    ties = ", ".join(f"{sum(1 for role in expected_of[kind] if role.startswith('tie'))} in a {kind} module"
                     for kind in sorted(expected_of))
    report(f"Spare modules ({gates} gates and {args.flops} flops in each, ties {ties}):")
    report.table(["module", "domain", "kind", "centre um", "gates", "flops", "ties"]
                 + (["gates used", "flops used"] if args.used else []) + [""], module_rows)
    report()

    # ========================================================================
    # 2. Ties, open outputs and masters
    # ========================================================================
    report("2. Tie inputs, open outputs, masters")
    tie_nets = {layout.pin_net[(name, "L")]: name for cells in found.values() for role, name in cells.items()
                if role.startswith("tie") and (name, "L") in layout.pin_net}

    def tie_of(net, drivers):
        tied = [inst for inst, _ in drivers if inst != "PIN" and TIE_MASTER.match(layout.cells[inst][0])]
        return tie_nets.get(net) or (tied[0] if tied else None)

    checked_inputs = checked_outputs = 0
    used_inputs = used_outputs = 0
    bare_ties = []
    for module, cells in sorted(found.items()):
        ties = {}
        for role, name in cells.items():
            if role.startswith("tie"):
                net = layout.pin_net.get((name, "L"))
                # Once every cell of a tie is used, its net may be gone,
                # and a cell still needing it fails on its own input
                if net is None and args.used:
                    bare_ties.append(name)
                    continue
                if net is None:
                    failures.add("tie_input", f"{name}/L", "the tie drives no net")
                    continue
                ties[net] = name
                for inst, pin in layout.nets[net]:
                    if inst not in layout.cells:
                        failures.add("tie_load", net, f"lists {inst}/{pin}, which is not in the layout")
                    elif inst != name and inst not in cells.values():
                        failures.add("tie_load", net, f"feeds {inst}/{pin}, outside {module}")
        expected = expected_of[table[module]["kind"]] if module in table else {}
        for role, name in sorted(cells.items()):
            master_name = layout.cells[name][0]
            want = expected.get(role)
            if want and master_name != want:
                failures.add("master", name, f"{master_name}, expected {want}")
            if layout.cells[name][1] != "FIXED":
                failures.add("fixed", name, f"{layout.cells[name][1]}, expected FIXED")
            if role.startswith("tie") or master_name not in masters:
                continue
            pins = masters[master_name]["pins"]
            if role.startswith("g"):
                inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
                outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
            else:
                inputs = ["D"]
                outputs = []

            # Used: every input on a logic net, the output driving logic
            if name in used:
                for pin in inputs:
                    used_inputs += 1
                    net = layout.pin_net.get((name, pin))
                    drivers = driver_of(layout, masters, net) if net else []
                    tie = tie_of(net, drivers)
                    if net is None:
                        failures.add("used_input", f"{name}/{pin}", "open")
                    elif tie:
                        failures.add("used_tie", f"{name}/{pin}", f"used, still on net {net} of {tie}")
                    elif len(drivers) != 1:
                        failures.add("used_input", f"{name}/{pin}", f"on net {net} with {len(drivers)} drivers")
                for pin, direction in pins.items():
                    if direction != "OUTPUT":
                        continue
                    used_outputs += 1
                    net = layout.pin_net.get((name, pin))
                    if role.startswith("g"):
                        loads = [load for load in layout.nets.get(net, []) if load != (name, pin)]
                    else:
                        loads = logic_loads(layout, masters, net, (name, pin))
                    if not loads and role.startswith("g"):
                        failures.add("used_output", f"{name}/{pin}", "used, drives no load")
                    elif not loads:
                        failures.add("used_output", f"{name}/{pin}", "used, drives the scan chain alone")
                continue

            wired = []
            for pin in inputs:
                checked_inputs += 1
                net = layout.pin_net.get((name, pin))
                if net is None:
                    failures.add("tie_input", f"{name}/{pin}", "open")
                elif net not in ties:
                    drivers = driver_of(layout, masters, net)
                    source = " ".join(f"{inst}/{pin}" for inst, pin in drivers) or "nothing"
                    failures.add("tie_input", f"{name}/{pin}", f"on net {net} driven by {source}, not a tie of {module}")
                    if drivers and not tie_of(net, drivers):
                        wired.append(f"{pin} on {net}")
            for pin in outputs:
                checked_outputs += 1
                net = layout.pin_net.get((name, pin))
                if net is None:
                    continue
                others = [f"{inst}/{other}" for inst, other in layout.nets[net] if (inst, other) != (name, pin)]
                if others:
                    failures.add("open_output", f"{name}/{pin}",
                                 f"net {net} reaches {len(others)} other pin{'s' if len(others) > 1 else ''}: "
                                 + " ".join(others[:3]))
                    wired.append(f"{pin} drives {others[0]}")
            if args.used and role.startswith("f"):
                for pin, direction in pins.items():
                    loads = logic_loads(layout, masters, layout.pin_net.get((name, pin)), (name, pin)) \
                        if direction == "OUTPUT" else []
                    if loads:
                        wired.append(f"{pin} drives {loads[0][0]}/{loads[0][1]}")
            if args.used and wired:
                failures.add("used", name, f"wired as used ({', '.join(wired[:2])}), not in the used table")
    if not args.used:
        report(f"  {checked_inputs} gate inputs and flop D pins, {checked_outputs} gate outputs, "
               f"{sum(len(cells) for cells in found.values())} masters checked")
    else:
        report(f"  unused spares: {checked_inputs} gate inputs and flop D pins on their module's ties, "
               f"{checked_outputs} gate outputs open, flop outputs on the scan chain alone")
        report(f"  used spares: {len(used_gates)} gates and {len(used_flops)} flops from "
               f"{args.used.rsplit('/', 1)[-1]}, {used_inputs} inputs on logic nets, {used_outputs} outputs driving logic")
        report(f"  {sum(len(cells) for cells in found.values())} masters checked"
               + (f", {len(bare_ties)} ties left without a net: {' '.join(bare_ties[:6])}" if bare_ties else ""))
    report()

    # ========================================================================
    # 3. Clock tree and scan chains
    # ========================================================================
    report("3. Clock tree and scan chains")
    spare_flops = sorted(name for cells in found.values() for role, name in cells.items() if role.startswith("f"))
    if skipped:
        report(f"  NOT RUN on {args.stage}: the clock trees and the final chains are built after placement")
    else:
        if not args.chains:
            stop("no scan chain table")
        chains, members = read_chains(args.chains)
        on_tree = on_chain = repaired = 0
        for name in spare_flops:
            module = name.rsplit("_", 1)[0]
            domain = table.get(module, {}).get("domain", "-")
            net = layout.pin_net.get((name, "CLK"))
            if net is None:
                failures.add("clock", name, "CLK is open")
            else:
                port, buffers, inverters, path = trace(layout, masters, net)
                if port is None:
                    failures.add("clock", name, f"CLK reaches no port: {path}")
                elif port != domain:
                    failures.add("clock", name, f"CLK on {port}'s tree, module domain {domain}")
                elif buffers + inverters == 0:
                    failures.add("clock", name, f"CLK on the {port} port's net, no tree buffer")
                elif inverters % 2:
                    failures.add("clock", name, f"{inverters} inverters between {port} and CLK")
                else:
                    on_tree += 1

            place = chains.get(name)
            if place is None:
                failures.add("scan", name, "in no chain of the chain table")
                continue
            chain, clock, position = place
            problems = []
            if clock != domain:
                problems.append(f"chain {chain} is {clock}'s, module domain {domain}")
            si_net = layout.pin_net.get((name, "SI"))
            if si_net is None:
                problems.append("SI is open")
            elif position == 0:
                port, buffers, inverters, path = trace(layout, masters, si_net)
                if port != f"{args.scan_in}[{chain}]" or inverters % 2:
                    problems.append(f"SI of position 0 not on {args.scan_in}[{chain}]")
            else:
                previous = members[chain].get(position - 1)
                source, inverters = walk_back(layout, masters, si_net, (previous, "QN"))
                if source != (previous, "QN"):
                    driver = "nothing" if source[0] == "nothing" else f"{source[0]}/{source[1]}"
                    problems.append(f"SI driven by {driver}, not by {previous}/QN at position {position - 1}")
                elif inverters % 2:
                    problems.append(f"{inverters} inverters between {previous}/QN and SI")
                elif driver_of(layout, masters, si_net) != [source]:
                    repaired += 1
            se_net = layout.pin_net.get((name, "SE"))
            if se_net is None:
                problems.append("SE is open")
            else:
                port, buffers, inverters, path = trace(layout, masters, se_net)
                if port != args.scan_enable or inverters % 2:
                    problems.append(f"SE not on {args.scan_enable} through buffers"
                                    + (f": {path}" if port is None else ""))
            if problems:
                failures.add("scan", name, "; ".join(problems))
            else:
                on_chain += 1
        report(f"  {len(spare_flops)} spare flops, {on_tree} on their domain's built clock tree, "
               f"{on_chain} on a chain of their domain")
        report(f"  {repaired} SI pins reach the previous QN through buffers or inverter pairs")
        if args.used:
            report(f"  the {len(used_flops)} used flops are checked as the others, because the change keeps their "
                   f"clock and chain")
    report()

    # ========================================================================
    # 4. Spare flops near each domain's logic
    # ========================================================================
    raster = Raster(layout, site_height)
    report("4. Spare flops near each domain's logic")
    report(f"  A domain's logic is taken as the centroid of its own flops (spares left out), the domain")
    report(f"  found by tracing each flop's CLK back to its clock port. Distances are Manhattan on a 1 um")
    report(f"  raster of the standard-cell area, around the macros.")
    domain_of_net = {}
    domain_flops = collections.defaultdict(list)
    for name, (master_name, status, x, y, orient) in layout.cells.items():
        if name.startswith("spare_") or not FLOP_MASTER.match(master_name):
            continue
        net = layout.pin_net.get((name, "CLK"))
        if net is None:
            continue
        if net not in domain_of_net:
            domain_of_net[net] = trace(layout, masters, net, through_gates=True)[0]
        if domain_of_net[net]:
            domain_flops[domain_of_net[net]].append(centre(name))
    local_domains = args.local_domains.split()
    domains = sorted(set(info["domain"] for info in table.values()) | set(local_domains))
    rows = []
    detail = []
    for domain in domains:
        flops = domain_flops.get(domain, [])
        spares = [name for name in spare_flops if table.get(name.rsplit("_", 1)[0], {}).get("domain") == domain]
        if not flops:
            failures.add("domain", domain, "no flop of the design traces to this clock")
            continue
        cx = sum(x for x, _ in flops) / len(flops)
        cy = sum(y for _, y in flops) / len(flops)
        from_centroid = raster.distances([raster.snap(cx, cy)])
        from_flops = raster.distances([raster.snap(x, y) for x, y in flops])
        near = free_near = 0
        for name in spares:
            point = raster.snap(*centre(name))
            distance = from_centroid[point]
            if 0 <= distance <= args.reach:
                near += 1
                free_near += name not in used
            if domain in local_domains:
                nearest = from_flops[point]
                detail.append([domain, name, "%.1f %.1f" % centre(name),
                               distance if distance >= 0 else "unreached", nearest if nearest >= 0 else "unreached"]
                              + (["used" if name in used else ""] if args.used else []))

        # Used flops: exact count per domain, the unused ones near the
        # local domains' logic and anywhere for the others
        if args.used:
            want_used, want_free = expected_use.get(domain, ("-", "-"))
            in_use = sum(1 for name in spares if name in used)
            counted = free_near if domain in local_domains else len(spares) - in_use
            problems = []
            if domain not in expected_use:
                problems.append("no used and unused flop counts are given for this domain")
            else:
                if in_use != want_used:
                    problems.append(f"{in_use} spare flops used, {want_used} expected")
                if counted < want_free:
                    where = f" within {args.reach:g} um of its logic (centroid {cx:.1f} {cy:.1f})" \
                        if domain in local_domains else ""
                    problems.append(f"{counted} unused spare flops{where}, at least {want_free} required")
            for problem in problems:
                failures.add("domain", domain, problem)
            rows.append([domain, len(flops), "%.1f %.1f" % (cx, cy), len(spares), in_use, want_used,
                         len(spares) - in_use, free_near, want_free, "!" if problems else ""])
            continue
        limit = args.domain_min if domain in local_domains else "-"
        rows.append([domain, len(flops), "%.1f %.1f" % (cx, cy), len(spares), near, limit,
                     "!" if domain in local_domains and near < args.domain_min else ""])
        if domain in local_domains and near < args.domain_min:
            failures.add("domain", domain, f"{near} spare flops within {args.reach:g} um of its logic "
                         f"(centroid {cx:.1f} {cy:.1f}), at least {args.domain_min} required")
    if not args.used:
        report(f"Spare flops within {args.reach:g} um of each domain's centroid:")
        report.table(["domain", "flops", "centroid um", "spare flops", "within", "required", ""], rows)
    else:
        for domain in sorted(set(expected_use) - set(domains)):
            failures.add("domain", domain, "used and unused flop counts given, no spare module or logic of this domain")
        report("Spare flops used and unused in each domain. The required unused count applies to those within")
        report(f"{args.reach:g} um of the centroid in the local domains, and to all of them in the others:")
        report.table(["domain", "flops", "centroid um", "spare flops", "used", "expected", "unused", "unused within",
                      "required", ""], rows)
    report()
    report("Spare flops of the local domains, distance in um to the centroid and to the nearest own flop:")
    report.table(["domain", "spare flop", "at um", "to centroid", "to nearest flop"] + (["used"] if args.used else []),
                 detail)
    report()

    # ========================================================================
    # 5. Reach
    # ========================================================================
    report(f"5. Reach: distance from the standard-cell area to the {args.nearest}th nearest spare module")
    labels = sorted(centres)

    # A module whose gates are mostly used no longer counts as a spare
    # module, for the reach here and for the promise below
    if args.used:
        free_gates = {module: sum(1 for role in found[module] if role.startswith("g")) - used_in[module[len("spare_"):]]
                      for module in labels}
        spent = [module for module in labels if free_gates[module] < args.keep_gates]
        labels = [module for module in labels if module not in spent]
        report(f"  A module with fewer than {args.keep_gates} unused gates is left out: "
               + (", ".join(f"{module} ({free_gates[module]} unused)" for module in spent) or "none"))
    kept = raster.nearest([raster.snap(*centres[module]) for module in labels], args.nearest)
    worst = (-1, None)
    short = 0
    histogram = collections.Counter()
    for j, i in raster.points:
        seen = kept.get((int(j), int(i)), {})
        value = math.inf if len(seen) < args.nearest else max(seen.values())
        if value > worst[0]:
            worst = (value, (int(j), int(i)))
        if value > args.reach:
            short += 1
        histogram[min(int(value // 10) * 10, 50) if value != math.inf else 50] += 1
    total = len(raster.points)
    report(f"  {total} raster points of 1 um, {len(labels)} modules placed at the centre of their box")
    report("  " + ", ".join(f"{low}-{low + 10} um {100.0 * histogram[low] / total:.1f}%" for low in range(0, 50, 10))
           + f", beyond 50 um {100.0 * histogram[50] / total:.1f}%")
    if worst[1] is not None:
        j, i = worst[1]
        seen = kept.get((j, i), {})
        nearest = ", ".join(f"{labels[label]} {distance}" for label, distance in sorted(seen.items(), key=lambda s: s[1]))
        worst_text = "unreached" if worst[0] == math.inf else f"{worst[0]:.0f} um"
        report(f"  worst {worst_text} at {i + 0.5:.1f} {j + 0.5:.1f} um (nearest: {nearest or 'none'})")
        if worst[0] > args.reach:
            failures.add("reach", f"at {i + 0.5:.1f} {j + 0.5:.1f}",
                         f"{args.nearest}th nearest spare module {worst_text} away, limit {args.reach:g} um; "
                         f"{short} of {total} points beyond")
    report()

    # ========================================================================
    # 6. Reach against slack
    # ========================================================================
    report(f"6. Reach against slack: func at SS, tiles of {args.tile:g} um")
    if skipped:
        report(f"  NOT RUN on {args.stage}: slack needs the final layout and sign-off's parasitics")
    else:
        endpoints = read_slack(args.slack)
        columns = int(math.ceil(raster.width / args.tile))
        rows_count = int(math.ceil(raster.height / args.tile))
        worst_slack = {}
        endpoint_count = collections.Counter()
        for name, x, y, slack in endpoints:
            tile = (min(int(x // args.tile), columns - 1), min(int(y // args.tile), rows_count - 1))
            endpoint_count[tile] += 1
            worst_slack[tile] = min(worst_slack.get(tile, math.inf), slack)
        cell_count = collections.Counter()
        for name, (master_name, status, x, y, orient) in layout.cells.items():
            if SKIPPED_MASTER.match(master_name) or master_name not in masters or masters[master_name]["size"][1] > 1:
                continue
            cx, cy = centre(name)
            cell_count[(min(int(cx // args.tile), columns - 1), min(int(cy // args.tile), rows_count - 1))] += 1
        module_points = [raster.snap(*centres[module]) for module in labels]
        tile_rows = []
        summary = {"promised": [0, 0, 0], "base layers": [0, 0, 0]}
        for row in range(rows_count):
            for column in range(columns):
                low_x, low_y = int(column * args.tile), int(row * args.tile)
                inside = raster.open[low_y:int((row + 1) * args.tile), low_x:int((column + 1) * args.tile)]
                if not inside.any():
                    continue
                cx = (column * args.tile + min((column + 1) * args.tile, layout.die[2] / dbu)) / 2
                cy = (row * args.tile + min((row + 1) * args.tile, layout.die[3] / dbu)) / 2
                point = raster.snap(cx, cy)
                around = raster.distances([point], limit=int(args.reach))
                modules = sum(1 for j, i in module_points if 0 <= around[j, i] <= args.reach)
                slack = worst_slack.get((column, row))
                status = "promised" if slack is None or slack >= args.promise else "base layers"
                counts = summary[status]
                counts[0] += 1
                counts[1] += endpoint_count[(column, row)]
                counts[2] += cell_count[(column, row)]
                mark = ""
                if status == "promised" and modules < args.nearest:
                    mark = "!"
                    failures.add("promise", f"tile {column},{row}",
                                 f"centre {cx:.0f} {cy:.0f} um, worst slack "
                                 f"{'none' if slack is None else f'{slack:.0f} ps'}, {modules} spare modules within "
                                 f"{args.reach:g} um, at least {args.nearest} required")
                tile_rows.append([f"{column},{row}", f"{cx:.0f} {cy:.0f}", endpoint_count[(column, row)],
                                  "-" if slack is None else f"{slack:.0f}", modules, status, mark])
        report(f"  {len(endpoints)} endpoints (register data pins and outputs) from {args.slack.rsplit('/', 1)[-1]};")
        report(f"  a tile is promised when its worst slack is at least {args.promise:g} ps or it holds no endpoint.")
        report.table(["tile", "centre um", "endpoints", "worst ps", "modules", "status", ""], tile_rows)
        report()
        report("Summary:")
        report.table(["status", "tiles", "endpoints", "cells"],
                     [[status] + counts for status, counts in summary.items()])
    report()

    # ========================================================================
    # 7. Used spares
    # ========================================================================
    if args.used:
        report("7. Used spares")
        report("  Distances in um to the farthest fan-in driver and fan-out load, Manhattan between cell centres,")
        report("  as listed in the table and as found in the layout, which must agree within 0.5 um.")

        def farthest(name, others):
            here = centre(name)
            places = [centre(inst) for inst, _ in others if inst in layout.cells and inst != name]
            return max(abs(x - here[0]) + abs(y - here[1]) for x, y in places) if places else None

        used_rows = []
        for name in sorted(used):
            row = used[name]
            pins = masters.get(layout.cells[name][0], {"pins": {}})["pins"]
            is_gate = SPARE_NAME.match(name).group(2).startswith("g")
            inputs = [pin for pin, direction in pins.items() if direction == "INPUT"] if is_gate else ["D"]
            drivers = [driver for pin in inputs if (name, pin) in layout.pin_net
                       for driver in driver_of(layout, masters, layout.pin_net[(name, pin)])]
            loads = []
            for pin, direction in pins.items():
                net = layout.pin_net.get((name, pin))
                if direction != "OUTPUT" or net is None:
                    continue
                loads += [load for load in layout.nets[net] if load != (name, pin)] if is_gate \
                    else logic_loads(layout, masters, net, (name, pin))
            fanin, fanout = farthest(name, drivers), farthest(name, loads)
            for side, listed, found_um in (("fan-in", row["fanin_um"], fanin), ("fan-out", row["fanout_um"], fanout)):
                if found_um is not None and abs(listed - found_um) > 0.5:
                    failures.add("used_distance", name,
                                 f"{side} {listed:.1f} um in the table, {found_um:.1f} um in the layout")
            used_rows.append([name, layout.cells[name][0], row["function"], row["clock"],
                              f"{row['fanin_um']:.1f}", "-" if fanin is None else f"{fanin:.1f}",
                              f"{row['fanout_um']:.1f}", "-" if fanout is None else f"{fanout:.1f}"])
        report.table(["instance", "master", "function", "clock", "fanin", "layout", "fanout", "layout"], used_rows)
        report()

    # ========================================================================
    # Verdict
    # ========================================================================
    if skipped and not args.placed:
        failures.add("not_run", "parts 3 and 6", f"the clock tree, chain and slack parts need the final layout, "
                     f"not {args.stage}; only the placement census may leave them out")
    for line in failures.lines + failures.overflow():
        report(line)
    not_run = "; clock tree, chains and slack NOT RUN" + (" (placement census)" if args.placed else "") if skipped else ""
    verdict = "FAIL" if failures.total() else "PASS"
    in_use = f", {len(used_gates)} gates and {len(used_flops)} flops used" if args.used else ""
    report(f"spare-census: {verdict}, {failures.total()} failures, {len(found)} modules{in_use}{not_run}")
    with open(args.report, "w") as out:
        out.write("\n".join(report.lines) + "\n")
    print("\n".join(report.lines))
    sys.exit(1 if failures.total() else 0)


if __name__ == "__main__":
    main()
