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

`track_core` as signed off (run 10): 2,851 x 2,146 um, the PLL in the southwest corner, the
four partitions in sector order, two rows of four mask SRAMs above them.

## Targets and results

The design is **signed off**. In run 10, `make signoff` on a clean checkout of commit
8c97fb9 rebuilt both levels from RTL to GDS and gave **SIGNOFF PASS** for `sector_finder`
(28 checks) and for `track_core` with its scan chains (31 checks, over the partition's
run), and the project's own checks passed with it: flat timing across the hierarchy, the
feedback tap, clock insertion and skew, the scan shift through all eight chains, the
four-state reset check, the SRAM register check and the handshake proof. The keep-out is
checked on every top layout by the flow. Run 11 repeated `make signoff` on a clean checkout
of 8a8eed9 with the kit's location unset in the environment, as CI has it: the same
verdicts and figures, and the same DEF and netlists. `signoff/pending` is empty. The RTL is frozen at
e1bfd36 (run 8).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at ss (1.60 V, 100 C), 5% OCV, both modes | 11.792 ns | flat timing: setup +0.626 ns (ss), hold +0.041 ns (ff); top sign-off: +0.584 / +0.059 ns | 10 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | 3, 10 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks | 10 |
| Crossings processed | one per 4 cycles, none lost | 4 cycles, 0 lost | 10 |
| Latency, last quarter to last track word | 18 cycles | 15 cycles | 10 |
| Clock insertion from the PLL output, ss | 6.0 ns | 4.554 ns (flat) | 10 |
| Skew over the flat design | 0.7 ns | 0.343 ns (ss), 0.148 ns (ff) | 10 |
| Feedback tap against the hit port registers | 250 ps | +70 ps (ss), +26 ps (ff) | 10 |
| Partition insertion at ss | 1.8 ns | 1.645 ns | 3 |
| Static IR drop, top and partition | 2% + 1% | 0.435% + 0.008% | 10 |
| PLL supply IR drop | 2% | 0.057% | 10 |
| PLL keep-out | no cell, core signal or core grid | none (floorplan check on the final DEF) | 10 |
| Partition shape | square, 50% utilization | 587.52 um square, 50.9% at placement | 2 |
| Channels between partitions | at most 40 um | 39.92 um | 7 |
| Scan shift through every chain | passes | 8 chains of 1,696 to 1,698 registers, 0 bits wrong | 10 |
| Placed cells | about 69,000 | 69,908 at placement (run 1, 40 seeds); 79,581 after scan, trees and hold repair | 1, 9 |

The top's own logic is 9,617 placed cells against the plan's 13,000; run 1 explains the
difference. The layout widened the SRAM column channels to 120 um and the gap between the
SRAM rows to 95 um to route without overflow (run 4), which makes the die 2,851 x 2,146 um.
The floorplan as built had a review of its own, whose four faults in the plan's text are
fixed in the specification (Design review, section "Third review: the floorplan as built"). SRAM timing rests on the macro's typical-only Liberty with a 10% derate,
so every figure on the SRAM paths is an estimate.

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
| `doc/` | specification, interface, design review |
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

Other targets: `make sector_finder` (partition to GDS and its hand-off views),
`make track_core` (top to GDS and its hand-off views, listed in the interface
specification under Hand-off views), `make flat-timing` (flat timing, clock insertion,
skew and feedback tap from both levels' sign-off runs), `make four-state`, `make formal`.
The sign-off runs themselves are `signoff run signoff/sector_finder.toml` and then
`signoff run signoff/track_core.toml`, each whole.
