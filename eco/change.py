#!/usr/bin/env python3
"""The frame reference ECO's change on the frozen netlist: sweep_pending's new next state.

Usage: change.py --netlist FROZEN.v --def FROZEN.def --points POINTS.txt --out CHANGE.txt
       change.py --self-test FOLDER --netlist FROZEN.v --def FROZEN.def

The Liberty files come from SLOW_LIBS (flow/flow.mk).
"""

import argparse
import gzip
import itertools
import os
import re
import sys
from pathlib import Path

REGISTER = "u_tracker.sweep_pending"

# the registers and the reset that the old and new next state read, as truth-table variables
INPUTS = ["u_tracker.state[0]", "u_tracker.state[1]", "u_tracker.state[2]", "u_tracker.state[3]",
          "u_tracker.row_count[8]", "u_tracker.sweep_read_valid", "u_tracker.sweep_write_valid",
          "u_ingest.ref_pulse", REGISTER]
RESET_CELL = "u_core_rst_sync.u_bypass"
WIDTH = len(INPUTS) + 1
FULL = (1 << (1 << WIDTH)) - 1
ST_IDLE = 1
ST_SWEEP = 2

# new cells, in the threshold flavour of the cells that feed sweep_pending now
SET_CELL = "NOR2x1_ASAP7_75t_R"
NEXT_CELL = "OA21x2_ASAP7_75t_R"


class Failure(Exception):
    pass


def variable(index):
    return sum(1 << row for row in range(1 << WIDTH) if (row >> index) & 1)


def inverse(value):
    return FULL ^ value


def functions():
    """Sweep_pending's next state before and after the fix, and the signals that the change reads."""
    bits = [variable(k) for k in range(WIDTH)]
    state = [bits[k] for k in range(4)]
    row_done, read_valid, write_valid, ref_pulse, pending, reset = bits[4:]

    def state_is(code):
        value = FULL
        for k in range(4):
            value &= state[k] if (code >> k) & 1 else inverse(state[k])
        return value

    sweep_end = state_is(ST_SWEEP) & row_done & inverse(read_valid) & inverse(write_valid)
    old = inverse(reset) & (ref_pulse | (pending & inverse(state_is(ST_IDLE))))
    new = inverse(reset) & inverse(sweep_end) & (ref_pulse | pending)
    return {"old": old, "new": new, "reset": reset, "not_sweep_end": inverse(sweep_end),
            "not_pending": inverse(pending)}


def liberty_functions(libraries):
    """Output pin functions of every cell, as {cell: {pin: expression}}."""
    cells = {}
    for library in libraries:
        opener = gzip.open if library.endswith(".gz") else open
        with opener(library, "rt") as handle:
            text = handle.read()
        starts = [m for m in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                found = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                if found and re.search(r"direction\s*:\s*output", pin.group(2)):
                    cells.setdefault(match.group(1), {})[pin.group(1)] = found.group(1)
    if not cells:
        raise Failure("no cell function was read from SLOW_LIBS")
    return cells


def evaluate(expression, inputs):
    code = re.sub(r"\b([A-Z][A-Z0-9]*)\b", lambda m: f"V['{m.group(1)}']", expression)
    code = code.replace("!", "F^").replace("*", "&").replace("+", "|")
    return eval(code, {"F": FULL, "V": inputs}) & FULL


def read_netlist(path):
    text = path.read_text()
    instances = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances.append((cell, name.lstrip("\\"), pins))
    if not instances:
        raise Failure(f"no instance was read from {path}")
    return instances


def read_locations(path):
    locations = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    locations[name] = (int(match.group(3)), int(match.group(4)))
    if not locations:
        raise Failure(f"no placed component was read from {path}")
    return locations


def register_instance(instances, register):
    found = [item for item in instances if item[1].startswith(register + "$")]
    if len(found) != 1:
        raise Failure(f"{len(found)} instances of register {register} in the netlist")
    return found[0]


class Netlist:
    """Functions of the nets that depend only on INPUTS and the reset, with drivers and loads."""

    def __init__(self, instances, cells):
        self.instances = instances
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for cell, name, pins in instances:
            outputs = set(cells.get(cell, {})) | {"Q", "QN"}
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (cell, name, pins, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.value = {}
        for index, register in enumerate(INPUTS):
            cell, name, pins = register_instance(instances, register)
            if "Q" in pins:
                self.value[pins["Q"]] = variable(index)
            if "QN" in pins:
                self.value[pins["QN"]] = inverse(variable(index))
        resets = [pins for cell, name, pins in instances if name == RESET_CELL]
        if len(resets) != 1 or "Y" not in resets[0]:
            raise Failure(f"the reset cell {RESET_CELL} is missing")
        self.value[resets[0]["Y"]] = variable(len(INPUTS))
        self.propagate()

    def propagate(self):
        changed = True
        while changed:
            changed = False
            for cell, name, pins in self.instances:
                function = self.cells.get(cell)
                if not function or len(function) != 1:
                    continue
                (output, expression), = function.items()
                net = pins.get(output)
                if net is None or net in self.value:
                    continue
                inputs = {pin: self.value.get(source) for pin, source in pins.items() if pin != output}
                if any(value is None for value in inputs.values()):
                    continue
                self.value[net] = evaluate(expression, inputs)
                changed = True

    def nets_equal(self, value):
        return [net for net, known in self.value.items() if known == value]

    def exclusive_cone(self, net):
        """Cells whose outputs reach the register's D pin and nothing else."""
        cone = []
        members = set()
        pending = [net]
        while pending:
            current = pending.pop()
            if current not in self.driver:
                continue
            cell, name, pins, output = self.driver[current]
            if name in members or cell not in self.cells:
                continue
            if current != net and any(load[0] not in members for load in self.loads.get(current, [])):
                continue
            members.add(name)
            cone.append((cell, name, pins, output))
            pending.extend(source for pin, source in pins.items() if pin != output)
        return cone


def metal_only(netlist, d_net, target):
    """Rewires of one or two input pins of the exclusive cone, to known nets or tie levels, that give target."""
    cone = netlist.exclusive_cone(d_net)
    inside = {pins[output] for cell, name, pins, output in cone}
    sources = {net: value for net, value in netlist.value.items() if net not in inside}
    sources["tie high"] = FULL
    sources["tie low"] = 0
    by_output = {pins[output]: (cell, name, pins, output) for cell, name, pins, output in cone}

    def value_of(net, override, seen=()):
        if net in by_output:
            cell, name, pins, output = by_output[net]
            inputs = {}
            for pin, source in pins.items():
                if pin == output:
                    continue
                source = override.get((name, pin), source)
                inputs[pin] = sources[source] if source in sources else value_of(source, override)
            return evaluate(netlist.cells[cell][output], inputs)
        return netlist.value[net]

    pins = [(name, pin) for cell, name, pin_map, output in cone for pin in pin_map if pin != output]
    found = []
    for count in (1, 2):
        for chosen in itertools.combinations(pins, count):
            for picks in itertools.product(sources, repeat=count):
                if value_of(d_net, dict(zip(chosen, picks))) == target:
                    found.append(list(zip(chosen, picks)))
        if found:
            break
    return cone, len(sources), found


def nearest(nets, netlist, locations, origin):
    def distance(net):
        cell, name, pins, output = netlist.driver[net]
        x, y = locations.get(name, (None, None))
        if x is None:
            return float("inf")
        return abs(x - origin[0]) + abs(y - origin[1])
    ranked = sorted((net for net in nets if net in netlist.driver), key=lambda net: (distance(net), net))
    if not ranked:
        raise Failure("no driven net carries the signal")
    return ranked[0]


def failing_registers(points):
    names = set()
    for line in points.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            names.add(line.split()[0])
    return names


def derive(netlist_path, def_path, points, out):
    libraries = os.environ.get("SLOW_LIBS", "").split()
    if not libraries:
        raise Failure("setting SLOW_LIBS is missing (run from make)")
    cells = liberty_functions(libraries)
    instances = read_netlist(netlist_path)
    netlist = Netlist(instances, cells)
    wanted = functions()

    if points is not None:
        failing = failing_registers(points)
        if failing != {REGISTER}:
            raise Failure(f"the proof fails at {sorted(failing)}, and the change covers {REGISTER} alone")

    cell, name, pins = register_instance(instances, REGISTER)
    d_net = pins["D"]
    if netlist.value.get(d_net) != wanted["old"]:
        raise Failure(f"the D net {d_net} of {name} does not carry the released next state")

    lines = [f"# generated by eco/change.py from {netlist_path}", f"register {name}"]
    cone, source_count, rewires = metal_only(netlist, d_net, wanted["new"])
    cone_names = " ".join(item[1] for item in cone)
    print(f"metal-only: {len(cone)} cells feed {REGISTER} alone ({cone_names}); {source_count} nets and tie levels "
          f"read only its inputs; {len(rewires)} rewires of one or two of their pins give the new next state")
    if rewires:
        for (instance, pin), source in rewires[0]:
            lines.append(f"rewire {instance} {pin} {source}")
        kind = "metal-only"
    else:
        locations = read_locations(def_path)
        location = locations.get(name)
        if location is None:
            raise Failure(f"{name} is not placed in {def_path}")
        reset = nearest(netlist.nets_equal(wanted["reset"]), netlist, locations, location)
        sweep_open = nearest(netlist.nets_equal(wanted["not_sweep_end"]), netlist, locations, location)
        not_pending = pins.get("QN")
        if netlist.value.get(not_pending) != wanted["not_pending"]:
            raise Failure(f"{name} has no inverted output")

        # the new next state: (old | pending & !reset) & !sweep_end
        set_value = inverse(netlist.value[not_pending] | netlist.value[reset])
        next_value = (netlist.value[d_net] | set_value) & netlist.value[sweep_open]
        if next_value != wanted["new"]:
            raise Failure("the new cells do not give the new next state")
        lines += [
            f"cell eco_set_gate {SET_CELL} A={not_pending} B={reset} Y=eco_pending_set",
            f"cell eco_next_gate {NEXT_CELL} A1={d_net} A2=eco_pending_set B={sweep_open} Y=eco_pending_next",
            f"connect {name} D eco_pending_next",
        ]
        kind = "new cells"
        print(f"new cells: {SET_CELL} and {NEXT_CELL} beside {name}, reading {d_net} (the released next state), "
              f"{not_pending} (its QN), {reset} (reset) and {sweep_open} (no sweep end)")
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    print(f"change: {kind}, written to {out}")
    return kind


def self_test(folder, netlist_path, def_path):
    """An inverter that offers the sweep end in the netlist must turn the change metal-only."""
    folder.mkdir(parents=True, exist_ok=True)
    text = netlist_path.read_text()
    libraries = os.environ.get("SLOW_LIBS", "").split()
    netlist = Netlist(read_netlist(netlist_path), liberty_functions(libraries))
    open_nets = netlist.nets_equal(functions()["not_sweep_end"])
    if not open_nets:
        raise Failure("self-test: the netlist has no net of the sweep end to plant an inverter on")
    planted = re.sub(r"^(\s*endmodule)", f"  INVx1_ASAP7_75t_R planted_sweep_end (.A({open_nets[0]}), "
                     ".Y(planted_sweep_end));\n\\1", text, count=1, flags=re.M)
    planted = re.sub(r"^(\s*module\s+\w+\s*\(.*?\);)", "\\1\n  wire planted_sweep_end;", planted, count=1,
                     flags=re.M | re.S)
    bad = folder / "planted.v"
    bad.write_text(planted)
    kind = derive(bad, def_path, None, folder / "change.txt")
    if kind != "metal-only":
        raise Failure("self-test: with the sweep end on a net the search found no metal-only change")
    print("change self-test: a netlist that offers the sweep end gives a metal-only change")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--def", dest="def_path", type=Path, required=True)
    parser.add_argument("--points", type=Path)
    parser.add_argument("--out", type=Path)
    parser.add_argument("--self-test", type=Path)
    arguments = parser.parse_args()
    try:
        if arguments.self_test:
            self_test(arguments.self_test, arguments.netlist, arguments.def_path)
        else:
            if arguments.points is None or arguments.out is None:
                raise Failure("--points and --out are needed")
            derive(arguments.netlist, arguments.def_path, arguments.points, arguments.out)
    except (Failure, OSError, KeyError, SyntaxError) as failure:
        print(f"FAIL change: {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
