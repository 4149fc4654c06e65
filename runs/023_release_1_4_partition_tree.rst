Run 23: release 1.4 with the partition's own tree within its budget
===================================================================

Run 22 left release 1.4 one target short: the partition's own clock tree, built of clock
cells alone, reached its registers in 2.025 ns at ss in flat timing against the
specification's 1.8 ns, so flat timing and the exit summary failed and release 1.4 was
not signed off. This record covers the tree's cause, the script that now rebuilds the top
of the builder's tree, what that changed at the top and in the repairs on the routed
layouts, the integration build on the working folder, and the run that decides the
release: ``make signoff`` on a fresh clone with an empty build folder and an empty home
folder, then ``signoff run --release`` for both configurations. Nothing of the function,
the testbench or the footprint changed from run 22.

The partition's tree
--------------------

Run 22's routed partition, timed alone at ss with its sign-off parasitics and no derate,
reached its registers in 1.89 ns, and its paths showed two causes:

* Gated branch: the root ``clkbuf_16`` at the clock pin (0.34 ns), the history gate (0.41
  ns), the gated tree's own ``clkbuf_16`` root (0.43 ns) and two inverter stages, 1.79 ns.
  The builder pads the ungated branch to it.
* Ungated branch: the 1,229 ungated registers lie in the partition's north half, up to
  540 um from the clock pin on the south edge. The builder reached them through the root
  and six inverters; the upper three are ``clkinv_8`` that drive one or two cells each
  along about 770 um, 1.89 ns.

A stage of the tree step, ``flow/scripts/partition_tree_trim.tcl``, now rebuilds the top
of the builder's tree once it is built, before the timing repair:

* each history gate (now ``sdlclkp_4``) leaves the root's output for the clock pin's own
  net and moves beside the pin with its gated tree's ``clkbuf_16`` root, which then drives
  the long wire to the gated registers;
* the ungated tree keeps its inverters from depth 4 below the root down, and one
  ``clkinv_16`` at their middle, driven by the root, drives them in place of the three to
  five inverters above them (an odd count either way, so every register stays on the true
  clock).

It stops the flow where the builder's tree has another shape. Trials on the partition
alone, each routed, and the top built on its views:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Layout
     - Own tree, alone, ss
     - Partition clock pin load
     - Top's insertion, flow report, ss
   * - Builder's tree (run 22)
     - 1.89 ns
     - 0.011 pF
     - 4.03 ns
   * - Gates on the pin's net, left among their registers
     - 1.49 ns
     - 0.127 pF
     - 4.78 ns
   * - Gates beside the pin, gated roots left among the registers
     - 1.75 ns (gated branch)
     - not read
     - 4.07 ns
   * - Gates and gated roots beside the pin (kept)
     - 1.47 ns
     - 0.022 pF
     - 4.05 ns (final)

With the gates left among their registers, the pin's load made the top's builder pad its
tree by 0.7 ns; with their gated roots left behind, the gates' weak drive on the long wire
made the gated branch 1.75 ns long. The kept layout's branches lie within 0.1 ns of each
other.

What the top took from it
-------------------------

The partitions now reach their registers about 0.4 ns sooner, so the top's builder reaches
their clock pins that much later to keep them balanced with its own registers (partition
pin 2.425 ns in flat timing against 2.119 ns in run 22). The top's tree changed with that,
and three repairs were set from what the new layouts showed:

* Global routing left one horizontal edge of the mask band one track over after the
  repairs at global route, with met1 at a 20% reserve; met1 is 16% used over the die, and
  at 15% nothing is over.
* Sign-off's electrical check failed on three mask-row pins of the partition at 1% over
  (slew 1.511 ns against 1.5 ns, 103.3 fF against 102.5 fF). The partition's repair now
  aims 30% inside the limits, not 20%.
* At the top, an output buffer's load read 84.6 fF at sign-off against 67.9 fF in the
  flow's extraction, over the ``buf_1``'s 81.5 fF, and hold repair on the routed layout
  had sized a ``buf_4`` that drives 690 um down to a ``buf_1`` (0.10 pF against 0.08 pF).
  The routed slew and capacitance repair now aims 30% inside the limits (613 cells) and
  runs again behind hold repair (48 cells).
* Flat timing read +0.002 ns of shift-mode hold at ff from ``reg_wdata[15]``, where the
  routed session read +0.123 ns: flat timing reaches that capture register's clock later
  against the mean arrival that the constraints count the ports from. A shift-mode hold
  step on the routed layout, for the ports alone and with a 0.2 ns margin, took 61 cells
  on the final layout and left +0.109 ns in flat timing. The same margin over every path took 2,406 cells on
  the scan chains and was not kept.

The route stage's stamp now reads ``flow/track_core.mk``, where those steps and margins
stand.

A last read of the clock-path slews on that layout found one pin over the limit: the top's
tree builder had hung a ``clkinv_8`` on a leaf net 1,948 um from its ``clkinv_16`` driver
(the next longest input wire of the tree ran 1,142 um), and flat timing read 0.501 ns at its
input against the 0.5 ns limit. A first step of the routed repairs now moves a tree cell
whose input wire runs over 1,500 um to the middle between its driver and its loads, at the
largest size of its kind: here one cell, whose input edge then read 0.316 ns in the routed
session, and the worst clock-path slew in flat timing became 0.485 ns.

Integration build
-----------------

The working folder's build of the final sources, at 8 cores, was recorded with whole
``--record`` runs: sector_finder SIGNOFF PASS (28 checks, ``record`` not applicable while
recording, 806 s) and track_core SIGNOFF PASS (30 checks, 1,554 s with the layout steps).
``runs/signoff.csv`` holds their figures. Flat timing, the clock-path slew, clock-cell,
spare and SRAM slew checks ran on the top's layout while it was recorded (from a sign-off
run of the electrical and slack checks alone) and passed with the figures below; the release
run gives every check.

The release run
---------------

Release 1.4 is commit 9512342. On a fresh clone of it, with an empty build folder, an empty
home folder and the kit's location unset, ``make signoff`` rebuilt both levels from RTL to
GDS, ran the sign-off command on each, every check of the project's own and the
exit-criteria summary, and last built release 1.3 from its commit for the footprint
comparison. It took 59.4 minutes on 8 cores, and all 18 steps passed. ``signoff run
--release`` then ran for both configurations on the same build, each into a folder of its
own.

.. list-table::
   :header-rows: 1
   :widths: 50 35 15

   * - Step
     - Result
     - Time (s)
   * - ``make sector_finder``
     - pass
     - 82
   * - ``signoff run signoff/sector_finder.toml``
     - SIGNOFF PASS, 29 checks (record compared)
     - 439
   * - ``make track_core``
     - pass
     - 293
   * - ``signoff run signoff/track_core.toml``
     - SIGNOFF PASS, 31 checks (record compared)
     - 1,146
   * - ``make flat-timing``
     - pass: own tree 1.573 ns, insertion 4.133 ns, setup +0.559 ns, hold +0.095 ns
     - 263
   * - ``make view-check``
     - pass, widest difference 0.149 ns
     - 137
   * - ``make capture-timing``
     - pass
     - 307
   * - ``make sram-slew``
     - pass
     - 24
   * - ``make clock-slew``
     - pass, worst 0.485 ns
     - 214
   * - ``make check-spares``
     - pass at both levels
     - 10
   * - ``make four-state``
     - pass on RTL, synthesized and final netlists
     - 4
   * - ``make scan-shift``
     - pass, 8 chains
     - 3
   * - ``make check-sram-registers``
     - pass
     - 0
   * - ``make clock-cells``
     - pass: no data cell, rise against fall within 0.25 ns
     - 99
   * - ``make formal``
     - pass
     - 2
   * - ``make rtl-mutants``
     - pass: 29 caught, 3 proved, 1 listed unproved
     - 164
   * - ``make exit-summary``
     - pass: 37 of 37 criteria
     - 0
   * - ``make footprint``
     - pass: 0 differences at both levels
     - 378

.. code-block:: text

   Partition sign-off  SIGNOFF PASS, 29 checks pass, 5 n/a  SIGNOFF PASS  PASS
   Top sign-off  SIGNOFF PASS, 31 checks pass, 3 n/a  SIGNOFF PASS  PASS
   Flat timing, setup slack, func ss_100C_1v60  +0.559 ns  >= 0 ns  PASS
   Flat timing, hold slack, func ff_n40C_1v95  +0.095 ns  >= 0 ns  PASS
   Flat timing, hold slack, shift ff_n40C_1v95  +0.109 ns  >= 0 ns  PASS
   Clock insertion from the PLL output, ss_100C_1v60  4.133 ns  <= 6.0 ns  PASS
   PLL output to a partition clock pin, latest, ss_100C_1v60  2.424 ns  <= 3.8 ns  PASS
   Partition's own tree, latest, ss_100C_1v60  1.573 ns  <= 1.8 ns  PASS
   Skew over the flat design, ss_100C_1v60  0.353 ns  <= 0.7 ns  PASS
   Clock tree slew, top with its partitions, flat  0.485 ns (func ss_100C_1v60)  <= 0.500 ns (SDC clock-path limit)  PASS
   Static IR drop, partition  0.009 % (VDD), 0.015 % (VSS)  <= 1.0 %  PASS
   footprint check: PASS (671 partition pins, 506 top pins, 13 macros, 0 differ)
   exit summary: PASS, 37 of 37 criteria pass

The build's DEFs equal those of the record build line for line at both levels, and so do
its flat timing figures, so ``runs/signoff.csv``, recorded there, holds this layout's
figures (``record`` passed at both levels).

``signoff run --release`` then passed for both configurations on the same build, each into
a folder of its own: ``SIGNOFF PASS sector_finder: 29 passed`` (376 s) and ``SIGNOFF PASS
track_core: 31 passed`` (1,279 s), ``record`` 17 of 17 and 18 of 18 items. With the
project's own checks and the exit summary passing, release 1.4 is signed off.

CI (``.ci/run`` with an empty home folder) passed 13 of 13 steps on a clean clone of
9512342 (10.8 minutes).

Run 22 against release 1.4
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 22 (commit b11477c)
     - Release 1.4 (run 23)
   * - Flat setup, func ss / ff, shift ss / ff
     - +1.152 / +3.802 / +3.303 / +4.222 ns
     - +0.559 / +3.697 / +3.406 / +4.241 ns
   * - Flat hold, func ss / ff, shift ss / ff
     - +0.317 / +0.078 / +0.440 / +0.058 ns
     - +0.374 / +0.095 / +0.468 / +0.109 ns
   * - Sign-off setup / hold, top; partition
     - +1.152 / +0.068 ns; +1.239 / +0.131 ns
     - +0.912 / +0.105 ns; +0.551 / +0.137 ns
   * - Insertion, ss / ff
     - 4.144 / 1.577 ns
     - 4.133 / 1.587 ns
   * - Skew, ss / ff
     - 0.306 / 0.115 ns
     - 0.353 / 0.127 ns
   * - ``FB`` offset, ss / ff
     - +47 / +7 ps
     - -11 / +1 ps
   * - Partition clock pin / own tree, latest, ss
     - 2.119 / 2.025 ns (over 1.8)
     - 2.424 / 1.573 ns
   * - Own tree, partition alone with its sign-off parasitics, ss, no derate
     - 1.89 ns
     - 1.47 ns
   * - Clock-path slew, worst, ss / ff
     - 0.459 / 0.201 ns
     - 0.485 / 0.234 ns
   * - SRAM clock pin slew / other SRAM input pins, ss
     - 0.079 / 0.089 ns
     - 0.079 / 0.089 ns
   * - Rise against fall, SRAM clock pins, ss / ff (worst)
     - +0.203 / +0.060 ns
     - +0.174 / +0.046 ns
   * - Rise against fall, capture registers, ss / ff (worst)
     - +0.177 / +0.053 ns
     - +0.149 / +0.035 ns
   * - Clock network cells, top: clock / data / mux
     - 356 (clock gates included) / 0 / 1 (``mux2_4``)
     - 388 (clock gates included) / 0 / 1 (``mux2_4``)
   * - Clock network cells, partition: clock / data
     - 124 (clock gates included) / 0
     - 104 (clock gates included) / 0
   * - Hold buffers, top / partition
     - 814 / 76
     - 1,101 / 100
   * - Power at tt, top / partition
     - 147.88 / 10.75 mW
     - 147.68 / 10.56 mW
   * - Static IR drop, top + partition / PLL supply
     - 0.370% + 0.009% / 0.057%
     - 0.370% + 0.015% / 0.057%
   * - Spares, partition / top, farthest register from a spare of its type
     - 296 / 304, 153 / 733 um
     - 296 / 304, 152 / 574 um
   * - Placed cells, top's own / partition / all
     - 9,917 / 16,712 / 76,765
     - 10,673 / 16,825 / 77,973
   * - Wire length, top / partition
     - 2.028 / 0.974 m
     - 2.070 m / 0.970 m
   * - Die
     - 2,590.72 x 2,118.88 um
     - same

The partition's setup slack fell from +1.239 to +0.551 ns, on a path from a history
register to a fabric counter, and flat setup with it; the top's from +1.152 to +0.912 ns.
The top holds 287 more hold buffers: the routed hold repair at ff, behind a slew repair
that now aims 30% inside the limits, added or resized 250 cells (none in run 22, whose worst
hold there was +0.082 ns before repair), and the shift-mode step at the ports 61.

Not done, not checked and thin margins
--------------------------------------

* The script that rebuilds the partition tree's top is written for the builder's tree as
  it stands: it stops the flow where the tree has a buffer below the root, a register above
  depth 4 or a gate that drives more than its gated root. A change of the partition's
  placement may need the depth or the script changed.
* The worst clock-path slew is 0.485 ns at ss, 0.015 ns under the 0.5 ns limit.
* Flat hold at ff keeps +0.095 ns in ``func`` and +0.109 ns in shift. The shift-mode step
  at the ports relies on the 0.12 ns by which the routed session read the register port's
  inputs above flat timing; the cause of that difference, a capture clock that flat timing
  reaches 0.17 ns later at ff, was measured on one path and not traced further.
* The merger's ``output_active`` guard held at 1 stays an unproved mutant; the testbench
  accepts both outcomes of a ``hit_start`` at a ``RESYNC`` landing edge (both as in run
  22).
* The ECO scripts of the metal-change stage were not run against the new spare plan.
