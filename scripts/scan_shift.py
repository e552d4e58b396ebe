#!/usr/bin/env python3
"""Scan chains of a stitched gate-level netlist, for the scan shift bench.

We trace every chain from its scan_out bit back through the SI pins to a
scan_in bit, counting scan flops and inversions, and write the chain table
and a wrapper of the netlist for the bench in tb/scan. For the cluster, the
partition's netlist is traced once and its chains are taken for every
instance of the partition along the way. The same run also writes the ASAP7
cell models that the netlists use, renamed to the _L and _SL cell names.
"""

import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

TOKEN = re.compile(
    r"\\\S+"
    r"|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d+"
    r"|\S")

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCKS = ("clk_core", "clk_mac", "clk_ring")

CLOCK_NAMES = {"clk_core": "CLOCK_CORE", "clk_mac": "CLOCK_MAC", "clk_ring": "CLOCK_RING"}


class NetlistError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def bus_bits(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def parse_netlist(path):
    """Structural Verilog as written by the router: modules, port
    declarations, wires, cell instances and plain assigns."""
    tokens = TOKEN.findall(strip_comments(Path(path).read_text()))
    modules = {}
    position = 0
    count = len(tokens)

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise NetlistError(f"{path}: expected '{value}', found '{tokens[position]}' at token {position}")
        position += 1

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def read_range():
        nonlocal position
        if tokens[position] != "[":
            return None
        if tokens[position + 2] != ":":
            raise NetlistError(f"{path}: range without ':' at token {position}")
        msb = int(tokens[position + 1])
        lsb = int(tokens[position + 3])
        position += 4
        expect("]")
        return msb, lsb

    def read_reference(module):
        """One net reference as a list of bit keys (name, index or None)."""
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                bits.extend(read_reference(module))
                if tokens[position] == ",":
                    position += 1
            position += 1
            return bits
        position += 1
        if "'" in token:
            return [("'" + token, None)]
        name = name_of(token)
        if not token.startswith("\\") and tokens[position] == "[":
            first = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                last = int(tokens[position + 3])
                position += 5
                return [(name, bit) for bit in bus_bits(first, last)]
            position += 3
            return [(name, first)]
        if name in module.widths:
            return [(name, bit) for bit in bus_bits(*module.widths[name])]
        return [(name, None)]

    def read_modules():
        nonlocal position
        while position < count:
            if tokens[position] != "module":
                position += 1
                continue
            module = Module(name_of(tokens[position + 1]))
            position += 2
            if tokens[position] == "(":
                while tokens[position] != ")":
                    position += 1
                position += 1
            expect(";")
            while tokens[position] != "endmodule":
                keyword = tokens[position]
                if keyword in ("input", "output", "inout", "wire"):
                    position += 1
                    width = read_range()
                    while True:
                        name = name_of(tokens[position])
                        position += 1
                        if width is not None:
                            module.widths[name] = width
                        if keyword != "wire":
                            module.ports.append(name)
                            module.directions[name] = keyword
                        if tokens[position] == ",":
                            position += 1
                            continue
                        break
                    expect(";")
                elif keyword == "assign":
                    position += 1
                    left = read_reference(module)
                    expect("=")
                    right = read_reference(module)
                    expect(";")
                    if len(left) != len(right):
                        raise NetlistError(f"{path}: assign with unequal widths")
                    module.assigns.extend(zip(left, right))
                else:
                    master = name_of(keyword)
                    instance = name_of(tokens[position + 1])
                    position += 2
                    expect("(")
                    pins = {}
                    while tokens[position] != ")":
                        expect(".")
                        pin = name_of(tokens[position])
                        position += 1
                        expect("(")
                        pins[pin] = [] if tokens[position] == ")" else read_reference(module)
                        expect(")")
                        if tokens[position] == ",":
                            position += 1
                    position += 1
                    expect(";")
                    module.instances.append((master, instance, pins))
            position += 1
            modules[module.name] = module

    try:
        read_modules()
    except (IndexError, ValueError):
        raise NetlistError(f"{path}: cannot read the netlist near token {position}") from None
    return modules


def model_ports(text):
    """Port directions of every module in a model file, keyed by module name."""
    ports = {}
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", strip_comments(text), flags=re.S):
        directions = {}
        body = match.group(2)
        header = re.match(r"\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;", body, flags=re.S)
        if header:
            direction = None
            for item in header.group(1).split(","):
                words = re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", " ", item))
                for word in words:
                    if word in ("input", "output", "inout"):
                        direction = word
                if words and direction:
                    directions[words[-1]] = direction
            body = body[header.end():]
        for declaration in re.finditer(r"\b(input|output|inout)\b([^;]*);", body):
            names = re.sub(r"\[[^\]]*\]", " ", declaration.group(2))
            names = re.sub(r"\b(reg|wire|logic)\b", " ", names)
            for name in re.findall(r"[A-Za-z_]\w*", names):
                directions[name] = declaration.group(1)
        ports[match.group(1)] = directions
    return ports


def write_cell_models(kit_files, masters, skip, out_path):
    """Kit models of the masters in use, renamed from the kit's _R cells."""
    blocks = {}
    primitives = []
    for kit_file in kit_files:
        text = Path(kit_file).read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, flags=re.S | re.M):
            if match.group(1) not in [name for name, _ in primitives]:
                primitives.append((match.group(1), match.group(0)))
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, flags=re.S | re.M):
            blocks.setdefault(match.group(1), match.group(0))
    wanted = sorted(master for master in masters if master not in skip)
    missing = []
    lines = ["// Generated by scripts/scan_shift.py from the ASAP7 platform's cell models,",
             "// renamed to the cell names of the netlist. Do not edit.",
             "`timescale 1ns/10ps", ""]
    for _, text in primitives:
        lines += [text, ""]
    for master in wanted:
        match = re.match(r"^(\w+)_ASAP7_75t_(L|SL|R)$", master)
        if not match or match.group(1) not in blocks:
            missing.append(master)
            continue
        body = blocks[match.group(1)].replace(f"{match.group(1)}_ASAP7_75t_R", master, 1)
        lines += ["`celldefine", body, "`endcelldefine", ""]
    if missing:
        raise NetlistError("no cell model for: " + " ".join(missing))
    Path(out_path).write_text("\n".join(lines))
    return model_ports("\n".join(lines))


class Design:
    """One netlist module with its drivers, ready for tracing."""

    def __init__(self, module, directions, blocks):
        self.module = module
        self.blocks = blocks
        self.drivers = {}
        self.instances = {}
        for master, instance, pins in module.instances:
            self.instances[instance] = (master, pins)
            if master in blocks:
                master_directions = blocks[master].module.directions
                for pin, bits in pins.items():
                    if master_directions.get(pin) != "output":
                        continue
                    port_bits = blocks[master].port_bits(pin)
                    for port_bit, net in zip(port_bits, bits):
                        self.add_driver(net, (instance, pin, port_bit[1]))
                continue
            if master not in directions:
                raise NetlistError(f"no model gives the pins of {master} ({instance})")
            for pin, bits in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise NetlistError(f"{master} has no pin {pin} ({instance})")
                if direction == "output":
                    for net in bits:
                        self.add_driver(net, (instance, pin, None))
        for left, right in module.assigns:
            self.add_driver(left, ("assign", right))
        self.chains = {}

    def add_driver(self, net, driver):
        if net in self.drivers:
            raise NetlistError(f"{self.module.name}: net {net} has two drivers")
        self.drivers[net] = driver

    def port_bits(self, port):
        if port in self.module.widths:
            return [(port, bit) for bit in bus_bits(*self.module.widths[port])]
        return [(port, None)]

    def scan_flops(self):
        return sorted(name for name, (master, _) in self.instances.items() if SCAN_FLOP.match(master))

    def trace(self, out_bit):
        """Walk back from an output bit to a scan_in bit. Returns the chain
        with its flop count, inversions, flops and the partitions passed."""
        net = out_bit
        flops = []
        path_cells = []
        inversions = 0
        passes = []
        visited = set()
        while True:
            if net in visited:
                raise NetlistError(f"{self.module.name}: scan path of {out_bit[0]}[{out_bit[1]}] runs in a loop")
            visited.add(net)
            if net[0] == "scan_in" and self.module.directions.get("scan_in") == "input":
                return {"scan_in": net[1], "length": len(flops) + sum(p["length"] for p in passes),
                        "inversions": inversions, "flops": flops[::-1], "passes": passes[::-1],
                        "path_cells": path_cells[::-1]}
            if net not in self.drivers:
                raise NetlistError(f"{self.module.name}: {out_bit[0]}[{out_bit[1]}] traces back to "
                                   f"{net[0]}{'' if net[1] is None else f'[{net[1]}]'}, which is no scan_in bit "
                                   "and has no driver")
            driver = self.drivers[net]
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance, pin, port_bit = driver
            master, pins = self.instances[instance]
            if master in self.blocks:
                block = self.blocks[master]
                if pin != "scan_out":
                    raise NetlistError(f"{self.module.name}: scan path enters {instance} at {pin}")
                inner = block.chain(port_bit)
                passes.append({"instance": instance, "chain": port_bit, "length": inner["length"],
                               "inversions": inner["inversions"]})
                inversions += inner["inversions"]
                position = block.port_bits("scan_in").index(("scan_in", inner["scan_in"]))
                net = pins["scan_in"][position]
            elif SCAN_FLOP.match(master):
                if pin != "QN":
                    raise NetlistError(f"{self.module.name}: scan path leaves {instance} at {pin}")
                flops.append(instance)
                inversions += 1
                net = pins["SI"][0]
            elif BUFFER.match(master):
                path_cells.append(instance)
                net = pins["A"][0]
            elif INVERTER.match(master):
                path_cells.append(instance)
                inversions += 1
                net = pins["A"][0]
            else:
                raise NetlistError(f"{self.module.name}: scan path of {out_bit[0]}[{out_bit[1]}] passes "
                                   f"{master} {instance}, which is neither a scan flop, a buffer nor an inverter")

    def chain(self, index):
        if index not in self.chains:
            self.chains[index] = self.trace(("scan_out", index))
        return self.chains[index]

    def clock_port(self, net):
        """Clock port behind a flop's CLK net, through buffers and clock gates."""
        for _ in range(64):
            if net[1] is None and net[0] in self.module.directions:
                return net[0]
            driver = self.drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "assign":
                net = driver[1]
                continue
            master, pins = self.instances[driver[0]]
            if master.startswith("ICG"):
                net = pins["CLK"][0]
            elif BUFFER.match(master) or INVERTER.match(master):
                net = pins["A"][0]
            else:
                return None
        return None

    def enable_port(self, net):
        """Port behind a scan flop's SE net, through buffers."""
        for _ in range(64):
            if net[1] is None and net[0] in self.module.directions:
                return net[0]
            driver = self.drivers.get(net)
            if driver is None or driver[0] == "assign":
                return None if driver is None else self.enable_port(driver[1])
            master, pins = self.instances[driver[0]]
            if not BUFFER.match(master):
                return None
            net = pins["A"][0]
        return None

    def block_clock(self, instance, port):
        """The top's net on a partition port, traced to the top's own port."""
        if port is None:
            return None
        pins = self.instances[instance][1]
        if port not in pins or len(pins[port]) != 1:
            return None
        net = pins[port][0]
        if port.startswith("clk"):
            return self.clock_port(net)
        return self.enable_port(net)

    def chain_clock(self, flops):
        clocks = set()
        enables = set()
        for flop in flops:
            pins = self.instances[flop][1]
            clocks.add(self.clock_port(pins["CLK"][0]))
            enables.add(self.enable_port(pins["SE"][0]))
        return clocks, enables


def trace_all(design, chain_count, spares):
    chains = []
    problems = []
    on_chain = set()
    passed_chains = set()
    for index in range(chain_count):
        try:
            chain = design.chain(index)
        except NetlistError as error:
            problems.append(str(error))
            chains.append(None)
            continue
        clocks, enables = design.chain_clock(chain["flops"])
        for passed in chain["passes"]:
            inner = design.blocks[design.instances[passed["instance"]][0]]
            inner_chain = inner.chain(passed["chain"])
            inner_clocks, inner_enables = inner.chain_clock(inner_chain["flops"])
            clocks |= {design.block_clock(passed["instance"], clock) for clock in inner_clocks}
            enables |= {design.block_clock(passed["instance"], enable) for enable in inner_enables}
        if chain["scan_in"] != index:
            problems.append(f"scan_out[{index}] traces back to scan_in[{chain['scan_in']}]")
        if len(clocks) != 1 or None in clocks:
            problems.append(f"chain {index} is clocked by {sorted(str(c) for c in clocks)}")
        if enables != {"scan_en"}:
            problems.append(f"chain {index} has scan enables from {sorted(str(e) for e in enables)}")
        if chain["length"] == 0:
            problems.append(f"chain {index} holds no flop")
        repeated = on_chain.intersection(chain["flops"])
        if repeated:
            problems.append(f"chain {index} shares {len(repeated)} flops with another chain")
        on_chain.update(chain["flops"])
        for passed in chain["passes"]:
            if (passed["instance"], passed["chain"]) in passed_chains:
                problems.append(f"chain {index} passes chain {passed['chain']} of {passed['instance']} a second time")
            passed_chains.add((passed["instance"], passed["chain"]))
        chain["clock"] = min((str(clock) for clock in clocks), default="none")
        chains.append(chain)
    partition_chains = {(name, bit[1]) for name, (master, _) in design.instances.items() if master in design.blocks
                        for bit in design.blocks[master].port_bits("scan_out")}
    unused = sorted(partition_chains - passed_chains)
    if unused:
        problems.append(f"{len(unused)} partition chains are on no chain, the first chain {unused[0][1]} "
                        f"of {unused[0][0]}")
    off_chain = sorted(set(design.scan_flops()) - on_chain)
    stray = [flop for flop in off_chain if not any(fnmatch.fnmatchcase(flop, spare) for spare in spares)]
    if stray:
        problems.append(f"{len(stray)} scan flops are on no chain, the first {stray[0]}")
    return chains, problems, off_chain


def wrapper_text(top, netlist, chains, inputs, outputs):
    """Chain table and a wrapper of the netlist with the bench's ports."""
    chain_count = len(chains)
    controls = CLOCKS + ("rst_core_n", "rst_mac_n", "rst_ring_n", "scan_en", "test_mode")
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverting = ", ".join("1'b1" if chain["inversions"] % 2 else "1'b0" for chain in chains)
    clocks = ", ".join(CLOCK_NAMES[chain["clock"]] for chain in chains)
    lines = [f"// Generated by scripts/scan_shift.py from {Path(netlist).name}. Do not edit.",
             "",
             "package scan_shift_chains_pkg;",
             "  localparam int CLOCK_CORE = 0;",
             "  localparam int CLOCK_MAC = 1;",
             "  localparam int CLOCK_RING = 2;",
             f"  localparam int CHAINS = {chain_count};",
             f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};",
             f"  localparam bit INVERTING [CHAINS] = '{{{inverting}}};",
             f"  localparam int CLOCK [CHAINS] = '{{{clocks}}};",
             "endpackage",
             "",
             "module scan_shift_dut",
             "  import scan_shift_chains_pkg::*;",
             "(",
             ",\n".join([f"  input logic {name}" for name in controls]
                        + ["  input logic [CHAINS-1:0] scan_in", "  output logic [CHAINS-1:0] scan_out"]),
             ");",
             "",
             "  // Functional inputs held low",
             f"  {top} netlist ("]
    connections = []
    for name, _ in inputs:
        connections.append(f"    .{name}({name})" if name in controls + ("scan_in",) else f"    .{name}('0)")
    for name, _ in outputs:
        connections.append(f"    .{name}({name})" if name == "scan_out" else f"    .{name}()")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    return "\n".join(lines)


def compare_stitch_report(path, chains):
    """The router's stitching report against the traced chains."""
    problems = []
    rows = 0
    for line in Path(path).read_text().splitlines()[1:]:
        match = re.match(r"^(\d+)\s+(\S+)\s+(\d+)\s+(\S+) / (\S+)$", line.strip())
        if not match:
            if line.strip():
                problems.append(f"stitch report: cannot read '{line.strip()}'")
            continue
        rows += 1
        index, clock, count = int(match.group(1)), match.group(2), int(match.group(3))
        first, last = (name.replace("\\", "") for name in match.group(4, 5))
        chain = chains[index] if index < len(chains) else None
        if chain is None:
            problems.append(f"stitch report: chain {index} was not traced")
            continue
        flops = chain["flops"] or [None]
        traced = (chain["clock"], len(chain["flops"]), flops[0], flops[-1])
        if traced != (clock, count, first, last):
            problems.append(f"stitch report: chain {index} is {clock}, {count} flops, {first} / {last}, "
                            f"but traces as {traced[0]}, {traced[1]} flops, {traced[2]} / {traced[3]}")
    if rows == 0:
        problems.append(f"stitch report {path} lists no chain")
    return problems, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="netlist of the level under test")
    parser.add_argument("--top", required=True, help="module under test")
    parser.add_argument("--block", action="append", default=[], metavar="NETLIST",
                        help="netlist of a partition that the top instantiates")
    parser.add_argument("--kit-models", nargs="+", required=True, help="the platform's cell model files")
    parser.add_argument("--macro-models", nargs="*", default=[], help="the project's macro and clock gate models")
    parser.add_argument("--out", required=True, help="build folder for the bench, cell models and chain report")
    parser.add_argument("--chain-clocks", nargs="+", metavar="CLOCK",
                        help="clock port that each chain must have, chain 0 first")
    parser.add_argument("--spares", nargs="*", default=[], metavar="PATTERN",
                        help="names of spare scan flops that may stay off the chains")
    parser.add_argument("--stitch-report", help="the router's scan stitching report of this level")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        modules = parse_netlist(args.netlist)
        block_modules = {}
        for block_path in args.block:
            block_modules.update(parse_netlist(block_path))
        if args.top not in modules:
            raise NetlistError(f"{args.netlist} has no module {args.top}")

        directions = {}
        skip = set()
        for model in args.macro_models:
            found = model_ports(Path(model).read_text())
            directions.update(found)
            skip.update(found)
        masters = {master for module in list(modules.values()) + list(block_modules.values())
                   for master, _, _ in module.instances}
        masters -= set(modules) | set(block_modules)
        directions.update(write_cell_models(args.kit_models, masters, skip, out / "cells.v"))

        blocks = {}
        for name, module in block_modules.items():
            blocks[name] = Design(module, directions, {})
        top = modules[args.top]
        design = Design(top, directions, blocks)
        if "scan_out" not in design.module.directions:
            raise NetlistError(f"{args.top} has no scan_out port")
        chain_count = len(design.port_bits("scan_out"))
        chains, problems, off_chain = trace_all(design, chain_count, args.spares)
        if args.chain_clocks:
            if len(args.chain_clocks) != chain_count:
                raise NetlistError(f"{len(args.chain_clocks)} chain clocks given for {chain_count} chains")
            for index, (chain, clock) in enumerate(zip(chains, args.chain_clocks)):
                if chain is not None and chain["clock"] != clock:
                    problems.append(f"chain {index} is on {chain['clock']}, not on {clock}")
        if args.stitch_report:
            stitch_problems, stitch_rows = compare_stitch_report(args.stitch_report, chains)
            problems += stitch_problems
            print(f"stitch report: {stitch_rows} chains compared, {len(stitch_problems)} differences")
    except (NetlistError, OSError) as error:
        print(f"scan shift: FAIL, {error}", file=sys.stderr)
        return 1

    report = {"top": args.top, "netlist": str(Path(args.netlist).resolve()),
              "blocks": [str(Path(path).resolve()) for path in args.block],
              "chains": [None if chain is None else {
                  "chain": index, "clock": chain["clock"], "length": chain["length"],
                  "inversions": chain["inversions"],
                  "polarity": "inverting" if chain["inversions"] % 2 else "true",
                  "top_flops": len(chain["flops"]),
                  "passes": chain["passes"],
                  "first": chain["flops"][0] if chain["flops"] else None,
                  "last": chain["flops"][-1] if chain["flops"] else None,
                  "flops": chain["flops"],
                  "path_cells": chain["path_cells"]}
                  for index, chain in enumerate(chains)],
              "off_chain_flops": off_chain,
              "problems": problems}
    (out / "chains.json").write_text(json.dumps(report, indent=1) + "\n")
    for index, chain in enumerate(chains):
        if chain is not None:
            print(f"chain {index}: {chain['clock']}, {chain['length']} flops, {chain['inversions']} inversions "
                  f"({'inverting' if chain['inversions'] % 2 else 'true'})")
    print(f"scan flops on no chain at this level: {len(off_chain)}"
          + (f" ({', '.join(off_chain[:10])}{', ...' if len(off_chain) > 10 else ''})" if off_chain else ""))
    if problems:
        for problem in problems:
            print(f"scan shift: FAIL, {problem}", file=sys.stderr)
        return 1

    inputs = [(name, len(design.port_bits(name))) for name in top.ports if top.directions[name] == "input"]
    outputs = [(name, len(design.port_bits(name))) for name in top.ports if top.directions[name] == "output"]
    missing = [name for name in CLOCKS + ("rst_core_n", "rst_mac_n", "rst_ring_n", "scan_en", "test_mode", "scan_in")
               if name not in top.directions]
    if missing:
        print(f"scan shift: FAIL, {args.top} has no port {', '.join(missing)}", file=sys.stderr)
        return 1
    (out / "scan_shift_dut.sv").write_text(wrapper_text(args.top, args.netlist, chains, inputs, outputs))
    return 0


if __name__ == "__main__":
    sys.exit(main())
