#!/usr/bin/env python3
"""Cells that an ECO added, removed, resized or moved, from the DEF files
before and after it, against the statement of work's limit on added and
moved cells.

Counting rule: a cell counts toward the limit when it is added, moved or
resized. A resized cell counts because its new master is placed again at
its site, like a moved one. A removed cell is listed but does not count,
since it frees sites and adds nothing to place or route. Spare cells whose
pins moved to other nets are listed apart and do not count, since they
neither move nor change master. Filler and decap cells are left out,
because the fill is redone around every edit.
"""

import argparse
import fnmatch
import re
import sys

PHYSICAL = ("FILLER*", "DECAP*")


class DefError(Exception):
    pass


def read_def(path, spare_pattern):
    """Placed components by name (master, x, y, orientation), and the pin
    connections of the spare cells."""
    components = {}
    spare_pins = {}
    section = None
    statement = ""

    def add_net(text):
        match = re.match(r"\s*-\s+(\S+)(.*)", text)
        if not match:
            raise DefError(f"{path}: unread net '{text.strip()[:80]}'")
        net, rest = match.groups()
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0]):
            inst = inst.replace("\\", "")
            if fnmatch.fnmatchcase(inst, spare_pattern):
                spare_pins.setdefault(inst, {})[pin] = net.replace("\\", "")

    try:
        source = open(path)
    except OSError as error:
        raise DefError(str(error))
    with source:
        for line in source:
            stripped = line.strip()
            if section is None:
                if re.match(r"COMPONENTS\s+\d+\s*;", stripped):
                    section = "components"
                elif re.match(r"NETS\s+\d+\s*;", stripped):
                    section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                statement = ""
                continue
            if section == "net wiring":
                if stripped.endswith(";"):
                    section = "nets"
                    text, statement = statement, ""
                    add_net(text)
                continue
            statement += " " + stripped
            if section == "nets" and "+" in stripped and not stripped.endswith(";"):
                # Only the pins before the first '+' matter, not the wiring
                statement = statement.split("+")[0]
                section = "net wiring"
                continue
            if not stripped.endswith(";"):
                continue
            text, statement = statement.split(";")[0], ""
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", text)
                if not match:
                    raise DefError(f"{path}: unread component '{text.strip()[:80]}'")
                name, master, rest = match.groups()
                place = re.search(r"\+\s+(PLACED|FIXED|COVER|LOCKED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
                location = (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None
                components[name.replace("\\", "")] = (master, location)
            elif section == "nets":
                add_net(text)
    if section is not None:
        raise DefError(f"{path}: ends inside a section")
    if not components:
        raise DefError(f"{path}: no COMPONENTS section")
    return components, spare_pins


def physical(master):
    return any(fnmatch.fnmatchcase(master, pattern) for pattern in PHYSICAL)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--limit", type=int, default=250)
    parser.add_argument("--spares", default="spare_*")
    parser.add_argument("--list", action="store_true", help="name every counted cell")
    args = parser.parse_args()

    try:
        before, spares_before = read_def(args.before, args.spares)
        after, spares_after = read_def(args.after, args.spares)
    except DefError as error:
        print(f"eco count: FAIL, {error}")
        sys.exit(1)

    before = {name: entry for name, entry in before.items() if not physical(entry[0])}
    after = {name: entry for name, entry in after.items() if not physical(entry[0])}
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    resized = []
    moved = []
    for name in sorted(set(before) & set(after)):
        if before[name][0] != after[name][0]:
            resized.append(name)
        elif before[name][1] != after[name][1]:
            moved.append(name)
    rewired = sorted(name for name in set(spares_before) | set(spares_after)
                     if name in after and spares_before.get(name) != spares_after.get(name))

    counted = len(added) + len(moved) + len(resized)
    rows = [("added", added), ("removed", removed), ("resized", resized), ("moved", moved),
            ("spares rewired", rewired)]
    for label, names in rows:
        print(f"{label:15s} {len(names):6d}")
        if args.list:
            for name in names:
                print(f"  {name}")
    print(f"added, moved and resized: {counted} (limit {args.limit})")
    if counted > args.limit:
        print("eco count: FAIL, over the limit")
        sys.exit(1)
    print("eco count: PASS")


if __name__ == "__main__":
    main()
