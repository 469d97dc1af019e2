#!/usr/bin/env python3
# TopMetal2 spacing beside wide lines

# The kit's rule TM2.bR (SG13G2 layout rules, section 5.25 TopMetal2) keeps TopMetal2 lines 5.0 um apart where at
# least one is wider than 5.0 um and they run side by side for more than 50.0 um, outside IND regions.

import argparse
import json
import os
import pathlib
import sys

import klayout.db as db

NAME = "tm2_spacing"
TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--cell", help="top cell, where the GDS has several")
parser.add_argument("--out", required=True)
parser.add_argument("--search", type=float, default=50.0, help="um around each wide line in which the nearest neighbour is sought")
options = parser.parse_args()
lines = []


# Print a line and keep it for the report
def say(text):
    lines.append(text)
    print(text, flush=True)


# End with the verdict and write the report
def finish(verdict):
    say(f"{NAME}: {verdict}")
    pathlib.Path(options.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(options.out).write_text("\n".join(lines) + "\n")
    sys.exit(0 if verdict == "PASS" else 1)


# Read the rule's values from the kit's DRC settings
rules_file = pathlib.Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json"
try:
    rules = json.loads(rules_file.read_text())["drc_rules"]
    spacing, width, run = float(rules["TM2_bR"]), float(rules["TM2_bR_w"]), float(rules["TM2_bR_cr"])
except (OSError, ValueError, KeyError) as error:
    finish(f"FAIL no TM2.bR values in {rules_file}: {error}")
say(f"{NAME}: TM2.bR {spacing} um beside lines wider than {width} um over runs of more than {run} um")

# Read TopMetal2 and IND only
if not pathlib.Path(options.gds).is_file():
    finish(f"FAIL missing input {options.gds}")
layers = db.LayerMap()
layers.map(db.LayerInfo(*TOPMETAL2), 0)
layers.map(db.LayerInfo(*INDUCTOR), 1)
load = db.LoadLayoutOptions()
load.layer_map = layers
load.create_other_layers = False
layout = db.Layout()
try:
    layout.read(options.gds, load)
except RuntimeError as error:
    finish(f"FAIL unreadable {options.gds}: {error}")
tops = [cell for cell in layout.top_cells() if options.cell in (None, cell.name)]
if len(tops) != 1:
    finish(f"FAIL {len(tops)} top cells {options.cell or ''} in {options.gds}")
top = tops[0]
metal_index = layout.find_layer(db.LayerInfo(*TOPMETAL2))
inductor_index = layout.find_layer(db.LayerInfo(*INDUCTOR))
if metal_index is None:
    finish(f"FAIL no TopMetal2 shapes in {options.gds}")
metal = db.Region(top.begin_shapes_rec(metal_index))
metal.merge()
outside = metal.dup()
if inductor_index is not None:
    outside -= db.Region(top.begin_shapes_rec(inductor_index))
say(f"{NAME}: {top.name}, {metal.count()} TopMetal2 shapes")

# Keep the parts wider than the rule's width outside IND, as the kit's deck does
dbu = layout.dbu
half = round(width / 2 / dbu)
wide = outside.sized(-half).sized(half)
say(f"{NAME}: {wide.count()} shapes with parts wider than {width} um")

# Measure every wide part against its neighbours where they run side by side for more than the rule's length
# Shielding is off, because each wide line's own edge in the whole layer would hide its neighbours.
pairs = wide.separation_check(metal, round(options.search / dbu), False, db.Metrics.Projection, None,
                              round(run / dbu) + 1, None, False)

# Count each pair once, since two wide lines meet each other twice
seen = {}
for pair in pairs:
    box = pair.bbox()
    seen.setdefault((box.left, box.bottom, box.right, box.top), pair.distance() * dbu)
distances = sorted((distance, box) for box, distance in seen.items())
violations = [(distance, box) for distance, box in distances if distance < spacing]

# Report the least spacing and every violation with its place
if distances:
    say(f"{NAME}: minimum spacing {distances[0][0]:.3f} um over a run of more than {run} um")
else:
    say(f"{NAME}: no parallel neighbour within {options.search} um of a wide line")
for distance, (left, bottom, right, top_edge) in violations:
    say(f"violation: {distance:.3f} um between ({left * dbu:.3f}, {bottom * dbu:.3f}) and "
        f"({right * dbu:.3f}, {top_edge * dbu:.3f}) um")

# Give the least spacing between any two TopMetal2 lines too, for the record
every = metal.space_check(round(options.search / dbu), False, db.Metrics.Projection, None, round(run / dbu) + 1, None, False)
if every.count():
    say(f"{NAME}: minimum spacing between any TopMetal2 lines {min(pair.distance() for pair in every) * dbu:.3f} um "
        f"over a run of more than {run} um")

if violations:
    count = len(violations)
    finish(f"FAIL {count} {'spacing' if count == 1 else 'spacings'} under {spacing} um, the least {violations[0][0]:.3f} um")
finish("PASS")
