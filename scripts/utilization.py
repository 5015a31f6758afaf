#!/usr/bin/env python3
"""Utilization of a partition's placed and routed layouts"""

import argparse
import re
import sys

from layout_files import LayoutError, area, classify, read_def, read_lefs

# Cell classes by the names that each step gives the cells it adds
# Cells that match none of these come from synthesis, scan flops included.
CLASSES = [
    ("taps", lambda name, master: master.startswith("TAPCELL")),
    ("port buffers", lambda name, master: re.match(r"^(input|output)\d+$", name)),
    ("net buffers", lambda name, master: re.match(r"^(rebuffer|split)\d+$", name)),
    ("slew and load buffers", lambda name, master: re.match(r"^load_slew\d+$", name)),
    ("logic rebuilt for setup", lambda name, master: re.match(r"^(remap|clone)\d+$", name)),
    ("clock tree", lambda name, master: re.match(r"^(clkbuf_|sram_clock_\d+_)|_root_\d+_buffer$", name)),
    ("hold buffers", lambda name, master: re.match(r"^hold\d+$", name)),
]
SYNTHESIZED = "synthesized cells"


def union_area(boxes):
    edges = sorted({b[0] for b in boxes} | {b[2] for b in boxes})
    total = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


def cell_class(component):
    for label, test in CLASSES:
        if test(component["name"], component["master"]):
            return label
    return SYNTHESIZED


# Measure one layout: free core, cell area and cells by class
def measure(path, masters):
    design = read_def(path)
    groups = classify(design, masters)
    units = design["units"]
    rows = design["rows"]
    if not rows:
        raise LayoutError(f"{path} has no rows")

    # Take the core from the rows
    heights = sorted({row["y"] for row in rows})
    row_height = min((b - a for a, b in zip(heights, heights[1:])), default=0)
    core = (min(row["x"] for row in rows), heights[0],
            max(row["x"] + row["count"] * row["step"] for row in rows), heights[-1] + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2

    # Block the macros with their halos
    blocked = []
    for macro in groups["macros"]:
        if macro["at"] is None or macro["halo"] is None:
            raise LayoutError(f"{path}: macro {macro['name']} is unplaced or has no halo")
        x, y, orient = macro["at"]
        master = masters[macro["master"]]
        width, height = round(master["width"] * units), round(master["height"] * units)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom, right, top = macro["halo"]
        blocked.append((max(x - left, core[0]), max(y - bottom, core[1]),
                        min(x + width + right, core[2]), min(y + height + top, core[3])))
    blocked_area = union_area(blocked) / units ** 2

    # Add up the cells by class
    classes = {label: [0, 0.0] for label in [SYNTHESIZED] + [label for label, _ in CLASSES]}
    for component in groups["cells"]:
        entry = classes[cell_class(component)]
        entry[0] += 1
        entry[1] += area(component, masters)
    return {
        "name": design["name"],
        "core": tuple(value / units for value in core),
        "core_area": core_area,
        "macros": len(blocked),
        "blocked": blocked_area,
        "free": core_area - blocked_area,
        "cells": len(groups["cells"]),
        "cell_area": sum(entry[1] for entry in classes.values()),
        "classes": classes,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", required=True, help="layout after scan, placement and repair, checked")
    parser.add_argument("--routed", help="final layout, reported beside the placed one")
    parser.add_argument("--lef", action="append", default=[], help="cell and SRAM LEFs")
    parser.add_argument("--target", type=float, required=True, help="planned utilization, as a fraction")
    parser.add_argument("--tolerance", type=float, required=True, help="allowed distance from the target")
    arguments = parser.parse_args()

    # Read both layouts
    stages = [("placed", arguments.placed)]
    if arguments.routed:
        stages.append(("routed", arguments.routed))
    try:
        masters = read_lefs(arguments.lef)
        results = {stage: measure(path, masters) for stage, path in stages}
    except LayoutError as error:
        print(f"FAIL  {error}", flush=True)
        return 1
    placed = results["placed"]
    if any(result["name"] != placed["name"] for result in results.values()):
        print(f"FAIL  the layouts are of different designs: {', '.join(r['name'] for r in results.values())}",
              flush=True)
        return 1
    print(f"{placed['name']}: core {' '.join(f'{value:.3f}' for value in placed['core'])} um, "
          f"{placed['core_area']:.1f} um2, {placed['macros']} macros with their halos block "
          f"{placed['blocked']:.1f} um2", flush=True)
    if placed["free"] <= 0 or placed["cells"] == 0:
        print("FAIL  no free core or no standard cells in the placed layout", flush=True)
        return 1

    # Show the cells by class at each stage
    print(f"{'class':26}" + "".join(f"{stage + ' cells':>14}{'um2':>10}" for stage in results), flush=True)
    for label in placed["classes"]:
        print(f"{label:26}" + "".join(f"{result['classes'][label][0]:14,d}{result['classes'][label][1]:10.1f}"
                                      for result in results.values()), flush=True)
    print(f"{'all cells':26}" + "".join(f"{result['cells']:14,d}{result['cell_area']:10.1f}"
                                        for result in results.values()), flush=True)

    # Check the placed utilization, and report the routed one beside it
    status = 0
    for stage, result in results.items():
        measured = result["cell_area"] / result["free"]
        if stage == "placed":
            ok = abs(measured - arguments.target) <= arguments.tolerance
            status = 0 if ok else 1
            verdict = f"{'PASS' if ok else 'FAIL'} "
            against = f", target {arguments.target:.0%} within {arguments.tolerance:.0%}"
        else:
            verdict = "     "
            against = f", {(measured - arguments.target) * 100:+.1f} points from the target, not checked"
        print(f"{verdict} {stage} utilization {measured:.1%}: {result['cell_area']:.1f} um2 over "
              f"{result['free']:.1f} um2{against}", flush=True)
    return status


if __name__ == "__main__":
    sys.exit(main())
