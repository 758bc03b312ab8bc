#!/usr/bin/env python3
"""Writes a copy of the SRAM wrapper whose macro clock gate stays shut through a core reset."""

import argparse
import re
import sys
from pathlib import Path

# The gate's enable as a register that resets to 0, or as the chip enable held off until the first
# edge after the reset. Both shut the gate while the tracker writes row 0.
VARIANTS = {
    "registered": (
        "gate_enable_q",
        "  always_ff @(posedge clk) begin\n"
        "    if (rst) begin\n"
        "      gate_enable_q <= 1'b0;\n"
        "    end else begin\n"
        "      gate_enable_q <= mem_ce;\n"
        "    end\n"
        "  end\n",
    ),
    "reset_held": (
        "mem_ce & gate_enable_q",
        "  always_ff @(posedge clk) begin\n"
        "    if (rst) begin\n"
        "      gate_enable_q <= 1'b0;\n"
        "    end else begin\n"
        "      gate_enable_q <= 1'b1;\n"
        "    end\n"
        "  end\n",
    ),
}

ENABLE = re.compile(r"\.enable(\s*)\(\s*mem_ce\s*\)")
GATE = re.compile(r"^(\s*)sftd_clock_gate\b", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("variant", choices=sorted(VARIANTS))
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    args = parser.parse_args()

    text = args.source.read_text()
    enable, register = VARIANTS[args.variant]
    if len(ENABLE.findall(text)) != 1 or len(GATE.findall(text)) != 1:
        sys.exit(f"{args.source}: no single clock gate enabled by mem_ce, so no broken copy was written")
    text = ENABLE.sub(lambda m: f".enable{m.group(1)}({enable})", text)
    text = GATE.sub(lambda m: f"  logic gate_enable_q;\n\n{register}\n{m.group(0)}", text)
    args.target.parent.mkdir(parents=True, exist_ok=True)
    args.target.write_text(text)


if __name__ == "__main__":
    main()
