#!/usr/bin/env python3
# Hand-off GDS read back: outline, pins, and shapes outside the abstract

import argparse
import pathlib
import re
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--cell", required=True)
parser.add_argument("--map", required=True, help="the kit's GDS layer map")
parser.add_argument("--abstract", required=True, help="report of an abstract session, with its lef lines")
parser.add_argument("--out", required=True)
options = parser.parse_args()
name = f"gds {options.cell}"
lines = []


# Print a line and keep it for the report
def note(text):
    lines.append(text)
    print(text, flush=True)


# End with the verdict and write the report
def finish(verdict):
    note(f"{name}: {verdict}")
    pathlib.Path(options.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(options.out).write_text("\n".join(lines) + "\n")
    sys.exit(0 if verdict == "PASS" else 1)


for path in [options.gds, options.map, options.abstract]:
    if not pathlib.Path(path).is_file():
        finish(f"FAIL missing input {path}")

# Read the kit's layer map: drawing, pin and label layer of each metal, and the outline layer
drawing, pins, labels = {}, {}, {}
outline = None
for number, line in enumerate(pathlib.Path(options.map).read_text().splitlines(), 1):
    if not line.strip() or line.startswith("#"):
        continue
    fields = line.split()
    if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
        finish(f"FAIL unparsed line {number} of {options.map}: {line}")
    layer, purposes, gds = fields[0], fields[1].split(","), (int(fields[2]), int(fields[3]))
    if layer == "NAME" and purposes[0].endswith("/PIN"):
        labels[purposes[0][:-4]] = gds
    elif layer == "DIEAREA":
        outline = gds
    elif "NET" in purposes:
        drawing[layer] = gds
    elif purposes == ["PIN", "LEFPIN"]:
        pins[layer] = gds
metals = [layer for layer in drawing if layer in pins and layer in labels]
if not metals or outline is None:
    finish(f"FAIL {options.map} gives no metal pin layers or no outline layer")

# Read the abstract's pins and obstructions as the abstract session listed them
lef_boxes = {}
size = None
for number, line in enumerate(pathlib.Path(options.abstract).read_text().splitlines(), 1):
    if line.startswith("lef size "):
        size = [int(value) for value in line.split()[2:]]
    elif line.startswith("lef pin ") or line.startswith("lef obs "):
        fields = line.split()
        found = re.fullmatch(r"(\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)", " ".join(fields[-5:]))
        if not found:
            finish(f"FAIL unparsed line {number} of {options.abstract}: {line}")
        lef_boxes.setdefault(found[1], []).append(kdb.Box(*[int(value) for value in found.groups()[1:]]))
if size is None or not lef_boxes:
    finish(f"FAIL {options.abstract} lists no abstract")

# Read the layout
layout = kdb.Layout()
try:
    layout.read(options.gds)
except RuntimeError as error:
    finish(f"FAIL cannot read {options.gds}: {error}")
if abs(layout.dbu - 0.001) > 1e-12:
    finish(f"FAIL database unit {layout.dbu} um, not 0.001 um as the LEF")
tops = [cell.name for cell in layout.top_cells()]
if tops != [options.cell]:
    finish(f"FAIL top cells {tops}, not {options.cell} alone")
cell = layout.cell(options.cell)
note(f"{name}: {options.gds} read, {layout.cells()} cells")


# Give the index of a layer, or None where the layout has nothing on it
def index(gds):
    found = layout.find_layer(kdb.LayerInfo(*gds))
    return found


# Give the outline and the extent of everything
where = index(outline)
boundary = [shape.bbox() for shape in cell.shapes(where).each()] if where is not None else []
if len(boundary) != 1:
    finish(f"FAIL {len(boundary)} outline shapes on {outline[0]}/{outline[1]}, not one")
box = boundary[0]
note(f"gds boundary {box.left} {box.bottom} {box.right} {box.top}")
box = cell.bbox()
note(f"gds extent {box.left} {box.bottom} {box.right} {box.top}")

# List the top cell's pin shapes and labels on every metal
for metal in metals:
    where = index(pins[metal])
    for shape in cell.shapes(where).each() if where is not None else []:
        if not shape.is_box() and not (shape.is_polygon() and shape.polygon.is_box()):
            finish(f"FAIL a pin shape on {metal} at {shape.bbox()} is not a rectangle")
        box = shape.bbox()
        note(f"gds pin {metal} {box.left} {box.bottom} {box.right} {box.top}")
    where = index(labels[metal])
    for shape in cell.shapes(where).each() if where is not None else []:
        if not shape.is_text():
            finish(f"FAIL a shape on the label layer of {metal} is no text")
        note(f"gds label {metal} {shape.text_string} {shape.text_trans.disp.x} {shape.text_trans.disp.y}")

# Measure each metal's shapes in the whole hierarchy that the abstract's boxes on that metal leave out
# The abstract must cover every shape, or a router could place a wire on top of one.
# Intersect the shapes with the few strips of their extent that the boxes leave open, in their hierarchy,
# since the line buffers' bit cells would be millions of polygons flat.
store = kdb.DeepShapeStore()
for metal in metals:
    extent = kdb.Box()
    for gds in [drawing[metal], pins[metal]]:
        where = index(gds)
        if where is not None:
            extent += cell.bbox(where)
    if extent.empty():
        note(f"gds layer {metal} empty outside 0.0000 nowhere")
        continue
    covered = kdb.Region()
    for box in lef_boxes.get(metal, []):
        covered.insert(box)
    open_strips = kdb.Region(extent) - covered
    outside = kdb.Region()
    if not open_strips.is_empty():
        for gds in [drawing[metal], pins[metal]]:
            where = index(gds)
            if where is not None:
                outside += kdb.Region(cell.begin_shapes_rec(where), store) & open_strips
    area = outside.area() * layout.dbu * layout.dbu
    example = outside.bbox()
    where = f"{example.left} {example.bottom} {example.right} {example.top}" if not outside.is_empty() else "nowhere"
    note(f"gds layer {metal} used outside {area:.4f} {where}")
finish("PASS")
