Run 2: the partition from RTL to GDS, and its first whole sign-off
==================================================================

``sector_finder`` at 40 seeds went through scan insertion (two chains of 1,383 and 1,382
flops, stitched by location after global placement), the clock tree, hold repair at both
corners, global and detailed routing on met1 to met4, antenna repair and GDS, and then
through one whole ``signoff run signoff/sector_finder.toml``. The layout took about 80 s on
8 threads. The die grew from 554.88 to 587.52 um once the scan flops were counted in the
50% sizing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS ss / ff (ns)
     - TNS
     - Hold WNS ss / ff (ns)
     - Cells
     - Overflow
     - Router DRC
   * - placement (ideal clock)
     - +0.778 / +2.768
     - 0
     - -0.269 / -0.232
     - 16,014
     - 
     - 
   * - clock tree and repair
     - +0.579 / +2.408
     - 0
     - +0.672 / +0.152
     - 17,238
     - 
     - 
   * - global route
     - +0.584 / +2.410
     - 0
     - +0.677 / +0.147
     - 17,287
     - 0
     - 
   * - detailed route
     - +0.542 / +2.412
     - 0
     - +0.672 / +0.144
     - 17,290
     - 0
     - 0

Cells exclude taps, fill and antenna diodes; the figures above are the flow's own reports.
Global routing first overflowed by 5,696 tracks with the layer adjustments of 0.6, 0.45,
0.2 and 0.15 that the closing notes suggest for flat blocks. The fabric's overlapping road
windows need met2 and met3 more than the adjustments left, so the placer was instead aimed
at 80% routing use and the adjustments lowered to 0.2, 0.1, 0.2 and 0.1, which routed with
no overflow.

Sign-off report, excerpts (``build/signoff/sector_finder_full/report.json``)::

    slack        setup/func/ss_100C_1v60  0.57372 ns, mask_row[241] to mask_q[241]
    slack        hold  worst 0.142958 ns (func, ff_n40C_1v95)
    clocks       port_skew/func/ss_100C_1v60/clk_core 0.043507 ns (at most 0.3), mean 1.645
    clocks       slew/func/tt_025C_1v80 129.01 ps (at most 150)
    clocks       clock_skew_ns 0.0714
    electrical   slew/func/ss_100C_1v60 0 pins over; worst 1.335 ns (at most 1.5)
    routing      0 of 18273 signal nets open, 0 violations
    antenna      0 nets break an antenna rule
    drc          ran 236 KLayout rules, 0 markers
    lvs          0 opens
    figures      placed_cells 17491, utilisation_pct 54.96, die 587.52 x 587.52 um

The verdict was SIGNOFF FAIL, on checks outside the layout:

- ``sdc``: the scan ports had delays in ``func`` mode that no port budget of the
  configuration covered. The configuration now puts ``scan_in*`` under the window budget
  and ``scan_out*`` under the candidate budget.
- ``bench``, ``coverage``, ``mutants``, ``gatesim``, ``power``, ``ir``: the testbench of that
  moment failed on the RTL (a since-corrected bench build, and the sign-off's period
  argument, which at the partition is the core clock's and was read as the reference's).
  Power and IR drop were therefore not measured in this run; the partition's 1% IR-drop
  limit is unverified.
- ``record``: no ``runs/signoff.csv`` yet.

The partition's mean clock insertion at ss is 1.645 ns against its 1.8 ns budget.
