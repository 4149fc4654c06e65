Run 22: release 1.4 from a clean checkout
=========================================

Release 1.4 is an all-layer revision of release 1.3. It takes ``CONTROL.SECTOR_OFF`` into
the RTL with the crossing rule, reads ``ID`` revision 0x03, builds both levels' clock trees
of clock cells alone and plans the spare cells again, on release 1.3's footprint. This
record covers the trials that set the clock trees, an integration build on the working
folder, and the run that decides the release: ``make signoff`` on a fresh clone with an
empty build folder and an empty home folder, then ``signoff run --release`` for both
configurations.

Function
--------

``SECTOR_OFF`` (``CONTROL`` bits 15:12) is copied with the token at E0, as ``ACTIVE_SET``
and ``MIN_LAYERS`` are. At E4 the top sets each sector's own copy of ``min_layers`` to 15
for a switched-off sector, else to the crossing's ``MIN_LAYERS``, and the partition takes
it at E5. No road reaches 15 layers, so the sector finds no candidate and reports no
overflow for the whole crossing, and no crossing is split. The partition and its ports are
unchanged, and the merger is release 1.2's again. The change adds 20 flip-flops with reset
to the top, all in the scan chains (synthesis: 2,536 registers against 2,516), and the
scan chains grow from 1,696 to 1,698 registers to 1,699 to 1,700.

Testbench
---------

Release 1.4's testbench is release 1.3's patched testbench, now in ``tb/``, with only what
the crossing rule and the new ``ID`` change. Test by test:

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Test
     - Change from release 1.3's patched testbench
     - Why
   * - bench model
     - Each crossing keeps the ``SECTOR_OFF`` that its token took, with ``ACTIVE_SET`` and
       ``MIN_LAYERS``, and merges all four output cycles and counts ``OVERFLOWS`` with
       it; ``ID`` is 0x5443_03xx.
     - the crossing rule, the new ``ID``
   * - workload, control, resync, boundary, resets, registers, masks, random, sparse,
       sector_off, sector_random
     - unchanged (they run on the bench model above)
     - 
   * - sector_timing
     - rewritten as the landing test: 48 writes of ``ACTIVE_SET`` and ``SECTOR_OFF``
       together, aimed at E0 - 3 to E0 + 4 and E0 + 12 to E0 + 15 of a crossing, with
       crossings back to back (twice) and with one and two empty slots; every crossing
       around a write must show one write's values in all four output cycles, one landing
       edge must explain every crossing, and ``OVERFLOWS`` must match each write's run.
       Release 1.3's split checks are gone.
     - the crossing rule
   * - sector_registers
     - expects 0x5443_0328
     - the new ``ID``
   * - sector_resets
     - 12 resets in mid-traffic instead of 6 (``rst_n`` alone, the PLL's lock loss alone
       and both, four times each), with sectors switched off in ``CONTROL`` and in the crossings in
       flight; the first access after each reset is a read of ``CONTROL`` or a write
       followed by a read
     - resets clear ``SECTOR_OFF`` and the crossing's copy
   * - sign-off run list
     - the random-start run is ``+test=sector_resets,random +seed=9
       +verilator+rand+reset+2``, so the resets start from a random state; still 12 runs
     - the resets at their minimum length from a random start

A copy of the RTL that takes ``SECTOR_OFF`` one edge early and one that takes it one edge
late both fail run 2 (``control,sector_timing``): each is caught on the 12 of the 48 writes
that land at a token edge (late copy) or at the edge before one (early copy). The reset of
the crossing's copy cannot be seen at any port, because every token loads the copy before a
crossing reads it; the mutants that change only that reset are proved equivalent (below).

The change's own mutant test, ``make rtl-mutants``, now runs on ``rtl/``: 33 mutants over
the 24 lines that the change adds, each run on the sign-off runs in the simulator until
one fails. 29 are caught, three that change only the reset of the crossing's copy or of
the per-sector minimums are proved equivalent with the formal flow (abc pdr, each under a
second), and one is listed unproved: the merger's ``output_active`` guard held at 1, a line
of release 1.2 that release 1.3 also left as a survivor, whose proof needs the partitions'
candidate timing. The script fails when a listed new line is no longer in ``rtl/`` or a new
line has no mutant, and was seen to do so on an edited copy of the RTL.

The testbench is locked as release 1.4's: ``make tb-lock`` wrote a SHA-256 list of ``tb/``
into ``signoff/testbench.lock``, and ``make ci`` fails when a file differs, is added or is
missing (seen on a copy with one file edited and one added).

Clock trees
-----------

The tree builder took its cell list from ``CTS_ARGS``, which replaces the flow's own options,
and without a list it had built both levels' trees of data buffers and inverters. Release
1.4's first layout gave it lists of clock cells (sizes 4 to 16 in the partition, 1 to 16 at
the top). Trials on that placement then set the lists, read against the paths:

* Top, tree stage, ss: sizes 1 to 16 gave 4.77 ns of insertion and 0.33 ns of skew, with
  ``clkbuf_1`` delay stages of 0.25 to 0.76 ns and a 0.74 ns edge on one of them; sizes 4
  to 16 gave 4.41 / 0.21 ns, sizes 8 and 16 4.69 / 0.32 ns, inverters of sizes 8 and 16
  4.72 ns at a leaf aim of 0.14 ns and 4.04 / 0.31 ns at 0.18 ns.
* Partition, builder's own figure: the builder pads the ungated branch to the gated one,
  which runs through the root ``clkbuf_16``, the gate and the gated tree's own
  ``clkbuf_16`` root. Lists, aims, gate copies and the builder's gate cloning gave 1.73 to
  2.2 ns (Track core specification, section Clock tree, lists each kind). A tree of our
  own, clock inverters in quarters with the gates on the trunk, reached the ungated
  registers in 1.65 to 1.80 ns and the gated ones no sooner than 2.7 ns, behind the
  gate's weak drive, and was not kept.

The first integration build (below) then read 0.259 ns of rise against fall at the worst
SRAM clock pin at ss, with clock buffers and inverters of sizes 4 to 16 at the top; the
mux gave 0.210 ns of it. Three more layouts were tried from that build's placement:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Clock mux and top tree
     - Worst SRAM pin / capture register, ss
     - Shares: mux / tree cells
     - Global route
   * - ``mux2_4``, buffers and inverters 4 to 16 (integration build)
     - 0.259 / 0.259 ns
     - 0.210 / -0.025 ns
     - no overflow
   * - ``mux2i_4`` with ``clkinv_2``, buffers and inverters 4 to 16
     - 0.297 / 0.277 ns
     - 0.116 / +0.088 ns
     - 2 tracks over with a 5% met3 reserve, none without
   * - ``mux2i_4`` with ``clkinv_2``, inverters 8 and 16
     - not measured
     -
     - 1 track over (with no met3 reserve)
   * - ``mux2_4``, inverters 8 and 16 (kept)
     - 0.203 / 0.177 ns
     - 0.210 / -0.068 ns
     - no overflow (with no met3 reserve)

Each clock inverter's rise against fall is turned over by the next one, while clock
buffers' add up, so the tree of inverters takes back what the mux adds. The kept layout
also has the shortest top tree (4.034 ns at ss in the flow's report). Global routing with
release 1.4's netlist left two gcell edges of the mask band above partition 2 one track
over a 5% met3 reserve (both with free tracks); met3 reaches no cell pin, and with no
reserve the layouts route with no overflow.

The partition's own tree stays over its 1.8 ns budget. It is listed in ``signoff/pending``
with its figure and cause, the flow's clock reports give its figure without stopping the
layout, and flat timing and the exit summary fail it.

Spare cells
-----------

Release 1.3's change used every spare flip-flop with reset, ``buf_4``, ``a22o_1`` and
``mux2_1`` of the north band, nine of its 32 spares were relays between groups 470 to 620 um
apart, and a ``nand2_1`` read-back gate drove 325 um and became the slowest path. The plan
is now by group kind (Track core specification, section Spare cells): four ``logic``
groups at the top stand at the middle of each half of the register port's and the
merger's cells, with four ``dfrtp_1``, four ``mux2_2``, two ``a22o_2``, two ``buf_4`` and a
``buf_8`` each; every other top group has a ``buf_8``, a ``nand2_2``, an ``a22o_2`` and a
``mux2_2``; and every partition group, the lower half's included, has a ``dfxtp_1`` and a
``dfrtp_1``. The spare check judges each type's reach against the plan and fails where a
register of its level is farther from a spare of that type.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Level, types
     - Reach (plan)
     - Release 1.4 (run 22)
     - Release 1.3 (run 21)
   * - partition, every gate type
     - 160 um
     - 153.2 um
     - 155.8 um
   * - partition, flip-flops
     - 160 um
     - 142.2 / 144.9 um
     - 432.0 / 427.4 um
   * - top, every type
     - 780 um
     - 733 um
     - 605.0 um before the change, 1,454 um after it

The top's reach grew because the 1.4 netlist puts some of the register port's own
registers (``reg_rdata[29]`` in this run, the ``CROSSINGS`` counter's last bits in the
first layouts) in an SRAM column channel, where no group stands. From the register port's
registers in the north band every type is within 309 um, and from the merger's within
212 um, on a trial layout after global routing. The spare check was seen to fail on release 1.3's layouts (32
missing flip-flops in the partition and a distance over the plan), on a 1.4 top with a
reach of 650 um, and on a tightened partition plan. A line of the exit summary that a
check gives without judging now reads NOT JUDGED and fails the summary (seen on release
1.3's changed top, whose spare line had passed at 1,454 um).

Footprint
---------

``make footprint``, the last step of ``make signoff``, builds release 1.3 from commit
0ea31a9 under ``build/release_1_3`` with that commit's own makefiles and compares each
level's final DEF (units, DIEAREA, PINS, macro COMPONENTS, the PLL's hard blockage) and
abstract (MACRO CLASS, FOREIGN and SIZE, every PIN's shapes and layers) with it:

.. code-block:: text

   sector_finder DEF units: 0 differ: pass
   sector_finder DEF DIEAREA: 0 differ: pass
   sector_finder DEF PINS: 671 pins, 0 differ: pass
   sector_finder DEF macro COMPONENTS: 0 macros, 0 differ: pass
   sector_finder DEF hard BLOCKAGES: 0 blockages, 0 differ: pass
   sector_finder LEF MACRO sector_finder: CLASS FOREIGN SIZE, 0 differ: pass
   sector_finder LEF PIN: 671 pins, 0 differ: pass
   track_core DEF units: 0 differ: pass
   track_core DEF DIEAREA: 0 differ: pass
   track_core DEF PINS: 506 pins, 0 differ: pass
   track_core DEF macro COMPONENTS: 13 macros, 0 differ: pass
   track_core DEF hard BLOCKAGES: 1 blockages, 0 differ: pass
   track_core LEF MACRO track_core: CLASS FOREIGN SIZE, 0 differ: pass
   track_core LEF PIN: 506 pins, 0 differ: pass
   footprint check: PASS

The script was seen to fail on copies of release 1.3's build with one top pin moved, the
partition's die area changed, a pin of the top's LEF moved to another layer, one SRAM's
orientation flipped, the partition's LEF missing and the top DEF cut off inside PINS.

Review
------

A fifth review of the plan worked cases through the ``SECTOR_OFF`` rule, the clock tree
and the spare plan (Design review, section Fifth review: release 1.4). Of its nine
findings, the interface and specification were corrected for five, the partition's own
tree stays open, the rise-against-fall budget was measured on the layout rather than
summed from Liberty, and two are documented limits.

Integration build
-----------------

``make signoff`` on the working folder, with the first clock-cell trees (buffers and
inverters of sizes 4 to 16 at the top), passed 14 of its 18 steps and found:

* Both sign-off runs failed ``record``, since the figures had moved. Once the trees were
  set, both levels were built afresh from the final sources at 8 cores and recorded with
  whole ``--record`` runs (SIGNOFF PASS at both, 747 and 1,964 s), and ``runs/signoff.csv``
  was committed. The clean run's DEFs equal that build's line for line.
* The first release run, on the commit that recorded the figures, was stopped in the top's
  own checks: the capture check still named the inverter of the reverted inverting mux
  (``no pin u_clock_mux.u_inverter/Y``). Commit b11477c points it at the ``mux2_4`` again,
  the check passed on the record build, and the release run below was started anew.
* The top's sign-off stopped in seven checks (rtl, structure, equiv, crossings, power,
  ir, gatesim) on ``Cannot add cell `\sram_clock_leaf_10_delay' because a signal with the
  same name was already created``: the SRAM clock script named a delay cell and its output
  net alike, which the first tree to use delay cells exposed. With the net renamed the
  seven checks passed on that layout.
* Flat timing read the partition's own tree at 2.004 ns, over 1.8 ns, and the exit summary
  failed every line of that session with it; the summary now judges those lines by their
  figures, so that only the own tree's line fails.
* ``make clock-cells`` passed without judging rise against fall; it now holds each group
  to the specification's 0.25 ns, and that build's 0.259 ns fails it (the trials above).
* Footprint, view check, capture timing, SRAM slew, clock slew (0.305 ns), spares, scan
  shift, four-state, SRAM registers, the handshake proof and the mutant test passed.
* The integration build also showed the top's global route one track over on two edges
  of the mask band after the clock mux changed, which set the met3 reserve to zero (see
  Clock trees).

The release run
---------------

Release 1.4 is commit b11477c. On a fresh clone of it, with an empty build folder, an
empty home folder and the kit's location unset, ``make signoff`` rebuilt both levels from
RTL to GDS, ran the sign-off command on each, every check of the project's own and the
exit-criteria summary, and last built release 1.3 from its commit for the footprint
comparison. It took 62.3 minutes on 8 cores, and 16 of its 18 steps passed.
``signoff run --release`` then ran for both configurations on the same
build, each into a folder of its own.

.. list-table::
   :header-rows: 1
   :widths: 50 35 15

   * - Step
     - Result
     - Time (s)
   * - ``make sector_finder``
     - pass
     - 96
   * - ``signoff run signoff/sector_finder.toml``
     - SIGNOFF PASS, 29 checks (record compared)
     - 466
   * - ``make track_core``
     - pass
     - 294
   * - ``signoff run signoff/track_core.toml``
     - SIGNOFF PASS, 31 checks (record compared)
     - 1,226
   * - ``make flat-timing``
     - fail: the partition's own tree, 1.987 to 2.025 ns against 1.8 ns (func ss); every other figure within its limit
     - 296
   * - ``make view-check``
     - pass, widest difference 0.140 ns
     - 156
   * - ``make capture-timing``
     - pass
     - 306
   * - ``make sram-slew``
     - pass
     - 22
   * - ``make clock-slew``
     - pass, worst 0.459 ns
     - 209
   * - ``make check-spares``
     - pass at both levels
     - 9
   * - ``make four-state``
     - pass on RTL, synthesized and final netlists
     - 4
   * - ``make scan-shift``
     - pass, 8 chains
     - 2
   * - ``make check-sram-registers``
     - pass
     - 0
   * - ``make clock-cells``
     - pass: no data cell, rise against fall within 0.25 ns
     - 92
   * - ``make formal``
     - pass
     - 2
   * - ``make rtl-mutants``
     - pass: 29 caught, 3 proved, 1 listed unproved
     - 155
   * - ``make exit-summary``
     - fail: 36 of 37 criteria pass, the own tree's line fails
     - 0
   * - ``make footprint``
     - pass: 0 differences at both levels
     - 401

The partition's own tree is the one miss, listed in ``signoff/pending``
(``partition_own_tree``). Flat timing fails on it in its ``func`` session at ss, and the
exit summary fails its line; every other line of the summary passes.

.. code-block:: text

   Partition sign-off  SIGNOFF PASS, 29 checks pass, 5 n/a  SIGNOFF PASS  PASS
   Top sign-off  SIGNOFF PASS, 31 checks pass, 3 n/a  SIGNOFF PASS  PASS
   Flat timing, setup slack, func ss_100C_1v60  +1.152 ns  >= 0 ns  PASS
   Flat timing, hold slack, shift ff_n40C_1v95  +0.058 ns  >= 0 ns  PASS
   Clock insertion from the PLL output, ss_100C_1v60  4.144 ns  <= 6.0 ns  PASS
   PLL output to a partition clock pin, latest, ss_100C_1v60  2.119 ns  <= 3.8 ns  PASS
   Partition's own tree, latest, ss_100C_1v60  2.025 ns  <= 1.8 ns  FAIL
   Skew over the flat design, ss_100C_1v60  0.306 ns  <= 0.7 ns  PASS
   Clock tree slew, top with its partitions, flat  0.459 ns (func ss_100C_1v60)  <= 0.500 ns (SDC clock-path limit)  PASS
   Spare cells, sector_finder  296 of 296 spares placed in 20 groups, farthest register 153.2 um from a spare buf_2 (reach 160 um  as planned, inputs tie
   Spare cells, track_core  304 of 304 spares placed in 18 groups, farthest register 732.6 um from a spare nand2_1 (reach 780 um  as planned, inputs tied
   exit summary: FAIL, 36 of 37 criteria pass

The build's DEFs equal those of the record build line for line at both levels, so
``runs/signoff.csv``, recorded there, holds this layout's figures (``record`` passed, 17 of
17 and 18 of 18 items).

``signoff run --release`` then passed for both configurations on the same build, each into
a folder of its own: ``SIGNOFF PASS sector_finder: 29 passed`` (425 s) and ``SIGNOFF PASS
track_core: 31 passed`` (1,399 s), ``record`` 17 of 17 and 18 of 18 items. The release
bars judge sign-off's own checks; the project's flat timing and exit summary stay failed
on the partition's own tree, so release 1.4 is not signed off.

CI (``.ci/run`` with an empty home folder) passed 13 of 13 steps on a clean clone of
7483dc9, the commit before the capture check's fix (10.5 minutes), and on c994c01, which
adds the README's picture target (11.3 minutes).

Release 1.3 against 1.4
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 (runs 20 and 21)
     - Release 1.4 (run 22)
   * - Flat setup, func ss / ff, shift ss / ff
     - +0.194 / +3.809 / +3.366 / +4.116 ns
     - +1.152 / +3.802 / +3.303 / +4.222 ns
   * - Flat hold, func ss / ff, shift ss / ff
     - +0.472 / +0.076 / +0.324 / +0.040 ns
     - +0.317 / +0.078 / +0.440 / +0.058 ns
   * - Sign-off setup / hold, top; partition
     - +0.194 / +0.054 ns; +0.535 / +0.131 ns
     - +1.152 / +0.068 ns; +1.239 / +0.131 ns
   * - Insertion, ss / ff
     - 4.216 / 1.544 ns
     - 4.144 / 1.577 ns
   * - Skew, ss / ff
     - 0.483 / 0.142 ns
     - 0.306 / 0.115 ns
   * - ``FB`` offset, ss / ff
     - +13 / -11 ps
     - +47 / +7 ps
   * - Partition clock pin / own tree, latest, ss
     - 2.496 / 1.591 ns
     - 2.119 / 2.025 ns (open)
   * - Clock-path slew, worst, ss / ff
     - 0.344 / 0.153 ns
     - 0.459 / 0.201 ns
   * - SRAM clock pin slew / other SRAM input pins, ss
     - 0.081 / 0.089 ns
     - 0.079 / 0.089 ns
   * - Rise against fall, SRAM clock pins, ss / ff (worst)
     - +0.099 / -0.098 ns
     - +0.203 / +0.060 ns
   * - Rise against fall, capture registers, ss / ff (worst)
     - +0.181 / -0.109 ns
     - +0.177 / +0.053 ns
   * - Clock network cells, top: clock / data / mux
     - 122 / 273 / 1 (``mux2_1``)
     - 356 (clock gates included) / 0 / 1 (``mux2_4``)
   * - Clock network cells, partition: clock / data
     - 4 / 172
     - 124 (clock gates included) / 0
   * - Hold buffers, top / partition
     - 799 / 75
     - 814 / 76
   * - Power at tt, top / partition
     - 147.27 / 10.66 mW
     - 147.88 / 10.75 mW
   * - Static IR drop, top + partition / PLL supply
     - 0.369% + 0.005% / 0.057%
     - 0.370% + 0.009% / 0.057%
   * - Spares, partition / top, farthest register from a spare of its type
     - 280 / 182 (+32 used), 432 / 1,454 um
     - 296 / 304, 153 / 733 um
   * - Placed cells, top's own / partition / all
     - 9,514 / 16,711 / 76,358
     - 9,917 / 16,712 / 76,765
   * - Wire length, top / partition
     - 2.027 / 0.978 m
     - 2.028 / 0.974 m
   * - Die
     - 2,590.72 x 2,118.88 um
     - same

The layout picture (``runs/images/track_core_1_4.png``, made from the final DEF by ``make
picture-track_core``) is the README's.

Not done, not checked and thin margins
--------------------------------------

* The partition's own tree misses its budget (above), so release 1.4 is not signed off by
  the project's own checks although both levels give SIGNOFF PASS.
* The worst clock-path slew is 0.459 ns at a pin of the top's inverter tree at ss, 0.041 ns
  under the 0.5 ns limit; release 1.3's worst was 0.344 ns.
* Flat hold in shift at ff keeps +0.058 ns.
* The merger's ``output_active`` guard held at 1 stays an unproved mutant.
* The testbench accepts both outcomes of a ``hit_start`` at a ``RESYNC`` landing edge,
  which the interface now fixes.
* The ECO scripts were not run against the new spare plan; release 1.3 last ran them.
* Gate-level simulation ran in sign-off on the final netlists (``gatesim``); the
  project's simulator ran the RTL only.
