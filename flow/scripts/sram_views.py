#!/usr/bin/env python3
"""Write run-time copies of the mask SRAM's Liberty and LEF for the flow."""

import argparse
import os
import re
import sys
from pathlib import Path

MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"
CLAMPED_BUSES = ("addr0", "wmask0", "addr1")
LIMITED_INPUTS = ("din0", "addr0", "wmask0", "csb0", "web0", "addr1", "csb1")
# Slew limit at the SRAM's data, address, mask and select inputs; the specification's Memories section derives it.
PIN_MAX_TRANSITION = "0.09"
GATE_AREA = "0.06"


def kit_file(kind, name):
    root = os.environ.get("PDK_ROOT")
    if not root:
        sys.exit("sram_views: PDK_ROOT is not set")
    path = Path(root) / "sky130A" / "libs.ref" / "sky130_sram_macros" / kind / name
    if not path.is_file():
        sys.exit(f"sram_views: {path} not found")
    return path


# The kit's 0.04 ns limit on the address and write-mask pins, the last point of the tables, is met by no cell at ss.
# Every data, address, mask and select input gets the project's limit instead, so both modes hold these pins to it.
def write_liberty(source, target):
    group = None
    replaced = []
    limited = []
    lines = []
    for line in source.read_text().splitlines(keepends=True):
        opened = re.match(r"\s*(bus|pin)\s*\(\s*(\w+)\s*\)", line)
        if opened:
            group = opened.group(2)
        elif re.match(r"\s*pin\s*\(", line):
            group = None
        if group in CLAMPED_BUSES and re.match(r"\s*max_transition\s*:\s*0\.04\s*;", line):
            replaced.append(group)
            continue
        lines.append(line)
        if group in LIMITED_INPUTS and re.match(r"\s*capacitance\s*:", line):
            indent = re.match(r"\s*", line).group(0)
            lines.append(f"{indent}max_transition : {PIN_MAX_TRANSITION} ;\n")
            limited.append(group)

    if sorted(replaced) != sorted(CLAMPED_BUSES):
        sys.exit(f"sram_views: expected one 0.04 ns limit on each of {CLAMPED_BUSES}, found {replaced}")
    if sorted(limited) != sorted(LIMITED_INPUTS):
        sys.exit(f"sram_views: expected one capacitance line on each of {LIMITED_INPUTS}, found {limited}")
    if any(re.match(r"\s*max_transition\s*:\s*0\.04\s*;", line) for line in lines):
        sys.exit("sram_views: a 0.04 ns max_transition is left in the Liberty")

    header = (f"/* Run-time copy of {source.name}: max_transition {PIN_MAX_TRANSITION} ns on "
              f"{', '.join(LIMITED_INPUTS)} in place of the kit's 0.04 ns on {', '.join(CLAMPED_BUSES)} */\n")
    target.write_text(header + "".join(lines))
    return len(limited)


# Give every input pin a gate area, which the kit's LEF lacks, so that antenna repair protects the nets into the macro.
def write_lef(source, target):
    pin = None
    inputs = 0
    lines = []
    for line in source.read_text().splitlines(keepends=True):
        started = re.match(r"\s*PIN\s+(\S+)", line)
        if started:
            pin = started.group(1)
        elif pin and re.match(rf"\s*END\s+{re.escape(pin)}\s*$", line):
            pin = None
        if pin and re.match(r"\s*ANTENNAGATEAREA\b", line):
            sys.exit(f"sram_views: pin {pin} already has a gate area")
        lines.append(line)
        if pin and re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            indent = re.match(r"\s*", line).group(0)
            lines.append(f"{indent}ANTENNAGATEAREA {GATE_AREA} ;\n")
            inputs += 1

    if inputs == 0:
        sys.exit("sram_views: no input pin found in the LEF")

    header = f"# Run-time copy of {source.name}: ANTENNAGATEAREA {GATE_AREA} on every input pin\n"
    target.write_text(header + "".join(lines))
    return inputs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    default = Path(__file__).resolve().parents[2] / "build" / "views"
    parser.add_argument("--out", type=Path, default=default, help="output folder")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    liberty = f"{MACRO}_TT_1p8V_25C.lib"
    limited = write_liberty(kit_file("lib", liberty), args.out / liberty)
    lef = f"{MACRO}.lef"
    inputs = write_lef(kit_file("lef", lef), args.out / lef)
    print(f"sram_views: {args.out / liberty} ({limited} inputs limited to {PIN_MAX_TRANSITION} ns)")
    print(f"sram_views: {args.out / lef} ({inputs} input pins)")


if __name__ == "__main__":
    main()
