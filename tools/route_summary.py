#!/usr/bin/env python3
"""Overflow left by the router's last global route, read from its log; fails on any."""
import argparse
import re
import sys

COMMAND = re.compile(r"^(global_route|repair_antennas)\b")
OVERFLOW = re.compile(r"\[INFO GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks")
TIGHTEST = re.compile(r"\[INFO GRT-9011\] (.*)")
WIRE = re.compile(r"\[INFO GRT-0018\] Total wirelength: (\d+) um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    args = parser.parse_args()

    with open(args.log) as handle:
        lines = handle.read().splitlines()
    commands = [index for index, line in enumerate(lines) if COMMAND.match(line)]
    if not commands:
        sys.exit(f"route_summary: no global route in {args.log}")
    overflow = edges = 0
    for line in lines[commands[-1]:]:
        match = OVERFLOW.search(line)
        if match:
            edges, overflow = int(match.group(1)), int(match.group(2))
    tightest = [match.group(1) for match in map(TIGHTEST.search, lines) if match]
    wire = [int(match.group(1)) for match in map(WIRE.search, lines) if match]

    print(f"global_route: overflow {overflow} tracks on {edges} gcell edges")
    if wire:
        print(f"global_route: wire length {wire[-1]} um")
    if tightest:
        print(f"global_route: {tightest[-1]}")
    sys.exit(1 if overflow else 0)


if __name__ == "__main__":
    main()
