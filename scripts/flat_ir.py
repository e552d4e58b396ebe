#!/usr/bin/env python3
"""Inputs of the flat IR-drop run: the cluster with its partitions' cells and grids copied in.

Sign-off analyses each level on its own, with a partition drawn as one load at
its pins, but the specification's limit holds for the sum of the two drops.
This script writes one DEF of the whole supply network (top grid, every
partition's rails, straps and vias, and every cell that draws power), the
power of each instance, the feed points of the top's configuration and the
kit's layer resistances, for scripts/flat_ir.tcl.
"""

import argparse
import csv
import gzip
import re
import sys
import tomllib
from pathlib import Path

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(\s+-?\d+)?\s*\)")
SECTION = re.compile(r"^(VIAS|COMPONENTS|PINS|SPECIALNETS|NETS|BLOCKAGES|FILLS|GROUPS|REGIONS|NONDEFAULTRULES|PROPERTYDEFINITIONS)\b")
NO_POWER = re.compile(r"\s*- (FILLER|TAP|PHY)")


def read_sections(path):
    """Header lines before the first section, and each section's statements."""
    header, sections, current, statement = [], {}, None, ""
    with open(path) as handle:
        for line in handle:
            if current is None:
                found = SECTION.match(line)
                if found:
                    current = found.group(1)
                    sections[current] = []
                elif not sections:
                    header.append(line)
                continue
            if line.startswith("END " + current):
                if statement.strip():
                    sys.exit(f"{path}: unterminated statement in {current}")
                current = None
                continue
            statement += line
            if line.rstrip().endswith(";"):
                sections[current].append(statement)
                statement = ""
    for needed in ("VIAS", "COMPONENTS", "SPECIALNETS"):
        if needed not in sections:
            sys.exit(f"{path}: no {needed} section")
    return header, sections


def shift(text, dx, dy):
    def moved(found):
        x, y, extension = found.group(1), found.group(2), found.group(3) or ""
        x = x if x == "*" else str(int(x) + dx)
        y = y if y == "*" else str(int(y) + dy)
        return f"( {x} {y}{extension} )"
    return POINT.sub(moved, text)


def statement_name(statement):
    return re.match(r"\s*- (\S+)", statement).group(1)


def partition_origins(components, master):
    origins = {}
    for statement in components:
        found = re.match(r"\s*- (\S+) " + re.escape(master) + r" \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if found:
            if found.group(4) != "N":
                sys.exit(f"{found.group(1)} is placed {found.group(4)}; only N is copied")
            origins[found.group(1)] = (int(found.group(2)), int(found.group(3)))
    if not origins:
        sys.exit(f"no instance of {master} in the top DEF")
    return origins


def write_def(top_def, partition_def, master, out_path):
    top_header, top = read_sections(top_def)
    _, part = read_sections(partition_def)
    origins = partition_origins(top["COMPONENTS"], master)
    via_names = [statement_name(via) for via in part["VIAS"]]
    via_pattern = re.compile(r"(?<=\) )(" + "|".join(re.escape(name) for name in via_names) + r")\b")

    top_cells = [c for c in top["COMPONENTS"]
                 if statement_name(c) not in origins and not NO_POWER.match(c)]
    part_cells = [c for c in part["COMPONENTS"] if not NO_POWER.match(c)]

    with open(out_path, "w") as out:
        out.writelines(line for line in top_header
                       if not re.match(r"^(ROW|TRACKS|GCELLGRID)\b", line))
        out.write(f"VIAS {len(top['VIAS']) + len(part['VIAS'])} ;\n")
        out.writelines(top["VIAS"])
        for via in part["VIAS"]:
            out.write(re.sub(r"^(\s*- )(\S+)", r"\1P_\2", via, count=1))
        out.write("END VIAS\n")

        out.write(f"COMPONENTS {len(top_cells) + len(origins) * len(part_cells)} ;\n")
        out.writelines(top_cells)
        for instance, (dx, dy) in sorted(origins.items()):
            for cell in part_cells:
                cell = re.sub(r"^(\s*- )(\S+)", lambda m: f"{m.group(1)}{instance}/{m.group(2)}", cell, count=1)
                out.write(shift(cell, dx, dy))
        out.write("END COMPONENTS\n")

        top_nets = {statement_name(s): s for s in top["SPECIALNETS"]}
        part_nets = {statement_name(s): s for s in part["SPECIALNETS"]}
        out.write(f"SPECIALNETS {len(top_nets)} ;\n")
        for net, statement in top_nets.items():
            out.write(statement.rstrip().rstrip(";").rstrip() + "\n")
            if net in part_nets:
                body = part_nets[net].rstrip().rstrip(";")
                start = body.find("+ ROUTED")
                if start < 0:
                    sys.exit(f"{partition_def}: {net} has no routed shapes")
                routed = via_pattern.sub(lambda m: "P_" + m.group(1), body[start + len("+ ROUTED"):])
                for instance, (dx, dy) in sorted(origins.items()):
                    out.write("      NEW" + shift(routed, dx, dy).rstrip() + "\n")
            out.write("      ;\n")
        out.write("END SPECIALNETS\nEND DESIGN\n")
    return origins, len(top_cells), len(part_cells)


def read_power(path, macro_mw):
    """Instance power in watts: the sign-off run's table, plus the specification's macro power."""
    watts = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            watts[row["instance"]] = float(row["total_w"]) + macro_mw.get(row["cell"], 0.0) / 1000.0
    if not watts:
        sys.exit(f"{path}: no instances")
    return watts


def tcl_quote(text):
    return "{" + text + "}"


def layer_resistances(setrc_path, tech_lef_path):
    """Sheet resistance of each routing layer and resistance of one cut, in ohms.

    The platform gives kohm per um of a minimum-width wire and kohm per cut;
    a wire's figure times the layer's minimum width is its sheet resistance.
    """
    widths = {}
    layer = None
    with open(tech_lef_path) as handle:
        for line in handle:
            found = re.match(r"\s*LAYER (\S+)\s*$", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*WIDTH ([\d.]+) ;", line)
            if found and layer and layer not in widths:
                widths[layer] = float(found.group(1))
    values = {}
    with open(setrc_path) as handle:
        for line in handle:
            found = re.match(r"set_layer_rc -layer (\S+) -resistance (\S+)", line)
            if found:
                values[found.group(1)] = float(found.group(2)) * 1000.0 * widths[found.group(1)]
            found = re.match(r"set_layer_rc -via (\S+) -resistance (\S+)", line)
            if found:
                values[found.group(1)] = float(found.group(2)) * 1000.0
    for needed in ("M1", "M5", "M6", "M7", "V1", "V5", "V6"):
        if needed not in values:
            sys.exit(f"{setrc_path}: no resistance for {needed}")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--partition-master", default="mdd_decoder")
    parser.add_argument("--top-power", required=True, help="instances.tsv of the top's sign-off run")
    parser.add_argument("--partition-power", required=True, help="instances.tsv of the partition's run")
    parser.add_argument("--partition-limits", required=True, help="limits with the macro power")
    parser.add_argument("--top-config", required=True, help="configuration with the feed points")
    parser.add_argument("--setrc", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True, help="folder for the flat inputs")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    origins, top_count, part_count = write_def(args.top_def, args.partition_def,
                                               args.partition_master, out / "flat.def")

    with open(args.partition_limits, "rb") as handle:
        macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    if not macro_mw:
        sys.exit(f"{args.partition_limits}: no macro power")
    top_watts = read_power(args.top_power, {})
    part_watts = read_power(args.partition_power, macro_mw)
    total = 0.0
    with open(out / "power.tcl", "w") as handle:
        handle.write("set flat_watts [dict create]\n")
        for name, watts in top_watts.items():
            if name in origins or watts == 0.0:
                continue
            handle.write(f"dict set flat_watts {tcl_quote(name)} {watts!r}\n")
            total += watts
        for instance in sorted(origins):
            for name, watts in part_watts.items():
                if watts == 0.0:
                    continue
                handle.write(f"dict set flat_watts {tcl_quote(instance + '/' + name)} {watts!r}\n")
                total += watts

    with open(args.top_config, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    for net in ("VDD", "VSS"):
        if not sources.get(net):
            sys.exit(f"{args.top_config}: no feed points for {net}")
        with open(out / f"sources_{net}.tcl", "w") as handle:
            handle.write("set flat_sources {\n")
            for layer, x, y in sources[net]:
                handle.write(f"  {{{layer} {x} {y}}}\n")
            handle.write("}\n")

    with open(out / "resistance.tcl", "w") as handle:
        handle.write("set flat_resistance {\n")
        for layer, ohms in layer_resistances(args.setrc, args.tech_lef).items():
            handle.write(f"  {layer} {ohms:.4f}\n")
        handle.write("}\n")

    print(f"flat IR inputs: {len(origins)} partitions of {part_count} cells, {top_count} top cells, "
          f"{total * 1000:.1f} mW, feed points VDD {len(sources['VDD'])} VSS {len(sources['VSS'])}")


if __name__ == "__main__":
    main()
