#!/usr/bin/env python3
"""Netlist simulations: scan shift through every chain, reset from an unknown state, memory BIST through the TAP.

Usage: netlist_sim.py scan|reset|mbist --netlist NET.v --out FOLDER [--chains CHAINS.txt] [+plusarg ...]
       netlist_sim.py self-test scan|reset|mbist --netlist NET.v --out FOLDER [--chains CHAINS.txt]

The simulator command comes from SIM_NETLIST_COMMAND, with {files} and {top} in it, and the kit's
cell models from SIM_CELL_MODELS (both set in the make include of the simulator).
"""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

SIM_DIR = Path(__file__).resolve().parent
MODEL_DIR = SIM_DIR.parent / "rtl" / "models"
FLAVOURS = ["R", "L", "SL"]

# Every register and latch of the kit drives its output through one buffer. The run-time copies give that
# buffer 50 ps, so that a flop behind a clock gate or a deeper clock tree, which sees its edge some
# zero-delay steps later, still samples the old value of its neighbour, as the real hold margin ensures.
CLOCK_TO_OUTPUT_NS = 0.05
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL)")

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


class Failure(Exception):
    pass


def setting(name):
    value = os.environ.get(name)
    if not value:
        raise Failure(f"setting {name} is missing (run from make)")
    return value


def read_instances(netlist_text):
    """Instances of the netlist as (master, name, connections), names without the escape."""
    found = []
    for master, name, connections in INSTANCE.findall(netlist_text):
        if master in KEYWORDS:
            continue
        found.append((master, name[1:] if name.startswith("\\") else name, connections))
    return found


def reference(name):
    """A hierarchical name below the design instance, escaped where it needs to be."""
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return f"dut.{name}"
    return f"dut.\\{name} "


def prepare_cells(kit_dir, out_dir, instances):
    """Run-time copies of the kit's RVT models for every flavour, and empty modules for cells without pins."""
    sources = sorted(Path(kit_dir).glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        raise Failure(f"no cell models in {kit_dir}")
    cell_dir = out_dir / "cells"
    cell_dir.mkdir(parents=True, exist_ok=True)
    modules = set()
    files = []
    for flavour in FLAVOURS:
        for source in sources:
            text = source.read_text()
            lines = []
            module = ""
            for line in text.splitlines():
                match = re.match(r"\s*module\s+(\w+)", line)
                if match:
                    module = match.group(1)
                if SEQUENTIAL.match(module) and re.match(r"\s*buf\s*\(", line):
                    line = line.replace("buf", f"buf #({CLOCK_TO_OUTPUT_NS})", 1)
                lines.append(line)
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", "\n".join(lines) + "\n")
            modules.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
            target = cell_dir / source.name.replace("_RVT_", f"_{flavour}VT_")
            target.write_text(text)
            files.append(target)

    macro_models = sorted(MODEL_DIR.glob("*.sv"))
    modules.update(path.stem for path in macro_models)
    missing = {}
    for master, _, connections in instances:
        if master not in modules:
            missing.setdefault(master, False)
            missing[master] |= bool(connections.strip())
    with_pins = sorted(master for master, connected in missing.items() if connected)
    if with_pins:
        raise Failure(f"no simulation model for {', '.join(with_pins)}")
    physical = cell_dir / "physical_only.v"
    physical.write_text("".join(f"module {master};\nendmodule\n" for master in sorted(missing)))
    return files + [physical] + macro_models


def read_chains(path):
    """Chains of the scan description: scan ports, length, output polarity and the elements in order."""
    chains = []
    declared = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chains":
            declared = int(words[1])
        elif words[0] == "chain":
            fields = dict(zip(words[2::2], words[3::2]))
            chains.append({"index": int(words[1]), "scan_in": fields["scan_in"], "scan_out": fields["scan_out"],
                           "length": int(fields["length"]), "inverted": fields["scan_out_polarity"] == "-",
                           "elements": []})
        elif words[0] == "end":
            continue
        elif len(words) == 5 and words[1] in "+-" and chains:
            position, sign, clock, name, master = words
            chains[-1]["elements"].append({"flop": position != "lock", "position": position, "inverted": sign == "-",
                                           "clock": clock, "name": name, "master": master})
        elif not line.startswith("scan_en tree"):
            raise Failure(f"{path}: line not understood: {line}")
    if declared is None or declared != len(chains) or not chains:
        raise Failure(f"{path}: {len(chains)} chains described against a count of {declared}")
    for chain in chains:
        flops = [element for element in chain["elements"] if element["flop"]]
        if [int(element["position"]) for element in flops] != list(range(1, len(flops) + 1)):
            raise Failure(f"{path}: chain {chain['index']} numbers its flops out of order")
        if len(flops) != chain["length"]:
            raise Failure(f"{path}: chain {chain['index']} lists {len(flops)} flops against a length of {chain['length']}")
        if chain["scan_in"] != f"scan_in[{chain['index']}]" or chain["scan_out"] != f"scan_out[{chain['index']}]":
            raise Failure(f"{path}: chain {chain['index']} runs from {chain['scan_in']} to {chain['scan_out']}")
    return chains


def write_scan_include(chains, instances, path):
    """The chain figures and one check of every flop and lockup latch after the load."""
    masters = {name: master for master, name, _ in instances}
    scan_flops = {name for master, name, _ in instances if master.startswith("SDF")}
    described = set()
    for chain in chains:
        for element in chain["elements"]:
            if element["name"] not in masters:
                raise Failure(f"{element['name']} of chain {chain['index']} is not in the netlist")
            if masters[element["name"]] != element["master"]:
                raise Failure(f"{element['name']} is a {masters[element['name']]} in the netlist, "
                              f"the scan description says {element['master']}")
            described.add(element["name"])
    unchained = sorted(scan_flops - described)
    if unchained:
        raise Failure(f"{len(unchained)} scan flops of the netlist are in no chain, {unchained[0]} first")

    count = len(chains)
    lines = [
        f"localparam int CHAINS = {count};",
        f"localparam int LONGEST = {max(chain['length'] for chain in chains)};",
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(str(chain['length']) for chain in chains)}}};",
        f"localparam bit OUT_INVERTED [CHAINS] = '{{{', '.join(str(int(chain['inverted'])) for chain in chains)}}};",
        "",
        "task automatic check_loaded_cells(inout int errors);",
    ]
    for chain in chains:
        position = 0
        for element in chain["elements"]:
            if element["flop"]:
                position = int(element["position"])
                value = f"~{reference(element['name'])}.QN"
            else:
                value = f"{reference(element['name'])}.Q"
            lines.append(f"  check_cell({chain['index']}, {position}, {int(element['inverted'])}, {value}, "
                         f"\"{element['name']}\", errors);")
    lines.append("endtask")
    path.write_text("\n".join(lines) + "\n")
    return sum(len(chain["elements"]) for chain in chains)


def write_mbist_include(instances, path):
    """A probe on the BIST done register, for the cycle count."""
    done = [(master, name, connections) for master, name, connections in instances
            if re.fullmatch(r"u_mbist\.done(\$\S*|_reg)?", name)]
    if len(done) != 1:
        raise Failure(f"{len(done)} registers named u_mbist.done in the netlist, exactly one expected")
    master, name, connections = done[0]
    if ".QN(" in connections:
        probe = f"(~{reference(name)}.QN)"
    elif ".Q(" in connections:
        probe = f"({reference(name)}.Q)"
    else:
        raise Failure(f"the done register {name} ({master}) has no Q or QN pin")
    path.write_text(f"`define MBIST_DONE_PROBE {probe}\n")


def run_simulation(test, netlist, out_dir, chains_path, plusargs, timeout):
    """One simulation; returns its figures, raises Failure on any fault."""
    out_dir = out_dir.resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    if not netlist.is_file():
        raise Failure(f"netlist {netlist} does not exist")
    netlist_text = netlist.read_text()
    instances = read_instances(netlist_text)
    if not re.search(r"^\s*module\s+sftd\b", netlist_text, re.M) or len(instances) < 1000:
        raise Failure(f"{netlist} holds no netlist of module sftd")
    files = prepare_cells(setting("SIM_CELL_MODELS"), out_dir, instances)

    include_dir = out_dir / "include"
    include_dir.mkdir(exist_ok=True)
    if test == "scan":
        if chains_path is None or not chains_path.is_file():
            raise Failure(f"scan description {chains_path} does not exist")
        cells = write_scan_include(read_chains(chains_path), instances, include_dir / "scan_chains.svh")
        print(f"scan: {cells} flops and lockup latches to check from {chains_path}")
    elif test == "mbist":
        write_mbist_include(instances, include_dir / "mbist_probe.svh")

    top = f"{test}_tb"
    file_list = out_dir / "files.f"
    entries = [f"+incdir+{include_dir}", f"+incdir+{SIM_DIR}"] + [str(path) for path in files]
    entries += [str(netlist.resolve()), str(SIM_DIR / f"{top}.sv")]
    file_list.write_text("\n".join(entries) + "\n")

    template = setting("SIM_NETLIST_COMMAND")
    command = shlex.split(template.format(files=file_list, top=top)) + list(plusargs)
    log_path = out_dir / "sim.log"
    start = time.monotonic()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, cwd=out_dir, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"the simulation ran past {timeout} s, log in {log_path}")
    except OSError as error:
        raise Failure(f"the simulator could not start: {error}")
    seconds = time.monotonic() - start
    log_text = log_path.read_text(errors="replace")
    word = test.upper()
    failures = [line for line in log_text.splitlines() if line.startswith(f"{word} FAIL")]
    for line in failures[:20]:
        print(line)
    if result.returncode != 0:
        tail = "\n".join(log_text.splitlines()[-15:])
        raise Failure(f"the simulation ended with exit code {result.returncode} after {seconds:.0f} s, log in {log_path}\n{tail}")
    if failures:
        raise Failure(f"{len(failures)} failures, log in {log_path}")
    passed = [line for line in log_text.splitlines() if line.startswith(f"{word} PASS")]
    if len(passed) != 1:
        raise Failure(f"no {word} PASS line in {log_path}")
    figures = dict(re.findall(rf"^{word} FIGURE (\S+) (\S+)", log_text, re.M))
    for line in log_text.splitlines():
        if line.startswith(f"{word} "):
            print(line)
    print(f"{test}: passed in {seconds:.0f} s on {netlist}")
    return figures


# bad inputs, each of which its simulation must reject

def corrupt_chains(chains_path, target):
    """Sixteen pairs of neighbouring flops of chain 0 trade places in a copy of the scan description."""
    lines = Path(chains_path).read_text().splitlines()
    start = next(index for index, line in enumerate(lines) if line.startswith("chain 0 "))
    first_flop = start + 10
    for pair in range(16):
        first = first_flop + 2 * pair
        second = first + 1
        for index in (first, second):
            if not re.match(r"\s+\d+ [+-] ", lines[index]):
                raise Failure(f"{chains_path}: line {index + 1} is no flop of chain 0")
        first_words = lines[first].split()
        second_words = lines[second].split()
        lines[first] = f"  {first_words[0]:>5s} {first_words[1]} {first_words[2]:4s} {second_words[3]} {second_words[4]}"
        lines[second] = f"  {second_words[0]:>5s} {second_words[1]} {second_words[2]:4s} {first_words[3]} {first_words[4]}"
    target.write_text("\n".join(lines) + "\n")
    return "sixteen pairs of neighbouring flops swapped in chain 0"


def cut_chain(netlist, chains_path, target):
    """The scan input of one flop in the middle of chain 5 is tied low in a copy of the netlist."""
    chains = read_chains(chains_path)
    flops = [element for element in chains[5]["elements"] if element["flop"]]
    name = flops[len(flops) // 2]["name"]
    text = netlist.read_text()
    escaped = re.escape(name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} ")
    match = re.search(rf"\s{escaped}\s*\((.*?)\);", text, re.S)
    if not match or ".SI(" not in match.group(1):
        raise Failure(f"{name} has no SI pin in {netlist}")
    connections = re.sub(r"\.SI\(\s*[^)]*\)", ".SI(1'b0)", match.group(1))
    target.write_text(text[:match.start(1)] + connections + text[match.end(1):])
    return f"SI of {name} (chain 5, flop {len(flops) // 2 + 1}) tied low"


def plant_unknown(netlist, target):
    """The register behind fwd_valid loses its data input in a copy of the netlist, so it stays unknown."""
    text = netlist.read_text()
    instances = read_instances(text)
    drivers = {}
    for master, name, connections in instances:
        for pin, net in re.findall(r"\.(Y|Q|QN)\(\s*([^)]*?)\s*\)", connections):
            drivers[net] = (master, name, connections)
    net = "fwd_valid"
    for _ in range(8):
        if net not in drivers:
            break
        master, name, connections = drivers[net]
        if SEQUENTIAL.match(master):
            escaped = re.escape(name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} ")
            match = re.search(rf"\s{escaped}\s*\((.*?)\);", text, re.S)
            cut = re.sub(r"\.D\(\s*[^)]*\)", ".D(planted_unknown)", match.group(1))
            text = text[:match.start(1)] + cut + text[match.end(1):]
            text = re.sub(r"(^\s*module\s+sftd\b.*?;)", r"\1\n wire planted_unknown;", text, count=1, flags=re.M | re.S)
            target.write_text(text)
            return f"data input of {name} left undriven"
        inputs = re.findall(r"\.A\(\s*([^)]*?)\s*\)", connections)
        if len(inputs) != 1:
            break
        net = inputs[0]
    raise Failure(f"no register found behind fwd_valid in {netlist}")


def self_test(test, netlist, out_dir, chains_path, timeout):
    """Every bad input must make the simulation fail."""
    out_dir.mkdir(parents=True, exist_ok=True)
    cases = []
    if test == "scan":
        bad_chains = out_dir / "bad_chains.txt"
        cases.append((corrupt_chains(chains_path, bad_chains), netlist, bad_chains, []))
        bad_netlist = out_dir / "bad_chain_netlist.v"
        cases.append((cut_chain(netlist, chains_path, bad_netlist), bad_netlist, chains_path, []))
    elif test == "reset":
        bad_netlist = out_dir / "bad_unknown_netlist.v"
        cases.append((plant_unknown(netlist, bad_netlist), bad_netlist, None, []))
    else:
        cases.append(("a stuck bit in history bank 3", netlist, None, ["+sram_fault=g_history[3]"]))
        cases.append(("a cycle limit of 1,000", netlist, None, ["+cycle_limit=1000"]))
    missed = []
    for index, (description, bad_netlist, bad_chains, plusargs) in enumerate(cases):
        print(f"self-test {test}: {description}")
        try:
            run_simulation(test, bad_netlist, out_dir / f"case{index}", bad_chains, plusargs, timeout)
        except Failure as failure:
            print(f"caught: {str(failure).splitlines()[0]}")
            continue
        missed.append(description)
    if missed:
        raise Failure(f"the {test} simulation passed with {'; '.join(missed)}")
    print(f"self-test {test}: each of {len(cases)} bad inputs failed")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("test", choices=["scan", "reset", "mbist", "self-test"])
    parser.add_argument("self_test_of", nargs="?", choices=["scan", "reset", "mbist"])
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--chains", type=Path)
    parser.add_argument("--timeout", type=int, default=300)
    arguments, plusargs = parser.parse_known_args()
    unknown = [word for word in plusargs if not word.startswith("+")]
    if unknown:
        parser.error(f"not understood: {' '.join(unknown)}")
    try:
        if arguments.test == "self-test":
            if arguments.self_test_of is None:
                parser.error("self-test needs the name of a simulation")
            self_test(arguments.self_test_of, arguments.netlist, arguments.out, arguments.chains, arguments.timeout)
        else:
            figures = run_simulation(arguments.test, arguments.netlist, arguments.out, arguments.chains, plusargs,
                                     arguments.timeout)
            if figures:
                (arguments.out / "figures.txt").write_text("".join(f"{key} {value}\n" for key, value in figures.items()))
    except Failure as failure:
        print(f"FAIL {arguments.test}: {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
