Run 13: release 1.0 from a clean checkout
=========================================

Release 1.0 is commit 9a766fd. On a fresh clone of it, with an empty build folder, an
empty home folder and ``PDK_ROOT``, ``PDK`` and ``FLOW_HOME`` removed from the
environment, ``make signoff`` rebuilt both levels from RTL to GDS with their hand-off
views, ran the sign-off command on each and then every check of the project's own, and
ended with the exit-criteria summary. It took 41.5 minutes on 8 cores, and 13 of 13 steps
passed. ``signoff run --release`` then ran at both levels on the same build, each into a
folder of its own.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - ``make sector_finder``
     - pass
     - 74
   * - ``signoff run signoff/sector_finder.toml``
     - SIGNOFF PASS, 29 checks (the record compared with ``runs/signoff.csv``)
     - 333
   * - ``make track_core``
     - pass
     - 184
   * - ``signoff run signoff/track_core.toml``
     - SIGNOFF PASS, 31 checks
     - 1,328
   * - ``make flat-timing``
     - 4 of 4 sessions pass
     - 252
   * - ``make view-check``
     - 54 group checks within 0.5 ns, widest 0.390 ns
     - 4
   * - ``make capture-timing``
     - 4 of 4 sessions pass
     - 283
   * - ``make sram-slew``
     - SRAM inputs at most 0.088 ns (ss), 0.040 ns (ff)
     - 22
   * - ``make four-state``, ``make scan-shift``, ``make check-sram-registers``,
       ``make formal``
     - pass
     - 9
   * - ``make exit-summary``
     - 31 of 31 criteria pass
     - 0

The two verdicts::

    SIGNOFF PASS sector_finder: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
      setup_slack_ns=0.44051 hold_slack_ns=0.12543 cell_area_um2=1.7086e+05 power_mw=10.69
    SIGNOFF PASS track_core: 31 passed; not applicable: frozen, rebuilt, faults
      setup_slack_ns=1.3542 hold_slack_ns=0.070122 cell_area_um2=1.2502e+05 power_mw=147.21

Excerpt of the exit-criteria summary::

    Flat timing, setup slack, func ss_100C_1v60  +0.451 ns  >= 0 ns  PASS
    Flat timing, hold slack, shift ff_n40C_1v95  +0.030 ns  >= 0 ns  PASS
    Feedback tap against the hit port registers, ss_100C_1v60  -0.053 ns  within 0.25 ns  PASS
    Feedback tap against the hit port registers, ff_n40C_1v95  -0.030 ns  within 0.25 ns  PASS
    Clock insertion from the PLL output, ss_100C_1v60  4.751 ns  <= 6.0 ns  PASS
    Skew over the flat design, ss_100C_1v60  0.363 ns  <= 0.7 ns  PASS
    Skew over the flat design, ff_n40C_1v95  0.154 ns  <= 0.7 ns  PASS
    PLL keep-out  0 cells, 0 rows, 0 supply shapes and 0 wires of other nets  no cell, core signal or core grid  PASS
    PLL supply IR drop  0.057 % (vdda_pll), 0.057 % (vssa_pll)  <= 2.0 %  PASS
    Partition outline, die area  345180 um2  <= 345200 um2  PASS
    Scan shift through every chain  8 chains of 1696 to 1698 registers, 0 bits wrong  every chain, 0 bits wrong  PASS
    Chip-level timing of the hand-off views  54 group checks, widest difference 0.390 ns  every port group within the flat run's tolerance  PASS
    exit summary: PASS, 31 of 31 criteria pass

The final DEF, the netlist and the layout picture of each level are byte-identical to
those of run 12's last build; the GDS files differ in their bytes and were not compared
shape by shape. Every figure above equals run 12's. The layout picture is
``doc/images/track_core_routed.png``, reduced from the flow's image of this run.

The release runs (``signoff run signoff/NAME.toml --release --out
build/signoff/NAME_release``) on the same build::

    SIGNOFF PASS sector_finder: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS track_core: 31 passed; not applicable: frozen, rebuilt, faults

Both reports carry ``release: true`` and list no check as not run; the record check
compared 17 and 18 figures with ``runs/signoff.csv`` and all lay within 2%.

Nothing failed. Not checked in this run: the ``tt`` timing views against flat timing
(flat timing covers ss and ff only), the GDS shape by shape against run 12's, and the
PLL's own layout, which neither level's DRC or LVS sees. The project lists no
``[[fault]]`` of its own, so the release runs planted none.

CI (``.ci/run``, which calls ``make ci``) on a fresh clone of 42b0e6a, the commit that
added this record, with the kit's location unset, passed 11 of 11 steps in 7.2 minutes.
