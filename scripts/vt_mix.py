#!/usr/bin/env python3
"""Share of SLVT standard cells in a placed or routed DEF, against a limit."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--max-slvt-pct", type=float, default=32.0)
args = parser.parse_args()

text = open(args.def_file).read()
section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
if not section:
    sys.exit(f"vt mix: FAIL, no COMPONENTS section in {args.def_file}")

counts = {"L": 0, "SL": 0, "R": 0}
for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M):
    if "TAPCELL" in master or "FILLER" in master or "DECAP" in master:
        continue
    suffix = re.search(r"_ASAP7_75t_(L|SL|R)$", master)
    if suffix:
        counts[suffix.group(1)] += 1

cells = sum(counts.values())
if cells == 0:
    sys.exit("vt mix: FAIL, no standard cell found")
slvt = 100.0 * counts["SL"] / cells
print(f"vt mix: {cells} cells, LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']} ({slvt:.1f}%)")
if slvt > args.max_slvt_pct:
    print(f"vt mix: FAIL, SLVT above {args.max_slvt_pct}% of cells")
    sys.exit(1)
print("vt mix: PASS")
