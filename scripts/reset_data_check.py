#!/usr/bin/env python3
"""Registers that compute their next state from a reset synchronizer's output.

A synchronizer output falls asynchronously, so the registers behind it can
see the assertion in different cycles. That is harmless for a register that
only resets, but not for an event or state computed from the output. We hold
each synchronizer output low in turn and require every register in its
forward cone to load a constant, keep its own value, or be a plain copy of
the output (through buffers and inverters).
"""

import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict, deque

parser = argparse.ArgumentParser()
parser.add_argument("--design", help="design file whose top and files are read")
parser.add_argument("--top")
parser.add_argument("--files", nargs="*", default=[])
parser.add_argument("--blackbox", nargs="*", default=[], help="modules kept as black boxes")
parser.add_argument("--lib", nargs="*", default=[], help="Liberty or Verilog of cells and macros")
parser.add_argument("--sync", default="mdd_reset_sync")
parser.add_argument("--sync-output", default="reset_out_n")
parser.add_argument("--clock-gate", default="ICGx1_ASAP7_75t_L")
parser.add_argument("--out", required=True, help="folder for the netlist and its log")
args = parser.parse_args()

top = args.top
files = list(args.files)
if args.design:
    with open(args.design) as handle:
        design_file = json.load(handle)
    top = top or design_file["top"]
    files = design_file["files"] + files
if not top or not files:
    print("reset data check: no top or no files given")
    sys.exit(2)

# Single-bit gates and flops, with the synchronizers, macros and cells kept as
# instances. Nothing is optimized beyond constant folding, so that every
# register stays in the netlist. Immediate assertions hold no state, so they
# are taken out.
os.makedirs(args.out, exist_ok=True)
netlist_path = os.path.join(args.out, f"{top}.json")
commands = []
for path in args.lib:
    reader = "read_liberty -lib" if path.endswith(".lib") else "read_verilog -sv -lib"
    commands.append(f"{reader} {path}")
blackboxes = " ".join(f"--blackboxed-module {name}" for name in [args.sync] + args.blackbox)
commands += [
    f"read_slang --top {top} {blackboxes} {' '.join(files)}",
    f"hierarchy -top {top}",
    "proc",
    "flatten",
    "chformal -remove",
    "memory",
    "opt_expr",
    "setattr -set register_output 1 t:$dff %co:+[Q] w:* %i",
    "techmap",
    "opt_expr -fine",
    f"write_json {netlist_path}",
]
log_path = os.path.join(args.out, f"{top}.log")
try:
    with open(log_path, "w") as log:
        result = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], stdout=log,
                                stderr=subprocess.STDOUT)
except FileNotFoundError:
    print("reset data check: yosys not found")
    sys.exit(2)
if result.returncode != 0:
    print(f"reset data check: {top}: elaboration failed, see {log_path}")
    sys.exit(2)
with open(netlist_path) as handle:
    module = json.load(handle)["modules"][top]


def is_const(bit):
    return isinstance(bit, str)


# Names for the report: the register's own name first, then visible names
names = {}
for name, net in module["netnames"].items():
    rank = ("register_output" in net.get("attributes", {}), not net.get("hide_name", 0),
            -name.count("."))
    for offset, bit in enumerate(net["bits"]):
        if is_const(bit):
            continue
        text = name + (f"[{offset + net.get('offset', 0)}]" if len(net["bits"]) > 1 else "")
        if bit not in names or rank > names[bit][0]:
            names[bit] = (rank, text)


def label(bit):
    return names[bit][1] if bit in names else f"net {bit}"


# Netlist graph
GATES = {"$_NOT_", "$_BUF_", "$_AND_", "$_OR_", "$_XOR_", "$_XNOR_", "$_NAND_", "$_NOR_",
         "$_ANDNOT_", "$_ORNOT_", "$_MUX_"}
FLOPS = {"$_DFF_P_", "$_DFF_N_"}
driver = {}
loads = defaultdict(list)
flops = []
gate_enables = {}
syncs = []
instances = []
unknown = set()
for cell_name, cell in module["cells"].items():
    kind = cell["type"]
    ports = cell["connections"]
    if kind in GATES:
        output = ports["Y"][0]
        driver[output] = (kind, ports)
        for port in ("A", "B", "S"):
            if port in ports and not is_const(ports[port][0]):
                loads[ports[port][0]].append(output)
    elif kind in FLOPS:
        flops.append(ports)
    elif kind == args.sync:
        syncs.append((cell_name, ports[args.sync_output][0]))
    elif kind == args.clock_gate:
        gate_enables[ports["GCLK"][0]] = ports["ENA"][0]
    elif kind.startswith("$"):
        unknown.add(kind)
    else:
        instances.append((cell_name, ports))

if unknown:
    print(f"reset data check: {top}: cells the check cannot judge: {', '.join(sorted(unknown))}")
    sys.exit(2)
if not syncs:
    print(f"reset data check: {top}: no {args.sync} instance")
    sys.exit(2)

# A flop behind a clock gate loads D only while the gate's enable is high
flop_enables = []
for ports in flops:
    clock = ports["C"][0]
    while clock in driver and driver[clock][0] == "$_BUF_":
        clock = driver[clock][1]["A"][0]
    flop_enables.append(gate_enables.get(clock))


# A value under reset is "0" or "1", the id of a net that passes through
# unchanged, or None when it depends on more than that
def invert(value):
    return {"0": "1", "1": "0"}.get(value)


def evaluate(kind, ports, values):
    def get(port):
        bit = ports[port][0]
        if is_const(bit):
            return bit if bit in ("0", "1") else None
        return values.get(bit, bit)

    a = get("A")
    if kind == "$_NOT_":
        return invert(a)
    if kind == "$_BUF_":
        return a
    b = get("B")
    if kind == "$_MUX_":
        select = get("S")
        if select in ("0", "1"):
            return b if select == "1" else a
        return a if a is not None and a == b else None
    if kind in ("$_XOR_", "$_XNOR_"):
        if a in ("0", "1") and b in ("0", "1"):
            out = "1" if a != b else "0"
        elif "0" in (a, b):
            out = b if a == "0" else a
        else:
            return None
        return out if kind == "$_XOR_" else invert(out)
    if kind == "$_ANDNOT_":
        kind, b = "$_AND_", invert(b)
    elif kind == "$_ORNOT_":
        kind, b = "$_OR_", invert(b)
    dominant, neutral = ("0", "1") if kind in ("$_AND_", "$_NAND_") else ("1", "0")
    if dominant in (a, b):
        out = dominant
    elif a == neutral:
        out = b
    elif b == neutral or (a is not None and a == b):
        out = a
    else:
        out = None
    return invert(out) if kind in ("$_NAND_", "$_NOR_") else out


def plain_copy(bit, source):
    while bit != source:
        gate = driver.get(bit)
        if gate is None or gate[0] not in ("$_NOT_", "$_BUF_"):
            return False
        bit = gate[1]["A"][0]
    return True


failures = 0
for sync_name, source in sorted(syncs):
    # Forward cone with the output held low
    values = {source: "0"}
    queue = deque([source])
    while queue:
        bit = queue.popleft()
        for output in loads[bit]:
            kind, ports = driver[output]
            result = evaluate(kind, ports, values)
            if output not in values or result != values[output]:
                values[output] = result
                queue.append(output)

    # Next state of each register in the cone
    registers = set()
    kinds = defaultdict(int)
    faults = defaultdict(list)
    for ports, enable in zip(flops, flop_enables):
        data, state = ports["D"][0], ports["Q"][0]
        if data not in values and enable not in values:
            continue
        name = label(state)
        register = re.sub(r"\[\d+\]$", "", name)
        registers.add(register)
        load = "1" if enable is None else values.get(enable, enable)
        loaded = values.get(data, data)
        if load == "0" or (load != "1" and loaded == state):
            next_state = state
        elif load == "1":
            next_state = loaded
        else:
            next_state = None
        if enable is None and plain_copy(data, source):
            kinds["plain copies"] += 1
        elif next_state in ("0", "1"):
            kinds["constant"] += 1
        elif next_state == state:
            kinds["holding"] += 1
        else:
            faults[register].append(name)

    failing = sum(len(bits) for bits in faults.values())
    checked = sum(kinds.values()) + failing
    print(f"{top}.{sync_name}: {checked} register bits in {len(registers)} registers checked: "
          f"{kinds['constant']} constant, {kinds['holding']} holding, "
          f"{kinds['plain copies']} plain copies, {failing} failing")
    if checked == 0:
        print(f"FAIL {top}.{sync_name}: no register behind the synchronizer output")
        failures += 1
    for register, bits in sorted(faults.items()):
        print(f"FAIL {top}.{register}: {len(bits)} bits take a next state computed from "
              f"{sync_name} while it is asserted")
        failures += 1

    # Pins of macros and other instances in the cone are reported, not judged
    for cell_name, ports in sorted(instances):
        for port, bits in sorted(ports.items()):
            if any(not is_const(bit) and bit in values for bit in bits):
                print(f"note: {top}.{sync_name} reaches {cell_name}.{port}, which is not judged")

print(f"reset data check: {top}: {len(syncs)} synchronizers, "
      + ("PASS" if failures == 0 else f"FAIL ({failures})"))
sys.exit(1 if failures else 0)
