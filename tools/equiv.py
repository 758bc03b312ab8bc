#!/usr/bin/env python3
"""Equivalence of a synthesized or final netlist with the RTL, by gatesyn's reference and eqcheck.

Usage: equiv.py --netlist NET.v --out FOLDER [--stages FOLDER] [--budget SECONDS]
       equiv.py --self-test --netlist NET.v --out FOLDER
       equiv.py --failing-points POINTS.txt --golden GOLDEN.v --netlist NET.v --out FOLDER [--self-test]

The third form proves a routed netlist against another netlist of the same registers (a resynthesis after a
functional change) register by register, and lists the points that differ. It passes only with at least one
difference, all of them listed.

The libraries and sources come from SLOW_LIBS and RTL_SOURCES (flow/flow.mk). Only exit 0 of eqcheck
passes: 1 is a difference, 2 no answer within the budget, and 3 to 5 a refused input or a tool fault.
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

TOP = "sftd"
CLOCKS = ["clk", "pclk", "tck"]
SCAN_ENABLE = "scan_en"
SCAN_OUTPUT = "scan_out"
THREADS = 4
MAX_POINTS = 64
VERDICT = re.compile(r"Verdict: (\S+) \(exit (\d+)\)(.*)")


class Failure(Exception):
    pass


def setting(name):
    value = os.environ.get(name)
    if not value:
        raise Failure(f"setting {name} is missing (run from make)")
    return value.split()


def without_scan_output(text):
    """The netlist with the scan outputs turned into an internal bus."""
    header = re.search(rf"^\s*module\s+{TOP}\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        raise Failure(f"no module {TOP} in the netlist")
    ports = header.group(1)
    trimmed = re.sub(rf",\s*{SCAN_OUTPUT}\b|\b{SCAN_OUTPUT}\s*,", "", ports, count=1)
    if trimmed == ports:
        raise Failure(f"the netlist has no port {SCAN_OUTPUT}")
    text = text[:header.start(1)] + trimmed + text[header.end(1):]
    text, count = re.subn(rf"^(\s*)output(\s*\[15:0\]\s*{SCAN_OUTPUT}\s*;)", r"\1wire\2", text, count=1, flags=re.M)
    if count != 1:
        raise Failure(f"the declaration of {SCAN_OUTPUT} is not understood")
    return text


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def without_lockups(text):
    """The netlist with each scan lockup latch as a buffer, so that the registers pair one to one."""
    pattern = re.compile(r"\b\w+\s+(scan_lockup_\w+)\s*\(\s*\.CLK\([^)]*\),\s*\.D\(([^)]*)\),\s*\.Q\(([^)]*)\)\);", re.S)
    text, count = pattern.subn(lambda m: f"BUFx2_ASAP7_75t_R {m.group(1)} (.A({m.group(2)}), .Y({m.group(3)}));", text)
    if count != len(re.findall(r"\bscan_lockup_\w+\s*\(", text)):
        raise Failure("a scan lockup latch is not understood")
    return text


def write_job(folder, libraries, hints, budget, paired=False):
    golden = "  - ['in/golden.v']" if paired else "  - ['in/ref.v', 'in/ref.v.boxes']"
    candidate = "  - ['in/net.v']" if paired else "  - ['in/net.v', 'in/ref.v.boxes']"
    lines = [
        "input_paths:",
        golden,
        candidate,
        f"verilog_design1_top: '{TOP}'",
        f"verilog_design2_top: '{TOP}'",
        f"liberty_files: {quoted(libraries)}",
        "registers: paired" if paired else "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(CLOCKS)}",
        "control_rule: off",
        f"constants: {{{SCAN_ENABLE}: 0}}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        f"threads: {THREADS}",
        f"budget_wall_s: {budget}",
    ]
    if hints:
        lines.append("hints: ['in/stages']")
    if paired:
        lines.append(f"max_reported_differences: {MAX_POINTS}")
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")


def fresh_folder(folder):
    """The proof's folder by its real path, with an empty input folder and no old report."""
    folder.mkdir(parents=True, exist_ok=True)
    folder = Path(os.path.realpath(folder))
    inputs = folder / "in"
    if inputs.exists():
        shutil.rmtree(inputs)
    inputs.mkdir()
    for stale in ["report.json", "eqcheck.log"]:
        (folder / stale).unlink(missing_ok=True)
    return folder, inputs


def prove(netlist, folder, stages, budget):
    """One proof in FOLDER; returns the verdict line, raises Failure unless equivalent."""
    if not netlist.is_file():
        raise Failure(f"netlist {netlist} does not exist")
    folder, inputs = fresh_folder(folder)

    libraries = setting("SLOW_LIBS")
    sources = [str(Path(source).resolve()) for source in setting("RTL_SOURCES")]
    reference = ["gatesyn", "ref", "--top", TOP, "--remove-port", SCAN_OUTPUT, "--findings", "in/findings.txt",
                 "-o", "in/ref.v"]
    for library in libraries:
        reference += ["--lib", library]
    result = subprocess.run(reference + sources, cwd=folder, capture_output=True, text=True, timeout=600)
    (folder / "ref.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not (inputs / "ref.v").is_file():
        raise Failure(f"the reference was not written (exit {result.returncode}), log in {folder / 'ref.log'}")

    (inputs / "net.v").write_text(without_scan_output(netlist.read_text()))
    hints = stages is not None and stages.is_dir()
    if hints:
        shutil.copytree(stages, inputs / "stages")
    write_job(folder, libraries, hints, budget)

    start = time.monotonic()
    try:
        result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder, capture_output=True, text=True,
                                timeout=budget + 300)
    except subprocess.TimeoutExpired:
        raise Failure(f"eqcheck ran past {budget + 300} s")
    seconds = time.monotonic() - start
    output = result.stdout + result.stderr
    (folder / "run.log").write_text(output)
    verdicts = VERDICT.findall(output)
    if not verdicts:
        raise Failure(f"no verdict from eqcheck (exit {result.returncode}) after {seconds:.0f} s, log in {folder / 'run.log'}")
    verdict, code, rest = verdicts[-1]
    line = f"{verdict} (exit {code}){rest}"
    if result.returncode != 0 or int(code) != 0 or verdict != "EQUIVALENT":
        raise Failure(f"{line}\nafter {seconds:.0f} s, log in {folder / 'eqcheck.log'}")
    return f"{line}\nin {seconds:.0f} s"


def failing_points(golden, netlist, folder, budget):
    """Points at which NET differs from GOLDEN, register by register; raises Failure unless all are listed."""
    for path in (golden, netlist):
        if not path.is_file():
            raise Failure(f"netlist {path} does not exist")
    folder, inputs = fresh_folder(folder)
    (inputs / "golden.v").write_text(without_scan_output(golden.read_text()))
    (inputs / "net.v").write_text(without_lockups(without_scan_output(netlist.read_text())))
    write_job(folder, setting("SLOW_LIBS"), False, budget, paired=True)

    try:
        result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder, capture_output=True, text=True,
                                timeout=budget + 300)
    except subprocess.TimeoutExpired:
        raise Failure(f"eqcheck ran past {budget + 300} s")
    (folder / "run.log").write_text(result.stdout + result.stderr)
    verdicts = VERDICT.findall(result.stdout + result.stderr)
    if not verdicts:
        raise Failure(f"no verdict from eqcheck (exit {result.returncode}), log in {folder / 'run.log'}")
    verdict, code, rest = verdicts[-1]
    if result.returncode != 1 or verdict != "NOT-EQUIVALENT":
        raise Failure(f"{verdict} (exit {code}){rest}: the proof gave no list of differences")
    report = json.loads((folder / "report.json").read_text())
    comparison = report["comparison"]
    points = [(item["golden"], item["candidate"]) for item in comparison["differences"]]
    if comparison["differences_truncated"] or len(points) != comparison["differences_found"] or not points:
        raise Failure(f"eqcheck listed {len(points)} of {comparison['differences_found']} differences")
    return comparison["compare_points_compared"], points


def point_register(point):
    """The RTL register of a compare point such as u_x.count[3]$_DFF_P_:data, or the port of an output."""
    name, _, pin = point.partition(":")
    return name.split("$")[0], pin or "output"


def plant_difference(netlist, target):
    """A copy of the netlist in which an inverter is added in front of fwd_valid."""
    text = netlist.read_text()
    match = re.search(r"\.(Y|Q|QN)\(\s*fwd_valid\s*\)", text)
    declaration = re.search(r"^\s*output\s+fwd_valid\s*;", text, re.M)
    if not match or not declaration:
        raise Failure("no cell drives fwd_valid in the netlist")
    text = text[:match.start()] + f".{match.group(1)}(fwd_valid_planted)" + text[match.end():]
    addition = ("\n  wire fwd_valid_planted;"
                "\n  INVx1_ASAP7_75t_R planted_inverter (.A(fwd_valid_planted), .Y(fwd_valid));")
    target.write_text(text[:declaration.end()] + addition + text[declaration.end():])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--stages", type=Path)
    parser.add_argument("--budget", type=int, default=1800)
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--failing-points", type=Path)
    parser.add_argument("--golden", type=Path)
    arguments = parser.parse_args()
    try:
        if arguments.failing_points and arguments.golden is None:
            raise Failure("--failing-points needs --golden")
        if arguments.failing_points and arguments.self_test:
            # the golden against a copy of itself with fwd_valid inverted must differ at fwd_valid alone
            arguments.out.mkdir(parents=True, exist_ok=True)
            bad = Path(os.path.realpath(arguments.out)) / "bad_netlist.v"
            plant_difference(arguments.golden, bad)
            compared, points = failing_points(arguments.golden, bad, arguments.out / "run", arguments.budget)
            if [point_register(golden) for golden, _ in points] != [("fwd_valid", "output")]:
                raise Failure(f"the inverted fwd_valid gave the points {points}")
            print(f"caught: fwd_valid differs, alone of {compared} points")
            print("failing points self-test: the inverted fwd_valid is the one point listed")
            return 0
        if arguments.failing_points:
            compared, points = failing_points(arguments.golden, arguments.netlist, arguments.out, arguments.budget)
            lines = [f"# {arguments.netlist} against {arguments.golden}: {len(points)} of {compared} points differ"]
            lines += [f"{' '.join(point_register(golden))} {golden}" for golden, _ in points]
            arguments.failing_points.parent.mkdir(parents=True, exist_ok=True)
            arguments.failing_points.write_text("\n".join(lines) + "\n")
            print("\n".join(lines))
            return 0
        if arguments.self_test:
            arguments.out.mkdir(parents=True, exist_ok=True)
            bad = Path(os.path.realpath(arguments.out)) / "bad_netlist.v"
            plant_difference(arguments.netlist, bad)
            try:
                line = prove(bad, arguments.out / "run", arguments.stages, arguments.budget)
            except Failure as failure:
                first = str(failure).splitlines()[0]
                if "(exit 1)" not in first:
                    raise Failure(f"the inverted fwd_valid ended without a difference: {first}")
                print(f"caught: {first}")
                print("equivalence self-test: the inverted fwd_valid failed")
                return 0
            raise Failure(f"a netlist with fwd_valid inverted passed: {line.splitlines()[0]}")
        line = prove(arguments.netlist, arguments.out, arguments.stages, arguments.budget)
        print(f"equivalence: {arguments.netlist} against the RTL")
        print(line)
    except (Failure, OSError, subprocess.SubprocessError, KeyError, ValueError) as failure:
        print(f"FAIL equivalence: {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
