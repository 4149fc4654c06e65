#!/usr/bin/env python3
"""One table of the specification's exit criteria, read from the outputs of make signoff."""
import argparse
import collections
import json
import pathlib
import re
import sys
import tomllib

import power_budget

PROJECT = pathlib.Path(__file__).resolve().parents[2]
CLOCK_MODE = "func"
PLL_SUPPLIES = ("vdda_pll", "vssa_pll")
CORE_SUPPLIES = ("VDD", "VSS")

# goal figure: criterion, unit
GOALS = {
    "bench_crossing_cycles": ("Crossings processed, cycles per crossing", "cycles"),
    "bench_lost_crossings": ("Crossings processed, lost crossings", ""),
    "bench_latency_cycles": ("Latency, last quarter to last track word", "cycles"),
    "die_area_um2": ("Partition outline, die area", "um2"),
}


class Unread(Exception):
    """An input that is missing, from an earlier run, or not understood."""


class Inputs:
    def __init__(self, since):
        self.since = since.stat().st_mtime if since else None
        self.since_name = since
        self.texts = {}

    def text(self, path, output=True):
        path = pathlib.Path(path)
        if path not in self.texts:
            try:
                if output and self.since is not None and path.stat().st_mtime < self.since:
                    raise Unread(f"{path} is older than {self.since_name}, so from an earlier run")
                self.texts[path] = path.read_text(errors="replace")
            except OSError as error:
                raise Unread(f"cannot read {path}: {error.strerror}")
        return self.texts[path]

    def json(self, path):
        try:
            return json.loads(self.text(path))
        except json.JSONDecodeError as error:
            raise Unread(f"{path} is not JSON: {error}")

    def toml(self, path):
        try:
            return tomllib.loads(self.text(path, output=False))
        except tomllib.TOMLDecodeError as error:
            raise Unread(f"{path} is not TOML: {error}")


def number(text, what):
    try:
        return float(text)
    except (TypeError, ValueError):
        raise Unread(f"{what}: {text!r} is not a number")


def unreadable(error):
    raise error


def table_of(data, key, what):
    value = data.get(key) if isinstance(data, dict) else None
    if value is None:
        raise Unread(f"no {key} in {what}")
    return value


# Sign-off reports

def report(inputs, run, name):
    path = run / "report.json"
    data = inputs.json(path)
    if data.get("name") != name:
        raise Unread(f"{path} is the report of {data.get('name')!r}, not of {name}")
    return data


def signoff_verdict(inputs, run, name):
    data = report(inputs, run, name)
    verdict = table_of(data, "verdict", run / "report.json")
    checks = table_of(data, "checks", run / "report.json")
    counts = collections.Counter(check.get("status") for check in checks.values())
    figure = f"SIGNOFF {verdict}, {counts['pass']} checks pass"
    if counts["n/a"]:
        figure += f", {counts['n/a']} n/a"
    others = len(checks) - counts["pass"] - counts["n/a"]
    if others:
        figure += f", {others} do not pass"
    if data.get("not_run"):
        figure += f", not run: {' '.join(data['not_run'])}"
    return figure, verdict == "PASS", None if verdict == "PASS" else f"the sign-off verdict is {verdict}"


def signoff_item(inputs, run, name, check, item):
    items = table_of(table_of(report(inputs, run, name), "checks", run / "report.json"), check,
                     f"the checks of {run / 'report.json'}")
    for entry in table_of(items, "items", f"check {check} of {run / 'report.json'}"):
        if entry.get("name") == item:
            return entry
    raise Unread(f"no item {check}/{item} in {run / 'report.json'}")


# The ir items read "0.057111 % (at most 2), 1.03 mV at u_pll (49.27, 49.37)".
def ir_drop(inputs, run, name, nets):
    figures = []
    passed = True
    for net in nets:
        entry = signoff_item(inputs, run, name, "ir", f"drop/{net}")
        found = re.match(r"\s*(-?[\d.]+(?:[eE][-+]?\d+)?) %", entry.get("text", ""))
        if not found:
            raise Unread(f"ir item drop/{net} of {run / 'report.json'} not understood: {entry.get('text')!r}")
        figures.append(f"{number(found.group(1), f'drop/{net}'):.3f} % ({net})")
        passed = passed and entry.get("status") == "pass"
    return ", ".join(figures), passed, None if passed else f"ir items {', '.join(nets)} do not all pass"


def goal(inputs, run, name, figure_name, unit):
    entry = signoff_item(inputs, run, name, "goals", figure_name)
    figures = table_of(report(inputs, run, name), "figures", run / "report.json")
    value = number(figures.get(figure_name), f"figure {figure_name} of {run / 'report.json'}")
    passed = entry.get("status") == "pass"
    return f"{value:g} {unit}".strip(), passed, None if passed else f"goal {figure_name}: {entry.get('text')}"


def limit(inputs, path, key):
    value = table_of(table_of(inputs.toml(path), "limits", path), key, f"[limits] of {path}")
    return f"<= {value} %"


def goal_target(goal_entry, unit):
    bounds = []
    if "min" in goal_entry:
        bounds.append(f">= {goal_entry['min']}")
    if "max" in goal_entry:
        bounds.append(f"<= {goal_entry['max']}")
    if not bounds:
        raise Unread(f"goal {goal_entry.get('figure')} has no bound")
    return " and ".join(bounds) + (f" {unit}" if unit else "")


# Flat timing: "MODE CORNER name value ... pass", or "... FAIL findings"; the clock
# slew check puts the level first.
def flat_sessions(inputs, path, keys=2):
    sessions = {}
    for count, line in enumerate(inputs.text(path).splitlines(), 1):
        tokens = line.split()
        if len(tokens) < keys + 1:
            raise Unread(f"{path}:{count}: line not understood")
        key, rest, figures = tuple(tokens[:keys]), tokens[keys:], {}
        while rest and rest[0] not in ("pass", "FAIL"):
            if len(rest) < 2:
                raise Unread(f"{path}:{count}: no verdict at the end")
            figures[rest[0]] = number(rest[1], f"{path}:{count}: {rest[0]}")
            rest = rest[2:]
        if not rest or (rest[0] == "pass" and len(rest) > 1):
            raise Unread(f"{path}:{count}: no verdict at the end")
        if key in sessions:
            raise Unread(f"{path}: {' '.join(key)} stands twice")
        sessions[key] = (figures, rest[0] == "pass", " ".join(rest[1:]))
    return sessions


# The session judges only the limits that make gave it, so a figure is held to its
# target here as well; a session's pass alone would let an unset limit read as met.
# Findings of a flat session on the clock-tree limits, which lines of their own judge
# again from the figures; any other finding fails every line of its session.
OWN_LINE_FINDINGS = (
    re.compile(r"^\S+ own tree [\d.]+ ns from \S+ to its latest register, limit [\d.]+$"),
    re.compile(r"^clock reaches \S+ at [\d.]+ ns, limit [\d.]+$"),
    re.compile(r"^insertion [\d.]+ ns at \S+, limit [\d.]+$"),
    re.compile(r"^skew [\d.]+ ns from \S+ to \S+, limit [\d.]+$"),
    re.compile(r"^feedback tap -?[\d.]+ ns from the mean arrival at the hit port registers, limit [\d.]+$"),
)


def judged_by_own_lines(findings):
    items = [item.strip() for item in findings.split(";") if item.strip()]
    return bool(items) and all(any(pattern.match(item) for pattern in OWN_LINE_FINDINGS) for item in items)


def flat_figure(inputs, path, mode, corner, name, text, within):
    sessions = flat_sessions(inputs, path)
    if (mode, corner) not in sessions:
        raise Unread(f"no {mode} {corner} line in {path}")
    figures, passed, findings = sessions[(mode, corner)]
    if name not in figures:
        raise Unread(f"no {name} in the {mode} {corner} line of {path}")
    if not passed and not judged_by_own_lines(findings):
        return text(figures[name]), False, f"the {mode} {corner} session failed: {findings}"
    if not within(figures[name]):
        return text(figures[name]), False, f"{name} {figures[name]:g} is outside the target"
    return text(figures[name]), True, None


# Clock tree slew: "LEVEL MODE CORNER name value ... pass", or "... FAIL findings". A failed
# session may have stopped before its figures.
def clock_slew_sessions(inputs, path, level, modes, corners):
    sessions = flat_sessions(inputs, path, keys=3)
    measured = []
    failed = []
    for mode in modes:
        for corner in corners:
            if (level, mode, corner) not in sessions:
                raise Unread(f"no {level} {mode} {corner} line in {path}")
            figures, passed, findings = sessions[(level, mode, corner)]
            if not passed:
                failed.append(f"{level} {mode} {corner}: {findings}")
            if "worst_ns" in figures and "limit_ns" in figures:
                measured.append((mode, corner, figures))
            elif passed:
                raise Unread(f"no worst_ns or limit_ns in the {level} {mode} {corner} line of {path}")
    if not measured:
        raise Unread("; ".join(failed) or f"no {level} session asked of {path}")
    return measured, failed


def clock_slew_limit(sessions):
    limits = sorted({figures["limit_ns"] for _, _, figures in sessions[0]})
    return f"<= {' to '.join(f'{value:.3f}' for value in limits)} ns (SDC clock-path limit less 10%)"


def clock_slew(sessions):
    measured, failed = sessions
    mode, corner, figures = max(measured, key=lambda session: session[2]["worst_ns"])
    failed += [f"{mode} {corner}: worst {worst['worst_ns']:.3f} ns over its limit {worst['limit_ns']:.3f} ns"
               for mode, corner, worst in measured if worst["worst_ns"] > worst["limit_ns"]]
    return f"{figures['worst_ns']:.3f} ns ({mode} {corner})", not failed, "; ".join(failed) or None


# Logs of the project's own checks
def logged_verdict(inputs, path, verdict_pattern, figure_pattern=None):
    text = inputs.text(path)
    verdicts = list(re.finditer(verdict_pattern, text, re.M))
    if not verdicts:
        raise Unread(f"no verdict line in {path}")
    source = verdicts[-1]
    if figure_pattern:
        source = re.search(figure_pattern, text, re.M)
        if not source:
            raise Unread(f"no figure line in {path}")
    figure = source.groupdict().get("figure") or ""
    failed = [match.group(0).strip() for match in verdicts if match.group("verdict") != "PASS"]
    return figure.strip().strip("()"), not failed, "; ".join(failed[:3]) or None


# "scan chain 0: 1698 cycles traced, marker back after 1698, 0 of 144 bits wrong"
# A chain's length counts only where its marker and bits came back after exactly the traced length.
def scan_shift(inputs, path):
    _, passed, failed = logged_verdict(inputs, path, r"^scan shift check: (?P<verdict>\w+)")
    text = inputs.text(path)
    lines = re.findall(r"^scan chain .*$", text, re.M)
    if not lines:
        raise Unread(f"no scan chain lines in {path}")
    chains = {}
    for line in lines:
        found = re.fullmatch(r"scan chain (\d+): (\d+) cycles traced, marker (?:back after (\d+)|not back), "
                             r"(\d+) of \d+ bits wrong", line)
        if not found or found.group(1) in chains:
            raise Unread(f"scan chain line not understood in {path}: {line}")
        chains[found.group(1)] = found.groups()[1:]
    expected = re.search(r"^scan shift check: PASS \((\d+) chains", text, re.M)
    if expected and int(expected.group(1)) != len(chains):
        raise Unread(f"{path} gives {len(chains)} scan chain lines for {expected.group(1)} chains")

    proven = [int(traced) for traced, marker, wrong in chains.values() if marker == traced and wrong == "0"]
    unproven = [f"chain {chain}" for chain, (traced, marker, wrong) in chains.items()
                if marker != traced or wrong != "0"]
    wrong = sum(int(bits) for _, _, bits in chains.values())
    if len(proven) == len(chains):
        figure = f"{len(chains)} chains of {min(proven)} to {max(proven)} registers, {wrong} bits wrong"
    elif proven:
        figure = (f"{len(proven)} of {len(chains)} chains proven, of {min(proven)} to {max(proven)} registers, "
                  f"{wrong} bits wrong")
    else:
        figure = f"0 of {len(chains)} chains proven, {wrong} bits wrong"
    if unproven:
        passed = False
        failed = "; ".join(filter(None, [failed, f"{', '.join(unproven)} not proven at the traced length"]))
    return figure, passed, failed


# "reset: 60 core cycles checked, run: 256, cycles with an unknown output: 0"
def four_state(inputs, path):
    _, passed, failed = logged_verdict(inputs, path, r"^four-state reset check: (?P<verdict>\w+)")
    found = re.search(r"^reset: (\d+) core cycles checked, .*cycles with an unknown output: (\d+)$",
                      inputs.text(path), re.M)
    if not found:
        raise Unread(f"no reset line in {path}")
    return f"{found.group(2)} of {found.group(1)} cycles with an unknown output", passed, failed


# The floorplan check of the final DEF keeps its output beside the DEF.
def keepout(inputs, path):
    found = None
    verdict = None
    for line in inputs.text(path).splitlines():
        match = re.match(r"check_top_floorplan: keep-out \[[^\]]*\]: (.*)", line)
        if match:
            found = match.group(1)
        match = re.match(r"check_top_floorplan: (PASS|FAIL)", line)
        if match:
            verdict = match.group(1)
    if found is None or verdict is None:
        raise Unread(f"the floorplan check in {path} gave no keep-out line or verdict")
    return found, verdict == "PASS", None if verdict == "PASS" else "the floorplan check of the final DEF failed"


# One line per constraint set and corner, ending in pass or the findings
def capture_timing(inputs, path, corners):
    lines = [line for line in inputs.text(path).splitlines() if line.strip()]
    figures = []
    failed = []
    for corner in corners:
        for mode in ("func", "capture"):
            found = [line for line in lines if line.startswith(f"{mode} {corner} ")]
            if len(found) != 1:
                raise Unread(f"{len(found)} lines for {mode} {corner} in {path}")
            if not found[0].endswith(" pass"):
                failed.append(f"{mode} {corner}")
            if mode == "capture":
                setup = re.search(r" setup_wns (-?[0-9.]+)", found[0])
                hold = re.search(r" hold_wns (-?[0-9.]+)", found[0])
                if not setup or not hold:
                    raise Unread(f"no slack on the capture {corner} line of {path}")
                figures.append(f"{corner.split('_')[0]} {float(setup.group(1)):+.3f} / {float(hold.group(1)):+.3f} ns")
    return ", ".join(figures), not failed, ", ".join(failed) or None


# Group lines "MODE CORNER GROUP pins N worst S ns at PIN, limit L ns, ..., within" and
# one verdict line per session, "MODE CORNER pass" or "MODE CORNER FAIL findings". The
# figures are held to the limit here as well, so a session run with another limit fails.
SRAM_SLEW_LINE = re.compile(r"^(\S+) (\S+) (\S+)\s+pins\s+(\d+) worst ([\d.]+) ns at (\S+), limit ([\d.]+) ns, .*, "
                            r"(within|OVER on \d+ pins)$")


def sram_slew(inputs, path, modes, corners, groups, limit):
    worst = {}
    verdicts = {}
    for count, line in enumerate(inputs.text(path).splitlines(), 1):
        found = SRAM_SLEW_LINE.match(line)
        tokens = line.split()
        if found:
            mode, corner, group = found.group(1, 2, 3)
            if (mode, corner, group) in worst:
                raise Unread(f"{path}: {mode} {corner} {group} stands twice")
            if number(found.group(7), f"{path}:{count}: limit") != limit:
                raise Unread(f"{path}:{count}: the check ran with a limit of {found.group(7)} ns, not {limit:g}")
            worst[(mode, corner, group)] = (number(found.group(5), f"{path}:{count}: worst"), found.group(6))
        elif len(tokens) >= 3 and tokens[2] in ("pass", "FAIL"):
            if tokens[2] == "pass" and len(tokens) > 3:
                raise Unread(f"{path}:{count}: line not understood")
            verdicts[(tokens[0], tokens[1])] = " ".join(tokens[2:])
        else:
            raise Unread(f"{path}:{count}: line not understood")
    failed = []
    highest = None
    for mode in modes:
        for corner in corners:
            if (mode, corner) not in verdicts:
                raise Unread(f"no {mode} {corner} verdict in {path}")
            if verdicts[(mode, corner)] != "pass":
                failed.append(f"{mode} {corner}: {verdicts[(mode, corner)]}")
            for group in groups:
                if (mode, corner, group) not in worst:
                    if verdicts[(mode, corner)] == "pass":
                        raise Unread(f"no {mode} {corner} {group} line in {path}")
                    continue
                slew, pin = worst[(mode, corner, group)]
                if slew > limit:
                    failed.append(f"{mode} {corner}: {pin} at {slew:.3f} ns")
                if highest is None or slew > highest[0]:
                    highest = (slew, pin, mode, corner)
    if highest is None:
        raise Unread("; ".join(failed) or f"no group line in {path}")
    slew, pin, mode, corner = highest
    figure = f"{slew:.3f} ns at {pin} ({mode} {corner})"
    return figure, not failed, "; ".join(dict.fromkeys(failed)) or None


# The verdict from the step's log, the widest port difference from the check's summary:
# "... hit setup view 2.812 flat 2.790 difference 0.190 at hit_data[125] rise, 516 transitions at 258 of 258 ports"
def view_check(inputs, log, summary):
    _, passed, failed = logged_verdict(inputs, log, r"^view check: (?P<verdict>\w+)")
    groups = re.findall(r" (?:setup|hold) .* difference\s+(-?[0-9.]+) at .*, (\d+) transitions at ",
                        inputs.text(summary))
    if not groups:
        raise Unread(f"no group differences in {summary}")
    widest = max(float(difference) for difference, _ in groups)
    transitions = sum(int(count) for _, count in groups)
    return (f"{transitions} port transitions in {len(groups)} group checks, widest difference {widest:.3f} ns",
            passed, failed)


# The plan is a source file, so its age is not held against the run.
def spare_target(inputs, plan):
    try:
        data = json.loads(inputs.text(plan, output=False))
    except json.JSONDecodeError as error:
        raise Unread(f"{plan} is not JSON: {error}")
    reach = table_of(data, "reach_um", plan)
    if not isinstance(reach, dict) or not reach:
        raise Unread(f"reach_um of {plan} is no table of types")
    distances = sorted(number(value, f"reach_um of {master} in {plan}") for master, value in reach.items())
    span = f"{distances[0]:g} um" if distances[0] == distances[-1] else f"{distances[0]:g} to {distances[-1]:g} um"
    return f"as planned, inputs tied, every register within each type's reach ({span})"


# The check gives the reach without judging it after a change has used spares;
# such a line reads NOT JUDGED, never PASS.
def spares(inputs, path):
    figure, passed, failed = logged_verdict(inputs, path, r"^spare check: (?P<verdict>\w+).*$",
                                            r"^spare summary: (?P<figure>.*)$")
    found = re.search(r"^spare reach: (judged|not judged)\b(.*)$", inputs.text(path), re.M)
    if not found:
        raise Unread(f"no spare reach line in {path}")
    if found.group(1) == "not judged" and passed:
        return figure, None, f"reach not judged by the check ({found.group(2).strip(' ,')})"
    return figure, passed, failed


def handshake(inputs, prefix, tasks):
    figures = []
    for task in tasks:
        words = inputs.text(f"{prefix}_{task}/status").split()
        if not words:
            raise Unread(f"{prefix}_{task}/status is empty")
        figures.append(f"{task} {words[0]}")
    passed = all(figure.endswith(" PASS") for figure in figures)
    return ", ".join(figures), passed, None if passed else "a proof task did not pass"


def proof_status(inputs, path):
    words = inputs.text(path).split()
    if not words:
        raise Unread(f"{path} is empty")
    return words[0], words[0] == "PASS", None if words[0] == "PASS" else "the proof did not pass"


def standard_cell_power(inputs, top_run, top_name, partition_run, limit):
    # The reports are read here first, so that one from an earlier run fails.
    report(inputs, top_run, top_name)
    report(inputs, partition_run, "sector_finder")
    inputs.text(top_run / "power" / "instances.tsv")
    try:
        total, _ = power_budget.budget(top_run, top_name, partition_run, "sector_finder")
    except power_budget.Unread as error:
        raise Unread(str(error))
    passed = total <= float(limit)
    return f"{total:.2f} mW", passed, None if passed else f"standard cells take {total:.2f} mW"


def top_label(args):
    return f" ({args.label})" if args.label else ""


def criteria(args, inputs):
    # A changed top's checks lie in a folder of their own, beside the base's build.
    build = args.checks or args.build
    logs = args.logs or args.build / "signoff_logs"
    prefix = args.log_prefix
    partition_run = args.build / "signoff" / "sector_finder_full"
    top_run = args.top_run or args.build / "signoff" / "track_core_full"
    top_name = args.top_name
    partition_limits = PROJECT / "signoff" / "sector_finder.limits.toml"
    top_limits = PROJECT / "signoff" / "track_core.limits.toml"
    flat = build / "flat_timing" / "summary.txt"
    rows = []

    def add(criterion, target, read):
        rows.append((criterion, target, read))

    # An empty list from make would drop its criteria without a trace.
    for option in ("flat_modes", "flat_corners", "insertion_corners", "four_state_levels", "sram_slew_groups"):
        if not getattr(args, option).split():
            add(f"--{option.replace('_', '-')}", "-", lambda option=option: unreadable(Unread("empty list given")))

    # sign-off verdicts
    add("Partition sign-off", "SIGNOFF PASS", lambda: signoff_verdict(inputs, partition_run, "sector_finder"))
    add(f"Top sign-off{top_label(args)}", "SIGNOFF PASS", lambda: signoff_verdict(inputs, top_run, top_name))

    # flat timing, every mode and corner
    for mode in args.flat_modes.split():
        for corner in args.flat_corners.split():
            for kind in ("setup", "hold"):
                add(f"Flat timing, {kind} slack, {mode} {corner}", ">= 0 ns",
                    lambda mode=mode, corner=corner, kind=kind: flat_figure(
                        inputs, flat, mode, corner, f"{kind}_wns", lambda value: f"{value:+.3f} ns",
                        lambda value: value >= 0))

    # clock tree, measured in the mode that runs on the PLL
    for corner in args.flat_corners.split():
        add(f"Feedback tap against the hit port registers, {corner}", f"within {args.feedback_limit} ns",
            lambda corner=corner: flat_figure(inputs, flat, CLOCK_MODE, corner, "feedback_offset_ns",
                                              lambda value: f"{value:+.3f} ns",
                                              lambda value: abs(value) <= float(args.feedback_limit)))
    for corner in args.insertion_corners.split():
        add(f"Clock insertion from the PLL output, {corner}", f"<= {args.insertion_limit} ns",
            lambda corner=corner: flat_figure(inputs, flat, CLOCK_MODE, corner, "insertion_ns",
                                              lambda value: f"{value:.3f} ns",
                                              lambda value: value <= float(args.insertion_limit)))
    for corner in args.insertion_corners.split():
        add(f"PLL output to a partition clock pin, latest, {corner}", f"<= {args.partition_pin_limit} ns",
            lambda corner=corner: flat_figure(inputs, flat, CLOCK_MODE, corner, "partition_pin_ns",
                                              lambda value: f"{value:.3f} ns",
                                              lambda value: value <= float(args.partition_pin_limit)))
        add(f"Partition's own tree, latest, {corner}", f"<= {args.partition_tree_limit} ns",
            lambda corner=corner: flat_figure(inputs, flat, CLOCK_MODE, corner, "partition_tree_ns",
                                              lambda value: f"{value:.3f} ns",
                                              lambda value: value <= float(args.partition_tree_limit)))
    for corner in args.flat_corners.split():
        add(f"Skew over the flat design, {corner}", f"<= {args.skew_limit} ns",
            lambda corner=corner: flat_figure(inputs, flat, CLOCK_MODE, corner, "skew_ns",
                                              lambda value: f"{value:.3f} ns",
                                              lambda value: value <= float(args.skew_limit)))

    # clock tree slew at every mode and corner
    clock_slew_summary = build / "clock_slew" / "summary.txt"
    for level, label in (("flat", "top with its partitions, flat"), ("partition", "partition alone")):
        sessions = lambda level=level: clock_slew_sessions(inputs, clock_slew_summary, level,
                                                           args.flat_modes.split(), args.flat_corners.split())
        add(f"Clock tree slew, {label}", lambda sessions=sessions: clock_slew_limit(sessions()),
            lambda sessions=sessions: clock_slew(sessions()))

    # layout
    add("PLL keep-out", "no cell, core signal or core grid",
        lambda: keepout(inputs, (args.top_final or args.build / "track_core" / "final") / "track_core.floorplan_check.txt"))
    add("PLL supply IR drop", lambda: limit(inputs, top_limits, "ir_drop_pct"),
        lambda: ir_drop(inputs, top_run, top_name, PLL_SUPPLIES))
    add("Static IR drop, top", lambda: limit(inputs, top_limits, "ir_drop_pct"),
        lambda: ir_drop(inputs, top_run, top_name, CORE_SUPPLIES))
    add("Static IR drop, partition", lambda: limit(inputs, partition_limits, "ir_drop_pct"),
        lambda: ir_drop(inputs, partition_run, "sector_finder", CORE_SUPPLIES))

    # power of the standard cells at both levels, on the sign-off workload
    add("Standard-cell power, top's own cells and four partitions, tt", f"<= {args.power_limit} mW",
        lambda: standard_cell_power(inputs, top_run, top_name, partition_run, args.power_limit))

    # goals of the specification's limits
    for limits, run, name in ((top_limits, top_run, top_name), (partition_limits, partition_run, "sector_finder")):
        try:
            goals = inputs.toml(limits).get("goal", [])
        except Unread as error:
            add(f"Goals of {name}", "-", lambda error=error: unreadable(error))
            continue
        for entry in goals:
            label, unit = GOALS.get(entry.get("figure"), (f"{name} {entry.get('figure')}", ""))
            add(label, lambda entry=entry, unit=unit: goal_target(entry, unit),
                lambda entry=entry, unit=unit, run=run, name=name: goal(inputs, run, name, entry.get("figure"), unit))

    # the project's own checks
    add("Scan shift through every chain", "every chain, 0 bits wrong",
        lambda: scan_shift(inputs, build / "scan_shift" / "scan_shift.log"))
    for level in args.four_state_levels.split():
        add(f"Four-state reset check, {level}", "0 cycles with an unknown output",
            lambda level=level: four_state(inputs, build / "four_state" / f"{level}.log"))
    add("SRAM register check", "chip selects alone reset",
        lambda: logged_verdict(inputs, logs / f"{prefix}sram_registers.log",
                               r"^(?P<verdict>PASS|FAIL): (?P<figure>[^;]*)"))
    for level in args.spare_levels.split():
        add(f"Spare cells, {level}", lambda level=level: spare_target(inputs, PROJECT / "flow" / level / "spares.json"),
            lambda level=level: spares(inputs, build / "spares" / f"{level}.txt"))
    add("Slew at the SRAM data, address, control and clock pins, every mode and corner",
        f"<= {args.sram_slew_limit:.3f} ns",
        lambda: sram_slew(inputs, build / "sram_slew" / "summary.txt", args.flat_modes.split(),
                          args.flat_corners.split(), args.sram_slew_groups.split(), args.sram_slew_limit))
    add("Scan capture timing", "setup and hold met, tree after the mux as in func",
        lambda: capture_timing(inputs, build / "capture_timing" / "summary.txt", args.flat_corners.split()))
    add("Chip-level timing of the hand-off views", "every port within the flat run's tolerance",
        lambda: view_check(inputs, logs / f"{prefix}view_check.log", build / "view_check" / "summary.txt"))
    add("Handshake proof", "prove and cover PASS",
        lambda: handshake(inputs, args.build / "formal" / "reg_port", ("prove", "cover")))
    add("Mask gate mutant equivalence proof", "PASS",
        lambda: proof_status(inputs, args.build / "formal" / "mask_gate_mutant" / "status"))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=pathlib.Path, required=True, help="build folder of make signoff")
    parser.add_argument("--logs", type=pathlib.Path, help="step logs of make signoff (default BUILD/signoff_logs)")
    parser.add_argument("--output", type=pathlib.Path, help="copy of the table (default BUILD/exit_summary.txt)")
    parser.add_argument("--since", type=pathlib.Path, help="an input older than this file fails as stale")
    parser.add_argument("--flat-modes", required=True)
    parser.add_argument("--flat-corners", required=True)
    parser.add_argument("--insertion-corners", required=True, help="corners that the insertion limit applies to")
    parser.add_argument("--four-state-levels", required=True)
    parser.add_argument("--feedback-limit", required=True, help="ns")
    parser.add_argument("--insertion-limit", required=True, help="ns")
    parser.add_argument("--partition-pin-limit", required=True, help="ns")
    parser.add_argument("--partition-tree-limit", required=True, help="ns")
    parser.add_argument("--skew-limit", required=True, help="ns")
    parser.add_argument("--checks", type=pathlib.Path, help="folder of the top's own checks (default BUILD)")
    parser.add_argument("--top-run", type=pathlib.Path, help="the top's sign-off run (default BUILD/signoff/track_core_full)")
    parser.add_argument("--top-name", default="track_core", help="the top's sign-off configuration name")
    parser.add_argument("--top-final", type=pathlib.Path, help="the top's final layout folder")
    parser.add_argument("--log-prefix", default="", help="prefix of the top's step logs in make signoff's logs")
    parser.add_argument("--spare-levels", default="sector_finder track_core", help="spare reports under CHECKS/spares")
    parser.add_argument("--power-limit", required=True, help="standard-cell power target, mW")
    parser.add_argument("--sram-slew-limit", type=float, required=True, help="slew limit at the SRAM pins, ns")
    parser.add_argument("--sram-slew-groups", required=True, help="SRAM pin groups that the slew check measures")
    parser.add_argument("--label", default="", help="name of a changed top, given with its sign-off verdict")
    args = parser.parse_args()
    output = args.output or args.build / "exit_summary.txt"
    inputs = Inputs(args.since)

    table = []
    reasons = []
    unjudged = []
    for criterion, target, read in criteria(args, inputs):
        figure, passed, reason = "-", False, None
        try:
            if callable(target):
                target = target()
        except Unread as error:
            target, reason = "-", str(error)
        except Exception as error:
            target, reason = "-", f"target not understood ({type(error).__name__}: {error})"
        try:
            figure, passed, why = read()
            if passed is None and reason is None:
                table.append((criterion, figure, target, "NOT JUDGED"))
                unjudged.append(f"{criterion}: {why}")
                continue
            reason = reason or why
            passed = passed and reason is None
        except Unread as error:
            reason = reason or str(error)
        except Exception as error:
            reason = reason or f"not understood ({type(error).__name__}: {error})"
        table.append((criterion, figure, target, "PASS" if passed else "FAIL"))
        if not passed:
            reasons.append(f"{criterion}: {reason or 'no reason given'}")

    header = ("Criterion", "Figure", "Target", "Verdict")
    widths = [max(len(row[column]) for row in [header] + table) for column in range(4)]
    lines = [f"Exit criteria of track_core{top_label(args)} from {args.checks or args.build}", ""]
    for row in [header] + table:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    failed = len(reasons)
    if reasons:
        lines += ["", "Failed:"] + [f"  {reason}" for reason in reasons]
    if unjudged:
        lines += ["", "Given without a verdict:"] + [f"  {reason}" for reason in unjudged]
    # A criterion that no check judged is not met, so it keeps the summary from passing.
    verdict = "FAIL" if failed else "NOT JUDGED" if unjudged else "PASS"
    passing = len(table) - failed - len(unjudged)
    lines += ["", f"exit summary: {verdict}, {passing} of {len(table)} criteria pass"
                  + (f", {len(unjudged)} not judged" if unjudged else "")]
    text = "\n".join(lines) + "\n"

    print(text, end="")
    try:
        output.parent.mkdir(parents=True, exist_ok=True)
        output.write_text(text)
    except OSError as error:
        sys.exit(f"exit summary: FAIL, cannot write {output}: {error.strerror}")
    sys.exit(1 if failed or unjudged else 0)


if __name__ == "__main__":
    main()
