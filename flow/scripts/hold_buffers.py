#!/usr/bin/env python3
"""Count a level's hold buffers by the class of the path they delay."""

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "HI", "LO", "GCLK"}
HOLD_NAME = re.compile(r"\\?hold\d+$")


def read_module(path, top):
    text = open(path).read()
    found = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule", text, re.S)
    if not found:
        sys.exit(f"hold_buffers: no module {top} in {path}")
    return found.group(1)


def instances(module):
    cells = []
    for match in re.finditer(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", module, re.S):
        cell, name, body = match.groups()
        if cell in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
        if pins:
            cells.append((cell, name.strip(), pins))
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    module = read_module(args.netlist, args.top)
    ports = set()
    for match in re.finditer(r"\binput\s+(?:\[[^\]]*\]\s*)?([^;]+);", module):
        ports.update(name.strip() for name in match.group(1).split(","))
    cells = instances(module)
    if not cells:
        sys.exit(f"hold_buffers: no instances read from {args.netlist}")

    driver = {}
    loads = collections.defaultdict(list)
    by_name = {}
    for cell, name, pins in cells:
        by_name[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = (cell, name, pin)
            else:
                loads[net].append((cell, name, pin))

    def is_hold(name):
        return HOLD_NAME.match(name) is not None

    # Each chain of hold buffers counts once per buffer, under the endpoints it reaches.
    classes = collections.Counter()
    groups = collections.Counter()
    chains = 0
    for cell, name, pins in cells:
        if not is_hold(name):
            continue
        if "A" not in pins or "X" not in pins:
            sys.exit(f"hold_buffers: {name} ({cell}) has no A and X pins")
        start = pins["A"]
        if start in driver and is_hold(driver[start][1]):
            continue
        chains += 1
        length = 0
        endpoints = []
        pending = [name]
        while pending:
            current = pending.pop()
            length += 1
            for load_cell, load_name, load_pin in loads[by_name[current][1]["X"]]:
                if is_hold(load_name):
                    pending.append(load_name)
                else:
                    endpoints.append((load_cell, load_name, load_pin))

        # The path's start: a port of this level, straight or through its input buffer
        source = driver.get(start)
        net = start
        if source and re.match(r"\\?input\d+$", source[1]):
            net = by_name[source[1]][1].get("A", net)
            source = None
        from_port = source is None and re.sub(r"\[\d+\]$", "", net.lstrip("\\").strip()) in ports

        if any(pin == "SCD" for _, _, pin in endpoints):
            kind = "scan data pin"
        elif from_port:
            kind = "input port of this level"
        else:
            kind = "internal functional path"
            for _, load_name, _ in endpoints[:1]:
                groups[register_group(load_name)] += length
        classes[kind] += length

    total = sum(classes.values())
    print(f"hold_buffers: {args.top}, {total} hold buffers in {chains} chains")
    for kind in ("input port of this level", "scan data pin", "internal functional path"):
        print(f"hold_buffers: {kind}: {classes[kind]}")
    for group, count in groups.most_common():
        print(f"hold_buffers: internal, ending at {group}: {count}")


# Register bank of an endpoint, its bit and cell suffix dropped (u_window.g_pair[1].own_bank[7]$_DFF_P_ -> u_window own_bank)
def register_group(name):
    name = name.lstrip("\\").strip()
    name = re.sub(r"\\?\[\d+\\?\]", "", name)
    name = re.sub(r"\$.*$", "", name)
    parts = [part for part in name.split(".") if not part.startswith("g_")]
    return " ".join(parts) if len(parts) > 1 else "other cells"


if __name__ == "__main__":
    main()
