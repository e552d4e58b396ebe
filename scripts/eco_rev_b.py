#!/usr/bin/env python3
"""Netlist side of the rev_b ECO of the routed decoder partition: the
arbiter cone of rev_a, the wrapper that rev_b's logic is synthesized in,
and the database edits."""

import argparse
import gzip
import itertools
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

ENGINES = 3
BANKS = 4
TAG_W = 3

ARBITER = re.compile(r"^u_xbar\.g_arbiter\[(\d+)\]\.u_arbiter\.")
POINTER = re.compile(r"\.last\[(\d+)\]")
REQUEST_MESSAGE = "g_engine[{engine}].u_engine.rq_message$"
HEAD = "u_order.head[{bit}]$"
SCAN_PINS = {"SI", "SE"}
SPARE = re.compile(r"^spare_\d+$")
TAP_BUFFER = "BUFx2_ASAP7_75t_L"
FAMILY = re.compile(r"^([A-Z]+[0-9]*?)(x[0-9p]+f?)?_ASAP7_75t_(L|SL|R)$")


class EcoError(Exception):
    pass


# Liberty

def read_liberty(paths):
    """Pin directions, functions and input capacitances of every cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as source:
            for line in source:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), {})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = cell.setdefault(match.group(1), {})
                    continue
                if pin is None:
                    continue
                match = re.match(r"\s*(direction|function|capacitance)\s*:\s*\"?([^\";]*)\"?\s*;", line)
                if match and match.group(1) not in pin:
                    pin[match.group(1)] = match.group(2).strip()
    return cells


def outputs_of(library, master):
    if master not in library:
        raise EcoError(f"cell {master} is in no Liberty file")
    return {pin for pin, data in library[master].items() if data.get("direction") == "output"}


def evaluate(expression, values, mask):
    """A Liberty function on truth tables held as integers."""
    text = expression.replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    text = re.sub(r"!\s*(\w+)", r"(MASK ^ \1)", text)
    text = re.sub(r"!\s*\(", "MASK ^ (", text)
    text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: m.group(1) if m.group(1) == "MASK" else f"v['{m.group(1)}']",
                  text)
    return eval(text, {}, {"v": values, "MASK": mask}) & mask


# Structural Verilog

TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|\S")


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """A flat netlist: instances with their pin connections, and the nets'
    drivers and loads."""

    def __init__(self, path, library):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.instances = {}
        self.ports = {}
        self.assigns = []
        tokens = TOKEN.findall(text)
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ("module", "wire"):
                position = tokens.index(";", position) + 1
            elif token in ("input", "output", "inout"):
                end = tokens.index(";", position)
                declaration = tokens[position + 1:end]
                width = None
                if declaration and declaration[0] == "[":
                    width = (int(declaration[1]), int(declaration[3]))
                    declaration = declaration[5:]
                for name in declaration:
                    if name != ",":
                        self.ports[plain(name)] = (token, width)
                position = end + 1
            elif token == "assign":
                end = tokens.index(";", position)
                self.assigns.append(" ".join(tokens[position + 1:end]))
                position = end + 1
            elif token == "endmodule":
                position += 1
            else:
                master = token
                name = plain(tokens[position + 1])
                if tokens[position + 2] != "(":
                    raise EcoError(f"{path}: cannot read the statement at {master} {name}")
                end = tokens.index(";", position)
                body = tokens[position + 3:end - 1]
                pins = {}
                index = 0
                while index < len(body):
                    if body[index] == ".":
                        pin = body[index + 1]
                        close = body.index(")", index)
                        net = "".join(body[index + 3:close])
                        pins[pin] = plain(net) if net else None
                        index = close + 1
                    else:
                        index += 1
                self.instances[name] = (master, pins)
                position = end + 1
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in list(self.instances.items()):
            if master not in library and not any(pins.values()):
                del self.instances[name]
                continue
            outputs = outputs_of(library, master)
            for pin, net in pins.items():
                if net is None:
                    continue
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


def one_input_buffer(library, master):
    """'A' or '!A' style function of a buffer or inverter, else None."""
    data = library.get(master, {})
    inputs = [pin for pin, item in data.items() if item.get("direction") == "input"]
    outputs = [item for item in data.values() if item.get("direction") == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = outputs[0].get("function", "").replace(" ", "").strip("()")
    if function == inputs[0]:
        return (inputs[0], False)
    if function in (f"!{inputs[0]}", f"!({inputs[0]})"):
        return (inputs[0], True)
    return None


def is_flop(master):
    return master.startswith(("SDF", "DFF", "ASYNC"))


# rev_a arbiter model

def rev_a_first(request, last, mask):
    """rev_a's pick before the block, on truth tables: the lowest request
    above the pointer, else the lowest request. last holds the pointer's
    bits, true polarity."""
    equal = []
    for value in range(1 << len(last)):
        table = mask
        for bit, bit_table in enumerate(last):
            table &= bit_table if value >> bit & 1 else mask ^ bit_table
        equal.append(table)
    upper = []
    for e in range(ENGINES):
        above = 0
        for value in range(e):
            above |= equal[value]
        upper.append(request[e] & above)
    any_upper = upper[0] | upper[1] | upper[2]
    candidates = [(any_upper & upper[e]) | ((mask ^ any_upper) & request[e]) for e in range(ENGINES)]
    taken = 0
    first = []
    for e in range(ENGINES):
        first.append(candidates[e] & (mask ^ taken))
        taken |= candidates[e]
    return first


def analyze_arbiter(netlist, library, bank):
    prefix = f"u_xbar.g_arbiter[{bank}].u_arbiter."
    region = {name for name in netlist.instances if name.startswith(prefix)}
    if not region:
        raise EcoError(f"no cell of arbiter {bank}")
    pointer = {}
    for name in region:
        master, pins = netlist.instances[name]
        if is_flop(master):
            match = POINTER.search(name)
            if not match:
                raise EcoError(f"arbiter {bank}: register {name} is not a pointer bit")
            pointer[int(match.group(1))] = name
    if sorted(pointer) != list(range((ENGINES - 1).bit_length())):
        raise EcoError(f"arbiter {bank}: pointer bits {sorted(pointer)}")
    state_nets = {netlist.instances[name][1]["QN"]: bit for bit, name in pointer.items()}

    # Net before any buffers and inverters
    def root_of(net):
        while net in netlist.driver:
            driver, _ = netlist.driver[net]
            driver_master, driver_pins = netlist.instances[driver]
            buffer = one_input_buffer(library, driver_master)
            if buffer is None:
                break
            net = driver_pins[buffer[0]]
        return net

    def gate_inputs(net):
        driver = netlist.driver.get(net, (None, None))[0]
        if driver is None:
            return None
        master, pins = netlist.instances[driver]
        if is_flop(master):
            return None
        cell = library[master]
        return [pins[pin] for pin, data in cell.items() if data.get("direction") == "input" and pins.get(pin)]

    # Nets that the pointer reaches without passing a register
    reached = set(state_nets)
    frontier = list(state_nets)
    while frontier:
        net = frontier.pop()
        for load, _ in netlist.loads.get(net, []):
            master, pins = netlist.instances[load]
            if is_flop(master):
                continue
            for pin in outputs_of(library, master):
                output = pins.get(pin)
                if output and output not in reached:
                    reached.add(output)
                    frontier.append(output)

    # Inputs of the cone
    # Each input is followed back through buffers and inverters to the net
    # that carries it first. Layout repair can pull gates of the cone out of
    # the arbiter (a NOR of the block and a request, say), so a net that the
    # pointer reaches is followed further back through its gate.
    roots = set()
    seen = set()
    pending = []
    for name in region:
        master, pins = netlist.instances[name]
        outputs = outputs_of(library, master)
        pending += [net for pin, net in pins.items()
                    if net and pin not in outputs and pin not in SCAN_PINS and pin != "CLK"]
    while pending:
        net = root_of(pending.pop())
        if net in seen or net in state_nets:
            continue
        seen.add(net)
        if net in reached:
            inputs = gate_inputs(net)
            if inputs is None:
                raise EcoError(f"arbiter {bank}: {net} depends on the pointer through a register")
            pending += inputs
        else:
            roots.add(net)
    roots = sorted(roots)
    if not ENGINES + 2 <= len(roots) <= ENGINES + 4:
        raise EcoError(f"arbiter {bank}: {len(roots)} inputs ({', '.join(roots)}), expected "
                       f"{ENGINES} requests, the reset and one to three nets of the block")

    # Every net of the cone as a truth table over inputs and pointer
    variables = roots + sorted(state_nets, key=lambda net: state_nets[net])
    count = len(variables)
    size = 1 << count
    mask = (1 << size) - 1
    tables = {}
    for index, net in enumerate(variables):
        tables[net] = sum(1 << row for row in range(size) if row >> index & 1)
    evaluated = set()
    frontier = list(variables)
    while frontier:
        net = frontier.pop()
        for load, _ in netlist.loads.get(net, []):
            if load in evaluated:
                continue
            master, pins = netlist.instances[load]
            if is_flop(master):
                continue
            cell = library[master]
            inputs = {pin: net_name for pin, net_name in pins.items()
                      if cell.get(pin, {}).get("direction") == "input"}
            if not all(net_name in tables for net_name in inputs.values()):
                continue
            values = {pin: tables[net_name] for pin, net_name in inputs.items()}
            for pin, data in cell.items():
                if data.get("direction") == "output" and pins.get(pin):
                    tables[pins[pin]] = evaluate(data["function"], values, mask)
                    frontier.append(pins[pin])
            evaluated.add(load)

    def depends_on_pointer(table):
        for index in range(len(roots), count):
            for row in range(size):
                if not row >> index & 1 and (table >> row & 1) != (table >> (row | 1 << index) & 1):
                    return True
        return False

    dependent = {net for net, table in tables.items() if net not in state_nets and depends_on_pointer(table)}
    removed = set(pointer.values())
    for net in dependent:
        driver = netlist.driver[net][0]
        removed.add(driver)

    # Nets that leave the cone: loads outside it, scan pins apart
    cut = {}
    for net in sorted(dependent | set(state_nets)):
        outside = [(load, pin) for load, pin in netlist.loads.get(net, [])
                   if load not in removed and pin not in SCAN_PINS]
        if outside:
            cut[net] = outside
    pointer_d = {bit: netlist.instances[name][1]["D"] for bit, name in pointer.items()}
    for bit, net in pointer_d.items():
        if net not in tables:
            raise EcoError(f"arbiter {bank}: the next value of pointer bit {bit} is not a function of the inputs")

    # Roles of the inputs
    # Three roots are the requests and one the reset. The block may have
    # been split by layout repair over up to three roots (a bank's drain
    # and the end of the sweep, say), so it is any function of the rest.
    # Every order, polarity and block function is tried against rev_a's
    # arbiter, and exactly one may explain every net that leaves the cone
    # and the pointer's next value.
    root_tables = [tables[net] for net in roots]
    pointer_tables = [mask ^ tables[net] for net in sorted(state_nets, key=lambda net: state_nets[net])]
    matches = []
    for requests in itertools.permutations(range(len(roots)), ENGINES):
        for reset in range(len(roots)):
            if reset in requests:
                continue
            block = [index for index in range(len(roots)) if index not in requests and index != reset]
            minterms = []
            for minterm in range(1 << len(block)):
                table = mask
                for place, index in enumerate(block):
                    table &= root_tables[index] if minterm >> place & 1 else mask ^ root_tables[index]
                minterms.append(table)
            for polarity in itertools.product((0, mask), repeat=ENGINES + 1):
                request = [root_tables[index] ^ polarity[e] for e, index in enumerate(requests)]
                reset_n = root_tables[reset] ^ polarity[ENGINES]
                first = rev_a_first(request, pointer_tables, mask)
                index_bits = [first[1], first[2]]
                for function in range(1 << len(minterms)):
                    blocked = 0
                    for minterm, table in enumerate(minterms):
                        if function >> minterm & 1:
                            blocked |= table
                    grant = [bit & (mask ^ blocked) for bit in first]
                    any_grant = grant[0] | grant[1] | grant[2]
                    following = [(any_grant & index_bits[bit]) | ((mask ^ any_grant) & pointer_tables[bit])
                                 for bit in range(len(pointer_tables))]
                    following[0] &= reset_n
                    following[1] |= mask ^ reset_n
                    if any(tables[pointer_d[bit]] != following[bit] for bit in pointer):
                        continue
                    labels = {}
                    for e in range(ENGINES):
                        labels[("first", e)] = first[e]
                        labels[("grant", e)] = grant[e]
                    functions = {}
                    for net in cut:
                        for (kind, e), table in labels.items():
                            if tables[net] == table:
                                functions[net] = (kind, e, 0)
                            elif tables[net] == mask ^ table:
                                functions[net] = (kind, e, 1)
                        if net not in functions:
                            break
                    else:
                        matches.append((requests, reset, block, polarity, function, functions))
    if len(matches) != 1:
        raise EcoError(f"arbiter {bank}: {len(matches)} readings of the inputs explain the cone, expected one")
    requests, reset, block, polarity, function, functions = matches[0]
    inputs = {}
    for e, index in enumerate(requests):
        inputs[f"request{e}"] = {"net": roots[index], "inverted": int(bool(polarity[e]))}
    inputs["reset_n"] = {"net": roots[reset], "inverted": int(bool(polarity[ENGINES]))}
    inputs["blocked"] = {"nets": [roots[index] for index in block],
                         "minterms": [minterm for minterm in range(1 << len(block)) if function >> minterm & 1]}
    return {
        "bank": bank,
        "removed": sorted(removed),
        "pointer": {str(bit): name for bit, name in pointer.items()},
        "inputs": inputs,
        "cut": {net: {"kind": kind, "engine": e, "inverted": inverted,
                      "loads": [list(load) for load in cut[net]]}
                for net, (kind, e, inverted) in functions.items()},
    }


def find_register(netlist, prefix):
    names = [name for name in netlist.instances if name.startswith(prefix)]
    if len(names) != 1:
        raise EcoError(f"{len(names)} registers named {prefix}*")
    return names[0]


def scan_splices(netlist, removed, library):
    """Kept flops whose scan input came through removed cells, with the net
    that now feeds them."""
    splices = []
    for name, (master, pins) in sorted(netlist.instances.items()):
        if name in removed or "SI" not in pins:
            continue
        net = pins["SI"]
        inversions = 0
        while net in netlist.driver and netlist.driver[net][0] in removed:
            driver, _ = netlist.driver[net]
            driver_master, driver_pins = netlist.instances[driver]
            if is_flop(driver_master):
                net = driver_pins["SI"]
                continue
            buffer = one_input_buffer(library, driver_master)
            if buffer is None:
                raise EcoError(f"scan path into {name} passes the removed gate {driver}")
            inversions += buffer[1]
            net = driver_pins[buffer[0]]
        if net != pins["SI"]:
            splices.append({"instance": name, "net": net, "inversions": inversions})
    return splices


def output_name(kind, bank, engine, inverted):
    return f"{kind}{'_n' if inverted else ''}_{bank}_{engine}"


def write_wrapper(path, arbiters):
    ports = []
    assigns = []
    used = sorted({(entry["kind"], arbiter["bank"], entry["engine"], entry["inverted"])
                   for arbiter in arbiters for entry in arbiter["cut"].values()})
    for kind, bank, engine, inverted in used:
        name = output_name(kind, bank, engine, inverted)
        ports.append(f"  output logic {name}")
        source = f"{kind}[{bank}][{engine}]"
        assigns.append(f"  assign {name} = {'~' if inverted else ''}{source};")
    lines = [
        "// Generated by scripts/eco_rev_b.py analyze: rev_b's arbiters and age order on the",
        "// nets of the routed rev_a partition. Polarity follows the nets (a '_n' input or",
        "// output carries the complement).",
        "module mdd_arbiter_eco",
        "  import mdd_pkg::*;",
        "(",
        "  input  logic [BANKS-1:0][ENGINES-1:0] request_in,",
    ]
    for arbiter in arbiters:
        width = len(arbiter["inputs"]["blocked"]["nets"])
        lines.append(f"  input  logic [{width - 1}:0] block_{arbiter['bank']},")
    lines += [
        "  input  logic [ENGINES-1:0] rq_message_n,",
        "  input  logic [TAG_W-1:0] head_n,",
        ",\n".join(ports),
        ");",
        "",
        "  logic [BANKS-1:0][ENGINES-1:0] request;",
        "  logic [BANKS-1:0] blocked;",
        "  logic [ENGINES-1:0][TAG_W-1:0] rq_tag;",
        "  logic [ENGINE_PAIRS-1:0] older;",
        "  logic [BANKS-1:0][ENGINES-1:0] grant;",
        "  logic [BANKS-1:0][ENGINES-1:0] first;",
        "",
    ]
    for arbiter in arbiters:
        bank = arbiter["bank"]
        for e in range(ENGINES):
            inverted = arbiter["inputs"][f"request{e}"]["inverted"]
            lines.append(f"  assign request[{bank}][{e}] = {'~' if inverted else ''}request_in[{bank}][{e}];")
        block = arbiter["inputs"]["blocked"]
        terms = []
        for minterm in block["minterms"]:
            terms.append("(" + " & ".join(f"{'' if minterm >> bit & 1 else '~'}block_{bank}[{bit}]"
                                         for bit in range(len(block["nets"]))) + ")")
        lines.append(f"  assign blocked[{bank}] = {' | '.join(terms) if terms else chr(39) + '0'};")
    lines += [
        "",
        "  // Engine e holds tag e or e + ENGINES, by its request's message slot",
        "  always_comb begin",
        "    for (int e = 0; e < ENGINES; e++) begin",
        "      rq_tag[e] = rq_message_n[e] ? TAG_W'(e) : TAG_W'(e + ENGINES);",
        "    end",
        "  end",
        "",
        "  mdd_age_order u_age_order (",
        "    .request_tag(rq_tag),",
        "    .head_tag(~head_n),",
        "    .older(older)",
        "  );",
        "",
        "  for (genvar b = 0; b < BANKS; b++) begin : g_arbiter",
        "    mdd_bank_arbiter u_grant (",
        "      .request(request[b]),",
        "      .older(older),",
        "      .blocked(blocked[b]),",
        "      .grant(grant[b])",
        "    );",
        "    mdd_bank_arbiter u_first (",
        "      .request(request[b]),",
        "      .older(older),",
        "      .blocked(1'b0),",
        "      .grant(first[b])",
        "    );",
        "  end",
        "",
    ]
    lines += assigns
    lines += ["", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def analyze(args):
    library = read_liberty(args.liberty)
    netlist = Netlist(args.netlist, library)
    banks = sorted({int(ARBITER.match(name).group(1)) for name in netlist.instances if ARBITER.match(name)})
    if banks != list(range(BANKS)):
        raise EcoError(f"arbiters found for banks {banks}")
    arbiters = [analyze_arbiter(netlist, library, bank) for bank in banks]
    removed = set()
    for arbiter in arbiters:
        removed.update(arbiter["removed"])

    # Cells left without a load
    # Gates that fed only removed cells go too, unless the new logic reads
    # their output (the requests and block signals).
    kept_inputs = set()
    for arbiter in arbiters:
        kept_inputs.update(arbiter["inputs"]["blocked"]["nets"])
        kept_inputs.update(arbiter["inputs"][f"request{e}"]["net"] for e in range(ENGINES))
    dead = set()
    changed = True
    while changed:
        changed = False
        gone = removed | dead
        for net, loads in netlist.loads.items():
            if not loads or net in kept_inputs or net in netlist.ports:
                continue
            if any(load not in gone for load, _ in loads):
                continue
            driver = netlist.driver.get(net, (None, None))[0]
            if driver is None or driver in gone or is_flop(netlist.instances[driver][0]):
                continue
            master, pins = netlist.instances[driver]
            outputs = outputs_of(library, master)
            others = [pins[pin] for pin in outputs if pins.get(pin) and pins[pin] != net]
            if any(any(load not in gone for load, _ in netlist.loads.get(other, [])) for other in others):
                continue
            dead.add(driver)
            changed = True

    registers = {}
    for e in range(ENGINES):
        name = find_register(netlist, REQUEST_MESSAGE.format(engine=e))
        registers[f"rq_message_n[{e}]"] = netlist.instances[name][1]["QN"]
    for bit in range(TAG_W):
        name = find_register(netlist, HEAD.format(bit=bit))
        registers[f"head_n[{bit}]"] = netlist.instances[name][1]["QN"]

    plan = {
        "arbiters": arbiters,
        "dead": sorted(dead),
        "registers": registers,
        "splices": scan_splices(netlist, removed | dead, library),
    }
    Path(args.plan).write_text(json.dumps(plan, indent=1) + "\n")
    write_wrapper(args.wrapper, arbiters)
    for arbiter in arbiters:
        roles = ", ".join(f"{name} {entry['net']}{' (inverted)' if entry['inverted'] else ''}"
                          for name, entry in arbiter["inputs"].items() if name != "blocked")
        block = arbiter["inputs"]["blocked"]
        roles += f", block of {' '.join(block['nets'])} (minterms {block['minterms']})"
        print(f"arbiter {arbiter['bank']}: {len(arbiter['removed'])} cells go, "
              f"{len(arbiter['cut'])} nets to drive anew; {roles}")
    print(f"cells left without a load: {len(dead)}; scan inputs to move: {len(plan['splices'])}")


# Edits

def family(master):
    match = FAMILY.match(master)
    return match.group(1) if match else master


def tcl_name(name):
    return "{" + name + "}"


def edits(args):
    library = read_liberty(args.liberty)
    plan = json.loads(Path(args.plan).read_text())
    netlist = Netlist(args.netlist, library)
    patch = Netlist(args.patch, library)
    if patch.assigns:
        raise EcoError(f"the synthesized wrapper has assignments: {patch.assigns[:3]}")

    # Wrapper ports on rev_a's nets
    port_nets = dict(plan["registers"])
    for arbiter in plan["arbiters"]:
        bank = arbiter["bank"]
        for e in range(ENGINES):
            port_nets[f"request_in[{bank * ENGINES + e}]"] = arbiter["inputs"][f"request{e}"]["net"]
        for bit, net in enumerate(arbiter["inputs"]["blocked"]["nets"]):
            port_nets[f"block_{bank}[{bit}]"] = net
    merged = {}
    for arbiter in plan["arbiters"]:
        by_output = defaultdict(list)
        for net, entry in arbiter["cut"].items():
            by_output[output_name(entry["kind"], arbiter["bank"], entry["engine"], entry["inverted"])].append(
                (len(entry["loads"]), net, entry["loads"]))
        for name, nets in by_output.items():
            nets.sort(key=lambda item: (-item[0], item[1]))
            port_nets[name] = nets[0][1]
            merged[nets[0][1]] = [(net, loads) for _, net, loads in nets[1:]]
    for port, (direction, width) in patch.ports.items():
        bits = [port] if width is None else [f"{port}[{bit}]" for bit in range(min(width), max(width) + 1)]
        for bit in bits:
            if bit not in port_nets:
                raise EcoError(f"wrapper port {bit} has no net in the plan")

    # Spares by family, and the patch's cells on them where one fits
    spares = defaultdict(list)
    for name, (master, pins) in sorted(netlist.instances.items(), key=lambda item: item[0]):
        if SPARE.match(name) and not is_flop(master):
            spares[family(master)].append((name, master))
    for entries in spares.values():
        entries.sort(key=lambda item: int(item[0].split("_")[1]))

    removed = set(plan["dead"])
    for arbiter in plan["arbiters"]:
        removed.update(arbiter["removed"])
    lines = ["# Generated by scripts/eco_rev_b.py edits from the plan and the synthesized wrapper", ""]
    lines.append("set eco_block [ord::get_db_block]")
    lines.append("set eco_db [ord::get_db]")
    lines.append("set eco_new {}")
    lines.append("set eco_rewired {}")
    lines.append("set eco_nets {}")
    lines.append("")

    # Removed cells: their nets are noted for routing before they go
    lines.append("# rev_a's arbiter cone")
    for name in sorted(removed):
        lines.append(f"eco_remove {tcl_name(name)}")
    lines.append("")

    lines.append("# Merged grant nets")
    for kept, others in sorted(merged.items()):
        for net, loads in others:
            for load, pin in loads:
                lines.append(f"eco_connect {tcl_name(load)} {pin} {tcl_name(kept)}")
            lines.append(f"eco_drop_net {tcl_name(net)}")
    lines.append("")

    lines.append("# Scan chains closed over the removed flops")
    for splice in plan["splices"]:
        lines.append(f"eco_connect {tcl_name(splice['instance'])} SI {tcl_name(splice['net'])}")
    lines.append("")

    # The head and request-slot registers lie far from the arbiters and feed
    # critical paths of their own, so each reaches the new logic through a
    # buffer of its own, not through the wire alone. The buffer's output net
    # must not share the cell's name, which a Verilog reader refuses.
    lines.append("# Buffers on the register inputs")
    for port in sorted(plan["registers"]):
        tap = "eco_rev_b_tap_" + re.sub(r"\W+", "_", port).strip("_")
        lines.append(f"eco_create {TAP_BUFFER} {tcl_name(tap)}")
        lines.append(f"eco_connect {tcl_name(tap)} A {tcl_name(port_nets[port])}")
        lines.append(f"eco_connect {tcl_name(tap)} Y {tcl_name(tap + '_out')}")
        port_nets[port] = tap + "_out"
    lines.append("")

    def net_of(net):
        if net in port_nets:
            return port_nets[net]
        return f"eco_rev_b_net{net.strip('_')}"

    used_spares = []
    lines.append("# rev_b's arbiters and age order")
    for name, (master, pins) in sorted(patch.instances.items()):
        entries = spares.get(family(master), [])
        spare_pins = set(library[entries[0][1]]) if entries else set()
        if entries and spare_pins == set(library[master]):
            spare, spare_master = entries.pop(0)
            used_spares.append((spare, spare_master, master))
            lines.append(f"eco_rewire {tcl_name(spare)}")
            target = spare
        else:
            target = f"eco_rev_b{name.strip('_')}" if name.startswith("_") else f"eco_rev_b_{name}"
            lines.append(f"eco_create {master} {tcl_name(target)}")
        for pin, net in sorted(pins.items()):
            if net is None:
                continue
            lines.append(f"eco_connect {tcl_name(target)} {pin} {tcl_name(net_of(net))}")
    lines.append("")
    Path(args.tcl).write_text("\n".join(lines) + "\n")
    new_count = len(patch.instances) - len(used_spares) + len(plan["registers"])
    print(f"wrapper cells: {len(patch.instances)}, new {new_count}, on spares {len(used_spares)}; "
          f"cells removed {len(removed)}; grant nets merged {sum(len(item) for item in merged.values())}; "
          f"scan inputs moved {len(plan['splices'])}")
    for spare, spare_master, master in used_spares:
        print(f"  spare {spare} ({spare_master}) takes a {master}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("analyze")
    first.add_argument("--netlist", required=True)
    first.add_argument("--liberty", nargs="+", required=True)
    first.add_argument("--plan", required=True)
    first.add_argument("--wrapper", required=True)
    second = commands.add_parser("edits")
    second.add_argument("--netlist", required=True)
    second.add_argument("--liberty", nargs="+", required=True)
    second.add_argument("--plan", required=True)
    second.add_argument("--patch", required=True)
    second.add_argument("--tcl", required=True)
    args = parser.parse_args()
    try:
        analyze(args) if args.command == "analyze" else edits(args)
    except (EcoError, OSError, KeyError) as error:
        sys.exit(f"eco_rev_b {args.command}: FAIL, {error}")


if __name__ == "__main__":
    main()
