#!/usr/bin/env python3
# IR drop of both levels per rail

import argparse
import json
import pathlib
import re
import sys

NAME = "ir_sum"

parser = argparse.ArgumentParser()
parser.add_argument("--tile", required=True, help="report.json of the tile's sign-off run")
parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
parser.add_argument("--nets", default="VDD VSS")
parser.add_argument("--supply", type=float, default=1.2, help="volts")
parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply for both levels together")
parser.add_argument("--out", required=True)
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


# Read the worst drop of each supply net from the items drop/NET of the ir check
# An item reads "0.81 % (at most 1.5), 9.75 mV at INSTANCE (X, Y)".
def drops(level, path):
    try:
        report = json.loads(pathlib.Path(path).read_text())
        items = report["checks"]["ir"]["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        finish(f"FAIL no ir check in {path}: {error}")
    found = {}
    for item in items:
        net = item["name"].removeprefix("drop/")
        if net == item["name"]:
            continue
        match = re.match(r"(\S+) % \(at most (\S+)\), (\S+) mV at (\S+) \((\S+), (\S+)\)$", item["text"])
        if not match:
            finish(f"FAIL unparsed ir item {item['name']} of {level}: {item['text']}")
        share, bar, millivolts, instance, x, y = match.groups()
        found[net] = (float(share), float(millivolts), f"{instance} ({x}, {y})")
        say(f"{NAME}: {level} {net} {float(millivolts):.2f} mV, {float(share):.3f}% at {instance} ({x}, {y}), "
            f"level limit {bar}%")
    return found


levels = {"dof_tile": drops("dof_tile", options.tile), "boxfish_dof": drops("boxfish_dof", options.top)}

# Add each rail's drops over both levels
failures = []
bound_mv = options.limit / 100 * options.supply * 1e3
say(f"{'rail':6} {'dof_tile mV':>12} {'boxfish_dof mV':>15} {'sum mV':>8} {'sum %':>7} {'bound %':>8}")
for net in options.nets.split():
    missing = [level for level, found in levels.items() if net not in found]
    if missing:
        failures.append(f"no figure for {net} in {' and '.join(missing)}")
        continue
    tile, top = levels["dof_tile"][net][1], levels["boxfish_dof"][net][1]
    total = tile + top
    share = 100 * total / (options.supply * 1e3)
    say(f"{net:6} {tile:12.2f} {top:15.2f} {total:8.2f} {share:7.3f} {options.limit:8.2f}")
    if total > bound_mv:
        failures.append(f"{net} drops {total:.2f} mV over both levels, {share:.3f}% against {options.limit}%")

if failures:
    finish("FAIL " + "; ".join(failures))
finish("PASS")
