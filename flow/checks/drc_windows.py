#!/usr/bin/env python3
"""Windows of a level that the sign-off DRC draws covered, over several draws.

Each draw (the default run, and runs with --seed N) leaves one GDS file a
window in its drc folder, holding the shapes near that window. A window's
key is the centre of the box round its small shapes (under 0.5 um), which
lie in and just round the window, rounded to 5 um; the same 10 um square
gives the same key in every draw. Prints each draw's count and the number
of distinct windows over all of them. Needs KLayout's Python module.

usage: drc_windows.py DRC_FOLDER [DRC_FOLDER ...]
"""

import glob
import sys

import klayout.db as db

SMALL_UM = 0.5
ROUND_UM = 5.0


def window_key(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    small = round(SMALL_UM / layout.dbu)
    box = db.Box()
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            bbox = shape.bbox()
            if bbox.width() < small and bbox.height() < small:
                box += bbox
    if box.empty():
        sys.exit(f"{path}: no shape under {SMALL_UM} um, so the window can't be placed")
    centre = box.center()
    return round(centre.x * layout.dbu / ROUND_UM), round(centre.y * layout.dbu / ROUND_UM)


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    draws = {}
    for folder in sys.argv[1:]:
        files = sorted(glob.glob(f"{folder}/window*.gds"))
        if not files:
            sys.exit(f"{folder}: no window files")
        keys = {window_key(path) for path in files}
        if len(keys) != len(files):
            sys.exit(f"{folder}: {len(files)} windows give only {len(keys)} keys")
        draws[folder] = keys
        print(f"{folder}: {len(files)} windows")
    print(f"distinct windows over {len(draws)} draws: {len(set().union(*draws.values()))}")


if __name__ == "__main__":
    main()
