#!/usr/bin/env python3
"""Timing summary of the levels"""

import argparse
import json
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = (("SS", "slow"), ("TT", "typical"), ("FF", "fast"))
OWN_CORNERS = ("slow", "fast")
SUFFIX = {"a0": "", "b0": "_b0", "c0": "_c0"}

INSERTION = re.compile(r"^(PASS|FAIL)  insertion at (\w+): latest ([-\d.]+) ps at (\S+),")
SKEW = re.compile(r"^(PASS|FAIL)  skew at (\w+): ([-\d.]+) ps \(")
DATA_NETS = re.compile(r"^(?:(?:PASS|FAIL)  )?(\S+): (\d+) data nets (?:from 90 to 120 ps and (\d+) over 120 ps|over (\d+) ps) at SS, "
                       r"worst ([-\d.]+) ps at ([^\s;]+)")


class Missing(Exception):
    pass


def read_report(folder):
    path = folder / "report.json"
    try:
        return json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Missing(f"{path}: {error}")


def figure(report, name, where):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise Missing(f"{where}: no figure {name}")
    return value


def read_timer_facts(path):
    """Endpoint slacks and register clock-pin transitions of one mode and corner."""
    slacks = {"max": [], "min": []}
    clock_slews = []
    try:
        with path.open() as source:
            for line in source:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "slack" and len(fields) >= 5:
                    slacks[fields[1]].append(float(fields[4]))
                elif fields[0] == "register" and len(fields) >= 8:
                    clock_slews.append(float(fields[6]))
    except (OSError, ValueError, KeyError) as error:
        raise Missing(f"{path}: {error}")
    if not slacks["max"] or not slacks["min"]:
        raise Missing(f"{path}: no setup or hold slack section")
    if not clock_slews:
        raise Missing(f"{path}: no register clock pin section")
    return slacks, max(clock_slews)


def read_log(path, pattern, what):
    status = Path(f"{path}.status")
    if not path.exists() or not status.exists():
        raise Missing(f"{path}: {what} log or its exit status is missing")
    found = [pattern.match(line) for line in path.read_text().splitlines()]
    return [match for match in found if match], path.read_text().splitlines()


def own_clock(folder, level, corner):
    path = folder / f"clock-insertion-{level}-{corner}.log"
    insertion, lines = read_log(path, INSERTION, "clock insertion")
    skew = [match for match in (SKEW.match(line) for line in lines) if match]
    if len(insertion) != 1 or len(skew) != 1:
        raise Missing(f"{path}: no insertion or skew line")
    misses = [line[6:] for line in lines if line.startswith("FAIL  ")]
    return float(insertion[0].group(3)), float(skew[0].group(3)), misses


def own_data_transition(folder, level):
    path = folder / f"b0-counts-{level}-slow.log"
    found, _ = read_log(path, DATA_NETS, "data net transition")
    for match in found:
        if match.group(1) == level:
            return float(match.group(5)), match.group(6)
    raise Missing(f"{path}: no data net line of {level}")


def summarize(signoff, checks, level, revision):
    """Rows of one level and revision, its run and the own checks' misses."""
    folder = signoff / f"{level}{SUFFIX[revision]}"
    report = read_report(folder)
    where = str(folder / "report.json")

    # Read the own checks
    own = {corner: own_clock(checks, level, corner) for corner in OWN_CORNERS}
    data, data_net = own_data_transition(checks, level)
    misses = [f"{miss} ({corner} corner)" for corner in OWN_CORNERS for miss in own[corner][2]]

    # Read sign-off's figures and facts of each mode and corner
    rows = []
    for mode in MODES:
        for corner, own_corner in CORNERS:
            setup = figure(report, f"setup_slack_{mode}_{corner}_ns", where) * 1000
            hold = figure(report, f"hold_slack_{mode}_{corner}_ns", where) * 1000
            arrival = figure(report, f"clock_arrival_clk_{mode}_{corner}_ns", where) * 1000
            facts = folder / "timing" / mode / corner / "sta.tsv"
            slacks, clock_slew = read_timer_facts(facts)
            if abs(min(slacks["max"]) * 1000 - setup) > 0.5 or abs(min(slacks["min"]) * 1000 - hold) > 0.5:
                raise Missing(f"{facts}: worst endpoint slack disagrees with {where}")
            setup_total = sum(min(0.0, value) for value in slacks["max"]) * 1000
            hold_total = sum(min(0.0, value) for value in slacks["min"]) * 1000
            insertion, skew = (own[own_corner][:2] if own_corner in own else (None, None))
            rows.append({
                "mode": mode, "corner": corner, "setup": setup, "setup_total": setup_total,
                "hold": hold, "hold_total": hold_total, "data": data if corner == "SS" else None,
                "clock": clock_slew * 1000, "arrival": arrival, "insertion": insertion, "skew": skew,
            })

    inputs = report.get("inputs", {})
    # Take the revision's own layout, since a B0 run also reads the A0 layout it started from
    own_build = f"build/{level}{SUFFIX[revision]}/"
    layout = next((digest for name, digest in inputs.items()
                   if name.startswith(own_build) and name.endswith("6_final.def")), None)
    if layout is None:
        raise Missing(f"{where}: no final DEF among its inputs")
    run = {"verdict": report.get("verdict", "unknown"), "version": report.get("version", "unknown"),
           "layout": layout[:12], "data_net": data_net}
    return rows, run, misses


def number(value):
    return "--" if value is None else f"{value:+.1f}" if value < 0 else f"{value:.1f}"


def table(rows):
    heads = [["revision", "mode", "corner", "setup", "setup", "hold", "hold", "data", "clock", "mean", "insertion",
              "skew"],
             ["", "", "", "WNS", "TNS", "WNS", "TNS", "transition", "transition", "arrival", "", ""]]
    body = [[revision.upper(), row["mode"], row["corner"]] + [number(row[key]) for key in (
        "setup", "setup_total", "hold", "hold_total", "data", "clock", "arrival", "insertion", "skew")]
        for revision, row in rows]
    widths = [max(len(line[column]) for line in heads + body) for column in range(len(heads[0]))]
    rule = "  ".join("=" * width for width in widths)
    render = lambda cells: "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule] + [render(line) for line in heads] + [rule] + [render(line) for line in body] + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", type=Path, required=True, help="folder of the whole sign-off runs")
    parser.add_argument("--checks", action="append", required=True, metavar="REVISION=FOLDER",
                        help="own checks' logs of a revision")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--revision-levels", action="append", default=[], metavar="REVISION=LEVEL,LEVEL",
                        help="the levels that a revision builds anew; the others serve it unchanged from --reuse")
    parser.add_argument("--reuse", action="append", default=[], metavar="REVISION=REVISION",
                        help="the revision whose levels serve a revision where it builds no level of its own")
    parser.add_argument("--output", type=Path, required=True)
    arguments = parser.parse_args()
    checks = dict(entry.split("=", 1) for entry in arguments.checks)
    if set(checks) - set(SUFFIX):
        sys.exit(f"timing_summary: unknown revision in {arguments.checks}")
    own_levels = {revision: list(arguments.levels) for revision in checks}
    for entry in arguments.revision_levels:
        revision, names = entry.split("=", 1)
        if revision not in checks or set(names.split(",")) - set(arguments.levels):
            sys.exit(f"timing_summary: unknown revision or level in {entry}")
        own_levels[revision] = names.split(",")
    reuse = dict(entry.split("=", 1) for entry in arguments.reuse)
    for revision in checks:
        if own_levels[revision] != list(arguments.levels) and reuse.get(revision) not in checks:
            sys.exit(f"timing_summary: {revision} builds only {own_levels[revision]} and names no revision to reuse")

    # Find which revisions were run
    # A revision with no sign-off report of any level was not run, and is
    # stated so. Once any level has one, every figure of every level must be
    # found.
    ran = {revision: [level for level in own_levels[revision]
                      if (arguments.signoff / f"{level}{SUFFIX[revision]}" / "report.json").exists()]
           for revision in checks}
    failed = False
    summaries = {}
    for revision in checks:
        if not ran[revision]:
            print(f"{revision.upper()}: no level has a sign-off run, so it was not run", flush=True)
            continue
        for level in own_levels[revision]:
            try:
                summaries[(level, revision)] = summarize(arguments.signoff, Path(checks[revision]), level, revision)
                print(f"PASS  {level} {revision.upper()}: every figure found", flush=True)
            except Missing as error:
                print(f"FAIL  {level} {revision.upper()}: {error}", flush=True)
                failed = True
    if failed:
        print("timing summary not written: figures are missing", flush=True)
        return 1

    # Write the summary
    done = [revision for revision in checks if ran[revision]]
    not_run = [revision.upper() for revision in checks if not ran[revision]]
    lines = [f".. Generated by scripts/timing_summary.py (make timing-summary) from the whole sign-off runs "
             f"of {', '.join(revision.upper() for revision in done)} listed below"
             + (f", with {' and '.join(not_run)} not run." if not_run else "."),
             "", "Timing summary", "==============", ""]
    lines += [
        "Each level is timed on its own final layout. The slacks, the clock transition and the mean arrival",
        "are the whole sign-off run's, with the partitions by their timing views at the top. The clock",
        "transition is the worst at the level's own register clock pins, and the mean arrival is that of",
        "``clk`` at those pins, from which the port budgets count. Insertion, skew and the data transition",
        "come from the project's own checks, which time the levels flat with the functional constraints at",
        "the slow and fast corners, from the level's ``clk`` pin to every flop and SRAM below it. The clock",
        "tree is the same in both modes, so the shift rows repeat the functional insertion and skew. The",
        "data transition is the worst data net of the level at SS. A dash marks a figure that these checks",
        "do not measure at that corner. All figures are in ps. Paths through an SRAM rest on its",
        "typical-only model, so their figures are estimates.",
        "",
    ]
    if not_run:
        lines += [f"{' and '.join(not_run)} has not been run, so this summary holds no figure of it.", ""]
    for revision in done:
        for level in arguments.levels:
            if level not in own_levels[revision]:
                lines += [f"{revision.upper()} builds no {level} of its own: {reuse[revision].upper()}'s serves it "
                          f"unchanged, and its rows are {reuse[revision].upper()}'s.", ""]

    # List the runs
    heads = ["level", "revision", "sign-off", "verdict", "final DEF (SHA-256)", "own checks"]
    body = [[level, revision.upper(), summaries[(level, revision)][1]["version"],
             summaries[(level, revision)][1]["verdict"], summaries[(level, revision)][1]["layout"], checks[revision]]
            for revision in done for level in own_levels[revision]]
    widths = [max(len(line[column]) for line in [heads] + body) for column in range(len(heads))]
    rule = "  ".join("=" * width for width in widths)
    render = lambda cells: "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()
    lines += ["Runs", "----", "", rule, render(heads), rule] + [render(line) for line in body] + [rule, ""]

    for level in arguments.levels:
        rows = [(revision, row) for revision in checks if (level, revision) in summaries
                for row in summaries[(level, revision)][0]]
        lines += [level, "-" * len(level), ""] + table(rows) + [""]
        for revision in checks:
            if (level, revision) not in summaries:
                continue
            run = summaries[(level, revision)][1]
            lines += [f"The worst data net of {revision.upper()} is ``{run['data_net']}``.", ""]
            misses = summaries[(level, revision)][2]
            if misses:
                lines += [f"The own clock check of {revision.upper()} misses these shares:", ""]
                lines += [f"* {miss}" for miss in misses] + [""]
    arguments.output.write_text("\n".join(lines).rstrip() + "\n")
    print(f"wrote {arguments.output}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
