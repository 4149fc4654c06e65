Run 16: release 1.1 from a clean checkout
=========================================

Release 1.1 is commit be87c89. On a fresh clone of it, with an empty build folder, an
empty home folder and the kit's location unset, ``make signoff`` rebuilt both levels from
RTL to GDS with their hand-off views, ran the sign-off command on each and then every
check of the project's own, and ended with the exit-criteria summary. It took 37.9 minutes
on 8 cores, and 13 of 13 steps passed. ``signoff run --release`` then ran at both levels
on the same build, each into a folder of its own.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - ``make sector_finder``
     - pass
     - 77
   * - ``signoff run signoff/sector_finder.toml``
     - SIGNOFF PASS, 29 checks (the record compared with ``runs/signoff.csv``)
     - 352
   * - ``make track_core``
     - pass
     - 167
   * - ``signoff run signoff/track_core.toml``
     - SIGNOFF PASS, 31 checks (the record compared)
     - 1,029
   * - ``make flat-timing``
     - 4 of 4 sessions pass
     - 232
   * - ``make view-check``
     - 81 group checks at ss, tt and ff, widest 0.148 ns (func) and 0.174 ns (shift)
     - 125
   * - ``make capture-timing``
     - 4 of 4 sessions pass
     - 265
   * - ``make sram-slew``
     - SRAM inputs at most 0.089 ns (ss), 0.040 ns (ff)
     - 21
   * - ``make four-state``, ``make scan-shift``, ``make check-sram-registers``,
       ``make formal``
     - pass
     - 7
   * - ``make exit-summary``
     - 33 of 33 criteria pass
     - 0

The two verdicts::

    SIGNOFF PASS sector_finder: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
      setup_slack_ns=0.44301 hold_slack_ns=0.12516 cell_area_um2=1.706e+05 power_mw=10.674
    SIGNOFF PASS track_core: 31 passed; not applicable: frozen, rebuilt, faults
      setup_slack_ns=1.1276 hold_slack_ns=0.029076 cell_area_um2=1.2318e+05 power_mw=147.32

Excerpt of the exit-criteria summary::

    Flat timing, hold slack, shift ff_n40C_1v95  +0.034 ns  >= 0 ns  PASS
    Feedback tap against the hit port registers, ss_100C_1v60  +0.015 ns  within 0.25 ns  PASS
    Feedback tap against the hit port registers, ff_n40C_1v95  -0.013 ns  within 0.25 ns  PASS
    Clock insertion from the PLL output, ss_100C_1v60  5.055 ns  <= 6.0 ns  PASS
    PLL output to a partition clock pin, latest, ss_100C_1v60  3.256 ns  <= 3.8 ns  PASS
    Partition's own tree, latest, ss_100C_1v60  1.559 ns  <= 1.8 ns  PASS
    Skew over the flat design, ss_100C_1v60  0.391 ns  <= 0.7 ns  PASS
    PLL keep-out  0 cells, 0 rows, 0 supply shapes and 0 wires of other nets  no cell, core signal or core grid  PASS
    Static IR drop, top  0.370 % (VDD), 0.363 % (VSS)  <= 2.0 %  PASS
    PLL supply IR drop  0.057 % (vdda_pll), 0.057 % (vssa_pll)  <= 2.0 %  PASS
    Chip-level timing of the hand-off views  81 group checks, widest difference 0.174 ns  every port group within the flat run's tolerance  PASS
    exit summary: PASS, 33 of 33 criteria pass

The final DEF, the netlist and the layout picture of each level are byte-identical to
those of run 15's build, and the record checks found every figure equal to run 15's in
``runs/signoff.csv``, so every figure of run 15 holds for this run. The GDS files were not
compared shape by shape.

The release runs (``signoff run signoff/NAME.toml --release --out
build/signoff/NAME_release``) on the same build::

    SIGNOFF PASS sector_finder: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS track_core: 31 passed; not applicable: frozen, rebuilt, faults

Both reports carry ``release: true`` and list no check as not run; the record check
compared 17 and 18 items with ``runs/signoff.csv`` and all passed.

Nothing failed. Not checked in this run: the GDS shape by shape against run 15's, and the
PLL's own layout, which neither level's DRC or LVS sees. The project lists no
``[[fault]]`` of its own, so the release runs planted none. Release 1.0 (commit 9a766fd)
was not rebuilt here; its own record is run 13.

CI (``.ci/run``, which calls ``make ci``) on a fresh clone of be87c89 with an empty home
and the kit's location unset passed 11 of 11 steps in 6.5 minutes.
