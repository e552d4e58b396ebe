#!/usr/bin/env python3
"""Writes the DEF pairs for the ECO count test into a folder: a start of
400 cells with two spares, an edit within the limit (five cells added,
three removed, two resized, ten moved, one spare rewired), one with 300
cells moved, and a start cut off inside its components."""

import sys
from pathlib import Path


def write(path, cells, nets, cut=False):
    lines = ["VERSION 5.8 ;", "DESIGN block ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"COMPONENTS {len(cells)} ;"]
    for name, master, x, y in cells:
        lines.append(f"    - {name} {master} + PLACED ( {x} {y} ) N ;")
    if cut:
        Path(path).write_text("\n".join(lines[:-5]) + "\n")
        return
    lines.append("END COMPONENTS")
    lines.append(f"NETS {len(nets)} ;")
    for name, pins in nets:
        lines.append(f"    - {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in pins))
        lines.append("      + ROUTED M2 ( 0 0 ) ( 1000 0 ) ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    start = [(f"cell_{index}", "NAND2x1_ASAP7_75t_L", 1000 * (index % 20), 270 * (index // 20))
             for index in range(400)]
    start += [("spare_0", "INVx2_ASAP7_75t_L", 50000, 0), ("spare_1", "INVx2_ASAP7_75t_L", 52000, 0)]
    start += [(f"FILLER_{index}", "FILLER_ASAP7_75t_L", 60000 + 54 * index, 0) for index in range(20)]
    tie = ("spare_tie_low", [("spare_0", "A"), ("spare_1", "A")])
    write(folder / "start.def", start, [tie])

    edit = [cell for cell in start if cell[0] not in ("cell_0", "cell_1", "cell_2")]
    edit = [(name, "NAND2x2_ASAP7_75t_L" if name in ("cell_3", "cell_4") else master, x, y)
            for name, master, x, y in edit]
    edit = [(name, master, x + 54 if name in {f"cell_{index}" for index in range(10, 20)} else x, y)
            for name, master, x, y in edit]
    edit += [(f"eco_{index}", "AND2x2_ASAP7_75t_L", 70000 + 500 * index, 270) for index in range(5)]
    edit = [cell for cell in edit if not cell[0].startswith("FILLER")]
    edit += [(f"FILLER_new_{index}", "FILLER_ASAP7_75t_L", 80000 + 54 * index, 0) for index in range(7)]
    nets = [("spare_tie_low", [("spare_1", "A")]), ("grant", [("spare_0", "A"), ("eco_0", "B")])]
    write(folder / "within.def", edit, nets)

    moved = [(name, master, x + 216 if name.startswith("cell_") and int(name[5:]) < 300 else x, y)
             for name, master, x, y in start]
    write(folder / "moved.def", moved, [tie])
    write(folder / "cut.def", start, [tie], cut=True)


if __name__ == "__main__":
    main()
