#!/usr/bin/env python3
"""Mutants of SECTOR_OFF's own RTL lines, their proofs and their summary."""
import argparse
import json
import os
import shutil
import subprocess
import sys

# Code lines that taking SECTOR_OFF into the RTL added, per file. Each must be
# found in rtl/ and must be changed by at least one mutant below.
NEW_LINES = [
    ("core_crossing.sv", "  input  logic [SECTORS-1:0]    sector_off,\n"),
    ("core_crossing.sv", "  output logic [SECTORS-1:0][COUNT_BITS-1:0] min_layers,\n"),
    ("core_crossing.sv", "  logic [SECTORS-1:0]    token_sector_off;\n"),
    ("core_crossing.sv", "      token_sector_off <= '0;\n"),
    ("core_crossing.sv", "      token_sector_off <= sector_off;\n"),
    ("core_crossing.sv", "  for (genvar sector = 0; sector < SECTORS; sector++) begin : g_min_layers\n"),
    ("core_crossing.sv", "    always_ff @(posedge clk or negedge rst_n) begin\n"),
    ("core_crossing.sv", "      if (!rst_n) begin\n"),
    ("core_crossing.sv", "        min_layers[sector] <= MIN_LAYERS_RESET;\n"),
    ("core_crossing.sv", "      end else if (token_line[MIN_LAYERS_TAP]) begin\n"),
    ("core_crossing.sv", "        min_layers[sector] <= token_sector_off[sector] ? '1 : token_min_layers;\n"),
    ("core_registers.sv", "  output logic [SECTORS-1:0]    sector_off,\n"),
    ("core_registers.sv", "      ADDR_CONTROL: read_value = {16'd0, sector_off, min_layers, active_set, 1'b0, enable};\n"),
    ("core_registers.sv", "      sector_off <= '0;\n"),
    ("core_registers.sv", "        sector_off <= reg_wdata[15:12];\n"),
    ("track_core.sv", "  logic [SECTORS-1:0][COUNT_BITS-1:0]     min_layers;\n"),
    ("track_core.sv", "  logic [SECTORS-1:0]                     sector_off;\n"),
    ("track_core.sv", "    .sector_off         (sector_off),\n"),
    ("track_core.sv", "    .min_layers    (min_layers[0]),\n"),
    ("track_core.sv", "    .min_layers    (min_layers[1]),\n"),
    ("track_core.sv", "    .min_layers    (min_layers[2]),\n"),
    ("track_core.sv", "    .min_layers    (min_layers[3]),\n"),
    ("track_core.sv", "    .sector_off       (sector_off),\n"),
    ("track_pkg.sv", "  localparam logic [31:0] ID_VALUE = {16'h5443, 8'h03, 8'(SEEDS)};\n"),
]

TOKEN_DECLARATION = "  logic [SECTORS-1:0]    token_sector_off;\n"
TOKEN_RESET = "      token_sector_off <= '0;\n"
TOKEN_TAKE = "      token_sector_off <= sector_off;\n"
TOKEN_ASSIGN = "  assign token = token_line[0];\n"
LIMIT_BLOCK = ("  for (genvar sector = 0; sector < SECTORS; sector++) begin : g_min_layers\n"
               "    always_ff @(posedge clk or negedge rst_n) begin\n"
               "      if (!rst_n) begin\n")
LIMIT_TAKE = "        min_layers[sector] <= token_sector_off[sector] ? '1 : token_min_layers;\n"
CONTROL_READ = "{16'd0, sector_off, min_layers"
CONTROL_RESET = "      sector_off <= '0;\n"
CONTROL_WRITE = "        sector_off <= reg_wdata[15:12];\n"
CROSSING_WIRE = "    .sector_off         (sector_off),\n"
REGISTERS_WIRE = "    .sector_off       (sector_off),\n"
MERGER_GUARD = "  assign offered = output_active ? cand_valid : '0;\n"

# Proof of a mutant of core_crossing: the crossing control against the mutant
# on the same inputs from reset, every output equal, the minimum counts where a
# partition takes them (formal/crossing_mutant_check.sv).
CROSSING_PROOF = "crossing"

# name, file, edits (old text, new text), reason where the mutant is expected
# to survive, and the proof that decides it (or None)
MUTANTS = [
    ("c01_port_sector3_lost", "core_crossing.sv",
     [("  input  logic [SECTORS-1:0]    sector_off,\n", "  input  logic [SECTORS-2:0]    sector_off,\n")], None, None),
    ("c02_limit_port_narrow", "core_crossing.sv",
     [("  output logic [SECTORS-1:0][COUNT_BITS-1:0] min_layers,\n",
       "  output logic [SECTORS-1:0][COUNT_BITS-2:0] min_layers,\n")], None, None),
    ("c03_copy_sector3_lost", "core_crossing.sv",
     [(TOKEN_DECLARATION, "  logic [SECTORS-2:0]    token_sector_off;\n")], None, None),
    ("c04_copy_reset_value", "core_crossing.sv", [(TOKEN_RESET, "      token_sector_off <= 4'b0001;\n")],
     "Every token loads the copy before any crossing reads it, so its reset value reaches no output.",
     CROSSING_PROOF),
    ("c05_one_edge_early", "core_crossing.sv",
     [(TOKEN_DECLARATION, TOKEN_DECLARATION + "  logic [SECTORS-1:0]    sector_off_early;\n"
       "  always_ff @(posedge clk) sector_off_early <= sector_off;\n"),
      (TOKEN_TAKE, "      token_sector_off <= sector_off_early;\n")], None, None),
    ("c06_one_edge_late", "core_crossing.sv",
     [(TOKEN_RESET, ""), (TOKEN_TAKE, ""),
      (TOKEN_ASSIGN, TOKEN_ASSIGN + "  always_ff @(posedge clk or negedge rst_n) begin\n"
       "    if (!rst_n) token_sector_off <= '0;\n    else if (token_line[0]) token_sector_off <= sector_off;\n  end\n")],
     None, None),
    ("c07_copy_bit2_stuck0", "core_crossing.sv", [(TOKEN_TAKE, "      token_sector_off <= sector_off & 4'b1011;\n")],
     None, None),
    ("c08_limit_sector3_undriven", "core_crossing.sv",
     [("sector < SECTORS; sector++) begin : g_min_layers", "sector < SECTORS - 1; sector++) begin : g_min_layers")],
     None, None),
    ("c09_limit_reset_synchronous", "core_crossing.sv",
     [(LIMIT_BLOCK, LIMIT_BLOCK.replace("@(posedge clk or negedge rst_n)", "@(posedge clk)"))],
     "The partitions take the minimum counts only after a token has loaded them, so the reset's timing "
     "reaches no output.", CROSSING_PROOF),
    ("c10_limit_reset_inverted", "core_crossing.sv", [(LIMIT_BLOCK, LIMIT_BLOCK.replace("(!rst_n)", "(rst_n)"))],
     None, None),
    ("c11_limit_reset_value", "core_crossing.sv",
     [("        min_layers[sector] <= MIN_LAYERS_RESET;\n", "        min_layers[sector] <= '1;\n")],
     "The partitions take the minimum counts only after a token has loaded them, so the reset value "
     "reaches no output.", CROSSING_PROOF),
    ("c12_limit_one_edge_late", "core_crossing.sv",
     [("end else if (token_line[MIN_LAYERS_TAP]) begin", "end else if (token_line[MIN_LAYERS_TAP + 1]) begin")],
     None, None),
    ("c13_limit_switch_inverted", "core_crossing.sv",
     [(LIMIT_TAKE, "        min_layers[sector] <= token_sector_off[sector] ? token_min_layers : '1;\n")], None, None),
    ("c14_limit_off_value_8", "core_crossing.sv",
     [(LIMIT_TAKE, "        min_layers[sector] <= token_sector_off[sector] ? 4'd8 : token_min_layers;\n")], None, None),
    ("c15_limit_sector0_for_all", "core_crossing.sv",
     [(LIMIT_TAKE, "        min_layers[sector] <= token_sector_off[0] ? '1 : token_min_layers;\n")], None, None),
    ("r01_port_sector3_lost", "core_registers.sv",
     [("  output logic [SECTORS-1:0]    sector_off,\n", "  output logic [SECTORS-2:0]    sector_off,\n")], None, None),
    ("r02_readback_bit14_stuck0", "core_registers.sv",
     [(CONTROL_READ, "{16'd0, sector_off & 4'b1011, min_layers")], None, None),
    ("r03_readback_bit16_stuck1", "core_registers.sv",
     [(CONTROL_READ, "{15'd0, 1'b1, sector_off, min_layers")], None, None),
    ("r04_reset_lost", "core_registers.sv", [(CONTROL_RESET, "")], None, None),
    ("r05_reset_value", "core_registers.sv", [(CONTROL_RESET, "      sector_off <= 4'b0001;\n")], None, None),
    ("r06_write_bit13_stuck0", "core_registers.sv",
     [(CONTROL_WRITE, "        sector_off <= reg_wdata[15:12] & 4'b1101;\n")], None, None),
    ("r07_write_any_address", "core_registers.sv",
     [(CONTROL_WRITE + "      end\n", "      end\n      if (register_write) sector_off <= reg_wdata[15:12];\n")],
     None, None),
    ("t01_limits_narrow", "track_core.sv",
     [("  logic [SECTORS-1:0][COUNT_BITS-1:0]     min_layers;\n",
       "  logic [SECTORS-1:0][COUNT_BITS-2:0]     min_layers;\n")], None, None),
    ("t02_setting_sector3_lost", "track_core.sv",
     [("  logic [SECTORS-1:0]                     sector_off;\n",
       "  logic [SECTORS-2:0]                     sector_off;\n")], None, None),
    ("t03_crossing_wiring_reversed", "track_core.sv",
     [(CROSSING_WIRE, "    .sector_off         ({sector_off[0], sector_off[1], sector_off[2], sector_off[3]}),\n")],
     None, None),
    ("t04_crossing_wiring_open", "track_core.sv", [(CROSSING_WIRE, "    .sector_off         ('0),\n")], None, None),
    ("t05_sector0_takes_limit1", "track_core.sv",
     [("    .min_layers    (min_layers[0]),\n", "    .min_layers    (min_layers[1]),\n")], None, None),
    ("t06_sector1_takes_limit0", "track_core.sv",
     [("    .min_layers    (min_layers[1]),\n", "    .min_layers    (min_layers[0]),\n")], None, None),
    ("t07_sector2_takes_limit3", "track_core.sv",
     [("    .min_layers    (min_layers[2]),\n", "    .min_layers    (min_layers[3]),\n")], None, None),
    ("t08_sector3_takes_limit2", "track_core.sv",
     [("    .min_layers    (min_layers[3]),\n", "    .min_layers    (min_layers[2]),\n")], None, None),
    ("t09_registers_wiring_open", "track_core.sv", [(REGISTERS_WIRE, "    .sector_off       (),\n")], None, None),
    ("p01_id_revision_2", "track_pkg.sv", [("8'h03, 8'(SEEDS)", "8'h02, 8'(SEEDS)")], None, None),
    ("m01_merger_guard_stuck1", "core_merger.sv", [(MERGER_GUARD, "  assign offered = cand_valid;\n")],
     "Release 1.2's line, the survivor of release 1.3's mutants: the partitions set cand_valid only in "
     "their candidate cycles, which the merger's output cycles match, so the guard is believed to change "
     "no output. The partitions' fabric is too large for the proof here, so this is not proved.", None),
]
UNMUTATED = "unmutated"


def build_path(path, build):
    return os.path.join(build, path[len("build/"):]) if path.startswith("build/") else path


def check_lines(rtl):
    """Every new line is in rtl/ and has a mutant; every mutant's text is there once."""
    problems = []
    texts = {}
    for module in sorted({module for module, _ in NEW_LINES} | {module for _, module, *_ in MUTANTS}):
        with open(os.path.join(rtl, module)) as file:
            texts[module] = file.read()
    for module, line in NEW_LINES:
        if line not in texts[module]:
            problems.append(f"new line of {module} no longer found: {line.strip()}")
        elif not any(module == mutant_module and any((line in old and line not in new) or (old in line and old != new)
                                                     for old, new in edits)
                     for _, mutant_module, edits, *_ in MUTANTS):
            problems.append(f"new line of {module} has no mutant: {line.strip()}")
    for name, module, edits, *_ in MUTANTS:
        for old, _ in edits:
            if texts[module].count(old) != 1:
                problems.append(f"{name}: text found {texts[module].count(old)} times in {module}, not once: "
                                f"{old.strip()[:60]}")
    return problems


def make_copies(args):
    problems = check_lines(args.rtl)
    if problems:
        print("\n".join(f"rtl-mutants: {problem}" for problem in problems))
        sys.exit(f"rtl-mutants: {len(problems)} problems with the mutant list")
    with open(args.design) as file:
        design = json.load(file)
    bench = design["bench"]
    rtl = os.path.realpath(args.rtl)
    names = []
    for path in design["files"]:
        path = build_path(path, args.build)
        if os.path.realpath(os.path.dirname(path)) != rtl:
            sys.exit(f"rtl-mutants: {path} is not in {args.rtl}")
        names.append(os.path.basename(path))
    bench_files = [build_path(path, args.build) for path in bench["files"]]

    os.makedirs(args.output, exist_ok=True)
    for name, module, edits, _, _ in [(UNMUTATED, None, [], None, None)] + MUTANTS:
        folder = os.path.join(args.output, name)
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree(args.rtl, os.path.join(folder, "rtl"))
        if module:
            path = os.path.join(folder, "rtl", module)
            with open(path) as file:
                text = file.read()
            for old, new in edits:
                text = text.replace(old, new)
            with open(path, "w") as file:
                file.write(text)
        with open(os.path.join(folder, "sources.txt"), "w") as file:
            file.write("\n".join([os.path.join(folder, "rtl", base) for base in names] + bench_files) + "\n")

    with open(os.path.join(args.output, "names.txt"), "w") as file:
        file.write("\n".join(name for name, *_ in MUTANTS) + "\n")
    with open(os.path.join(args.output, "include.txt"), "w") as file:
        file.write("\n".join(build_path(path, args.build) for path in bench["inc"]) + "\n")
    with open(os.path.join(args.output, "plusargs.txt"), "w") as file:
        period = design["clocks"][0]["period_ns"]
        file.write("\n".join(f"{plusargs} +period_ns={period}" for plusargs in bench["plusargs"]) + "\n")
    print(f"rtl-mutants: {len(NEW_LINES)} new lines, {len(MUTANTS)} mutants and the unmutated copy in {args.output}")


# The crossing control and its mutant, module renamed, proved equal at the outputs
PROOF_SBY = """[options]
mode prove

[engines]
abc pdr

[script]
read_slang --top crossing_mutant_check track_pkg.sv core_crossing.sv core_crossing_mutant.sv crossing_mutant_check.sv
prep -top crossing_mutant_check
async2sync

[files]
{rtl}/track_pkg.sv
{rtl}/core_crossing.sv
core_crossing_mutant.sv
{check}
"""


def prove(args):
    """Run each listed proof; a mutant named with --expect-fail must be refuted."""
    status = 0
    wanted = [(name, module) for name, module, _, _, proof in MUTANTS if proof == CROSSING_PROOF]
    wanted += [(name, "core_crossing.sv") for name in args.expect_fail]
    for name, module in wanted:
        folder = os.path.join(args.runs, name, "proof")
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        with open(os.path.join(args.runs, name, "rtl", module)) as file:
            text = file.read()
        with open(os.path.join(folder, "core_crossing_mutant.sv"), "w") as file:
            file.write(text.replace("module core_crossing", "module core_crossing_mutant", 1))
        with open(os.path.join(folder, "check.sby"), "w") as file:
            file.write(PROOF_SBY.format(rtl=os.path.realpath(args.rtl), check=os.path.realpath(args.check)))
        try:
            run = subprocess.run(["sby", "-f", "check.sby"], cwd=folder, capture_output=True, text=True,
                                 timeout=args.seconds)
            lines = run.stdout.strip().splitlines()
            verdict = "proved" if run.returncode == 0 and lines and "DONE (PASS" in lines[-1] else \
                "refuted" if lines and "DONE (FAIL" in lines[-1] else "undecided"
        except subprocess.TimeoutExpired:
            verdict = "undecided"
        with open(os.path.join(args.runs, name, "proof.txt"), "w") as file:
            file.write(verdict + "\n")
        expected = "refuted" if name in args.expect_fail else "proved"
        print(f"rtl-mutants: {name}: {verdict}" + ("" if verdict == expected else f", expected {expected}"))
        if verdict != expected:
            status = 1
    return status


def judge(log):
    """One run's verdict: pass, fail, timeout, crash, or error for a run that tells nothing."""
    try:
        with open(log + ".end") as file:
            end = file.read().strip()
        with open(log, errors="replace") as file:
            lines = [line.rstrip() for line in file if line.strip()]
    except OSError:
        return "error"
    if end in ("timeout", "crash"):
        return end
    if end == "error":
        return "fail"
    if end != "ran":
        return "error"
    if any(line.startswith("BENCH FAIL") for line in lines) or not lines or lines[-1] != "BENCH PASS":
        return "fail"
    return "pass"


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split() if not word.startswith("+period_ns="))


def proof_verdict(runs, name):
    try:
        with open(os.path.join(runs, name, "proof.txt")) as file:
            return file.read().strip()
    except OSError:
        return "missing"


def summarize(args):
    with open(os.path.join(args.runs, "plusargs.txt")) as file:
        runs = [line.strip() for line in file if line.strip()]
    rows = []
    problems = []
    for name, _, _, reason, proof in [(UNMUTATED, None, None, None, None)] + MUTANTS:
        failed = ""
        made = 0
        for index, plusargs in enumerate(runs, 1):
            verdict = judge(os.path.join(args.runs, name, "runs", f"{index}.log"))
            made = index
            if verdict != "pass":
                failed = run_name(plusargs) + ("" if verdict == "fail" else f" ({verdict})")
                break
        if name == UNMUTATED:
            outcome = "passes" if not failed else "FAILS"
        elif failed.endswith("(error)") or failed.endswith("(refused)"):
            outcome = "no result"
        elif failed:
            outcome = "caught" if reason is None else "LISTED SURVIVOR CAUGHT"
        elif reason is None:
            outcome = "survived"
        elif proof:
            proved = proof_verdict(args.runs, name)
            outcome = "proved equivalent" if proved == "proved" else f"proof {proved}"
        else:
            outcome = "listed, unproved"
        if outcome not in ("passes", "caught", "proved equivalent", "listed, unproved"):
            problems.append(f"{name}: {outcome.lower()}")
        rows.append((name, f"{made} of {len(runs)}", failed or "none", outcome))

    header = ("mutant", "runs", "failing run", "verdict")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(4)]
    lines = []
    for row in [header] + rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    for name, _, _, reason, _ in MUTANTS:
        if reason:
            lines.append(f"{name}: {reason}")
    lines += problems
    caught = sum(row[3] == "caught" for row in rows)
    proved = sum(row[3] == "proved equivalent" for row in rows)
    unproved = sum(row[3] == "listed, unproved" for row in rows)
    lines.append(f"rtl mutants: {len(NEW_LINES)} new lines, {caught} of {len(MUTANTS)} mutants caught, "
                 f"{proved} proved equivalent, {unproved} listed unproved, " + ("PASS" if not problems else "FAIL"))
    with open(args.output, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    copies = commands.add_parser("copies", help="one copy of the RTL per mutant")
    copies.add_argument("--design", required=True)
    copies.add_argument("--build", required=True, help="folder that stands for build/ in the design's paths")
    copies.add_argument("--rtl", required=True)
    copies.add_argument("--output", required=True)
    proofs = commands.add_parser("prove", help="equivalence proofs of the listed mutants")
    proofs.add_argument("--runs", required=True)
    proofs.add_argument("--rtl", required=True)
    proofs.add_argument("--check", required=True, help="the proof's harness")
    proofs.add_argument("--seconds", type=int, default=300)
    proofs.add_argument("--expect-fail", nargs="*", default=[], help="mutants whose proof must fail")
    run = commands.add_parser("judge", help="exit 0 when one run passed")
    run.add_argument("log")
    summary = commands.add_parser("summary", help="table of the mutants' runs")
    summary.add_argument("--runs", required=True)
    summary.add_argument("--output", required=True)
    args = parser.parse_args()

    if args.command == "copies":
        make_copies(args)
    elif args.command == "prove":
        return prove(args)
    elif args.command == "judge":
        verdict = judge(args.log)
        print(verdict)
        return 0 if verdict == "pass" else 1
    else:
        return summarize(args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
