Run 18: sign-off of the spare-cell layout
==========================================

``make signoff`` on the development build folder, after run 17's changes, rebuilt nothing
that was current and ran the sign-off command on both levels and then every check of the
project's own. The partition passed its sign-off. The top passed every check but its
record, whose figures were still release 1.1's (``excepted_endpoints: 522, recorded as
526``). Both levels were then run once more, whole, with ``--record``; both passed, and
``runs/signoff.csv`` holds their figures. Two of the project's checks (spares and scan
shift) failed in this run only because a picture target rebuilt the top's layout beside
them in the same folder; the layout came out the same (every component line of the DEF
equal), and both checks passed when run again on it. The exit-criteria summary then passed
36 of 37 criteria, all but the top's sign-off verdict before the record was renewed.

Verdicts of the record runs::

    SIGNOFF PASS sector_finder: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
      setup_slack_ns=0.53463 hold_slack_ns=0.13063 cell_area_um2=1.7212e+05 power_mw=10.662
    SIGNOFF PASS track_core: 30 passed; not applicable: frozen, rebuilt, faults, record
      setup_slack_ns=1.4916 hold_slack_ns=0.057211 cell_area_um2=1.2399e+05 power_mw=147.24

Release 1.1 against 1.2
-----------------------

Figures of release 1.1 are run 16's (flat timing, sign-off) and run 15's, whose layout is
the same. Cells exclude taps, fill and antenna diodes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.1 (runs 15 and 16)
     - 1.2 (run 18)
   * - Placed cells, top's own / partition
     - 9,730 / 16,385
     - 9,514 / 16,711
   * - of them spares, top / partition
     - none
     - 196 / 300
   * - Cell area, top's own / partition
     - 123,177 / 170,601 um2
     - 123,993 / 172,120 um2
   * - of it spares, top / partition
     - none
     - 1,594 / 1,952 um2
   * - Wire length, top / partition
     - 2.031 / 0.967 m
     - 2.014 / 0.978 m
   * - Hold buffers, top: inputs / scan data / internal
     - 721 / 124 / 234
     - 480 / 106 / 213
   * - Hold buffers, partition: inputs / scan data / internal
     - 46 / 1 / 3
     - 57 / 14 / 4
   * - Power at tt, top / partition
     - 147.3 / 10.67 mW
     - 147.2 / 10.66 mW
   * - Flat setup, func ss / ff
     - +0.443 / +3.653 ns
     - +0.535 / +3.809 ns
   * - Flat setup, shift ss / ff
     - +3.249 / +4.109 ns
     - +3.366 / +4.116 ns
   * - Flat hold, func ss / ff
     - +0.413 / +0.092 ns
     - +0.472 / +0.075 ns
   * - Flat hold, shift ss / ff
     - +0.252 / +0.034 ns
     - +0.339 / +0.044 ns
   * - Insertion, ss / ff
     - 5.055 / 1.867 ns
     - 4.218 / 1.544 ns
   * - Skew, ss / ff
     - 0.391 / 0.161 ns
     - 0.485 / 0.142 ns
   * - ``FB`` offset, ss / ff
     - +15 / -13 ps
     - +13 / -11 ps
   * - Partition clock pin, latest, ss
     - 3.256 ns
     - 2.496 ns
   * - Partition's own tree, latest, ss
     - 1.559 ns
     - 1.591 ns
   * - IR drop, top VDD / partition / PLL supply
     - 0.370% / 0.008% / 0.057%
     - 0.369% / 0.005% / 0.057%
   * - SRAM slew at ss, data pins / clock pins
     - 0.089 / 0.246 ns
     - 0.089 / 0.081 ns
   * - Clock-path slew, worst, func and shift, ss
     - 0.384 ns (measured on the 1.1 layout after release)
     - 0.344 ns (partition tree), top 0.304 ns
   * - Clock-path slew, worst, func and shift, ff
     - 0.171 ns
     - 0.153 ns (partition tree), top 0.134 ns
   * - Global route of the top, tightest spot
     - 103%, no overflow
     - 103%, no overflow

The tree got shorter at the top (the leaf aim of 0.14 ns, run 17), and the top's own skew
grew: the spare flip-flops and the SRAM clock pins now count among its sinks at their
leaves' arrivals, and the latest top pin is a spare flip-flop in the mask band. The
clock-path slew is the same in func and shift, since both run the same tree after the
mux.

The scan capture state's removal at ``rst_n``, probed with the capture constraints left
free at ``rst_n`` in the tester's 0 to 20 ns window (not a check of the flow), fails by
0.419 ns at ss and 0.144 ns at ff at the reset synchronizer's two flip-flops; the next
worst reset pins keep 0.392 and 0.158 ns.

Exit-criteria summary, the rows that release 1.2 added::

    Clock tree slew, top with its partitions, flat   0.344 ns (func ss_100C_1v60)   <= 0.500 ns (SDC clock-path limit)  PASS
    Clock tree slew, partition alone                 0.344 ns (func ss_100C_1v60)   <= 0.500 ns (SDC clock-path limit)  PASS
    Spare cells, sector_finder   280 of 280 spares placed in 20 groups, farthest register 432.0 um from a spare dfxtp_1  PASS
    Spare cells, track_core      182 of 182 spares placed in 14 groups, farthest register 605.0 um from a spare xor2_1   PASS
    Chip-level timing of the hand-off views   11169 port transitions in 81 group checks, widest difference 0.351 ns   PASS

Pictures: ``doc/images/track_core_routed.png`` (routed top) and
``doc/images/track_core_spares.png`` and ``doc/images/sector_finder_spares.png`` (each
level's cells with the spare groups marked), beside release 1.1's
``track_core_routed_1_1.png`` and ``sector_finder_routed_1_1.png``.

Not checked in this run: the release bars (``--release``), which run 19 runs on the
release commit.
