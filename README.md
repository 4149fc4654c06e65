# Track-finding core

`track_core` is the four-sector track-finding core of a drift-chamber trigger ASIC in sky130
(sky130hd cells) at 84.8 MHz. For every crossing of the 21.2 MHz accelerator reference it takes
a 1,024-cell hit map in four quarters, shares the edge cells with the sectors beside it and
with the neighbor chips over two 16-bit links, keeps four crossings of history per sector and
tests 40 seed positions per sector against eight roads streamed from eight mask SRAMs. Up to
four 16-bit track words leave per cycle, and an asynchronous register port loads the mask
sets. The sector partition `sector_finder` is hardened once and placed four times; the analog
team's PLL is a black box described by our own views.

![release 1.3: track_core with the spares that the change uses and the wires it routed](doc/images/track_core_sector_off.png)

`track_core` in release 1.3 (run 20): 2,591 x 2,119 um, the PLL in the southwest corner
under partition 0, the four partitions in sector order, two rows of four mask SRAMs above
them. The picture marks in yellow the 62 nets that release 1.3 routed and in green the 32
spare cells it uses, all in the north band; `doc/images/track_core_sector_off_north.png`
shows the register port with the group `north_2` closer. The base's routed layout is
`doc/images/track_core_routed.png`, its spare groups `doc/images/track_core_spares.png`.

## Targets and results

The design is **signed off** and released as 1.3. Release 1.3 adds `CONTROL.SECTOR_OFF`
(bits 15:12), with which the readout silences a noisy or dead sector, and reads `ID`
revision 0x02 (0x5443_0228). It is made in metal alone on the routed release 1.2 top: 32
of the top's spare cells carry the change, 62 nets are routed again on met1 to met3, and
every cell, place and master of 1.2, the partition and the clock tree stay as they were.
RTL and testbench stay release 1.2's; the change is a patch in `eco/sector_off`, applied to
a copy under `build/`. In run 21, `make signoff` on a clean checkout of commit 0ea31a9
rebuilt the partition and the 1.2 top, made the change on the routed top and gave **SIGNOFF
PASS** for `sector_finder` (29 checks), `track_core` (31) and `track_core_sector_off` (32,
its `[frozen]` base unchanged), and every check of the project's own passed on both tops;
`signoff run --release` then passed for all three. The rebuilt 1.2 layout equals release
1.2's, and the changed layout equals run 20's, from which the documents take their figures.

The change's sign-off configuration is `signoff/track_core_sector_off.toml`. Its `[frozen]`
table holds the base layers, ports, pins, outline and clock tree against the rebuilt 1.2
DEF, and sign-off's equivalence compares the changed netlist with the patched RTL's.
`make mask-diff` lists the GDS layers that differ from 1.2, the masks of the change: li1 and
mcon where the new routes reach cell pins, met1 to met3 with their vias, and met4, via4 and
met5 in 38 shapes where a rerouted net ran in 1.2; no layer below them and no cell below the
top differs (integration notes, section Release 1.3).

Figures are the changed top's (release 1.3) where it has its own, else the base's, which
release 1.3 keeps.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at ss (1.60 V, 100 C), 5% OCV, both modes | 11.792 ns | release 1.3, flat timing: setup +0.194 ns (ss), hold +0.040 ns (ff); changed top's sign-off: +0.194 / +0.054 ns; partition: +0.535 / +0.131 ns. Release 1.2: flat +0.535 / +0.044 ns, top sign-off +1.492 / +0.057 ns | 20 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | 20 |
| Top sign-off, release 1.2 base | SIGNOFF PASS | SIGNOFF PASS, 31 checks | 20 |
| Top sign-off, release 1.3 (changed top) | SIGNOFF PASS, base layers frozen | SIGNOFF PASS, 32 checks; `frozen`: no change in base layers, ports, pins, outline or clock tree, 62 nets rerouted | 21 |
| Masks of the change | metal and via layers only | li1 and mcon to met5 and their vias differ; no layer below li1 and no cell below the top | 20 |
| Top die | at most 5.5 mm2 | 5.489 mm2 (2,590.72 x 2,118.88 um) | 18 |
| Partition outline | at most 345,200 um2 | 345,180 um2 (587.52 um square) | 18 |
| Crossings processed | one per 4 cycles, none lost | 4 cycles, 0 lost | 18 |
| Latency, last quarter to last track word | 18 cycles | 15 cycles | 18 |
| Clock insertion from the PLL output, ss | 6.0 ns | 4.216 ns (flat; 1.2: 4.218 ns) | 20 |
| Skew over the flat design | 0.7 ns | 0.483 ns (ss), 0.142 ns (ff); 1.2: 0.485 / 0.142 ns | 20 |
| Feedback tap against the hit port registers | 250 ps | +13 ps (ss), -11 ps (ff) | 20 |
| PLL output to a partition clock pin, ss | 3.8 ns | 2.496 ns (flat) | 20 |
| Partition's own tree, ss | 1.8 ns | 1.591 ns (flat) | 20 |
| Slew on clock paths, every tree pin, ss | 0.5 ns (constraints) | 0.344 ns (partition), 0.304 ns (top) | 20 |
| Slew at the SRAM clock pins, ss | 0.09 ns (the data pins' limit) | 0.081 ns | 20 |
| Spare cells | as planned, tied, within reach | 300 per partition, 196 at the top; check passes. Release 1.3 uses 32 of the top's, all in the north band; the rest stay tied, and every register is within 1,454 um of each remaining type (buf_4 farthest), 650 um before the change | 20 |
| Static IR drop, top and partition | 2% + 1% | 0.369% + 0.005% | 20 |
| PLL supply IR drop | 2% | 0.057% | 20 |
| PLL keep-out | no cell, core signal or core grid | none (floorplan check on both tops' final DEF) | 20 |
| Partition shape | square, 50% utilization | 587.52 um square, 50.9% at placement | 2 |
| Channels between partitions | at most 40 um | 39.92 um | 18 |
| Scan shift through every chain | passes | 8 chains of 1,696 to 1,698 registers, 0 bits wrong, on both tops | 20 |
| Four-state reset check | no unknown control output | 0 cycles on RTL, synthesized and final netlists of both releases | 20 |
| Placed cells | about 69,000 | 69,908 at placement (run 1, 40 seeds); 76,358 after scan, SRAM pin buffers, spares, trees and hold repair | 1, 18 |

`make signoff` ends with two exit-criteria summaries, one for the base and one for the
changed top, each naming every criterion with its figure, target and verdict; run 21's are
in its record. The spare plan,
its placement and its check are in the specification, section Spare cells, and the groups'
names and positions in the integration notes.

## Releases 1.3, 1.2, 1.1 and 1.0

Release 1.3 is release 1.2 with `CONTROL.SECTOR_OFF` and `ID` revision 0x02, made in metal:
the partition, the top's cells and clock tree, the outlines, pins and the PLL's feeds are
1.2's, and the change's 32 spares and 62 routed nets are its whole difference (specification,
section Sector switch-off in metal; interface specification, register map). `make signoff`
builds the partition, the 1.2 top and the changed top, and signs off all three. Release 1.3
is commit 0ea31a9 (run 21). Release 1.2 is commit 7fe1b54 (run 19), release 1.1
commit be87c89 and release 1.0 commit 9a766fd; each earlier release stays buildable from its
commit with `make signoff`.

Release 1.2 kept the top and partition outlines, the pins, the PLL's corner and feeds, the RTL
and the testbench of 1.1. Besides the spares, the constraints of both levels hold every clock
path to 0.5 ns of slew, and `make clock-slew` reads the slew at every pin of both trees. The
SRAM clock pins, which release 1.1 balanced after routing with buf_1 stages (0.246 ns edges),
each end in a `clkbuf_8` beside them, placed and fed when the tree is built (specification,
sections Clock tree, Memories and Spare cells).

| Figure | 1.0 (run 13) | 1.1 (run 16) | 1.2 (run 18) | 1.3 (run 20) |
|---|---|---|---|---|
| Die, top | 2,851.08 x 2,146.08 um, 6.119 mm2 | 2,590.72 x 2,118.88 um, 5.489 mm2 | same as 1.1 | same as 1.1 |
| Wire length, top / partition | 2.038 / 0.966 m | 2.031 / 0.967 m | 2.014 / 0.978 m | 2.027 / 0.978 m (13.8 mm added on the top) |
| Placed cells, top's own / partition | 10,092 / 16,403 | 9,730 / 16,385 | 9,514 / 16,711, spares 196 / 300 | same as 1.2; 32 of the top's spares used |
| Cell area, top's own / partition | 125,017 / 170,858 um2 | 123,177 / 170,601 um2 | 123,993 / 172,120 um2, spares 1,594 / 1,952 | same as 1.2 |
| Hold buffers, top: inputs / scan data / internal | 546 / 421 / 586 | 721 / 124 / 234 | 480 / 106 / 213 | same as 1.2 |
| Hold buffers, partition: inputs / scan data / internal | 35 / 32 / 3 | 46 / 1 / 3 | 57 / 14 / 4 | same as 1.2 |
| Power at tt, top / partition | 147.2 / 10.69 mW | 147.3 / 10.67 mW | 147.2 / 10.66 mW | 147.3 / 10.66 mW |
| Flat setup, func ss / ff, shift ss / ff | +0.451 / +3.785 / +3.373 / +4.180 ns | +0.443 / +3.653 / +3.249 / +4.109 ns | +0.535 / +3.809 / +3.366 / +4.116 ns | +0.194 / +3.809 / +3.366 / +4.116 ns |
| Flat hold, func ss / ff, shift ss / ff | +0.399 / +0.057 / +0.303 / +0.030 ns | +0.413 / +0.092 / +0.252 / +0.034 ns | +0.472 / +0.075 / +0.339 / +0.044 ns | +0.472 / +0.076 / +0.324 / +0.040 ns |
| Insertion, ss / ff | 4.751 / 1.732 ns | 5.055 / 1.867 ns | 4.218 / 1.544 ns | 4.216 / 1.544 ns |
| Skew, ss / ff | 0.363 / 0.154 ns | 0.391 / 0.161 ns | 0.485 / 0.142 ns | 0.483 / 0.142 ns |
| Feedback offset, ss / ff | -53 / -30 ps | +15 / -13 ps | +13 / -11 ps | +13 / -11 ps |
| Partition clock pin / own tree, latest, ss | 2.772 / 1.804 ns (over 1.8) | 3.256 / 1.559 ns | 2.496 / 1.591 ns | 2.496 / 1.591 ns |
| IR drop, top / PLL supply | 0.435% / 0.057% | 0.370% / 0.057% | 0.369% / 0.057% | 0.369% / 0.057% |
| SRAM slew at ss, data / clock pins | 0.088 / 0.195 ns | 0.089 / 0.246 ns | 0.089 / 0.081 ns | 0.089 / 0.081 ns |
| Clock-path slew, worst, ss / ff | not measured | 0.384 / 0.171 ns | 0.344 / 0.153 ns | 0.344 / 0.153 ns |

Run 20 records release 1.3's change in metal, its trials, the review findings of 1.2 and
the table of 1.2 against 1.3, and run 21 the release. Run 17 records the spare plan at the
tree and at global route and the changes that followed, run 18 the first whole sign-off of
the result and run 19 release 1.2, whose layout equals run 18's. The chip team's notes are the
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
| Clock arrival that each port's arcs fold in, per mode, corner and edge (for the register port's maximum delays) | `make track_core` | `build/track_core/views/track_core_port_clocks.txt` |
| PLL abstract, timing views and model | `make track_core` | `build/track_core/views/clock_pll/` |
| Release 1.3's changed top: the same files as the top's above (layout, abstract, timing views, netlist, parasitics, constraints, clock arrivals) | `make sector_off` | `build/track_core_sector_off/views/` |
| Release 1.3's mask list, the GDS layers that differ from 1.2 | `make mask-diff` | `build/track_core_sector_off/checks/mask_diff.txt` |
| Partition layout | `make sector_finder` | `build/sector_finder/final/sector_finder.gds` |
| Partition abstract | `make sector_finder` | `build/sector_finder/views/sector_finder.lef` |
| Partition timing views at ss, tt and ff | `make sector_finder` | `build/sector_finder/views/sector_finder_CORNER.lib` |
| Partition netlist | `make sector_finder` | `build/sector_finder/views/sector_finder.v` |
| Partition parasitics at ss, tt and ff | `make sector_finder` | `build/sector_finder/views/sector_finder_CORNER.spef` |
| Partition constraints | `make sector_finder` | `build/sector_finder/views/sector_finder_func.sdc`, `sector_finder_shift.sdc` |

`make view-check` times the top's func and shift views in a chip-level session at ss, tt
and ff and compares the setup and hold slack of every port, rising and falling, with flat
timing. The views are timed on both levels' netlists with parasitics extracted from
the final DEF as sign-off extracts them. On the release 1.2 layout the widest difference is
0.074 ns in func (`reg_addr[2]`) and 0.149 ns in shift (`scan_in[2]`), both on the setup
side at ss, against tolerances of 0.11 and 0.18 ns; on release 1.3's changed top 0.063 and
0.148 ns (run 20).

Nothing is open. These rest on estimates or were not checked:

* The SRAM has a typical-only Liberty, used at every corner with a 10% derate, so every
  figure on the SRAM paths is an estimate. Its input and clock pins see up to 0.089 ns at
  ss, about twice its tables' last point (specification, section Memories).
* The PLL is known by its figures only: its views have no arcs, no power and no layout,
  and its lock time and jitter are allowed for only by the clock uncertainty.
* Hold margins are thin: +0.040 ns in flat timing on the changed top (+0.044 ns on 1.2)
  and +0.054 ns in its sign-off (shift, ff); flat timing's worst is from `reg_wdata[27]`
  into the mask reader's write data register on both. On the changed top that register's
  clock arrives 5 ps later; the
  cause was not traced further. The specification's section Scan says what sets the margin.
* Release 1.3's slowest path runs through the change: the SRAMs' half-cycle read into
  `reg_rdata[13]`, +0.194 ns at ss (flat and sign-off), where release 1.2 had +0.535 ns
  at its worst. The read-back gate drives a 325 um net from the group `north_2` to the
  register, and that register's setup time grows with the slow edge (run 20).
* `SECTOR_OFF` acts in each output cycle, so a write that lands while a crossing's words
  leave splits that crossing (interface specification, table of requests that meet); no
  spare flip-flop was left for a per-crossing copy.
* After release 1.3 the north band keeps no spare flip-flop with reset, no `buf_4`,
  `a22o_1` or `mux2_1`; a later change at the register port or the merger reaches the mask
  band, 1,100 um south, and the remaining spares lie up to 1,454 um from a register.
* The four flip-flops that became `CONTROL` bits 15:12 are outside the scan chains. The
  register-port tests cover them (write and read-back of each value); the scan test does not
  see the change's 32 cells (specification, section Sector switch-off in metal).
* Release 1.3's routing changes met4, via4 and met5 in 38 shapes, where the nets that the
  change had to reroute ran in 1.2; the new routes themselves keep to met1 to met3.
* Both trees' lengths jump between neighboring leaf slew aims of the tree builder (run
  17); the aims are those that gave the shortest trees on the final placements, and the
  budget checks of 3.8 and 1.8 ns would catch a change that moves them.
* Both trees use data buffers and inverters beside clock cells. `make clock-cells` counts
  at the top 122 clock cells, 273 data buffers and inverters and the clock mux, and in the
  partition 4 clock gates and 172 data buffers and inverters. Rise against fall arrival at
  the 16 SRAM clock pins: up to +0.099 ns at ss (mean +0.025) and -0.098 ns at ff (mean
  -0.066); at the 288 registers that capture the half-cycle read: up to +0.181 ns at ss
  (mean +0.015) and -0.109 ns at ff. The clock mux's `mux2_1` gives the largest share at ss
  (+0.412 ns averaged over the pins), the data cells -0.280 ns and the clock cells -0.116 ns
  (run 20). Changing the tree's cells is a base-layer change, left for a later release.
* The scan capture state is no sign-off mode. It is timed flat beside func by `make
  capture-timing`, with `rst_n` held inactive, since in test mode it may change only while
  `test_clk` is stopped.
* The views are now timed on sign-off's extraction of both levels, and the view check
  applies each port's own clock arrival (run 20). What remains are differences of up to
  0.074 ns in func (`reg_addr[2]`, whose one setup arc per edge folds in another register's
  clock than flat timing's worst path) and 0.149 ns in shift (`scan_in[2]`, whose falling
  scan head flat timing drives through the input buffer), against tolerances of 0.11 and
  0.18 ns; on the changed top 0.063 and 0.148 ns.
* The feedback-tap leaf is sized on estimated wires, with no trim after routing.
* One mutant survives at the top: `u_mask_reader.held` without reset, whose value after
  reset is never observable (run 6). On the patched RTL a mutant of the project's own, the
  merger's `output_active` guard held at 1, also survives: the candidate valids are set
  only in the encoders' active window, so it is taken as equivalent, without a proof. The
  `SECTOR_OFF` timing test catches a change taken one edge late only for writes that land
  just before a crossing's token (2 of 48 writes in its run).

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
lock,design,bench,coverage,mutants` at both levels, the patched model's tests and the same
`signoff run --only` on release 1.3's configuration with the patched RTL and testbench, the
change's own mutant test (`make sector-off-mutants`), the
partition's flow through placement with its equivalence proof, the top's flow through
placement, the SRAM register check, the four-state reset check and `signoff run --early` on
both placed levels, and ends with a pass/fail count. It took 12.0 minutes on this machine
from a clean clone of the release 1.3 commit (0ea31a9), with an empty home and the kit's
variables unset, beside the release run, and passed 14 of 14.

Other targets: `make sector_finder` and `make track_core` (each level to GDS and its
hand-off views), `make sector_off` (release 1.3's change on the routed 1.2 top, its
reference netlist, hand-off views and pictures), `make mask-diff` (the GDS layers that differ
between the two tops), `make sector-off-mutants` (18 mutants of the change's RTL lines, each
run on the patched testbench until a run fails; 17 caught, one listed survivor), `make flat-timing` (flat timing, clock insertion, skew and feedback
tap from both levels' sign-off runs), `make view-check`, `make capture-timing`, `make
sram-slew`, `make clock-slew` (slew at every clock tree pin, flat and on the partition
alone), `make clock-cells` (clock-network cells by master and rise against fall at the
SRAMs), `make check-spares`, `make four-state`, `make scan-shift`, `make formal` and `make
exit-summary`. `make signoff` runs them all after both levels' layouts and sign-off runs,
which are `signoff run signoff/sector_finder.toml` and then `signoff run
signoff/track_core.toml`, each whole; then it builds the changed top, runs `signoff run
signoff/track_core_sector_off.toml` whole, and runs the top's own checks and the exit-criteria
summary again on the changed layout, each into `build/track_core_sector_off/checks`.
