Run 21: release 1.3 from a clean checkout
=========================================

Release 1.3 is commit 0ea31a9. On a fresh clone of it, with an empty build folder, an
empty home folder and the kit's location unset, ``make signoff`` rebuilt the partition and
the 1.2 top from RTL to GDS, made the change in metal on the routed 1.2 top, ran the
sign-off command on all three and then every check of the project's own on both tops, and
ended with both exit-criteria summaries. It took 97.8 minutes on 8 cores, with a CI run
beside it for its first 12 minutes, and 31 of 31 steps passed. ``signoff run --release``
then ran for each configuration on the same build, each into a folder of its own.

.. list-table::
   :header-rows: 1
   :widths: 50 35 15

   * - Step
     - Result
     - Time (s)
   * - ``make sector_finder``
     - pass
     - 81
   * - ``signoff run signoff/sector_finder.toml``
     - SIGNOFF PASS, 29 checks (record compared)
     - 421
   * - ``make track_core``
     - pass
     - 297
   * - ``signoff run signoff/track_core.toml``
     - SIGNOFF PASS, 31 checks (record compared)
     - 1260
   * - the 1.2 top's own checks: flat timing, view check, capture timing, SRAM slew, clock slew, spares, four-state, scan shift, SRAM registers, clock cells, handshake proof
     - every one passes
     - 1123
   * - exit-criteria summary, 1.2 top
     - 37 of 37 criteria pass
     - 0
   * - ``make sector_off`` (patched sources, reference netlist, change, final report, GDS, views, pictures)
     - pass
     - 179
   * - ``signoff run signoff/track_core_sector_off.toml``
     - SIGNOFF PASS, 32 checks (record compared, ``frozen`` 5 of 5)
     - 1324
   * - ``make mask-diff``
     - pass, the layers and counts of run 20
     - 86
   * - ``make sector-off-mutants``
     - 17 of 18 caught, one listed survivor
     - 81
   * - the changed top's own checks, as for the 1.2 top
     - every one passes
     - 1010
   * - exit-criteria summary, changed top
     - 36 of 36 criteria pass
     - 0

Layouts
-------

The rebuilt partition's and 1.2 top's final DEF equal the release 1.2 build's (run 19) in
their COMPONENTS, PINS, SPECIALNETS and NETS sections, so the base is release 1.2. The
changed top's DEF equals run 20's in the same sections, and its COMPONENTS and SPECIALNETS
equal the 1.2 top's (section digests compared). ``make mask-diff`` gave the same layers and
shape counts as run 20.

Verdicts
--------

``make signoff``::

    SIGNOFF PASS sector_finder: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS track_core: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS track_core_sector_off: 32 passed; not applicable: rebuilt, faults

The release bars, each configuration into a folder of its own (39.5 minutes for the three)::

    SIGNOFF PASS sector_finder: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
      release: true, nothing not run, record 17 of 17 items passed (313 s)
    SIGNOFF PASS track_core: 31 passed; not applicable: frozen, rebuilt, faults
      release: true, nothing not run, record 18 of 18 items passed (989 s)
    SIGNOFF PASS track_core_sector_off: 32 passed; not applicable: rebuilt, faults
      release: true, nothing not run, record 18 of 18 items passed (1,067 s)

The records compared are those of ``runs/signoff.csv``: the partition's and the 1.2 top's
from run 18, the changed top's from run 20's ``--record`` run.

Excerpts of the two exit-criteria summaries::

    Partition sign-off  SIGNOFF PASS, 29 checks pass, 5 n/a  PASS
    Top sign-off (SECTOR_OFF)  SIGNOFF PASS, 32 checks pass, 2 n/a  PASS
    Flat timing, setup slack, func ss_100C_1v60  +0.194 ns  >= 0 ns  PASS
    Flat timing, hold slack, shift ff_n40C_1v95  +0.040 ns  >= 0 ns  PASS
    PLL keep-out  0 cells, 0 rows, 0 supply shapes and 0 wires of other nets  PASS
    Spare cells, track_core  182 of 182 spares placed in 14 groups, 32 used by the change,
      farthest register 1454.0 um from a spare buf_4  PASS
    Chip-level timing of the hand-off views  11169 port transitions in 81 group checks,
      widest difference 0.148 ns  PASS
    exit summary: PASS, 36 of 36 criteria pass (changed top)
    exit summary: PASS, 37 of 37 criteria pass (1.2 top)

With spares in use the spare check gives the reach of the remaining spares against the
plan's 650 um and does not judge it, so the line passes at 1,454 um; the specification's
section Sector switch-off in metal says what that leaves for a later change.

All other figures equal run 20's, whose record holds the table of release 1.2 against 1.3.

CI (``.ci/run``, empty home, kit variables unset) passed 14 of 14 on a clean clone of
0ea31a9 in 12.0 minutes, beside this run on the same machine.
