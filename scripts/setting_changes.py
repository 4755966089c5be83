#!/usr/bin/env python3
# ============================================================================
# setting_changes.py : changed settings lines in a unified diff
# ============================================================================
"""Read a unified diff (git diff -U0) on standard input and print every
added or removed line that is not blank and not a comment (#). Exit 1 if
there is one, 0 if the diff changes comments and blank lines alone."""

import sys

changed = []
current = None
for line in sys.stdin:
    if line.startswith("+++ ") or line.startswith("--- "):
        if line.startswith("+++ "):
            current = line[4:].strip()
        continue
    if not line.startswith(("+", "-")):
        continue
    text = line[1:].strip()
    if not text or text.startswith("#"):
        continue
    changed.append(f"{current}: {line.rstrip()}")

for item in changed:
    print(item)
print(f"setting_changes: {len(changed)} lines of settings changed")
sys.exit(1 if changed else 0)
