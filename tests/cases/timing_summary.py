#!/usr/bin/env python3
"""Bad inputs of the timing summary"""

import json
import shutil
import sys
from pathlib import Path

LEVEL = "case_level"
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")


def write_complete(root):
    """A whole run and own checks of one small level, with every figure."""
    signoff = root / "signoff" / LEVEL
    checks = root / "checks"
    checks.mkdir(parents=True)

    # Write the sign-off report
    figures = {}
    for mode in MODES:
        for corner in CORNERS:
            figures[f"setup_slack_{mode}_{corner}_ns"] = -0.012
            figures[f"hold_slack_{mode}_{corner}_ns"] = 0.004
            figures[f"clock_arrival_clk_{mode}_{corner}_ns"] = 0.296
    report = {"version": "case", "name": LEVEL, "verdict": "FAIL", "figures": figures,
              "inputs": {f"build/{LEVEL}/results/asap7/{LEVEL}/base/6_final.def": "0" * 64}}
    signoff.mkdir(parents=True)
    (signoff / "report.json").write_text(json.dumps(report, indent=1) + "\n")

    # Write the timer facts of each mode and corner
    for mode in MODES:
        for corner in CORNERS:
            folder = signoff / "timing" / mode / corner
            folder.mkdir(parents=True)
            (folder / "sta.tsv").write_text(
                "slack\tmax\tsetup\t0\t-0.012000\tsecond/D\tfirst/QN\n"
                "slack\tmax\tsetup\t0\t-0.003000\tthird/D\tfirst/QN\n"
                "slack\tmax\tsetup\t0\t0.250000\tfirst/D\tsecond/QN\n"
                "slack\tmin\thold\t0\t0.004000\tsecond/D\tfirst/QN\n"
                "slack\tmin\thold\t0\t0.030000\tthird/D\tfirst/QN\n"
                "register\tfirst/CLK\t0\t0\t1\t0\t0.031000\t0.027000\n"
                "register\tsecond/CLK\t0\t0\t1\t0\t0.034000\t0.029000\n")

    # Write the own checks' logs
    for corner, insertion, skew in (("slow", 301.5, 12.0), ("fast", 160.2, 8.0)):
        log = checks / f"clock-insertion-{LEVEL}-{corner}.log"
        log.write_text(f"PASS  3 sinks clocked (0 SRAMs), 0 without an arrival \n"
                       f"PASS  insertion at {corner}: latest {insertion} ps at second/CLK, at most 595 ps\n"
                       f"PASS  skew at {corner}: {skew} ps (290.0 to 302.0 ps, mean 296.0), at most 100 ps\n")
        Path(f"{log}.status").write_text("0\n")
    log = checks / f"b0-counts-{LEVEL}-slow.log"
    log.write_text(f"{LEVEL}: 1 data nets from 90 to 120 ps and 0 over 120 ps at SS, worst 93.0 ps at net7; "
                   f"the change budget is 0 instances (3% of 3)\n")
    Path(f"{log}.status").write_text("0\n")


def drop_lines(path, start):
    lines = path.read_text().splitlines(keepends=True)
    path.write_text("".join(line for line in lines if not line.startswith(start)))


def main():
    root = Path(sys.argv[1])
    shutil.rmtree(root, ignore_errors=True)

    # Write the complete case, which must pass
    write_complete(root / "complete")

    # Drop the hold section of one corner's timer facts
    write_complete(root / "no_hold_section")
    drop_lines(root / "no_hold_section" / "signoff" / LEVEL / "timing" / "shift" / "TT" / "sta.tsv", "slack\tmin")

    # Drop the skew line of the slow clock check
    write_complete(root / "no_skew_line")
    drop_lines(root / "no_skew_line" / "checks" / f"clock-insertion-{LEVEL}-slow.log", "PASS  skew")

    # Drop one hold figure from the report
    write_complete(root / "no_hold_figure")
    path = root / "no_hold_figure" / "signoff" / LEVEL / "report.json"
    report = json.loads(path.read_text())
    del report["figures"]["hold_slack_func_FF_ns"]
    path.write_text(json.dumps(report, indent=1) + "\n")

    # Leave out the data net check
    write_complete(root / "no_data_check")
    (root / "no_data_check" / "checks" / f"b0-counts-{LEVEL}-slow.log").unlink()

    print(f"wrote the timing summary cases in {root}")


if __name__ == "__main__":
    main()
