# Track-finding core

`track_core` is the four-sector track-finding core of a drift-chamber trigger ASIC in sky130
(sky130hd cells) at 84.8 MHz. For every crossing of the 21.2 MHz accelerator reference it takes
a 1,024-cell hit map in four quarters, shares the edge cells with the sectors beside it and
with the neighbor chips over two 16-bit links, keeps four crossings of history per sector and
tests 40 seed positions per sector against eight roads streamed from eight mask SRAMs. Up to
four 16-bit track words leave per cycle, and an asynchronous register port loads the mask
sets. The sector partition `sector_finder` is hardened once and placed four times; the analog
team's PLL is a black box described by our own views.

![track_core's cells with the spare groups marked](doc/images/track_core_spares.png)

`track_core` in release 1.2 (run 18): 2,591 x 2,119 um, the PLL in the southwest corner
under partition 0, the four partitions in sector order, two rows of four mask SRAMs above
them. The picture shows the top's own cells with its 14 spare groups in green; the routed
layout is `doc/images/track_core_routed.png`.

## Targets and results

The design is **signed off** and released as 1.2. Release 1.2 puts spare cells into the
base layers of both levels, so that a later fix can be made in metal alone, and ends each
SRAM clock pin in a clock buffer of its own. In run 19, `make signoff` on a clean checkout
of commit 7fe1b54 rebuilt both levels from RTL to GDS and gave **SIGNOFF PASS** for
`sector_finder` (29 checks) and for `track_core` with its scan chains (31 checks, over the
partition's run), and every check of the project's own passed with it. `signoff run
--release` then passed at both levels. The layout equals run 18's, from which the
documents take their figures. `signoff/pending` is empty. The RTL is frozen at e1bfd36
(run 8); release 1.2 changed no RTL and no testbench.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at ss (1.60 V, 100 C), 5% OCV, both modes | 11.792 ns | flat timing: setup +0.535 ns (ss), hold +0.044 ns (ff); top sign-off: +1.492 / +0.057 ns; partition: +0.535 / +0.131 ns | 18 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | 19 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks | 19 |
| Top die | at most 5.5 mm2 | 5.489 mm2 (2,590.72 x 2,118.88 um) | 18 |
| Partition outline | at most 345,200 um2 | 345,180 um2 (587.52 um square) | 18 |
| Crossings processed | one per 4 cycles, none lost | 4 cycles, 0 lost | 18 |
| Latency, last quarter to last track word | 18 cycles | 15 cycles | 18 |
| Clock insertion from the PLL output, ss | 6.0 ns | 4.218 ns (flat) | 18 |
| Skew over the flat design | 0.7 ns | 0.485 ns (ss), 0.142 ns (ff) | 18 |
| Feedback tap against the hit port registers | 250 ps | +13 ps (ss), -11 ps (ff) | 18 |
| PLL output to a partition clock pin, ss | 3.8 ns | 2.496 ns (flat) | 18 |
| Partition's own tree, ss | 1.8 ns | 1.591 ns (flat) | 18 |
| Slew on clock paths, every tree pin, ss | 0.5 ns (constraints) | 0.344 ns (partition), 0.304 ns (top) | 18 |
| Slew at the SRAM clock pins, ss | 0.09 ns (the data pins' limit) | 0.081 ns | 18 |
| Spare cells | as planned, tied, within reach | 300 per partition, 196 at the top; check passes | 18 |
| Static IR drop, top and partition | 2% + 1% | 0.369% + 0.005% | 18 |
| PLL supply IR drop | 2% | 0.057% | 18 |
| PLL keep-out | no cell, core signal or core grid | none (floorplan check on the final DEF) | 18 |
| Partition shape | square, 50% utilization | 587.52 um square, 50.9% at placement | 2 |
| Channels between partitions | at most 40 um | 39.92 um | 18 |
| Scan shift through every chain | passes | 8 chains of 1,696 to 1,698 registers, 0 bits wrong | 18 |
| Four-state reset check | no unknown control output | 0 cycles on RTL, synthesized and final netlists | 18 |
| Placed cells | about 69,000 | 69,908 at placement (run 1, 40 seeds); 76,358 after scan, SRAM pin buffers, spares, trees and hold repair | 1, 18 |

`make signoff` ends with the exit-criteria summary, which names each criterion with its
figure, target and verdict; run 19's passes 37 of 37 and is in its record. The spare plan,
its placement and its check are in the specification, section Spare cells, and the groups'
names and positions in the integration notes.

## Releases 1.2, 1.1 and 1.0

Release 1.2 keeps the top and partition outlines, the pins, the PLL's corner and feeds,
the RTL and the testbench. Besides the spares, the constraints of both levels hold every
clock path to 0.5 ns of slew, and ``make clock-slew`` reads the slew at every pin of both
trees. The SRAM clock pins, which release 1.1 balanced after routing with buf_1 stages
(0.246 ns edges), now each end in a ``clkbuf_8`` beside them, placed and fed when the tree
is built. The flow's own extractions now count the kit's via resistance, and the routed
top gets one more slew and capacitance repair (specification, sections Clock tree,
Memories and Spare cells). Release 1.2 is commit 7fe1b54 (run 19). Release 1.1 is commit
be87c89 and release 1.0 commit 9a766fd; both stay buildable from their commits with
`make signoff`.

| Figure | 1.0 (run 13) | 1.1 (run 16) | 1.2 (run 18) |
|---|---|---|---|
| Die, top | 2,851.08 x 2,146.08 um, 6.119 mm2 | 2,590.72 x 2,118.88 um, 5.489 mm2 | same as 1.1 |
| Wire length, top / partition | 2.038 / 0.966 m | 2.031 / 0.967 m | 2.014 / 0.978 m |
| Placed cells, top's own / partition | 10,092 / 16,403 | 9,730 / 16,385 | 9,514 / 16,711, spares 196 / 300 |
| Cell area, top's own / partition | 125,017 / 170,858 um2 | 123,177 / 170,601 um2 | 123,993 / 172,120 um2, spares 1,594 / 1,952 |
| Hold buffers, top: inputs / scan data / internal | 546 / 421 / 586 | 721 / 124 / 234 | 480 / 106 / 213 |
| Hold buffers, partition: inputs / scan data / internal | 35 / 32 / 3 | 46 / 1 / 3 | 57 / 14 / 4 |
| Power at tt, top / partition | 147.2 / 10.69 mW | 147.3 / 10.67 mW | 147.2 / 10.66 mW |
| Flat setup, func ss / ff, shift ss / ff | +0.451 / +3.785 / +3.373 / +4.180 ns | +0.443 / +3.653 / +3.249 / +4.109 ns | +0.535 / +3.809 / +3.366 / +4.116 ns |
| Flat hold, func ss / ff, shift ss / ff | +0.399 / +0.057 / +0.303 / +0.030 ns | +0.413 / +0.092 / +0.252 / +0.034 ns | +0.472 / +0.075 / +0.339 / +0.044 ns |
| Insertion, ss / ff | 4.751 / 1.732 ns | 5.055 / 1.867 ns | 4.218 / 1.544 ns |
| Skew, ss / ff | 0.363 / 0.154 ns | 0.391 / 0.161 ns | 0.485 / 0.142 ns |
| Feedback offset, ss / ff | -53 / -30 ps | +15 / -13 ps | +13 / -11 ps |
| Partition clock pin / own tree, latest, ss | 2.772 / 1.804 ns (over 1.8) | 3.256 / 1.559 ns | 2.496 / 1.591 ns |
| IR drop, top / PLL supply | 0.435% / 0.057% | 0.370% / 0.057% | 0.369% / 0.057% |
| SRAM slew at ss, data / clock pins | 0.088 / 0.195 ns | 0.089 / 0.246 ns | 0.089 / 0.081 ns |
| Clock-path slew, worst, ss / ff | not measured | 0.384 / 0.171 ns | 0.344 / 0.153 ns |

Run 17 records the spare plan at the tree and at global route and the changes that
followed, run 18 the first whole sign-off of the result and run 19 the release, whose
layout equals run 18's. The chip team's notes are the
document Track core integration notes (`doc/integration.rst`).

| View | Make target | Path |
|---|---|---|
| Top layout (partitions' and SRAMs' GDS merged, PLL as an abstract) | `make track_core` | `build/track_core/views/track_core.gds` |
| Top abstract | `make track_core` | `build/track_core/views/track_core.lef` |
| Top timing views, mode func or shift at ss, tt and ff | `make track_core` | `build/track_core/views/track_core_MODE_CORNER.lib` |
| Top netlist | `make track_core` | `build/track_core/views/track_core.v` |
| Top parasitics at ss, tt and ff | `make track_core` | `build/track_core/views/track_core_CORNER.spef` |
| Top constraints as the layout resolves them | `make track_core` | `build/track_core/views/track_core_func.sdc`, `track_core_shift.sdc` |
| Clock arrivals per corner (for the `clk_ref` latency step and the shift frame) | `make track_core` | `build/track_core/views/track_core_feedback.txt` |
| PLL abstract, timing views and model | `make track_core` | `build/track_core/views/clock_pll/` |
| Partition layout | `make sector_finder` | `build/sector_finder/final/sector_finder.gds` |
| Partition abstract | `make sector_finder` | `build/sector_finder/views/sector_finder.lef` |
| Partition timing views at ss, tt and ff | `make sector_finder` | `build/sector_finder/views/sector_finder_CORNER.lib` |
| Partition netlist | `make sector_finder` | `build/sector_finder/views/sector_finder.v` |
| Partition parasitics at ss, tt and ff | `make sector_finder` | `build/sector_finder/views/sector_finder_CORNER.spef` |
| Partition constraints | `make sector_finder` | `build/sector_finder/views/sector_finder_func.sdc`, `sector_finder_shift.sdc` |

`make view-check` times the top's func and shift views in a chip-level session at ss, tt
and ff and compares the setup and hold slack of every port, rising and falling, with flat
timing. On the release 1.2 layout the widest difference is 0.251 ns in func
(`east_tx_data[9]`) and 0.351 ns in shift (`reg_rdata[10]`), both on the setup side at ss,
against tolerances of 0.28 and 0.38 ns (run 18).

Nothing is open. These rest on estimates or were not checked:

* The SRAM has a typical-only Liberty, used at every corner with a 10% derate, so every
  figure on the SRAM paths is an estimate. Its input and clock pins see up to 0.089 ns at
  ss, about twice its tables' last point (specification, section Memories).
* The PLL is known by its figures only: its views have no arcs, no power and no layout,
  and its lock time and jitter are allowed for only by the clock uncertainty.
* Hold margins are thin: +0.044 ns in flat timing and +0.057 ns in the top's sign-off
  (shift, ff, from `reg_wdata[27]` into the mask reader's write data register); the
  specification's section Scan says what sets it.
* Both trees' lengths jump between neighboring leaf slew aims of the tree builder (run
  17); the aims are those that gave the shortest trees on the final placements, and the
  budget checks of 3.8 and 1.8 ns would catch a change that moves them.
* The scan capture state is no sign-off mode. It is timed flat beside func by `make
  capture-timing`, with `rst_n` held inactive, since in test mode it may change only while
  `test_clk` is stopped.
* In shift the views count the port budgets from the top's own reference register, and
  flat timing from both levels' registers, 0.31 ns later at ss; in func the remaining
  differences of up to 0.25 ns have no cause found.
* The spare cells are checked for placement, ties and reach, not yet used by a change in
  metal; the spare flip-flops are outside the scan chains.
* The feedback-tap leaf is sized on estimated wires, with no trim after routing.
* One mutant survives at the top: `u_mask_reader.held` without reset, whose value after
  reset is never observable (run 6).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file, and the wrappers |
| `tb/` | self-checking top-level testbench with its own model |
| `tests/` | the four-state reset check |
| `model/` | Python reference model and its tests |
| `formal/` | proof of the register-port handshake |
| `constraints/` | SDC by level and mode |
| `views/` | PLL abstract, Liberty and model; SRAM simulation model |
| `flow/` | floorplan, pins, power grid, scan, clock tree, routing, ECO and check scripts |
| `tools/` | all that is specific to the synthesis, place-and-route, simulation and equivalence tools; see the document Tools in that folder |
| `signoff/` | sign-off configurations, the specification's locked limits, open items |
| `doc/` | specification, interface, integration notes for the chip team, design review |
| `runs/` | run table, run records and pictures |

## Building and testing

The project needs the installed sign-off command `signoff`, the open tools of this machine
(OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD and OpenSTA, Yosys with SymbiYosys,
Verilator, KLayout, Magic, Netgen), the tools named in the document Tools (in `tools/`), and the sky130A kit
in `$PDK_ROOT`. Python's pytest runs the model tests.

The test command, which CI runs, is

    make ci

It runs the model tests, the handshake proof, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the partition's flow through placement
with its equivalence proof, the top's flow through placement, the SRAM register check, the
four-state reset check and `signoff run --early` on both placed levels, and ends with a
pass/fail count. It took 5.4 minutes on this machine from a clean clone of the release 1.2
record's commit (e37da45), with an empty home and the kit's variables unset, and passed 11
of 11.

Other targets: `make sector_finder` and `make track_core` (each level to GDS and its
hand-off views), `make flat-timing` (flat timing, clock insertion, skew and feedback tap
from both levels' sign-off runs), `make view-check`, `make capture-timing`, `make
sram-slew`, `make clock-slew` (slew at every clock tree pin, flat and on the partition
alone), `make check-spares`, `make four-state`, `make scan-shift`, `make formal` and
`make exit-summary`.
`make signoff` runs them all after both levels' layouts and sign-off runs, which are
`signoff run signoff/sector_finder.toml` and then `signoff run signoff/track_core.toml`,
each whole.
