#!/usr/bin/env python3
"""Setup endpoints by unit and by how near they are to failing, from the endpoint lists that
flow/stage_timing.tcl writes at the slow corner (report_checks -format end, slack up to 75 ps).

    python3 flow/slack_histogram.py RUN.ends [RUN.ends ...]          one table a file
    python3 flow/slack_histogram.py --self-test DIR                  fails on a bad input, passes on a good one

Each column counts the endpoints whose slack is below the bound (so a column holds those left of it). A line
that is neither a header, a rule nor an endpoint stops the script, as does a file with no endpoint table.
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

BOUNDS = (0.0, 25.0, 50.0, 75.0)
ENDPOINT = re.compile(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((VIOLATED|MET)\)$")
PORT = re.compile(r"^(\S+) \(output\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((VIOLATED|MET)\)$")
HEADERS = (re.compile(r"^(max|min)_delay/(setup|hold) group .+$"), re.compile(r"^\[WARNING "), re.compile(r"^\s*Required Actual$"),
           re.compile(r"^Endpoint\s+Delay\s+Delay\s+Slack$"), re.compile(r"^-+$"), re.compile(r"^$"))

# units: the lane accumulators and products, the group trees, then each top-level instance
CLASSES = (
    (re.compile(r"^u_corr\.g_group\[\d\]\.u_group\.g_lane\[\d\]\.u_lane\.acc_"), "correlator lane accumulators"),
    (re.compile(r"^u_corr\.g_group\[\d\]\.u_group\.g_lane\[\d\]\.u_lane\."), "correlator lane products and inputs"),
    (re.compile(r"^u_corr\.g_group\[\d\]\.u_group\."), "correlator group trees and magnitudes"),
)


def unit_of(endpoint):
    for pattern, name in CLASSES:
        if pattern.match(endpoint):
            return name
    if "." not in endpoint:
        return "output ports"
    return endpoint.split(".")[0]


def read_ends(path):
    """(endpoint, slack) of every line of the endpoint tables."""
    ends = []
    tables = 0
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.rstrip()
        if any(h.match(line) for h in HEADERS):
            tables += line.startswith("Endpoint")
            continue
        match = ENDPOINT.match(line) or PORT.match(line)
        if not match:
            raise SystemExit(f"slack_histogram: {path}:{number}: unread line: {line!r}")
        name = match.group(1)
        slack = float(match.group(match.lastindex - 1))
        ends.append((name.rsplit("/", 1)[0], slack))
    if tables == 0:
        raise SystemExit(f"slack_histogram: {path} holds no endpoint table")
    return ends


def histogram(ends):
    table = {}
    for endpoint, slack in ends:
        row = table.setdefault(unit_of(endpoint), Counter())
        for bound in BOUNDS:
            if slack < bound:
                row[bound] += 1
        row["worst"] = min(row.get("worst", slack), slack)
    return table


def format_table(title, table):
    lines = [title, "", f"{'unit':42} {'worst ps':>9} " + " ".join(f"{'<' + str(int(b)):>7}" for b in BOUNDS)]
    total = Counter()
    for unit, row in sorted(table.items(), key=lambda item: item[1]["worst"]):
        lines.append(f"{unit:42} {row['worst']:9.1f} " + " ".join(f"{row[b]:7d}" for b in BOUNDS))
        for bound in BOUNDS:
            total[bound] += row[bound]
    lines.append(f"{'all':42} {'':9} " + " ".join(f"{total[b]:7d}" for b in BOUNDS))
    return "\n".join(lines)


GOOD = """max_delay/setup group path delay

                                     Required Actual
Endpoint                              Delay  Delay  Slack
---------------------------------------------------------
u_regs.acc_wdata[14]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)  651.7  495.8  55.9 (MET)

[WARNING STA-1010] No common period was found between clocks clk and pclk.
max_delay/setup group clk

                                     Required Actual
Endpoint                              Delay  Delay  Slack
---------------------------------------------------------
u_corr.g_group[3].u_group.g_lane[4].u_lane.acc_q[16]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  868.0  930.3  -62.3 (VIOLATED)
fwd_data[3] (output)  400.0  390.0  10.0 (MET)
"""


def self_test(folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    good = folder / "good.ends"
    good.write_text(GOOD)
    table = histogram(read_ends(good))
    if table["correlator lane accumulators"][0.0] != 1 or table["output ports"][25.0] != 1 \
            or table["u_regs"][50.0] != 0 or table["u_regs"][75.0] != 1:
        raise SystemExit(f"slack_histogram: self-test miscounted {table}")
    for name, text in (("cut.ends", GOOD.replace("(MET)\n", "(MET\n", 1)), ("empty.ends", "")):
        bad = folder / name
        bad.write_text(text)
        try:
            read_ends(bad)
        except SystemExit as failure:
            print(f"slack_histogram: self-test: {name} fails as it should ({failure})")
            continue
        raise SystemExit(f"slack_histogram: self-test: {name} was read")
    print("slack_histogram: self-test passed")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--self-test", metavar="DIR")
    parser.add_argument("ends", nargs="*")
    args = parser.parse_args()
    if args.self_test:
        self_test(args.self_test)
        return
    if not args.ends:
        parser.error("no endpoint list")
    for path in args.ends:
        print(format_table(f"{path}: setup endpoints by slack (ps)", histogram(read_ends(path))))
        print()


if __name__ == "__main__":
    sys.exit(main())
