#!/usr/bin/env python3
"""Pin order of a level from its final DEF, as CSV."""

import argparse
import csv
import re
import sys


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    pins = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
    if not units or not die or not pins:
        sys.exit(f"pin order: {path} has no UNITS, DIEAREA or PINS section")
    scale = int(units.group(1))
    box = [int(value) / scale for value in die.groups()]
    declared = int(pins.group(1))
    entries = []
    for block in re.split(r"^\s*- ", pins.group(2), flags=re.M)[1:]:
        name = block.split()[0].replace("\\", "")
        direction = re.search(r"\+ DIRECTION (\w+)", block)
        use = re.search(r"\+ USE (\w+)", block)
        layer = re.search(r"\+ LAYER (\w+)", block)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", block)
        if not direction or not layer or not placed:
            sys.exit(f"pin order: pin {name} has no direction, layer or place")
        x, y = (int(value) / scale for value in placed.groups())
        entries.append({
            "pin": name,
            "direction": direction.group(1).lower(),
            "use": use.group(1).lower() if use else "signal",
            "layer": layer.group(1),
            "x_um": x,
            "y_um": y,
        })
    if len(entries) != declared:
        sys.exit(f"pin order: {path} declares {declared} pins and holds {len(entries)}")
    return box, entries


def edge_of(box, x, y):
    x0, y0, x1, y1 = box
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    box, entries = read_def(args.def_file)
    for entry in entries:
        entry["edge"] = edge_of(box, entry["x_um"], entry["y_um"])

    # Along each edge: west to east on south and north, south to north on east and west
    rows = []
    for edge in ("south", "east", "north", "west"):
        on_edge = [entry for entry in entries if entry["edge"] == edge]
        key = "x_um" if edge in ("south", "north") else "y_um"
        on_edge.sort(key=lambda entry: (entry[key], entry["pin"]))
        for order, entry in enumerate(on_edge, 1):
            rows.append(dict(entry, order=order))

    fields = ["pin", "direction", "use", "edge", "layer", "x_um", "y_um", "order"]
    with open(args.out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields)
        writer.writeheader()
        for row in rows:
            writer.writerow({field: (f"{row[field]:.3f}" if field.endswith("_um") else row[field])
                             for field in fields})
    counts = ", ".join(f"{edge} {sum(1 for row in rows if row['edge'] == edge)}"
                       for edge in ("south", "east", "north", "west"))
    print(f"pin order: {len(rows)} pins of {args.def_file} ({counts})")


if __name__ == "__main__":
    main()
