#!/usr/bin/env python3
"""Copy of a flat netlist with some output ports turned into wires."""

import argparse
import re
import sys


def strip(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"strip_ports: module {top} not found")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"strip_ports: {', '.join(missing)} not in the port list of {top}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;",
                                 re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"strip_ports: no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    with open(args.output, "w") as result:
        result.write(strip(text, args.top, args.port))


if __name__ == "__main__":
    main()
