#!/usr/bin/env python3
"""Utilization of a placed or routed level from its DEF, against its placement rules."""

import argparse
import fnmatch
import json
import os
import re
import sys


class UtilizationError(Exception):
    pass


FILL = ["FILLER*", "DECAP*"]


def read_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.exists(path):
            raise UtilizationError(f"LEF file {path} is missing")
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def read_def(path):
    if not os.path.exists(path):
        raise UtilizationError(f"DEF file {path} is missing")
    design = {"units": None, "die": None, "components": [], "blockages": [], "soft": 0}
    section = None
    statement = ""
    declared = None
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(n) for n in re.findall(r"-?\d+", stripped)]
                    design["die"] = tuple(numbers[:4])
                elif words[0] == "COMPONENTS":
                    section = "COMPONENTS"
                    declared = int(words[1])
                elif words[0] == "BLOCKAGES":
                    section = "BLOCKAGES"
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            text = statement.strip()
            statement = ""
            if section == "COMPONENTS" and text.startswith("-"):
                placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                if not placed:
                    raise UtilizationError(f"unplaced component: {text[:80]}")
                words = text.split()
                design["components"].append((words[1], words[2], int(placed.group(2)),
                                             int(placed.group(3)), placed.group(4)))
            elif section == "BLOCKAGES" and "PLACEMENT" in text:
                rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                if not rect:
                    raise UtilizationError(f"blockage without a rectangle: {text[:80]}")
                # Soft and partial blockages still take cells, so only hard ones count.
                if "+ SOFT" in text or "+ PARTIAL" in text:
                    design["soft"] += 1
                else:
                    design["blockages"].append(tuple(int(n) for n in rect.groups()))
    if design["units"] is None or design["die"] is None:
        raise UtilizationError("DEF has no UNITS or DIEAREA line")
    if declared is None or len(design["components"]) != declared:
        raise UtilizationError(f"DEF declares {declared} components and holds {len(design['components'])}")
    return design


def union_area(rects):
    """Area covered by a set of rectangles, each counted once."""
    xs = sorted({x for r in rects for x in (r[0], r[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= left and r[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def clip(rect, box):
    x0, y0 = max(rect[0], box[0]), max(rect[1], box[1])
    x1, y1 = min(rect[2], box[2]), min(rect[3], box[3])
    return (x0, y0, x1, y1) if x1 > x0 and y1 > y0 else None


def measure(design, sizes, rules):
    units = design["units"]
    margin = round(rules["core_margin_um"] * units)
    x0, y0, x1, y1 = design["die"]
    core = (x0 + margin, y0 + margin, x1 - margin, y1 - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2

    areas = {"logic": 0.0, "tap": 0.0, "fill": 0.0, "macro": 0.0}
    counts = dict.fromkeys(areas, 0)
    taken = []
    missing = set()
    for name, master, x, y, orient in design["components"]:
        size = sizes.get(master)
        if size is None:
            missing.add(master)
            continue
        if master in rules["macro_masters"]:
            kind = "macro"
            width, height = size
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            box = clip((x, y, x + round(width * units), y + round(height * units)), core)
            if box:
                taken.append(box)
        elif fnmatch.fnmatchcase(master, rules["tap_cell"]):
            kind = "tap"
        elif any(fnmatch.fnmatchcase(master, pattern) for pattern in FILL):
            kind = "fill"
        else:
            kind = "logic"
        areas[kind] += size[0] * size[1]
        counts[kind] += 1
    if missing:
        raise UtilizationError(f"no LEF size for {sorted(missing)[:5]}")
    if not counts["logic"]:
        raise UtilizationError("no standard cell in the DEF")

    macro_cover = union_area(taken) / units ** 2
    blocked = [box for box in (clip(r, core) for r in design["blockages"]) if box]
    unusable = union_area(taken + blocked) / units ** 2
    free = core_area - unusable
    if free <= 0:
        raise UtilizationError(f"macros and blockages cover the whole core of {core_area:.0f} um2")
    return {"core": core_area, "macro_cover": macro_cover, "blocked": unusable - macro_cover,
            "free": free, "areas": areas, "counts": counts, "soft": design["soft"]}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rules", required=True, help="placement_rules.json of the level")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as a partition abstract")
    parser.add_argument("--range", nargs=2, type=float, metavar=("LOW", "HIGH"),
                        help="allowed range in place of the rules' own")
    parser.add_argument("--name", default=None)
    arguments = parser.parse_args()
    name = arguments.name or os.path.basename(arguments.def_file)

    try:
        with open(arguments.rules) as rules_file:
            rules = json.load(rules_file)
        flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        lefs = [path.replace("$FLOW_HOME", flow_home) for path in rules["lefs"]] + arguments.lef
        sizes = read_sizes(lefs)
        figures = measure(read_def(arguments.def_file), sizes, rules)
        low, high = arguments.range or rules["utilization"]
    except (UtilizationError, KeyError, ValueError, IndexError, OSError) as error:
        print(f"utilization {name}: FAIL {type(error).__name__}: {error}")
        return 1

    areas, counts = figures["areas"], figures["counts"]
    free = figures["free"]
    print(f"Utilization of {name} ({arguments.def_file})")
    print(f"  core                         {figures['core']:12.1f} um2")
    print(f"  macros                       {figures['macro_cover']:12.1f} um2  {counts['macro']} instances")
    print(f"  hard blockages beyond macros {figures['blocked']:12.1f} um2")
    print(f"  free for standard cells      {free:12.1f} um2")
    if figures["soft"]:
        print(f"  ({figures['soft']} soft or partial blockages count as free)")
    for kind, label in (("logic", "logic cells"), ("tap", "tap cells"), ("fill", "fill and decap")):
        print(f"  {label:28} {areas[kind]:12.1f} um2  {counts[kind]} instances")
    print("Standard-cell density of the free area")
    print(f"  logic                        {100 * areas['logic'] / free:6.1f}%")
    print(f"  logic and taps               {100 * (areas['logic'] + areas['tap']) / free:6.1f}%")
    print(f"  logic, taps and fill         {100 * (areas['logic'] + areas['tap'] + areas['fill']) / free:6.1f}%")

    # The rules' range is of cells and macros over the whole core, as the
    # floorplan is sized, so fill stays out of it.
    share = (areas["logic"] + areas["tap"] + areas["macro"]) / figures["core"]
    verdict = "PASS" if low <= share <= high else "FAIL"
    print(f"utilization {name}: {verdict} {100 * share:.1f}% of the core in cells and macros, "
          f"allowed {100 * low:.0f}% to {100 * high:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
