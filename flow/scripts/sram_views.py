#!/usr/bin/env python3
"""Write run-time copies of the mask SRAM's Liberty and LEF for the flow."""

import argparse
import os
import re
import sys
from pathlib import Path

MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"
CLAMPED_BUSES = ("addr0", "wmask0", "addr1")
GATE_AREA = "0.06"


def kit_file(kind, name):
    root = os.environ.get("PDK_ROOT")
    if not root:
        sys.exit("sram_views: PDK_ROOT is not set")
    path = Path(root) / "sky130A" / "libs.ref" / "sky130_sram_macros" / kind / name
    if not path.is_file():
        sys.exit(f"sram_views: {path} not found")
    return path


# Drop the kit's 0.04 ns slew limit on the address and write-mask pins, which no cell meets; the SDC sets one instead.
def write_liberty(source, target):
    bus = None
    removed = []
    lines = []
    for line in source.read_text().splitlines(keepends=True):
        opened = re.match(r"\s*bus\s*\(\s*(\w+)\s*\)", line)
        if opened:
            bus = opened.group(1)
        elif re.match(r"\s*pin\s*\(", line):
            bus = None
        if bus in CLAMPED_BUSES and re.match(r"\s*max_transition\s*:\s*0\.04\s*;", line):
            removed.append(bus)
            continue
        lines.append(line)

    if sorted(removed) != sorted(CLAMPED_BUSES):
        sys.exit(f"sram_views: expected one 0.04 ns limit on each of {CLAMPED_BUSES}, found {removed}")
    if any(re.match(r"\s*max_transition\s*:\s*0\.04\s*;", line) for line in lines):
        sys.exit("sram_views: a 0.04 ns max_transition is left in the Liberty")

    header = f"/* Run-time copy of {source.name}: max_transition removed on {', '.join(CLAMPED_BUSES)} */\n"
    target.write_text(header + "".join(lines))
    return len(removed)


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
    removed = write_liberty(kit_file("lib", liberty), args.out / liberty)
    lef = f"{MACRO}.lef"
    inputs = write_lef(kit_file("lef", lef), args.out / lef)
    print(f"sram_views: {args.out / liberty} ({removed} limits removed)")
    print(f"sram_views: {args.out / lef} ({inputs} input pins)")


if __name__ == "__main__":
    main()
