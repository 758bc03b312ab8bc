#!/usr/bin/env python3
"""Trace the scan chains of a placed or routed DEF, hold them to the scan rules and write their description.

Usage: write_scan_def.py LAYOUT.def CHAINS.txt
       write_scan_def.py --self-test FOLDER

The test setup of the description comes from the TAP's RTL (TAP_RTL) and the shift and capture
constraints (SHIFT_SDC, CAPTURE_SDC).
"""

import fnmatch
import os
import re
import sys
from pathlib import Path

# cells that a chain may pass between its flops, and whether they invert
PASSING_CELLS = {"BUF": False, "HB": False, "INV": True, "CKINVDC": True}


def setting(name):
    value = os.environ.get(name)
    if value is None:
        raise SystemExit(f"write_scan_def: setting {name} is missing (run from make)")
    return value


def read_pin_directions(paths):
    """Direction of every pin of every LEF macro, by macro and pin name."""
    directions = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif macro is None:
                continue
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) == 2 and words[1] == macro:
                macro = None
    return directions


def unescape(name):
    return name.replace("\\", "")


class SetupError(Exception):
    pass


def verilog_number(text):
    """Value of a Verilog literal such as 4'h8, 32'h0000_0002, 3'd5 or 12; anything else raises ValueError."""
    match = re.fullmatch(r"\s*(?:(\d+)?\s*'\s*([sS]?)([bodhBODH])\s*([0-9a-fA-F_]+)|(\d[\d_]*))\s*", text)
    if not match:
        raise ValueError(f"not a number: {text.strip()}")
    if match.group(5) is not None:
        return int(match.group(5).replace("_", ""))
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(3).lower()]
    value = int(match.group(4).replace("_", ""), base)
    if match.group(1) is not None and value >= 1 << int(match.group(1)):
        raise ValueError(f"{text.strip()} does not fit its width")
    return value


def read_tap(path):
    """Instruction codes, instruction register length, the Capture-IR value and the instruction that sets scan_mode."""
    path = Path(path)
    if not path.is_file():
        raise SetupError(f"{path} does not exist")
    text = path.read_text()
    instructions = {}
    for name, value in re.findall(r"^\s*localparam\s+logic\s*\[\s*\d+\s*:\s*0\s*\]\s+IR_(\w+)\s*=\s*([^;]+);", text, re.M):
        try:
            instructions[name] = verilog_number(value)
        except ValueError as error:
            raise SetupError(f"{path}: IR_{name}: {error}")
    register = re.search(r"^\s*logic\s*\[\s*(\d+)\s*:\s*0\s*\]\s*ir\s*;", text, re.M)
    capture = re.search(r"CAPTURE_IR\s*:\s*ir_shift_next\s*=\s*([^;]+);", text)
    selects = re.search(r"scan_mode\s*<=\s*\(\s*ir_shift\s*==\s*IR_(\w+)\s*\)\s*;", text)
    if not instructions or not register or not capture or not selects:
        raise SetupError(f"{path}: instruction codes, the ir register, its capture value or the scan_mode "
                         "update not found")
    try:
        capture_value = verilog_number(capture.group(1))
    except ValueError as error:
        raise SetupError(f"{path}: Capture-IR: {error}")
    length = int(register.group(1)) + 1
    if selects.group(1) not in instructions:
        raise SetupError(f"{path}: scan_mode follows IR_{selects.group(1)}, which is not declared")
    for name, code in instructions.items():
        if code >= 1 << length:
            raise SetupError(f"{path}: IR_{name} does not fit the {length}-bit instruction register")
    return {"instructions": instructions, "length": length, "capture": capture_value, "scan": selects.group(1)}


def read_sdc(path, seen=None, variables=None):
    """Clocks (port, period, edges) and port case values of an SDC file, through the files it sources from the project.

    Numeric variables are followed where the constraints set them: 'set NAME NUMBER', a default inside
    'if {![info exists NAME]} { ... }', and 'unset NAME'; '$NAME' may then stand for a clock's period."""
    path = Path(path)
    if not path.is_file():
        raise SetupError(f"{path} does not exist")
    seen = set() if seen is None else seen
    variables = {} if variables is None else variables
    seen.add(path.resolve())
    clocks = {}
    cases = {}
    default_for = None
    for line in path.read_text().splitlines():
        words = line.split("#")[0].split()
        if not words:
            continue
        text = " ".join(words)
        condition = re.fullmatch(r"if \{!\[info exists (\w+)\]\} \{", text)
        if condition:
            default_for = condition.group(1)
            continue
        if default_for is not None and text == "}":
            default_for = None
            continue
        assignment = re.fullmatch(r"set (\w+) ([\d.]+)", text)
        if assignment:
            name, value = assignment.groups()
            if default_for is not None and name != default_for:
                raise SetupError(f"{path}: a default of {default_for} sets {name}")
            if default_for is None or name not in variables:
                variables[name] = value
            continue
        if default_for is not None:
            raise SetupError(f"{path}: not understood inside a default: {line.strip()}")
        if words[0] == "unset" and len(words) == 2:
            variables.pop(words[1], None)
            continue
        words = [re.sub(r"^\$(\w+)$", lambda m: variables.get(m.group(1), m.group(0)), word) for word in words]
        if words[0] == "source" and len(words) == 2 and not Path(words[1]).is_absolute():
            included = Path(words[1])
            if included.resolve() not in seen:
                more_clocks, more_cases = read_sdc(included, seen, variables)
                clocks.update(more_clocks)
                cases.update(more_cases)
        elif words[0] == "create_clock":
            match = re.fullmatch(r"create_clock\s+-name\s+(\w+)\s+-period\s+([\d.]+)(?:\s+-waveform\s+\{\s*([\d.]+)\s+([\d.]+)\s*\})?"
                                 r"\s+\[get_ports\s+(\w+)\]", " ".join(words))
            if not match:
                raise SetupError(f"{path}: clock not understood: {line.strip()}")
            name, period, rise, fall, port = match.groups()
            period = float(period)
            clocks[name] = {"port": port, "period": period, "rise": float(rise or 0),
                            "fall": float(fall) if fall else period / 2}
        elif words[0] == "set_case_analysis":
            match = re.fullmatch(r"set_case_analysis\s+([01])\s+\[get_ports\s+(\w+)\]", " ".join(words))
            if match:
                cases[match.group(2)] = int(match.group(1))
    return clocks, cases


def load_sequence(code, length):
    """TMS and TDI from Test-Logic-Reset through Shift-IR and Update-IR to Run-Test/Idle, one rising tck edge a bit."""
    tms = "0" + "1100" + "0" * (length - 1) + "1" + "10"
    tdi = "0" * 5 + "".join(str((code >> bit) & 1) for bit in range(length)) + "00"
    return tms, tdi


def number(value):
    return f"{value:g}"


def test_setup(layout, chains, tap_path, sdc_paths):
    """Lines of the test setup: the instruction that selects scan, scan_mode, scan_en and the clocks of each mode."""
    tap = read_tap(tap_path)
    code = tap["instructions"][tap["scan"]]
    width = (tap["length"] + 3) // 4
    registers = sorted(name for name in layout.components if name.startswith("u_tap.scan_mode"))
    if len(registers) != 1:
        raise SetupError(f"{len(registers)} scan_mode registers in the layout, exactly one expected")
    chain_clocks = sorted({element["clock"] for chain in chains for element in chain["elements"]}
                          - {None})
    tms, tdi = load_sequence(code, tap["length"])
    lines = [
        f"test instruction {tap['scan']} code 0x{code:0{width}x} length {tap['length']} capture 0x{tap['capture']:0{width}x}",
        f"test load tms {tms} tdi {tdi}",
        f"test scan_mode register {registers[0]} value 1",
    ]
    clock_lines = []
    for mode, path in sdc_paths.items():
        clocks, cases = read_sdc(path)
        if "scan_en" not in cases:
            raise SetupError(f"{path} does not set scan_en")
        missing = [clock for clock in chain_clocks if clock not in clocks]
        if missing:
            raise SetupError(f"{path} defines no clock {', '.join(missing)}")
        lines.append(f"test mode {mode} scan_en {cases['scan_en']} pulse {','.join(chain_clocks)}")
        for name, clock in clocks.items():
            clock_lines.append(f"test clock {mode} {name} port {clock['port']} period {number(clock['period'])} "
                               f"rise {number(clock['rise'])} fall {number(clock['fall'])}")
    values = [line.split()[4] for line in lines if line.startswith("test mode ")]
    if len(set(values)) != len(values):
        raise SetupError("shift and capture hold scan_en at the same value")
    return lines + clock_lines


def read_def(text):
    """Components by name, port directions, and each net's pins as (instance or PIN, pin)."""
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1) if section else "", re.M):
        components[unescape(match.group(1))] = match.group(2)
    ports = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in (section.group(1) if section else "").split(";"):
        match = re.search(r"-\s+(\S+).*?\+\s+DIRECTION\s+(\S+)", entry, re.S)
        if match:
            ports[unescape(match.group(1))] = match.group(2)
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in (section.group(1) if section else "").split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        connections = entry.split("+")[0]
        nets[unescape(name.group(1))] = [(unescape(owner), unescape(pin))
                                         for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
    return components, ports, nets


class Layout:
    def __init__(self, text, directions):
        self.components, self.ports, nets = read_def(text)
        self.directions = directions
        self.net_of = {}
        self.loads = {}
        self.driver = {}
        for net, pins in nets.items():
            for owner, pin in pins:
                self.net_of[(owner, pin)] = net
                if self.is_output(owner, pin):
                    self.driver[net] = (owner, pin)
                else:
                    self.loads.setdefault(net, []).append((owner, pin))

    def master(self, instance):
        return self.components.get(instance, "")

    def is_output(self, owner, pin):
        if owner == "PIN":
            return self.ports.get(pin) == "INPUT"
        return self.directions.get(self.master(owner), {}).get(pin) == "OUTPUT"

    def kind(self, instance):
        master = self.master(instance)
        if master.startswith("SDF"):
            return "flop"
        if master.startswith("DLL"):
            return "lockup"
        for prefix, inverting in PASSING_CELLS.items():
            if master.startswith(prefix):
                return "inverter" if inverting else "buffer"
        return "other"

    def clock_of(self, instance, pin="CLK"):
        """The clock port behind a clock pin, through buffers, inverters and clock gates."""
        net = self.net_of.get((instance, pin))
        for _ in range(64):
            if net is None or net not in self.driver:
                return None
            owner, _ = self.driver[net]
            if owner == "PIN":
                return self.driver[net][1]
            master = self.master(owner)
            source = "CLK" if master.startswith("ICG") else "A"
            net = self.net_of.get((owner, source))
        return None

    def successors(self, net):
        """Chain elements and scan outputs that a net reaches, through buffers and inverters, with the inversions on the way."""
        found = []
        pending = [(net, 0)]
        while pending:
            current, inversions = pending.pop()
            for owner, pin in self.loads.get(current, []):
                if owner == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("port", pin, inversions))
                    continue
                kind = self.kind(owner)
                if kind == "flop" and pin == "SI":
                    found.append(("flop", owner, inversions))
                elif kind == "lockup" and pin == "D":
                    found.append(("lockup", owner, inversions))
                elif kind in ("buffer", "inverter") and pin == "A":
                    output = self.net_of.get((owner, "Y"))
                    if output is not None:
                        pending.append((output, inversions + (kind == "inverter")))
        return found


def enable_tree(layout):
    """The scan enable's buffer tree: the pins it reaches with their inversions, its depth and largest fanout."""
    reached = {}
    depth = 0
    fanout = 0
    pending = [(layout.net_of.get(("PIN", "scan_en")), 0, 0)]
    while pending:
        net, level, inversions = pending.pop()
        if net is None:
            continue
        loads = layout.loads.get(net, [])
        fanout = max(fanout, len(loads))
        depth = max(depth, level)
        for owner, pin in loads:
            kind = layout.kind(owner)
            if kind in ("buffer", "inverter") and pin == "A":
                pending.append((layout.net_of.get((owner, "Y")), level + 1, inversions + (kind == "inverter")))
            else:
                reached[(owner, pin)] = inversions
    return reached, depth, fanout


def trace(layout, chain_count):
    """Chains from each scan input, as element lists, and every fault found on the way."""
    failures = []
    chains = []
    for index in range(chain_count):
        scan_in = f"scan_in[{index}]"
        scan_out = f"scan_out[{index}]"
        elements = []
        net = layout.net_of.get(("PIN", scan_in))
        polarity = 0
        ending = None
        seen = set()
        while net is not None:
            following = layout.successors(net)
            if len(following) != 1:
                names = ", ".join(name for _, name, _ in following) or "nothing"
                failures.append(("chain", f"chain {index} forks or ends after {elements[-1]['name'] if elements else scan_in}: {names}"))
                break
            kind, name, inversions = following[0]
            polarity ^= inversions & 1
            if kind == "port":
                ending = name
                break
            if name in seen:
                failures.append(("chain", f"chain {index} loops at {name}"))
                break
            seen.add(name)
            elements.append({"kind": kind, "name": name, "master": layout.master(name),
                             "clock": layout.clock_of(name), "polarity": polarity})
            # the flop stores its scan input and drives QN, so its output is inverted; the latch is not
            output_pin = "QN" if kind == "flop" else "Q"
            if kind == "flop":
                polarity ^= 1
            net = layout.net_of.get((name, output_pin))
        if ending != scan_out:
            failures.append(("chain", f"chain {index} from {scan_in} reaches {ending or 'no scan output'}, not {scan_out}"))
        chains.append({"index": index, "scan_in": scan_in, "scan_out": scan_out, "elements": elements,
                       "out_polarity": polarity})
    return chains, failures


def check(layout, chains, keep_plain):
    """The scan rules on traced chains, each failure as (rule, text)."""
    failures = []
    lengths = [sum(element["kind"] == "flop" for element in chain["elements"]) for chain in chains]
    if lengths and max(lengths) - min(lengths) > 1:
        failures.append(("lengths", f"chains hold {min(lengths)} to {max(lengths)} flops, more than one apart"))

    # every scan flop in exactly one chain, none of those kept plain
    chained = {}
    for chain in chains:
        for element in chain["elements"]:
            if element["kind"] == "flop":
                chained[element["name"]] = chained.get(element["name"], 0) + 1
    for name in sorted(instance for instance in layout.components if layout.kind(instance) == "flop"):
        if chained.get(name, 0) != 1:
            failures.append(("coverage", f"{name} is in {chained.get(name, 0)} chains"))
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in keep_plain):
            failures.append(("plain", f"{name} must stay out of the chains, and is a scan flop"))

    for chain in chains:
        flops = [element for element in chain["elements"] if element["kind"] == "flop"]
        if flops and any(fnmatch.fnmatchcase(flops[-1]["name"], pattern) for pattern in keep_plain):
            failures.append(("plain", f"chain {chain['index']} ends on {flops[-1]['name']}"))
        for element in flops:
            if element["clock"] not in ("clk", "pclk"):
                failures.append(("domain", f"{element['name']} is clocked from {element['clock']}"))

        # A step between domains passes exactly one negative-level latch on the launching clock.
        previous = None
        between = []
        for element in chain["elements"]:
            if element["kind"] == "lockup":
                between.append(element)
                continue
            if previous is not None:
                crossing = previous["clock"] != element["clock"]
                if crossing and len(between) != 1:
                    failures.append(("lockup", f"chain {chain['index']}: {previous['name']} ({previous['clock']}) to "
                                     f"{element['name']} ({element['clock']}) passes {len(between)} lockup latches"))
                elif crossing and between[0]["clock"] != previous["clock"]:
                    failures.append(("lockup", f"chain {chain['index']}: {between[0]['name']} is clocked by "
                                     f"{between[0]['clock']}, not by the launching {previous['clock']}"))
                elif not crossing and between:
                    failures.append(("lockup", f"chain {chain['index']}: {between[0]['name']} stands inside one domain"))
            elif between:
                failures.append(("lockup", f"chain {chain['index']} starts with a lockup latch"))
            previous = element
            between = []
        if between:
            failures.append(("lockup", f"chain {chain['index']} ends with a lockup latch"))

    # scan_en reaches the scan enable of every scan flop and the test enable of every clock gate, uninverted
    reached, _, _ = enable_tree(layout)
    wanted = {(name, "SE") for name in layout.components
              if layout.kind(name) == "flop" or layout.master(name).startswith("ICG")}
    for owner, pin in sorted(wanted - set(reached)):
        failures.append(("scan_en", f"{owner}/{pin} is not driven from scan_en"))
    for (owner, pin), inversions in sorted(reached.items()):
        if (owner, pin) not in wanted:
            failures.append(("scan_en", f"scan_en reaches {owner}/{pin}, which is no scan or test enable"))
        elif inversions % 2:
            failures.append(("scan_en", f"scan_en reaches {owner}/{pin} inverted"))
    return failures, lengths


def describe(chains, source, tree, setup):
    lines = [
        f"# Scan chains traced from {source}",
        "# Each scan flop stores its scan input and drives QN, so the chain inverts at every flop; buffers,",
        "# inverters and lockup latches on the way are counted too. Polarity + means that a flop holds the",
        "# bit as it was applied at the scan input, - its complement; the same goes for the scan output.",
        "#",
        "# The tester loads the scan instruction from Test-Logic-Reset with the tms and tdi bits below, one",
        "# bit a rising edge of tck and the code least significant bit first. The TAP then stays in",
        "# Run-Test/Idle, which holds scan_mode (the inverse of the register's QN) at 1. scan_en selects",
        "# shift or capture, and each pulse of the listed clocks shifts or captures once. Times are in ps.",
        *setup,
        f"scan_en tree: {len(tree[0])} enable pins, {tree[1]} buffer levels, largest fanout {tree[2]}",
        f"chains {len(chains)}",
    ]
    for chain in chains:
        flops = sum(element["kind"] == "flop" for element in chain["elements"])
        lockups = [element for element in chain["elements"] if element["kind"] == "lockup"]
        lines.append("")
        lines.append(f"chain {chain['index']} scan_in {chain['scan_in']} scan_out {chain['scan_out']} "
                     f"length {flops} lockups {len(lockups)} scan_out_polarity {'-' if chain['out_polarity'] else '+'}")
        position = 0
        for element in chain["elements"]:
            sign = "-" if element["polarity"] else "+"
            if element["kind"] == "flop":
                position += 1
                lines.append(f"  {position:5d} {sign} {element['clock']:4s} {element['name']} {element['master']}")
            else:
                lines.append(f"  {'lock':>5s} {sign} {element['clock']:4s} {element['name']} {element['master']}")
        lines.append("end")
    return "\n".join(lines) + "\n"


def run(text, directions, chain_count, keep_plain):
    layout = Layout(text, directions)
    chains, failures = trace(layout, chain_count)
    more, lengths = check(layout, chains, keep_plain)
    return layout, chains, failures + more, lengths


# A small layout with two chains over two clocks, and one fault of each kind made from it
GOOD_DEF = """VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 11 ;
    - buf1 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - a0 SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - a1 SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - p0 SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - b0 SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - b1 SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - lock0 DLLx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - buf0 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - gate ICGx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - sync.stage1_q DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_tap.scan_mode_reg DFFASRHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS
PINS 7 ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 14 ;
    - scan_en ( PIN scan_en ) ( a0 SE ) ( a1 SE ) ( buf1 A ) ;
    - scan_en_1 ( buf1 Y ) ( p0 SE ) ( b0 SE ) ( b1 SE ) ( gate SE ) ;
    - clk ( PIN clk ) ( a0 CLK ) ( a1 CLK ) ( lock0 CLK ) ( gate CLK ) ( b0 CLK ) ( sync.stage1_q CLK ) ;
    - gclk ( gate GCLK ) ( b1 CLK ) ;
    - pclk ( PIN pclk ) ( p0 CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( a0 SI ) ;
    - a0_q ( a0 QN ) ( a1 SI ) ( a1 D ) ;
    - a1_q ( a1 QN ) ( lock0 D ) ;
    - lock0_q ( lock0 Q ) ( p0 SI ) ;
    - p0_q ( p0 QN ) ( PIN scan_out[0] ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( b0 SI ) ;
    - b0_q ( b0 QN ) ( buf0 A ) ;
    - buf0_y ( buf0 Y ) ( b1 SI ) ;
    - b1_q ( b1 QN ) ( PIN scan_out[1] ) ( sync.stage1_q D ) ;
END NETS
END DESIGN
"""

FAULTS = {
    "lockup": [("- a1_q ( a1 QN ) ( lock0 D ) ;", "- a1_q ( a1 QN ) ( p0 SI ) ;"),
               ("- lock0_q ( lock0 Q ) ( p0 SI ) ;", "- lock0_q ( lock0 Q ) ;")],
    "lengths": [("( a0 QN ) ( a1 SI ) ( a1 D )", "( a0 QN ) ( b0 SI ) ( a1 D )"),
                ("( PIN scan_in[1] ) ( b0 SI )", "( PIN scan_in[1] ) ( buf0 A )"),
                ("- b0_q ( b0 QN ) ( buf0 A ) ;", "- b0_q ( b0 QN ) ( a1 SI ) ;")],
    "coverage": [("( a0 QN ) ( a1 SI ) ( a1 D )", "( a0 QN ) ( lock0 D ) ( a1 D )"),
                 ("( a1 QN ) ( lock0 D )", "( a1 QN )")],
    "plain": [("sync.stage1_q DFFHQNx1", "sync.stage1_q SDFHx1")],
    "chain": [("( b1 QN ) ( PIN scan_out[1] )", "( b1 QN ) ( PIN scan_out[0] )")],
    "scan_en": [("( b1 SE ) ( gate SE )", "( gate SE )")],
}


def self_test(folder):
    """The small layout passes, and each faulty copy of it fails its rule."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    directions = read_pin_directions(setting("CELL_LEFS").split())
    keep_plain = setting("SCAN_KEEP_PLAIN").split()
    _, chains, failures, _ = run(GOOD_DEF, directions, 2, keep_plain)
    if failures:
        print(f"FAIL: the good layout fails: {failures}")
        return 1
    if [element["polarity"] for element in chains[1]["elements"]] != [0, 1] or chains[0]["out_polarity"] != 1:
        print("FAIL: polarities of the good layout are wrong")
        return 1
    missed = []
    for rule, edits in FAULTS.items():
        text = GOOD_DEF
        for old, new in edits:
            if old not in text:
                raise SystemExit(f"write_scan_def: self-test edit '{old}' matches nothing")
            text = text.replace(old, new)
        path = folder / f"bad_{rule}.def"
        path.write_text(text)
        _, _, failures, _ = run(text, directions, 2, keep_plain)
        caught = [text for found, text in failures if found == rule]
        if caught:
            print(f"caught  {rule}: {caught[0]}")
        else:
            missed.append(rule)
    if missed:
        print(f"FAIL: the bad layouts in {folder} passed the rules {', '.join(missed)}")
        return 1
    print(f"self-test: each of {len(FAULTS)} rules caught its fault in {folder}")
    return self_test_setup(folder, Layout(GOOD_DEF, directions), chains)


def self_test_setup(folder, layout, chains):
    """The project's TAP and constraints give the setup, and each broken copy of them is refused."""
    tap_path = Path(setting("TAP_RTL"))
    sdc_paths = {"shift": Path(setting("SHIFT_SDC")), "capture": Path(setting("CAPTURE_SDC"))}
    try:
        lines = test_setup(layout, chains, tap_path, sdc_paths)
    except SetupError as error:
        print(f"FAIL: the setup of the good layout fails: {error}")
        return 1
    tap = read_tap(tap_path)
    tms, tdi = load_sequence(tap["instructions"][tap["scan"]], tap["length"])
    if f"test load tms {tms} tdi {tdi}" not in lines or len(tms) != tap["length"] + 7:
        print(f"FAIL: the setup of the good layout has no load sequence of {tap['length'] + 7} bits")
        return 1

    # each fault as (name, file to break, pattern, replacement, layout)
    without_register = Layout(re.sub(r"^.*u_tap\.scan_mode.*\n", "", GOOD_DEF, flags=re.M), layout.directions)
    faults = [
        ("unparsable code", tap_path, rf"(IR_{tap['scan']}\s*=\s*)[^;]+;", r"\g<1>4'hz8;", layout),
        ("no scan_mode update", tap_path, r"scan_mode\s*<=\s*\(", "scan_mode <= !(", layout),
        ("missing clock", sdc_paths["shift"], r"^create_clock -name pclk .*$", "", layout),
        ("scan_en alike", sdc_paths["capture"], r"set_case_analysis 0 \[get_ports scan_en\]",
         "set_case_analysis 1 [get_ports scan_en]", layout),
        ("no scan_mode register", None, None, None, without_register),
    ]
    missed = []
    for name, source, pattern, replacement, faulty_layout in faults:
        tap_copy = tap_path
        sdc_copies = dict(sdc_paths)
        if source is not None:
            text, count = re.subn(pattern, replacement, source.read_text(), count=1, flags=re.M)
            if count != 1:
                raise SystemExit(f"write_scan_def: self-test pattern '{pattern}' matches nothing in {source}")
            copy = folder / f"bad_setup_{name.replace(' ', '_')}{source.suffix}"
            copy.write_text(text)
            if source == tap_path:
                tap_copy = copy
            else:
                sdc_copies = {mode: copy if path == source else path for mode, path in sdc_paths.items()}
        try:
            test_setup(faulty_layout, chains, tap_copy, sdc_copies)
        except SetupError as error:
            print(f"caught  setup, {name}: {error}")
            continue
        missed.append(name)
    if missed:
        print(f"FAIL: the setup passed with {', '.join(missed)}")
        return 1
    print(f"self-test: each of {len(faults)} broken setups was refused")
    return 0


def main(arguments):
    if len(arguments) == 2 and arguments[0] == "--self-test":
        return self_test(arguments[1])
    if len(arguments) != 2:
        print(__doc__)
        return 2
    source, target = Path(arguments[0]), Path(arguments[1])
    if not source.is_file():
        print(f"FAIL: {source} does not exist")
        return 1
    directions = read_pin_directions(setting("CELL_LEFS").split() + setting("MACRO_LEFS").split())
    layout, chains, failures, lengths = run(source.read_text(), directions, int(setting("SCAN_CHAINS")),
                                            setting("SCAN_KEEP_PLAIN").split())
    if not layout.components:
        print(f"FAIL: {source} holds no components")
        return 1
    try:
        setup = test_setup(layout, chains, setting("TAP_RTL"),
                           {"shift": setting("SHIFT_SDC"), "capture": setting("CAPTURE_SDC")})
    except SetupError as error:
        print(f"FAIL setup: {error}")
        return 1
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(describe(chains, source.name, enable_tree(layout), setup))
    lockups = sum(element["kind"] == "lockup" for chain in chains for element in chain["elements"])
    print(f"scan chains: {len(chains)} of {min(lengths)} to {max(lengths)} flops, {lockups} lockup latches, written to {target}")
    for rule, text in failures:
        print(f"FAIL {rule}: {text}")
    if failures:
        return 1
    print("scan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
