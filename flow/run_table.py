#!/usr/bin/env python3
"""Append one line per stage and mode to the run table, from the stage timing and the layout logs.

Usage: run_table.py LAYOUT_DIR TABLE STAGE...

Setup figures are the slow corner's and hold the fast corner's, both in ps. Overflow and router
violations count from global routing on, and are empty before it. The modes are the flow's timing modes,
PLACE_TIMING_MODES in the environment (flow/flow.mk).
"""

import csv
import os
import re
import sys
from datetime import datetime, timezone
from pathlib import Path

COLUMNS = ["time", "stage", "mode", "wns_ps", "tns_ps", "failing", "hold_ps", "hold_failing", "overflow",
           "drc", "area_um2", "utilization_pct"]


def last_match(pattern, text, what):
    found = re.findall(pattern, text, re.M)
    if not found:
        raise ValueError(f"no {what}")
    return found[-1]


def layout_figures(layout, stage):
    log = (layout / f"{stage}.log").read_text()
    area, utilization = last_match(r"^Design area (\S+) um\^2 (\S+)% utilization", log, f"design area in {stage}.log")
    figures = {"area_um2": area, "utilization_pct": utilization, "overflow": "", "drc": ""}
    if stage == "route":
        global_log = (layout / "global_route.log").read_text()
        figures["overflow"] = last_match(r"^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)", global_log,
                                         "global route congestion total in global_route.log")
        figures["drc"] = last_match(r"^router violations: (\d+)", log, "router violation count in route.log")
    return figures


def timing_figures(layout, stage, mode):
    slow = (layout / f"{stage}_timing_{mode}-slow.tsv").read_text().split("\t")
    fast = (layout / f"{stage}_timing_{mode}-fast.tsv").read_text().split("\t")
    if slow[:2] != [mode, "slow"] or fast[:2] != [mode, "fast"]:
        raise ValueError(f"timing summaries of {stage} {mode} do not name their mode and corner")
    return {"wns_ps": slow[2], "tns_ps": slow[3], "failing": slow[4], "hold_ps": fast[5],
            "hold_failing": fast[6].strip()}


def main(arguments):
    if len(arguments) < 3:
        print(__doc__)
        return 2
    layout, table, stages = Path(arguments[0]), Path(arguments[1]), arguments[2:]
    modes = os.environ.get("PLACE_TIMING_MODES", "").split()
    if not modes:
        print("run table: PLACE_TIMING_MODES names no mode")
        return 1
    stamp = datetime.now(timezone.utc).strftime("%Y-%m-%dT%H:%M")
    rows = []
    try:
        for stage in stages:
            common = layout_figures(layout, stage)
            for mode in modes:
                rows.append({"time": stamp, "stage": stage, "mode": mode, **common,
                             **timing_figures(layout, stage, mode)})
    except (OSError, ValueError, IndexError) as error:
        print(f"run table: {error}")
        return 1

    new = not table.exists()
    table.parent.mkdir(parents=True, exist_ok=True)
    with table.open("a", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS)
        if new:
            writer.writeheader()
        writer.writerows(rows)
    for row in rows:
        print(" ".join(f"{key}={row[key]}" for key in COLUMNS[1:]))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
