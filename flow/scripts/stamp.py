#!/usr/bin/env python3
"""Content stamp of a stage's inputs."""
import argparse
import hashlib
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*", help="files whose content counts")
    parser.add_argument("--text", action="append", default=[],
                        help="settings that count as written")
    parser.add_argument("--done", help="stage's end stamp, removed when an output is missing")
    parser.add_argument("--outputs", nargs="*", default=[])
    args = parser.parse_args()

    digest = hashlib.sha256()
    for path in args.inputs:
        if not os.path.isfile(path):
            sys.exit(f"stamp: missing input {path}")
        digest.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            digest.update(hashlib.sha256(handle.read()).digest())
    for text in args.text:
        digest.update(text.encode() + b"\0")
    line = digest.hexdigest() + "\n"

    old = None
    if os.path.isfile(args.stamp):
        with open(args.stamp) as handle:
            old = handle.read()
    # Make compares dates, so the stamp is written only when the hash changes.
    if old != line:
        with open(args.stamp, "w") as handle:
            handle.write(line)
        print(f"stamp: {args.stamp} changed")

    missing = [path for path in args.outputs if not os.path.isfile(path)]
    if args.done and missing and os.path.exists(args.done):
        os.remove(args.done)
        print(f"stamp: {args.done} removed, missing {' '.join(missing)}")


if __name__ == "__main__":
    main()
