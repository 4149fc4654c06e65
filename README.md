# Track-finding core

`track_core` is the four-sector track-finding core of a drift-chamber trigger ASIC in sky130
(sky130hd cells) at 84.8 MHz. For every crossing of the 21.2 MHz accelerator reference it takes
a 1,024-cell hit map in four quarters, shares the edge cells with the sectors beside it and
with the neighbor chips over two 16-bit links, keeps four crossings of history per sector and
tests 40 seed positions per sector against eight roads streamed from eight mask SRAMs. Up to
four 16-bit track words leave per cycle, and an asynchronous register port loads the mask
sets. The sector partition `sector_finder` is hardened once and placed four times; the analog
team's PLL is a black box described by our own views.

Main holds release 1.5 (commit 3b833db), a power recovery on release 1.4: the partition's
seed pipeline is clock-gated, and its function (the locked testbench), outline, pins,
macros and abstracts stay release 1.4's, so a chip floorplanned for 1.4 takes it
unchanged. `ID` stays 0x5443_0328. Main adds a stricter sign-off to release 1.5: the
top's sign-off holds every SRAM data, address and control pin to the specification's
0.09 ns, and the SRAM slew report fails where a pin is over it. The layouts are release
1.5's.

<img src="runs/images/track_core_1_5_run24.png" width="480" alt="track_core, release 1.5">

`track_core` in release 1.5 (run 24): 2,590.72 x 2,118.88 um, the PLL in the southwest
corner under partition 0, the four partitions in sector order and two rows of four mask
SRAMs above them.

## Targets and results

In run 27, `make signoff` on a clean checkout of commit aad792a gave **SIGNOFF PASS** for
`sector_finder` (29 checks) and `track_core` (31 checks), and every project check and the
exit-criteria summary (40 of 40 criteria) passed. `signoff run --release` passed at both
levels, so commit aad792a is signed off, and the commits after it change only documents
and run records. The figures below are run 24's integration build, whose layouts runs 25
and 27 rebuilt byte for byte, except where the run column names another.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Standard-cell power, tt, workload (top's own cells + 4 partitions) | 50.5 mW | 48.93 mW (17.18 + 4 x 7.94; release 1.4 59.37) | 24 |
| Core clock at ss (1.60 V, 100 C), 5% OCV | 11.792 ns | flat setup +0.319 ns (ss), hold +0.085 ns (ff); partition +0.414 / +0.122 ns | 24 |
| Sign-off, partition / top | SIGNOFF PASS | SIGNOFF PASS, 29 / 31 checks | 27 |
| Footprint against release 1.4 | DEF and abstract unchanged | 0 differences | 27 |
| Top die / partition outline | 5.5 mm2 / 345,200 um2 | 5.489 mm2 / 345,180 um2 (587.52 um square) | 24 |
| Crossings processed | one per 4 cycles, none lost | 4 cycles, 0 lost | 24 |
| Latency, last quarter to last track word | 18 cycles | 15 cycles | 24 |
| Clock insertion from the PLL output, ss | 6.0 ns | 4.749 ns | 24 |
| Skew over the flat design, ss / ff | 0.7 ns | 0.584 / 0.218 ns | 24 |
| Feedback tap against the hit port registers, ss / ff | 250 ps | -9 / -6 ps | 24 |
| PLL output to a partition clock pin / partition's own tree, ss | 3.8 / 1.8 ns | 3.091 / 1.556 ns | 24 |
| Slew on clock paths, every tree pin, every corner and mode | 0.45 ns (0.5 ns less 10%) | 0.394 ns | 24 |
| Slew at the SRAM data, address, control and clock pins, every corner and mode | 0.09 ns | 0.088 ns (`addr1`, ss), clock pins 0.080 ns | 27 |
| Clock networks of clock cells, rise against fall at the SRAM clock pins, ss | clock cells only, 0.25 ns | no data cell on any clock network (top 398 clock cells and the mux, partition 131); +0.211 ns | 24 |
| Spare cells | as planned, within each type's reach | 296 in the partition, 304 at the top, farthest 154 / 619 um against reaches of 160 / 780 um | 24 |
| Static IR drop, top + partition / PLL supply | 2% + 1% / 2% | 0.371% + 0.005% / 0.057% | 24 |
| PLL keep-out | no cell, core signal or core grid | none | 24 |
| Scan shift through every chain | passes | 8 chains of 1,699 to 1,700 registers, 0 bits wrong | 24 |
| Four-state reset check | no unknown control output | 0 cycles on RTL, synthesized and final netlists | 24 |
| Placed cells | about 69,000 | 79,345 with scan, buffers, spares, trees and hold repair | 24 |

## Releases

| Release | Commit | Run | What changed |
|---|---|---|---|
| 1.0 | 9a766fd | 13 | first release, both levels signed off on a 6.119 mm2 die |
| 1.1 | be87c89 | 16 | compact top outline (5.489 mm2), clock tree rebuilt, partition's own tree under its 1.8 ns budget |
| 1.2 | 7fe1b54 | 19 | spare cells at both levels, a clock buffer at each SRAM clock pin, 0.5 ns slew on every clock path |
| 1.3 | 0ea31a9 | 21 | `SECTOR_OFF` and `ID` revision 0x02 made in metal on the routed 1.2 top |
| 1.4 | 9512342 | 23 | `SECTOR_OFF` per crossing in the RTL, `ID` revision 0x03, clock trees of clock cells, spares planned again, footprint of 1.3 |
| 1.5 | 3b833db | 24, 25 | partition seed pipeline clock-gated, 48.93 mW of standard cells (59.37 in 1.4), footprint of 1.4 |

The document Track core release history gives each release's reasons and figures.

## Building and testing

The project needs the installed sign-off command `signoff`, the open tools of this machine
(OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD and OpenSTA, Yosys with SymbiYosys,
Verilator, KLayout, Magic, Netgen), the tools named in the document Tools
(`tools/README.rst`), the sky130A kit in `$PDK_ROOT`, and Python's pytest for the model
tests.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model tests, the testbench lock, the handshake and mask gate proofs, `signoff
run --only lock,design,bench,coverage,mutants` at both levels, the mutant test of
`SECTOR_OFF`'s RTL lines, the partition's flow through placement with its equivalence
proof, the top's flow through placement, the SRAM register check, the four-state reset
check and `signoff run --early` on both placed levels, and ends with a pass/fail count.

    make signoff

builds each level to GDS with its hand-off views (`make sector_finder`, then `make
track_core`), runs `signoff run signoff/sector_finder.toml` and `signoff run
signoff/track_core.toml` whole, then the project's own checks and the exit-criteria
summary with the standard-cell power (`make power-budget`), and last `make footprint`.
That target compares both levels' DEF and abstract with a build of release 1.4, which it
first makes from commit 9512342 in `build/release_1_4` unless `FOOTPRINT_BASE` names such
a build. A level is signed off only where the sign-off command reports SIGNOFF PASS.

## Building release 1.4

Release 1.4 and every earlier release build from their own commits in a separate
checkout, with the make targets and sign-off configurations that the commit holds:

    git worktree add ../track_core_1_4 9512342
    cd ../track_core_1_4
    make signoff

Release 1.3 (commit 0ea31a9) holds its change in metal there, with `make sector_off`,
`make mask-diff` and `make sector-off-mutants`, as that commit's README describes. The
metal-change scripts in `flow/scripts` (`eco_*`) stay in the tree outside the build and CI,
and run at that commit.

## Where the rest is

| Folder | Contents |
|---|---|
| `rtl/`, `tb/`, `tests/`, `model/`, `formal/` | RTL of both levels, testbench, reset and scan benches, reference model, handshake and mask gate proofs |
| `constraints/`, `views/` | SDC by level and mode; PLL views and SRAM simulation model |
| `flow/` | floorplan, pins, power grid, scan, clock tree, routing, metal-change and check scripts |
| `tools/` | all that is specific to the synthesis, place-and-route, simulation and equivalence tools, with the document Tools |
| `signoff/` | sign-off configurations, the specification's locked limits, open items |
| `doc/` | specification, interface, integration notes (views, estimates, known limits), release history, design review |
| `runs/` | run table, run records and pictures |
