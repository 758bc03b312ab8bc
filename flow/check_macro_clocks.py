#!/usr/bin/env python3
"""Clock pins of the SRAMs on the routed block, from route_timing_MODE-CORNER.macros.tsv.

Every mode of PLACE_TIMING_MODES at both corners must list the same macros, each with its slew within the
macros' own limit (default_max_transition of their Liberty views). Prints, for each mode and corner, the worst
slew and the skew of each macro's clock against the registers of that clock that launch its inputs (macro
arrival minus register arrival, over all macros). In the modes of --unclocked-modes the timer may reach a macro
clock pin with no clock (scan_en holds the gates open, and the timer passes no edge through a gate whose test
enable is held at 1); there the pin's slew is still held to the limit. Anywhere else a pin without a clock
fails.
--self-test DIR writes tables with a slew over the limit, with a macro missing and with a macro without a clock
in a clocked mode, and passes only if each is caught.
"""
import argparse
import csv
import gzip
import os
import re
import shutil
import sys

FIELDS = ["mode", "corner", "macro", "slew_ps", "arrival_ps", "registers", "register_min_ps", "register_max_ps"]
CORNERS = ("slow", "fast")


def slew_limit_ps(libs):
    limits = []
    for lib in libs:
        opener = gzip.open if lib.endswith(".gz") else open
        with opener(lib, "rt") as handle:
            found = re.search(r"default_max_transition\s*:\s*([0-9.]+)", handle.read())
        if not found:
            raise SystemExit(f"macro clocks: {lib} gives no default_max_transition")
        limits.append(float(found.group(1)) * 1000.0)
    return min(limits)


def read(layout_dir, modes):
    tables = {}
    for mode in modes:
        for corner in CORNERS:
            path = os.path.join(layout_dir, f"route_timing_{mode}-{corner}.macros.tsv")
            if not os.path.exists(path):
                raise SystemExit(f"macro clocks: {path} is missing")
            with open(path, newline="") as handle:
                reader = csv.DictReader(handle, delimiter="\t")
                if reader.fieldnames != FIELDS:
                    raise SystemExit(f"macro clocks: {path} has the columns {reader.fieldnames}")
                rows = list(reader)
            for row in rows:
                try:
                    row["slew_ps"] = float(row["slew_ps"])
                    for key in ("arrival_ps", "register_min_ps", "register_max_ps"):
                        row[key] = None if row[key] == "NA" else float(row[key])
                    row["registers"] = int(row["registers"])
                except ValueError:
                    raise SystemExit(f"macro clocks: {path} has an unreadable line for {row['macro']}")
            tables[(mode, corner)] = rows
    return tables


def check(tables, limit, unclocked_modes=()):
    failures = []
    lines = []
    names = None
    for (mode, corner), rows in tables.items():
        macros = sorted(row["macro"] for row in rows)
        if not macros:
            failures.append(f"{mode} {corner}: no macro listed")
            continue
        if names is None:
            names = macros
        elif macros != names:
            failures.append(f"{mode} {corner}: lists {len(macros)} macros, against {len(names)} elsewhere")
        for row in rows:
            if row["slew_ps"] > limit:
                failures.append(f"{mode} {corner}: {row['macro']} clock slew {row['slew_ps']:.1f} ps, limit {limit:.0f}")
            if row["arrival_ps"] is None:
                if mode not in unclocked_modes:
                    failures.append(f"{mode} {corner}: {row['macro']} has no clock arrival")
            elif row["registers"] == 0 or row["register_min_ps"] is None:
                failures.append(f"{mode} {corner}: {row['macro']} has no launching register of its clock")
        skews = [(row["arrival_ps"] - row["register_max_ps"], row["arrival_ps"] - row["register_min_ps"])
                 for row in rows if row["arrival_ps"] is not None and row["register_min_ps"] is not None]
        worst = max(rows, key=lambda row: row["slew_ps"])
        line = f"{mode:12s} {corner:5s} worst slew {worst['slew_ps']:6.1f} ps ({worst['macro']}), "
        if skews:
            line += (f"macro minus register arrival {min(s[0] for s in skews):+6.1f} to "
                     f"{max(s[1] for s in skews):+6.1f} ps")
        else:
            line += "no clock arrival at any macro in the timer's reading of this mode"
        lines.append(line)
    return failures, lines


def self_test(directory, modes):
    os.makedirs(directory, exist_ok=True)
    rows = [["m", "c", f"u_macro_{n}", "40.0", "330.0", "10", "320.0", "340.0"] for n in range(3)]

    def write(where, modify):
        shutil.rmtree(where, ignore_errors=True)
        os.makedirs(where)
        for mode in modes:
            for corner in CORNERS:
                body = [list(row) for row in rows]
                for row in body:
                    row[0], row[1] = mode, corner
                body = modify(mode, corner, body)
                with open(os.path.join(where, f"route_timing_{mode}-{corner}.macros.tsv"), "w") as handle:
                    handle.write("\t".join(FIELDS) + "\n")
                    handle.writelines("\t".join(row) + "\n" for row in body)

    def slow_slew(mode, corner, body):
        if corner == "slow":
            body[1][3] = "300.0"
        return body

    def missing(mode, corner, body):
        return body[:-1] if corner == "fast" else body

    def unclocked(mode, corner, body):
        if corner == "slow":
            body[0][4], body[0][5], body[0][6], body[0][7] = "NA", "0", "NA", "NA"
        return body

    write(os.path.join(directory, "good"), lambda mode, corner, body: body)
    good, _ = check(read(os.path.join(directory, "good"), modes), 227.0)
    caught = 0
    for name, modify in (("slew", slow_slew), ("missing", missing), ("unclocked", unclocked)):
        write(os.path.join(directory, name), modify)
        failures, _ = check(read(os.path.join(directory, name), modes), 227.0)
        print(f"self-test {name}: {'caught' if failures else 'NOT caught'}")
        caught += bool(failures)
    if good or caught != 3:
        raise SystemExit("macro clocks: self-test failed")
    print("self-test passed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout_dir")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--self-test", metavar="DIR")
    parser.add_argument("--unclocked-modes", nargs="*", default=[])
    args = parser.parse_args()
    modes = os.environ.get("PLACE_TIMING_MODES", "").split()
    if not modes:
        raise SystemExit("macro clocks: PLACE_TIMING_MODES is empty")
    if args.self_test:
        self_test(args.self_test, modes)
        return
    limit = slew_limit_ps(args.libs)
    failures, lines = check(read(args.layout_dir, modes), limit, args.unclocked_modes)
    print(f"SRAM clock pins, slew limit {limit:.0f} ps")
    print("\n".join(lines))
    if failures:
        print("\n".join(failures))
        sys.exit(1)
    print("macro clocks: passed")


if __name__ == "__main__":
    main()
