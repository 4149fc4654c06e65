#!/usr/bin/env python3
"""Standard-cell power of the block, summed from both levels' sign-off reports.

The figure is the top's own cells plus each partition at its own run's power:
the top's power_mw less its macro_power_mw, plus the partition's power_mw once
for every partition instance in the top's power table. The SRAMs' and the
PLL's figures, which the top's macro power also holds, are given beside it.
A missing report, figure or table fails, and so does a top whose power check
counted the partitions at another figure than the partition run's.
"""
import argparse
import csv
import json
import pathlib
import re
import sys

MACRO_PREFIXES = {"sram": "sky130_sram_", "pll": "clock_pll"}


class Unread(Exception):
    """An input that is missing or not understood."""


def read_report(run, name):
    path = run / "report.json"
    try:
        data = json.loads(path.read_text())
    except OSError as error:
        raise Unread(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise Unread(f"{path} is not JSON: {error}")
    if data.get("name") != name:
        raise Unread(f"{path} is the report of {data.get('name')!r}, not of {name}")
    figures = data.get("figures")
    if not isinstance(figures, dict):
        raise Unread(f"no figures in {path}")
    return data


def counted_partition(data, run, partition):
    """The power that the top's power check gave each partition instance."""
    notes = ((data.get("checks") or {}).get("power") or {}).get("notes")
    if not isinstance(notes, list):
        raise Unread(f"no notes of the power check in {run / 'report.json'}")
    for note in notes:
        found = re.match(rf"each {re.escape(partition)} counts with the ([\d.]+) mW of its own run", str(note))
        if found:
            return float(found.group(1))
    raise Unread(f"the top's power check in {run / 'report.json'} counted no {partition} at its own run's power")


def figure(figures, key, where):
    value = figures.get(key)
    if not isinstance(value, (int, float)):
        raise Unread(f"no number {key} in {where}")
    return float(value)


def instances(run, partition):
    """Partition instance count and the Liberty power of SRAMs and PLL, in mW."""
    path = run / "power" / "instances.tsv"
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        raise Unread(f"cannot read {path}: {error.strerror}")
    if not rows or "cell" not in rows[0] or "total_w" not in rows[0]:
        raise Unread(f"{path} has no cell and total_w columns")
    count = 0
    liberty = {kind: [0, 0.0] for kind in MACRO_PREFIXES}
    for number, row in enumerate(rows, 2):
        cell = row.get("cell") or ""
        if cell == partition:
            count += 1
        for kind, prefix in MACRO_PREFIXES.items():
            if cell.startswith(prefix):
                try:
                    liberty[kind][0] += 1
                    liberty[kind][1] += float(row["total_w"]) * 1e3
                except (TypeError, ValueError):
                    raise Unread(f"{path}:{number}: total_w {row.get('total_w')!r} is not a number")
    if count == 0:
        raise Unread(f"no {partition} instance in {path}")
    return count, liberty


def budget(top_run, top_name, partition_run, partition_name):
    """Return (standard-cell mW, lines of the breakdown)."""
    top_data = read_report(top_run, top_name)
    top = top_data["figures"]
    part = read_report(partition_run, partition_name)["figures"]
    where_top = top_run / "report.json"
    where_part = partition_run / "report.json"
    top_total = figure(top, "power_mw", where_top)
    top_macro = figure(top, "macro_power_mw", where_top)
    part_total = figure(part, "power_mw", where_part)
    count, liberty = instances(top_run, partition_name)
    counted = counted_partition(top_data, top_run, partition_name)
    if abs(counted - part_total) > 0.005:
        raise Unread(f"the top counted each {partition_name} at {counted:.2f} mW, its run gives {part_total:.2f} mW")
    own = top_total - top_macro
    partitions = count * part_total
    others = top_macro - partitions
    if others <= 0:
        raise Unread(f"the top's macro power {top_macro:.2f} mW is not above {count} partitions' {partitions:.2f} mW")
    lines = [
        f"top's own cells          {own:8.2f} mW  (power_mw {top_total:.2f} less macro_power_mw {top_macro:.2f})",
    ]
    for key in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw"):
        lines.append(f"  {key:22s} {figure(top, key, where_top):8.2f} mW")
    lines.append(f"partitions               {partitions:8.2f} mW  ({count} x {part_total:.2f})")
    for key in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw"):
        lines.append(f"  {key:22s} {figure(part, key, where_part):8.2f} mW each")
    lines.append(f"SRAMs and PLL            {others:8.2f} mW  (macro power less the partitions; "
                 f"Liberty's part: {liberty['sram'][0]} SRAMs {liberty['sram'][1]:.2f} mW, "
                 f"{liberty['pll'][0]} PLL {liberty['pll'][1]:.3f} mW)")
    return own + partitions, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top-run", type=pathlib.Path, required=True)
    parser.add_argument("--top-name", default="track_core")
    parser.add_argument("--partition-run", type=pathlib.Path, required=True)
    parser.add_argument("--partition-name", default="sector_finder")
    parser.add_argument("--limit", type=float, required=True, help="standard-cell power target, mW")
    parser.add_argument("--output", type=pathlib.Path)
    args = parser.parse_args()
    try:
        total, lines = budget(args.top_run, args.top_name, args.partition_run, args.partition_name)
    except Unread as error:
        text = f"power budget: FAIL, {error}\n"
        verdict = False
    else:
        verdict = total <= args.limit
        text = "\n".join(lines) + "\n" + (
            f"power budget: {'PASS' if verdict else 'FAIL'}, standard cells {total:.2f} mW "
            f"(at most {args.limit:g})\n")
    print(text, end="")
    if args.output:
        args.output.parent.mkdir(parents=True, exist_ok=True)
        args.output.write_text(text)
    sys.exit(0 if verdict else 1)


if __name__ == "__main__":
    main()
