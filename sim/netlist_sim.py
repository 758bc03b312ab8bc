#!/usr/bin/env python3
"""Netlist simulations: scan shift through every chain, reset from an unknown state, memory BIST through the TAP,
and the self-checking testbenches of the design.

Usage: netlist_sim.py scan|reset|mbist --netlist NET.v --out FOLDER [--chains CHAINS.txt] [--bist BIST.txt]
                      [--sdf DELAYS.sdf --delays min|max] [+plusarg ...]
       netlist_sim.py bench --bench TB.sv --top NAME [--include DIR ...] [--word WORD] --netlist NET.v --out FOLDER
                      [--sdf DELAYS.sdf --delays min|max] [+plusarg ...]
       netlist_sim.py self-test scan|reset|mbist|timed|bench --netlist NET.v --out FOLDER [--chains CHAINS.txt]
                      [--bist BIST.txt] [--bench TB.sv --top NAME ...] [--sdf DELAYS.sdf --delays min|max] [+plusarg ...]

A testbench passes on its one line WORD PASS (BENCH by default, none with --word '') and no line that
starts with WORD FAIL. With delays it gets +clock_arrival_ns, the mean delay from the clk pin to its
registers, and must print WORD FIGURE checks_from_ns and clock_to_output_ns.

The simulator command comes from SIM_NETLIST_COMMAND, with {files} and {top} in it, or with an SDF file
from SIM_TIMED_COMMAND, which also takes {delays}, {scope}, {sdf} and {violations}. SIM_SDF_COVERAGE
gives the patterns of the annotation counts in the simulator's log and SIM_TCHK_UNIT that of the time
unit of its timing-check report. The kit's cell models come from SIM_CELL_MODELS. All are set in the
make include of the simulator.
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

# Every register and latch of the kit drives its output through one buffer. Without the layout's delays
# the run-time copies give that buffer 50 ps, so that a flop behind a clock gate or a deeper clock tree,
# which sees its edge some zero-delay steps later, still samples the old value of its neighbour, as the
# real hold margin ensures.
CLOCK_TO_OUTPUT_NS = 0.05

# With the layout's delays, a clock edge reaches a register output through the clock tree and the
# register, which takes far longer than the 50 ps above. A shorter figure means that the delays did not act.
TIMED_CLOCK_TO_OUTPUT_MIN_NS = 0.1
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


# The scan flops' models check SI against the clock whatever SE holds. Where scan_en stays low, a chain
# step from the other clock (through a lockup latch) moves SI at any time, so these unconditional checks
# would report a deselected input. Those runs keep the models' checks of SI under SE high alone.
UNSELECTED_SCAN_CHECK = re.compile(r"^\s*\$setuphold\s*\(posedge CLK,\s*(posedge|negedge) SI,")


def prepare_cells(kit_dir, out_dir, instances, timed, scan_selected=True):
    """Run-time copies of the kit's RVT models for every flavour, and empty modules for cells without pins.
    With scan_selected False, the scan flops check SI only while SE is high."""
    sources = sorted(Path(kit_dir).glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        raise Failure(f"no cell models in {kit_dir}")
    cell_dir = out_dir / "cells"
    cell_dir.mkdir(parents=True, exist_ok=True)
    modules = set()
    files = []
    dropped = 0
    for flavour in FLAVOURS:
        for source in sources:
            text = source.read_text()
            lines = []
            module = ""
            for line in text.splitlines():
                match = re.match(r"\s*module\s+(\w+)", line)
                if match:
                    module = match.group(1)
                if not timed and SEQUENTIAL.match(module) and re.match(r"\s*buf\s*\(", line):
                    line = line.replace("buf", f"buf #({CLOCK_TO_OUTPUT_NS})", 1)
                if not scan_selected and module.startswith("SDF") and UNSELECTED_SCAN_CHECK.match(line):
                    dropped += 1
                    continue
                lines.append(line)
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", "\n".join(lines) + "\n")
            modules.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
            target = cell_dir / source.name.replace("_RVT_", f"_{flavour}VT_")
            target.write_text(text)
            files.append(target)

    if timed and not scan_selected and dropped == 0:
        raise Failure(f"no unconditional SI check found to leave out of the scan flop models in {kit_dir}")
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
    """Chains of the scan description (scan ports, length, output polarity and the elements in order) and its test setup."""
    chains = []
    declared = None
    setup = {"modes": {}, "clocks": {}}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "test" and len(words) >= 4:
            read_setup_line(words[1:], setup, path, line)
        elif words[0] == "chains":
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
    for key in ("instruction", "load", "scan_mode"):
        if key not in setup:
            raise Failure(f"{path}: the test setup has no {key} line")
    if sorted(setup["modes"]) != ["capture", "shift"]:
        raise Failure(f"{path}: the test setup describes the modes {sorted(setup['modes'])}, not shift and capture")
    for chain in chains:
        flops = [element for element in chain["elements"] if element["flop"]]
        if [int(element["position"]) for element in flops] != list(range(1, len(flops) + 1)):
            raise Failure(f"{path}: chain {chain['index']} numbers its flops out of order")
        if len(flops) != chain["length"]:
            raise Failure(f"{path}: chain {chain['index']} lists {len(flops)} flops against a length of {chain['length']}")
        if chain["scan_in"] != f"scan_in[{chain['index']}]" or chain["scan_out"] != f"scan_out[{chain['index']}]":
            raise Failure(f"{path}: chain {chain['index']} runs from {chain['scan_in']} to {chain['scan_out']}")
    return chains, setup


def read_setup_line(words, setup, path, line):
    """One line of the test setup, into the setup's fields."""
    try:
        kind = words[0]
        if kind == "instruction":
            fields = dict(zip(words[2::2], words[3::2]))
            setup["instruction"] = {"name": words[1], "code": int(fields["code"], 16),
                                    "length": int(fields["length"]), "capture": int(fields["capture"], 16)}
        elif kind == "load":
            fields = dict(zip(words[1::2], words[2::2]))
            setup["load"] = {"tms": fields["tms"], "tdi": fields["tdi"]}
            if len(fields["tms"]) != len(fields["tdi"]) or set(fields["tms"] + fields["tdi"]) - set("01"):
                raise ValueError("tms and tdi are not bit strings of one length")
        elif kind == "scan_mode":
            fields = dict(zip(words[1::2], words[2::2]))
            setup["scan_mode"] = {"register": fields["register"], "value": int(fields["value"])}
        elif kind == "mode":
            fields = dict(zip(words[2::2], words[3::2]))
            setup["modes"][words[1]] = {"scan_en": int(fields["scan_en"]), "pulse": fields["pulse"].split(",")}
        elif kind == "clock":
            fields = dict(zip(words[3::2], words[4::2]))
            setup["clocks"][(words[1], words[2])] = {name: float(fields[name]) for name in ("period", "rise", "fall")}
        else:
            raise ValueError(f"no setup item {kind}")
    except (KeyError, ValueError, IndexError) as error:
        raise Failure(f"{path}: setup line not understood ({error}): {line}")


def write_scan_include(chains, setup, instances, path):
    """The test setup, the chain figures and one check of every flop and lockup latch after the load."""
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

    # the tester's setup: the instruction load, scan_mode and one waveform for the pulsed clocks
    instruction = setup["instruction"]
    register = setup["scan_mode"]["register"]
    connections = next((connections for _, name, connections in instances if name == register), None)
    if connections is None or ".QN(" not in connections:
        raise Failure(f"the scan_mode register {register} is not in the netlist, or has no QN pin")
    shift = setup["modes"]["shift"]
    waveforms = {name: setup["clocks"].get(("shift", name)) for name in shift["pulse"] + ["tck"]}
    missing = [name for name, waveform in waveforms.items() if waveform is None]
    if missing:
        raise Failure(f"the test setup gives no shift waveform for {', '.join(missing)}")
    pulsed = [waveforms[name] for name in shift["pulse"]]
    if sorted(shift["pulse"]) != ["clk", "pclk"] or any(waveform != pulsed[0] for waveform in pulsed):
        raise Failure(f"the testbench drives clk and pclk from one waveform, the setup pulses {shift['pulse']} "
                      f"with {pulsed}")
    if pulsed[0]["rise"] != 0 or pulsed[0]["fall"] * 2 != pulsed[0]["period"]:
        raise Failure(f"the testbench drives a shift clock that rises at 0 with half a period high, not {pulsed[0]}")
    if setup["modes"]["capture"]["scan_en"] == shift["scan_en"]:
        raise Failure("the test setup holds scan_en at one value in shift and capture")

    count = len(chains)
    lines = [
        f"localparam int IR_LENGTH = {instruction['length']};",
        f"localparam logic [IR_LENGTH-1:0] IR_CAPTURE = {instruction['length']}'h{instruction['capture']:x};",
        f"localparam string LOAD_TMS = \"{setup['load']['tms']}\";",
        f"localparam string LOAD_TDI = \"{setup['load']['tdi']}\";",
        f"localparam bit SCAN_MODE_VALUE = 1'b{setup['scan_mode']['value']};",
        f"localparam bit SCAN_EN_SHIFT = 1'b{shift['scan_en']};",
        f"localparam real SHIFT_PERIOD = {pulsed[0]['period'] / 1000:.4f};",
        f"localparam real TCK_PERIOD = {waveforms['tck']['period'] / 1000:.4f};",
        f"`define SCAN_MODE_PROBE (~{reference(register)}.QN)",
        "",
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


def read_bist(path):
    """TAP access, data register fields, clocks, macros and cycles of the BIST description."""
    if path is None or not Path(path).is_file():
        raise Failure(f"BIST description {path} does not exist")
    bist = {"fields": {}, "updates": {}, "clocks": {}, "macros": [], "steps": {}}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if words[0] == "instruction":
                fields = dict(zip(words[2::2], words[3::2]))
                bist["instruction"] = {"code": int(fields["code"], 16), "length": int(fields["length"]),
                                       "capture": int(fields["capture"], 16)}
            elif words[0] == "data_register":
                bist["length"] = int(words[3])
            elif words[0] in ("capture", "update"):
                bits = [int(bit) for bit in words[1].strip("[]").split(":")]
                target = bist["fields"] if words[0] == "capture" else bist["updates"]
                target[words[3] if words[2] == "constant" else words[2]] = (min(bits), max(bits))
                if words[2] == "constant" and words[3] != "0":
                    raise ValueError("a constant field that is not 0")
            elif words[0] == "clock":
                bist["clocks"][words[1]] = float(words[5])
            elif words[0] == "macro":
                bist["macros"].append({"number": int(words[1]), "bit": int(words[3]), "instance": words[8]})
            elif words[0] == "cycles":
                fields = dict(zip(words[1::2], words[2::2]))
                bist["cycles"] = int(fields["total"])
                bist["limit"] = int(fields["limit"])
            elif words[0] == "step":
                bist["steps"][words[2]] = bist["steps"].get(words[2], []) + [words[3]]
            elif words[0] not in ("load", "march", "backgrounds", "engine"):
                raise ValueError("no such item")
        except (KeyError, ValueError, IndexError) as error:
            raise Failure(f"{path}: line not understood ({error}): {line}")
    for key in ("instruction", "length", "cycles"):
        if key not in bist:
            raise Failure(f"{path}: no {key} given")
    for key in ("done", "any_fail", "macro_fail", "0"):
        if key not in bist["fields"]:
            raise Failure(f"{path}: the data register captures no {key} field")
    for key in ("start", "bist_sel"):
        if key not in bist["updates"]:
            raise Failure(f"{path}: the data register update has no {key} bit")
    if [macro["number"] for macro in bist["macros"]] != list(range(len(bist["macros"]))) or not bist["macros"]:
        raise Failure(f"{path}: the macros are not numbered from 0 in order")
    if sorted(bist["steps"]) != ["dr", "idle", "ir", "read"] or len(bist["steps"]["dr"]) != 4:
        raise Failure(f"{path}: the run is not an instruction, three data scans and a poll with its wait")
    return bist


def write_mbist_include(instances, bist, path):
    """The TAP access of the BIST description, and a probe on the BIST done register for the cycle count."""
    instruction = bist["instruction"]
    if instruction["length"] != 4 or instruction["capture"] != 1:
        raise Failure("the TAP tasks load a 4-bit instruction that captures 0b0001, the description gives "
                      f"{instruction['length']} bits capturing {instruction['capture']:#x}")
    if bist["length"] > 32:
        raise Failure(f"the TAP tasks scan at most 32 bits, the data register has {bist['length']}")
    select, start, poll, release = (int(value, 16) for value in bist["steps"]["dr"])
    if poll != select or release != 0 or select != 1 << bist["updates"]["bist_sel"][0] \
            or start != select | 1 << bist["updates"]["start"][0]:
        raise Failure(f"the run's data scans {bist['steps']['dr']} do not select, start, poll and release")
    macro_low, macro_high = bist["fields"]["macro_fail"]
    if macro_high - macro_low + 1 != len(bist["macros"]):
        raise Failure(f"{len(bist['macros'])} macros against {macro_high - macro_low + 1} fail bits")
    names = ", ".join(f"\"{macro['instance']}\"" for macro in bist["macros"])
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
    lines = [
        f"`define MBIST_DONE_PROBE {probe}",
        f"localparam logic [3:0] IR_MBIST = 4'h{instruction['code']:x};",
        f"localparam int DR_LENGTH = {bist['length']};",
        f"localparam logic [31:0] DR_SELECT = 32'h{select:x};",
        f"localparam logic [31:0] DR_START = 32'h{start:x};",
        f"localparam logic [31:0] DR_RELEASE = 32'h{release:x};",
        f"localparam int DONE_BIT = {bist['fields']['done'][0]};",
        f"localparam int FAIL_BIT = {bist['fields']['any_fail'][0]};",
        f"localparam int MACRO_BIT = {macro_low};",
        f"localparam int ZERO_BIT = {bist['fields']['0'][0]};",
        f"localparam int MACROS = {len(bist['macros'])};",
        f"localparam int POLL_IDLE = {int(bist['steps']['idle'][0])};",
        f"localparam int EXPECTED_CYCLES = {bist['cycles']};",
        f"localparam int CYCLE_LIMIT = {bist['limit']};",
        f"localparam real CLK_PERIOD = {bist['clocks']['clk'] / 1000:.6f};",
        f"localparam real TCK_PERIOD = {bist['clocks']['tck'] / 1000:.6f};",
        f"string macro_names [MACROS] = '{{{names}}};",
    ]
    path.write_text("\n".join(lines) + "\n")


# The first flop of every two-flop synchronizer (stage1_q, the name that the scan stitcher also goes by)
# samples a signal of another clock, which the SDC bounds by a maximum delay alone. A testbench whose clocks
# run free puts an edge inside its window sooner or later, and the unknown from that check would stop the
# handshake behind it. Timed runs with free clocks therefore leave out the setup, hold, recovery and removal
# checks of these flops, and keep every other check.
SYNCHRONIZER_FIRST_STAGE = re.compile(r"\(INSTANCE \S*\bstage1_q\b")
# the runs whose clocks run free against each other: the benches, and BIST with tck against clk
FREE_CLOCK_TESTS = ("bench", "mbist")
SAMPLING_CHECKS = ("(SETUP ", "(HOLD ", "(SETUPHOLD ", "(RECOVERY ", "(REMOVAL ", "(RECREM ")


def without_synchronizer_checks(source, target):
    """A copy of an SDF file without the sampling checks of the synchronizers' first flops. Returns the number
    of flops and of checks left out."""
    flops = 0
    dropped = 0
    in_synchronizer = False
    with open(source) as lines, open(target, "w") as copy:
        for line in lines:
            stripped = line.lstrip()
            if stripped.startswith("(INSTANCE"):
                in_synchronizer = bool(SYNCHRONIZER_FIRST_STAGE.match(stripped))
                flops += in_synchronizer
            elif in_synchronizer and stripped.startswith(SAMPLING_CHECKS):
                dropped += 1
                continue
            copy.write(line)
    if flops == 0 or dropped == 0:
        raise Failure(f"no synchronizer first stage (stage1_q) with sampling checks in {source}")
    return flops, dropped


SDF_INTERCONNECT = re.compile(r"\(INTERCONNECT (\S+) (\S+) \(([-\d.:]+)\)")
SDF_IOPATH = re.compile(r"\(IOPATH (\S+) (\S+) \(([-\d.:]+)\)")
SDF_UNITS_NS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}


def mean_clock_arrival(sdf, delays, port):
    """Mean time from a rising edge at a clock port to the clock pins of the registers that it reaches, in ns,
    through the wires, buffers and clock gates of an SDF file, with the earlier of each delay pair for min and
    the later for max. The port budgets of the SDC count from this arrival."""
    wires = {}
    arcs = {}
    masters = {}
    unit_ns = None
    instance = master = None
    with open(sdf) as lines:
        for line in lines:
            stripped = line.lstrip()
            if stripped.startswith("(TIMESCALE"):
                match = re.match(r"\(TIMESCALE (\d+)\s*(fs|ps|ns)\)", stripped)
                unit_ns = int(match.group(1)) * SDF_UNITS_NS[match.group(2)] if match else None
            elif stripped.startswith("(CELLTYPE"):
                master = stripped.split('"')[1]
            elif stripped.startswith("(INSTANCE"):
                instance = stripped[len("(INSTANCE"):].strip().rstrip(")").strip()
                masters[instance] = master
            elif stripped.startswith(("(INTERCONNECT", "(IOPATH")):
                wire = stripped.startswith("(INTERCONNECT")
                match = (SDF_INTERCONNECT if wire else SDF_IOPATH).match(stripped)
                if not match:
                    continue
                values = [float(value) for value in match.group(3).split(":") if value]
                delay = min(values) if delays == "min" else max(values)
                if wire:
                    wires.setdefault(match.group(1), []).append((match.group(2), delay))
                else:
                    arcs.setdefault((instance, match.group(1)), []).append((match.group(2), delay))
    if unit_ns is None:
        raise Failure(f"{sdf} gives no time scale")

    # Buffers (Y) and clock gates (GCLK) are followed. An inverter would turn the edge, and none is expected.
    arrival = {port: 0.0}
    pending = [port]
    registers = {}
    while pending:
        source = pending.pop()
        for sink, wire in wires.get(source, []):
            time = arrival[source] + wire
            cell, pin = sink.rsplit(".", 1)
            outputs = arcs.get((cell, pin), [])
            if any(output in ("Q", "QN") for output, _ in outputs):
                registers[sink] = time
                continue
            for output, delay in outputs:
                if output not in ("Y", "GCLK"):
                    continue
                if masters.get(cell, "").startswith("INV"):
                    raise Failure(f"the tree of {port} holds the inverter {cell}, which {sdf} can't be read through")
                if arrival.get(f"{cell}.{output}", -1.0) < time + delay:
                    arrival[f"{cell}.{output}"] = time + delay
                    pending.append(f"{cell}.{output}")
    if not registers:
        raise Failure(f"{port} reaches no register clock pin through the wires of {sdf}")
    return sum(registers.values()) / len(registers) * unit_ns, len(registers)


def own_bench(test):
    """The testbench of one of the simulations above, which prints its lines under the simulation's name."""
    return {"file": SIM_DIR / f"{test}_tb.sv", "top": f"{test}_tb", "includes": [], "word": test.upper()}


def line_prefix(bench):
    return f"{bench['word']} " if bench["word"] else ""


def run_simulation(test, netlist, out_dir, chains_path, plusargs, timeout, bist_path=None, timing=None, bench=None):
    """One simulation, with the layout's delays when timing names an SDF file and its delays (min or max).
    A test other than scan, reset and mbist runs the given bench. Returns its figures and summary lines,
    raises Failure on any fault."""
    bench = bench or own_bench(test)
    if not bench["file"].is_file():
        raise Failure(f"testbench {bench['file']} does not exist")
    out_dir = out_dir.resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    if not netlist.is_file():
        raise Failure(f"netlist {netlist} does not exist")
    if timing is not None and not timing["sdf"].is_file():
        raise Failure(f"SDF file {timing['sdf']} does not exist")
    netlist_text = netlist.read_text()
    instances = read_instances(netlist_text)
    if not re.search(r"^\s*module\s+sftd\b", netlist_text, re.M) or len(instances) < 1000:
        raise Failure(f"{netlist} holds no netlist of module sftd")
    files = prepare_cells(setting("SIM_CELL_MODELS"), out_dir, instances, timing is not None, test == "scan")

    include_dir = out_dir / "include"
    include_dir.mkdir(exist_ok=True)
    if test == "scan":
        if chains_path is None or not chains_path.is_file():
            raise Failure(f"scan description {chains_path} does not exist")
        chains, setup = read_chains(chains_path)
        cells = write_scan_include(chains, setup, instances, include_dir / "scan_chains.svh")
        print(f"scan: {cells} flops and lockup latches to check from {chains_path}")
    elif test == "mbist":
        write_mbist_include(instances, read_bist(bist_path), include_dir / "mbist_probe.svh")

    top = bench["top"]
    file_list = out_dir / "files.f"
    entries = [f"+incdir+{include_dir}", f"+incdir+{SIM_DIR}"]
    entries += [f"+incdir+{path.resolve()}" for path in bench["includes"]] + [str(path) for path in files]
    entries += [str(netlist.resolve()), str(bench["file"].resolve())]
    file_list.write_text("\n".join(entries) + "\n")

    violations = out_dir / "timing_violations.tsv"
    bench_sdf = None
    bench_lines = []
    if timing is None:
        command = setting("SIM_NETLIST_COMMAND").format(files=file_list, top=top)
    else:
        violations.unlink(missing_ok=True)
        run_sdf = timing["sdf"].resolve()
        if test in FREE_CLOCK_TESTS:
            bench_sdf = run_sdf = out_dir / "delays.sdf"
            flops, dropped = without_synchronizer_checks(timing["sdf"], bench_sdf)
            bench_lines = [f"sdf: {dropped} sampling checks of {flops} synchronizer first stages left out"]
        if test == "bench":
            # The testbench drives and samples the core's ports against the clock's mean arrival.
            arrival, registers = mean_clock_arrival(timing["sdf"], timing["delays"], "clk")
            plusargs = [f"+clock_arrival_ns={arrival:.4f}"] + list(plusargs)
            bench_lines.insert(0, f"clk reaches its {registers} registers {arrival:.3f} ns after the pin on average")
        command = setting("SIM_TIMED_COMMAND").format(files=file_list, top=top, scope=f"{top}.dut", sdf=run_sdf,
                                                       delays=timing["delays"], violations=violations)
    command = shlex.split(command) + list(plusargs)
    log_path = out_dir / "sim.log"
    start = time.monotonic()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, cwd=out_dir, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"the simulation ran past {timeout} s, log in {log_path}")
    except OSError as error:
        raise Failure(f"the simulator could not start: {error}")
    finally:
        if bench_sdf is not None:
            bench_sdf.unlink()
    seconds = time.monotonic() - start
    log_text = log_path.read_text(errors="replace")
    prefix = line_prefix(bench)
    failures = [line for line in log_text.splitlines() if line.startswith(f"{prefix}FAIL")]
    for line in failures[:20]:
        print(line)
    if result.returncode != 0 and not failures:
        tail = "\n".join(log_text.splitlines()[-15:])
        raise Failure(f"the simulation ended with exit code {result.returncode} after {seconds:.0f} s, log in {log_path}\n{tail}")

    # A testbench that failed is still held to the timed checks, so that its failure is known to be its own.
    figures = dict(re.findall(rf"^{re.escape(prefix)}FIGURE (\S+) (\S+)", log_text, re.M))
    if timing is not None and test == "bench":
        try:
            missing = [name for name in ("checks_from_ns", "clock_to_output_ns") if float(figures.get(name, -1)) < 0]
        except ValueError:
            raise Failure(f"a figure of the testbench is not a number, log in {log_path}")
        if missing:
            raise Failure(f"the testbench measured no {' and no '.join(missing)} for the timed run, log in {log_path}")
    timed_lines = []
    if timing is not None:
        timed_lines = bench_lines + check_timed_run(log_text, log_path, figures, violations)
    if failures:
        for line in timed_lines:
            print(line)
        held = ", the timed checks held" if timing is not None else ""
        raise Failure(f"{len(failures)} failures{held}, log in {log_path}")
    if result.returncode != 0:
        raise Failure(f"the simulation ended with exit code {result.returncode} after {seconds:.0f} s, log in {log_path}")
    passed = [line for line in log_text.splitlines() if line.startswith(f"{prefix}PASS")]
    if len(passed) != 1:
        raise Failure(f"{len(passed)} {prefix}PASS lines in {log_path}, exactly one expected")
    own_lines = [line for line in log_text.splitlines() if re.match(rf"{re.escape(prefix)}(PASS|FAIL|FIGURE)\b", line)]
    summary = own_lines + timed_lines
    for line in summary:
        print(line)
    delays = f" with {timing['delays']} delays of {timing['sdf']}" if timing else " without delays"
    name = bench["top"] if test == "bench" else test
    summary.append(f"{name}: passed in {seconds:.0f} s on {netlist}{delays}")
    print(summary[-1])
    return figures, summary


def check_timed_run(log_text, log_path, figures, violations):
    """The SDF annotated every item it holds, no timing check was violated and the delays showed."""
    lines = []
    patterns = [pattern for pattern in setting("SIM_SDF_COVERAGE").split(";") if pattern]
    for pattern in patterns:
        counts = [(int(match.group("applied")), int(match.group("total"))) for match in re.finditer(pattern, log_text)]
        if not counts:
            raise Failure(f"no annotation count of the form '{pattern}' in {log_path}")
        label = pattern.split()[0]
        for applied, total in counts:
            if applied != total or total == 0:
                raise Failure(f"the SDF annotated {applied} of {total} ({label}), log in {log_path}")
        lines.append(f"sdf annotated {', '.join(f'{total} of {total}' for _, total in counts)} ({label})")

    # a negative figure was never measured, and the testbench reports why
    delay = float(figures.get("clock_to_output_ns", -1))
    if 0 <= delay < TIMED_CLOCK_TO_OUTPUT_MIN_NS:
        raise Failure(f"a register answers the clock after {delay:.3f} ns, so the layout's delays did not act")
    lines.append(f"clock to register output: {delay:.3f} ns")
    # Checks count from the end of the resets. Before it the netlist settles from its unknown start and the
    # resets clear what a violation may have made unknown.
    if not violations.is_file():
        raise Failure(f"no timing-check report {violations}")
    unit = re.search(setting("SIM_TCHK_UNIT"), log_text)
    if not unit or "checks_from_ns" not in figures:
        raise Failure(f"the time unit of the timing-check report or the end of the resets is not known, log in {log_path}")
    unit_ns = int(unit.group("count")) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}[unit.group("unit")]
    checks_from = float(figures["checks_from_ns"])
    rows = [row.split("\t") for row in violations.read_text().splitlines()[1:] if row.strip()]
    try:
        counted = [row for row in rows if int(row[0]) * unit_ns >= checks_from]
    except (ValueError, IndexError):
        raise Failure(f"the timing-check report {violations} is not understood")
    for row in counted[:10]:
        print(f"timing check: {' '.join(row)}")
    if counted:
        raise Failure(f"{len(counted)} timing-check violations after the resets, listed in {violations}")
    lines.append(f"timing checks: no violation from {checks_from:g} ns, the end of the resets "
                 f"({len(rows) - len(counted)} before it)")
    return lines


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
    chains, _ = read_chains(chains_path)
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


def tie_input(netlist, port, target):
    """Every pin on the net of an input port is tied low in a copy of the netlist."""
    text, count = re.subn(rf"\.(\w+)\(\s*{re.escape(port)}\s*\)", r".\1(1'b0)", netlist.read_text())
    if count == 0:
        raise Failure(f"no pin on the net of {port} in {netlist}")
    target.write_text(text)
    return f"{port} tied low at {count} pin{'s' if count > 1 else ''} in a copy of the netlist"


def tiny_delay(line):
    """An SDF line with 10 fs for its delay or check."""
    if line.lstrip().startswith(("(IOPATH ", "(INTERCONNECT ", "(SETUP ", "(HOLD ")):
        return re.sub(r"\([-\d.]*::[-\d.]*\)", "(0.01::0.01)", line)
    return line


def edit_sdf(source, target, edit):
    """A copy of an SDF file with each line passed through edit, which returns the line to write."""
    with open(source) as lines, open(target, "w") as copy:
        for line in lines:
            copy.write(edit(line))


def timed_cases(out_dir):
    """Broken copies of an SDF file: a cell that matches no instance, setup limits of the BIST controller's
    registers that no clk period meets, and 10 fs for every delay and check."""
    state = {"renamed": False, "controller": False}

    def rename(line):
        if not state["renamed"] and line.lstrip().startswith("(INSTANCE ") and line.strip() != "(INSTANCE)":
            state["renamed"] = True
            return line.replace("(INSTANCE ", "(INSTANCE no_such_cell_", 1)
        return line

    def tighten(line):
        if line.lstrip().startswith("(INSTANCE"):
            state["controller"] = line.strip().startswith("(INSTANCE u_mbist\\.")
        if state["controller"] and line.lstrip().startswith("(SETUP "):
            return re.sub(r"\([-\d.]*::[-\d.]*\)\)\s*$", "(700::700))\n", line)
        return line

    cases = [("a cell renamed", rename), ("setup limits of 700 ps in the BIST controller", tighten),
             ("10 fs for every delay and check", tiny_delay)]
    return [(name, out_dir / f"bad_case{index}.sdf", edit) for index, (name, edit) in enumerate(cases)]


def self_test(test, netlist, out_dir, chains_path, bist_path, timeout, timing=None, bench=None, plusargs=()):
    """Every bad input must make the simulation fail."""
    out_dir.mkdir(parents=True, exist_ok=True)
    if test == "timed":
        return self_test_timed(netlist, out_dir, bist_path, timeout, timing)
    if test == "bench":
        return self_test_bench(netlist, out_dir, timeout, timing, bench, plusargs)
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
            run_simulation(test, bad_netlist, out_dir / f"case{index}", bad_chains, plusargs, timeout, bist_path)
        except Failure as failure:
            print(f"caught: {str(failure).splitlines()[0]}")
            continue
        missed.append(description)
    if missed:
        raise Failure(f"the {test} simulation passed with {'; '.join(missed)}")
    print(f"self-test {test}: each of {len(cases)} bad inputs failed")


def self_test_bench(netlist, out_dir, timeout, timing, bench, plusargs):
    """The testbench must fail on a netlist that never sees frame_ref, and with an SDF file given, on delays
    too short to be the layout's, which its clock-to-output figure must show."""
    cases = []
    bad_netlist = out_dir / "bad_frame_ref_netlist.v"
    cases.append((tie_input(netlist, "frame_ref", bad_netlist), bad_netlist, None))
    if timing is not None:
        cases.append(("10 fs for every delay and check", netlist, out_dir / "bad_delays.sdf"))
    missed = []
    for index, (description, case_netlist, bad_sdf) in enumerate(cases):
        print(f"self-test bench: {description}")
        case_timing = None
        if bad_sdf is not None:
            edit_sdf(timing["sdf"], bad_sdf, tiny_delay)
            case_timing = {"sdf": bad_sdf, "delays": timing["delays"]}
        try:
            run_simulation("bench", case_netlist, out_dir / f"case{index}", None, plusargs, timeout, None, case_timing,
                           bench)
        except Failure as failure:
            print(f"caught: {str(failure).splitlines()[0]}")
            continue
        finally:
            if bad_sdf is not None:
                bad_sdf.unlink()
        missed.append(description)
    if missed:
        raise Failure(f"{bench['top']} passed with {'; '.join(missed)}")
    print(f"self-test bench: {bench['top']} failed on each of {len(cases)} bad inputs")


def self_test_timed(netlist, out_dir, bist_path, timeout, timing):
    """The BIST simulation with each broken SDF file must fail the checks of a timed run."""
    if timing is None:
        raise Failure("the self-test of the timed runs needs an SDF file and its delays")
    missed = []
    cases = timed_cases(out_dir)
    for index, (description, target, edit) in enumerate(cases):
        print(f"self-test timed: {description}")
        edit_sdf(timing["sdf"], target, edit)
        try:
            run_simulation("mbist", netlist, out_dir / f"case{index}", None, [], timeout, bist_path,
                           {"sdf": target, "delays": timing["delays"]})
        except Failure as failure:
            print(f"caught: {str(failure).splitlines()[0]}")
            continue
        finally:
            target.unlink()
        missed.append(description)
    if missed:
        raise Failure(f"the timed simulation passed with {'; '.join(missed)}")
    print(f"self-test timed: each of {len(cases)} broken SDF files failed")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("test", choices=["scan", "reset", "mbist", "bench", "self-test"])
    parser.add_argument("self_test_of", nargs="?", choices=["scan", "reset", "mbist", "timed", "bench"])
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--chains", type=Path)
    parser.add_argument("--bist", type=Path)
    parser.add_argument("--sdf", type=Path)
    parser.add_argument("--delays", choices=["min", "max"])
    parser.add_argument("--bench", type=Path)
    parser.add_argument("--top")
    parser.add_argument("--include", type=Path, action="append", default=[])
    parser.add_argument("--word", default="BENCH")
    parser.add_argument("--timeout", type=int, default=300)
    arguments, plusargs = parser.parse_known_args()
    unknown = [word for word in plusargs if not word.startswith("+")]
    if unknown:
        parser.error(f"not understood: {' '.join(unknown)}")
    if (arguments.sdf is None) != (arguments.delays is None):
        parser.error("--sdf and --delays go together")
    timing = {"sdf": arguments.sdf, "delays": arguments.delays} if arguments.sdf else None
    bench = None
    if "bench" in (arguments.test, arguments.self_test_of):
        if arguments.bench is None or arguments.top is None:
            parser.error("a testbench run needs --bench and --top")
        bench = {"file": arguments.bench, "top": arguments.top, "includes": arguments.include,
                 "word": arguments.word}
    summary_path = arguments.out / "summary.txt"
    try:
        if arguments.test == "self-test":
            if arguments.self_test_of is None:
                parser.error("self-test needs the name of a simulation")
            self_test(arguments.self_test_of, arguments.netlist, arguments.out, arguments.chains, arguments.bist,
                      arguments.timeout, timing, bench, plusargs)
        else:
            summary_path.unlink(missing_ok=True)
            figures, summary = run_simulation(arguments.test, arguments.netlist, arguments.out, arguments.chains,
                                              plusargs, arguments.timeout, arguments.bist, timing, bench)
            (arguments.out / "figures.txt").write_text("".join(f"{key} {value}\n" for key, value in figures.items()))
            summary_path.write_text("\n".join(summary) + "\n")
    except Failure as failure:
        print(f"FAIL {arguments.test}: {failure}")
        if arguments.test != "self-test":
            arguments.out.mkdir(parents=True, exist_ok=True)
            summary_path.write_text(f"FAIL {arguments.test}: {failure}\n")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
