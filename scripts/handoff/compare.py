#!/usr/bin/env python3
# Hand-off read-back verdict of one level

import argparse
import csv
import hashlib
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--views", required=True, help="the level's hand-off folder")
parser.add_argument("--reports", required=True, help="folder of the read-back sessions' reports")
parser.add_argument("--corners", required=True)
parser.add_argument("--tolerance-ps", type=float, default=10.0)
parser.add_argument("--out", required=True)
options = parser.parse_args()
level = options.level
name = f"readback {level}"
corners = options.corners.split()
views = pathlib.Path(options.views)
reports = pathlib.Path(options.reports)
lines = []
problems = []


# Print a line and keep it for the report
def note(text):
    lines.append(text)
    print(text, flush=True)


def problem(text):
    problems.append(text)
    note(f"problem: {text}")


# End with the verdict and write the report
def finish(verdict):
    note(f"{name}: {verdict}")
    pathlib.Path(options.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(options.out).write_text("\n".join(lines) + "\n")
    sys.exit(0 if verdict == "PASS" else 1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Check the manifest: every file listed once, present, unchanged, and nothing unlisted
expected = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}.pg.v", f"{level}.spef",
            f"{level}_func.sdc", f"{level}_shift.sdc"] + [f"{level}_{corner}.{kind}" for corner in corners
                                                              for kind in ("lib", "spef")]
manifest = views / "MANIFEST"
if not manifest.is_file():
    finish(f"FAIL missing input {manifest}")
with open(manifest, newline="") as stream:
    rows = list(csv.reader(stream))
header = ["file", "what", "source", "run", "commit", "sha256", "signoff"]
if not rows or rows[0] != header:
    finish(f"FAIL unparsed header of {manifest}: {rows[0] if rows else 'empty'}")
listed = {}
for number, row in enumerate(rows[1:], 2):
    if len(row) != len(header) or not re.fullmatch(r"[0-9a-f]{64}", row[5]) or not all(row):
        finish(f"FAIL unparsed line {number} of {manifest}: {','.join(row)}")
    if row[0] in listed:
        problem(f"{row[0]} listed twice in the manifest")
    listed[row[0]] = row
for file in expected:
    if file not in listed:
        problem(f"{file} is not in the manifest")
present = {path.name for path in views.iterdir() if path.is_file()} - {"MANIFEST"}
for file in sorted(present - set(listed)):
    problem(f"{file} is in the hand-off folder but not in the manifest")
for file, row in listed.items():
    if not (views / file).is_file():
        problem(f"{file} is in the manifest but missing")
    elif sha256(views / file) != row[5]:
        problem(f"{file} differs from its manifest entry")
note(f"{name}: manifest lists {len(listed)} files, run {sorted({row[3] for row in listed.values()})}, "
     f"commit {sorted({row[4] for row in listed.values()})}")


# Read one session's report: its lines by kind, and its verdict
def session(file, prefix):
    path = reports / file
    if not path.is_file():
        finish(f"FAIL no report {path}")
    text = path.read_text().splitlines()
    verdicts = [line for line in text if re.fullmatch(rf"{prefix}: (PASS|FAIL.*)", line)]
    if not verdicts:
        finish(f"FAIL {path} has no verdict, so its session ended early")
    if verdicts[-1] != f"{prefix}: PASS":
        finish(f"FAIL {verdicts[-1]}")
    return text


# Collect the figures of a timing session by quantity
def figures(text, side, path):
    found = {}
    for line in text:
        if not line.startswith(f"{side} ") or line.split()[1] in ("pin", "size", "obs", "die", "layer", "registers"):
            continue
        match = re.fullmatch(rf"{side} (insertion (?:min|max)|setup \S+|hold \S+|output \S+|early \S+) (rise|fall) (-?\d+\.\d+|none)",
                             line)
        if not match:
            finish(f"FAIL unparsed line of {path}: {line}")
        found[f"{match[1]} {match[2]}"] = None if match[3] == "none" else float(match[3])
    return found


# Parse the pin lines of a session into {name: (direction, use, sorted shapes)}
def pin_table(text, prefix, path):
    table = {}
    for line in text:
        if not line.startswith(f"{prefix} pin "):
            continue
        match = re.fullmatch(rf"{prefix} pin (\S+) (input|output|inout) (signal|power|ground|clock|analog|reset|tieoff|scan) "
                             r"(\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)", line)
        if not match:
            finish(f"FAIL unparsed line of {path}: {line}")
        pin, direction, use, layer = match[1], match[2], match[3], match[4]
        shape = (layer, *[int(value) for value in match.groups()[4:]])
        entry = table.setdefault(pin, [direction, use, []])
        if entry[:2] != [direction, use]:
            problem(f"{path} gives pin {pin} two kinds")
        entry[2].append(shape)
    return {pin: (entry[0], entry[1], sorted(entry[2])) for pin, entry in table.items()}


# Read the abstract as the first corner's session read it
abstract = {corner: session(f"abstract.{corner}.rpt", f"abstract {level} {corner}") for corner in corners}
routed = {corner: session(f"routed.{corner}.rpt", f"routed {level} {corner}") for corner in corners}
gds = session("gds.rpt", f"gds {level}")
first = abstract[corners[0]]
size = [line for line in first if line.startswith("lef size ")]
if len(size) != 1 or not re.fullmatch(r"lef size \d+ \d+ 0 0", size[0]):
    finish(f"FAIL unparsed or missing outline in abstract.{corners[0]}.rpt: {size}")
width, height = [int(value) for value in size[0].split()[2:4]]
lef_pins = pin_table(first, "lef", f"abstract.{corners[0]}.rpt")
obstructions = {}
for line in first:
    if line.startswith("lef obs "):
        match = re.fullmatch(r"lef obs (\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)", line)
        if not match:
            finish(f"FAIL unparsed line of abstract.{corners[0]}.rpt: {line}")
        obstructions.setdefault(match[1], []).append(tuple(int(value) for value in match.groups()[1:]))
signal_pins = {pin for pin, (_, use, _) in lef_pins.items() if use not in ("power", "ground")}
supply_pins = set(lef_pins) - signal_pins
note(f"{name}: LEF outline {width / 1000:.3f} x {height / 1000:.3f} um, {len(signal_pins)} signal pins, "
     f"{len(supply_pins)} supply pins, obstructions on {' '.join(obstructions)}")
for corner in corners[1:]:
    if [line for line in abstract[corner] if line.startswith("lef ")] != [line for line in first if line.startswith("lef ")]:
        problem(f"the abstract read at {corner} differs from the one read at {corners[0]}")

# Compare the Liberty's pins with the LEF's, at every corner
for corner in corners:
    liberty = {}
    for line in abstract[corner]:
        if line.startswith("lib pin "):
            match = re.fullmatch(r"lib pin (\S+) (input|output|inout|internal|unknown) (signal|supply)", line)
            if not match:
                finish(f"FAIL unparsed line of abstract.{corner}.rpt: {line}")
            liberty[match[1]] = (match[2], match[3])
    for pin in sorted(set(liberty) - set(lef_pins)):
        problem(f"{corner} Liberty pin {pin} is not in the LEF")
    for pin in sorted(set(lef_pins) - set(liberty)):
        problem(f"LEF pin {pin} is not in the {corner} Liberty")
    for pin in sorted(signal_pins & set(liberty)):
        if liberty[pin] != (lef_pins[pin][0], "signal"):
            problem(f"pin {pin} is {lef_pins[pin][0]} in the LEF and {' '.join(liberty[pin])} in the {corner} Liberty")
    for pin in sorted(supply_pins & set(liberty)):
        if liberty[pin][1] != "supply":
            note(f"note: supply pin {pin} is a plain {liberty[pin][0]} in the {corner} Liberty, without pg_pin")
note(f"{name}: Liberty pins compared with the LEF at {' '.join(corners)}")

# Compare both netlists' ports with the LEF's pins, and their instances with each other
counts = {}
for file, report in [(f"{level}.v", "netlist.rpt"), (f"{level}.pg.v", "netlist_power.rpt")]:
    text = session(report, f"netlist {level} {file}")
    for line in text:
        if line.startswith("netlist ") and not line.startswith(f"netlist {level} "):
            match = re.fullmatch(r"netlist (instances|ports) (\d+)", line)
            if not match:
                finish(f"FAIL unparsed line of {report}: {line}")
            counts[(file, match[1])] = int(match[2])
if len(counts) != 4:
    finish("FAIL the netlist sessions gave no counts")
if counts[(f"{level}.v", "ports")] != len(signal_pins):
    problem(f"{level}.v has {counts[(f'{level}.v', 'ports')]} ports against {len(signal_pins)} LEF signal pins")
if counts[(f"{level}.pg.v", "ports")] != len(lef_pins):
    problem(f"{level}.pg.v has {counts[(f'{level}.pg.v', 'ports')]} ports against {len(lef_pins)} LEF pins")
if counts[(f"{level}.v", "instances")] != counts[(f"{level}.pg.v", "instances")]:
    problem(f"{level}.v has {counts[(f'{level}.v', 'instances')]} instances, "
            f"{level}.pg.v {counts[(f'{level}.pg.v', 'instances')]}")
note(f"{name}: {level}.v and {level}.pg.v linked with {counts[(f'{level}.v', 'instances')]} instances, "
     f"{level}.spef on every loaded driver of {level}.v")

# Compare the LEF with the routed database: outline, pins and the layers in use
database = routed[corners[0]]
die = [line for line in database if line.startswith("db die ")]
if die != [f"db die 0 0 {width} {height}"]:
    problem(f"database outline {die} against the LEF's 0 0 {width} {height}")
database_pins = pin_table(database, "db", f"routed.{corners[0]}.rpt")
for pin in sorted(set(database_pins) ^ set(lef_pins)):
    problem(f"pin {pin} is in the {'database' if pin in database_pins else 'LEF'} alone")
for pin in sorted(set(database_pins) & set(lef_pins)):
    if database_pins[pin] != lef_pins[pin]:
        problem(f"pin {pin} is {database_pins[pin]} in the database and {lef_pins[pin]} in the LEF")
database_layers = {line.split()[2] for line in database if line.startswith("db layer ")}
if database_layers != set(obstructions):
    problem(f"the database has shapes on {sorted(database_layers)}, the LEF obstructs {sorted(obstructions)}")
note(f"{name}: LEF outline, {len(lef_pins)} pins and obstruction layers compared with the routed database")

# Compare the LEF with the GDS: outline, pin shapes, labels and covered shapes
boundary = [line for line in gds if line.startswith("gds boundary ")]
if boundary != [f"gds boundary 0 0 {width} {height}"]:
    problem(f"GDS outline {boundary} against the LEF's 0 0 {width} {height}")
extent = [line for line in gds if line.startswith("gds extent ")]
if len(extent) != 1:
    finish("FAIL no GDS extent in gds.rpt")
left, bottom, right, top = [int(value) for value in extent[0].split()[2:]]
if left < 0 or bottom < 0 or right > width or top > height:
    problem(f"GDS shapes reach {extent[0][11:]}, beyond the outline")
gds_shapes = []
labels = []
used = set()
for line in gds:
    if line.startswith("gds pin "):
        fields = line.split()
        gds_shapes.append((fields[2], *[int(value) for value in fields[3:7]]))
    elif line.startswith("gds label "):
        match = re.fullmatch(r"gds label (\S+) (\S+) (-?\d+) (-?\d+)", line)
        if not match:
            finish(f"FAIL unparsed line of gds.rpt: {line}")
        labels.append((match[1], match[2], int(match[3]), int(match[4])))
    elif line.startswith("gds layer "):
        match = re.fullmatch(r"gds layer (\S+) (used|empty) outside (\d+\.\d+) (.*)", line)
        if not match:
            finish(f"FAIL unparsed line of gds.rpt: {line}")
        if match[2] == "used":
            used.add(match[1])
        if float(match[3]) > 0:
            problem(f"{match[3]} um2 of {match[1]} lies outside the LEF's obstructions and pins, within {match[4]}")
lef_shapes = sorted(shape for _, _, shapes in lef_pins.values() for shape in shapes)
if sorted(gds_shapes) != lef_shapes:
    missing = sorted(set(lef_shapes) - set(gds_shapes))
    extra = sorted(set(gds_shapes) - set(lef_shapes))
    problem(f"GDS pin shapes differ from the LEF's: {len(missing)} LEF shapes not in the GDS (first {missing[:1]}), "
            f"{len(extra)} GDS shapes not in the LEF (first {extra[:1]})")
labelled = set()
for layer, text, x, y in labels:
    inside = [shape for shape in lef_pins.get(text, ("", "", []))[2]
              if shape[0] == layer and shape[1] <= x <= shape[3] and shape[2] <= y <= shape[4]]
    if not inside:
        problem(f"GDS label {text} on {layer} at ({x}, {y}) lies on no LEF shape of a pin {text}")
    labelled.add(text)
for pin in sorted(set(lef_pins) - labelled):
    problem(f"LEF pin {pin} has no label in the GDS")
if used != set(obstructions):
    problem(f"the GDS has shapes on {sorted(used)}, the LEF obstructs {sorted(obstructions)}")
note(f"{name}: {len(gds_shapes)} GDS pin shapes and {len(labels)} labels compared with the LEF, "
     f"shapes on {' '.join(sorted(used))} covered")

# Compare the Liberty's timing with the routed database's, corner by corner
tolerance = options.tolerance_ps
note(f"{name}: timing model against the routed database, tolerance {tolerance:.0f} ps")
note(f"{'corner':<6} {'quantity':<34} {'Liberty ns':>11} {'database ns':>11} {'diff ps':>8}")
worst = 0.0
early_gap = 0.0
compared = 0
for corner in corners:
    model = figures(abstract[corner], "lib", f"abstract.{corner}.rpt")
    timed = figures(routed[corner], "db", f"routed.{corner}.rpt")
    for key in sorted(set(model) | {key for key in timed if not key.startswith("early")}):
        if key not in model or key not in timed:
            problem(f"{corner} {key} was measured on one side only")
            continue
        lib, db = model[key], timed[key]
        if lib is None and db is None:
            note(f"{corner:<6} {key:<34} {'none':>11} {'none':>11}")
            continue
        if lib is None or db is None:
            problem(f"{corner} {key}: Liberty {lib}, database {db}")
            continue
        difference = 1000 * (lib - db)
        worst = max(worst, abs(difference))
        compared += 1
        mark = "" if abs(difference) <= tolerance else "  over"
        note(f"{corner:<6} {key:<34} {lib:11.5f} {db:11.5f} {difference:8.2f}{mark}")
        if abs(difference) > tolerance:
            problem(f"{corner} {key}: Liberty {lib:.5f} ns, database {db:.5f} ns")
        if key.startswith("output"):
            early = timed.get("early" + key[len("output"):])
            if early is not None:
                early_gap = max(early_gap, 1000 * (lib - early))
    for line in routed[corner]:
        if line.startswith("db registers "):
            note(f"{corner:<6} {line[3:]}")
note(f"{name}: {compared} figures compared, largest difference {worst:.2f} ps")
note(f"note: the model gives one clock-to-output for late and early, {early_gap:.2f} ps above the database's "
     f"early value at worst")
if problems:
    finish(f"FAIL {len(problems)} {'problem' if len(problems) == 1 else 'problems'}, first {problems[0]}")
finish("PASS")
