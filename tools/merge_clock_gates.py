#!/usr/bin/env python3
"""Copy of a routed netlist with each clock gate copy (NAME_splitN, made by
flow/mdd_decoder/split_clock_gates.tcl) taken out and its gated clock joined
to the original gate's, for the equivalence checker."""

import argparse
import re
import sys

STATEMENT = re.compile(r"^ (\w+) (\\\S+|\S+)\s+\((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((\\\S+ |[^()\s]*)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    text = open(args.netlist).read()

    gates = {}
    buffered = {}
    for match in STATEMENT.finditer(text):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        if master.startswith("ICG"):
            gates[name.lstrip("\\")] = (match, pins)
        elif re.match(r"(BUF|INV|CKINV)", master) and set(pins) == {"A", "Y"}:
            buffered[pins["Y"]] = (pins["A"], master.startswith(("INV", "CKINV")))

    # Layout repair may have buffered an enable on its way to some copies,
    # with buffers or pairs of inverters
    def source(net):
        inverted = False
        while net in buffered:
            net, inverting = buffered[net]
            inverted ^= inverting
        return net, inverted

    joins = {}
    drop = []
    for name, (match, pins) in gates.items():
        split = re.match(r"(.*)_split\d+$", name)
        if not split:
            continue
        original = gates.get(split.group(1))
        if original is None:
            sys.exit(f"merge_clock_gates: {name} has no original {split.group(1)}")
        for pin in ("ENA", "SE"):
            if source(original[1].get(pin)) != source(pins.get(pin)):
                sys.exit(f"merge_clock_gates: {name} has another {pin} than {split.group(1)}")
        joins[pins["GCLK"]] = original[1]["GCLK"]
        drop.append(match)
    if not drop:
        sys.exit("merge_clock_gates: no clock gate copy found")

    pieces = []
    position = 0
    for match in sorted(drop, key=lambda item: item.start()):
        pieces.append(text[position:match.start()])
        position = match.end()
    pieces.append(text[position:])
    text = "".join(pieces)

    def rename(pin):
        net = pin.group(2).strip()
        if net in joins:
            return f".{pin.group(1)}({joins[net]}{' ' if joins[net].startswith(chr(92)) else ''})"
        return pin.group(0)

    text = PIN.sub(rename, text)
    open(args.output, "w").write(text)
    print(f"merge_clock_gates: {len(drop)} copies joined to their originals")


if __name__ == "__main__":
    main()
