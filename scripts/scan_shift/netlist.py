# Gate-level netlists for Icarus

import os
import re
import subprocess
import sys
import threading
import time

MODULE = re.compile(r"^\s*module\s+(\\\S+|\w+)", re.M)
INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)\s+(?:#\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1", "tri"}
SCAN_FLOP = re.compile(r"sg13g2_sdf\w*$")
SUPPLY_PINS = ("VDD", "VSS")


class CheckError(Exception):
    pass


def kit_files():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set")
    refs = os.path.join(root, "ihp-sg13g2", "libs.ref")
    files = {
        "stdcell": os.path.join(refs, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
        "udp": os.path.join(refs, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
        "sram": os.path.join(refs, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_1024x64_c2_bm_bist.v"),
        "sram_core": os.path.join(refs, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
    }
    for path in files.values():
        if not os.path.isfile(path):
            raise CheckError(f"missing kit model {path}")
    return files


def defined_modules(path):
    with open(path, errors="replace") as handle:
        return {name for name in MODULE.findall(handle.read())}


def plain_name(name):
    return name[1:].strip() if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise CheckError(f"missing netlist {path}")
        self.path = path
        with open(path, errors="replace") as handle:
            self.text = handle.read()
        self.modules = {plain_name(name) for name in MODULE.findall(self.text)}
        self.instances = []
        for match in INSTANCE.finditer(self.text):
            cell, name, body = match.group(1), match.group(2), match.group(3)
            if cell in KEYWORDS:
                continue
            self.instances.append((cell, plain_name(name), match.start(3), match.end(3)))
        if not self.modules or not self.instances:
            raise CheckError(f"{path} holds no module with instances")

    def pins(self, instance):
        body = self.text[instance[2]:instance[3]]
        return {pin: net.strip() for pin, net in PIN.findall(body)}

    def count(self, pattern):
        return sum(1 for instance in self.instances if pattern.match(instance[0]))

    def cell_types(self):
        types = {}
        for instance in self.instances:
            types.setdefault(instance[0], []).append(instance)
        return types


# Replace spans of the text, each (start, end, new text)
def edit(text, changes):
    pieces = []
    position = 0
    for start, end, new in sorted(changes):
        pieces.append(text[position:start])
        pieces.append(new)
        position = end
    pieces.append(text[position:])
    return "".join(pieces)


# Copy the netlists for simulation
# Flops get their delayed twins, supply pins are dropped and physical-only cells without
# a model get empty stubs. A logic cell without a model is an error.
def prepare(netlists, work, changes=None):
    kit = kit_files()
    known = defined_modules(kit["stdcell"]) | defined_modules(kit["sram"])
    for netlist in netlists:
        known |= netlist.modules
    stubs = []
    copies = []
    for netlist in netlists:
        edits = list((changes or {}).get(netlist.path, []))
        for cell, instances in netlist.cell_types().items():
            if cell in known:
                continue
            if any(netlist.pins(instance) for instance in instances):
                raise CheckError(f"no model for cell {cell} ({len(instances)} instances in {netlist.path})")
            stubs.append(cell)
        text = edit(netlist.text, edits)
        text = re.sub(r"^([ \t]*)(sg13g2_(?:s?dfrbpq?|sdfbbp)_\d)(\s)", r"\1delayed_\2\3", text, flags=re.M)
        dropped = 0
        for supply in SUPPLY_PINS:
            text, count = re.subn(r"\s*\.%s\s*\([^()]*\)\s*,?" % supply, "", text)
            dropped += count
        if dropped:
            text = re.sub(r",(\s*\)\s*;)", r"\1", text)
            print(f"netlist: {dropped} supply pin connections dropped from {os.path.basename(netlist.path)}")
        copy = os.path.join(work, os.path.basename(netlist.path))
        with open(copy, "w") as handle:
            handle.write(text)
        copies.append(copy)
    stub_file = os.path.join(work, "physical_stubs.v")
    with open(stub_file, "w") as handle:
        handle.write("// Empty physical-only cells, written by the simulation runner\n")
        for cell in sorted(set(stubs)):
            handle.write(f"module {cell} ();\nendmodule\n")
    if stubs:
        print(f"netlist: empty stubs for {', '.join(sorted(set(stubs)))}")
    here = os.path.dirname(os.path.abspath(__file__))
    models = [kit["stdcell"], kit["udp"], kit["sram"], kit["sram_core"], os.path.join(here, "delayed_flops.v")]
    return copies + [stub_file] + models


# Run a tool with a time limit and show its lines as they come
def run(command, log, timeout, show=None):
    start = time.monotonic()
    lines = []
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        raise CheckError(f"cannot run {command[0]}: {error}")
    expired = threading.Event()

    def stop():
        expired.set()
        process.kill()

    timer = threading.Timer(timeout, stop)
    timer.start()
    try:
        with open(log, "w") as handle:
            for line in process.stdout:
                handle.write(line)
                lines.append(line.rstrip("\n"))
                if show and show(line):
                    print(line.rstrip("\n"), flush=True)
        process.wait()
    finally:
        timer.cancel()
    if expired.is_set():
        raise CheckError(f"{command[0]} timed out after {timeout} s, log {log}")
    return process.returncode, lines, time.monotonic() - start


# Compile with iverilog
# Known messages are counted apart from the rest. The kit's cell models give the first: Icarus
# ignores a specify path, and every path delay of these models is zero.
KNOWN_MESSAGES = [
    ("sorry: ifnone with an edge-sensitive path is not supported", "unsupported specify paths of the cell models"),
]


def compile_sources(sources, defines, top, output, log, timeout, known=()):
    # Refuse Icarus before version 13, which leaves the delayed signals of the cell models undriven
    code, lines, _ = run(["iverilog", "-V"], log, 60)
    version = re.search(r"Icarus Verilog version (\d+)\.(\d+)", "\n".join(lines))
    if not version:
        raise CheckError("iverilog -V gave no version")
    print(f"iverilog: {version.group(0)}", flush=True)
    if int(version.group(1)) < 13:
        raise CheckError(f"{version.group(0)} does not drive the delayed signals of the cell models, 13 is needed")

    if os.path.exists(output):
        os.remove(output)
    command = ["iverilog", "-g2012", "-o", output, "-s", top] + [f"-D{define}" for define in defines] + sources
    code, lines, seconds = run(command, log, timeout)
    other = [line for line in lines if line.strip()]
    undriven = [line for line in other if "will not be driven" in line]
    if undriven:
        raise CheckError(f"{len(undriven)} delayed signals of the cell models are not driven, for example: {undriven[0]}")
    print(f"iverilog: {seconds:.0f} s, return code {code}", flush=True)
    for pattern, meaning in KNOWN_MESSAGES + list(known):
        matched = [line for line in other if pattern in line]
        other = [line for line in other if pattern not in line]
        if matched:
            print(f"iverilog: {len(matched)} messages on {meaning}")
    print(f"iverilog: {len(other)} other messages")
    for line in other[:20]:
        print(f"iverilog: {line}")
    if code != 0 or not os.path.isfile(output):
        raise CheckError(f"iverilog failed with code {code}, log {log}")
    if other:
        raise CheckError(f"iverilog gave {len(other)} unexpected messages, log {log}")


# Run vvp and refuse any line that the testbench did not write
def simulate(binary, plusargs, log, timeout, own, show):
    code, lines, seconds = run(["vvp", "-n", binary] + plusargs, log, timeout, show=lambda line: show.match(line))
    print(f"vvp: {seconds:.0f} s, return code {code}", flush=True)
    if code != 0:
        raise CheckError(f"vvp failed with code {code}, log {log}")
    finish = re.compile(r"\S+:\d+: \$finish called at \d+")
    other = [line for line in lines if line.strip() and not own.match(line) and not finish.match(line)]
    for line in other[:20]:
        print(f"vvp: {line}")
    if other:
        raise CheckError(f"vvp gave {len(other)} unexpected lines, log {log}")
    if not any(finish.match(line) for line in lines):
        raise CheckError(f"the simulation ended without $finish, log {log}")
    return lines


def fail(prefix, message):
    print(f"{prefix}: FAIL {message}", flush=True)
    sys.exit(1)
