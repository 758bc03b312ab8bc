#!/usr/bin/env python3
"""Holds the routed layout's west and east port registers beside their pins and near their mean clock arrival.

The specification's Timing budgets count the port budgets from the mean clock arrival at the port registers,
and every register on a port path must lie within 5% of the clock period of that mean, at every corner and
in every mode. The tables come from flow/port_clocks.tcl, one for each of the flow's timing modes
(PLACE_TIMING_MODES) and corners. The distance is from the register's origin to its nearest pin.
--self-test DIR writes tables with one fault of each kind and passes only if each is caught.
"""
import argparse
import csv
import os
import statistics
import sys
from collections import defaultdict

MODES = tuple(os.environ.get("PLACE_TIMING_MODES", "").split())
CORNERS = ("slow", "fast")
SKEW_SHARE = 0.05
COLUMNS = ["mode", "corner", "clock", "period_ps", "register", "arrival_ps", "distance_um"]


def read_table(path, failures):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            failures.append(f"{path}: unexpected header {reader.fieldnames}")
            return rows
        for number, row in enumerate(reader, start=2):
            try:
                rows.append((row["clock"], float(row["period_ps"]), row["register"], float(row["arrival_ps"]),
                             float(row["distance_um"])))
            except (TypeError, ValueError):
                failures.append(f"{path}:{number}: unreadable or unclocked line {row}")
    return rows


def check(folder, stage, distance_limit, lines):
    """All failures of the stage's tables, as text; a summary line per table goes to lines."""
    failures = []
    if not MODES:
        failures.append("PLACE_TIMING_MODES names no mode")
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(folder, f"{stage}_timing_{mode}-{corner}.ports.tsv")
            if not os.path.exists(path):
                failures.append(f"no port register table {path}")
                continue
            rows = read_table(path, failures)
            if not rows:
                failures.append(f"{path}: no port registers")
                continue
            by_clock = defaultdict(list)
            for clock, period, register, arrival, distance in rows:
                by_clock[(clock, period)].append((register, arrival, distance))
                if distance > distance_limit:
                    failures.append(f"{mode} {corner}: {register} lies {distance} um from its pin "
                                    f"(at most {distance_limit})")
            for (clock, period), registers in sorted(by_clock.items()):
                mean = statistics.mean(arrival for _, arrival, _ in registers)
                register, arrival, _ = max(registers, key=lambda item: abs(item[1] - mean))
                limit = SKEW_SHARE * period
                farthest = max(distance for _, _, distance in registers)
                lines.append(f"{mode:11} {corner:5} {clock:5} {len(registers):4} registers, mean {mean:6.1f} ps, "
                             f"worst {arrival - mean:+6.1f} ps (at most {limit:.1f}) at {register}, "
                             f"farthest {farthest:.1f} um from its pin")
                if abs(arrival - mean) > limit:
                    failures.append(f"{mode} {corner} {clock}: {register} clocked {arrival - mean:+.1f} ps from the "
                                    f"mean {mean:.1f} ps (at most {limit:.1f})")
    return failures


def self_test(folder, distance_limit):
    if not MODES:
        print("FAIL: PLACE_TIMING_MODES names no mode")
        return 1
    header = "\t".join(COLUMNS) + "\n"

    def table(mode, corner, arrivals, distances):
        return header + "".join(f"{mode}\t{corner}\tclk\t666.7\tr{index}\t{arrival}\t{distance}\n"
                                for index, (arrival, distance) in enumerate(zip(arrivals, distances)))

    good = [250.0, 260.0, 270.0, 262.0]
    near = [1.0, 2.0, 3.0, 4.0]
    first, last = MODES[0], MODES[-1]
    faults = {
        "skew": {(first, "slow"): table(first, "slow", good + [320.0], near + [1.0])},
        "distance": {(last, "fast"): table(last, "fast", good, near[:-1] + [distance_limit + 1])},
        "missing": {(last, "slow"): None},
        "unreadable": {(first, "fast"): table(first, "fast", good, near).replace("\t262.0\t", "\tNA\t")},
        "empty": {(first, "slow"): header},
    }
    missed = []
    for name, changes in faults.items():
        path = os.path.join(folder, name)
        os.makedirs(path, exist_ok=True)
        for mode in MODES:
            for corner in CORNERS:
                text = changes.get((mode, corner), table(mode, corner, good, near))
                target = os.path.join(path, f"route_timing_{mode}-{corner}.ports.tsv")
                if text is None:
                    if os.path.exists(target):
                        os.remove(target)
                    continue
                with open(target, "w") as handle:
                    handle.write(text)
        if not check(path, "route", distance_limit, []):
            missed.append(name)
    path = os.path.join(folder, "good")
    os.makedirs(path, exist_ok=True)
    for mode in MODES:
        for corner in CORNERS:
            with open(os.path.join(path, f"route_timing_{mode}-{corner}.ports.tsv"), "w") as handle:
                handle.write(table(mode, corner, good, near))
    if check(path, "route", distance_limit, []):
        missed.append("a clean table failed")
    if missed:
        print(f"FAIL: the port register check missed: {', '.join(missed)}")
        return 1
    print(f"self-test: each of {len(faults)} faults was caught")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="layout folder with the stage's timing tables")
    parser.add_argument("--stage", default="route")
    parser.add_argument("--distance", type=float, required=True, help="largest distance from a pin, in um")
    parser.add_argument("--self-test", metavar="DIR")
    args = parser.parse_args()
    if args.self_test:
        return self_test(args.self_test, args.distance)
    lines = []
    failures = check(args.folder, args.stage, args.distance, lines)
    for line in lines:
        print(line)
    for failure in failures:
        print(f"FAIL {failure}")
    if not failures:
        print("port registers: beside their pins and within the skew bar in every mode and corner")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
