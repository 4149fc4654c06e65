#!/usr/bin/env python3
"""The registers in front of the mask SRAMs: data, address, write enable and write mask
without reset, chip selects with one.

A reset that reaches these pins at different times could turn a write under way into a
write of another word; with only the chip selects reset, at most the word being written
is left undefined (design review, second round, case 2). Reads a gate-level netlist and
follows each SRAM input back through buffers to the register or tie cell that drives it."""
import argparse
import re
import sys

SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
UNRESET_PINS = ("din0", "addr0", "web0", "wmask0", "addr1")
RESET_PINS = ("csb0", "csb1")
BUFFERS = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal)\w*")
REGISTER_WITHOUT_RESET = re.compile(r"sky130_fd_sc_hd__(dfxtp|dfxbp|edfxtp|edfxbp|sdfxtp|sdfxbp|sedfxtp|sedfxbp)_\d+$")
REGISTER_WITH_RESET = re.compile(r"sky130_fd_sc_hd__(dfrtp|dfrbp|dfstp|dfsbp|dfbbp|dfbbn|sdfrtp|sdfstp|sdfrbp|sdfsbp|dfrtn)_\d+$")
TIE = re.compile(r"sky130_fd_sc_hd__conb_\d+$")
OUTPUT_PINS = ("Q", "Q_N", "X", "HI", "LO")


def instances(text):
    """(cell, name, {pin: [nets]}) of every instance in the netlist."""
    body = re.sub(r"//[^\n]*", "", text)
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("module", "wire", "input", "output", "inout", "assign", "reg"):
            continue
        connections = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", pins, re.S):
            nets = nets.strip()
            if nets.startswith("{"):
                parts = [part.strip() for part in nets.strip("{} \n").split(",")]
            else:
                parts = [nets]
            connections[pin] = [part for part in parts if part]
        yield cell, name.strip(), connections


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()

    drivers = {}
    srams = []
    for cell, name, connections in instances(open(args.netlist).read()):
        if cell == SRAM:
            srams.append((name, connections))
            continue
        for pin in OUTPUT_PINS:
            for net in connections.get(pin, []):
                drivers[net] = (cell, name, connections)

    if len(srams) != 8:
        sys.exit(f"FAIL: found {len(srams)} instances of {SRAM}, expected 8")

    def source(net):
        """The cell that drives a net, past buffers."""
        for _ in range(64):
            if net not in drivers:
                return None
            cell, name, connections = drivers[net]
            if not BUFFERS.fullmatch(cell):
                return cell, name
            net = connections["A"][0]
        return None

    failures = []
    checked = 0
    for name, connections in srams:
        for pin in UNRESET_PINS + RESET_PINS:
            if pin not in connections:
                failures.append(f"{name}/{pin} is not connected")
                continue
            for net in connections[pin]:
                checked += 1
                found = source(net)
                if found is None:
                    failures.append(f"{name}/{pin}: no driver found for {net}")
                    continue
                cell, driver = found
                if pin in RESET_PINS:
                    if not REGISTER_WITH_RESET.fullmatch(cell):
                        failures.append(f"{name}/{pin}: driven by {driver} ({cell}), not a register with reset")
                elif not (REGISTER_WITHOUT_RESET.fullmatch(cell) or TIE.fullmatch(cell)):
                    failures.append(f"{name}/{pin}: driven by {driver} ({cell}), not a register without reset")

    for failure in failures:
        print("FAIL:", failure)
    if failures:
        sys.exit(1)
    print(f"PASS: {checked} SRAM input bits of 8 macros; data, address and write pins from registers without reset, chip selects from registers with reset")


if __name__ == "__main__":
    main()
