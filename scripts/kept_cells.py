#!/usr/bin/env python3
"""Cells and flops of the kept modules in a flat netlist, by instance path."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("prefixes", nargs="+", help="instance path prefixes, one per kept module group")
args = parser.parse_args()

try:
    text = open(args.netlist).read()
except OSError as error:
    sys.exit(f"kept cells: FAIL, {error}")

# Instances only: a cell name, then an instance name, then the pin list.
# Wire declarations carry the same path prefix and must not be counted.
instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+\\?(\S+)\s*\(", re.M)
cells = [(m.group(1), m.group(2)) for m in instance.finditer(text)
         if m.group(1) not in ("module", "wire", "input", "output", "inout", "assign")]
if not cells:
    sys.exit(f"kept cells: FAIL, no instance found in {args.netlist}")

total_cells = 0
total_flops = 0
failed = False
for prefix in args.prefixes:
    group = [master for master, name in cells if name.startswith(prefix)]
    flops = [master for master in group if master.startswith(("DFF", "SDF", "ASYNC"))]
    print(f"{prefix}: {len(group)} cells, {len(flops)} flops")
    if not group:
        print(f"kept cells: FAIL, no instance under {prefix}")
        failed = True
    total_cells += len(group)
    total_flops += len(flops)
print(f"total: {total_cells} cells, {total_flops} flops")
sys.exit(1 if failed else 0)
