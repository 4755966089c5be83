# ============================================================================
# netlist.py : instance reader for gate-level Verilog netlists
# ============================================================================
import re

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg",
            "assign", "supply0", "supply1", "tri", "parameter", "localparam"}

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)", re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def plain(name):
    """Instance name without Verilog or DEF escapes."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\/", "/")


class Instance:
    def __init__(self, module, master, name, start, end):
        self.module = module
        self.master = master
        self.name = name
        self.start = start
        self.end = end

    def pins(self, text):
        return dict(PIN.findall(text[self.start:self.end]))


def instances(text):
    """Every cell or module instance, in file order, with its text span."""
    modules = [(m.start(), plain(m.group(1))) for m in MODULE.finditer(text)]
    found = []
    module_at = 0
    for match in INSTANCE.finditer(text):
        master, name = match.group(1), match.group(2)
        if master in KEYWORDS:
            continue
        while module_at + 1 < len(modules) and modules[module_at + 1][0] < match.start():
            module_at += 1
        module = modules[module_at][1] if modules else ""
        end = text.find(";", match.end())
        if end < 0:
            raise ValueError(f"instance {name} has no end")
        found.append(Instance(module, master, plain(name), match.start(), end + 1))
    return found


def is_flop(master):
    return re.match(r"^(SDF[HL]|DFF[HL]Q|DHL|DLL|ASYNC_DFF)", master) is not None


def is_scan_flop(master):
    return re.match(r"^SDF[HL]x\d+_ASAP7_75t_\w+$", master) is not None
