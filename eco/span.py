#!/usr/bin/env python3
"""Frame reference span of the tracker against the closest pulses of the released cases."""
import argparse
import concurrent.futures
import json
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
BUILD = ROOT / "build/eco/span"

# A pulse reaches ref_pulse 4 cycles after the pin. It can meet a lookup taken in that cycle, whose 256 rows
# miss, so allocate, read, capture, write and the 20-cycle vote end 282 cycles later and the sweep starts
# one cycle after that, then runs 512 cycles to its last one.
PIN_TO_PULSE = 4
LONGEST_SPAN = PIN_TO_PULSE + 283 + 512

# Release 1.2's cases. Cases added later, such as the ECO's own frame_ref pulses, are close on purpose.
RELEASED = ["alias_vote", "apb_coef", "lte_fdd", "lte_tdd", "nr_ssb", "reset_all", "reset_apb", "reset_core",
            "reset_row0", "two_streams", "workload"]
GRADE_CASES = [("1350", ROOT / "tests/cases", RELEASED), ("1500", ROOT / "tests/cases/1500", RELEASED)]


class ReadError(Exception):
    pass


# case files

def data_lines(path):
    if not path.is_file():
        raise ReadError(f"{path.name} is missing")
    lines = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("//")[0].strip().replace("_", "")
        if not line:
            continue
        if not re.fullmatch(r"[0-9A-Fa-f]+", line):
            raise ReadError(f"{path.name} line {number} is not hex: {line!r}")
        lines.append(int(line, 16))
    return lines


def pulse_cycles(case):
    """Cycle of every frame_ref pulse from the first strobe, as the testbench plays the case."""
    gaps = []
    for gap in data_lines(case / "gaps.hex"):
        if gap == 0:
            break
        gaps.append(gap)
    if not gaps:
        raise ReadError("gaps.hex holds no instant")
    starts = [0]
    for gap in gaps:
        starts.append(starts[-1] + gap)

    pulses = []
    for value in data_lines(case / "refs.hex"):
        if value > 0xFFFFFFFF:
            raise ReadError(f"refs.hex entry {value:X} is wider than 32 bits")
        instant, phase = value >> 16, value & 0xFFFF
        if (instant, phase) == (0xFFFF, 0xFFFF):
            break
        if instant >= len(gaps):
            raise ReadError(f"refs.hex names instant {instant}, beyond the {len(gaps)} of gaps.hex")
        if phase >= gaps[instant]:
            raise ReadError(f"refs.hex phase {phase} of instant {instant} is not below its gap")
        if pulses and instant <= pulses[-1][0]:
            raise ReadError(f"refs.hex instant {instant} is not after the one before it")
        pulses.append((instant, starts[instant] + phase))
    return pulses


def case_folders(root, names):
    if not root.is_dir():
        raise ReadError(f"{root} is not a folder")
    if names:
        return [root / name for name in names]
    return [folder for folder in sorted(root.iterdir()) if folder.is_dir()]


def check_cases(grades):
    status = 0
    checked = 0
    print(f"longest span from a pulse to the end of its sweep: {LONGEST_SPAN} cycles")
    for grade, root, names in grades:
        try:
            folders = case_folders(root, names)
        except ReadError as error:
            print(f"{grade:6} {error}  FAIL")
            status = 1
            continue
        for folder in folders:
            checked += 1
            try:
                pulses = pulse_cycles(folder)
            except ReadError as error:
                print(f"{grade:6} {folder.name:12} can't be read: {error}  FAIL")
                status = 1
                continue
            if len(pulses) < 2:
                print(f"{grade:6} {folder.name:12} {len(pulses):2} pulse{'s' * (len(pulses) == 0)}, no pair  ok")
                continue
            gap, first, second = min((b[1] - a[1], a[0], b[0]) for a, b in zip(pulses, pulses[1:]))
            verdict = "ok" if gap >= LONGEST_SPAN else "FAIL"
            if verdict == "FAIL":
                status = 1
            print(f"{grade:6} {folder.name:12} {len(pulses):2} pulses, closest {gap} cycles apart (instants "
                  f"{first} and {second}), {gap - LONGEST_SPAN:+d} against the span  {verdict}")
    if checked == 0:
        print("no case found  FAIL")
        status = 1
    return status


# probe log

SPAN_LINE = re.compile(r"SPAN pulse (-?\d+) first (-?\d+) last (-?\d+) span (-?\d+) absorbed (\d+)")
TOTAL_LINE = re.compile(r"SPAN_TOTAL sweeps (\d+) longest (-?\d+) cut (\d+)")
TRIAL_LINE = re.compile(r"TRIAL (\w+) offset (\d+) pin (-?\d+) pulse (-?\d+) taken (-?\d+) acked (-?\d+)")
RUN_LINE = re.compile(r"RUN (\S+) (\S+)")


def read_probe_log(path):
    runs = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        if match := RUN_LINE.fullmatch(line):
            runs.append({"name": f"{match[1]} {match[2]}", "spans": [], "trials": [], "total": None})
            continue
        if not runs:
            raise ReadError(f"line {number} comes before any RUN line")
        run = runs[-1]
        if match := SPAN_LINE.fullmatch(line):
            pulse, first, last, span, absorbed = (int(v) for v in match.groups())
            run["spans"].append({"pulse": pulse, "first": first, "last": last, "span": span, "absorbed": absorbed})
        elif match := TOTAL_LINE.fullmatch(line):
            run["total"] = tuple(int(v) for v in match.groups())
        elif match := TRIAL_LINE.fullmatch(line):
            run["trials"].append((match[1], int(match[2]), int(match[3]), int(match[4])))
        else:
            raise ReadError(f"line {number} is not understood: {line!r}")
    return runs


def check_probe(path):
    print(f"probe log {path}")
    try:
        runs = read_probe_log(path)
    except (OSError, ReadError) as error:
        print(f"  can't be read: {error}  FAIL")
        return 1
    status = 0
    longest = None
    for run in runs:
        problems = []
        if run["total"] is None:
            problems.append("no SPAN_TOTAL line, so the probe did not report at the end")
        elif run["total"][0] != len(run["spans"]):
            problems.append(f"SPAN_TOTAL counts {run['total'][0]} sweeps, the log holds {len(run['spans'])}")
        for sweep in run["spans"]:
            if sweep["pulse"] < 0 or sweep["first"] <= sweep["pulse"] or sweep["last"] < sweep["first"]:
                problems.append(f"a sweep without a pulse before it: {sweep}")
            elif sweep["span"] + PIN_TO_PULSE > LONGEST_SPAN:
                problems.append(f"the sweep of the pulse at cycle {sweep['pulse']} ends {sweep['span']} cycles "
                                f"after it, beyond the span")
        by_pulse = {sweep["pulse"]: sweep for sweep in run["spans"]}
        trial_lines = []
        for name, offset, pin, pulse in run["trials"]:
            if pulse - pin != PIN_TO_PULSE:
                problems.append(f"trial {name} offset {offset}: ref_pulse {pulse - pin} cycles after the pin")
            elif pulse not in by_pulse:
                problems.append(f"trial {name} offset {offset}: no sweep starts from its pulse")
            else:
                trial_lines.append(f"    {name:6} offset {offset}: pin {pin}, last sweep cycle "
                                   f"{by_pulse[pulse]['last']}, span {by_pulse[pulse]['last'] - pin}")
        cut = f", {run['total'][2]} cut by a reset" if run["total"] and run["total"][2] else ""
        if run["spans"]:
            worst = max(sweep["span"] for sweep in run["spans"])
            longest = worst if longest is None else max(longest, worst)
            count = len(run["spans"])
            summary = (f"{count} sweep{'s' * (count > 1)}, longest {worst} from ref_pulse, {worst + PIN_TO_PULSE} from "
                       f"the pin{cut}")
        else:
            summary = f"no sweep{cut}"
        print(f"  {run['name']:26} {summary}  {'FAIL' if problems else 'ok'}")
        for line in trial_lines:
            print(line)
        for problem in problems:
            print(f"    {problem}")
        if problems:
            status = 1
    if longest is None:
        print("  the log holds no sweep  FAIL")
        return 1
    print(f"  longest measured span {longest + PIN_TO_PULSE} cycles from the pin ({longest} from ref_pulse), "
          f"derived {LONGEST_SPAN}")
    return status


# bench builds and runs

SIMULATOR = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-UNOPTFLAT", "-Wno-MULTITOP", "--x-initial", "unique", "--x-assign", "unique", "-j", "4"]


def build(name, top, sources):
    folder = BUILD / name
    folder.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / "design_eco.json").read_text())
    models = sorted(str(p) for p in (ROOT / "rtl/models").glob("*.sv"))
    command = [*SIMULATOR, "--top-module", top, "--Mdir", str(folder / "obj"), "-o", "bench", f"-I{ROOT / 'tb'}",
               f"-I{ROOT / 'tests/bench'}", f"-I{ROOT / 'rtl'}", str(ROOT / "power/cell_models.sv"), *models,
               *(str(ROOT / f) for f in design["files"]), *(str(ROOT / s) for s in sources),
               str(ROOT / "eco/span_probe.sv")]
    log = folder / "build.log"
    with open(log, "w") as out:
        if subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"span: the {name} bench did not build, see {log}")
    return folder / "obj/bench"


def run(job):
    label, bench, plusargs, passed = job
    log = BUILD / "runs" / (re.sub(r"\W+", "_", label) + ".log")
    try:
        result = subprocess.run([str(bench), "+verilator+seed+1", *plusargs.split()], cwd=ROOT,
                                capture_output=True, text=True, timeout=1800)
        output = result.stdout + result.stderr
        ok = result.returncode == 0 and passed(result.stdout)
    except subprocess.TimeoutExpired as error:
        output = (error.stdout or b"").decode(errors="replace") + "\ntimed out after 1800 s\n"
        ok = False
    log.write_text(output)
    return label, ok, log, [line for line in output.splitlines() if re.match(r"(SPAN|SPAN_TOTAL|TRIAL) ", line)]


def bench_passed(output):
    return "BENCH PASS" in output


# the reset_row0 bench ends with a bare PASS or FAIL line
def row0_passed(output):
    verdicts = [line for line in output.splitlines() if re.match(r"(PASS|FAIL)", line)]
    return verdicts[-1:] == ["PASS"]


def measure():
    locked = build("locked", "sftd_tb", ["tb/sftd_tb.sv"])
    row0 = build("reset_row0", "reset_row0_tb", ["tests/bench/reset_row0_tb.sv"])
    directed = build("directed", "span_tb", ["eco/span_tb.sv"])
    (BUILD / "runs").mkdir(exist_ok=True)

    jobs = []
    for grade, design, cases, period in (("1350", "design.json", "tests/cases", "0.7407"),
                                         ("1500", "design_1500.json", "tests/cases/1500", "0.6667")):
        for plusargs in json.loads((ROOT / design).read_text())["bench"]["plusargs"]:
            test = re.search(r"\+test=(\w+)", plusargs)[1]
            if "+period_ns=" not in plusargs:
                plusargs += f" +period_ns={period}"
            jobs.append((f"{grade} {test}", locked, plusargs, bench_passed))
        jobs.append((f"{grade} reset_row0", row0, f"+verilator+quiet +case={cases}/reset_row0 +period_ns={period}",
                     row0_passed))
        jobs.append((f"{grade} directed", directed, f"+period_ns={period}", bench_passed))

    status = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        results = list(pool.map(run, jobs))
    log = BUILD / "probe.log"
    with open(log, "w") as out:
        for label, ok, run_log, lines in results:
            print(f"run {label:22} {'passed' if ok else 'FAILED'}, {run_log.relative_to(ROOT)}")
            if not ok:
                status = 1
            out.write(f"RUN {label}\n" + "".join(line + "\n" for line in lines))
    return status, log


# self-test

def write_case(folder, gaps, refs):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "gaps.hex").write_text("".join(f"{gap:03X}\n" for gap in gaps))
    (folder / "refs.hex").write_text("".join(f"{i:04X}_{p:04X}\n" for i, p in refs) + "FFFF_FFFF\n")


def self_test(folder):
    folder = folder.resolve()
    gaps = [200] * 40
    write_case(folder / "close/close_pulses", gaps, [(4, 0), (7, 100)])
    write_case(folder / "far/far_pulses", gaps, [(4, 0), (9, 0)])
    write_case(folder / "unreadable/bad_line", gaps, [(4, 0)])
    with open(folder / "unreadable/bad_line/refs.hex", "a") as refs:
        refs.write("00X9_0000\n")
    (folder / "over.log").write_text(f"RUN self test\nSPAN pulse 100 first 384 last 896 span 796 absorbed 0\n"
                                     f"SPAN_TOTAL sweeps 1 longest 796 cut 0\n")
    (folder / "at_bound.log").write_text(f"RUN self test\nSPAN pulse 100 first 383 last 895 span 795 absorbed 0\n"
                                         f"SPAN_TOTAL sweeps 1 longest 795 cut 0\n")

    trials = [
        ("pulses 700 cycles apart", ["--cases", folder / "close"], 1),
        ("an unreadable refs.hex", ["--cases", folder / "unreadable"], 1),
        ("a probe span one cycle beyond the bound", ["--cases", folder / "far", "--probe", folder / "over.log"], 1),
        ("pulses 1000 cycles apart and a probe span at the bound",
         ["--cases", folder / "far", "--probe", folder / "at_bound.log"], 0),
    ]
    status = 0
    for name, arguments, expected in trials:
        result = subprocess.run([sys.executable, __file__, *map(str, arguments)], capture_output=True, text=True)
        print(f"{name}: exit {result.returncode}, expected {expected}")
        print("".join(f"  | {line}\n" for line in result.stdout.splitlines()), end="")
        if result.returncode != expected:
            status = 1
    print("self-test " + ("passed" if status == 0 else "FAILED"))
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", type=pathlib.Path, nargs="+",
                        help="folders of case folders to check instead of both grades' released cases")
    parser.add_argument("--probe", type=pathlib.Path, help="probe log to check against the span")
    parser.add_argument("--measure", action="store_true",
                        help=f"build and run the benches with the probe into {BUILD}, then check their log")
    parser.add_argument("--self-test", type=pathlib.Path, metavar="DIR",
                        help="write bad cases and logs into DIR and pass only if the check fails on each")
    arguments = parser.parse_args()

    if arguments.self_test:
        sys.exit(self_test(arguments.self_test))

    status = 0
    probe = arguments.probe
    if arguments.measure:
        status, probe = measure()
    grades = GRADE_CASES
    if arguments.cases:
        grades = [(str(folder), folder.resolve(), None) for folder in arguments.cases]
    status |= check_cases(grades)
    if probe:
        status |= check_probe(probe)
    sys.exit(status)


if __name__ == "__main__":
    main()
