#!/usr/bin/env python3
"""List the windows that one draw of the sign-off deck judged.

Reads the window layouts (window<N>.gds) that a sign-off run leaves in its
drc folder and prints each window's box in um: the box of the cells' boundary
layer (100/0) in it, which is the window grown by the cells that cross its
edge, or, where a window holds no cell, the box of every layer but the die's
outline layer (235/0), with the run's verdict and
violation count from its report.json, so that a record can name the part of
the die that a draw saw. Stops when the folder holds no window, a window has
no shapes, or the report lacks the drc check.

usage: deck_windows.py RUN_DIR LABEL > LIST
"""
import json
import re
import sys
from pathlib import Path

import klayout.db as db


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    run = Path(sys.argv[1])
    label = sys.argv[2]
    report = json.loads((run / "report.json").read_text())
    drc = report.get("checks", {}).get("drc")
    if drc is None:
        sys.exit(f"deck_windows: {run}/report.json has no drc check")
    notes = [n for n in drc.get("notes", []) if "windows" in n]
    if len(notes) != 1:
        sys.exit(f"deck_windows: {run}/report.json names no window count")
    windows = sorted((run / "drc").glob("window*.gds"),
                     key=lambda p: int(re.search(r"(\d+)", p.name).group(1)))
    if not windows:
        sys.exit(f"deck_windows: no window layout in {run}/drc")
    print(f"# {label}: {report['name']}, drc {drc['status']}, "
          f"{report['figures'].get('drc_violations', 'no count of')} violations; {notes[0]}")
    print(f"# written by scripts/deck_windows.py from {len(windows)} window layouts")
    print(f"{'window':<8} {'x0_um':>10} {'y0_um':>10} {'x1_um':>10} {'y1_um':>10} box_of")
    for path in windows:
        layout = db.Layout()
        layout.read(str(path))
        top = layout.top_cell()
        if top is None:
            sys.exit(f"deck_windows: {path} has no cell")
        source = "cells"
        cells = layout.find_layer(100, 0)
        box = top.dbbox_per_layer(cells) if cells is not None else db.DBox()
        if box.empty():
            source = "shapes"
            box = db.DBox()
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                if (info.layer, info.datatype) != (235, 0):
                    box += top.dbbox_per_layer(index)
        if box.empty():
            sys.exit(f"deck_windows: {path} has no shapes")
        number = re.search(r"(\d+)", path.name).group(1)
        print(f"{number:<8} {box.left:10.3f} {box.bottom:10.3f} {box.right:10.3f} {box.top:10.3f} {source}")


if __name__ == "__main__":
    main()
