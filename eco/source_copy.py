#!/usr/bin/env python3
# ============================================================================
# source_copy.py : patched copy of the sources for release 1.1
# ============================================================================
"""Copy the sources that a patch may touch into a build folder, apply the
patches of eco/ to the copy, and write its design.json with the copy's
paths. The checkout itself is never changed.

Usage: source_copy.py COPY_DIR PREFIX PATCH...
PREFIX is how the sign-off configuration reaches COPY_DIR from the project
root (build/eco/src, say)."""

import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ["rtl", "tb", "model", "tests", "sim", "scripts", "design.json"]

copy_dir = Path(sys.argv[1])
prefix = sys.argv[2].rstrip("/")
patches = [Path(p).resolve() for p in sys.argv[3:]]

if copy_dir.exists():
    shutil.rmtree(copy_dir)
copy_dir.mkdir(parents=True)

for name in COPIED:
    source = Path(name)
    if source.is_dir():
        shutil.copytree(source, copy_dir / name)
    else:
        shutil.copy2(source, copy_dir / name)

for patch in patches:
    result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch", "-i", str(patch)],
                            cwd=copy_dir, capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0 or "FAILED" in result.stdout or "fuzz" in result.stdout:
        sys.exit(f"FAIL source copy: {patch.name} does not apply cleanly\n{result.stderr}")

# Paths of the copy as sign-off and the tools see them. The bench reads its
# cases from tests/cases under the project root, which no patch changes.
design = json.loads((copy_dir / "design.json").read_text())
design["files"] = [f"{prefix}/{name}" for name in design["files"]]
bench = design["bench"]
bench["files"] = [f"{prefix}/{name}" for name in bench["files"]]
design["model"] = f"{prefix}/{design['model']}"
(copy_dir / "design.json").write_text(json.dumps(design, indent=2) + "\n")
print(f"source copy: {len(patches)} patches applied in {copy_dir}")
