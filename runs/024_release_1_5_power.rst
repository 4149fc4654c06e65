Run 24: release 1.5, power recovery on release 1.4
==================================================

Release 1.4 (commit 9512342, run 23) took 59.4 mW in its standard cells at tt on the
sign-off workload: 17.13 mW in the top's own cells and 10.56 mW in each of the four
partitions. Release 1.5 keeps release 1.4's function (the locked testbench) and footprint
and brings the standard cells under a budget of 50.5 mW. This record covers the clock
gating of the partition's seed pipeline, what the partition's and the top's clock trees
needed with it, the review findings on release 1.4, and the integration build in the
working folder, recorded with whole ``--record`` runs. The clean-checkout run of the
release follows in run 25.

Clock gating
------------

Only the history registers were gated in release 1.4. The seed pipeline's registers were
clocked in every cycle, although the workload sends a crossing every 6.4 cycles on average
and each stage's results are read in four cycles of a crossing, the peak register's in
one. Each stage now has a gate of its own (Track core specification, sections Clocks and
Power): the mask register (256 bits), the fabric (336), the select stage (288) and the
peak road and count registers (280), whose load enable goes, so their ``sedfxtp`` become
``sdfxtp``. Of a partition's 2,765 registers 2,696 are gated.

.. list-table:: Gating on the workload (sign-off power check's activity, run 24)
   :header-rows: 1
   :widths: 34 16 25 25

   * - Group
     - Registers
     - Cycles clocked
     - Cycles held off
   * - History (two gate copies)
     - 1,536
     - 15.7%
     - 84.3%
   * - Mask register
     - 256
     - 62.7%
     - 37.3%
   * - Fabric
     - 336
     - 62.7%
     - 37.3%
   * - Select stage
     - 288
     - 62.7%
     - 37.3%
   * - Peak road and count
     - 280
     - 15.6%
     - 84.4%

The locked testbench passes unchanged. The mutation test's one new survivor, the mask
gate's test enable stuck at 1, is proved to change no partition output by ``make
mask-gate-proof`` (k-induction, 3 minutes); a copy whose mask gate misses the third
strobe fails the proof. Flat timing now reports clock-gating setup and hold at every one of
the 40 gates' enables, and fails on an enable without a check.

The partition's tree
--------------------

With six gates the tree builder hung each gate deeper or shallower below its root to
balance the branches, and built every branch about 2.2 ns long at ss on placement
estimates. The tree script of release 1.4 was made general: every gate moves to the clock
pin's net wherever the builder hung it, the cells that fed only gates go, and the
builder's delay chain to the ungated registers is cut back pair by pair until those
registers lead the gated ones by at most 0.3 ns. Three causes, each found on a layout of
this run's trials, set the rest:

* The builder put its root at the partition's middle, 280 um from the clock pin. The pin's
  net then loaded the top's tree with 0.087 pF (0.037 pF in release 1.4) and the top's
  builder laid 21 to 35 levels to the partition pins, 3.82 ns after the PLL (limit 3.8 ns).
  The root and the gates now stand 100 um in from the pin, as in release 1.4.
* With the whole delay chain gone the ungated registers came 0.86 ns before the hit port
  registers in flat timing, over the 0.7 ns skew limit.
* The partition outline had followed the synthesized cell area, which the smaller
  flip-flops shrank from 587.52 to 582.08 um. The floorplan now takes the outline fixed at
  RTL freeze and fails where the cells no longer fit it.

Nearly all of the partition's registers are gated now, so its ungated tree has five
leaves, and spare flip-flops hung on them up to 621 um away read 0.59 ns edges at ss. A
spare group farther than 150 um from every ungated leaf gets a clock buffer of its own,
fed from the root through one ``clkbuf_16`` for each of four bands of groups by y. One
``clkbuf_16`` for all 14 groups drove 0.67 ns edges, clock delay cells as leaves came
0.4 ns later routed than estimated, and a wire from the root to each group ran global
routing a track over. Placement now aims at 70% routing fill and met3 keeps 15% in
reserve at global route: at 75% and 20%, single edges ran one track over.

The top's tree and repairs
--------------------------

The top's tree builder let one ``clkinv_16`` drive a trunk branch of 2,083 um to two
``clkinv_8``, whose inputs read 0.50 ns at ss. It now keeps tree cells at most 600 um
apart, and release 1.4's step that moved such a cell on the routed layout is gone. The
clock slew check holds every tree pin to 90% of the 0.5 ns limit.

Sign-off's clock check failed on the first recorded top: 79 register clock pins under
three ``clkinv_8`` leaves (two of the window's gated trees, one of the main tree), with up
to 39 registers over up to 469 um, read up to 156.8 ps at tt against 150 ps. A first
repair step on the routed top, at the typical corner, now takes a leaf whose register
clock pins read over 0.135 ns to the next larger size: 12 leaves went from ``clkinv_8``
to ``clkinv_16``, and their pins read 0.096 to 0.114 ns in the routed session.

The repairs on the routed top now read OpenROAD's extraction of the repaired layout's DEF,
which is sign-off's. On this run's top, sign-off's extraction gave single clock nets up to
28% more capacitance than the router's own (median 11% less), which explains release 1.4's
0.12 ns between the routed session and flat timing at the register port in shift. The
margins are now 10% on slew and capacitance and 0.05 ns on hold in both modes. Met1 keeps
12% in reserve at the top's global route, where 15% left one edge above partition 2's west
end one track over.

.. list-table:: Hold buffers inserted, by stage (run 23 against run 24)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Stage, mode and corners
     - Level
     - Run 23
     - Run 24
   * - Tree stage repair, func, ss and ff
     - top
     - 230
     - 430
   * - Global route repair, func, ss and ff
     - top
     - 637
     - 351
   * - Routed repair, func, ff, every path
     - top
     - 250
     - 0
   * - Routed repair, shift, ff, ports
     - top
     - 61
     - 83
   * - Tree stage and global route repair, func, ss and ff
     - partition
     - 100
     - 129
   * - Final netlist, top
     - top
     - 1,101
     - 866
   * - Final netlist, partition
     - partition
     - 100
     - 129

At the top's final netlist the 866 hold buffers delay paths from input ports (699), to scan
data pins (32) and between registers (135, 34 of them into the window's own banks); in
release 1.4 they were 534, 121 and 446. The routed slew and capacitance repairs changed
44 cells (43 and 1) cells (613 and 48 in run 23).

Findings of the release 1.4 review
----------------------------------

The Track core design review, section Sixth review, gives each finding with its fix. Two
stay open:

* Partition setup: the worst path runs from a history register (latest branch, launch
  clock 1.773 ns) to a fabric counter (capture clock 1.491 ns), through the
  OR of the four history slots. Setup repair with a 1 ns margin gave +0.743 ns on the
  partition alone, but the top's builder then reached the partitions 0.35 ns apart and
  flat skew failed (0.709 ns), so it was not kept.
* Top spare reach: moving the register port's registers out of the SRAM column channels
  changes the top's placement, and the top's builder answers every placement change with
  another tree; the reach stays 780 um.

Integration build
-----------------

The working folder's build of the final sources, at 8 cores, was recorded with whole
``--record`` runs: sector_finder SIGNOFF PASS (28 checks, ``record`` not applicable while recording, 362 s) and track_core SIGNOFF PASS (30 checks, 1,183 s). ``runs/signoff.csv`` holds their figures, and
every check of the project's own ran on the same build.

.. list-table:: Release 1.4 (run 23) against release 1.5 (run 24)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.4, run 23
     - Release 1.5, run 24
   * - Standard-cell power, tt, workload
     - 59.37 mW
     - 48.93 mW (limit 50.5)
   * - Top's own cells: clock network, registers, logic
     - 17.13 mW: 6.26, 6.64, 4.23
     - 17.18 mW: 6.28, 6.67, 4.23
   * - Each partition: clock network, registers, logic
     - 10.56 mW: 2.30, 6.12, 2.14
     - 7.94 mW: 1.96, 3.90, 2.08
   * - Partition register groups (history, mask, fabric and select, peak)
     - 0.85, 1.14, 2.49, 1.22 mW
     - 0.85, 0.80, 1.67, 0.15 mW
   * - Partition clock gates, tree cells
     - 2 gates, 104 clock cells
     - 6 gates (32 uW), 131 clock cells (spare clock leaves 0.25 mW)
   * - Top clock cells
     - 388 and the mux
     - 398 and the mux
   * - Whole block, power_mw
     - 147.68 mW
     - 137.27 mW
   * - Flat setup, func ss / shift ss
     - +0.559 / +3.406 ns
     - +0.319 / +3.153 ns
   * - Flat hold, func ff / shift ff
     - +0.095 / +0.109 ns
     - +0.085 / +0.106 ns
   * - Sign-off setup / hold, top
     - +0.912 / +0.105 ns
     - +0.319 / +0.084 ns
   * - Sign-off setup / hold, partition
     - +0.551 / +0.137 ns
     - +0.414 / +0.122 ns
   * - Clock-gating setup / hold at the 40 gate enables, flat
     - not reported
     - +3.716 / +0.939 ns
   * - Insertion from the PLL output, ss / ff
     - 4.133 / 1.587 ns
     - 4.749 / 1.804 ns
   * - Skew, flat, ss / ff
     - 0.353 / 0.127 ns
     - 0.584 / 0.218 ns
   * - ``FB`` against the hit port registers, ss / ff
     - -11 / +1 ps
     - -9 / -6 ps
   * - Partition clock pin / own tree, ss
     - 2.424 / 1.573 ns
     - 3.091 / 1.556 ns
   * - Clock-path slew, worst tree pin, ss (limit)
     - 0.485 ns (0.5)
     - 0.394 ns (0.45)
   * - Register clock pin slew at tt, sign-off (limit 150 ps)
     - 99.6 ps
     - 134.2 ps
   * - SRAM clock pin slew, ss
     - 0.079 ns
     - 0.080 ns
   * - Rise against fall, SRAM clock pins / half-cycle capture, ss
     - +0.174 / +0.149 ns
     - +0.211 / +0.188 ns
   * - Spares, farthest register, partition / top
     - 152 / 574 um
     - 154 / 619 um
   * - Hold buffers, top / partition
     - 1,101 / 100
     - 866 / 129
   * - Placed cells, top / partition / flat
     - 10,673 / 16,825 / 77,973
     - 10,073 / 17,318 / 79,345
   * - Signal wire, top / partition
     - not read
     - 2,045 mm / 967 mm
   * - Static IR drop, top / partition / PLL
     - 0.370% / 0.015% / 0.057%
     - 0.371% / 0.005% / 0.057%
   * - Die, partition outline
     - 2,590.72 x 2,118.88 um, 587.52 um
     - the same (footprint 0 differences)

``make signoff``'s own steps ran one by one on this build: flat timing, clock slew, view
check, capture timing, SRAM slew, spares, clock cells, four-state, scan shift, SRAM
registers, handshake and mask gate proofs, RTL mutants, power budget and footprint (against
the release 1.4 build of run 23), all passing, and the exit summary read 39 of 39 criteria
once the view check's and SRAM register check's logs were put where it reads ``make
signoff``'s step logs.

.. code-block:: text

   SIGNOFF PASS sector_finder: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS track_core: 30 passed; not applicable: frozen, rebuilt, faults, record
   power budget: PASS, standard cells 48.93 mW (at most 50.5)
   flat func ss_100C_1v60 pins 15666 worst_ns 0.394 limit_ns 0.450 margin_ns 0.056 over 0 ... pass
   shift widest over every corner 0.150 at ss_100C_1v60, scan_in[4] fall (scan_inputs setup), tolerance 0.18
   exit summary: PASS, 39 of 39 criteria pass

The release run (run 25)
------------------------

Commit 88b7835 holds the sources and ``runs/signoff.csv`` of this build; the commits after
it up to release 1.5 change only ``doc/``, ``runs/`` and the README. On a fresh clone of
88b7835, with an empty build folder, an empty home folder and the kit's location unset,
``make signoff`` rebuilt both levels from RTL to GDS, ran the sign-off command on each,
every check of the project's own and the exit-criteria summary, and the footprint
comparison. ``FOOTPRINT_BASE`` named run 23's build of release 1.4 in another folder, so
the run did not build release 1.4 itself. It took 56.9 minutes on 8 cores, and all 19
steps passed. Both levels' DEFs are byte for byte those of the integration build.

.. list-table::
   :header-rows: 1
   :widths: 50 35 15

   * - Step
     - Result
     - Time (s)
   * - ``make sector_finder``
     - pass
     - 78
   * - sector_finder sign-off, whole
     - pass
     - 398
   * - ``make track_core``
     - pass
     - 375
   * - track_core sign-off, whole
     - pass
     - 1,178
   * - flat timing
     - pass
     - 269
   * - view check
     - pass
     - 142
   * - capture timing
     - pass
     - 284
   * - SRAM slew
     - pass
     - 23
   * - clock slew
     - pass
     - 195
   * - spares
     - pass
     - 8
   * - four-state
     - pass
     - 4
   * - scan shift
     - pass
     - 2
   * - SRAM registers
     - pass
     - 0
   * - clock cells
     - pass
     - 92
   * - handshake proof
     - pass
     - 2
   * - mask gate proof
     - pass
     - 211
   * - RTL mutants
     - pass
     - 146
   * - exit summary
     - pass
     - 2
   * - footprint
     - pass
     - 3

.. code-block:: text

   SIGNOFF PASS sector_finder: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS track_core: 31 passed; not applicable: frozen, rebuilt, faults
   exit summary: PASS, 39 of 39 criteria pass
   footprint check: PASS

``signoff run --release`` then ran for both configurations on the same build, each into a
folder of its own: SIGNOFF PASS for sector_finder (29 checks, 367 s) and track_core (31
checks, 1,106 s).

Layout
------

.. image:: images/track_core_1_5_run24.png
   :width: 600

``track_core`` of release 1.5 (run 24), the routed top with its four partitions.
