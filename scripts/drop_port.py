#!/usr/bin/env python3
# ==============================================================================
# drop_port.py    Netlist copy with one output port made internal
# ==============================================================================
"""Copies a flat netlist, turning one output port into a wire of the same width."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("port")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()

    header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        print(f"FAIL no module header in {arguments.netlist}")
        return 1
    ports = [name.strip() for name in header.group(1).split(",")]
    if arguments.port not in ports:
        print(f"FAIL {arguments.port} is not a port of {arguments.netlist}")
        return 1
    ports.remove(arguments.port)
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]

    declaration = re.compile(r"^(\s*)output(\s+(?:\[\d+:\d+\]\s*)?" + re.escape(arguments.port) + r"\s*;)", re.M)
    text, count = declaration.subn(r"\1wire\2", text, count=1)
    if count != 1:
        print(f"FAIL no output declaration of {arguments.port}")
        return 1

    with open(arguments.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
