#!/usr/bin/env python3
# ============================================================================
# drop_port.py : turn an output port of a netlist into a wire
# ============================================================================
"""Reads a Verilog netlist on stdin and writes it with the named output
port of the top module taken off its header and declared as a wire.

    drop_port.py TOP PORT < net.v > copy.v
"""

import re
import sys

top, port = sys.argv[1], sys.argv[2]
text = sys.stdin.read()

header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"drop_port.py: no module {top}")
names = [name.strip() for name in header.group(1).split(",")]
if port not in names:
    sys.exit(f"drop_port.py: no port {port}")
kept = ",\n    ".join(name for name in names if name != port)
text = text[: header.start(1)] + kept + text[header.end(1):]

declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
body = header.end()
text, count = text[:body], declaration.subn(r"\1wire\2" + port + ";", text[body:], count=1)
text, count = text + count[0], count[1]
if count != 1:
    sys.exit(f"drop_port.py: no output declaration of {port}")
sys.stdout.write(text)
