#!/usr/bin/env python3
"""Split the static drop of each rail by grid level.

Each run takes the layers from the bumps down to one level as ideal (make ir-study with IR_SHORT), so the
difference between neighbouring runs is the drop that the level adds. The table gives the worst drop of
the whole rail and the drop at the instance that is worst with every layer in place.
"""
import argparse
import concurrent.futures
import csv
import subprocess
import sys
from pathlib import Path

LEVELS = [
    ("bump to M8 (M9, V8, M8)", "M9 V8 M8 Pad V9"),
    ("V7 and M7", "V7 M7"),
    ("V6 and M6", "V6 M6"),
    ("V5 and M5", "V5 M5"),
    ("V4 (stacks onto M4, memory pin vias)", "V4"),
    ("stacks and rails below M4 (V1 to V3, M1 to M3)", "V3 M3 V2 M2 V1 M1"),
]
REMAINDER = "memory M4 pins"


def read_drops(path, supply):
    """Drop in mV at every instance terminal of the voltage file, keyed by instance."""
    drops = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = (supply - volts if supply > 0 else volts) * 1e3
            name = row["Instance"]
            drops[name] = max(drop, drops.get(name, 0.0))
    if not drops:
        raise SystemExit(f"ir_split: no terminal in {path}")
    return drops


def run(make_args, net, shorted, out):
    command = ["make", "-s", "ir-study", f"IR_NET={net}", f"IR_SHORT={shorted}", f"IR_OUT={out}"] + make_args
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"ir_split: {' '.join(command)} failed\n{result.stdout}{result.stderr}")
    return Path(f"{out}.voltage.csv")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the runs")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("make_args", nargs="*", help="settings passed to make ir-study (IR_DEF=..., IR_POWER=...)")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for net in ("VDD", "VSS"):
            shorted = ""
            jobs[(net, 0)] = pool.submit(run, args.make_args, net, "", out / f"{net}_0")
            for index, (_, layers) in enumerate(LEVELS, start=1):
                shorted = f"{shorted} {layers}".strip()
                jobs[(net, index)] = pool.submit(run, args.make_args, net, shorted, out / f"{net}_{index}")
        files = {key: job.result() for key, job in jobs.items()}

    print("| level | VDD worst mV | VDD at its worst cell mV | VSS worst mV | VSS at its worst cell mV |")
    print("|---|---|---|---|---|")
    rows = {}
    for net, supply in (("VDD", 0.7), ("VSS", 0.0)):
        drops = [read_drops(files[(net, index)], supply) for index in range(len(LEVELS) + 1)]
        worst_cell = max(drops[0], key=drops[0].get)
        print(f"{net}: worst terminal at {worst_cell}, {drops[0][worst_cell]:.1f} mV", file=sys.stderr)
        for index in range(len(LEVELS) + 1):
            here = drops[index]
            below = drops[index + 1] if index < len(LEVELS) else None
            worst = max(here.values()) - (max(below.values()) if below else 0.0)
            at_cell = here[worst_cell] - (below[worst_cell] if below else 0.0)
            rows.setdefault(index, []).extend([worst, at_cell])
    names = [name for name, _ in LEVELS] + [REMAINDER]
    for index, name in enumerate(names):
        print(f"| {name} | " + " | ".join(f"{value:.1f}" for value in rows[index]) + " |")
    totals = [sum(rows[index][column] for index in rows) for column in range(4)]
    print("| total | " + " | ".join(f"{value:.1f}" for value in totals) + " |")


if __name__ == "__main__":
    main()
