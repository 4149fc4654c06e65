#!/usr/bin/env python3
"""Mutants of the SECTOR_OFF change's own RTL lines, and their summary."""
import argparse
import json
import os
import shutil
import sys

OFFERED = "  assign offered = output_active ? cand_valid & ~sector_off : '0;\n"
RESET = "      sector_off <= '0;\n"
WRITE = "sector_off <= reg_wdata[15:12];"
READ = "{16'd0, sector_off, min_layers"
WIRE = "    .sector_off       (sector_off),\n    .cand_valid"
COUNT = ("  always_comb begin\n    overflow_sectors = 3'd0;\n    for (int lane = 0; lane < SECTORS; lane++) begin\n"
         "      if (trk_start && trk_valid[lane] && trk_data[lane*TRACK_BITS]) begin\n")

# name, file, old text, new text, reason where the mutant is expected to survive
MUTANTS = [
    ("m01_offered_off0_stuck0", "core_merger.sv", OFFERED,
     "  assign offered = output_active ? cand_valid & ~(sector_off & 4'b1110) : '0;\n", None),
    ("m02_offered_off3_stuck1", "core_merger.sv", OFFERED,
     "  assign offered = output_active ? cand_valid & ~(sector_off | 4'b1000) : '0;\n", None),
    ("m03_offered_inverted", "core_merger.sv", OFFERED,
     "  assign offered = output_active ? cand_valid & sector_off : '0;\n", None),
    ("m04_offered_active_stuck1", "core_merger.sv", OFFERED,
     "  assign offered = cand_valid & ~sector_off;\n",
     "The encoders set cand_valid only in their active window, which is the merger's output window, "
     "so the guard is believed to change no output. This is not proved."),
    ("m05_held_from_cycle0", "core_merger.sv", OFFERED,
     "  logic [SECTORS-1:0] sector_off_used;\n  logic [SECTORS-1:0] sector_off_held;\n"
     "  assign sector_off_used = output_first ? sector_off : sector_off_held;\n"
     "  always_ff @(posedge clk) sector_off_held <= sector_off_used;\n"
     "  assign offered = output_active ? cand_valid & ~sector_off_used : '0;\n", None),
    ("m06_one_edge_late", "core_merger.sv", OFFERED,
     "  logic [SECTORS-1:0] sector_off_late;\n  always_ff @(posedge clk) sector_off_late <= sector_off;\n"
     "  assign offered = output_active ? cand_valid & ~sector_off_late : '0;\n", None),
    ("m07_held_after_cycle1", "core_merger.sv", OFFERED,
     "  logic [SECTORS-1:0] sector_off_held;\n  logic              second_cycle;\n"
     "  always_ff @(posedge clk) begin\n    second_cycle <= output_first;\n"
     "    if (second_cycle) sector_off_held <= sector_off;\n  end\n"
     "  assign offered = output_active ? cand_valid & ~((output_first || second_cycle) ? sector_off : sector_off_held) : '0;\n",
     None),
    ("m08_reset_lost", "core_registers.sv", "      min_layers <= MIN_LAYERS_RESET;\n" + RESET,
     "      min_layers <= MIN_LAYERS_RESET;\n", None),
    ("m09_reset_value", "core_registers.sv", RESET, "      sector_off <= 4'b0001;\n", None),
    ("m10_write_bit13_stuck0", "core_registers.sv", WRITE, "sector_off <= reg_wdata[15:12] & 4'b1101;", None),
    ("m11_write_any_address", "core_registers.sv", "        " + WRITE + "\n      end\n",
     "      end\n      if (register_write) " + WRITE + "\n", None),
    ("m12_readback_bit14_stuck0", "core_registers.sv", READ, "{16'd0, sector_off & 4'b1011, min_layers", None),
    ("m13_readback_bit16_stuck1", "core_registers.sv", READ, "{15'd0, 1'b1, sector_off, min_layers", None),
    ("m14_id_revision_1", "track_pkg.sv", "8'h02, 8'(SEEDS)", "8'h01, 8'(SEEDS)", None),
    ("m15_wiring_reversed", "track_core.sv", WIRE,
     "    .sector_off       ({sector_off[0], sector_off[1], sector_off[2], sector_off[3]}),\n    .cand_valid", None),
    ("m16_wiring_open", "track_core.sv", WIRE, "    .sector_off       ('0),\n    .cand_valid", None),
    ("m17_overflow_from_cycle1", "core_merger.sv", COUNT,
     "  logic second_cycle;\n  always_ff @(posedge clk) second_cycle <= trk_start;\n\n"
     + COUNT.replace("if (trk_start &&", "if (second_cycle &&"), None),
    ("m18_overflow_of_silenced", "core_merger.sv", COUNT,
     "  logic [SECTORS-1:0] overflow_all;\n"
     "  always_ff @(posedge clk) overflow_all <= output_first ? cand_valid & cand_overflow : '0;\n\n"
     + COUNT.replace("trk_start && trk_valid[lane] && trk_data[lane*TRACK_BITS]", "trk_start && overflow_all[lane]"),
     None),
]
UNMUTATED = "unmutated"


def build_path(path, build):
    return os.path.join(build, path[len("build/"):]) if path.startswith("build/") else path


def make_copies(args):
    with open(args.design) as file:
        design = json.load(file)
    bench = design["bench"]
    rtl = os.path.realpath(args.rtl)
    names = []
    for path in design["files"]:
        path = build_path(path, args.build)
        if os.path.realpath(os.path.dirname(path)) != rtl:
            sys.exit(f"mutants: {path} is not in {args.rtl}")
        names.append(os.path.basename(path))
    bench_files = [build_path(path, args.build) for path in bench["files"]]

    os.makedirs(args.output, exist_ok=True)
    for name, module, old, new, _ in [(UNMUTATED, None, None, None, None)] + MUTANTS:
        folder = os.path.join(args.output, name)
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree(args.rtl, os.path.join(folder, "rtl"))
        if module:
            path = os.path.join(folder, "rtl", module)
            with open(path) as file:
                text = file.read()
            if text.count(old) != 1:
                sys.exit(f"mutants: {name}: old text found {text.count(old)} times in {module}, not once")
            with open(path, "w") as file:
                file.write(text.replace(old, new))
        with open(os.path.join(folder, "sources.txt"), "w") as file:
            file.write("\n".join([os.path.join(folder, "rtl", base) for base in names] + bench_files) + "\n")

    with open(os.path.join(args.output, "names.txt"), "w") as file:
        file.write("\n".join(name for name, *_ in MUTANTS) + "\n")
    with open(os.path.join(args.output, "include.txt"), "w") as file:
        file.write("\n".join(build_path(path, args.build) for path in bench["inc"]) + "\n")
    with open(os.path.join(args.output, "plusargs.txt"), "w") as file:
        period = design["clocks"][0]["period_ns"]
        file.write("\n".join(f"{plusargs} +period_ns={period}" for plusargs in bench["plusargs"]) + "\n")
    print(f"mutants: {len(MUTANTS)} mutants and the unmutated copy in {args.output}")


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


def summarize(args):
    with open(os.path.join(args.runs, "plusargs.txt")) as file:
        runs = [line.strip() for line in file if line.strip()]
    rows = []
    problems = []
    for name, _, _, _, reason in [(UNMUTATED, None, None, None, None)] + MUTANTS:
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
        elif failed.endswith("(error)"):
            outcome = "no result"
        elif failed:
            outcome = "caught" if reason is None else "LISTED SURVIVOR CAUGHT"
        else:
            outcome = "survived" if reason is None else "listed survivor"
        if outcome not in ("passes", "caught", "listed survivor"):
            problems.append(f"{name}: {outcome.lower()}")
        rows.append((name, f"{made} of {len(runs)}", failed or "none", outcome))

    widths = [max(len(row[column]) for row in rows + [("mutant", "runs", "failing run", "verdict")]) for column in range(4)]
    lines = []
    for row in [("mutant", "runs", "failing run", "verdict")] + rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    for name, _, _, _, reason in MUTANTS:
        if reason:
            lines.append(f"{name}: listed survivor. {reason}")
    lines += problems
    caught = sum(row[3] == "caught" for row in rows)
    listed = sum(reason is not None for *_, reason in MUTANTS)
    lines.append(f"sector-off mutants: {caught} of {len(MUTANTS)} caught, {listed} listed as survivors, "
                 + ("PASS" if not problems else "FAIL"))
    with open(args.output, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    copies = commands.add_parser("copies", help="one copy of the patched RTL per mutant")
    copies.add_argument("--design", required=True)
    copies.add_argument("--build", required=True, help="folder that stands for build/ in the design's paths")
    copies.add_argument("--rtl", required=True)
    copies.add_argument("--output", required=True)
    run = commands.add_parser("judge", help="exit 0 when one run passed")
    run.add_argument("log")
    summary = commands.add_parser("summary", help="table of the mutants' runs")
    summary.add_argument("--runs", required=True)
    summary.add_argument("--output", required=True)
    args = parser.parse_args()

    if args.command == "copies":
        make_copies(args)
    elif args.command == "judge":
        verdict = judge(args.log)
        print(verdict)
        return 0 if verdict == "pass" else 1
    else:
        return summarize(args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
