#!/usr/bin/env python3
# Small antenna cases

import pathlib
import sys

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)
DIODE_MARK = (99, 31)


# Write one GDS of an NMOS gate of 0.5 um2 whose poly is contacted to a Metal1 line of the given length (um)
# The diode, if any, is an n+ Activ square of 1 um2 joined on Metal1 or only through Metal2.
def write(path, length, diode=None):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("case_top")
    device = layout.create_cell("case_gate")
    layers = (ACTIV, GATPOLY, CONT, METAL1, METAL2, VIA1, DIODE_MARK)
    shapes = {layer: device.shapes(layout.layer(*layer)) for layer in layers}

    # Draw the gate, its poly pad and contact
    shapes[ACTIV].insert(db.DBox(0, 0, 2.1, 1))
    shapes[GATPOLY].insert(db.DBox(0.8, -0.2, 1.3, 1.5))
    shapes[GATPOLY].insert(db.DBox(0.6, 1.5, 1.5, 2.5))
    shapes[CONT].insert(db.DBox(0.97, 1.92, 1.13, 2.08))

    # Draw the Metal1 pad and line, 0.25 um2 and 0.2 um wide
    end = 1.3 + length
    shapes[METAL1].insert(db.DBox(0.8, 1.75, 1.3, 2.25))
    shapes[METAL1].insert(db.DBox(1.3, 1.9, end, 2.1))

    # Draw the diode beyond the line's end
    if diode:
        shapes[ACTIV].insert(db.DBox(end + 1, 1.5, end + 2, 2.5))
        shapes[DIODE_MARK].insert(db.DBox(end + 0.9, 1.4, end + 2.1, 2.6))
        shapes[CONT].insert(db.DBox(end + 1.42, 1.92, end + 1.58, 2.08))
        shapes[METAL1].insert(db.DBox(end + 1.25, 1.75, end + 1.75, 2.25))
    if diode == "metal1":
        shapes[METAL1].insert(db.DBox(end - 0.1, 1.9, end + 1.25, 2.1))
    elif diode == "metal2":
        shapes[VIA1].insert(db.DBox(end - 0.29, 1.91, end - 0.11, 2.09))
        shapes[VIA1].insert(db.DBox(end + 1.41, 1.91, end + 1.59, 2.09))
        shapes[METAL2].insert(db.DBox(end - 0.35, 1.85, end + 1.65, 2.15))

    top.insert(db.DCellInstArray(device.cell_index(), db.DTrans(db.DVector(10, 10))))
    layout.write(str(path))
    print(f"antenna_strict_case: {path}, Metal1 line {length} um, diode {diode or 'none'}")


folder = pathlib.Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)

# Ratios of about 400, 8 and 210 without a diode
write(folder / "antenna_long.gds", 1000)
write(folder / "antenna_short.gds", 20)
write(folder / "antenna_standing.gds", 523.75)

# The long line with a diode joined on Metal1, and with one that only Metal2 joins
write(folder / "antenna_diode.gds", 1000, "metal1")
write(folder / "antenna_diode_metal2.gds", 1000, "metal2")
