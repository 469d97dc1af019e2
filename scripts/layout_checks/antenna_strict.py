#!/usr/bin/env python3
# Strict antenna check of a GDS

# The kit's deck (SG13G2 layout rules, section 7.1 Antenna Rules) counts a protection diode that any metal of the net
# joins, so a gate whose Metal1 line reaches its driver only through a higher metal passes. The strict copy counts a
# driver or diode only from the metal that joins it, and it marks no net as having a diode, so every gate meets the
# limits of Ant.b and Ant.d rather than the far higher ones of Ant.e and Ant.f.

import argparse
import os
import pathlib
import re
import signal
import subprocess
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree

import klayout.db as db

NAME = "antenna_strict"
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]

# Ratio that each cumulative category reports, as the deck names it
RATIOS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
          "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
          "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
          "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
LAYERS = {"Ant.a": "GatPoly", "Ant.c": "Cont",
          "Ant.g": "Activ (diode)", "Ant.h": "Activ (diode)", "Ant.i": "Activ (diode)"}
CATEGORIES = (["Ant.a", "Ant.c"] + [f"Ant.{rule}_{layer}" for layer in METALS for rule in "be"]
              + [f"Ant.{rule}_{layer}" for layer in VIAS for rule in "df"] + ["Ant.g", "Ant.h", "Ant.i"])

# Strict copy of the deck, each edit found on exactly one line
EDITS = [
    ("the diode flag", r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    ("the diode in each layer's nets", r"\{ var =>", '{ "d" => diode, var =>'),
    ("the ratio without a joined diode", r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>"),
    ("the deck's folder", r"^ *script_dir = .*", None),
]

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--cell", required=True, help="top cell")
parser.add_argument("--out", required=True, help="report")
parser.add_argument("--work", required=True, help="folder for the strict deck, its log and its report database")
parser.add_argument("--deck", help="antenna deck to edit, the kit's by default")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--run-mode", default="deep", choices=["deep", "flat"])
parser.add_argument("--timeout", type=float, default=4 * 3600, help="seconds")
parser.add_argument("--limit", type=float, default=200.0, help="cumulative metal ratio of the technology LEF")
parser.add_argument("--tolerance", type=float, default=220.0, help="highest metal ratio that may stand")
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
    sys.exit(0 if verdict.startswith("PASS") else 1)


# Fail with the error of any crash
def crash(kind, error, trace):
    traceback.print_exception(kind, error, trace)
    finish(f"FAIL crashed: {kind.__name__}: {error}")


sys.excepthook = crash


# Write the strict deck
decks = pathlib.Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
# KLayout takes a relative report path from the layout's folder, so every path is made absolute
work = pathlib.Path(options.work).resolve()
work.mkdir(parents=True, exist_ok=True)
deck = work / "antenna_strict.drc"
source = pathlib.Path(options.deck or decks / "antenna.drc")
try:
    text = source.read_text().splitlines(keepends=True)
except OSError as error:
    finish(f"FAIL missing input {source}: {error}")
for label, pattern, replacement in EDITS:
    if replacement is None:
        replacement = f"script_dir = '{decks}'"
    found = [index for index, line in enumerate(text) if re.search(pattern, line)]
    if len(found) != 1:
        finish(f"FAIL the kit's deck changed: {len(found)} lines for {label} ({pattern})")
    text[found[0]] = re.sub(pattern, replacement, text[found[0]], count=1)
    say(f"{NAME}: edited {label} on line {found[0] + 1}: {text[found[0]].strip()}")
for ratio_name in RATIOS.values():
    if ratio_name not in "".join(text):
        finish(f"FAIL the kit's deck changed: no ratio {ratio_name}")
deck.write_text("".join(text))

# Run the deck
gds = pathlib.Path(options.gds).resolve()
if not gds.is_file():
    finish(f"FAIL missing input {gds}")
database = work / "antenna_strict.lyrdb"
log = work / "antenna_strict.klayout.log"
database.unlink(missing_ok=True)
command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={options.cell}",
           "-rd", f"report={database}", "-rd", f"threads={options.threads}", "-rd", f"run_mode={options.run_mode}"]
say(f"{NAME}: {' '.join(command)}")
start = time.time()
try:
    with open(log, "w") as output:
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
except OSError as error:
    finish(f"FAIL klayout did not start: {error}")

# Report the deck's last step every ten minutes until it ends
shown = None
while process.poll() is None:
    if time.time() - start > options.timeout:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        finish(f"FAIL klayout timed out after {options.timeout:.0f} s, see {log}")
    try:
        process.wait(timeout=min(600, max(1, options.timeout - (time.time() - start))))
    except subprocess.TimeoutExpired:
        steps = [line.split(" : ", 1)[-1].strip() for line in log.read_text(errors="replace").splitlines()
                 if " : " in line]
        if steps and steps[-1] != shown:
            shown = steps[-1]
            print(f"{NAME}: {(time.time() - start) / 60:.0f} min, {shown}", flush=True)
seconds = time.time() - start
say(f"{NAME}: klayout ended with status {process.returncode} after {seconds:.0f} s")
if process.returncode != 0:
    finish(f"FAIL klayout ended with status {process.returncode}, see {log}")

# Check that the deck saw gates
counts = dict(re.findall(r"(\w+_drw) has (\d+) polygons", log.read_text(errors="replace")))
for layer in ("activ_drw", "gatpoly_drw"):
    if layer not in counts:
        finish(f"FAIL no {layer} count in {log}")
    if int(counts[layer]) == 0:
        finish(f"FAIL no {layer} shapes in {gds} under {options.cell}")
say(f"{NAME}: {options.cell}, {counts['activ_drw']} Activ and {counts['gatpoly_drw']} GatPoly shapes")

# Read the report database
try:
    root = ElementTree.parse(database).getroot()
except (OSError, ElementTree.ParseError) as error:
    finish(f"FAIL unreadable {database}: {error}")
limits = {}
for category in root.iterfind("categories/category"):
    name = category.findtext("name", "")
    description = category.findtext("description", "")
    value = re.search(r"[:=] *(\d+(?:\.\d+)?)\.?$", description)
    limits[name] = float(value.group(1)) if value else None
for name in CATEGORIES:
    if name not in limits:
        finish(f"FAIL category {name} missing from {database}")

# Read each cell's first placement in its parent
placements = {}
for cell in root.iterfind("cells/cell"):
    name = cell.findtext("name", "") + (f":{cell.findtext('variant')}" if cell.findtext("variant") else "")
    reference = cell.find("references/ref")
    if reference is not None:
        placements[name] = (reference.findtext("parent", ""), db.DCplxTrans.from_s(reference.findtext("trans", "")))


# Give a box of a cell in the top cell's coordinates through the cell's first placements
def in_top(cell, box):
    for _ in range(100):
        if cell not in placements:
            return box, cell
        cell, transformation = placements[cell]
        box = box.transformed(transformation)
    return box, cell


# Read each violation's ratio and place
violations = []
for item in root.iterfind("items/item"):
    category = (item.findtext("category") or "").strip("'")
    if category not in limits:
        finish(f"FAIL unread category '{category}' in {database}")
    layer = category.split("_", 1)[1] if "_" in category else LAYERS.get(category, "unknown")
    values = {}
    place = None
    for value in item.iterfind("values/value"):
        text = (value.text or "").strip()
        tagged = re.match(r"\[#(\w+)\] \w+: (\S+)$", text)
        if tagged:
            values[tagged.group(1)] = tagged.group(2)
        elif re.match(r"(polygon|box|edge|edge-pair|path|text): ", text):
            numbers = [float(number) for number in re.findall(NUMBER, text.split(":", 1)[1])]
            xs, ys = numbers[0::2], numbers[1::2]
            if xs and ys:
                place = (min(xs), min(ys), max(xs), max(ys))
        else:
            finish(f"FAIL unparsed value '{text}' in {category}")
    ratio = None
    if RATIOS.get(layer) in values:
        try:
            ratio = float(values[RATIOS[layer]])
        except ValueError:
            finish(f"FAIL unparsed ratio {values[RATIOS[layer]]} in {category}")
    cell = item.findtext("cell") or "?"
    count = item.findtext("multiplicity") or "1"
    violations.append((category, layer, ratio, cell, place, count))

# List the counts per category
say(f"{NAME}: {len(violations)} violations in {len(limits)} categories")
for name in limits:
    found = sum(1 for violation in violations if violation[0] == name)
    if found:
        say(f"category: {name:18} {found:6} at or over {limits[name]}")

# Sort the violations into standing ones and failures
# Only a reported ratio against the LEF's limit may stand, so a rule with another limit or no ratio fails at once.
gates = {}
for category, layer, ratio, cell, place, count in violations:
    where = f"no place given in {cell}"
    if place:
        box, top = in_top(cell, db.DBox(*place))
        where = f"gate at ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um in {top}"
        if top != cell:
            where += f" (in cell {cell}, its first placement)"
    stands = ratio is not None and limits[category] == options.limit and ratio <= options.tolerance
    shown = f"{ratio:.2f}" if ratio is not None else "none given"
    times = f", {count} times" if count != "1" else ""
    say(f"{'standing' if stands else 'violation'}: {category}, layer {layer}, ratio {shown}, {where}{times}")
    gates.setdefault(where, []).append((stands, ratio if ratio is not None else float("inf"), category))

# Give each gate once, with its highest ratio and the lowest category that breaks the rule
standing = []
failures = []
for where, found in gates.items():
    stands = all(entry[0] for entry in found)
    highest = max(entry[1] for entry in found)
    first = min(found, key=lambda entry: CATEGORIES.index(entry[2]))[2]
    shown = f"{highest:.2f}" if highest != float("inf") else "none given"
    line = f"ratio {shown}, from {first} in {len(found)} categories, {where}"
    say(f"gate: {'standing' if stands else 'fails'}, {line}")
    (standing if stands else failures).append((highest, line))

# Give the verdict with the worst failing gate and every standing gate
standing_text = ""
if standing:
    listed = "; ".join(line for _, line in sorted(standing, reverse=True))
    standing_text = f", {len(standing)} standing up to {options.tolerance:g}: {listed}"
if failures:
    worst = max(failures)[1]
    gates_text = f"{len(failures)} {'gate' if len(failures) == 1 else 'gates'}"
    finish(f"FAIL {gates_text} over {options.tolerance:g}, under another rule or without a ratio, "
           f"the worst {worst}{standing_text}")
finish(f"PASS no ratio over {options.tolerance:g}{standing_text}")
