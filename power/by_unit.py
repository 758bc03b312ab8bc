#!/usr/bin/env python3
"""Sums the sign-off power check's power/instances.tsv by unit and by macro.

A unit is the first level of the instance name (u_corr, u_tracker and so on); cells that synthesis or layout
named without a unit (clock tree and repair buffers, merged logic) are summed as "(no unit)", clock tree
buffers apart. Macros are listed one by one, with the memory power of power.macro_mw given by --macro-mw.
Usage: power/by_unit.py INSTANCES.tsv [--macro-mw NAME=MW ...]
"""
import argparse
import collections
import csv
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances")
    parser.add_argument("--macro-mw", nargs="*", default=[])
    args = parser.parse_args()
    macro_mw = {}
    for item in args.macro_mw:
        name, value = item.split("=")
        macro_mw[name] = float(value)

    units = collections.defaultdict(lambda: [0.0, 0])
    macros = []
    total = 0.0
    rows = 0
    with open(args.instances, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"by_unit: {args.instances} has the columns {reader.fieldnames}")
        for row in reader:
            rows += 1
            try:
                watts = float(row["total_w"])
            except ValueError:
                sys.exit(f"by_unit: unreadable power for {row['instance']}")
            total += watts
            name, cell = row["instance"], row["cell"]
            if cell.startswith("fakeram"):
                macros.append((name, cell, watts))
                continue
            if name.startswith("clkbuf"):
                unit = "(clock tree)"
            elif "." in name:
                unit = name.split(".")[0]
            else:
                unit = "(no unit)"
            units[unit][0] += watts
            units[unit][1] += 1
    if rows == 0:
        sys.exit(f"by_unit: {args.instances} lists no instance")

    print(f"{'unit':28s} {'cells':>7s} {'mW':>8s}")
    for unit, (watts, count) in sorted(units.items(), key=lambda item: -item[1][0]):
        print(f"{unit:28s} {count:7d} {watts * 1e3:8.2f}")
    macro_views = sum(watts for _, _, watts in macros)
    macro_fixed = sum(macro_mw.get(cell, 0.0) for _, cell, _ in macros)
    print(f"{'macros (views)':28s} {len(macros):7d} {macro_views * 1e3:8.2f}")
    print(f"{'macros (power.macro_mw)':28s} {len(macros):7d} {macro_fixed:8.2f}")
    print(f"{'total':28s} {rows:7d} {total * 1e3 + macro_fixed:8.2f}")
    print()
    print(f"{'macro':48s} {'view mW':>8s}")
    for name, cell, watts in sorted(macros):
        print(f"{name:48s} {watts * 1e3:8.3f}")


if __name__ == "__main__":
    main()
