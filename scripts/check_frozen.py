#!/usr/bin/env python3
"""Frozen macros and power grid between two layouts"""

import argparse
import collections
import re
import sys


class Unparsed(Exception):
    pass


def block_masters(lef_paths):
    masters = set()
    for path in lef_paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 2 and words[0] == "CLASS":
                    if words[1] == "BLOCK":
                        masters.add(name)
                    name = None
    return masters


def section(text, keyword, path):
    match = re.search(r"^\s*%s\s+(\d+)\s*;(.*?)^\s*END\s+%s\b" % (keyword, keyword), text, re.S | re.M)
    if not match:
        raise Unparsed("%s: no %s section" % (path, keyword))
    statements = [s.strip() for s in match.group(2).split(";")]
    statements = [s for s in statements if s]
    if len(statements) != int(match.group(1)):
        raise Unparsed("%s: %s declares %s entries and holds %d" % (path, keyword, match.group(1), len(statements)))
    return statements


def read_layout(path, masters):
    with open(path) as handle:
        text = handle.read()

    # Read the macro instances
    macros = {}
    for statement in section(text, "COMPONENTS", path):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise Unparsed("%s: component not understood: %s" % (path, statement[:80]))
        if words[2] not in masters:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        if not place:
            raise Unparsed("%s: macro %s has no place" % (path, words[1]))
        macros[words[1]] = (words[2], int(place.group(2)), int(place.group(3)), place.group(4))

    # Read the wires and vias of each special net
    grid = {}
    for statement in section(text, "SPECIALNETS", path):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            raise Unparsed("%s: special net not understood: %s" % (path, statement[:80]))
        pieces = re.split(r"\+\s+(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s|\bNEW\s", statement)
        grid[words[1]] = collections.Counter(" ".join(piece.split()) for piece in pieces[1:])
    return macros, grid


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--final", required=True, help="DEF of the changed layout")
    parser.add_argument("--lef", action="append", default=[], help="LEF that defines the macros")
    args = parser.parse_args()

    try:
        masters = block_masters(args.lef)
        if not masters:
            raise Unparsed("no LEF names a block macro")
        print("reading %s" % args.start)
        start_macros, start_grid = read_layout(args.start, masters)
        print("reading %s" % args.final)
        final_macros, final_grid = read_layout(args.final, masters)
    except (OSError, Unparsed) as error:
        print("FAIL  %s" % error)
        return 1

    failures = []
    if not start_macros:
        failures.append("no macro in %s" % args.start)
    if not any(start_grid.values()):
        failures.append("no special wire in %s" % args.start)

    # Compare the macros
    for name, place in sorted(start_macros.items()):
        if name not in final_macros:
            failures.append("macro %s is missing" % name)
        elif final_macros[name] != place:
            failures.append("macro %s moved from %s to %s" % (name, place, final_macros[name]))
    for name in sorted(set(final_macros) - set(start_macros)):
        failures.append("macro %s is new" % name)

    # Compare the special nets
    for net in sorted(set(start_grid) | set(final_grid)):
        before = start_grid.get(net, collections.Counter())
        after = final_grid.get(net, collections.Counter())
        lost = before - after
        gained = after - before
        if lost or gained:
            example = next(iter(lost or gained))
            failures.append("%s: %d shapes lost and %d gained, such as %s %s" % (
                net, sum(lost.values()), sum(gained.values()), "lost" if lost else "gained", example))

    shapes = sum(sum(counter.values()) for counter in start_grid.values())
    print("%d macros and %d special shapes on %d nets compared" % (len(start_macros), shapes, len(start_grid)))
    for failure in failures:
        print("FAIL  %s" % failure)
    if failures:
        return 1
    print("PASS  macros and power grid unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
