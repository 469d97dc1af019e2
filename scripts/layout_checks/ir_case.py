#!/usr/bin/env python3
# Small sign-off reports of the ir check

import json
import pathlib
import sys


# Write a report.json whose ir check holds one item a net, given as (percent, millivolts) or as a bare text
def write(path, nets):
    items = []
    for net, value in nets.items():
        if isinstance(value, str):
            text = value
        else:
            text = f"{value[0]:.5g} % (at most 1.5), {value[1]:.3g} mV at u_cell (10, 20)"
        items.append({"name": f"drop/{net}", "status": "pass", "text": text})
    report = {"verdict": "PASS", "figures": {}, "checks": {"ir": {"status": "pass", "items": items, "figures": {}}}}
    path.write_text(json.dumps(report, indent=1))
    print(f"ir_case: {path}")


# Write a pair within the bound, a top over it, one without VSS and one whose VSS item is an error
folder = pathlib.Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)
write(folder / "tile.json", {"VDD": (1.2, 14.4), "VSS": (1.0, 12.0)})
write(folder / "top.json", {"VDD": (1.0, 12.0), "VSS": (0.9, 10.8)})
write(folder / "top_high.json", {"VDD": (1.9, 22.8), "VSS": (0.9, 10.8)})
write(folder / "top_no_vss.json", {"VDD": (1.0, 12.0)})
write(folder / "top_unread.json", {"VDD": (1.0, 12.0), "VSS": "analyze_power_grid gave no voltages for VSS"})
