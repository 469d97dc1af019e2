#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl

WINDOW = 256
MARGIN = 64
TILES = 4
TILE_CHAINS = 2
TOP_CHAINS = 4
REPORT_LINE = re.compile(r"chain\s+(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s*$")
RESULT_LINE = re.compile(r"chain (\d+) (length (\d+)|FAIL (.*))$")
OWN_LINE = re.compile(r"(shift: |chain \d+ )")


# Read a chain report, one line a chain
def read_report(path):
    if not os.path.isfile(path):
        raise nl.CheckError(f"missing chain report {path}")
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = REPORT_LINE.match(line.strip())
            if not match:
                raise nl.CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
            chain = int(match.group(1))
            if chain in chains:
                raise nl.CheckError(f"{path}:{number}: chain {chain} listed twice")
            chains[chain] = (int(match.group(2)), match.group(3), match.group(4))
    return chains


# Look up the expected length of every chain of the level
# At the top, chains 4 + 2N and 5 + 2N are tile N's chains 0 and 1, so a chain the top's
# report leaves out takes its length from the tile's report.
def expected_lengths(level, report, tile_report):
    if level == "dof_tile":
        wanted = range(TILE_CHAINS)
    else:
        wanted = range(TOP_CHAINS + TILES * TILE_CHAINS)
    expected = {}
    for chain in wanted:
        if chain in report:
            expected[chain] = report[chain]
        elif level == "boxfish_dof" and chain >= TOP_CHAINS and (chain - TOP_CHAINS) % TILE_CHAINS in tile_report:
            tile_chain = (chain - TOP_CHAINS) % TILE_CHAINS
            length, first, last = tile_report[tile_chain]
            tile = (chain - TOP_CHAINS) // TILE_CHAINS
            expected[chain] = (length, f"u_tile_{tile}/{first}", f"u_tile_{tile}/{last}")
        else:
            raise nl.CheckError(f"no report line for chain {chain}")
    extra = sorted(set(report) - set(wanted))
    if extra:
        raise nl.CheckError(f"the report lists chains {extra}, which the level does not have")
    return expected


# Trace every scan flop back through buffers to the flop or port that feeds its SCD
def chain_order(netlist):
    drivers = {}
    flops = {}
    for instance in netlist.instances:
        cell = instance[0]
        if nl.SCAN_FLOP.match(cell):
            pins = netlist.pins(instance)
            flops[instance[1]] = (instance, pins)
            drivers[pins.get("Q", "")] = ("flop", instance[1], None)
        elif re.match(r"sg13g2_(buf|dlygate)\w*$", cell):
            pins = netlist.pins(instance)
            drivers[pins.get("X", "")] = ("buffer", instance[1], pins.get("A", ""))
    previous = {}
    for name, (instance, pins) in flops.items():
        net = pins.get("SCD", "")
        for _ in range(16):
            kind, driver, source = drivers.get(net, (None, None, None))
            if kind == "buffer":
                net = source
                continue
            break
        if kind == "flop":
            previous[name] = driver
    following = {driver: name for name, driver in previous.items()}
    chains = []
    for name in flops:
        if name in previous:
            continue
        order = [name]
        while order[-1] in following and len(order) <= len(flops):
            order.append(following[order[-1]])
        chains.append(order)
    return flops, sorted(chains, key=len, reverse=True)


# Write a broken copy of the netlist: one scan data pin cut, or the scan data of two flops swapped
def break_netlist(netlist, mode):
    flops, chains = chain_order(netlist)
    if not chains or len(chains[0]) < 40:
        raise nl.CheckError("no chain of 40 flops or more to break")
    order = chains[0]
    first = flops[order[20]]
    changes = []
    if mode == "cut":
        changes.append(replace_pin(netlist, first[0], "SCD", ""))
        note = f"scan data of {order[20]} cut"
    else:
        second = flops[order[30]]
        changes.append(replace_pin(netlist, first[0], "SCD", second[1]["SCD"]))
        changes.append(replace_pin(netlist, second[0], "SCD", first[1]["SCD"]))
        note = f"scan data of {order[20]} and {order[30]} swapped"
    return {netlist.path: changes}, note


# Point one pin of an instance at another net
def replace_pin(netlist, instance, pin, net):
    body = netlist.text[instance[2]:instance[3]]
    match = re.search(r"\.%s\s*\(\s*(\\\S+\s|[^()]*?)\s*\)" % pin, body)
    if not match:
        raise nl.CheckError(f"{instance[1]} has no pin {pin}")
    start = instance[2] + match.start()
    return (start, start + len(match.group(0)), f".{pin}({net})" if not net.startswith("\\") else f".{pin}({net} )")


# Shift through every chain of the level and compare with the reports
def check(arguments, breakage=None):
    level = arguments.level
    prefix = "scan shift"
    os.makedirs(arguments.work, exist_ok=True)

    # Read the netlists and chain reports
    netlists = [nl.Netlist(arguments.netlist)]
    report = read_report(arguments.report)
    tile_report = {}
    if level == "boxfish_dof":
        netlists.append(nl.Netlist(arguments.tile_netlist))
        tile_report = read_report(arguments.tile_report)
    expected = expected_lengths(level, report, tile_report)

    # Count the scan flops
    own = netlists[0].count(nl.SCAN_FLOP)
    plain = netlists[0].count(re.compile(r"sg13g2_df\w*$"))
    total = own
    if level == "boxfish_dof":
        tiles = sum(1 for instance in netlists[0].instances if instance[0] == "dof_tile")
        if tiles != TILES:
            raise nl.CheckError(f"the top netlist holds {tiles} dof_tile instances, not {TILES}")
        tile_flops = netlists[1].count(nl.SCAN_FLOP)
        plain += TILES * netlists[1].count(re.compile(r"sg13g2_df\w*$"))
        total = own + TILES * tile_flops
        print(f"{prefix}: {own} scan flops in the top and {tile_flops} in each of {TILES} tiles, {total} in all")
    else:
        print(f"{prefix}: {own} scan flops in the tile")
    if plain:
        print(f"{prefix}: {plain} flops without scan")

    # Break the netlist for the self-test
    changes = None
    if breakage:
        changes, note = break_netlist(netlists[0], breakage)
        print(f"{prefix}: self-test netlist, {note}")

    # Build and run the simulation
    sources = nl.prepare(netlists, arguments.work, changes=changes)
    here = os.path.dirname(os.path.abspath(__file__))
    sources.append(os.path.join(here, "scan_shift_tb.sv"))
    cycles = max(length for length, _, _ in expected.values()) + WINDOW + MARGIN
    defines = ["FUNCTIONAL"] + (["LEVEL_TOP"] if level == "boxfish_dof" else [])
    binary = os.path.join(arguments.work, "scan_shift.vvp")
    nl.compile_sources(sources, defines, "scan_shift_tb", binary, os.path.join(arguments.work, "compile.log"),
                       arguments.timeout)
    lines = nl.simulate(binary, [f"+cycles={cycles}", f"+seed={arguments.seed}"],
                        os.path.join(arguments.work, "simulation.log"), arguments.timeout, OWN_LINE,
                        re.compile("shift: "))
    if not any(line.startswith("shift: done") for line in lines):
        raise nl.CheckError("the testbench did not finish")

    # Compare each chain with its report line
    measured = {}
    failures = []
    for line in lines:
        match = RESULT_LINE.match(line.strip())
        if not match:
            continue
        chain = int(match.group(1))
        if match.group(3) is not None:
            measured[chain] = int(match.group(3))
        else:
            failures.append(f"chain {chain} {match.group(4)}")
            measured[chain] = None
    for chain in sorted(expected):
        length, first, last = expected[chain]
        if chain not in measured:
            failures.append(f"chain {chain} has no result")
            print(f"{prefix}: chain {chain:2d} no result, report {length}")
        elif measured[chain] is None:
            print(f"{prefix}: chain {chain:2d} no clean stream, report {length} from {first} to {last}")
        elif measured[chain] != length:
            failures.append(f"chain {chain} length {measured[chain]}, report {length}")
            print(f"{prefix}: chain {chain:2d} length {measured[chain]}, report {length}, mismatch")
        else:
            print(f"{prefix}: chain {chain:2d} length {length}, as reported, from {first} to {last}")
    lengths = [value for value in measured.values() if value is not None]
    if len(lengths) == len(expected):
        if sum(lengths) != total:
            failures.append(f"chain lengths sum to {sum(lengths)} against {total} scan flops")
        print(f"{prefix}: chain lengths sum to {sum(lengths)}, {total} scan flops in the netlist")
    if failures:
        raise nl.CheckError("; ".join(failures))


def main():
    parser = argparse.ArgumentParser(description="Shift a random stream through every scan chain of a netlist")
    parser.add_argument("--level", choices=["dof_tile", "boxfish_dof"], required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--tile-netlist", default="build/dof_tile/dof_tile.v")
    parser.add_argument("--tile-report", default="build/dof_tile/reports/scan_chains.txt")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--selftest", action="store_true",
                        help="break the netlist in two ways and pass only when the check fails on both")
    arguments = parser.parse_args()

    if not arguments.selftest:
        try:
            check(arguments)
        except nl.CheckError as error:
            nl.fail("scan shift", str(error))
        print("scan shift: PASS")
        return

    # Self-test on broken copies
    expected = {"cut": re.compile(r"FAIL chain \d+ scan_out unknown at cycle \d+"),
                "swap": re.compile(r"FAIL chain \d+ length \d+, report \d+")}
    missed = []
    base = arguments.work
    for mode, message in expected.items():
        arguments.work = os.path.join(base, mode)
        print(f"scan shift self-test: {mode}")
        try:
            check(arguments, breakage=mode)
            result = "PASS"
        except nl.CheckError as error:
            result = f"FAIL {error}"
        print(f"scan shift: {result}")
        if not message.match(result):
            missed.append(f"{mode} gave '{result}', expected '{message.pattern}'")
    if missed:
        nl.fail("scan shift self-test", "; ".join(missed))
    print("scan shift self-test: PASS")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError) as error:
        nl.fail("scan shift", f"{type(error).__name__}: {error}")
