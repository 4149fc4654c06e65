Run 17: spare cells, SRAM clock leaves and clock-path slew
==========================================================

Release 1.2 adds spare cells to the base layers of both levels, ends each SRAM clock pin
in a clock buffer of its own and limits the slew on every clock path. This record covers
the development builds on one build folder, judged at the clock tree and at global route
before anything was routed, and the first whole sign-off of the result. Figures without
a named run are from these builds.

Spare flip-flops and the partition's tree
------------------------------------------

With the spare flip-flops on the clock net when the tree was built, the partition's tree
grew from 1.57 to 1.97 ns (CTS report, latency to the last register). The same placement
with the spares' flip-flops left out of the plan gave 1.57 to 1.59 ns, so the 40 flip-flops
spread over the grid were the cause: the lower half of the partition holds only the gated
history registers, and the spares there pulled long ungated branches into a region that
had none. The flip-flops now leave the net before the tree is built and join the nearest
leaf afterwards. A first version counted the history clock gates' ``CLK`` pins as
registers and hung six spares on nets 0.69 ns early, so only flip-flops count now. Spares
of the lower half then hung up to 280 um from their leaf, and only the upper ten groups
keep flip-flops.

The partition's tree length follows the builder's leaf slew aim in steps rather than
smoothly. On two placements (the first with the previous margins, the second the final
one):

.. list-table:: Partition CTS trials, latency to the registers in ns (CTS report)
   :header-rows: 1
   :widths: 20 40 40

   * - Leaf aim (ns)
     - First placement
     - Final placement
   * - 0.16, 0.17, 0.18
     - 2.08 to 2.14, 2.14 to 2.16, 1.83 to 1.85
     - not tried
   * - 0.19, 0.20
     - 1.54 to 1.56, 1.58 to 1.61
     - 2.06 to 2.10, 1.99 to 2.03
   * - 0.21, 0.22
     - not tried, 1.63 to 1.64
     - 1.60 to 1.62, 1.56 to 1.59
   * - 0.24, 0.26
     - not tried
     - 1.59 to 1.62, 1.56 to 1.58

The aim is 0.22 ns. The flow's final report reads the partition's insertion at 1.761 ns,
and flat timing its own tree at the value in run 18.

The top's tree
--------------

The top's tree is as sensitive. With the clock-path limit in the constraints the builder
takes its leaf aim from that limit, so the aim is given explicitly. On the placement with
the band strips kept clear (below):

.. list-table:: Top CTS trials (CTS report latency, partition clock pins at ss on placement estimates)
   :header-rows: 1
   :widths: 34 33 33

   * - Skew bound and leaf aim
     - Latency (ns)
     - Partition pins (ns)
   * - 0.3 ns, 0.16 ns
     - 3.12 to 4.79
     - 3.27 to 3.37
   * - 0.3 ns, 0.18 ns
     - 3.31 to 4.96
     - 3.48 to 3.61
   * - 0.3 ns, 0.20 ns
     - 2.71 to 4.31
     - 2.85 to 2.91
   * - 0.4 ns, 0.16 ns
     - 2.32 to 4.07
     - 2.44 to 2.65
   * - 0.3 ns, 0.14 ns
     - 2.18 to 3.79
     - 2.29 to 2.37
   * - 0.3 ns, aim from the clock-path limit
     - 2.26 to 3.94
     - 2.38 to 2.41

The aim is 0.14 ns. A fifteenth spare group for the four register-port registers in the
SRAM row gap turned the tree into 3.46 to 5.07 ns with a partition pin at 3.766 ns and an
SRAM pin 0.7 ns late, and without the mask band's four groups the tree reached 3.54 to
5.25 ns and a partition pin at 3.846 ns, over its 3.8 ns. The row-gap group was dropped.

SRAM clock pins
---------------

After the tree, each SRAM clock pin leaves its leaf and gets a ``clkbuf_8`` beside it. The
first version disconnected the pins before the tree was built, and the builder then ran no
branch near them (no tree net within 300 um of ``u_mask_sram0/clk1``), so the pins now
keep the builder's own leaves through the build. The script tries the pin's own leaf,
earlier nets within 400 um if the pin comes late, and a clock delay cell ahead of the
buffer if it is still early. With the bufbuf and bufinv cells of the tree at first not
counted as tree cells, only 40 of 192 leaves were found; with them, the pins landed within
-0.07 to +0.10 ns of the registers' mean at ss on placement estimates.

Global route
------------

.. list-table:: Global route of the top (tightest spot, share of what detailed routing can fill)
   :header-rows: 1
   :widths: 40 15 45

   * - Build
     - Overflow
     - Tightest
   * - Release 1.1 (run 15)
     - 0
     - 103%
   * - Spares, first top aim, mask groups 30 um above the partitions
     - 0
     - 105% at (1186.8, 855.6) um
   * - After the partition's 20% margin, same spares
     - 1 track
     - 104% at (1021.2, 855.6) um, the mask band's strip over partition 1
   * - Spare groups kept 60 um off the band strips
     - 1 track (other tree)
     - 103% at (1311.0, 883.2) um, one edge at (1511, 897) um
   * - Same, leaf aim 0.14 ns
     - 0
     - 106% at (1324.8, 855.6) um
   * - Final (via resistance in the flow's extractions)
     - 0
     - 103% at (1324.8, 1587.0) um

.. list-table:: Timing at global route on the flow's estimates, release 1.1 (run 15) against the final build
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.1
     - 1.2
   * - Top setup, func ss / shift ss
     - +1.316 / +3.215 ns
     - +1.393 / +3.203 ns
   * - Top hold, func ff / shift ff
     - +0.080 / +0.053 ns
     - +0.119 / +0.117 ns
   * - Partition setup ss / hold ff
     - +0.216 / +0.151 ns
     - +0.480 / +0.129 ns

The one-track overflows stood on edges of the mask band's lowest 30 um, where the mask rows
enter the partitions, with free tracks beside them. The final layout has the tightest spot
of release 1.1.

Electrical misses at sign-off
-----------------------------

The first whole sign-off run of these builds failed electrical at both levels::

    sector_finder  slew/func/ss_100C_1v60: 11 pins over; worst _6786_/A2 1.553 ns (at most 1.5)
                   capacitance/func/ss_100C_1v60: 2 pins over; worst mask_q[44]$_DFF_P_/Q 106.4 fF (at most 102.5)
    track_core     slew/func/ss_100C_1v60: 10 pins over; worst load_slew6901/A 1.575 ns (at most 1.5)
                   capacitance/func/ss_100C_1v60: 1 pins over; worst rebuffer4390/X 85.9 fF (at most 81.49)

The flow had met these limits on its estimates. The partition's repair margin went from 10%
to 20% of the limits, after which its electrical check passed. The top's routed-database
repair gained an electrical step at ss on extracted wires. It mended the data pins, and
then left eight SRAM ``din0`` pins at up to 0.094 ns against their 0.09 ns: their
``buf_8`` pin buffers take the write data through one net across both SRAM columns, with
a 1.2 ns edge at the buffer's input at ss. The step now gives such a pin buffer a
``buf_4`` beside it, and the top's electrical check passes.

Via resistance
--------------

The technology LEF gives the cut layers no resistance, and sign-off's extraction sets it.
The flow's own extractions now set the kit's typical figures too. The top's views still
differ from flat timing by as much as before (0.251 ns in func and 0.351 ns in shift on
this layout, 0.230 and 0.300 ns on release 1.1), so the vias do not explain those
differences.

Checks seen to fail
-------------------

* ``make check-spares``: with the distance limit set to 1 um on the partition's layout it
  failed on all 12 types (for example ``dfxtp_1 433.3 um``), and on copies of release 1.1's
  partition with a spare removed, an input floating, an output on a net, a wrong master and
  a clock on the tie net.
* ``make clock-slew``: with the limit lowered to 0.3 ns in copies of the constraints the
  four ss sessions failed (38 top pins over, worst 0.384 ns), and with no limit every
  session failed.
* ``make view-check``: with a hold table lowered by 0.3 ns at one port, a removed arc, a
  tolerance below the widest difference and a one-sided reset figure (release 1.1 views).
