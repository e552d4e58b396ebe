#!/usr/bin/env python3
"""Check a placed partition or cluster against its floorplan and scan rules."""

import argparse
import fnmatch
import json
import math
import os
import re
import sys


class CheckError(Exception):
    pass


# LEF: sizes, pin directions and layer order

def read_lefs(paths):
    sizes = {}
    directions = {}
    layers = []
    for path in paths:
        if not os.path.exists(path):
            raise CheckError(f"LEF file {path} is missing")
        macro = None
        pin = None
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and macro is None and len(words) > 1:
                    layer = words[1]
                elif words[0] == "TYPE" and layer and words[1] == "ROUTING":
                    if layer not in layers:
                        layers.append(layer)
                elif words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if macro and words[1] == macro:
                        macro = None
                    elif pin and words[1] == pin:
                        pin = None
                    elif layer and words[1] == layer:
                        layer = None
    return sizes, directions, layers


# DEF: the sections that the checks read

def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    if not os.path.exists(path):
        raise CheckError(f"DEF file {path} is missing")
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [],
              "special_layers": set(), "units": None, "die": None}
    section = None
    statement = []
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if not stripped:
                continue
            if section is None:
                words = stripped.split()
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(n) for n in re.findall(r"-?\d+", stripped)]
                    design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS"):
                    section = words[0]
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            parse_statement(design, section, text)
    for key in ("units", "die"):
        if design[key] is None:
            raise CheckError(f"DEF has no {key.upper()} line")
    for key in ("components", "pins", "nets"):
        if not design[key]:
            raise CheckError(f"DEF has no {key.upper()} section")
    return design


def parse_statement(design, section, text):
    if section == "COMPONENTS" and text.startswith("-"):
        words = text.split()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        if not placed:
            raise CheckError(f"unplaced component: {text[:80]}")
        design["components"][unescape(words[1])] = {
            "master": words[2], "x": int(placed.group(2)), "y": int(placed.group(3)),
            "orient": placed.group(4)}
    elif section == "PINS" and text.startswith("-"):
        name = unescape(text.split()[1])
        net = re.search(r"\+ NET (\S+)", text)
        layer = re.search(r"\+ LAYER (\S+)", text)
        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        special = "+ SPECIAL" in text or "+ USE POWER" in text or "+ USE GROUND" in text
        design["pins"][name] = {
            "net": unescape(net.group(1)) if net else None,
            "layer": layer.group(1) if layer else None,
            "at": (int(placed.group(2)), int(placed.group(3))) if placed else None,
            "special": special}
    elif section == "NETS" and text.startswith("-"):
        name = unescape(text.split()[1])
        connections = [(unescape(inst), pin) for inst, pin in
                       re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])]
        design["nets"][name] = connections
    elif section == "BLOCKAGES" and "PLACEMENT" in text:
        numbers = [int(n) for n in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)[0]]
        design["blockages"].append(tuple(numbers))
    elif section == "SPECIALNETS":
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED) (\w+)", text):
            design["special_layers"].add(layer)


def read_config(path):
    if not os.path.exists(path):
        raise CheckError(f"flow configuration {path} is missing")
    settings = {}
    with open(path) as config:
        for line in config:
            found = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


# Checks

class Report:
    def __init__(self):
        self.results = []

    def add(self, name, passed, detail):
        self.results.append((name, passed, detail))

    def failed(self):
        return [name for name, passed, _ in self.results if not passed]

    def show(self):
        for name, passed, detail in self.results:
            print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        failed = len(self.failed())
        print(f"{len(self.results) - failed} passed, {failed} failed")


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def check_flow_settings(report, rules, settings):
    wrong = []
    for key, expected in rules["flow"].items():
        if settings.get(key) != expected:
            wrong.append(f"{key}={settings.get(key)!r}, expected {expected!r}")
    report.add("flow_settings", not wrong, "; ".join(wrong) or f"{len(rules['flow'])} settings as required")


def core_box(design, rules):
    units = design["units"]
    margin = round(rules["core_margin_um"] * units)
    x0, y0, x1, y1 = design["die"]
    return (x0 + margin, y0 + margin, x1 - margin, y1 - margin)


def check_outline(report, rules, design):
    x0, y0, x1, y1 = design["die"]
    ratio = (y1 - y0) / (x1 - x0)
    target, tolerance = rules["aspect_ratio"]
    report.add("aspect_ratio", abs(ratio - target) <= tolerance,
               f"height/width {ratio:.3f}, required {target} +/- {tolerance}")


def check_utilization(report, rules, design, sizes):
    units = design["units"]
    x0, y0, x1, y1 = core_box(design, rules)
    core_area = (x1 - x0) * (y1 - y0) / units ** 2
    used = 0.0
    missing = set()
    for component in design["components"].values():
        size = sizes.get(component["master"])
        if size is None:
            missing.add(component["master"])
            continue
        used += size[0] * size[1]
    if missing:
        report.add("utilization", False, f"no LEF size for {sorted(missing)[:5]}")
        return
    share = used / core_area
    low, high = rules["utilization"]
    report.add("utilization", low <= share <= high,
               f"{100 * share:.1f}% of {core_area:.0f} um2, allowed {100 * low:.0f}% to {100 * high:.0f}%")


def macro_box(component, sizes, units):
    width, height = sizes[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"],
            component["x"] + round(width * units), component["y"] + round(height * units))


def check_macro_grid(report, rules, design, sizes):
    grid = rules["macros"]["grid"]
    units = design["units"]
    tolerance = round(rules["edge_tolerance_um"] * units)
    longest = round(grid["max_channel_um"] * units)
    macros = {name: c for name, c in design["components"].items() if c["master"] in rules["macro_masters"]}
    faults = []
    expected = grid["columns"] * grid["rows"]
    if len(macros) != expected or len(grid["order"]) != expected:
        report.add("macros", False, f"{len(macros)} macros, the grid of {grid['columns']} x {grid['rows']} "
                   f"needs {expected} and the rules name {len(grid['order'])}")
        return macros
    boxes = {name: macro_box(c, sizes, units) for name, c in macros.items()}
    by_row = sorted(boxes, key=lambda name: (boxes[name][1], boxes[name][0]))
    rows = [by_row[i:i + grid["columns"]] for i in range(0, expected, grid["columns"])]
    rows = [sorted(row, key=lambda name: boxes[name][0]) for row in rows]
    for row in rows:
        if max(boxes[n][1] for n in row) - min(boxes[n][1] for n in row) > tolerance:
            faults.append(f"row of {row[0]} is not level")
    for column in zip(*rows):
        if max(boxes[n][0] for n in column) - min(boxes[n][0] for n in column) > tolerance:
            faults.append(f"column of {column[0]} is not aligned")
    placed = [name for row in rows for name in row]
    if placed != grid["order"]:
        faults.append(f"order from the south-west is {placed}, expected {grid['order']}")
    for name, component in macros.items():
        if component["orient"] != grid["orientation"]:
            faults.append(f"{name} is {component['orient']}, expected {grid['orientation']}")
    channels = []
    for row in rows:
        channels += [("column", boxes[b][0] - boxes[a][2]) for a, b in zip(row, row[1:])]
    for below, above in zip(rows, rows[1:]):
        channels.append(("row", min(boxes[n][1] for n in above) - max(boxes[n][3] for n in below)))
    for kind, width in channels:
        if width <= 0 or width > longest:
            faults.append(f"{kind} channel of {width / units:.2f} um, allowed above 0 up to {grid['max_channel_um']} um")
    widths = sorted({f"{kind} {width / units:.2f}" for kind, width in channels})
    report.add("macros", not faults, "; ".join(faults[:4]) or
               f"{expected} macros in {grid['rows']} rows of {grid['columns']}, {grid['orientation']}, channels (um) {', '.join(widths)}")
    return macros


def check_macros(report, rules, design, sizes):
    if "grid" in rules["macros"]:
        return check_macro_grid(report, rules, design, sizes)
    units = design["units"]
    core = core_box(design, rules)
    tolerance = round(rules["edge_tolerance_um"] * units)
    macros = {name: c for name, c in design["components"].items() if c["master"] in rules["macro_masters"]}
    faults = []
    walls = {"west": [], "east": [], "south": []}
    for name, component in macros.items():
        box = macro_box(component, sizes, units)
        if abs(box[0] - core[0]) <= tolerance:
            side = "west"
        elif abs(box[2] - core[2]) <= tolerance:
            side = "east"
        elif abs(box[1] - core[1]) <= tolerance:
            side = "south"
        else:
            faults.append(f"{name} touches no core edge")
            continue
        if side == "south" and component["master"] not in rules["macros"]["south"]:
            side = "west" if box[0] - core[0] < core[2] - box[2] else "east"
        walls[side].append((box[1], box[0], name, component))
    for side in ("west", "east"):
        order = [c["master"] for _, _, _, c in sorted(walls[side], key=lambda entry: entry[0])]
        if order != rules["macros"][side]:
            faults.append(f"{side} wall from the south is {order}, expected {rules['macros'][side]}")
        for _, _, name, component in walls[side]:
            if component["orient"] != rules["orientation"][side]:
                faults.append(f"{name} on the {side} wall is {component['orient']}, expected {rules['orientation'][side]}")
    south = sorted(walls["south"], key=lambda entry: entry[1])
    if [c["master"] for _, _, _, c in south] != rules["macros"]["south"]:
        faults.append(f"south edge holds {[c['master'] for _, _, _, c in south]}, expected {rules['macros']['south']}")
    else:
        for (_, _, name, component), facing in zip(south, ("west", "east")):
            if component["orient"] != rules["orientation"][facing]:
                faults.append(f"{name} at the south edge is {component['orient']}, expected {rules['orientation'][facing]}")
    report.add("macros", not faults, "; ".join(faults) or f"{len(macros)} macros on their walls, pins facing the centre")
    return macros


def check_halos(report, rules, design, sizes, macros):
    units = design["units"]
    halo = round(rules["halo_um"] * units)
    boxes = [macro_box(c, sizes, units) for c in macros.values()]
    grown = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in boxes]
    core = core_box(design, rules)
    slack = round(rules["edge_tolerance_um"] * units)
    faults = []
    for box in grown:
        clipped = (max(box[0], core[0]), max(box[1], core[1]), min(box[2], core[2]), min(box[3], core[3]))
        if not any(b[0] <= clipped[0] + slack and b[1] <= clipped[1] + slack
                   and b[2] >= clipped[2] - slack and b[3] >= clipped[3] - slack
                   for b in design["blockages"]):
            faults.append(f"no placement blockage covers the halo at {tuple(v / units for v in clipped)}")
    intruders = 0
    example = None
    for name, component in design["components"].items():
        if name in macros:
            continue
        size = sizes.get(component["master"])
        if size is None:
            continue
        x0, y0 = component["x"], component["y"]
        x1, y1 = x0 + round(size[0] * units), y0 + round(size[1] * units)
        for box in grown:
            if x0 < box[2] and x1 > box[0] and y0 < box[3] and y1 > box[1]:
                intruders += 1
                example = example or name
                break
    if intruders:
        faults.append(f"{intruders} cells inside a macro halo, such as {example}")
    report.add("halos", not faults, "; ".join(faults[:3]) or f"{len(boxes)} halos of {rules['halo_um']} um kept clear")


def check_pins(report, rules, design, layers):
    x0, y0, x1, y1 = design["die"]
    top = layers.index(rules["max_layer"])
    faults = []
    counted = 0
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        side = next((s for s, patterns in rules["pins"].items() if matches(name, patterns)), None)
        if side is None:
            faults.append(f"{name} has no side in the rules")
            continue
        if pin["at"] is None:
            faults.append(f"{name} is not placed")
            continue
        x, y = pin["at"]
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        actual = min(distances, key=distances.get)
        if actual != side:
            faults.append(f"{name} on the {actual} edge, expected {side}")
        if pin["layer"] not in layers or layers.index(pin["layer"]) > top:
            faults.append(f"{name} on layer {pin['layer']}")
        counted += 1
    report.add("pins", not faults, "; ".join(faults[:5]) + (f" and {len(faults) - 5} more" if len(faults) > 5 else "")
               if faults else f"{counted} pins on their edges, {rules['max_layer']} or below")


def check_layers(report, rules, design, layers):
    top = layers.index(rules["max_layer"])
    above = sorted(layer for layer in design["special_layers"] if layer in layers and layers.index(layer) > top)
    if not design["special_layers"]:
        report.add("supply_layers", False, "DEF has no supply wiring")
        return
    report.add("supply_layers", not above,
               f"supply wiring on {sorted(design['special_layers'])}" + (f", above {rules['max_layer']}: {above}" if above else ""))


def drivers_of(design, directions):
    drivers = {}
    sinks = {}
    pin_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                pin_of.setdefault(net, []).append(pin)
                continue
            master = design["components"].get(inst, {}).get("master")
            if directions.get((master, pin)) == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                sinks.setdefault(net, []).append((inst, pin))
    return drivers, sinks, pin_of


def trace_back(design, drivers, pin_of, net, through):
    for _ in range(32):
        if net in pin_of and net not in drivers:
            return pin_of[net][0]
        if net not in drivers:
            return None
        inst, _ = drivers[net]
        master = design["components"][inst]["master"]
        step = next((pin for pattern, pin in through.items() if fnmatch.fnmatchcase(master, pattern)), None)
        if step is None:
            return None
        net = design["pin_nets"].get((inst, step))
        if net is None:
            return None
    return None


def buffered(design, sinks, net, buffers):
    """The net and every net that buffers or inverters repeat it on."""
    found = [net]
    known = {net}
    for each in found:
        for inst, pin in sinks.get(each, []):
            master = design["components"][inst]["master"]
            if pin == "A" and matches(master, buffers):
                repeated = design["pin_nets"].get((inst, "Y"))
                if repeated and repeated not in known:
                    found.append(repeated)
                    known.add(repeated)
    return found


def check_scan(report, rules, design, directions):
    scan = rules["scan"]
    design["pin_nets"] = {(inst, pin): net for net, connections in design["nets"].items()
                          for inst, pin in connections if inst != "PIN"}
    drivers, sinks, pin_of = drivers_of(design, directions)
    through = scan["clock_through"]
    flops = {name for name, c in design["components"].items() if matches(c["master"], [scan["flop"]])
             and not name.startswith(scan["spare_prefix"])}
    plain = [name for name, c in design["components"].items()
             if matches(c["master"], scan["not_allowed"])]
    exempt = [name for name, c in design["components"].items() if matches(c["master"], scan["exempt"])]
    faults = []
    if plain:
        faults.append(f"{len(plain)} flops without scan, such as {plain[0]}")
    if len(exempt) != scan["exempt_count"]:
        faults.append(f"{len(exempt)} asynchronous synchronizer flops, expected {scan['exempt_count']}")
    # A chain may pass through a macro, from one of its scan inputs to the
    # scan output of the same index.
    passing = scan.get("through_macros")
    macros = {name for name, c in design["components"].items() if c["master"] in rules["macro_masters"]}
    pass_in = re.compile(re.escape(passing["in"]) + r"\[(\d+)\]") if passing else None
    seen = set()
    lengths = []
    passed_macros = []
    for chain, clock in enumerate(scan["chain_clocks"]):
        net = design["pins"].get(f"scan_in[{chain}]", {}).get("net")
        order = []
        crossed = []
        for _ in range(len(flops) + len(macros) + 1):
            reach = buffered(design, sinks, net, scan["buffers"])
            loads = [(inst, pin) for each in reach for inst, pin in sinks.get(each, [])
                     if (pin == "SI" and inst in flops) or (pass_in and inst in macros and pass_in.fullmatch(pin))]
            if len(loads) != 1:
                break
            inst, pin = loads[0]
            if inst in macros:
                step = (inst, pass_in.fullmatch(pin).group(1))
                if step in crossed:
                    faults.append(f"chain {chain} loops at {inst}/{pin}")
                    break
                crossed.append(step)
                net = design["pin_nets"].get((inst, f"{passing['out']}[{step[1]}]"))
                continue
            if inst in seen:
                faults.append(f"chain {chain} loops at {inst}")
                break
            seen.add(inst)
            order.append(inst)
            net = design["pin_nets"].get((inst, "QN"))
        ends = any(f"scan_out[{chain}]" in pin_of.get(each, [])
                   for each in buffered(design, sinks, net, scan["buffers"]))
        if (not order and not crossed) or not ends:
            faults.append(f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
            continue
        if passing and len(crossed) != passing["per_chain"][chain]:
            faults.append(f"chain {chain} passes {len(crossed)} macros, expected {passing['per_chain'][chain]}")
        if passing and passing.get("same_index") and any(index != str(chain) for _, index in crossed):
            faults.append(f"chain {chain} enters a macro on another chain's pin")
        passed_macros.append(len(crossed))
        if not order:
            continue
        if matches(order[-1], [scan["first_stage"]]):
            faults.append(f"chain {chain} ends on synchronizer first stage {order[-1]}")
        wrong = [inst for inst in order
                 if trace_back(design, drivers, pin_of, design["pin_nets"].get((inst, "CLK")), through) != clock]
        if wrong:
            faults.append(f"chain {chain} holds {len(wrong)} flops not on {clock}, such as {wrong[0]}")
        lengths.append(len(order))
    left = flops - seen
    if left:
        faults.append(f"{len(left)} scan flops on no chain, such as {sorted(left)[0]}")
    enable_wrong = [inst for inst in flops
                    if trace_back(design, drivers, pin_of, design["pin_nets"].get((inst, "SE")), through) != scan["enable"]]
    if enable_wrong:
        faults.append(f"{len(enable_wrong)} flops whose SE is not driven from {scan['enable']}, such as {enable_wrong[0]}")
    enable_net = design["pins"].get(scan["enable"], {}).get("net")
    fanout = len(sinks.get(enable_net, []))
    if fanout > scan["enable_max_fanout"]:
        faults.append(f"{scan['enable']} drives {fanout} pins directly, no buffer tree")
    if not lengths and not faults:
        faults.append("no chain holds a flop")
    through_text = f", {sum(passed_macros)} macro passes" if passing else ""
    report.add("scan_chains", not faults, "; ".join(faults[:4]) or
               f"{len(passed_macros)} chains, {len(lengths)} of {min(lengths)} to {max(lengths)} flops{through_text}, "
               f"{len(flops)} scan flops, buffered enable")


def check_spares(report, rules, design):
    spare = rules["spares"]
    units = design["units"]
    cells = {name: c for name, c in design["components"].items() if name.startswith(spare["prefix"])}
    flops = [name for name, c in cells.items() if matches(c["master"], [rules["scan"]["flop"]])]
    gates = len([c for c in cells.values() if not matches(c["master"], [rules["scan"]["flop"], spare["tie"]])])
    anchors = [c for name, c in design["components"].items() if fnmatch.fnmatchcase(name, spare["near"])]
    faults = []
    if gates < spare["gates"] or len(flops) < spare["flops"]:
        faults.append(f"{gates} spare gates and {len(flops)} spare flops, expected {spare['gates']} and {spare['flops']}")
    if not anchors:
        faults.append(f"no cell matches {spare['near']}")
    elif cells:
        centre = (sum(c["x"] for c in anchors) / len(anchors), sum(c["y"] for c in anchors) / len(anchors))
        far = [name for name, c in cells.items()
               if math.hypot(c["x"] - centre[0], c["y"] - centre[1]) > spare["within_um"] * units]
        if far:
            faults.append(f"{len(far)} spares more than {spare['within_um']} um from the arbiters, such as {far[0]}")
    report.add("spares", not faults, "; ".join(faults) or f"{gates} gates and {len(flops)} flops beside the arbiters")


def check_taps(report, rules, design, sizes):
    units = design["units"]
    reach = rules["tap_reach_um"] * units
    taps = {}
    for c in design["components"].values():
        if matches(c["master"], [rules["tap_cell"]]):
            taps.setdefault(c["y"], []).append(c["x"])
    if not taps:
        report.add("taps", False, "no tap cell in the layout")
        return
    rows = sorted(taps)
    far = 0
    example = None
    for name, c in design["components"].items():
        size = sizes.get(c["master"])
        if size is None or c["master"] in rules["macro_masters"]:
            continue
        centre = c["x"] + size[0] * units / 2
        nearby = [x for y in rows if abs(y - c["y"]) <= 2 * round(rules["row_height_um"] * units) for x in taps[y]]
        if not nearby or min(abs(x - centre) for x in nearby) > reach:
            far += 1
            example = example or name
    report.add("taps", far == 0, f"{far} cells beyond {rules['tap_reach_um']} um of a tap" +
               (f", such as {example}" if example else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    arguments = parser.parse_args()

    report = Report()
    try:
        with open(arguments.rules) as rules_file:
            rules = json.load(rules_file)
        flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        lefs = [path.replace("$FLOW_HOME", flow_home) for path in rules["lefs"]]
        sizes, directions, layers = read_lefs(lefs)
        settings = read_config(arguments.config)
        design = read_def(arguments.def_file)
        check_flow_settings(report, rules, settings)
        check_outline(report, rules, design)
        check_utilization(report, rules, design, sizes)
        macros = check_macros(report, rules, design, sizes)
        check_halos(report, rules, design, sizes, macros)
        check_pins(report, rules, design, layers)
        check_layers(report, rules, design, layers)
        check_scan(report, rules, design, directions)
        check_spares(report, rules, design)
        check_taps(report, rules, design, sizes)
    except (CheckError, KeyError, ValueError, IndexError, OSError) as error:
        report.add("input", False, f"{type(error).__name__}: {error}")
    report.show()
    return 1 if report.failed() else 0


if __name__ == "__main__":
    sys.exit(main())
