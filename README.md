# Track-finding core

`track_core` is the four-sector track-finding core of a drift-chamber trigger ASIC in sky130
(sky130hd cells) at 84.8 MHz. For every crossing of the 21.2 MHz accelerator reference it takes
a 1,024-cell hit map in four quarters, shares the edge cells with the sectors beside it and
with the neighbor chips over two 16-bit links, keeps four crossings of history per sector and
tests 40 seed positions per sector against eight roads streamed from eight mask SRAMs. Up to
four 16-bit track words leave per cycle, and an asynchronous register port loads the mask
sets. The sector partition `sector_finder` is hardened once and placed four times; the analog
team's PLL is a black box described by our own views.

![track_core after routing](doc/images/track_core_routed.png)

`track_core` as released in 1.1 (run 16): 2,591 x 2,119 um, the PLL in the southwest corner
under partition 0, the four partitions in sector order, two rows of four mask SRAMs above
them.

## Targets and results

The design is **signed off** and released as 1.1. In run 16, `make signoff` on a clean
checkout of commit be87c89 rebuilt both levels from RTL to GDS and gave **SIGNOFF PASS**
for `sector_finder` (29 checks) and for `track_core` with its scan chains (31 checks, over
the partition's run), and every check of the project's own passed with it. `signoff run
--release` then passed at both levels. `signoff/pending` is empty. The RTL is
frozen at e1bfd36 (run 8); release 1.1 changed no RTL and no testbench.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at ss (1.60 V, 100 C), 5% OCV, both modes | 11.792 ns | flat timing: setup +0.443 ns (ss), hold +0.034 ns (ff); top sign-off: +1.128 / +0.029 ns; partition: +0.443 / +0.125 ns | 16 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | 16 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks | 16 |
| Top die, release 1.1 | at most 5.5 mm2, 10% below release 1.0 | 5.489 mm2 (2,590.72 x 2,118.88 um) | 16 |
| Partition outline | at most 345,200 um2 | 345,180 um2 (587.52 um square) | 16 |
| Crossings processed | one per 4 cycles, none lost | 4 cycles, 0 lost | 16 |
| Latency, last quarter to last track word | 18 cycles | 15 cycles | 16 |
| Clock insertion from the PLL output, ss | 6.0 ns | 5.055 ns (flat) | 16 |
| Skew over the flat design | 0.7 ns | 0.391 ns (ss), 0.161 ns (ff) | 16 |
| Feedback tap against the hit port registers | 250 ps | +15 ps (ss), -13 ps (ff) | 16 |
| PLL output to a partition clock pin, ss | 3.8 ns | 3.256 ns (flat) | 16 |
| Partition's own tree, ss | 1.8 ns | 1.559 ns (flat) | 16 |
| Static IR drop, top and partition | 2% + 1% | 0.370% + 0.008% | 16 |
| PLL supply IR drop | 2% | 0.057% | 16 |
| PLL keep-out | no cell, core signal or core grid | none (floorplan check on the final DEF) | 16 |
| Partition shape | square, 50% utilization | 587.52 um square, 50.9% at placement | 2 |
| Channels between partitions | at most 40 um | 39.92 um | 16 |
| Scan shift through every chain | passes | 8 chains of 1,696 to 1,698 registers, 0 bits wrong | 16 |
| Four-state reset check | no unknown control output | 0 cycles on RTL, synthesized and final netlists | 16 |
| Placed cells | about 69,000 | 69,908 at placement (run 1, 40 seeds); 75,270 after scan, SRAM pin buffers, trees and hold repair | 1, 16 |

`make signoff` ends with the exit-criteria summary, which names each criterion with its
figure, target and verdict; run 16's passes 33 of 33 and is in its record. The floorplan
as built had a review of its own (Design review, section Fourth review: the compact outline).

## Release 1.1 and release 1.0

Release 1.1 is commit be87c89 (run 16). It keeps the partition's outline, pins and RTL
and rebuilds the top in a compact outline: the partition row stands over the PLL
keep-out, the side columns are 60 um and the mask band 233 um, derived in the
specification, section Floorplan. The clock tree was rebuilt with it (specification,
section Clock tree): the window's clock gates are copied per sector, the SRAM clock pins
balanced to the registers after routing, and the partition's history gate copied in four,
which brought the partition's own tree under its 1.8 ns budget, 4 ps over which it stood
in release 1.0. Release 1.0 is commit 9a766fd and stays buildable from it with `make
signoff`.

| Figure | 1.0 (run 13) | 1.1 (run 16) |
|---|---|---|
| Die, top | 2,851.08 x 2,146.08 um, 6.119 mm2 | 2,590.72 x 2,118.88 um, 5.489 mm2 |
| Wire length, top / partition | 2.038 / 0.966 m | 2.031 / 0.967 m |
| Placed cells, top's own / partition | 10,092 / 16,403 | 9,730 / 16,385 |
| Cell area, top's own / partition | 125,017 / 170,858 um2 | 123,177 / 170,601 um2 |
| Hold buffers, top: inputs / scan data / internal | 546 / 421 / 586 | 721 / 124 / 234 |
| Hold buffers, partition: inputs / scan data / internal | 35 / 32 / 3 | 46 / 1 / 3 |
| Power at tt, top / partition | 147.2 / 10.69 mW | 147.3 / 10.67 mW |
| Flat setup, func ss / ff, shift ss / ff | +0.451 / +3.785 / +3.373 / +4.180 ns | +0.443 / +3.653 / +3.249 / +4.109 ns |
| Flat hold, func ss / ff, shift ss / ff | +0.399 / +0.057 / +0.303 / +0.030 ns | +0.413 / +0.092 / +0.252 / +0.034 ns |
| Insertion, ss / ff | 4.751 / 1.732 ns | 5.055 / 1.867 ns |
| Skew, ss / ff | 0.363 / 0.154 ns | 0.391 / 0.161 ns |
| Feedback offset, ss / ff | -53 / -30 ps | +15 / -13 ps |
| Partition's own tree, latest, ss | 1.804 ns (over 1.8) | 1.559 ns |
| IR drop, top / PLL supply | 0.435% / 0.057% | 0.370% / 0.057% |

Run 14 records the floorplans tried at global route, run 15 the first sign-off of the
compact outline and run 16 the release, whose layout is byte-identical to run 15's. The
chip team's notes are the document Track core integration notes (`doc/integration.rst`).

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
timing. On the release 1.1 layout the widest difference is 0.230 ns in func and 0.300 ns
in shift, both on the hold side of `hit_data[125]` at ss, against tolerances of 0.26 and
0.33 ns.

Nothing is open. These rest on estimates or were not checked:

* The SRAM has a typical-only Liberty, used at every corner with a 10% derate, so every
  figure on the SRAM paths is an estimate. Its input pins see up to 0.089 ns at ss, about
  twice its tables' last point, and its clock pins up to 0.246 ns, where eight have buf_1
  trim stages (specification, section Memories).
* The PLL is known by its figures only: its views have no arcs, no power and no layout,
  and its lock time and jitter are allowed for only by the clock uncertainty.
* Hold margins are thin: +0.034 ns in flat timing and +0.029 ns in the top's sign-off
  (shift, ff, from `reg_wdata` into the register port's write data).
* The partition's tree is shorter because the tree builder uses inverters once its history
  gate is copied; why it does was not found, and the 1.8 ns check would catch a tool
  version that stops.
* The scan capture state is no sign-off mode. It is timed flat beside func by `make
  capture-timing`, with `rst_n` held inactive, since in test mode it may change only while
  `test_clk` is stopped.
* The top's timing views take their clock tree from the flow's extraction. On the
  branch that clocks the port registers of `hit_data[112]` to `[138]`, `hit_valid` and
  `hit_start`, the clock arrives up to 0.29 ns later with the sign-off parasitics at ss,
  so the views show up to 0.30 ns more hold slack there than flat timing does.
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

It runs the model tests, the handshake proof, `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the partition's flow through placement with its equivalence proof, the
top's flow through placement, the SRAM register check, the four-state reset check and
`signoff run --early` on both placed levels, and ends with a pass/fail count. It took about
5.5 minutes on this machine from a clean clone, with coverage (run 10).

Other targets: `make sector_finder` and `make track_core` (each level to GDS and its
hand-off views), `make flat-timing` (flat timing, clock insertion, skew and feedback tap
from both levels' sign-off runs), `make view-check`, `make capture-timing`, `make
sram-slew`, `make clock-slew` (slew at every clock tree pin, flat and on the partition
alone), `make check-spares`, `make four-state`, `make scan-shift`, `make formal` and
`make exit-summary`.
`make signoff` runs them all after both levels' layouts and sign-off runs, which are
`signoff run signoff/sector_finder.toml` and then `signoff run signoff/track_core.toml`,
each whole.
