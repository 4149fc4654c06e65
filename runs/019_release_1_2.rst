Run 19: release 1.2 from a clean checkout
=========================================

Release 1.2 is commit 7fe1b54. On a fresh clone of it, with an empty build folder, an
empty home folder and the kit's location unset, ``make signoff`` rebuilt both levels from
RTL to GDS with their hand-off views, ran the sign-off command on each and then every
check of the project's own, and ended with the exit-criteria summary. It took 38.0 minutes
on 8 cores, and 15 of 15 steps passed. ``signoff run --release`` then ran at both levels
on the same build, each into a folder of its own. Both levels' final DEF, components and
wiring, equal run 18's; the GDS files differ only in their time stamps.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - ``make sector_finder``
     - pass
     - 67
   * - ``signoff run signoff/sector_finder.toml``
     - SIGNOFF PASS, 29 checks (the record compared with ``runs/signoff.csv``)
     - 311
   * - ``make track_core``
     - pass
     - 160
   * - ``signoff run signoff/track_core.toml``
     - SIGNOFF PASS, 31 checks (the record compared)
     - 995
   * - ``make flat-timing``
     - 4 of 4 sessions pass
     - 252
   * - ``make view-check``
     - every port at ss, tt and ff, widest 0.251 ns (func) and 0.351 ns (shift)
     - 121
   * - ``make capture-timing``
     - 4 of 4 sessions pass
     - 198
   * - ``make sram-slew``
     - SRAM inputs at most 0.089 ns, clock pins 0.081 ns (ss)
     - 15
   * - ``make clock-slew``
     - 8 of 8 sessions pass, worst 0.344 ns (ss)
     - 147
   * - ``make check-spares``
     - both levels pass
     - 6
   * - ``make four-state``, ``make scan-shift``, ``make check-sram-registers``,
       ``make formal``
     - pass
     - 6
   * - ``make exit-summary``
     - 37 of 37 criteria pass
     - 0

The two verdicts::

    SIGNOFF PASS sector_finder: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS track_core: 31 passed; not applicable: frozen, rebuilt, faults

The release bars, each level into a folder of its own (20.5 minutes for both)::

    SIGNOFF PASS sector_finder: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
      release: true, nothing not run, record 17 of 17 items passed
    SIGNOFF PASS track_core: 31 passed; not applicable: frozen, rebuilt, faults
      release: true, nothing not run, record 18 of 18 items passed

Excerpt of the exit-criteria summary::

    Flat timing, hold slack, shift ff_n40C_1v95  +0.044 ns  >= 0 ns  PASS
    Clock insertion from the PLL output, ss_100C_1v60  4.218 ns  <= 6.0 ns  PASS
    Partition's own tree, latest, ss_100C_1v60  1.591 ns  <= 1.8 ns  PASS
    Clock tree slew, top with its partitions, flat  0.344 ns (func ss_100C_1v60)  <= 0.500 ns (SDC clock-path limit)  PASS
    Spare cells, track_core  182 of 182 spares placed in 14 groups, farthest register 605.0 um from a spare xor2_1  PASS
    exit summary: PASS, 37 of 37 criteria pass

All other figures equal run 18's, whose record holds the table of release 1.1 against 1.2.

CI (``.ci/run``, empty home, kit variables unset) passed 11 of 11 on a clean clone of the
flow as released (before the documents' commit, 4 cores, 8.4 minutes); the README gives
its run on the final commit.
