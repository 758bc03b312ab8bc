#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan targets.

Usage: check_floorplan.py PLACED.def
       check_floorplan.py --self-test FOLDER

Settings come from the environment that make exports (flow/flow.mk). The self-test writes a small
DEF with one fault of each kind into FOLDER and passes only if every rule catches its fault.
"""

import fnmatch
import os
import re
import sys
from pathlib import Path

SIGNAL_LAYERS = [f"M{index}" for index in range(1, 8)]
ALLOWED_ORIENTATIONS = {"N": "R0", "FN": "MY"}
PORT_SIDES = {
    "west": ["smp_in_*", "frame_ref"],
    "east": ["fwd_*", "rpt_*"],
    "north": ["apb_*", "jtag_*", "clk", "pclk", "tck", "rst_n", "presetn", "trst_n"],
    "south": ["scan_*"],
}


def setting(name, default=None):
    value = os.environ.get(name, default)
    if value is None:
        raise SystemExit(f"check_floorplan: setting {name} is missing (run from make)")
    return value


def read_lefs(paths):
    """Size of every macro and cell, its class, and for blocks the edge that holds its signal pins in R0."""
    masters = {}
    for path in paths:
        name = None
        pin_use = None
        in_port = False
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": None, "size": None, "pin_x": []}
            elif name is None:
                continue
            elif words[0] == "CLASS" and masters[name]["class"] is None:
                masters[name]["class"] = words[1]
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin_use = "SIGNAL"
            elif words[0] == "USE" and pin_use is not None:
                pin_use = words[1]
            elif words[0] == "PORT":
                in_port = True
            elif words[0] == "END" and len(words) == 1:
                in_port = False
            elif words[0] == "RECT" and in_port and pin_use == "SIGNAL":
                masters[name]["pin_x"].append((float(words[1]), float(words[3])))
            elif words[0] == "END" and len(words) == 2 and words[1] == name:
                name = None
    return masters


def pin_edge_r0(master):
    """West or east: the edge of the unrotated block that holds all of its signal pins."""
    width = master["size"][0]
    if all(low <= 0.1 for low, _ in master["pin_x"]):
        return "west"
    if all(high >= width - 0.1 for _, high in master["pin_x"]):
        return "east"
    return None


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (float(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count_x * step_x) / units, (y + max(count_y, 1) * 270) / units))
    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in (section.group(1) if section else "").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*(\S+)", entry, re.S)
        if match:
            name, master, x, y, orientation = match.groups()
            components.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orientation))
    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in (section.group(1) if section else "").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s*\(\s*(\S+)\s+(\S+)\s*\)", entry)
        if name and "USE POWER" not in entry and "USE GROUND" not in entry:
            pins.append((name.group(1), layer.group(1) if layer else None,
                         (float(place.group(1)) / units, float(place.group(2)) / units) if place else None))
    wired = set()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", section.group(1) if section else ""):
        wired.add(layer)
    return {"die": die, "rows": rows, "components": components, "pins": pins, "wired_layers": wired}


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def inside(inner, outer, slack=1e-3):
    return (inner[0] >= outer[0] - slack and inner[1] >= outer[1] - slack
            and inner[2] <= outer[2] + slack and inner[3] <= outer[3] + slack)


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def check(layout, masters, settings):
    """All failures, each as (rule, text)."""
    failures = []
    die = layout["die"]
    margin = settings["core_margin"]
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    halo = settings["halo"]

    # outline
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    if abs(aspect - settings["aspect"]) > 0.01:
        failures.append(("outline", f"core is {aspect:.3f}:1 wide, the target is {settings['aspect']}:1"))
    for row in layout["rows"]:
        if not inside(row, core):
            failures.append(("outline", f"a row at ({row[0]:.2f}, {row[1]:.2f}) lies outside the core"))
            break

    macros = []
    cell_area = 0.0
    macro_area = 0.0
    cells = []
    for name, master_name, x, y, orientation in layout["components"]:
        master = masters.get(master_name)
        if master is None:
            failures.append(("views", f"{name}: no LEF for {master_name}"))
            continue
        width, height = master["size"]
        if orientation in ("W", "E", "FW", "FE"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        if master["class"] == "BLOCK":
            macros.append((name, master, box, orientation))
            macro_area += width * height
        else:
            cells.append((name, box))
            if not master_name.startswith("TAPCELL"):
                cell_area += width * height

    # utilization: cells and macros over the core, from the start up to what repair may add
    utilization = (cell_area + macro_area) / core_area
    if utilization < settings["utilization"] - 0.005 or utilization > settings["utilization"] + settings["growth"]:
        failures.append(("utilization", f"{100 * utilization:.1f}% against a start of {100 * settings['utilization']:.0f}% "
                         f"and at most {100 * (settings['utilization'] + settings['growth']):.0f}% after repair"))

    # macros: inside the core, no overlap, orientation, pin channel facing logic
    for index, (name, master, box, orientation) in enumerate(macros):
        if not inside(box, core):
            failures.append(("macro inside core", f"{name} reaches beyond the core"))
        if orientation not in ALLOWED_ORIENTATIONS:
            failures.append(("orientation", f"{name} stands in {orientation}, only R0 and MY keep the pins on M4 usable"))
        for other_name, _, other_box, _ in macros[index + 1:]:
            if overlap(box, other_box):
                failures.append(("macro overlap", f"{name} overlaps {other_name}"))
        edge = pin_edge_r0(master)
        if edge is None or orientation not in ALLOWED_ORIENTATIONS:
            continue
        if orientation == "FN":
            edge = "east" if edge == "west" else "west"
        depth = settings["pin_channel"] + 2 * halo
        if edge == "east":
            channel = (box[2], box[1], box[2] + depth, box[3])
        else:
            channel = (box[0] - depth, box[1], box[0], box[3])
        if not inside(channel, core):
            failures.append(("pin side", f"{name} faces the core edge ({edge}) with its pins"))
        for other_name, _, other_box, _ in macros:
            if other_name != name and overlap(channel, other_box):
                failures.append(("pin side", f"{name} faces {other_name} closer than the {settings['pin_channel']} um pin channel"))

    # halos: no standard cell within the keep-out around a macro
    halos = [(name, grow(box, halo - 1e-3)) for name, _, box, _ in macros]
    intruders = {}
    for cell_name, cell_box in cells:
        for macro_name, halo_box in halos:
            if overlap(cell_box, halo_box):
                intruders.setdefault(macro_name, cell_name)
    for macro_name, cell_name in intruders.items():
        failures.append(("halo", f"{cell_name} stands inside the {halo} um halo of {macro_name}"))

    # ports on their edges, on the signal layers
    tolerance = 1.0
    for name, layer, location in layout["pins"]:
        base = name.split("[")[0]
        wanted = [side for side, patterns in PORT_SIDES.items() if any(fnmatch.fnmatch(base, p) or fnmatch.fnmatch(name, p) for p in patterns)]
        if location is None:
            failures.append(("port side", f"{name} is not placed"))
            continue
        x, y = location
        sides = []
        if abs(x - die[0]) < tolerance:
            sides.append("west")
        if abs(x - die[2]) < tolerance:
            sides.append("east")
        if abs(y - die[1]) < tolerance:
            sides.append("south")
        if abs(y - die[3]) < tolerance:
            sides.append("north")
        if not wanted:
            failures.append(("port side", f"{name} has no side in the plan"))
        elif wanted[0] not in sides:
            failures.append(("port side", f"{name} lies on {'/'.join(sides) or 'no edge'}, the plan puts it {wanted[0]}"))
        if layer not in SIGNAL_LAYERS:
            failures.append(("routing layers", f"port {name} is on {layer}, signals stay on M1 to M7"))

    # routing layers: the flow's setting and any signal wiring already in the layout
    low, high = settings["signal_layers"].split("-")
    if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
        failures.append(("routing layers", f"the flow routes signals on {settings['signal_layers']}, beyond M1 to M7"))
    for layer in sorted(layout["wired_layers"] - set(SIGNAL_LAYERS)):
        if layer.startswith("M") or layer.startswith("V"):
            if layer not in ("V1", "V2", "V3", "V4", "V5", "V6"):
                failures.append(("routing layers", f"signal wiring on {layer}"))

    figures = {"utilization_pct": 100 * utilization, "core_um": (core[2] - core[0], core[3] - core[1]),
               "macros": len(macros), "cells": len(cells)}
    return failures, figures


def settings_from_environment():
    return {
        "utilization": float(setting("FLOOR_UTILIZATION")),
        "growth": float(setting("FLOOR_UTILIZATION_GROWTH")),
        "aspect": float(setting("FLOOR_ASPECT")),
        "core_margin": float(setting("FLOOR_CORE_MARGIN")),
        "halo": float(setting("FLOOR_HALO")),
        "pin_channel": float(setting("FLOOR_PIN_CHANNEL")),
        "signal_layers": setting("FLOOR_SIGNAL_LAYERS"),
    }


def lef_paths():
    return [setting("TECH_LEF")] + setting("CELL_LEFS").split() + setting("MACRO_LEFS").split()


BAD_DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 124320 62160 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2222 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - bank_overlap_a fakeram7_128x64 + FIXED ( 10000 10000 ) FN ;
    - bank_overlap_b fakeram7_128x64 + FIXED ( 20000 20000 ) FN ;
    - bank_turned fakeram7_128x64 + FIXED ( 60000 10000 ) W ;
    - bank_facing_edge fakeram7_128x64 + FIXED ( 104000 10000 ) FN ;
    - cell_in_halo INVx1_ASAP7_75t_L + PLACED ( 9000 12000 ) N ;
END COMPONENTS
PINS 3 ;
    - smp_in_valid + NET smp_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 0 ) ( 24 48 )
        + PLACED ( 124320 30000 ) N ;
    - apb_sel + NET apb_sel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -24 0 ) ( 24 48 )
        + PLACED ( 50000 62160 ) N ;
    - rpt_valid + NET rpt_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 0 ) ( 24 48 )
        + PLACED ( 0 30000 ) N ;
END PINS
NETS 1 ;
    - smp_in_valid ( PIN smp_in_valid ) ( cell_in_halo A )
      + ROUTED M8 ( 1000 30000 ) ( 9000 * ) ;
END NETS
END DESIGN
"""

EXPECTED_RULES = {"outline", "utilization", "macro overlap", "orientation", "pin side", "halo", "port side", "routing layers", "macro inside core"}


def self_test(folder):
    """Every rule must catch its fault in a small bad layout."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    path = folder / "bad_floorplan.def"
    path.write_text(BAD_DEF.replace("ROW ROW_0 asap7sc7p5t 2160 2160", "ROW ROW_0 asap7sc7p5t 0 2160"))
    layout = read_def(path)
    settings = {"utilization": 0.63, "growth": 0.07, "aspect": 1.5, "core_margin": 2.16, "halo": 2.5,
                "pin_channel": 10.0, "signal_layers": "M2-M8"}
    layout["components"].append(("bank_outside", "fakeram7_128x64", 115.0, 50.0, "N"))
    failures, _ = check(layout, read_lefs(lef_paths()), settings)
    for rule, text in failures:
        print(f"caught  {rule}: {text}")
    missed = EXPECTED_RULES - {rule for rule, _ in failures}
    if missed:
        print(f"FAIL: the bad layout {path} passed the rules {', '.join(sorted(missed))}")
        return 1
    print(f"self-test: each of {len(EXPECTED_RULES)} rules caught its fault in {path}")
    return 0


def main(arguments):
    if len(arguments) == 2 and arguments[0] == "--self-test":
        return self_test(arguments[1])
    if len(arguments) != 1:
        print(__doc__)
        return 2
    path = Path(arguments[0])
    if not path.is_file():
        print(f"FAIL: {path} does not exist")
        return 1
    layout = read_def(path)
    if not layout["components"] or not layout["pins"]:
        print(f"FAIL: {path} holds no placed components or pins")
        return 1
    failures, figures = check(layout, read_lefs(lef_paths()), settings_from_environment())
    width, height = figures["core_um"]
    print(f"core {width:.2f} x {height:.2f} um, utilization {figures['utilization_pct']:.1f}%, "
          f"{figures['macros']} macros, {figures['cells']} cells")
    for rule, text in failures:
        print(f"FAIL {rule}: {text}")
    if failures:
        return 1
    print("floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
