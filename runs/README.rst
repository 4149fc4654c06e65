Runs
====

One row per run that decided something; each has a record beside this file. Slack is the
worst over modes at the slow corner (setup) and the fast corner (hold), from the flow's
reports where no sign-off run is named. Cells exclude taps, fill and antenna diodes.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - sector_finder, 32 / 40 / 48 seeds
     - placement
     - +1.417 / +1.308 / +2.104
     - 0
     - -0.234 / -0.272 / -0.297 (no hold repair yet)
     - 
     - 
     - 126,419 / 137,573 / 146,656 synthesized
     - 001_first_synthesis_and_seeds.rst
   * - 1
     - track_core (stand-in partition)
     - placement
     - +0.936
     - 0
     - -0.230 (no hold repair yet)
     - 
     - 
     - die 2700.20 x 2075.36 um
     - 001_first_synthesis_and_seeds.rst
   * - 2
     - sector_finder, 40 seeds
     - GDS, whole sign-off
     - +0.542 (flow), +0.574 (sign-off)
     - 0
     - +0.144 (flow), +0.143 (sign-off)
     - 0
     - 0
     - 177,181 um2 of cells in a 587.52 um square die
     - 002_partition_first_pass.rst
   * - 3
     - sector_finder, 40 seeds
     - SIGNOFF PASS
     - +0.574
     - 0
     - +0.143
     - 0
     - 0
     - 177,181 um2 of cells, 10.56 mW
     - 003_partition_signoff_pass.rst
   * - 4
     - track_core
     - GDS (flow)
     - +1.221
     - 0
     - +0.078
     - 0 (1,745 before the channel fix)
     - 0
     - die 2,851.08 x 2,146.08 um, 9,112 cells
     - 004_top_first_route.rst
   * - 5
     - track_core with four partitions
     - whole sign-off, flat timing
     - +1.210 (top), +0.918 (flat)
     - 0
     - +0.053 (top), +0.089 (flat)
     - 0
     - 0
     - 101,440 um2 of cells at the top, 146 mW
     - 005_top_signoff_and_flat_timing.rst
   * - 7
     - track_core with scan, first pass
     - GDS (flow, global routing gate failed)
     - +0.500
     - 0
     - +0.083
     - 2 over the adjusted capacity
     - 0
     - 9,645 cells
     - 007_top_scan.rst
   * - 7
     - track_core with scan, rerun
     - GDS (flow)
     - +0.450
     - 0
     - +0.052
     - 0
     - 0
     - 
     - 007_top_scan.rst
   * - 9
     - track_core with four partitions and scan
     - SIGNOFF PASS at both levels, flat timing
     - +0.584 (top), +0.626 (flat)
     - 0
     - +0.059 (top), +0.041 (flat)
     - 0
     - 0
     - 9,617 cells at the top, 146.8 mW
     - 009_signoff_both_levels.rst
   * - 10
     - both levels, make signoff from a clean checkout
     - SIGNOFF PASS at both levels, all own checks
     - +0.584 (top), +0.574 (partition), +0.626 (flat)
     - 0
     - +0.059 (top), +0.143 (partition), +0.041 (flat)
     - 0
     - 0
     - same layout as run 9, 146.8 mW
     - 010_signoff_from_clean_checkout.rst
   * - 11
     - both levels, make signoff from a clean checkout, kit's location unset
     - SIGNOFF PASS at both levels, all own checks
     - +0.584 (top), +0.574 (partition), +0.626 (flat)
     - 0
     - +0.059 (top), +0.143 (partition), +0.041 (flat)
     - 0
     - 0
     - same DEF and netlists as run 10, 146.8 mW
     - 011_signoff_with_ci_environment.rst
   * - 12
     - both levels: SRAM pin buffers, partition hold constraints, layout fixes
     - SIGNOFF PASS at both levels, all own checks
     - +1.354 (top), +0.441 (partition), +0.451 (flat)
     - 0
     - +0.070 (top), +0.125 (partition), +0.030 (flat)
     - 0
     - 0
     - 125,017 um2 of cells at the top, 147.2 mW; 170,858 um2 in the partition
     - 012_sram_slew_and_hold_repair.rst
   * - 13
     - both levels, release 1.0: make signoff and signoff run --release from a clean checkout
     - SIGNOFF PASS at both levels, release bars passed, all own checks
     - +1.354 (top), +0.441 (partition), +0.451 (flat)
     - 0
     - +0.070 (top), +0.125 (partition), +0.030 (flat)
     - 0
     - 0
     - same DEF and netlists as run 12, 147.2 mW
     - 013_release_1_0.rst
   * - 14
     - track_core, compact outlines A to J and two trunk trials
     - global route
     - 
     - 
     - 
     - 0 to 27 tracks; 0 on trials I and J
     - 
     - die 5.430 to 5.489 mm2
     - 014_compact_outline_trials.rst
   * - 15
     - both levels: compact outline, partition tree split, routed repair steps
     - SIGNOFF PASS at both levels, all own checks, record written
     - +1.128 (top), +0.443 (partition), +0.443 (flat)
     - 0
     - +0.029 (top), +0.125 (partition), +0.034 (flat)
     - 0
     - 0
     - die 2,590.72 x 2,118.88 um (5.489 mm2), 147.3 mW
     - 015_compact_outline_signoff.rst
   * - 16
     - both levels, release 1.1: make signoff and signoff run --release from a clean checkout
     - SIGNOFF PASS at both levels, release bars passed, all own checks
     - +1.128 (top), +0.443 (partition), +0.443 (flat)
     - 0
     - +0.029 (top), +0.125 (partition), +0.034 (flat)
     - 0
     - 0
     - same DEF and netlists as run 15, 147.3 mW
     - 016_release_1_1.rst
   * - 17
     - both levels: spare cells, SRAM clock leaves, clock-path slew limit, tree and global-route trials
     - GDS at both levels; first sign-off failed electrical at both levels
     - +1.492 (top), +0.535 (partition), +0.535 (flat)
     - 0
     - +0.055 (top), +0.131 (partition), +0.041 (flat)
     - 0 to 1 track at global route; 0 on the final layout
     - 0
     - 300 spares per partition, 196 at the top
     - 017_spare_cells_and_sram_clock.rst
   * - 18
     - both levels: sign-off of the spare-cell layout, record renewed
     - SIGNOFF PASS at both levels with the record, all own checks
     - +1.492 (top), +0.535 (partition), +0.535 (flat)
     - 0
     - +0.057 (top), +0.131 (partition), +0.044 (flat)
     - 0
     - 0
     - 123,993 um2 of cells at the top, 147.2 mW; 172,120 um2 in the partition
     - 018_spare_cells_signoff.rst
   * - 19
     - both levels, release 1.2: make signoff and signoff run --release from a clean checkout
     - SIGNOFF PASS at both levels, release bars passed, all own checks
     - +1.492 (top), +0.535 (partition), +0.535 (flat)
     - 0
     - +0.057 (top), +0.131 (partition), +0.044 (flat)
     - 0
     - 0
     - same DEF as run 18, 147.2 mW
     - 019_release_1_2.rst
   * - 20
     - track_core with the sector switch-off in metal (release 1.3's change) beside both 1.2 levels; views timed on sign-off's extraction
     - SIGNOFF PASS for the partition, the 1.2 top and the changed top, all own checks on both tops
     - +0.194 (changed top, sign-off and flat), +1.492 (1.2 top), +0.535 (partition)
     - 0
     - +0.054 (changed top), +0.057 (1.2 top), +0.131 (partition), +0.040 (flat, changed top)
     - 0
     - 0
     - 32 spares used, 62 nets routed again, 13.8 mm of wire added; 147.3 mW
     - 020_sector_off_in_metal.rst
   * - 21
     - all three configurations, release 1.3: make signoff and signoff run --release from a clean checkout
     - SIGNOFF PASS for the partition, the 1.2 top and the changed top, release bars passed, all own checks on both tops
     - +0.194 (changed top, sign-off and flat), +1.492 (1.2 top), +0.535 (partition)
     - 0
     - +0.054 (changed top), +0.057 (1.2 top), +0.131 (partition), +0.040 (flat, changed top)
     - 0
     - 0
     - same DEF as run 20 at every level, 147.3 mW
     - 021_release_1_3.rst
   * - 22
     - both levels, release 1.4 (SECTOR_OFF in the RTL, clock trees of clock cells, spares planned again): trials, an integration build, then make signoff and signoff run --release from a clean checkout
     - make signoff: SIGNOFF PASS at both levels, 16 of 18 steps (flat timing and the exit summary fail on the partition own tree, 2.025 ns against 1.8 ns, open); signoff run --release: SIGNOFF PASS at both levels
     - +1.152 (top sign-off), +1.239 (partition), +1.152 (flat)
     - 0
     - +0.068 (top sign-off), +0.131 (partition), +0.058 (flat)
     - 0
     - 0
     - die 5.489 mm2 as 1.3, 76,765 placed cells, 147.88 mW
     - 022_release_1_4.rst
   * - 23
     - both levels, release 1.4 with the partition's tree rebuilt after the builder and the routed top's new repairs: trials, an integration build, then make signoff and signoff run --release from a clean checkout
     - make signoff: SIGNOFF PASS at both levels, 18 of 18 steps, exit summary 37 of 37; signoff run --release: SIGNOFF PASS at both levels
     - +0.912 (top sign-off), +0.551 (partition), +0.559 (flat)
     - 0
     - +0.105 (top sign-off), +0.137 (partition), +0.095 (flat)
     - 0
     - 0
     - die 5.489 mm2 as 1.3, 77,973 placed cells, 147.68 mW
     - 023_release_1_4_partition_tree.rst
   * - 24
     - both levels, release 1.5 (partition seed pipeline clock-gated, trees and routed repairs set again): trials, then an integration build recorded with whole sign-off runs and every own check
     - SIGNOFF PASS at both levels (28 / 30 checks), every own check, exit summary 39 of 39; standard cells 48.93 mW against 50.5 mW
     - +0.319 (top sign-off), +0.414 (partition), +0.319 (flat)
     - 0
     - +0.084 (top sign-off), +0.122 (partition), +0.085 (flat)
     - 0
     - 0
     - die 5.489 mm2 as 1.4, 79,345 placed cells, 137.27 mW
     - 024_release_1_5_power.rst
   * - 25
     - both levels, release 1.5 (sources of 88b7835): make signoff and signoff run --release from a clean checkout, footprint against run 23's build of release 1.4
     - make signoff: SIGNOFF PASS at both levels (29 / 31 checks), 19 of 19 steps, exit summary 39 of 39; signoff run --release: SIGNOFF PASS at both levels
     - +0.319 (top sign-off), +0.414 (partition), +0.319 (flat)
     - 0
     - +0.084 (top sign-off), +0.122 (partition), +0.085 (flat)
     - 0
     - 0
     - same DEFs as run 24, 48.93 mW of standard cells
     - 024_release_1_5_power.rst
   * - 26
     - track_core, working build of release 1.5's sources: the SRAM pins held to 0.09 ns at sign-off, the SRAM slew report seen to fail below the measured slew
     - signoff run --only parasitics,electrical: pass, worst addr1[0] 0.0876 ns at ss against 0.09 ns; make sram-slew pass, and fail with a 0.08 ns limit
     - 
     - 
     - 
     - 
     - 
     - same DEFs as run 24
     - 026_sram_pin_limits.rst
   * - 27
     - both levels, commit aad792a (release 1.5's layouts, SRAM pins held to 0.09 ns at sign-off): make signoff from a clean checkout with release 1.4 built for the footprint, then signoff run --release
     - make signoff: SIGNOFF PASS at both levels (29 / 31 checks), 19 of 19 steps, exit summary 40 of 40; signoff run --release: SIGNOFF PASS at both levels
     - +0.319 (top sign-off), +0.414 (partition), +0.319 (flat)
     - 0
     - +0.084 (top sign-off), +0.122 (partition), +0.085 (flat)
     - 0
     - 0
     - same DEFs as run 24, SRAM pins at most 0.088 ns
     - 026_sram_pin_limits.rst
