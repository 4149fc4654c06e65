Track core integration notes
============================

``track_core`` is a hard block of 2,590.72 x 2,118.88 um in sky130 (sky130hd cells). This
note describes release 1.5 (runs 24 and 25), a power recovery on release 1.4 (commit
9512342, run 23) with the same function, outline, pins and abstract (section Release
1.5). Sections that give earlier figures name their runs, and the section Release 1.3
keeps that release's change in metal. The
block holds four copies of the sector partition, eight mask SRAMs and the analog team's
PLL, and runs at 84.8 MHz from the PLL, which multiplies the 21.2 MHz reference ``clk_ref``
by four. The floorplan and the clock tree are described in the Track core specification,
sections Floorplan and Clock tree, and the files handed over are listed in the Track core
interface, section Hand-off views.

Placing the block
-----------------

The block is placed with its southwest corner toward the pads of ``clk_ref`` and of the
PLL's analog supply. The PLL stands in that corner, 40 um from both die edges, and the
reference and the analog supply enter the block there. The abstract closes met1 to met5
over the whole outline, so the chip routes no signal and no supply over the block. Chip
straps stop at its edges and join it at the feed pins given under Supplies.

Signal pins are on met2 on the south and north edges and on met3 on the west and east
edges. Positions are pin centers along the edge, from the abstract of the signed-off layout
(run 18), rounded to 1 um.

.. list-table::
   :header-rows: 1
   :widths: 10 8 46 36

   * - Edge
     - Layer
     - Pins
     - Position (um)
   * - South
     - met2
     - ``clk_ref``, straight under the PLL's ``REF`` pin
     - x 80
   * -
     -
     - ``pll_cfg[5:0]``, ``pll_lock``, just east of the PLL keep-out
     - x 264 to 281
   * -
     -
     - ``scan_in``, chains 2s and 2s + 1 just west of sector s's hits
     - x 292 to 1,937
   * -
     -
     - ``hit_data``, bits 64s to 64s + 63 under partition s (sector 0 from x 315, east of
       the keep-out, to 635; sector 3 to 2,516)
     - x 315 to 2,516
   * -
     -
     - ``hit_start``, ``hit_valid``, between partitions 1 and 2
     - x 1,285 and 1,306
   * - West
     - met3
     - ``test_clk``, ``test_mode``, ``scan_en``, ``rst_n``
     - y 295 to 370
   * -
     -
     - ``west_rx_data``, then ``west_tx_data``
     - y 389 to 571, 582 to 765
   * - East
     - met3
     - ``east_rx_data``, then ``east_tx_data``
     - y 389 to 571, 582 to 765
   * - North
     - met2
     - ``scan_out``
     - x 13 to 58
   * -
     -
     - ``trk_start``, ``trk_valid``, ``trk_data``
     - x 70 to 1,267
   * -
     -
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - x 1,323 to 2,523

Supplies
--------

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 34 26

   * - Nets
     - Voltage
     - Load
     - Feed pins
     - Static drop in the block
   * - ``VDD``, ``VSS``
     - 1.8 V (1.60 to 1.95 V over the corners)
     - 137.27 mW for the whole block at tt, 48.93 mW of it in standard cells (run 24)
     - met5 at the end of every strap on the west and east edges, met4 at the end of every
       strap on the south and north edges, each 5 um long and 1.6 um wide
     - 0.369% and 0.362% at the top (limit 2%), 0.005% in a partition (limit 1%) (run 18)
   * - ``vdda_pll``, ``vssa_pll``
     - 1.8 V
     - 2.5 mA
     - met4 on the south edge (x 50.02 to 55.02 um and 60.02 to 65.02 um), met3 on the west
       edge (y 50.12 to 55.12 um and 60.12 to 65.12 um)
     - 0.057%, 1.03 mV (run 18), against 2% (36 mV) from the pad

The core grid is met4 and met5 straps, 1.6 um wide at pitches of 27.14 and 27.2 um, with
no strap and no feed pin over the PLL keep-out. The sign-off IR analysis held ``VDD`` and
``VSS`` ideal at the met5 pins on the west and east edges, so the chip must join those
pins. The met4 pins on the south and north edges are further feed points, which the
figure above does not count. The block's 137.27 mW is taken on the workload test,
with every SRAM at its Liberty power plus an assumed 7.2 mW, about 10.5 mW or 5.8 mA at
1.8 V, and the PLL at 4.5 mW.

The PLL's pair has no connection to ``VDD`` or ``VSS`` inside the block. Its analysis fed
each net at its met4 pin on the south edge, so the chip joins at least that pin, and the
met3 pin on the west edge is a second way in. The route from the pad to the feed point may
then drop at most 36 - 1.03 = 35 mV at 2.5 mA, about 14 ohm.

The PLL
-------

The PLL ``clock_pll`` (instance ``u_pll``) is a black box of 180 x 160 um at
(40.02, 40.12) um in the block, with a halo of at least 40 um that reaches the die edges
and runs to (262.2, 241.5) um. Partition 0 stands above it, beyond a 41.38 um channel. The block's
layout has no shapes for it. The chip merges the analog team's layout at the place of the
abstract, and the block's DRC and LVS did not look inside it.

.. list-table::
   :header-rows: 1
   :widths: 14 8 24 54

   * - Pin
     - Dir
     - Layer, edge
     - In the block
   * - ``REF``
     - in
     - met2, south
     - the ``clk_ref`` pin, wired straight with no buffer
   * - ``CLK``
     - out
     - met2, north
     - the clock mux, its only load
   * - ``FB``
     - in
     - met3, east
     - the feedback leaf of the clock tree
   * - ``LOCK``
     - out
     - met3, east
     - the ``pll_lock`` pin, wired straight, and the lock buffer to the reset logic
   * - ``CFG[5:0]``
     - in
     - met3, east
     - the ``pll_cfg`` pins, wired straight
   * - ``VDDA``, ``VSSA``
     - supply
     - met4, south and met3, west
     - ``vdda_pll`` and ``vssa_pll``, strapped to their own feed pins

The PLL's timing views (ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, with ``VDDA`` at
1.60, 1.80 and 1.95 V) have no timing arcs. ``REF`` and ``FB`` are clock pins marked as the
PLL's reference and feedback, and ``CLK`` is marked as its output. The views give 2 fF on
``REF`` and ``FB`` and 1.5 fF on each ``CFG`` pin, a maximum transition of 0.5 ns at
``REF`` and ``FB``, and a maximum load of 100 fF on ``CLK`` and 50 fF on ``LOCK``. They
state no power, because the 2.5 mA is given to the power analysis as the macro's own
figure. With no arc from ``REF`` to ``CLK``, no timing passes through the PLL at either
level, which is why the chip needs the latency step under Port timing.

``FB`` is driven by a leaf of the core clock tree beside the westernmost hit port register,
so the PLL aligns the hit port registers with ``clk_ref``. The leaf is sized so that the
arrival at ``FB`` meets the mean clock arrival at the 258 hit port registers. The offset
between the two, each taken midway between early and late arrival, is measured at ss and
ff by the flow's clock report on every layout and by flat timing on the sign-off
parasitics. Its limit is 250 ps, and flat timing gave -11 ps at ss and +1 ps at ff
(run 23). The chip has nothing to add for it.

Two of the PLL's pins face the chip directly. ``clk_ref`` reaches ``REF`` through about
40 um of met2 with no buffer, so the chip's driver must meet ``REF``'s 0.5 ns maximum
transition. ``LOCK`` drives the ``pll_lock`` pin directly and the lock buffer, which is
fixed just east of the keep-out. At ss its load comes to 37.2 fF of its 50 fF limit with
the 20 fF that the constraints put on the port (run 18), so about 13 fF are left beyond
those 20 fF. The chip must keep the load on ``pll_lock`` within 20 fF or buffer it at the
pin.

Port timing
-----------

Synchronous ports are timed against the core clock at the hit port registers, which the
PLL aligns with ``clk_ref``, so every fourth core edge at the ports falls on a rising
reference edge. The block's constraints count every port delay from the mean clock arrival
at the port registers and widen each window by 0.25 ns on both sides for the feedback
offset. The budgets as the chip sees them are those of the Track core interface, section
Top ports.

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 28

   * - Ports
     - Dir
     - At the pin, after a core edge
     - Constraint min / max
   * - ``hit_data``, ``hit_valid``, ``hit_start``
     - in
     - may change 0 to 4.7 ns
     - input -0.25 / 4.95 ns
   * - ``west_rx_data``, ``east_rx_data``
     - in
     - may change 0 to 6.4 ns
     - input -0.25 / 6.65 ns
   * - ``west_tx_data``, ``east_tx_data``
     - out
     - changes 0 to 5.392 ns
     - output -0.25 / 6.65 ns
   * - ``trk_data``, ``trk_valid``, ``trk_start``, and ``scan_out`` in func
     - out
     - changes 0 to 6.492 ns
     - output -0.25 / 5.55 ns
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - asynchronous
     - see exceptions
   * - ``reg_ack``, ``reg_rdata``
     - out
     - asynchronous
     - see exceptions
   * - ``rst_n``
     - in
     - asynchronous
     - see exceptions
   * - ``pll_cfg``, ``pll_lock``
     -
     - static straps, lock status
     - not timed
   * - scan, hit, link and register ports in shift mode
     -
     - 0 to 20 ns after a ``test_clk`` edge
     - 0 / 20 ns

In the block's sign-off the worst path keeps +0.912 ns of setup at ss and +0.105 ns of
hold at ff (run 23; +1.152 and +0.068 ns in run 22, +1.492 and +0.089 ns in run 18).

The ``func`` timing view counts every arc from the core clock's edge at the PLL output and
names ``clk_ref`` as its clock pin, because the PLL has no arc that the view could follow.
On silicon the PLL puts that edge ahead of the reference edge by the arrival at ``FB``. To
time the view, give ``clk_ref`` the core period, 11.792 ns, and a source latency of minus
that arrival at the same corner, as the Track core interface, section Hand-off views,
describes. For release 1.5 (run 24; release 1.4 gave 3.738, 2.134 and 1.454 ns):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Corner
     - Arrival at ``FB``
     - ``clk_ref`` source latency
   * - ss_100C_1v60
     - 4.216 ns
     - -4.216 ns
   * - tt_025C_1v80
     - 2.385 ns
     - -2.385 ns
   * - ff_n40C_1v95
     - 1.627 ns
     - -1.627 ns

The port budgets already count from the registers' mean clock arrival, which the PLL aligns
with ``clk_ref``, so each port delay on ``clk_ref`` must include that latency
(``-source_latency_included``) rather than add it a second time. Take the arrival from the
same hand-off as the view, because both come from one extraction. Each port delay that
names a reference register also moves by half the early-to-late spread that the hand-off
gives, as the Track core interface, section Hand-off views, describes. The ``shift`` view
is applied the same way with the ``test_clk`` arrival at its reference register from the
same file.

The timing views hold no timing exceptions. In the ``func`` view the register port inputs
and ``rst_n`` carry ordinary setup arcs against ``clk_ref``, so the chip applies these
exceptions again from the block's functional constraints. Because the view folds the clock
insertion into its arcs, a maximum delay with clock latency ignored moves by the feedback
arrival of the corner: from an input the bound is 11.792 ns minus the early arrival, and to
an output 11.792 ns plus the late arrival.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Paths
     - Exception
     - Reason
   * - from ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - maximum delay 11.792 ns with clock latency ignored, no hold check
     - The master is not clocked by the core clock. ``reg_req`` passes a two-flip-flop
       synchronizer and the bundle is held until ``reg_ack``.
   * - to ``reg_ack``, ``reg_rdata``
     - maximum delay 11.792 ns with clock latency ignored, no hold check
     - The master samples ``reg_ack`` through its own synchronizer, and ``reg_rdata`` is
       loaded a cycle before ``reg_ack`` rises.
   * - from ``rst_n``
     - maximum delay 11.792 ns with clock latency ignored, no removal check
     - ``rst_n`` reaches the core only through the reset synchronizer.

Reset and lock
--------------

The PLL needs a running ``clk_ref`` and its straps on ``pll_cfg``, whose values and lock
time are the analog team's. The core reset is ``rst_n`` AND (``LOCK`` OR ``test_mode``).
It is asserted at once and released two core edges after both ``rst_n`` and ``LOCK`` are
high, so the core never runs on an unlocked clock. A normal start is as follows.

#. Hold ``test_mode`` and ``scan_en`` at 0 and ``rst_n`` low, and start ``clk_ref``.
#. Keep ``rst_n`` low for at least two reference periods, 94.3 ns (eight core cycles).
   ``rst_n`` may rise before or after ``LOCK``.
#. The core leaves reset two core edges after the later of the two.
#. Software loads the mask sets through the register port and writes ``CONTROL`` with
   ``ENABLE`` set. The first quarter captured with ``hit_start`` and ``hit_valid`` then
   aligns the core.

A loss of lock resets the core at once, as ``rst_n`` does. ``CONTROL`` then returns to its
reset value, so ``ENABLE`` must be written again, while the mask memory keeps its contents.
Between a loss of ``clk_ref`` and the fall of ``LOCK`` the core runs on whatever clock the
PLL gives, and its behavior is not specified.
The register port's master follows the rule of the Track core interface, section Register
port, across every reset. The PLL's behavioral model raises ``LOCK`` after 16 reference
edges and drops it after two reference periods without an edge. Those are the model's
settings, not the analog team's figures.

Test mode
---------

In shift mode ``test_mode`` and ``scan_en`` are 1, and ``test_clk`` runs at 20 MHz through
the clock mux and the same tree, with the PLL bypassed. The tester holds ``rst_n`` high,
because in test mode it clears the flip-flops directly, and holds ``clk_ref`` low. A
``scan_in`` may change from 0 to 20 ns after a rising ``test_clk`` edge at its pin, and
``scan_out`` is strobed in the last 20 ns of the period.

.. list-table::
   :header-rows: 1
   :widths: 10 34 36 20

   * - Chain
     - Enters
     - Runs through
     - Length (run 18)
   * - 0
     - ``scan_in[0]``, east of the PLL keep-out
     - top segment 0, partition 0 chain 0
     - 1,698
   * - 1
     - ``scan_in[1]``, east of the PLL keep-out
     - top segment 1, partition 0 chain 1
     - 1,696
   * - 2
     - ``scan_in[2]``, west of partition 1
     - top segment 2, partition 1 chain 0
     - 1,697
   * - 3
     - ``scan_in[3]``, west of partition 1
     - top segment 3, partition 1 chain 1
     - 1,697
   * - 4
     - ``scan_in[4]``, west of partition 2
     - top segment 4, partition 2 chain 0
     - 1,698
   * - 5
     - ``scan_in[5]``, west of partition 2
     - top segment 5, partition 2 chain 1
     - 1,696
   * - 6
     - ``scan_in[6]``, west of partition 3
     - top segment 6, partition 3 chain 0
     - 1,697
   * - 7
     - ``scan_in[7]``, west of partition 3
     - top segment 7, partition 3 chain 1
     - 1,697

Lengths are in shift cycles from ``scan_in[j]`` to ``scan_out[j]``. Every chain starts with
a register clocked on the falling edge of ``test_clk``, ``scan_head_j``, placed at its
``scan_in`` port buffer in the south band. In shift mode no PLL cancels the tree's
insertion delay, so a rising-edge register at the head would sample ``scan_in`` while the
tester may still be changing it. The falling-edge register samples half a period later,
inside the stable window for any insertion up to about 20 ns, and hands the bit to the
chain half a period after that. The block's worst hold in shift mode is +0.057 ns at ff
(run 18), from ``reg_wdata[27]`` into the mask SRAMs' write data register.

Capture, with ``test_mode`` at 1 and ``scan_en`` at 0, is not a mode of the block's
constraints. It is timed flat beside func by the project's capture check, as the Track
core specification, section Scan capture, describes. In test mode ``rst_n`` reaches the
flip-flops directly, so the tester must change it only while ``test_clk`` is stopped.

Test mode can change any mask word, so the mask sets are loaded again after it (Track core
specification, section Scan).

Spare cells
-----------

Both levels carry spare cells for a later fix in metal alone. The Track core
specification, section Spare cells, gives the plan. Instances are named
``spare_<group>_<type>_<n>`` and each group's tie cell ``spare_<group>_tie``, with nets
``spare_<group>_lo`` (every gate input and flip-flop ``D``) and ``spare_<group>_hi``
(flip-flop ``RESET_B``). Outputs are open. The flip-flops' ``CLK`` pins are on leaves of
the ungated clock tree, so a fix rewires only ``D``, ``Q`` and ``RESET_B``. Inside a
partition the names carry the instance's prefix (``u_sector2/spare_grid_1_3_xor2_1_0``).

.. list-table:: Spare cells by type
   :header-rows: 1
   :widths: 34 22 22

   * - Type
     - Each partition
     - Top
   * - ``inv_2``
     - 40
     - 40
   * - ``nand2_1``, ``nand2_2``
     - 40, none
     - 22, 18
   * - ``nor2_1``
     - 40
     - 22
   * - ``a21oi_1``, ``o21ai_1``
     - 20, 20
     - 18, 22
   * - ``a22oi_1``, ``o22ai_1``
     - 20 each
     - none
   * - ``a22o_2``
     - none
     - 22
   * - ``xor2_1``
     - 20
     - 18
   * - ``mux2_1``, ``mux2_2``
     - 20, none
     - none, 30
   * - ``buf_2``, ``buf_4``, ``buf_8``
     - 20, none, none
     - none, 22, 18
   * - ``dfxtp_1``, ``dfrtp_1``
     - 18 each
     - 22, 30
   * - ``conb_1`` (tie)
     - 20
     - 18

Group positions are the mean of the group's cell centers in the final layout, in um from
the level's origin, as the spare check reads them (run 23). A partition's groups lie at the
same place in each copy, offset by the copy's origin.

.. list-table:: Partition groups (flip-flops in all but the south groups)
   :header-rows: 1
   :widths: 30 35 35

   * - Group
     - x
     - y
   * - ``grid_0_0`` to ``grid_0_3``
     - 77.9, 221.4, 363.9, 508.0
     - 77.5, 79.4, 78.0, 78.9
   * - ``grid_1_0`` to ``grid_1_3``
     - 74.1, 220.3, 363.9, 510.0
     - 221.7, 222.9, 222.2, 222.4
   * - ``grid_2_0`` to ``grid_2_3``
     - 77.9, 220.2, 364.1, 509.9
     - 366.7, 367.5, 366.7, 366.0
   * - ``grid_3_0`` to ``grid_3_3``
     - 73.4, 220.5, 366.2, 507.8
     - 511.0, 512.0, 513.2, 510.9
   * - ``south_0``, ``south_1``
     - 149.2, 437.8
     - 14.2, 15.0
   * - ``north_0``, ``north_1``
     - 149.2, 434.4
     - 573.4, 575.5

.. list-table:: Top groups, each with flip-flops
   :header-rows: 1
   :widths: 30 35 35

   * - Group
     - x
     - y
   * - ``port_0``, ``port_1``
     - 1329.3, 1538.4
     - 2062.0, 2050.3
   * - ``merger_0``, ``merger_1``
     - 687.9, 868.5
     - 2054.9, 2066.0
   * - ``south_0`` to ``south_3``
     - 342.3, 978.8, 1605.9, 2258.4
     - 217.7, 216.2, 216.8, 217.9
   * - ``west``, ``east``
     - 40.2, 2547.0
     - 410.1, 331.0
   * - ``mask_0`` to ``mask_3``
     - 390.2, 986.6, 1588.2, 2177.7
     - 933.8, 940.1, 974.9, 948.6
   * - ``north_0`` to ``north_3``
     - 359.4, 983.7, 1549.7, 2133.0
     - 2010.7, 2017.8, 2033.9, 2013.6

Hand-off views
--------------

``make track_core`` writes the top's views and ``make sector_finder`` the partition's.
The Track core interface, section Hand-off views, describes their contents and how the
timing views are applied.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - View
     - Path
   * - Top layout (partitions' and SRAMs' GDS merged, PLL as an abstract)
     - ``build/track_core/views/track_core.gds``
   * - Top abstract
     - ``build/track_core/views/track_core.lef``
   * - Top timing views, mode ``func`` or ``shift`` at ss, tt and ff
     - ``build/track_core/views/track_core_MODE_CORNER.lib``
   * - Top netlist
     - ``build/track_core/views/track_core.v``
   * - Top parasitics at ss, tt and ff
     - ``build/track_core/views/track_core_CORNER.spef``
   * - Top constraints as the layout resolves them
     - ``build/track_core/views/track_core_func.sdc``, ``track_core_shift.sdc``
   * - Clock arrivals per corner, for the ``clk_ref`` latency step and the shift frame
     - ``build/track_core/views/track_core_feedback.txt``
   * - Clock arrival that each port's arcs fold in, per mode, corner and edge, for the
       register port's maximum delays
     - ``build/track_core/views/track_core_port_clocks.txt``
   * - PLL abstract, timing views and model
     - ``build/track_core/views/clock_pll/``
   * - Partition layout
     - ``build/sector_finder/final/sector_finder.gds``
   * - Partition abstract
     - ``build/sector_finder/views/sector_finder.lef``
   * - Partition timing views at ss, tt and ff
     - ``build/sector_finder/views/sector_finder_CORNER.lib``
   * - Partition netlist
     - ``build/sector_finder/views/sector_finder.v``
   * - Partition parasitics at ss, tt and ff
     - ``build/sector_finder/views/sector_finder_CORNER.spef``
   * - Partition constraints
     - ``build/sector_finder/views/sector_finder_func.sdc``, ``sector_finder_shift.sdc``

``make view-check`` times the top's ``func`` and ``shift`` views in a chip-level session at
ss, tt and ff, applied as described under Port timing, and compares the setup and hold
slack of every port, rising and falling, with flat timing. The views are timed on both
levels' netlists with parasitics extracted from the final DEF as sign-off extracts them.
The tolerances are 0.11 ns in ``func`` and 0.18 ns in ``shift``, and the widest differences
are listed under Estimates and known limits.

Release 1.5
-----------

Release 1.5 is a power recovery on release 1.4. For the chip it changes nothing at the
ports, pins, outline or abstract: ``make footprint`` finds 0 differences against a build
of release 1.4 in both levels' DEF and abstract. The function is release 1.4's, ``ID``
reads 0x5443_0328, and the register map is unchanged. The block's standard cells take
48.93 mW at tt on the workload test, against 59.37 mW in release 1.4, because the
partition's seed pipeline is clock-gated (Track core specification, section Power). The
timing views, parasitics and netlists are new. The top's tree reaches the partition clock
pins at 3.091 ns at ss (2.424 ns in release 1.4) with an insertion of 4.749 ns (4.133 ns),
and the partitions' own tree reaches their registers in 1.556 ns (1.573 ns). Flat timing
gives +0.319 ns of setup at ss and +0.085 ns of hold at ff (run 24).

Release 1.4
-----------

Release 1.4 is an all-layer revision of release 1.3. For the chip it changes the function
of ``CONTROL.SECTOR_OFF``, which each crossing now takes once at its token edge, and
``ID``, which reads revision 0x03 (0x5443_0328); the Track core interface gives the
register map and the outcome of a write at each landing edge. Its outline, pins with their
shapes and layers, the PLL's place, halo and supply feeds and the places of the partitions
and SRAMs stay release 1.3's, so the chip's floorplan and the abstracts it holds do not
change. ``make footprint`` checks this at the end of ``make signoff``: it compares each
level's final DEF (DIEAREA, PINS, the macro COMPONENTS and the PLL's hard blockage) and
abstract (MACRO SIZE and every PIN's shapes and layers) with a build of release 1.3's
commit and fails on any difference. In runs 22 and 23 nothing differs: 671 partition pins, 506 top
pins and 13 macros. The antenna figures of the abstract's pins are left out of the
comparison, because they follow the wiring inside the block.

The timing views, parasitics and netlists are new. Both levels' clock trees are now built
of clock cells alone. The partition's own tree reaches its registers in 1.573 ns at ss
(1.591 ns in release 1.3), and the top's tree reaches the partition clock pins later, at
2.424 ns against 2.496 ns, with an insertion of 4.133 ns at ss against 4.216 ns. Flat timing
gives +0.559 ns of setup at ss and +0.095 ns of hold at ff (run 23).

Release 1.3: sector switch-off
------------------------------

Release 1.3 is release 1.2 with ``CONTROL.SECTOR_OFF`` (bits 15:12) and ``ID`` revision
0x02 (``ID`` reads 0x5443_0228), made in metal on the 1.2 layout. Its ports, pins,
outline, partition, cells and clock tree are those of 1.2, so a chip built for 1.2 takes it
unchanged, and its timing views differ from 1.2's only on the paths through the change.
The interface specification gives the register map, the ``CONTROL`` and ``ID`` tables and
the outcome of a ``SECTOR_OFF`` write in each output cycle; software that writes 0 to
``CONTROL`` bits 15:12 sees the behavior of 1.2. Its hand-off views are built from release
1.3's commit, 0ea31a9, where ``make sector_off`` writes them into
``build/track_core_sector_off/views`` with the same files as 1.2's (GDS, LEF, Liberty per
mode and corner, netlist, SPEF per corner, SDC, the feedback and port clock files), and
that commit's ``make signoff`` times them against flat timing of the changed layout.

Figures of the changed top (run 20): flat setup +0.194 ns at ss in func, on the SRAMs'
half-cycle read into ``reg_rdata[13]`` through the change's read-back gates (1.2: +0.535
ns), flat hold +0.040 ns at ff in shift (1.2: +0.044 ns), insertion 4.216 ns and skew 0.483
ns at ss, ``FB`` offset +13 / -11 ps, 147.3 mW at tt and 0.369% static IR drop, as in 1.2.
The change uses 32 of the top's spares, all in the four north groups (release history,
section The change in metal), and leaves the north band without a spare flip-flop
with reset, ``buf_4``, ``a22o_1`` or ``mux2_1``.

Only routing layers differ from 1.2. ``make mask-diff`` at release 1.3's commit compares
the two GDS files layer by layer, over the top cell's own shapes and vias, and fails if any
base layer or any cell below the top differs. Run 21 lists these layers, the masks to be
made for release 1.3:

.. list-table:: GDS layers that differ from release 1.2 (run 21)
   :header-rows: 1
   :widths: 30 20 50

   * - Layer
     - Shapes that differ
     - Why
   * - li1 (67/20), mcon (67/44)
     - 113 each
     - pads and contacts where the change's nets reach cell pins
   * - met1 (68/20), via (68/44)
     - 342, 458
     - the change's routes
   * - met2 (69/20), via2 (69/44)
     - 424, 376
     - the change's routes
   * - met3 (70/20), via3 (70/44)
     - 219, 68
     - the change's routes; via3 where rerouted nets left met4
   * - met4 (71/20), via4 (71/44)
     - 35, 2
     - wires of nets routed anew that ran on met4 in 1.2
   * - met5 (72/20)
     - 1
     - a wire of a net routed anew

Estimates and known limits
--------------------------

Figures are release 1.5's (run 24) unless a run is named. No target is open.

* The partition's own tree, built of clock cells alone, reaches its registers in 1.556 ns
  at ss in flat timing, against its 1.8 ns budget, because a script moves the clock gates
  to the clock pin's net and cuts the tree builder's delay chain back (Track core
  specification, section Clock tree). The script stops the flow if a gate drives more than
  one tree cell. The block's skew is 0.584 ns at ss, and the top's tree builder lays
  another tree after every change of the partition's views or of the top's placement
  (insertion 3.5 to 4.7 ns over release 1.5's trials).
* The SRAM has a typical-only timing view, used at every corner with a 10% derate, so every
  SRAM path is an estimate. Flat timing's worst setup path keeps +0.319 ns at ss, inside
  a partition, from a history register to a fabric counter (+0.559 ns in run 23).
  Each SRAM clock pin is driven by a clock buffer beside it and sees at most
  0.080 ns of slew at ss, and the other input pins at most 0.088 ns.
  Both are beyond the tables' 0.04 ns. The 7.2 mW that the analysis adds to each SRAM's
  Liberty power is an assumed figure, so the IR drop near the SRAMs is an estimate too.
* Rise against fall arrival at the SRAM clock pins is up to +0.211 ns at ss and
  +0.086 ns at ff, and at the registers that capture the half-cycle read up to
  +0.188 ns at ss, against a budget of 0.25 ns. The clock mux (``mux2_4``) gives
  +0.210 ns of it at ss, and the tree's clock inverters take back 0.060 ns on average.
* The PLL's views have no arcs, no power and no layout. Its lock time, jitter and phase
  error are in no view, and the only allowance for them in the block's timing is the clock
  uncertainty of the constraints, 0.35 ns for setup and 50 ps for hold.
* The feedback leaf is sized on estimated wires and not trimmed after routing. Its offsets
  after extraction are -9 ps at ss and -6 ps at ff.
* Hold margins are thin at ff: +0.085 ns in ``func`` and +0.106 ns in shift in flat
  timing. The routed repairs read sign-off's extraction and repair to 0.05 ns in both
  modes; their sessions read the worst hold 0.007 ns below flat timing in ``func``.
* The worst clock-path slew is 0.394 ns at ss, against the 0.45 ns that the project holds
  every tree pin to (the constraints' 0.5 ns less 10%). The top's tree builder keeps tree
  cells at most 600 um apart (release 1.4: 0.485 ns, after a cell 1,948 um from its
  driver).
* The partition's spare flip-flops far from the ungated tree's few leaves have clock
  leaves of their own, which put them up to 0.2 ns before the other leaves on placement
  estimates. A fix that uses one must be timed with its own clock arrival.
* Both trees' lengths jump between neighboring leaf slew aims of the tree builder (runs 17
  and 22). The aims are those that gave the shortest trees on the final placements, and
  the budget checks of 3.8 and 1.8 ns would catch a change that moves them.
* The scan capture state is no sign-off mode. ``make capture-timing`` times it flat beside
  ``func`` with ``rst_n`` held inactive, since in test mode ``rst_n`` may change only while
  ``test_clk`` is stopped.
* The view check's widest differences are 0.091 ns in ``func`` and 0.150 ns in ``shift``
  (run 24; 0.036 and 0.149 ns in run 23), against tolerances of 0.11 and 0.18 ns. The
  shift figure is the scan inputs' setup at ss. Views and flat timing both read sign-off's
  extraction, so it does not come from the router's extraction; its cause was not traced.
* The block's DRC did not check density, and it took the partitions, which passed in their
  own run, and the kit's SRAMs as black boxes. The PLL was checked by neither DRC nor LVS.
* ``pll_lock`` leaves about 13 fF of the ``LOCK`` pin's load limit beyond the constraints'
  20 fF (run 18).
* One sign-off mutant survives at the top: ``u_mask_reader.held`` without reset, whose
  value after reset is never observable (run 6). The change's own mutant test lists the
  merger's ``output_active`` guard held at 1 as unproved: the candidate valids are set
  only in the encoders' active window, so it is taken as equivalent, and its proof would
  need the partitions' candidate timing.
* The testbench accepts either outcome for a ``hit_start`` captured at the landing edge
  of a ``RESYNC`` write, which the interface now fixes (no alignment), so that outcome is
  not tested.
* A switched-off sector's hits still reach its neighbors' windows as shared edge cells
  (Track core interface, Registers).
* The top's spare cells lie within 780 um of every register for each type (farthest
  574 um, run 23), and the ``_1`` gates among them reach only 200 to 450 um of
  wire before a 1.3 ns edge at ss; a longer net of a change takes a ``buf_8`` relay from
  the same group (Track core specification, section Spare cells).
* The stage for a change in metal reroutes whole nets, so in release 1.3 met4, via4 and
  met5 changed in 38 shapes where the rerouted nets ran in 1.2. The document Tools,
  section Metal-only change, gives the cause and what would keep those masks.
