#!/usr/bin/env python3
"""Run named check commands in order, keep each log, and end with a pass/fail count."""
import argparse
import pathlib
import subprocess
import sys
import time


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", required=True, help="folder for one log per check")
    parser.add_argument("--keep-going", action="store_true", help="run the later checks after a failure")
    parser.add_argument("checks", nargs="+", help="NAME=COMMAND pairs")
    args = parser.parse_args()

    logs = pathlib.Path(args.logs)
    logs.mkdir(parents=True, exist_ok=True)
    passed = 0
    failed = 0
    for check in args.checks:
        name, _, command = check.partition("=")
        if not command:
            sys.exit(f"run_checks: '{check}' has no command")
        log = logs / f"{name}.log"
        start = time.time()
        with open(log, "w") as out:
            status = subprocess.run(command, shell=True, stdout=out, stderr=subprocess.STDOUT).returncode
        seconds = time.time() - start
        if status == 0:
            passed += 1
            print(f"PASS  {name}  ({seconds:.0f} s)", flush=True)
        else:
            failed += 1
            print(f"FAIL  {name}  ({seconds:.0f} s, exit {status}); last lines of {log}:", flush=True)
            print("".join(open(log).readlines()[-30:]), flush=True)
            if not args.keep_going:
                break
    skipped = len(args.checks) - passed - failed
    print(f"{passed} passed, {failed} failed" + (f", {skipped} skipped" if skipped else ""))
    sys.exit(1 if failed or skipped else 0)


if __name__ == "__main__":
    main()
