#!/usr/bin/env python3
# Reset four-state simulation

import argparse
import json
import os
import re
import shutil
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "scan_shift"))
import netlist as nl

RESULT = re.compile(r"^FAIL (.*)$")
OWN_LINE = re.compile(r"(reset: |FAIL )")
MUTATION = ("rtl/output_stage.sv", r"pixel_q <= '0;", "pixel_q <= pixel_q;")

# Icarus makes such a process sensitive to the whole vector, which changes no result.
SENSITIVITY = [("sorry: constant selects in always_* processes are not fully supported",
                "always_* processes that read a constant part select")]


# Read the file list of the top's RTL
def rtl_files(design):
    if not os.path.isfile(design):
        raise nl.CheckError(f"missing design file {design}")
    with open(design) as handle:
        files = json.load(handle)["files"]
    for path in files:
        if not os.path.isfile(path):
            raise nl.CheckError(f"missing source {path}")
    return files


# Copy the RTL with the reset of one control register taken out
def mutate(files, work):
    path, pattern, replacement = MUTATION
    copy = os.path.join(work, "rtl")
    os.makedirs(copy, exist_ok=True)
    copies = []
    for source in files:
        target = os.path.join(copy, os.path.basename(source))
        shutil.copyfile(source, target)
        copies.append(target)
    target = os.path.join(copy, os.path.basename(path))
    with open(target) as handle:
        text, count = re.subn(re.escape(pattern), replacement, handle.read())
    if count != 1:
        raise nl.CheckError(f"the self-test edit of {path} matched {count} lines, not one")
    with open(target, "w") as handle:
        handle.write(text)
    print(f"reset x: self-test RTL, {path} with '{pattern}' made '{replacement}'")
    return copies


# Simulate reset and one short field, and collect the failures
def check(arguments, mutated=False):
    os.makedirs(arguments.work, exist_ok=True)
    kit = nl.kit_files()

    # Collect the sources of the RTL or of the netlists
    if arguments.netlist:
        netlists = [nl.Netlist(arguments.netlist), nl.Netlist(arguments.tile_netlist)]
        tiles = sum(1 for instance in netlists[0].instances if instance[0] == "dof_tile")
        print(f"reset x: netlists {arguments.netlist} ({len(netlists[0].instances)} instances, {tiles} tiles) "
              f"and {arguments.tile_netlist} ({len(netlists[1].instances)} instances)")
        sources = nl.prepare(netlists, arguments.work)
    else:
        files = rtl_files(arguments.design)
        if mutated:
            files = mutate(files, arguments.work)
        print(f"reset x: RTL, {len(files)} files, with the kit's clock gate and SRAM models")
        sources = files + [kit["stdcell"], kit["udp"], kit["sram"], kit["sram_core"]]
    sources.append(os.path.join(HERE, "reset_x_tb.sv"))

    # Compile and run
    binary = os.path.join(arguments.work, "reset_x.vvp")
    nl.compile_sources(sources, ["FUNCTIONAL"], "reset_x_tb", binary, os.path.join(arguments.work, "compile.log"),
                       arguments.timeout, known=SENSITIVITY)
    lines = nl.simulate(binary, [], os.path.join(arguments.work, "simulation.log"), arguments.timeout,
                        OWN_LINE, OWN_LINE)
    if not any(line.startswith("reset: done") for line in lines):
        raise nl.CheckError("the testbench did not finish")
    failures = [RESULT.match(line).group(1) for line in lines if RESULT.match(line)]
    if failures:
        raise nl.CheckError("; ".join(failures))


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset")
    parser.add_argument("--design", default="designs/boxfish_dof.json")
    parser.add_argument("--netlist", help="the top's netlist; the RTL is simulated without it")
    parser.add_argument("--tile-netlist", default="build/dof_tile/dof_tile.v")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--selftest", action="store_true",
                        help="take the reset out of one control register and pass only when the check fails")
    arguments = parser.parse_args()

    if not arguments.selftest:
        try:
            check(arguments)
        except nl.CheckError as error:
            nl.fail("reset x", str(error))
        print("reset x: PASS")
        return

    # Self-test on the altered RTL
    expected = re.compile(r"^o_(sof|eol) at [0-9.]+ ns")
    try:
        check(arguments, mutated=True)
        result = "PASS"
    except nl.CheckError as error:
        result = f"FAIL {error}"
    print(f"reset x: {result}")
    if not result.startswith("FAIL ") or not expected.match(result[5:]):
        nl.fail("reset x self-test", f"the altered RTL gave '{result}', expected a FAIL on o_sof or o_eol")
    print("reset x self-test: PASS")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError) as error:
        nl.fail("reset x", f"{type(error).__name__}: {error}")
