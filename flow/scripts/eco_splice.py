#!/usr/bin/env python3
"""Splice the changed nets' routes from the routing session into the changed layout's DEF."""

import argparse
import re
import sys


def sections(lines, name):
    """Start and end line of a DEF section."""
    start = next((i for i, line in enumerate(lines) if re.match(rf"^{name} \d+ ;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.strip() == f"END {name}"), None)
    if start is None or end is None or end < start:
        sys.exit(f"eco_splice: no {name} section")
    return start, end


def entries(lines, start, end):
    """Name to (first, last) line of each entry of a section."""
    found = {}
    index = start + 1
    while index < end:
        match = re.match(r"^\s*- (\S+)", lines[index])
        if not match:
            sys.exit(f"eco_splice: unread line {index + 1}: {lines[index][:80]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                sys.exit(f"eco_splice: entry {match.group(1)} has no end")
        found[match.group(1)] = (first, index)
        index += 1
    return found


def connections(lines, first, last):
    text = " ".join(lines[first:last + 1])
    text = text.split("+ ROUTED")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--changed-def", required=True, help="changed layout, changed nets without wires")
    parser.add_argument("--routed-def", required=True, help="routing session's DEF")
    parser.add_argument("--nets", required=True, help="list of changed nets")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    changed = open(args.changed_def).read().split("\n")
    routed = open(args.routed_def).read().split("\n")
    names = [name for name in open(args.nets).read().split() if name]
    if not names:
        sys.exit("eco_splice: no changed nets")

    # vias the router made
    via_start, via_end = sections(changed, "VIAS")
    routed_via_start, routed_via_end = sections(routed, "VIAS")
    vias = entries(changed, via_start, via_end)
    routed_vias = entries(routed, routed_via_start, routed_via_end)
    new_vias = []
    for name, (first, last) in routed_vias.items():
        if name in vias:
            if changed[vias[name][0]:vias[name][1] + 1] != routed[first:last + 1]:
                sys.exit(f"eco_splice: via {name} differs between the two DEFs")
        else:
            new_vias.extend(routed[first:last + 1])
    added_vias = len(routed_vias) - len(vias.keys() & routed_vias.keys())

    # changed nets
    net_start, net_end = sections(changed, "NETS")
    routed_net_start, routed_net_end = sections(routed, "NETS")
    nets = entries(changed, net_start, net_end)
    routed_nets = entries(routed, routed_net_start, routed_net_end)
    replace = {}
    for name in names:
        key = name.replace("[", "\\[").replace("]", "\\]") if name not in nets else name
        if key not in nets or key not in routed_nets:
            sys.exit(f"eco_splice: net {name} missing from one DEF")
        first, last = nets[key]
        routed_first, routed_last = routed_nets[key]
        if connections(changed, first, last) != connections(routed, routed_first, routed_last):
            sys.exit(f"eco_splice: net {name} has other pins in the routing session")
        if any("+ ROUTED" in line for line in changed[first:last + 1]):
            sys.exit(f"eco_splice: net {name} still has a route in the changed DEF")
        replace[first] = (last, routed[routed_first:routed_last + 1])

    output = []
    index = 0
    while index < len(changed):
        if index == via_end and new_vias:
            output.extend(new_vias)
        if index == via_start and added_vias:
            count = int(re.match(r"^VIAS (\d+) ;", changed[index]).group(1))
            output.append(f"VIAS {count + added_vias} ;")
            index += 1
            continue
        if index in replace:
            last, lines = replace[index]
            output.extend(lines)
            index = last + 1
            continue
        output.append(changed[index])
        index += 1
    open(args.output, "w").write("\n".join(output))
    print(f"eco_splice: {len(replace)} nets routed, {added_vias} vias added")


if __name__ == "__main__":
    main()
