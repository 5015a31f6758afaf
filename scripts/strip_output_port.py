#!/usr/bin/env python3
"""Copy a flat gate-level netlist without one output port.

The equivalence proof compares a netlist with the RTL with the scan
outputs taken off both, since the RTL ties them low and the layout
stitches the chains to them later. This removes the port from the top
module's header and declarations and leaves the cell pins that drove it
unconnected. With --break CELL=OTHER it also gives the first instance of
CELL the master OTHER, which makes a netlist that the proof must reject.
It stops when the port is not found exactly as expected, so a netlist of
another shape fails here instead of passing unchanged.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="flat netlist from synthesis")
    parser.add_argument("output", help="netlist to write")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--port", required=True, help="output port to remove")
    parser.add_argument("--break", dest="swap", metavar="CELL=OTHER",
                        help="give the first instance of CELL the master OTHER")
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"^module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"strip_output_port: no module {args.top} in {args.netlist}")
    ports = [name.strip() for name in header.group(1).split(",")]
    if ports.count(args.port) != 1:
        sys.exit(f"strip_output_port: port {args.port} is not in the header of {args.top} once")
    kept = ", ".join(name for name in ports if name != args.port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    declaration = re.compile(r"^\s*output\s+(\[\d+:\d+\]\s*)?" + re.escape(args.port) + r"\s*;\s*\n", re.M)
    text, declarations = declaration.subn("", text)
    if declarations != 1:
        sys.exit(f"strip_output_port: {declarations} declarations of {args.port}, expected 1")

    # Pins that drove the port are left open; a continuous assignment to it goes.
    connection = re.compile(r"\(\s*" + re.escape(args.port) + r"(\s*\[\d+\])?\s*\)")
    text, connections = connection.subn("()", text)
    assignment = re.compile(r"^\s*assign\s+" + re.escape(args.port) + r"(\s*\[\d+\])?\s*=.*?;\s*\n", re.M)
    text, assignments = assignment.subn("", text)
    left = len(re.findall(r"\b" + re.escape(args.port) + r"\b", text))
    if left:
        sys.exit(f"strip_output_port: {left} uses of {args.port} left that are neither pins nor assignments")
    print(f"removed {args.port}: {connections} pins left open, {assignments} assignments removed")

    if args.swap:
        cell, _, other = args.swap.partition("=")
        instance = re.compile(r"^(\s*)" + re.escape(cell) + r"(\s+\S+\s*\()", re.M)
        text, swaps = instance.subn(r"\g<1>" + other + r"\g<2>", text, count=1)
        if swaps != 1:
            sys.exit(f"strip_output_port: no instance of {cell} to break")
        print(f"broke the first instance of {cell}: it is now {other}")

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
