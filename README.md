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

`track_core` as released (run 13): 2,851 x 2,146 um, the PLL in the southwest corner, the
four partitions in sector order, two rows of four mask SRAMs above them.

## Targets and results

The design is **signed off** and released as 1.0. In run 13, `make signoff` on a clean
checkout of commit 9a766fd rebuilt both levels from RTL to GDS and gave **SIGNOFF
PASS** for `sector_finder` (29 checks) and for `track_core` with its scan chains (31
checks, over the partition's run), and every check of the project's own passed with it.
`signoff run --release` then passed at both levels. `signoff/pending` is empty. The RTL is
frozen at e1bfd36 (run 8).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at ss (1.60 V, 100 C), 5% OCV, both modes | 11.792 ns | flat timing: setup +0.451 ns (ss), hold +0.030 ns (ff); top sign-off: +1.354 / +0.070 ns; partition: +0.441 / +0.125 ns | 13 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | 13 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks | 13 |
| Partition outline | at most 345,200 um2 | 345,180 um2 (587.52 um square) | 13 |
| Crossings processed | one per 4 cycles, none lost | 4 cycles, 0 lost | 13 |
| Latency, last quarter to last track word | 18 cycles | 15 cycles | 13 |
| Clock insertion from the PLL output, ss | 6.0 ns | 4.751 ns (flat) | 13 |
| Skew over the flat design | 0.7 ns | 0.363 ns (ss), 0.154 ns (ff) | 13 |
| Feedback tap against the hit port registers | 250 ps | -53 ps (ss), -30 ps (ff) | 13 |
| Partition insertion at ss | 1.8 ns | 1.703 ns (the flow's clock report on the final top) | 13 |
| Static IR drop, top and partition | 2% + 1% | 0.435% + 0.008% | 13 |
| PLL supply IR drop | 2% | 0.057% | 13 |
| PLL keep-out | no cell, core signal or core grid | none (floorplan check on the final DEF) | 13 |
| Partition shape | square, 50% utilization | 587.52 um square, 50.9% at placement | 2 |
| Channels between partitions | at most 40 um | 39.92 um | 7 |
| Scan shift through every chain | passes | 8 chains of 1,696 to 1,698 registers, 0 bits wrong | 13 |
| Four-state reset check | no unknown control output | 0 cycles on RTL, synthesized and final netlists | 13 |
| Placed cells | about 69,000 | 69,908 at placement (run 1, 40 seeds); 75,704 after scan, SRAM pin buffers, trees and hold repair | 1, 13 |

`make signoff` ends with the exit-criteria summary, which names each criterion with its
figure, target and verdict; run 13's is in its record. The top's own logic is 10,092
placed cells against the plan's 13,000; run 1 explains the difference. The layout widened
the SRAM column channels to 120 um and the gap between the SRAM rows to 95 um to route
without overflow (run 4), which makes the die 2,851 x 2,146 um. The floorplan as built
had a review of its own (Design review, section "Third review: the floorplan as built").

## Release 1.0

Release 1.0 is commit 9a766fd; every figure above comes from run 13 on a clean
checkout of it. The chip team's notes are the document Track core integration notes
(`doc/integration.rst`), and the floorplan and clock as built are in the Track core
specification, sections Floorplan and Clock tree.

| View | Make target | Path |
|---|---|---|
| Top layout (partitions' and SRAMs' GDS merged, PLL as an abstract) | `make track_core` | `build/track_core/views/track_core.gds` |
| Top abstract | `make track_core` | `build/track_core/views/track_core.lef` |
| Top timing views, mode func or shift at ss, tt and ff | `make track_core` | `build/track_core/views/track_core_MODE_CORNER.lib` |
| Top netlist | `make track_core` | `build/track_core/views/track_core.v` |
| Top parasitics at ss, tt and ff | `make track_core` | `build/track_core/views/track_core_CORNER.spef` |
| Top constraints as the layout resolves them | `make track_core` | `build/track_core/views/track_core_func.sdc`, `track_core_shift.sdc` |
| Feedback arrival per corner (for the `clk_ref` latency step) | `make track_core` | `build/track_core/views/track_core_feedback.txt` |
| PLL abstract, timing views and model | `make track_core` | `build/track_core/views/clock_pll/` |
| Partition layout | `make sector_finder` | `build/sector_finder/final/sector_finder.gds` |
| Partition abstract | `make sector_finder` | `build/sector_finder/views/sector_finder.lef` |
| Partition timing views at ss, tt and ff | `make sector_finder` | `build/sector_finder/views/sector_finder_CORNER.lib` |
| Partition netlist | `make sector_finder` | `build/sector_finder/views/sector_finder.v` |
| Partition parasitics at ss, tt and ff | `make sector_finder` | `build/sector_finder/views/sector_finder_CORNER.spef` |
| Partition constraints | `make sector_finder` | `build/sector_finder/views/sector_finder_func.sdc`, `sector_finder_shift.sdc` |

`make view-check` times the top's func and shift views in a chip-level session at ss and ff
and compares each port group's worst slack with flat timing (all 54 group checks within
0.5 ns, widest 0.390 ns, run 13).

Nothing is open. These rest on estimates or were not checked:

* The SRAM has a typical-only Liberty, used at every corner with a 10% derate, so every
  figure on the SRAM paths is an estimate. Its input pins see up to 0.088 ns at ss, about
  twice its tables' last point (specification, section Memories).
* The PLL is known by its figures only: its views have no arcs, no power and no layout,
  and its lock time and jitter are allowed for only by the clock uncertainty.
* Hold margins are thin: +0.030 ns in flat timing (shift, ff), +0.070 ns in the top's
  sign-off.
* The scan capture state is no sign-off mode. It is timed flat beside func by `make
  capture-timing`, with `rst_n` held inactive, since in test mode it may change only while
  `test_clk` is stopped.
* The view check's 0.5 ns tolerance is wide against the ff differences, and the tt views
  are not compared.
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
sram-slew`, `make four-state`, `make scan-shift`, `make formal` and `make exit-summary`.
`make signoff` runs them all after both levels' layouts and sign-off runs, which are
`signoff run signoff/sector_finder.toml` and then `signoff run signoff/track_core.toml`,
each whole.
