#!/usr/bin/env python3
"""Holds the routed layout's run-table lines to zero overflow, no router violation and no negative slack.

A miss passes only where signoff/pending lists it (CONFIG:slack for timing, CONFIG:routing for the router,
where CONFIG is sftd_1500 for the 1.5 GHz grade's modes, named *_1500, and sftd for the others). The modes
are the flow's timing modes, PLACE_TIMING_MODES in the environment (flow/flow.mk).
--self-test DIR writes run tables with one fault of each kind and passes only if each is caught.
"""
import argparse
import csv
import os
import sys

MODES = tuple(os.environ.get("PLACE_TIMING_MODES", "").split())


def config_of(mode):
    return "sftd_1500" if mode.endswith("_1500") else "sftd"


def pending_keys(path):
    keys = []
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words and not line.startswith("#"):
                    keys.append(words[0])
    return keys


def listed(keys, prefix):
    return any(key == prefix or key.startswith(prefix + ":") for key in keys)


def check(table, keys):
    """All failures of the last routed lines, as text."""
    with open(table, newline="") as handle:
        rows = [row for row in csv.DictReader(handle) if row["stage"] == "route"]
    last = {}
    for row in rows:
        last[row["mode"]] = row
    failures = []
    if not MODES:
        failures.append("PLACE_TIMING_MODES names no mode")
    for mode in MODES:
        if mode not in last:
            failures.append(f"no routed timing line for mode {mode}")
            continue
        row = last[mode]
        try:
            setup = float(row["wns_ps"])
            hold = float(row["hold_ps"])
            overflow = int(row["overflow"])
            drc = int(row["drc"])
        except (KeyError, ValueError) as error:
            failures.append(f"mode {mode}: unreadable line ({error})")
            continue
        config = config_of(mode)
        if setup < 0 and not listed(keys, f"{config}:slack"):
            failures.append(f"mode {mode}: setup WNS {setup} ps")
        if hold < 0 and not listed(keys, f"{config}:slack"):
            failures.append(f"mode {mode}: hold WNS {hold} ps")
        if (overflow or drc) and not listed(keys, f"{config}:routing"):
            failures.append(f"mode {mode}: overflow {overflow}, router violations {drc}")
    return failures


def self_test(folder):
    if not MODES:
        print("FAIL: PLACE_TIMING_MODES names no mode")
        return 1
    os.makedirs(folder, exist_ok=True)
    header = "time,stage,mode,wns_ps,tns_ps,failing,hold_ps,hold_failing,overflow,drc,area_um2,utilization_pct\n"
    good = {mode: f"t,route,{mode},5.0,0,0,3.0,0,0,0,1,60\n" for mode in MODES}
    first, second, last = MODES[0], MODES[1 % len(MODES)], MODES[-1]
    faults = {
        "setup": good | {first: f"t,route,{first},-2.0,-2,1,3.0,0,0,0,1,60\n"},
        "hold": good | {last: f"t,route,{last},5.0,0,0,-1.0,1,0,0,1,60\n"},
        "drc": good | {second: f"t,route,{second},5.0,0,0,3.0,0,0,4,1,60\n"},
        "missing": {mode: line for mode, line in good.items() if mode != last},
        "unreadable": good | {first: f"t,route,{first},x,0,0,3.0,0,0,0,1,60\n"},
    }
    missed = []
    for name, lines in faults.items():
        path = os.path.join(folder, f"{name}.csv")
        with open(path, "w") as handle:
            handle.write(header + "".join(lines.values()))
        if not check(path, []):
            missed.append(name)
    path = os.path.join(folder, "good.csv")
    with open(path, "w") as handle:
        handle.write(header + "".join(good.values()))
    if check(path, []):
        missed.append("a clean table failed")
    if missed:
        print(f"FAIL: the routed check missed: {', '.join(missed)}")
        return 1
    print(f"self-test: each of {len(faults)} faults was caught")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", nargs="?", help="run table written by flow/run_table.py")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--self-test", metavar="DIR")
    args = parser.parse_args()
    if args.self_test:
        return self_test(args.self_test)
    if not args.table or not os.path.exists(args.table):
        print(f"FAIL: no run table {args.table}")
        return 1
    failures = check(args.table, pending_keys(args.pending))
    for failure in failures:
        print(f"FAIL {failure}")
    if not failures:
        print("routed layout: no overflow, no router violation, no negative slack in any mode")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
