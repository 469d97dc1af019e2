#!/usr/bin/env python3
# Hand-off folder and manifest of one level

import argparse
import csv
import hashlib
import json
import os
import pathlib
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True, choices=["dof_tile", "boxfish_dof"])
parser.add_argument("--build", required=True, help="the level's build folder")
parser.add_argument("--signoff", required=True, help="folder of the sign-off runs, one subfolder a level")
parser.add_argument("--runs", required=True, help="runs/runs.csv")
parser.add_argument("--run", default="", help="run to name; by default the level's last row of the runs table")
parser.add_argument("--out", required=True)
options = parser.parse_args()
name = f"handoff {options.level}"
level = options.level
build = pathlib.Path(options.build)
signoff = pathlib.Path(options.signoff) / level


# Stop with a reason
def fail(reason):
    print(f"{name}: FAIL {reason}", flush=True)
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Name the run, from the option or the runs table
run = options.run
if not run:
    try:
        with open(options.runs, newline="") as stream:
            rows = [row for row in csv.DictReader(stream) if row["level"] == level]
    except (OSError, KeyError) as error:
        fail(f"cannot read the runs table {options.runs}: {error}")
    if not rows:
        fail(f"no row of {level} in {options.runs}")
    run = rows[-1]["run"]
print(f"{name}: run {run}", flush=True)

# Take the commit, marked dirty when the checkout has changes
try:
    commit = subprocess.run(["git", "rev-parse", "HEAD"], check=True, capture_output=True, text=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain"], check=True, capture_output=True, text=True).stdout
except (OSError, subprocess.CalledProcessError) as error:
    fail(f"cannot read the commit: {error}")
if changes.strip():
    commit += "-dirty"
print(f"{name}: commit {commit}", flush=True)

# Read the level's sign-off run
# The power-aware netlist comes from it, so the database it judged must be the one the views come from.
report_path = signoff / "report.json"
if not report_path.is_file():
    fail(f"no sign-off run in {signoff}: run make signoff first")
try:
    report = json.loads(report_path.read_text())
    verdict = report["verdict"]
    judged = report["inputs"]
except (OSError, ValueError, KeyError) as error:
    fail(f"unreadable sign-off report {report_path}: {error}")
database = build / "12_final.odb"
if not database.is_file():
    fail(f"missing routed database {database}")
database_sha = sha256(database)
if judged.get(os.path.relpath(database)) != database_sha:
    fail(f"sign-off in {signoff} judged another database than {database}: run make signoff again")
print(f"{name}: sign-off verdict {verdict} on {database} ({database_sha[:12]})", flush=True)

# Gather the files that other levels' sign-off runs read too
readers = {}
for other in sorted(pathlib.Path(options.signoff).glob("*/report.json")):
    try:
        other_report = json.loads(other.read_text())
        readers[other.parent.name] = (other_report["verdict"], other_report["inputs"])
    except (OSError, ValueError, KeyError) as error:
        fail(f"unreadable sign-off report {other}: {error}")

# Files of the level: name in the hand-off, source, what it is
views = f"flow/{level}/views.tcl"
from_database = f"from {database} ({database_sha[:12]})"
files = [
    (f"{level}.gds", build / f"{level}.gds",
     "layout, streamed by KLayout from the routed DEF with the kit's cell layouts" +
     (" and the tile's GDS" if level == "boxfish_dof" else "")),
    (f"{level}.lef", build / f"{level}.lef",
     f"abstract, write_abstract_lef -bloat_occupied_layers by {views} {from_database}"),
]
corners = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
factors = {"slow": "1.12", "typ": "1", "fast": "0.88"}
level_corners = ["slow", "typ", "fast"]
for corner in level_corners:
    files.append((f"{level}_{corner}.lib", build / f"{level}_{corner}.lib",
                  f"timing model at {corners[corner]}, functional mode, write_timing_model by {views} {from_database} "
                  f"on {level}_{corner}.spef, with input checks timed with the derates by flow/common/liberty_view.py"))
files += [
    (f"{level}.v", build / f"{level}.v",
     "routed netlist without fill and decap cells, written by flow/common/final.tcl with the database"),
    (f"{level}.pg.v", signoff / "layout" / "final.pg.v",
     "power-aware netlist with every cell's supply pins and without fill and decap cells, written by the "
     "sign-off run's layout step from the same database"),
    (f"{level}.spef", build / f"{level}.spef",
     "parasitics, OpenRCX with the kit's rcx_patterns.rules at its one nominal corner, written by "
     "flow/common/final.tcl"),
]
for corner in level_corners:
    files.append((f"{level}_{corner}.spef", build / f"{level}_{corner}.spef",
                  f"parasitics at {corners[corner]}: {level}.spef with its capacitance unit set to {factors[corner]} pF "
                  f"by flow/common/spef_corner.py, as sign-off scales the nominal extraction"))
for mode in ["func", "shift"]:
    files.append((f"{level}_{mode}.sdc", build / f"{level}_{mode}.sdc",
                  f"constraints of the {mode} mode, write_sdc by {views} of flow/sdc/{level}_{mode}.sdc "
                  f"on the database at the slow corner"))

# Copy each file and note whether a sign-off run read exactly these bytes
out = pathlib.Path(options.out)
out.mkdir(parents=True, exist_ok=True)
rows = []
for target, source, what in files:
    if not source.is_file():
        hint = " (run make signoff first)" if signoff in source.parents else ""
        fail(f"missing {source}{hint}")
    shutil.copyfile(source, out / target)
    digest = sha256(out / target)
    if digest != sha256(source):
        fail(f"{target} changed while it was copied")
    seen = [f"read by {reader} sign-off ({reader_verdict})"
            for reader, (reader_verdict, inputs) in readers.items() if inputs.get(os.path.relpath(source)) == digest]
    stale = [reader for reader, (_, inputs) in readers.items()
             if os.path.relpath(source) in inputs and inputs[os.path.relpath(source)] != digest]
    if stale:
        fail(f"{source} differs from the file that {' and '.join(stale)} sign-off read: run make signoff again")
    if signoff in source.parents:
        seen.append(f"written by {level} sign-off ({verdict})")
    rows.append([target, what, str(source), run, commit, digest, "; ".join(seen) or "not read by sign-off"])
    print(f"{name}: {target} {digest[:12]} {rows[-1][-1]}", flush=True)

# Write the manifest
with open(out / "MANIFEST", "w", newline="") as stream:
    writer = csv.writer(stream, lineterminator="\n")
    writer.writerow(["file", "what", "source", "run", "commit", "sha256", "signoff"])
    writer.writerows(rows)
print(f"{name}: {len(rows)} files and MANIFEST in {out}", flush=True)
print(f"{name}: PASS", flush=True)
