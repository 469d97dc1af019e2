#!/usr/bin/env python3
"""Write a corner's SPEF from the nominal extraction, scaled as sign-off scales it.

The kit's extraction rules have one nominal corner. Sign-off takes its capacitances at 1.12 times nominal at
the slow corner and 0.88 times at the fast corner, by the SPEF's capacitance unit, and keeps the resistances.
This writes the same file: the nominal SPEF with its *C_UNIT line scaled, every other line unchanged.
A nominal SPEF whose header holds no single '*C_UNIT 1 PF' line is refused.
"""

import argparse
import os
import re
import sys

FACTORS = {"slow": "1.12", "typ": "1", "fast": "0.88"}

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--nominal", required=True, help="SPEF of the nominal extraction")
parser.add_argument("--corner", required=True, choices=sorted(FACTORS))
parser.add_argument("--out", required=True)
options = parser.parse_args()
partial = options.out + ".partial"



def refuse(message):
    os.remove(partial)
    sys.exit(f"spef_corner: {message}")


unit = re.compile(rb"^\*C_UNIT\s+(\S+)\s+(\S+)\s*$")
found = []
header = True
with open(options.nominal, "rb") as source, open(partial, "wb") as target:
    for number, line in enumerate(source, 1):
        if line.startswith(b"*D_NET"):
            header = False
        if header:
            match = unit.match(line)
            if match:
                found.append((number, match.group(1), match.group(2)))
                if match.group(1) != b"1" or match.group(2).upper() != b"PF":
                    refuse(f"{options.nominal} line {number} has capacitance unit "
                             f"{match.group(1).decode()} {match.group(2).decode()}, not the nominal 1 PF")
                line = f"*C_UNIT {FACTORS[options.corner]} PF\n".encode()
        target.write(line)
if len(found) != 1:
    refuse(f"{options.nominal} has {len(found)} *C_UNIT lines before its first net, not one")
os.replace(partial, options.out)
print(f"spef_corner: {options.out} written, capacitance unit {FACTORS[options.corner]} PF ({options.corner})")
