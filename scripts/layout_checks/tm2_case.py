#!/usr/bin/env python3
# Small TopMetal2 cases

import pathlib
import sys

import klayout.db as db


# Write one GDS of TopMetal2 rectangles (x1, y1, x2, y2 in um), drawn in a cell placed under the top
def write(path, boxes):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("case_top")
    strap = layout.create_cell("case_straps")
    metal = layout.layer(134, 0)
    for box in boxes:
        strap.shapes(metal).insert(db.DBox(*box))
    top.insert(db.DCellInstArray(strap.cell_index(), db.DTrans(db.DVector(100, 100))))
    layout.write(str(path))
    print(f"tm2_case: {path}, {len(boxes)} shapes")


folder = pathlib.Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)

# Two 10 um lines, 200 um long, 3 um apart
write(folder / "tm2_close.gds", [(0, 0, 10, 200), (13, 0, 23, 200)])

# The same lines 6 um apart, a narrow pair 2.5 um apart and a wide line with a 40 um neighbour 3 um away
write(folder / "tm2_clear.gds", [(0, 0, 10, 200), (16, 0, 26, 200),
                                 (100, 0, 102, 200), (104.5, 0, 106.5, 200),
                                 (200, 0, 210, 200), (213, 0, 215, 40)])

# A 10 um line and a 2 um line 3 um apart, 200 um long
write(folder / "tm2_narrow.gds", [(0, 0, 10, 200), (13, 0, 15, 200)])
