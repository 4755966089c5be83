#!/usr/bin/env python3
# ============================================================================
# peak_memory.py : peak resident memory of a command and its children
# ============================================================================
"""Run a command, sample the summed resident memory of it and every process
below it every two seconds, and write the peak to a file. The command's
exit code is passed on.

Usage: peak_memory.py --name NAME --out FILE -- COMMAND..."""

import argparse
import os
import subprocess
import sys
import time

INTERVAL_S = 2.0
PAGE_KB = os.sysconf("SC_PAGE_SIZE") // 1024


def tree_rss_kb(root):
    children = {}
    rss = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as stat:
                fields = stat.read().rsplit(")", 1)[1].split()
            with open(f"/proc/{entry}/statm") as statm:
                rss[int(entry)] = int(statm.read().split()[1]) * PAGE_KB
        except (OSError, IndexError, ValueError):
            continue
        children.setdefault(int(fields[1]), []).append(int(entry))
    total, stack = 0, [root]
    while stack:
        pid = stack.pop()
        total += rss.get(pid, 0)
        stack.extend(children.get(pid, []))
    return total


parser = argparse.ArgumentParser()
parser.add_argument("--name", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("command", nargs=argparse.REMAINDER)
args = parser.parse_args()
command = args.command[1:] if args.command[:1] == ["--"] else args.command
if not command:
    sys.exit("FAIL peak_memory: no command")

start = time.time()
process = subprocess.Popen(command)
peak = 0
while process.poll() is None:
    peak = max(peak, tree_rss_kb(process.pid))
    time.sleep(INTERVAL_S)
minutes = (time.time() - start) / 60
line = f"peak memory {args.name}: {peak / 1024 / 1024:.1f} GB over {minutes:.0f} min, exit {process.returncode}"
with open(args.out, "w") as out:
    out.write(line + "\n")
print(line)
sys.exit(process.returncode)
