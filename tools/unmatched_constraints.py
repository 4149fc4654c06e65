#!/usr/bin/env python3
"""Fails where the router's log shows a constraint that matched nothing."""
import re
import sys

# laypnr (OpenSTA) warns and goes on where a query of the SDC finds nothing:
# STA-0349 instance, STA-0351 clock, STA-0361 net, STA-0363 pin, STA-0366
# port, and STA-0471 to STA-0473 for an exception left with an empty list.
UNMATCHED = re.compile(
    r"\[(WARNING|ERROR) (STA-0349|STA-035\d|STA-036\d|STA-047\d)\]"
    r"|\[(WARNING|ERROR) STA-\d+\].*(not found|does nothing)")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: unmatched_constraints.py LOG")
    path = sys.argv[1]
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        sys.exit(f"unmatched_constraints: {error}")
    if not any(re.match(r"read \S+\.sdc\b", line) for line in lines):
        sys.exit(f"unmatched_constraints: {path} shows no constraints read")
    hits = [line.rstrip() for line in lines if UNMATCHED.search(line)]
    for line in hits:
        print(f"unmatched constraint: {line}")
    if hits:
        sys.exit(1)
    print(f"unmatched_constraints: none in {path}")


if __name__ == "__main__":
    main()
