#!/usr/bin/env python3
"""A level's footprint against a base build: outline, pins, macros and hard blockages from the
DEF, size and pin shapes from the abstract."""
import argparse
import re
import sys
from pathlib import Path

# Standard cells move freely between releases; every other master is a macro.
CELL_PREFIX = "sky130_fd_sc_"
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
SHOWN = 5


class FootprintError(Exception):
    pass


def number(token):
    if "." not in token:
        return token
    trimmed = token.rstrip("0").rstrip(".")
    return "0" if trimmed in ("", "-", "-0") else trimmed


def normal(tokens):
    """Tokens with decimals written alike, so that 80.2 and 80.20 agree."""
    return tuple(number(token) if NUMBER.match(token) else token for token in tokens)


def excerpt(tokens, start):
    return ("... " if start else "") + " ".join(tokens[start:start + 14])


def changed(base, current):
    """Both versions of an entry from a little before the first token that differs."""
    first = next((index for index, (old, new) in enumerate(zip(base, current)) if old != new),
                 min(len(base), len(current)))
    start = max(0, first - 4)
    return f"{excerpt(base, start)}  ->  {excerpt(current, start)}"


def read_def(path):
    """DIEAREA, UNITS, pins, macro components and hard blockages of a DEF."""
    footprint = {"pins": {}, "macros": {}, "blockages": []}
    section = None
    declared = {}
    counted = {}
    statement = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue

            if section is None:
                if words[0] == "DIEAREA":
                    footprint["diearea"] = normal(words[1:])
                elif words[0] == "UNITS":
                    footprint["units"] = normal(words[1:])
                elif words[0] in ("PINS", "COMPONENTS", "BLOCKAGES"):
                    section = words[0]
                    declared[section] = int(words[1])
                    counted[section] = 0
                continue

            if words[:2] == ["END", section]:
                if statement:
                    raise FootprintError(f"{path}:{number}: {section} ends inside an entry")
                section = None
                continue
            if not statement and words[0] != "-":
                raise FootprintError(f"{path}:{number}: unread line in {section}: {line.strip()[:80]}")
            statement += words
            if statement[-1] != ";" and not statement[-1].endswith(";"):
                continue

            counted[section] += 1
            tokens = statement
            statement = []
            if section == "PINS":
                footprint["pins"][tokens[1]] = normal(tokens[2:])
            elif section == "COMPONENTS":
                if not tokens[2].startswith(CELL_PREFIX):
                    footprint["macros"][tokens[1]] = normal(tokens[2:])
            elif "SOFT" not in tokens:
                footprint["blockages"].append(normal(tokens[1:]))

    if section is not None:
        raise FootprintError(f"{path}: {section} has no END")
    for name in ("diearea", "units"):
        if name not in footprint:
            raise FootprintError(f"{path}: no {name.upper()}")
    for name in ("PINS", "COMPONENTS"):
        if name not in declared:
            raise FootprintError(f"{path}: no {name} section")
    for name, count in declared.items():
        if counted[name] != count:
            raise FootprintError(f"{path}: {name} declares {count} entries and holds {counted[name]}")
    footprint["blockages"].sort()
    return footprint


def read_lef(path):
    """Header lines and pin sections of the one MACRO in an abstract. Antenna figures are
    left out, because they follow the wiring inside the block."""
    macro = None
    header = {}
    pins = {}
    pin = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue

            if macro is None:
                if words[0] == "MACRO":
                    macro = words[1]
                continue

            if pin is not None:
                if words == ["END", pin]:
                    pin = None
                elif not words[0].startswith("ANTENNA"):
                    pins[pin].extend(normal(words))
                continue

            if words[0] == "PIN":
                pin = words[1]
                if pin in pins:
                    raise FootprintError(f"{path}:{number}: pin {pin} twice")
                pins[pin] = []
            elif words[0] == "OBS":
                break
            elif words == ["END", macro]:
                break
            elif words[0] in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
                header[words[0]] = normal(words[1:])
            else:
                raise FootprintError(f"{path}:{number}: unread line in MACRO {macro}: {line.strip()[:80]}")

    if macro is None:
        raise FootprintError(f"{path}: no MACRO")
    if pin is not None:
        raise FootprintError(f"{path}: pin {pin} has no END")
    if "SIZE" not in header:
        raise FootprintError(f"{path}: MACRO {macro} has no SIZE")
    return {"macro": (macro,), "header": header, "pins": {name: tuple(tokens) for name, tokens in pins.items()}}


def compare_named(current, base):
    """Differences between two {name: value} tables, as lines."""
    lines = []
    for name in sorted(set(base) - set(current)):
        lines.append(f"    {name}: only in the base")
    for name in sorted(set(current) - set(base)):
        lines.append(f"    {name}: only in the current build")
    for name in sorted(set(current) & set(base)):
        if current[name] != base[name]:
            lines.append(f"    {name}: {changed(base[name], current[name])}")
    return lines


def item(report, level, name, count, differences):
    verdict = "pass" if not differences else "FAIL"
    counted = f"{count}, " if count else ""
    report.append(f"{level} {name}: {counted}{len(differences)} differ: {verdict}")
    report.extend(differences[:SHOWN])
    if len(differences) > SHOWN:
        report.append(f"    and {len(differences) - SHOWN} more")
    return not differences


def compare_def(report, level, current_path, base_path):
    current = read_def(current_path)
    base = read_def(base_path)
    passed = item(report, level, "DEF units", None, [] if current["units"] == base["units"] else
                  [f"    {changed(base['units'], current['units'])}"])
    passed &= item(report, level, "DEF DIEAREA", None, [] if current["diearea"] == base["diearea"] else
                   [f"    {changed(base['diearea'], current['diearea'])}"])
    passed &= item(report, level, "DEF PINS", f"{len(base['pins'])} pins",
                   compare_named(current["pins"], base["pins"]))
    passed &= item(report, level, "DEF macro COMPONENTS", f"{len(base['macros'])} macros",
                   compare_named(current["macros"], base["macros"]))
    blockages = [f"    {' '.join(entry)[:90]}: only in the base" for entry in base["blockages"]
                 if entry not in current["blockages"]]
    blockages += [f"    {' '.join(entry)[:90]}: only in the current build" for entry in current["blockages"]
                  if entry not in base["blockages"]]
    passed &= item(report, level, "DEF hard BLOCKAGES", f"{len(base['blockages'])} blockages", blockages)
    return passed


def compare_lef(report, level, current_path, base_path):
    current = read_lef(current_path)
    base = read_lef(base_path)
    header = compare_named(current["header"], base["header"])
    if current["macro"] != base["macro"]:
        header.insert(0, f"    MACRO {base['macro'][0]}  ->  {current['macro'][0]}")
    passed = item(report, level, f"LEF MACRO {base['macro'][0]}", " ".join(sorted(base["header"])), header)
    passed &= item(report, level, "LEF PIN", f"{len(base['pins'])} pins", compare_named(current["pins"], base["pins"]))
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="defs", nargs=3, action="append", default=[],
                        metavar=("LEVEL", "CURRENT", "BASE"), help="a level's final DEF and the base's")
    parser.add_argument("--lef", dest="lefs", nargs=3, action="append", default=[],
                        metavar=("LEVEL", "CURRENT", "BASE"), help="a level's abstract and the base's")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    if not args.defs or not args.lefs:
        sys.exit("footprint_diff: give at least one --def and one --lef")

    jobs = [(level, "DEF", current, base, compare_def) for level, current, base in args.defs]
    jobs += [(level, "LEF", current, base, compare_lef) for level, current, base in args.lefs]
    levels = list(dict.fromkeys(job[0] for job in jobs))
    jobs.sort(key=lambda job: levels.index(job[0]))

    report = []
    passed = True
    for level, kind, current, base, compare in jobs:
        report.append(f"{level} {kind}: {current} against {base}")
        try:
            for path in (current, base):
                if not Path(path).is_file():
                    raise FootprintError(f"{path}: no such file")
            passed &= compare(report, level, current, base)
        except (FootprintError, OSError, ValueError, IndexError) as error:
            report.append(f"{level} {kind}: FAIL, {error}")
            passed = False

    report.append(f"footprint check: {'PASS' if passed else 'FAIL'}")
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
