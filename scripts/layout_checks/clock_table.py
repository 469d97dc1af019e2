#!/usr/bin/env python3
# Clock and utilization table of both levels

import argparse
import pathlib
import re
import sys

NAME = "clock_report"

parser = argparse.ArgumentParser()
parser.add_argument("reports", nargs="+", help="one report of clock_report.tcl for each level and corner")
parser.add_argument("--out", required=True)
options = parser.parse_args()
lines = []
failures = []
columns = {}

# Read each session's figures and verdict
for path in options.reports:
    path = pathlib.Path(path)
    if not path.is_file():
        failures.append(f"no report {path}")
        continue
    figures = {}
    verdict = None
    for line in path.read_text().splitlines():
        found = re.fullmatch(r"figure (\w+) (-?[0-9.]+)", line)
        if found:
            figures[found[1]] = found[2]
        found = re.fullmatch(rf"{NAME} (\S+ \S+): (PASS|FAIL.*)", line)
        if found:
            label, verdict = found.groups()
    if verdict is None:
        failures.append(f"{path} has no verdict")
    elif verdict != "PASS":
        failures.append(f"{label}: {verdict[5:]}")
    else:
        columns[label] = figures

# Print one row a figure, one column a level and corner
names = []
for figures in columns.values():
    names += [name for name in figures if name not in names]
header = ["figure"] + list(columns)
rows = [[name] + [columns[label].get(name, "-") for label in columns] for name in names]
widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
for row in [header] + rows:
    lines.append("  ".join(cell.ljust(widths[0]) if index == 0 else cell.rjust(widths[index])
                           for index, cell in enumerate(row)))
    print(lines[-1])
lines.append("Latencies and skews in ns, from the rising edge at the corner without the constraints' derates, areas in um2.")

verdict = "FAIL " + "; ".join(failures) if failures else "PASS"
lines.append(f"{NAME}: {verdict}")
print(lines[-1])
pathlib.Path(options.out).parent.mkdir(parents=True, exist_ok=True)
pathlib.Path(options.out).write_text("\n".join(lines) + "\n")
sys.exit(0 if verdict == "PASS" else 1)
