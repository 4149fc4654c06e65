Track core release history
==========================

``track_core`` is released as a tagged state of the repository: a commit from which a clean
checkout rebuilds both levels with ``make signoff`` and passes the sign-off command at each
of them, and a run record that shows it. Every release below still builds from its commit
in a checkout of its own (``git worktree add ../track_core_1_3 0ea31a9``, then ``make
signoff`` there), with the make targets and sign-off configurations that the commit holds.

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
     - not released
     -
     - all

Release 1.4
-----------

Release 1.4 is the next all-layer revision. It takes release 1.3's change into the RTL and
mends in the base layers what releases 1.2 and 1.3 left there. It has not been signed off
yet, and its figures will come from its own sign-off run.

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
  registers (run 20).
* The spare cells are planned again (Track core specification, section Spare cells),
  because release 1.3's change used up the north band's spares at the register port.
* The footprint stays release 1.3's: both levels' outlines, pins with their shapes and
  layers, the PLL's place, halo and supply feeds, and the places of the partitions and
  SRAMs. ``make footprint`` compares both levels' DEF and abstract with a build of commit
  0ea31a9 at the end of ``make signoff``.
* Release 1.3's patches, its make targets (``make sector_off``, ``make mask-diff``, ``make
  sector-off-mutants``) and its sign-off configuration ``track_core_sector_off`` left main.
  The scripts of the metal-change stage stay in ``flow/scripts`` for the block's next
  change in metal. The document Tools, section Metal-only change, says which release last
  ran them and what the stage cannot yet do.

Release 1.3
-----------

Release 1.3 (commit 0ea31a9, run 21) is release 1.2 with ``CONTROL.SECTOR_OFF`` (bits
15:12), with which the readout silences a noisy or dead sector, and ``ID`` revision 0x02
(0x5443_0228). It was made in metal alone on the routed release 1.2 top, so that only
metal and via masks are new: 32 of the top's spare cells carry the change, 62 nets were
routed again on met1 to met3, and every cell, place and master of 1.2, the partition and
the clock tree stay as they were (Track core specification, section Sector switch-off in
metal). The RTL and testbench stayed release 1.2's, and the change was a patch of the RTL,
model and testbench applied to a copy under ``build/``.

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
