#!/usr/bin/env python3
"""Targets of the specification that the sign-off command does not measure.

Usage: check_targets.py --def LAYOUT.def --chains CHAINS.txt --bench REPORT.json
       check_targets.py --self-test FOLDER

The LEF views come from CELL_LEFS and MACRO_LEFS, the utilization window from FLOOR_UTILIZATION and
FLOOR_UTILIZATION_GROWTH (flow/flow.mk).
"""

import argparse
import json
import os
import re
import sys
from pathlib import Path

SLVT_SHARE_MAX = 0.35
SCAN_CHAINS = 16
SCAN_SPREAD_MAX = 1
SCAN_CLOCKS = {"clk", "pclk"}
FWD_LATENCY_MAX = 6
FWD_SPREAD_MAX = 0
PHYSICAL_CLASSES = {"SPACER", "WELLTAP", "ENDCAP", "ANTENNACELL"}


def setting(name):
    value = os.environ.get(name)
    if value is None:
        raise SystemExit(f"check_targets: setting {name} is missing (run from make)")
    return value


def read_lefs(paths):
    """Size and class of every LEF macro."""
    masters = {}
    name = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2:
                name = words[1]
                masters[name] = {"class": [], "size": None}
            elif name is None:
                continue
            elif words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = [word for word in words[1:] if word != ";"]
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) == 2 and words[1] == name:
                name = None
    return masters


def layout_figures(text, masters):
    """SLVT share of the logic cells and the utilization of the core (cells, tap cells and macros), with the
    faults found."""
    faults = []
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        return None, ["layout: no UNITS in the DEF"]
    units = float(units.group(1))

    # the core is the extent of the placement rows
    rows = re.findall(r"^ROW \S+ (\S+) (\S+) (\S+) (\S+) DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M)
    if not rows:
        return None, ["layout: no placement rows in the DEF"]
    boxes = []
    for site_name, x, y, _, count_x, count_y, step_x, step_y in rows:
        site = masters.get(site_name, {"size": None})["size"]
        if site is None:
            return None, [f"layout: no LEF size for the site {site_name}"]
        x, y, count_x, count_y, step_x, step_y = (float(value) for value in (x, y, count_x, count_y, step_x, step_y))
        boxes.append((x, y, x + (count_x - 1) * step_x + site[0] * units, y + (count_y - 1) * step_y + site[1] * units))
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1) if section else "", re.M)
    if not components:
        return None, ["layout: no components in the DEF"]
    logic_cells = 0
    slvt_cells = 0
    cell_area = 0.0
    tap_area = 0.0
    macro_area = 0.0
    unknown = set()
    for _, master_name in components:
        master = masters.get(master_name)
        if master is None or master["size"] is None:
            unknown.add(master_name)
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"][:1] == ["BLOCK"]:
            macro_area += area
            continue
        # tap cells hold core area as sign-off counts it; fillers and the like do not
        if "WELLTAP" in master["class"]:
            tap_area += area
            continue
        if PHYSICAL_CLASSES & set(master["class"]):
            continue
        logic_cells += 1
        cell_area += area
        if master_name.endswith("_SL"):
            slvt_cells += 1
    if unknown:
        faults.append(f"layout: no LEF size for {', '.join(sorted(unknown)[:5])}")
    if logic_cells == 0:
        faults.append("layout: no logic cells")
        return None, faults
    return {"logic_cells": logic_cells, "slvt_cells": slvt_cells, "slvt_share": slvt_cells / logic_cells,
            "utilization": (cell_area + tap_area + macro_area) / core_area, "core_um2": core_area}, faults


def check_layout(path, masters, utilization_window):
    text = Path(path).read_text()
    figures, faults = layout_figures(text, masters)
    lines = []
    if figures is None:
        return faults, lines
    share = figures["slvt_share"]
    lines.append(f"SLVT cells        {figures['slvt_cells']} of {figures['logic_cells']} logic cells, "
                 f"{100 * share:.1f}% (at most {100 * SLVT_SHARE_MAX:.0f}%)")
    if share > SLVT_SHARE_MAX:
        faults.append(f"slvt: {100 * share:.1f}% of the cells are SLVT, more than {100 * SLVT_SHARE_MAX:.0f}%")
    low, high = utilization_window
    utilization = figures["utilization"]
    lines.append(f"utilization       {100 * utilization:.1f}% of the {figures['core_um2']:.0f} um2 core by cells, "
                 f"tap cells and macros (from {100 * low:.1f}% to {100 * high:.1f}%)")
    if not low <= utilization <= high:
        faults.append(f"utilization: {100 * utilization:.1f}% lies outside {100 * low:.1f}% to {100 * high:.1f}%")
    return faults, lines


def check_chains(path):
    """Chain count, balance, a lockup latch on the launching clock at every step between clk and pclk, and a
    test setup that names the instruction and both modes."""
    faults = []
    declared = None
    chains = []
    setup = set()
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#") or line.startswith("scan_en tree") or words[0] == "end":
            continue
        if words[0] == "test" and len(words) > 2:
            setup.add(words[1] if words[1] not in ("mode", "clock") else f"{words[1]} {words[2]}")
        elif words[0] == "chains":
            declared = int(words[1])
        elif words[0] == "chain":
            fields = dict(zip(words[2::2], words[3::2]))
            chains.append({"index": int(words[1]), "length": int(fields["length"]), "elements": []})
        elif len(words) == 5 and words[1] in "+-" and chains:
            chains[-1]["elements"].append((words[0] == "lock", words[2], words[3]))
        else:
            faults.append(f"chains: line not understood: {line.strip()}")
    lines = []
    missing = sorted({"instruction", "load", "scan_mode", "mode shift", "mode capture"} - setup)
    if missing:
        faults.append(f"setup: the scan description gives no {', '.join(missing)}")
    if declared != SCAN_CHAINS or len(chains) != SCAN_CHAINS:
        faults.append(f"chains: {len(chains)} chains described, {declared} declared, {SCAN_CHAINS} wanted")
    if not chains:
        return faults, lines
    lengths = []
    steps = 0
    lockups = 0
    for chain in chains:
        flops = [element for element in chain["elements"] if not element[0]]
        lengths.append(len(flops))
        if len(flops) != chain["length"]:
            faults.append(f"chains: chain {chain['index']} lists {len(flops)} flops against a length of {chain['length']}")
        previous = None
        between = []
        for is_latch, clock, name in chain["elements"]:
            if clock not in SCAN_CLOCKS:
                faults.append(f"lockup: {name} of chain {chain['index']} is clocked by {clock}")
            if is_latch:
                between.append((clock, name))
                lockups += 1
                continue
            if previous is not None and previous[0] != clock:
                steps += 1
                if len(between) != 1:
                    faults.append(f"lockup: chain {chain['index']} steps from {previous[1]} ({previous[0]}) to {name} "
                                  f"({clock}) through {len(between)} lockup latches")
                elif between[0][0] != previous[0]:
                    faults.append(f"lockup: {between[0][1]} of chain {chain['index']} is clocked by {between[0][0]}, "
                                  f"not by the launching {previous[0]}")
            elif between:
                faults.append(f"lockup: {between[0][1]} of chain {chain['index']} stands between two {clock} flops")
            elif previous is None and between:
                faults.append(f"lockup: chain {chain['index']} starts with a lockup latch")
            previous = (clock, name)
            between = []
        if between:
            faults.append(f"lockup: chain {chain['index']} ends with a lockup latch")
    spread = max(lengths) - min(lengths)
    lines.append(f"scan chains       {len(chains)} (wanted {SCAN_CHAINS}), {min(lengths)} to {max(lengths)} flops "
                 f"(spread {spread}, at most {SCAN_SPREAD_MAX})")
    lines.append(f"lockup latches    {lockups} at {steps} steps between clk and pclk")
    if spread > SCAN_SPREAD_MAX:
        faults.append(f"balance: chains hold {min(lengths)} to {max(lengths)} flops")
    return faults, lines


def check_bench(path):
    """Forwarding latency and its spread from the bench figures of a sign-off run."""
    faults = []
    lines = []
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        return [f"bench: {path} cannot be read: {error}"], lines
    bench = report.get("checks", {}).get("bench", {})
    if bench.get("status") != "pass":
        faults.append(f"bench: the bench check of {path} is '{bench.get('status', 'not run')}'")
    figures = report.get("figures", {})
    for name, label, limit in (("fwd_latency_cycles", "forward latency  ", FWD_LATENCY_MAX),
                               ("fwd_latency_spread_cycles", "latency spread   ", FWD_SPREAD_MAX)):
        value = figures.get(f"bench_max_{name}", figures.get(f"bench_{name}"))
        if not isinstance(value, (int, float)):
            faults.append(f"bench: no figure {name} in {path}")
            continue
        lines.append(f"{label} {value:g} cycles (at most {limit})")
        if value > limit:
            faults.append(f"bench: {name} is {value:g}, more than {limit}")
    return faults, lines


# small inputs for the self-test, each fault made from the good one

GOOD_DEF = """VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - tap0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - fill0 FILLER_ASAP7_75t_R + PLACED ( 54 0 ) N ;
    - cell0 BUFx2_ASAP7_75t_L + PLACED ( 108 0 ) N ;
    - cell1 BUFx2_ASAP7_75t_SL + PLACED ( 324 0 ) N ;
    - cell2 INVx1_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - cell3 INVx1_ASAP7_75t_R + PLACED ( 700 0 ) N ;
END COMPONENTS
END DESIGN
"""

GOOD_CHAINS = """# small chains
test instruction SCAN code 0x8 length 4 capture 0x1
test load tms 01100000110 tdi 00000000100
test scan_mode register u_tap.scan_mode value 1
test mode shift scan_en 1 pulse clk,pclk
test mode capture scan_en 0 pulse clk,pclk
test clock shift clk port clk period 10000 rise 0 fall 5000
chains 16
""" + "".join(f"""
chain {index} scan_in scan_in[{index}] scan_out scan_out[{index}] length 2 lockups {2 if index == 0 else 0} scan_out_polarity +
      1 + clk  a{index} SDFHx1_ASAP7_75t_R
""" + ("""   lock - clk  lock0 DLLx1_ASAP7_75t_R
      2 - pclk p0 SDFHx1_ASAP7_75t_R
   lock + pclk lock1 DLLx1_ASAP7_75t_R
      3 + clk  a0b SDFHx1_ASAP7_75t_R
""" if index == 0 else f"""      2 - clk  b{index} SDFHx1_ASAP7_75t_R
""") + "end\n" for index in range(16)).replace("length 2 lockups 2", "length 3 lockups 2")

GOOD_BENCH = {"checks": {"bench": {"status": "pass"}},
              "figures": {"bench_fwd_latency_cycles": 5.0, "bench_max_fwd_latency_cycles": 5.0,
                          "bench_fwd_latency_spread_cycles": 0.0, "bench_max_fwd_latency_spread_cycles": 0.0}}

DEF_FAULTS = {
    "slvt": [("cell2 INVx1_ASAP7_75t_R", "cell2 INVx1_ASAP7_75t_SL")],
    "utilization": [("DO 200 BY 1 STEP 54 0 ;\nROW ROW_1", "DO 20 BY 1 STEP 54 0 ;\nROW ROW_1"),
                    ("ROW_1 asap7sc7p5t 0 270 FS DO 200", "ROW_1 asap7sc7p5t 0 270 FS DO 20")],
}
CHAIN_FAULTS = {
    "chains": [("chains 16", "chains 15"), ("\nchain 15 ", "\nchained 15 ")],
    "balance": [("length 2 lockups 0 scan_out_polarity +\n      1 + clk  a5", "length 4 lockups 0 scan_out_polarity +\n"
                 "      1 + clk  a5 SDFHx1_ASAP7_75t_R\n      2 - clk  c5 SDFHx1_ASAP7_75t_R\n      3 + clk  d5")],
    "lockup": [("   lock + pclk lock1 DLLx1_ASAP7_75t_R\n", "")],
    "setup": [("test mode capture scan_en 0 pulse clk,pclk\n", "")],
}
BENCH_FAULTS = {
    "latency": ("bench_max_fwd_latency_cycles", 7.0),
    "spread": ("bench_max_fwd_latency_spread_cycles", 1.0),
}


def self_test(folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    masters = read_lefs(lef_paths())
    window = (0.01, 0.2)
    paths = {"def": folder / "good.def", "chains": folder / "good_chains.txt", "bench": folder / "good_report.json"}
    paths["def"].write_text(GOOD_DEF)
    paths["chains"].write_text(GOOD_CHAINS)
    paths["bench"].write_text(json.dumps(GOOD_BENCH))
    faults = (check_layout(paths["def"], masters, window)[0] + check_chains(paths["chains"])[0]
              + check_bench(paths["bench"])[0])
    if faults:
        print(f"FAIL: the good inputs fail: {faults}")
        return 1
    missed = []
    cases = []
    for rule, edits in DEF_FAULTS.items():
        cases.append((rule, "def", GOOD_DEF, edits, lambda path: check_layout(path, masters, window)[0]))
    for rule, edits in CHAIN_FAULTS.items():
        cases.append((rule, "chains", GOOD_CHAINS, edits, lambda path: check_chains(path)[0]))
    for rule, (figure, value) in BENCH_FAULTS.items():
        bad = json.loads(json.dumps(GOOD_BENCH))
        bad["figures"][figure] = value
        cases.append((rule, "bench", json.dumps(bad), [], lambda path: check_bench(path)[0]))
    bad = json.loads(json.dumps(GOOD_BENCH))
    del bad["figures"]["bench_max_fwd_latency_cycles"], bad["figures"]["bench_fwd_latency_cycles"]
    cases.append(("bench", "bench", json.dumps(bad), [], lambda path: check_bench(path)[0]))
    for rule, kind, text, edits, check in cases:
        for old, new in edits:
            if old not in text:
                raise SystemExit(f"check_targets: self-test edit '{old[:40]}' matches nothing")
            text = text.replace(old, new)
        path = folder / f"bad_{rule}.{ 'json' if kind == 'bench' else 'txt' if kind == 'chains' else 'def'}"
        path.write_text(text)
        found = check(path)
        if found:
            print(f"caught  {rule}: {found[0]}")
        else:
            missed.append(rule)
    if missed:
        print(f"FAIL: the bad inputs in {folder} passed the rules {', '.join(missed)}")
        return 1
    print(f"self-test: each of {len(cases)} bad inputs failed in {folder}")
    return 0


def lef_paths():
    return setting("CELL_LEFS").split() + setting("MACRO_LEFS").split() + [setting("TECH_LEF")]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="layout", type=Path)
    parser.add_argument("--chains", type=Path)
    parser.add_argument("--bench", type=Path)
    parser.add_argument("--self-test", type=Path, metavar="FOLDER")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test(arguments.self_test)
    if not (arguments.layout and arguments.chains and arguments.bench):
        parser.error("--def, --chains and --bench are all needed")
    faults = []
    lines = []
    for path in (arguments.layout, arguments.chains, arguments.bench):
        if not path.is_file():
            faults.append(f"{path} does not exist")
    if not faults:
        low = float(setting("FLOOR_UTILIZATION"))
        window = (low - 0.005, low + float(setting("FLOOR_UTILIZATION_GROWTH")))
        for found, text in (check_layout(arguments.layout, read_lefs(lef_paths()), window),
                            check_chains(arguments.chains), check_bench(arguments.bench)):
            faults += found
            lines += text
    for line in lines:
        print(line)
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    print("target checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
