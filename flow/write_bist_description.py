#!/usr/bin/env python3
"""Describe the memory BIST of the final layout: TAP access, engines, macros, fail bits, cycles and the run sequence.

Usage: write_bist_description.py --def LAYOUT.def --out BIST.txt
       write_bist_description.py --self-test FOLDER

The RTL comes from RTL_SOURCES, the clocks from MBIST_SDC, the TAP from TAP_RTL, the top module from
DESIGN and the macro views from MACRO_LEFS.
"""

import argparse
import math
import os
import re
import sys
from pathlib import Path

from write_scan_def import SetupError, load_sequence, read_sdc, read_tap, verilog_number

CONTROLLER = "sftd_mbist"
WRAPPER = "sftd_sram"
SYNCHRONIZER = "sftd_sync"
CYCLE_LIMIT = 50000


class BistError(Exception):
    pass


def setting(name):
    value = os.environ.get(name)
    if not value:
        raise BistError(f"setting {name} is missing (run from make)")
    return value


# RTL reading

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def closing(text, start):
    """Index just past the parenthesis that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    raise BistError(f"unbalanced parentheses after: {text[start:start + 60]}")


def named_arguments(text):
    """The .name (expression) pairs of a parameter or port list."""
    arguments = {}
    depth = 0
    start = 0
    pieces = []
    for index, character in enumerate(text):
        if character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        elif character == "," and depth == 0:
            pieces.append(text[start:index])
            start = index + 1
    pieces.append(text[start:])
    for piece in pieces:
        if not piece.strip():
            continue
        match = re.fullmatch(r"\s*\.(\w+)\s*\((.*)\)\s*", piece, re.S)
        if not match:
            raise BistError(f"connection not understood: {piece.strip()}")
        arguments[match.group(1)] = " ".join(match.group(2).split())
    return arguments


class Module:
    def __init__(self, name, text, path):
        self.name = name
        self.text = text
        self.path = path
        self.constants = dict(re.findall(r"\b(?:localparam|parameter)\s+(?:int|logic|bit)?\s*(?:\[[^\]]*\])?\s*"
                                         r"(\w+)\s*=\s*([^;,)]+)", text))
        self.ports = {}
        for direction, packed, name in re.findall(r"\b(input|output)\s+(?:(?:logic|wire|bit|\w+_t)\s+)?"
                                                  r"(\[[^\]]*\])?\s*(\w+)\s*[,)]", text):
            self.ports[name] = packed
        self.loops = []
        for match in re.finditer(r"\bfor\s*\(\s*genvar\s+(\w+)\s*=\s*([^;]+);\s*\1\s*<\s*([^;]+);[^)]*\)\s*"
                                 r"begin\s*:\s*(\w+)", text):
            depth = 1
            position = match.end()
            for word in re.finditer(r"\b(begin|end)\b", text[position:]):
                depth += 1 if word.group(1) == "begin" else -1
                if depth == 0:
                    self.loops.append({"variable": match.group(1), "first": match.group(2), "bound": match.group(3),
                                       "label": match.group(4), "start": match.end(),
                                       "end": position + word.start()})
                    break

    def instances(self, types):
        """Instances of the given module types as dicts, with the generate loop around each, if any."""
        found = []
        for match in re.finditer(r"\b(" + "|".join(map(re.escape, types)) + r")\b\s*(#\s*\()?", self.text):
            position = match.end()
            parameters = {}
            if match.group(2):
                end = closing(self.text, position - 1)
                parameters = named_arguments(self.text[position:end - 1])
                position = end
            name = re.match(r"\s*(\w+)\s*\(", self.text[position:])
            if not name:
                continue
            open_index = position + name.end() - 1
            end = closing(self.text, open_index)
            loops = [loop for loop in self.loops if loop["start"] < match.start() < loop["end"]]
            if len(loops) > 1:
                raise BistError(f"{self.path}: {name.group(1)} sits in nested generate loops")
            found.append({"type": match.group(1), "name": name.group(1), "parameters": parameters,
                          "connections": named_arguments(self.text[open_index + 1:end - 1]),
                          "loop": loops[0] if loops else None})
        return found


def read_modules(paths):
    modules = {}
    for path in paths:
        text = strip_comments(Path(path).read_text())
        for match in re.finditer(r"\b(module|package)\s+(\w+)(.*?)\bend\1\b", text, re.S):
            modules[match.group(2)] = Module(match.group(2), match.group(3), path)
    return modules


def evaluate(expression, names, where):
    """An integer expression of the RTL, with its names taken from the given constants."""
    text = str(expression)
    for _ in range(8):
        replaced = re.sub(r"\b\d*\s*'\s*[sS]?[bodhBODH]\s*\w+|\b[A-Za-z_]\w*\b",
                          lambda match: literal(match.group(0), names, where), text)
        if replaced == text:
            break
        text = replaced
    if not re.fullmatch(r"[\d\s+\-*/%()<>=!&|]+", text):
        raise BistError(f"{where}: value not understood: {expression}")
    try:
        return int(eval(text.replace("/", "//"), {"__builtins__": {}}))
    except Exception:
        raise BistError(f"{where}: value not understood: {expression}")


def literal(word, names, where):
    if "'" in word:
        try:
            return str(verilog_number(word))
        except ValueError as error:
            raise BistError(f"{where}: {error}")
    if word in names:
        return f"({names[word]})"
    raise BistError(f"{where}: {word} is not a known constant")


def width_of(packed, names, where):
    if not packed:
        return 1
    match = re.fullmatch(r"\[\s*(.+?)\s*:\s*(.+?)\s*\]", packed)
    if not match:
        raise BistError(f"{where}: range not understood: {packed}")
    return evaluate(match.group(1), names, where) - evaluate(match.group(2), names, where) + 1


def select(expression, names, where):
    """Net name and selected bits (None for the whole net) of a connection such as bist_fail[9:8]."""
    match = re.fullmatch(r"(\w+)\s*(?:\[\s*([^:\]]+?)\s*(?::\s*([^\]]+?)\s*)?\])?", expression)
    if not match:
        return None, None
    name, high, low = match.groups()
    if high is None:
        return name, None
    if low is None:
        return name, [evaluate(high, names, where)]
    return name, list(range(evaluate(low, names, where), evaluate(high, names, where) + 1))


# the BIST structure in the RTL

def trace_macros(modules, top):
    """Every wrapper reached from the controller's fail and request buses: path, size, fail bit and engine."""
    package = modules.get("sftd_pkg")
    package_constants = dict(package.constants) if package else {}
    top_module = modules[top]
    controllers = top_module.instances([CONTROLLER])
    if len(controllers) != 1:
        raise BistError(f"{len(controllers)} instances of {CONTROLLER} in {top}, exactly one expected")
    controller = controllers[0]
    names = {**package_constants, **top_module.constants}
    fail_net, _ = select(controller["connections"].get("fail", ""), names, top)
    if fail_net is None:
        raise BistError(f"{controller['name']} has no fail connection")
    request_nets = {}
    for port, expression in controller["connections"].items():
        if port.startswith("req_"):
            request_nets[expression] = port
    macros = []

    def walk(module, path, fail_bits, requests, constants):
        types = [name for name in modules if name not in ("sftd_pkg", CONTROLLER)]
        for instance in module.instances(types):
            loop = instance["loop"]
            values = [None]
            if loop:
                first = evaluate(loop["first"], constants, module.path)
                bound = evaluate(loop["bound"], constants, module.path)
                values = list(range(first, bound))
            for value in values:
                local = dict(constants)
                prefix = path
                if loop:
                    local[loop["variable"]] = value
                    prefix = f"{path}{loop['label']}[{value}]."
                child = modules[instance["type"]]
                child_constants = {**package_constants, **child.constants}
                for parameter, expression in instance["parameters"].items():
                    child_constants[parameter] = evaluate(expression, local, module.path)
                child_fail = {}
                child_requests = {}
                for port, expression in instance["connections"].items():
                    net, bits = select(expression, local, module.path)
                    if net in fail_bits:
                        mapped = [fail_bits[net][bit] for bit in (bits if bits is not None
                                                                    else range(len(fail_bits[net])))]
                        width = width_of(child.ports.get(port, ""), child_constants, child.path)
                        if port not in child.ports or width != len(mapped):
                            raise BistError(f"{prefix}{instance['name']}.{port} is {width} bits wide and takes "
                                            f"{len(mapped)} fail bits")
                        child_fail[port] = mapped
                    elif net in requests and bits is None:
                        child_requests[port] = requests[net]
                if not child_fail and not child_requests:
                    continue
                if not child_fail or not child_requests:
                    raise BistError(f"{prefix}{instance['name']} takes only one of a BIST request bus and fail bits")
                name = f"{prefix}{instance['name']}"
                if instance["type"] == WRAPPER:
                    macros.append(wrapper_macro(child, name, child_constants, child_fail, child_requests))
                else:
                    walk(child, f"{name}.", child_fail, child_requests, child_constants)

    top_width = width_of(declared_range(top_module, fail_net), names, top_module.path)
    walk(top_module, "", {fail_net: list(range(top_width))}, request_nets, names)
    return macros, controller, top_width


def declared_range(module, net):
    match = re.search(r"\blogic\s*(\[[^\]]*\])?\s*" + re.escape(net) + r"\s*;", module.text)
    if not match:
        raise BistError(f"{module.path}: declaration of {net} not found")
    return match.group(1)


def wrapper_macro(wrapper, name, constants, fail, requests):
    bits = fail.get("bist_fail")
    if bits is None or len(bits) != 1 or "bist_bus" not in requests:
        raise BistError(f"{name}: the wrapper's bist_fail and bist_bus are not both connected")
    depth = constants["DEPTH"]
    width = constants["WIDTH"]
    depth = evaluate(depth, constants, wrapper.path) if isinstance(depth, str) else depth
    width = evaluate(width, constants, wrapper.path) if isinstance(width, str) else width
    index = constants.get("INDEX")
    if index is not None and not isinstance(index, int):
        index = evaluate(index, constants, wrapper.path)
    blocks = re.findall(r"\bif\s*\(\s*DEPTH\s*==\s*(\d+)\s*&&\s*WIDTH\s*==\s*(\d+)\s*\)\s*begin\s*:\s*(\w+)\s+"
                        r"(\w+)\s+(\w+)\s*\(", wrapper.text)
    chosen = [block for block in blocks if (int(block[0]), int(block[1])) == (depth, width)]
    if len(chosen) != 1:
        raise BistError(f"{name}: {wrapper.name} holds no macro of {depth} x {width}")
    _, _, label, master, instance = chosen[0]
    return {"wrapper": name, "instance": f"{name}.{label}.{instance}", "master": master, "words": depth,
            "bits": width, "fail_bit": bits[0], "index": index, "bus": requests["bist_bus"]}


def read_engines(controller_module, names):
    """Engine number, bus name, words and the March elements, read from the controller."""
    text = controller_module.text
    constants = {**names, **controller_module.constants}
    where = controller_module.path
    engines = evaluate(constants["ENGINES"], constants, where)
    last_element = evaluate(constants["LAST_ELEMENT"], constants, where)
    last = {int(engine): evaluate(value, constants, where)
            for engine, value in re.findall(r"assign\s+last_addr\s*\[\s*(\d+)\s*\]\s*=\s*([^;]+);", text)}
    buses = {port: int(engine) for port, engine in re.findall(r"assign\s+(req_\w+)\s*=\s*req\s*\[\s*(\d+)\s*\]\s*;", text)}
    if sorted(last) != list(range(engines)) or sorted(buses.values()) != list(range(engines)):
        raise BistError(f"{where}: last addresses or request buses do not cover the {engines} engines")

    # March C- elements from the engines' decode, evaluated for every element and operation
    decode = {}
    for name in ("two_ops", "downward", "is_read"):
        match = re.search(rf"\b{name}\s*\[\s*e\s*\]\s*=(?!=)\s*([^;]+);", text)
        if not match:
            raise BistError(f"{where}: decode of {name} not found")
        decode[name] = match.group(1)
    values = re.search(r"if\s*\(\s*is_read\s*\[\s*e\s*\]\s*\)\s*begin\s*value\s*\[\s*e\s*\]\s*=\s*([^;]+);\s*end\s*"
                       r"else\s*begin\s*value\s*\[\s*e\s*\]\s*=\s*([^;]+);", text)
    restart = re.search(r"addr\s*\[\s*e\s*\]\s*<=\s*\(([^?]+)\)\s*\?\s*last_addr\s*\[\s*e\s*\]\s*:", text)
    if not values or not restart:
        raise BistError(f"{where}: the data values or the start address of an element not found")

    def value_of(expression, element, second, known):
        text_value = re.sub(r"\[\s*e\s*\]", "", expression)
        names_value = {"element": element, "second": second, **known}
        text_value = text_value.replace("&&", " and ").replace("||", " or ")
        text_value = re.sub(r"!(?!=)", " not ", text_value)
        try:
            text_value = re.sub(r"\b\d*'[dhb]\w+", lambda match: str(verilog_number(match.group(0))), text_value)
            if not re.fullmatch(r"[\w\s()=<>!]+", text_value):
                raise ValueError(expression)
            return int(bool(eval(text_value, {"__builtins__": {}}, names_value)))
        except Exception:
            raise BistError(f"{where}: decode not understood: {expression}")

    elements = []
    for element in range(last_element + 1):
        operations = []
        known = {}
        for second in (0, 1):
            known["two_ops"] = value_of(decode["two_ops"], element, second, {})
            known["downward"] = value_of(decode["downward"], element, second, {})
            known["is_read"] = value_of(decode["is_read"], element, second, known)
            value = value_of(values.group(1) if known["is_read"] else values.group(2), element, second, {})
            operations.append(f"{'r' if known['is_read'] else 'w'}{value}")
            if not known["two_ops"]:
                break
        downward = bool(known["downward"])
        if element > 0 and bool(value_of(restart.group(1), element - 1, 0, {})) != downward:
            raise BistError(f"{where}: element {element} starts at the wrong end of the address range")
        elements.append({"down": downward, "operations": operations})

    engine_list = [{"engine": engine, "port": port, "words": last[engine] + 1}
                   for port, engine in sorted(buses.items(), key=lambda item: item[1])]
    return engine_list, elements


def read_tap_bist(path, instruction):
    """The BIST data register: its length, the captured fields and the bits that the update takes."""
    text = strip_comments(Path(path).read_text())
    register = re.search(r"\blogic\s*\[\s*(\d+)\s*:\s*0\s*\]\s*dr_shift\s*;", text)
    wide = re.search(r"dr_wide\s*=\s*([^;]+);", text)
    capture = re.search(rf"ir\s*==\s*IR_{instruction}\s*\)\s*begin\s*dr_shift_next\s*=\s*\{{([^}}]+)\}}\s*;", text)
    select_bit = re.search(r"bist_sel\s*<=\s*dr_shift\s*\[\s*(\d+)\s*\]\s*;", text)
    start_bit = re.search(r"if\s*\(\s*dr_shift\s*\[\s*(\d+)\s*\]\s*\)\s*begin\s*bist_start\s*<=\s*~\s*bist_start", text)
    update = re.search(rf"state\s*==\s*UPDATE_DR\s*&&\s*ir\s*==\s*IR_{instruction}", text)
    sync = re.search(r"\.d\s*\(\s*\{([^}]+)\}\s*\)\s*,\s*\.q\s*\(\s*\{([^}]+)\}\s*\)", text)
    if not all((register, wide, capture, select_bit, start_bit, update, sync)):
        raise BistError(f"{path}: the {instruction} data register, its capture or its update not found")
    if f"IR_{instruction}" not in wide.group(1):
        raise BistError(f"{path}: the {instruction} instruction does not select the wide data register")
    inputs = [word.strip() for word in sync.group(1).split(",")]
    outputs = [word.strip() for word in sync.group(2).split(",")]
    synchronized = dict(zip(outputs, inputs))
    declared = dict((name, packed) for packed, name in re.findall(r"\blogic\s*(\[[^\]]*\])?\s*(\w+)\s*;", text))

    # A field may also join a synchronizer output with its own copy one tck edge later (done shown only when
    # two samples hold it): it then reads that status one edge later.
    copies = dict(re.findall(r"\b(\w+)\s*<=\s*(\w+)\s*;", text))
    later = {}
    for name, first, second in re.findall(r"\bassign\s+(\w+)\s*=\s*(\w+)\s*[&|]\s*(\w+)\s*;", text):
        for output, copy in ((first, second), (second, first)):
            if output in synchronized and copies.get(copy) == output:
                later[name] = output
    return {"length": int(register.group(1)) + 1, "fields": capture.group(1), "synchronized": synchronized,
            "later": later, "declared": declared, "select": int(select_bit.group(1)),
            "start": int(start_bit.group(1))}


def capture_fields(tap, names, where):
    """Captured fields from bit 0 up: (low, high, meaning)."""
    fields = []
    low = 0
    for part in reversed([part.strip() for part in tap["fields"].split(",")]):
        if "'" in part:
            try:
                width = int(part.split("'")[0])
                value = verilog_number(part)
            except ValueError as error:
                raise BistError(f"{where}: captured constant {part} not understood ({error})")
            meaning = ("constant", value)
        else:
            reduced = part.startswith("|")
            name = part.lstrip("|").strip()
            output = tap["later"].get(name, name)
            if name not in tap["declared"] or output not in tap["synchronized"]:
                raise BistError(f"{where}: captured field {part} is no synchronized status")
            width = 1 if reduced else width_of(tap["declared"][name], names, where)
            meaning = ("any", tap["synchronized"][output]) if reduced else ("status", tap["synchronized"][output])
        fields.append((low, low + width - 1, meaning))
        low += width
    if low != tap["length"]:
        raise BistError(f"{where}: the captured fields take {low} bits of a {tap['length']}-bit register")
    return fields


def cycle_count(modules, controller_module, engines, elements):
    """clk edges from the start toggle to the done register, as the controller's stages give them."""
    where = controller_module.path
    constants = controller_module.constants
    synchronizer = modules[SYNCHRONIZER]
    stages = len(re.findall(r"\blogic\s*\[[^\]]*\]\s*stage\d+_q\s*;", synchronizer.text))
    delay = re.search(r"\blogic\s*(\[[^\]]*\])\s*start_delay\s*;", controller_module.text)
    if stages == 0 or not delay:
        raise BistError(f"{where}: synchronizer stages or the start delay not found")
    delay_stages = width_of(delay.group(1), constants, where)
    drain = evaluate(constants["DRAIN_CYCLES"], constants, where)
    operations = sum(len(element["operations"]) for element in elements)
    march = max(operations * engine["words"] for engine in engines)
    # one cycle each for the start decision (into RUN_CLEAR), the clear, and the step into RUN_DRAIN
    return {"synchronizer": stages, "start_delay": delay_stages, "control": 3, "march": march,
            "drain": drain + 1, "total": stages + delay_stages + 3 + march + drain + 1,
            "operations": operations}


# layout

def read_layout(def_text, masters):
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", def_text, re.M | re.S)
    if not units or not section:
        raise BistError("the layout has no units or no components")
    scale = int(units.group(1))
    placed = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                             section.group(1), re.M):
        if match.group(2) in masters:
            placed[match.group(1).replace("\\", "")] = {"master": match.group(2), "x": int(match.group(3)) / scale,
                                                        "y": int(match.group(4)) / scale,
                                                        "orientation": match.group(5)}
    return placed


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                name = words[1]
            elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words == ["END", name]:
                name = None
    return sizes


# description

def build(rtl_paths, def_text, lef_paths, sdc_path, tap_path, top):
    modules = read_modules(rtl_paths)
    for needed in (top, CONTROLLER, WRAPPER, SYNCHRONIZER):
        if needed not in modules:
            raise BistError(f"module {needed} not found in the RTL")
    try:
        tap = read_tap(tap_path)
        clocks, _ = read_sdc(sdc_path)
    except SetupError as error:
        raise BistError(str(error))
    instruction = "MBIST"
    if instruction not in tap["instructions"]:
        raise BistError(f"{tap_path} declares no IR_{instruction}")
    for clock in ("clk", "tck"):
        if clock not in clocks:
            raise BistError(f"{sdc_path} defines no clock {clock}")

    macros, controller, fail_width = trace_macros(modules, top)
    names = {**(modules["sftd_pkg"].constants if "sftd_pkg" in modules else {})}
    engines, elements = read_engines(modules[CONTROLLER], names)
    by_port = {engine["port"]: engine for engine in engines}
    for macro in macros:
        engine = by_port.get(macro["bus"])
        if engine is None:
            raise BistError(f"{macro['wrapper']} takes the request bus {macro['bus']}, which no engine drives")
        if engine["words"] != macro["words"]:
            raise BistError(f"{macro['wrapper']} has {macro['words']} words, engine {engine['engine']} runs "
                            f"{engine['words']}")
        if macro["index"] is not None and macro["index"] != macro["fail_bit"]:
            raise BistError(f"{macro['wrapper']} is labelled macro {macro['index']} and drives fail bit "
                            f"{macro['fail_bit']}")
        macro["engine"] = engine["engine"]
    wrapper = modules[WRAPPER].text
    if not (re.search(r"=\s*\{\s*WIDTH\s*\{\s*bist_q\.data\s*\}\s*\}\s*;", wrapper)
            and re.search(r"expect_padded\s*=\s*\{[^{}]*\{\s*expect_q\s*\}\s*\}\s*;", wrapper)):
        raise BistError(f"{modules[WRAPPER].path}: writes and compares do not take one value for the whole word")
    bits = sorted(macro["fail_bit"] for macro in macros)
    if bits != list(range(fail_width)):
        raise BistError(f"{len(macros)} macros drive fail bits {bits}, not 0 to {fail_width - 1} once each")

    # macros in the layout, with their sizes
    sizes = read_macro_sizes(lef_paths)
    placed = read_layout(def_text, set(sizes) | {macro["master"] for macro in macros})
    for macro in macros:
        if macro["master"] not in sizes:
            raise BistError(f"no LEF view of {macro['master']}")
        place = placed.get(macro["instance"])
        if place is None:
            raise BistError(f"macro {macro['instance']} is missing from the layout")
        if place["master"] != macro["master"]:
            raise BistError(f"{macro['instance']} is a {place['master']} in the layout, the RTL gives {macro['master']}")
        macro.update(place)
        macro["size"] = sizes[macro["master"]]
    unreached = sorted(set(placed) - {macro["instance"] for macro in macros})
    if unreached:
        raise BistError(f"{len(unreached)} macros of the layout are not tested, {unreached[0]} first")

    # TAP register and the run
    tap_bist = read_tap_bist(tap_path, instruction)
    fields = capture_fields(tap_bist, names, tap_path)
    taps = modules[top].instances([Path(tap_path).stem])
    if len(taps) != 1:
        raise BistError(f"{len(taps)} instances of {Path(tap_path).stem} in {top}, exactly one expected")
    controller_ports = {net: port for port, net in controller["connections"].items()}
    status_ports = {}
    for low, high, (kind, port) in fields:
        if kind == "constant":
            continue
        status_ports[port] = controller_ports.get(taps[0]["connections"].get(port))
    if sorted(set(status_ports.values())) != ["done", "status_fail"]:
        raise BistError(f"the captured status comes from {sorted(map(str, status_ports.values()))} of "
                        f"{CONTROLLER}, not from done and status_fail")
    if not re.search(r"\bstatus_fail\s*<=\s*fail\s*;", modules[CONTROLLER].text):
        raise BistError(f"{CONTROLLER} does not keep the fail bits in status_fail in their own order")
    cycles = cycle_count(modules, modules[CONTROLLER], engines, elements)
    return {"tap": tap, "instruction": instruction, "clocks": clocks, "macros": macros, "engines": engines,
            "elements": elements, "tap_bist": tap_bist, "fields": fields, "cycles": cycles,
            "status_ports": status_ports}


def march_text(elements):
    return " ".join(f"{'down' if element['down'] else 'up'}({','.join(element['operations'])})" for element in elements)


def hexadecimal(value, bits):
    return f"0x{value:0{(bits + 3) // 4}x}"


def describe(design, source):
    tap = design["tap"]
    code = tap["instructions"][design["instruction"]]
    length = design["tap_bist"]["length"]
    clocks = design["clocks"]
    clk = clocks["clk"]["period"]
    tck = clocks["tck"]["period"]
    cycles = design["cycles"]
    select = 1 << design["tap_bist"]["select"]
    start = select | 1 << design["tap_bist"]["start"]
    tms, tdi = load_sequence(code, tap["length"])
    # wait for the run, then two tck edges for the status synchronizers and one for a second sample
    idle = math.ceil(cycles["total"] * clk / tck) + 2 + (1 if design["tap_bist"]["later"] else 0)
    lines = [
        f"# Memory BIST of {os.environ.get('DESIGN', 'the design')}, from the RTL, {source} and the macro LEF views.",
        "# Times are in ps and places in um, with each macro's origin and orientation as the layout gives them.",
        "",
        "# TAP access. The instruction is loaded from Test-Logic-Reset with the tms and tdi bits, one a",
        "# rising edge of tck and the code least significant bit first.",
        f"instruction {design['instruction']} code {hexadecimal(code, tap['length'])} length {tap['length']} "
        f"capture {hexadecimal(tap['capture'], tap['length'])}",
        f"load tms {tms} tdi {tdi}",
        f"data_register {design['instruction']} length {length}",
    ]
    macro_low = None
    for low, high, (kind, value) in design["fields"]:
        bits = f"[{high}:{low}]" if high != low else f"[{low}]"
        if kind == "constant":
            lines.append(f"  capture {bits} constant {value}")
        elif kind == "any":
            lines.append(f"  capture {bits} any_fail")
        elif design["status_ports"].get(value) == "done":
            lines.append(f"  capture {bits} done")
        else:
            macro_low = low
            lines.append(f"  capture {bits} macro_fail (macro m at bit m + {low})")
    if macro_low is None:
        raise BistError("the data register captures no macro fail bits")
    lines += [
        f"  update [{design['tap_bist']['start']}] start (a 1 starts a run while bist_sel is already 1)",
        f"  update [{design['tap_bist']['select']}] bist_sel (1 hands every macro to BIST)",
        f"clock clk port {clocks['clk']['port']} period {clk:g}",
        f"clock tck port {clocks['tck']['port']} period {tck:g}",
        "",
        "# Engines run at once, one operation a cycle. Each write fills the whole word with the",
        "# element's value and each read compares every bit with it, so the backgrounds are all-0 and all-1.",
        f"march {march_text(design['elements'])}",
        "backgrounds all-0 all-1",
    ]
    for engine in design["engines"]:
        count = sum(macro["engine"] == engine["engine"] for macro in design["macros"])
        lines.append(f"engine {engine['engine']} bus {engine['port']} words {engine['words']} macros {count} "
                     f"cycles {cycles['operations'] * engine['words']}")
    lines += [
        "",
        "# One line a macro, by its fail bit: engine, master, words x bits, instance, origin, orientation, size",
    ]
    for macro in sorted(design["macros"], key=lambda macro: macro["fail_bit"]):
        lines.append(f"macro {macro['fail_bit']:2d} bit {macro['fail_bit'] + macro_low:2d} engine {macro['engine']} "
                     f"{macro['master']} {macro['words']}x{macro['bits']} {macro['instance']} "
                     f"at {macro['x']:.3f} {macro['y']:.3f} {macro['orientation']} "
                     f"size {macro['size'][0]:.3f} {macro['size'][1]:.3f}")
    lines += [
        "",
        "# clk edges from the start toggle to the done register: synchronizer, start delay, the controller's",
        "# start, clear and drain steps, the longest engine and the drain count. A run that starts close to",
        "# a clk edge can take one edge more.",
        f"cycles synchronizer {cycles['synchronizer']} start_delay {cycles['start_delay']} control {cycles['control']} "
        f"march {cycles['march']} drain {cycles['drain']} total {cycles['total']} limit {CYCLE_LIMIT}",
        "",
        "# The run from Run-Test/Idle. Each dr step scans the whole data register and returns to Run-Test/Idle.",
        f"step 1 ir {hexadecimal(code, tap['length'])}",
        f"step 2 dr {hexadecimal(select, length)} select",
        f"step 3 dr {hexadecimal(start, length)} start",
        f"step 4 idle {idle} wait",
        f"step 5 dr {hexadecimal(select, length)} poll (repeat step 4 and 5 until bit 0 is 1)",
        f"step 6 read bit 1 any_fail and bits {macro_low + len(design['macros']) - 1}:{macro_low} macro_fail",
        f"step 7 dr {hexadecimal(0, length)} release (the core must then be reset)",
    ]
    if cycles["total"] > CYCLE_LIMIT:
        raise BistError(f"a run takes {cycles['total']} cycles, over the limit of {CYCLE_LIMIT}")
    return "\n".join(lines) + "\n"


# bad inputs, each of which must be refused

def self_test(folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    rtl_paths = [Path(path) for path in setting("RTL_SOURCES").split()]
    lef_paths = setting("MACRO_LEFS").split()
    sdc_path = Path(setting("MBIST_SDC"))
    tap_path = Path(setting("TAP_RTL"))
    top = setting("DESIGN")

    # a layout of the macros alone, as the RTL names them
    sizes = read_macro_sizes(lef_paths)
    modules = read_modules(rtl_paths)
    macros, _, _ = trace_macros(modules, top)
    components = []
    for index, macro in enumerate(macros):
        escaped = re.sub(r"([\[\]])", r"\\\1", macro["instance"])
        components.append(f"    - {escaped} {macro['master']} + FIXED ( {1000 * index} 0 ) N ;")
    good_def = ("VERSION 5.8 ;\nDESIGN small ;\nUNITS DISTANCE MICRONS 1000 ;\n"
                f"COMPONENTS {len(components)} ;\n" + "\n".join(components) + "\nEND COMPONENTS\nEND DESIGN\n")
    try:
        describe(build(rtl_paths, good_def, lef_paths, sdc_path, tap_path, top), "a test layout")
    except BistError as error:
        print(f"FAIL: the good inputs fail: {error}")
        return 1
    if len(macros) < 2 or not sizes:
        print("FAIL: the good inputs hold fewer than two macros")
        return 1

    mbist_path = next(path for path in rtl_paths if path.stem == CONTROLLER)
    labelled_path = next(path for path in rtl_paths if re.search(r"\.INDEX\s*\(", path.read_text()))
    extra = components[0].replace(macros[0]["instance"].split(".")[0], "u_spare", 1)
    cases = [
        ("a macro missing from the layout", "def", None, components[-1] + "\n", ""),
        ("a macro that no engine reaches", "def", None, "END COMPONENTS", extra + "\nEND COMPONENTS"),
        ("an unparsable drain count", "rtl", mbist_path, r"(DRAIN_CYCLES\s*=\s*)[^;]+;", r"\g<1>4'dq8;"),
        ("a wrong macro label", "rtl", labelled_path, r"(\.INDEX\s*\()([^)]*)\)", r"\g<1>\g<2> + 1)"),
        ("a missing LEF view", "lef", None, None, None),
        ("an unparsable instruction code", "tap", tap_path, r"(IR_MBIST\s*=\s*)[^;]+;", r"\g<1>4'hq9;"),
        ("done captured before its synchronizer", "tap", tap_path, r"(assign\s+done_seen\s*=\s*)done_sync",
         r"\g<1>bist_done"),
    ]
    missed = []
    for name, kind, source, pattern, replacement in cases:
        def_text = good_def
        paths = list(rtl_paths)
        lefs = list(lef_paths)
        tap_copy = tap_path
        if kind == "def":
            if pattern not in def_text:
                raise SystemExit(f"write_bist_description: self-test edit '{pattern[:40]}' matches nothing")
            def_text = def_text.replace(pattern, replacement, 1)
            (folder / f"bad_{name.replace(' ', '_')}.def").write_text(def_text)
        elif kind == "lef":
            lefs = [path for path in lef_paths if Path(path).stem != macros[0]["master"]]
        elif kind in ("rtl", "tap"):
            text, count = re.subn(pattern, replacement, source.read_text(), count=1)
            if count != 1:
                raise SystemExit(f"write_bist_description: self-test edit of {source} matches nothing")
            copy = folder / source.name
            copy.write_text(text)
            paths = [copy if path == source else path for path in rtl_paths]
            if kind == "tap":
                tap_copy = copy
        try:
            describe(build(paths, def_text, lefs, sdc_path, tap_copy, top), "a test layout")
        except BistError as error:
            print(f"caught  {name}: {error}")
            continue
        missed.append(name)
    if missed:
        print(f"FAIL: the description was written with {'; '.join(missed)}")
        return 1
    print(f"self-test: each of {len(cases)} bad inputs was refused, copies in {folder}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="layout", type=Path)
    parser.add_argument("--out", type=Path)
    parser.add_argument("--self-test", type=Path)
    arguments = parser.parse_args()
    try:
        if arguments.self_test:
            return self_test(arguments.self_test)
        if not arguments.layout or not arguments.out:
            parser.error("--def and --out are needed")
        if not arguments.layout.is_file():
            raise BistError(f"{arguments.layout} does not exist")
        design = build(setting("RTL_SOURCES").split(), arguments.layout.read_text(), setting("MACRO_LEFS").split(),
                       setting("MBIST_SDC"), setting("TAP_RTL"), setting("DESIGN"))
        text = describe(design, arguments.layout.name)
    except BistError as error:
        print(f"FAIL: {error}")
        return 1
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(text)
    cycles = design["cycles"]
    print(f"memory BIST: {len(design['macros'])} macros on {len(design['engines'])} engines, "
          f"{cycles['total']} cycles a run, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
