Track core release history
==========================

``track_core`` is released as a tagged state of the repository: a commit from which a clean
checkout rebuilds both levels with ``make signoff`` and passes the sign-off command at each
of them, and a run record that shows it. Every release below still builds from its commit
in a checkout of its own (``git worktree add ../track_core_1_4 9512342``, then ``make
signoff`` there), with the make targets and sign-off configurations that the commit holds.
A release's section states only runs that have been made: the clean-checkout run's result
is added by the commit that records it.

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 68

   * - Release
     - Commit
     - Run
     - Layers
   * - 1.0
     - 9a766fd
     - 13
     - all
   * - 1.1
     - be87c89
     - 16
     - all
   * - 1.2
     - 7fe1b54
     - 19
     - all
   * - 1.3
     - 0ea31a9
     - 21
     - metal and via layers only (li1 to met5), on the routed 1.2 top
   * - 1.4
     - 9512342
     - 23
     - all
   * - 1.5
     - 3b833db
     - 24, 25
     - all

Release 1.5
-----------

Release 1.5 is a power recovery on release 1.4, with release 1.4's function (the locked
testbench) and footprint. Its standard cells take 48.93 mW at tt on the sign-off workload,
against 59.37 mW in release 1.4 and a budget of 50.5 mW: the top's own cells 17.18 mW and
each partition 7.94 mW (10.56 mW in release 1.4). Run 24 recorded both levels from the
working folder with SIGNOFF PASS (28 and 30 checks) and every check of the project's own
passing; its record gives the table of release 1.4 against 1.5. Release 1.5 is commit
3b833db. In run 25, ``make signoff`` on a clean checkout of 88b7835, whose sources are
release 1.5's (the commits between change only documents and run records), gave SIGNOFF
PASS for sector_finder (29 checks) and track_core (31 checks) with all 19 steps passing,
the exit summary 39 of 39 and the footprint unchanged, and rebuilt run 24's layouts byte
for byte. ``signoff run --release`` then gave SIGNOFF PASS for both
(367 s and 1,106 s).

* The partition's seed pipeline is clock-gated: the mask register, the fabric, the select
  stage and the peak road and count registers each have a gate that opens only in the
  cycles whose results the next stage reads, so 2,696 of the partition's 2,765 registers
  are gated, and the peak register's 280 enable flip-flops became plain ones. ``ID``
  stays 0x5443_0328. The Track core specification gives the change under Changes after
  RTL freeze and the plan under Power.
* The partition's tree script moves every gate to the clock pin's net and cuts the
  builder's delay chain back; the partition's spare flip-flops far from the ungated tree's
  few leaves have clock leaves of their own; the partition's outline is the fixed 587.52 um
  square.
* The top's tree builder keeps tree cells at most 600 um apart, and every clock tree pin
  keeps 10% of the 0.5 ns limit in hand (worst 0.394 ns at ss).
* The routed top's repairs read sign-off's extraction of the layout they repair, with
  margins of 10% and 0.05 ns, and the top holds 866 hold buffers (1,101 in release 1.4).
* ``make footprint`` compares both levels with a build of release 1.4 (commit 9512342).

After release 1.5, main's sign-off was made stricter with no layout change. The top's
sign-off configuration no longer lists the SRAM address and write-mask pins as macro pins,
so the electrical check holds them to the 0.09 ns of the run-time SRAM Liberty in place of
the SDC's 1.5 ns, and the SRAM slew report fails where a pin is over 0.09 ns. In run 27,
``make signoff`` on a clean checkout of commit aad792a gave SIGNOFF PASS for sector_finder
(29 checks) and track_core (31 checks) with all 19 steps passing, the exit summary 40 of 40
and the footprint unchanged against its own build of release 1.4, and rebuilt release
1.5's layouts byte for byte. ``signoff run --release`` then gave SIGNOFF PASS for both
(472 s and 1,349 s).

Release 1.4
-----------

Release 1.4 (commit 9512342, run 23) is the next all-layer revision. It takes release
1.3's change into the RTL and mends in the base layers what releases 1.2 and 1.3 left
there. In run 23, ``make signoff`` on a clean checkout gave SIGNOFF PASS for sector_finder
(29 checks) and track_core (31 checks) with every own check and the exit-criteria summary
passing, and ``signoff run --release`` gave SIGNOFF PASS for both. An earlier candidate,
commit b11477c (run 22), gave SIGNOFF PASS at both levels too but was not signed off: the
partition's own clock tree, built of clock cells, took 2.025 ns against its 1.8 ns budget.
Release 1.4 rebuilds the top of that tree by script after the tree builder (1.573 ns), and
its top repairs the routed layout further (see the last item). Run 23's record gives the
table of run 22 against release 1.4, and run 22's that of release 1.3 against run 22.

* ``CONTROL.SECTOR_OFF`` (bits 15:12) is part of ``rtl/``, with release 1.3's meaning, but
  each crossing takes it once, at its token edge, as it takes ``ACTIVE_SET`` and
  ``MIN_LAYERS``. A write therefore never splits a crossing, which release 1.3 could not
  avoid because no spare flip-flop was left for a per-crossing copy. The new registers are
  in the scan chains. ``ID`` reads revision 0x03 (0x5443_0328 for 40 seeds). The Track core
  interface gives the register map and the outcome of a write at each landing edge, with
  release 1.3's beside it.
* Every clock network of both levels is built of clock cells, the clock gates and the one
  clock mux. Release 1.3's trees held 273 data buffers and inverters at the top beside 122
  clock cells and 172 in the partition, and its ``mux2_1`` clock mux gave +0.412 ns of rise
  against fall at ss, averaged over the SRAM clock pins and the half-cycle capture
  registers (run 20). Release 1.4's trees are clock inverters under a ``clkbuf_16`` root
  at both levels, with a ``mux2_4`` clock mux: no data cell on any clock network (top 388
  clock cells and the mux, partition 104), and rise against fall at most +0.174 ns at ss
  against the budget of 0.25 ns (run 23). In the partition the history gates hang on the
  clock pin's net and one trunk inverter drives the ungated tree's lower levels.
* The spare cells are planned again (Track core specification, section Spare cells),
  because release 1.3's change used up the north band's spares at the register port: four
  groups stand at the register port's and the merger's logic, the partition has spare
  flip-flops in every group, and the spare check judges each type's reach (296 in the
  partition, 304 at the top, farthest 152 / 574 um against reaches of 160 / 780 um, run
  23).
* The footprint stays release 1.3's: both levels' outlines, pins with their shapes and
  layers, the PLL's place, halo and supply feeds, and the places of the partitions and
  SRAMs. ``make footprint`` compares both levels' DEF and abstract with a build of commit
  0ea31a9 at the end of ``make signoff``.
* Release 1.3's patches, its make targets (``make sector_off``, ``make mask-diff``, ``make
  sector-off-mutants``) and its sign-off configuration ``track_core_sector_off`` left main.
  The scripts of the metal-change stage stay in ``flow/scripts`` for the block's next
  change in metal. The document Tools, section Metal-only change, says which release last
  ran them and what the stage cannot yet do.
* The flow's repairs changed with the new trees: the partition's slew and capacitance
  repair aims 30% inside the limits, the top keeps 15% of met1 in reserve at global
  routing, and on the routed top a clock-tree cell far from its driver moves to the middle
  of its path, slew and capacitance are repaired again behind hold repair, and shift-mode
  hold is repaired at the ports (run 23).

Release 1.3
-----------

Release 1.3 (commit 0ea31a9, run 21) is release 1.2 with ``CONTROL.SECTOR_OFF`` (bits
15:12), with which the readout silences a noisy or dead sector, and ``ID`` revision 0x02
(0x5443_0228). It was made in metal alone on the routed release 1.2 top, so that only
metal and via masks are new: 32 of the top's spare cells carry the change, 62 nets were
routed again on met1 to met3, and every cell, place and master of 1.2, the partition and
the clock tree stay as they were (section The change in metal below). The RTL and
testbench stayed release 1.2's, and the change was a patch of the RTL, model and testbench
applied to a copy under ``build/``.

The change's sign-off configuration, ``signoff/track_core_sector_off.toml`` at that commit,
holds the base layers, ports, pins, outline and clock tree in its ``[frozen]`` table against
the rebuilt 1.2 DEF, and sign-off's equivalence compared the changed netlist with the
patched RTL's. ``make mask-diff`` lists the GDS layers that differ from 1.2, which are the
masks of the change (Track core integration notes, section Release 1.3).

In run 21, ``make signoff`` on a clean checkout of 0ea31a9 rebuilt the partition and the 1.2
top, made the change on the routed top and gave SIGNOFF PASS for ``sector_finder`` (29
checks), ``track_core`` (31) and ``track_core_sector_off`` (32, its ``[frozen]`` base
unchanged). Every check of the project's own passed on both tops, and ``signoff run
--release`` passed for all three. The rebuilt 1.2 layout equals release 1.2's and the
changed layout equals run 20's, from which the figures are taken. Run 20 records the change,
its trials and the table of 1.2 against 1.3.

The change left these, which release 1.4 takes up:

* The slowest path runs through the change, from the SRAMs' half-cycle read into
  ``reg_rdata[13]``, +0.194 ns at ss where release 1.2 had +0.535 ns. A read-back gate in
  the group ``north_2`` drives a 325 um net to the register (run 20).
* ``SECTOR_OFF`` acts in each output cycle, so a write that lands while a crossing's words
  leave splits that crossing.
* The north band keeps no spare flip-flop with reset and no ``buf_4``, ``a22o_1`` or
  ``mux2_1``. A later change at the register port or the merger would reach the mask band,
  1,100 um south, and the remaining spares lie up to 1,454 um from a register (650 um
  before the change).
* The four flip-flops that became ``CONTROL`` bits 15:12 are outside the scan chains. The
  register-port tests cover them, and the scan test does not see the change's 32 cells.
* The change's routing rerouted whole nets, so met4, via4 and met5 differ from 1.2 in 38
  shapes (document Tools, section Metal-only change).

The change in metal
~~~~~~~~~~~~~~~~~~~

Release 1.3 adds ``CONTROL.SECTOR_OFF`` (bits 15:12) and reads ``ID`` revision 0x02. It is
made on the routed release 1.2 top in metal alone: every cell, place and master of 1.2,
fill included, stays, and only routing and via layers change. The partition is not
touched. The change was a patch of the RTL, model and testbench in ``eco/sector_off``,
which make applied to a copy under ``build/eco/sector_off``. The patched RTL, synthesized
with the top's own synthesis script, is the change's reference netlist, and a script
(``eco/sector_off/change.tcl``) puts the change onto the spare cells of the 1.2 database.

Function and timing
^^^^^^^^^^^^^^^^^^^

With bit s set, sector s offers no candidate to the merger, so its words do not leave, the
other sectors pack into the lanes as if it had none, and its overflow is not counted. The
bit acts in every output cycle: the merger leaves sector s out of output cycle k of a
crossing when ``CONTROL`` holds the bit before the edge that puts that cycle on the ports. A
write that lands while a crossing's words leave therefore changes that crossing's later
cycles. We considered taking ``SECTOR_OFF`` once per crossing, at output cycle 0, as
``ACTIVE_SET`` is taken at the token. That needs a held copy of each bit beside the merger,
four more flip-flops with a mux each, and the north band's four groups hold eight
flip-flops in all, of which four must be the ``CONTROL`` bits with their reset. The held
copies would also need the output cycle 0 signal, which is available only at the merger,
while every write and read of ``CONTROL`` happens 600 um to the east. A bit that splits a
crossing is harmless for its use: the register port is asynchronous, so software cannot
choose the crossing anyway, and a sector is switched off because its chamber part stays
noisy or dead for many crossings. ``OVERFLOWS`` counts with the value of output cycle 0.

Cells and where they stand
^^^^^^^^^^^^^^^^^^^^^^^^^^

The change needs four flip-flops with reset, a write mux for each, a gate on each sector's
candidate valid and the read-back of each bit into the read data register. The north band's
four groups lie about 470 to 620 um apart, and the register port, with every net the
change reads there, lies beside ``north_2``. Those nets are driven by small cells: the read
select of ``CONTROL`` by a ``nor2_2``, the write data by the port's ``clkbuf_1`` and
``clkdlybuf4s50_1`` cells and the read value of bit 12 by a ``nand4_1``. A spare's
``_1`` output reaches about 200 to 450 um before its slew passes 1.3 ns at ss, an
``inv_2`` about 900 um and a ``buf_4`` about 1,500 um (from the kit's tables at 0.2 fF/um,
which the extraction gives for these wires). So every net between groups leaves on a
``buf_4`` or an ``inv_2``, and the cells that read the weak nets stand in ``north_2``.
Each gate of the change names its group in the script, and the script takes the nearest
free spare of its type in that group.

.. list-table:: The change's cells by group (32 spares)
   :header-rows: 1
   :widths: 14 86

   * - Group
     - Cells
   * - ``north_2``
     - ``CONTROL`` bit 12 (``dfrtp_1``) and its write mux (``mux2_1``); the read-back of
       bit 12 (``a22o_1``), bit 13 (``o21ai_1``, ``nor2_1``, ``nand2_1``) and bit 15
       (``a21oi_1``, ``xor2_1``); relays: bit 12's complement west (``inv_2``), write data
       13 west (``inv_2``), the read select east (``buf_4``)
   * - ``north_1``
     - ``CONTROL`` bit 15 (``dfrtp_1``) and sector 3's gate (``mux2_1``), sector 0's gate
       (``a22o_1`` as AND of the valid and bit 12's complement); relays: bit 15 east
       (``buf_4``), write data 13 to ``north_0`` (``inv_2``), the write strobe to
       ``north_0`` (``inv_2`` from its complement)
   * - ``north_0``
     - ``CONTROL`` bit 13 (``dfrtp_1``) and its write mux (``mux2_1``), sector 1's gate
       (``a22o_1`` and ``inv_2``); relay: bit 13 east (``buf_4``)
   * - ``north_3``
     - ``CONTROL`` bit 14 (``dfrtp_1``) and its write mux (``a22o_1``, with the strobe's
       complement from an ``inv_2``), sector 2's gate (``mux2_1``) at the input of the
       ``inv_6`` that starts sector 2's run west, the read-back of bit 14 (``a21oi_1``,
       ``inv_2``); bit 15's write mux (two ``nand2_1`` and an ``o21ai_1``) and its relay
       west (``buf_4``)

Sectors 0, 1 and 3 are gated where their valid enters the merger, sector 2 at the inverter
of its wire that is nearest ``north_3``. The ``ID`` change takes no spare. In 1.2 the read
terms of bits 8 and 9 (``MIN_LAYERS`` and ``CROSSINGS`` bits 8 and 9) stand in two
neighboring cells, and bit 8's path passes an ``o21ai`` that ORs in the ``ID`` select while
bit 9's does not. The two cells swap their data inputs and their destinations, so the
select moves from bit 8 to bit 9 and ``ID`` reads 0x5443_0228.

The change leaves 20 of the north band's 52 spares (in ``north_2`` only a ``nand2_1`` and
the ``dfxtp_1``) and every spare of the mask, south, west and east groups. The north band
has no flip-flop with reset left and no ``buf_4``, so a later change at the register port
would have to reach the mask band, 1,100 um to the south. Run 21 gives the spare check's
figures.

Routing
^^^^^^^

The router has no step that routes a few nets of a finished layout while it holds every
other wire, so the stage works in two sessions. The first reads the routed 1.2 database,
connects the spares by query and removes the wires of every net whose pins changed (62
nets). A second session reads that layout, turns every other signal net into a
special net whose shapes are its own wires, so that the router sees them only as
obstructions, and routes the 62 nets on met1 to met3. The router's antenna cure is held to
metal bridges, because a metal-only change adds no cell. Their routes are spliced into the
changed DEF, and the flow's final report and GDS step run on it. Every other wire is the
base's, shape for shape. The nets that lost pins, among them the merger's inputs, which ran
on met4, are routed anew, so met4, met5 and their vias also differ from 1.2 where those
nets ran.

The spare flip-flops that become ``CONTROL`` bits are not in the scan chains, because the
change can add no scan mux and the chains' lengths are part of the test programs. They are
tested through the register port: a write of each ``SECTOR_OFF`` value and its read-back
cover both values of each flip-flop, its write mux and its read-back, and a crossing with
the bit set covers the gate. The scan test does not see these 32 cells, about 0.04% of the
76,358 placed cells, or 0.3% of the top's own 9,514, and its stuck-at coverage of the top
is that much lower unless the test program adds those register-port patterns.

Release 1.2
-----------

Release 1.2 (commit 7fe1b54, run 19) keeps the top and partition outlines, the pins, the
PLL's corner and feeds, the RTL and the testbench of 1.1. It adds spare cells to the base
layers of both levels (300 per partition, 196 at the top) for a later fix in metal alone.
The SRAM clock pins, which release 1.1 balanced after routing with ``buf_1`` stages and
0.246 ns edges, each end in a ``clkbuf_8`` beside them, placed and fed when the tree is
built, which brought their slew to 0.081 ns. The constraints of both levels hold every
clock path to 0.5 ns of slew, and ``make clock-slew`` reads the slew at every pin of both
trees. The flow's own extractions count the kit's via resistance, and the routed top gets
one more slew and capacitance repair (Track core specification, sections Clock tree,
Memories and Spare cells).

Run 17 records the spare plan at the tree and at global route and the changes that
followed, run 18 the first whole sign-off of the result, and run 19 the release, whose
layout equals run 18's.

Release 1.1
-----------

Release 1.1 (commit be87c89, run 16) keeps the partition's outline, pins and RTL and
rebuilds the top in a compact outline of 5.489 mm2, under the 5.5 mm2 target that release
1.0's 6.119 mm2 missed. Release 1.0's west column was 300.84 um wide over the whole height
only because partition 0 started east of the PLL keep-out, and its mask band was 305.5 um
high while global routing used at most 329 of 899 free tracks across it (run 4). In 1.1 the
partition row stands over the keep-out, the side columns are 60 um and the mask band 233 um
(Track core specification, section Floorplan).

The clock tree was rebuilt with the outline. The window's clock gates are copied per
sector, the SRAM clock pins are balanced to the registers after routing, and the
partition's history gate is copied in four, which brought the partition's own tree to
1.559 ns, under its 1.8 ns budget (1.804 ns in release 1.0). Run 14 records the outlines
tried at global route, run 15 the first sign-off of the compact outline and run 16 the
release.

Release 1.0
-----------

Release 1.0 (commit 9a766fd, run 13) is the first release: both levels built from the RTL
frozen at e1bfd36 (run 8), on a top of 2,851.08 x 2,146.08 um, and signed off with every
check of the project's own. Its final DEF and netlists are those of run 12, which added the
SRAM pin buffers and the partition's hold constraints.

Figures by release
------------------

Release 1.3's figures are those of its changed top where the change moved them, else the
base's, which it keeps.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Figure
     - 1.0 (run 13)
     - 1.1 (run 16)
     - 1.2 (run 18)
     - 1.3 (run 20)
   * - Die, top
     - 2,851.08 x 2,146.08 um, 6.119 mm2
     - 2,590.72 x 2,118.88 um, 5.489 mm2
     - same as 1.1
     - same as 1.1
   * - Wire length, top / partition
     - 2.038 / 0.966 m
     - 2.031 / 0.967 m
     - 2.014 / 0.978 m
     - 2.027 / 0.978 m (13.8 mm added on the top)
   * - Placed cells, top's own / partition
     - 10,092 / 16,403
     - 9,730 / 16,385
     - 9,514 / 16,711, spares 196 / 300
     - same as 1.2, 32 of the top's spares used
   * - Cell area, top's own / partition
     - 125,017 / 170,858 um2
     - 123,177 / 170,601 um2
     - 123,993 / 172,120 um2, spares 1,594 / 1,952
     - same as 1.2
   * - Hold buffers, top: inputs / scan data / internal
     - 546 / 421 / 586
     - 721 / 124 / 234
     - 480 / 106 / 213
     - same as 1.2
   * - Hold buffers, partition: inputs / scan data / internal
     - 35 / 32 / 3
     - 46 / 1 / 3
     - 57 / 14 / 4
     - same as 1.2
   * - Power at tt, top / partition
     - 147.2 / 10.69 mW
     - 147.3 / 10.67 mW
     - 147.2 / 10.66 mW
     - 147.3 / 10.66 mW
   * - Flat setup, func ss / ff, shift ss / ff
     - +0.451 / +3.785 / +3.373 / +4.180 ns
     - +0.443 / +3.653 / +3.249 / +4.109 ns
     - +0.535 / +3.809 / +3.366 / +4.116 ns
     - +0.194 / +3.809 / +3.366 / +4.116 ns
   * - Flat hold, func ss / ff, shift ss / ff
     - +0.399 / +0.057 / +0.303 / +0.030 ns
     - +0.413 / +0.092 / +0.252 / +0.034 ns
     - +0.472 / +0.075 / +0.339 / +0.044 ns
     - +0.472 / +0.076 / +0.324 / +0.040 ns
   * - Insertion, ss / ff
     - 4.751 / 1.732 ns
     - 5.055 / 1.867 ns
     - 4.218 / 1.544 ns
     - 4.216 / 1.544 ns
   * - Skew, ss / ff
     - 0.363 / 0.154 ns
     - 0.391 / 0.161 ns
     - 0.485 / 0.142 ns
     - 0.483 / 0.142 ns
   * - Feedback offset, ss / ff
     - -53 / -30 ps
     - +15 / -13 ps
     - +13 / -11 ps
     - +13 / -11 ps
   * - Partition clock pin / own tree, latest, ss
     - 2.772 / 1.804 ns (over 1.8)
     - 3.256 / 1.559 ns
     - 2.496 / 1.591 ns
     - 2.496 / 1.591 ns
   * - IR drop, top / PLL supply
     - 0.435% / 0.057%
     - 0.370% / 0.057%
     - 0.369% / 0.057%
     - 0.369% / 0.057%
   * - SRAM slew at ss, data / clock pins
     - 0.088 / 0.195 ns
     - 0.089 / 0.246 ns
     - 0.089 / 0.081 ns
     - 0.089 / 0.081 ns
   * - Clock-path slew, worst, ss / ff
     - not measured
     - 0.384 / 0.171 ns
     - 0.344 / 0.153 ns
     - 0.344 / 0.153 ns
