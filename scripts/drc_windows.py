#!/usr/bin/env python3
# ============================================================================
# drc_windows.py : extents of the DRC deck's sampled windows
# ============================================================================
"""Write one line per window clip that sign-off's DRC check left in its
folder (window*.gds): the window's name and its extent in um, as NAME X1
Y1 X2 Y2. A clip holds whole cells and whole supply rails and straps that
cross the window, so the extent is taken as the box of the via cuts in the
clip, which are cut at the window's edge; it can be a little smaller than
the window drawn. No clip, or a clip without cuts, is an error.

Usage: drc_windows.py SIGNOFF_OUT/drc OUT.txt LAYER/DATATYPE..."""

import glob
import os
import re
import sys

import klayout.db as db

folder, out_path = sys.argv[1:3]
cuts = [tuple(int(n) for n in text.split("/")) for text in sys.argv[3:]]
if not cuts:
    sys.exit("FAIL drc_windows: no cut layers given")
clips = sorted(glob.glob(os.path.join(folder, "window*.gds")), key=lambda p: int(re.sub(r"\D", "", os.path.basename(p))))
if not clips:
    sys.exit(f"FAIL drc_windows: no window clips in {folder}")
lines = []
for path in clips:
    layout = db.Layout()
    layout.read(path)
    box = db.DBox()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) in cuts:
            box += layout.top_cell().dbbox_per_layer(index)
    if box.empty():
        sys.exit(f"FAIL drc_windows: {path} holds no via cuts")
    name = os.path.splitext(os.path.basename(path))[0]
    lines.append(f"{name} {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")
with open(out_path, "w") as out:
    out.write("\n".join(lines) + "\n")
print(f"drc_windows: {len(lines)} windows")
