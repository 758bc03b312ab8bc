#!/usr/bin/env python3
"""Gather the placed timing of every mode, from both timers, and hold the gated modes to the slack target.

Usage: place_timing.py LAYOUT_DIR SUMMARY.txt
"""

import os
import sys
from pathlib import Path


def setting(name):
    value = os.environ.get(name)
    if value is None:
        raise SystemExit(f"place_timing: setting {name} is missing (run from make)")
    return value


def worst_path(report):
    """The first full path of a mode's report, from its startpoint to its slack."""
    lines = report.read_text().splitlines() if report.is_file() else []
    start = next((index for index, line in enumerate(lines) if line.startswith("Startpoint:")), None)
    if start is None:
        return []
    end = next((index for index in range(start, len(lines)) if "slack" in lines[index]), len(lines) - 1)
    return lines[start:end + 1]


def read_summary(folder, mode, reader, failures):
    path = folder / f"place_timing_{mode}-{reader}.tsv"
    fields = path.read_text().split() if path.is_file() else []
    if len(fields) != 5 or fields[0] != mode:
        failures.append(f"{mode}: no {reader} timing summary in {path}")
        return None
    return float(fields[1]), float(fields[2]), int(fields[3]), float(fields[4])


def main(arguments):
    if len(arguments) != 2:
        print(__doc__)
        return 2
    folder, target = Path(arguments[0]), Path(arguments[1])
    modes = setting("PLACE_TIMING_MODES").split()
    gated = setting("PLACE_TIMING_GATED").split()
    limit = float(setting("PLACE_WNS_TARGET"))

    failures = []
    rows = {}
    for mode in modes:
        layout = read_summary(folder, mode, "layout", failures)
        signoff = read_summary(folder, mode, "signoff", failures)
        if layout and signoff:
            rows[mode] = {"layout": layout, "signoff": signoff}

    lines = [
        "Placed timing at the slow corner (SS, 0.63 V, 100 C) with ideal clocks, placement parasitics,",
        "5% OCV and the specification's uncertainty, read by the layout tool and by the sign-off timer",
        "(OpenROAD). Hold is before any hold repair. Times in ps.",
        "",
        f"{'':8s} {'layout tool':>28s}   {'sign-off timer':>37s}",
        f"{'mode':8s} {'WNS':>9s} {'TNS':>10s} {'failing':>7s}   {'WNS':>9s} {'TNS':>10s} {'failing':>7s} {'hold':>8s}",
    ]
    for mode, row in rows.items():
        wns, tns, failing, _ = row["layout"]
        signoff_wns, signoff_tns, signoff_failing, hold = row["signoff"]
        lines.append(f"{mode:8s} {wns:9.1f} {tns:10.1f} {failing:7d}   {signoff_wns:9.1f} {signoff_tns:10.1f} "
                     f"{signoff_failing:7d} {hold:8.1f}")
    table_end = len(lines)
    lines.append("")

    # The target holds for the sign-off timer's reading, and a miss in either reading shows its worst path.
    for mode in gated:
        if mode not in rows:
            failures.append(f"{mode}: the target applies, and the mode was not timed")
            continue
        wns = rows[mode]["signoff"][0]
        verdict = "met" if wns >= limit else "missed"
        lines.append(f"{mode}: setup WNS {wns:.1f} ps against a target of {limit:.0f} ps, {verdict}")
        if wns < limit:
            failures.append(f"{mode}: setup WNS {wns:.1f} ps is below {limit:.0f} ps")
    for mode, row in rows.items():
        for reader, title in (("signoff", "sign-off timer"), ("layout", "layout tool")):
            if row[reader][0] < 0:
                lines.append("")
                lines.append(f"Worst setup path in {mode}, {title}:")
                lines.extend(worst_path(folder / f"place_timing_{mode}-{reader}.rpt"))

    target.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[4:table_end]))
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
