Run 14: compact top outlines at global route
============================================

Release 1.0's top is 2,851.08 x 2,146.08 um (6.119 mm2) for 2.97 mm2 of hard objects. Its
west column is 300.84 um wide over the whole height only because partition 0 started east
of the PLL keep-out, and its mask band is 305.5 um high while global routing used at most
329 of 899 free tracks across it (run 4). This run tried outlines of at most 5.5 mm2, each
from the release's RTL and netlist through placement, clock tree and global routing, on 8
threads. The partition is release 1.0's (run 13) up to trial I and its rebuilt tree from
trial J on (see below). Every trial was judged at global route; two were also taken through
detailed routing in a scratch copy to see what the router made of a one-track overflow.

Trial A moved the partition row over the keep-out with a 40 um clock channel above it,
80 um side columns and a 180 um mask band. Each later trial changed one cause that the
reports of the one before showed:

.. list-table::
   :header-rows: 1
   :widths: 5 35 14 10 18 18

   * - Trial
     - Change from the trial before
     - Die (um), mm2
     - Overflow
     - Tightest spot, share of capacity
     - Insertion at ss, flow's clock report after the tree
   * - A
     - partition row over the keep-out, 40 um clock channel, 80 um side columns, 180 um
       mask band
     - 2,630.28 x 2,064.48, 5.430
     - 2 tracks on 2 edges
     - 109%, middle SRAM channel
     - 4.245 ns
   * - B
     - partitions' south edge on a routing cell edge (it was 4.16 um into a cell, whose
       edge under the window pins was one of A's overflows)
     - same
     - 5 on 5
     - 101%, mask band
     - 4.334 ns
   * - B2
     - window clock gates cloned per sector (section Clock tree below)
     - same
     - 2 on 2
     - 101%, mouth of the channel between partitions 1 and 2
     - 4.732 ns
   * - C
     - side columns 60 um, mask band 220 um
     - 2,590.72 x 2,105.28, 5.454
     - not reached
     - 
     - 5.879 ns; partition pins 4.0 ns over their 3.8 ns, clock report failed
   * - C1
     - tree builder bound at 0.4 ns of skew in place of 0.2 ns
     - same
     - 1 on 1
     - 107%, mask band
     - 4.870 ns
   * - D
     - SRAM column pitch 607.2 um (whole tracks and routing cells), west (port 0) edges
       0.92 um into their cells, as the rows' port 0 edges are
     - same
     - 2 on 2
     - 149%, keep-out's northeast corner
     - 5.168 ns
   * - E
     - keep-out's north and east edges out to routing cell edges (262.2 x 241.5 um)
     - same
     - 1 on 1
     - 108%, south band under partition 1
     - 5.050 ns
   * - F
     - rows a site clear of the keep-out; placement density 0.55
     - same
     - 2 on 2
     - 106%, mask band above partition 1
     - 4.733 ns
   * - G
     - clock channel 27.6 um, mask band 233 um (die unchanged)
     - same
     - 27 on 24
     - 117%, clock channel over the keep-out
     - 4.346 ns
   * - H
     - clock channel back to 40 um, mask band 233 um
     - 2,590.72 x 2,118.88, 5.489
     - 1 on 1
     - 107%, south mouth of the channel between partitions 1 and 2
     - 4.433 ns
   * - I
     - soft blockages over the channels between partitions, with 20 um mouths
     - same
     - 0
     - 109%
     - 5.374 ns
   * - J
     - partition rebuilt with its history gate split; soft blockages one routing cell
       deep along the partition row's south and north edges
     - same
     - 0
     - 103%, mask band over partition 2
     - 4.845 ns

Detailed routing in the scratch copy: trial E's layout (one overflow edge) ended with one
violation, a met1 spacing between a clock wire and the keep-out's met1 obstruction, where
the rows now started exactly at the keep-out's new east edge and a cell abutted it. That
gave trial F's row clearance. Trial H's layout (one overflow edge) routed with no
violation. No trial with an overflow was taken further in the flow.

The overflows were single edges one or two tracks over the adjusted capacity, with free
tracks left, in the strips along the partitions' edges, at the channel mouths and in the
mask band, where every trial put them somewhere else. The changes that held were those
with a cause behind them: edges of the keep-out and the partition row on routing cell
edges, a clock channel of 40 um (27.6 um was 27 tracks short), a mask band of 233 um
(182 and 223 um each left a cell over inside the band), and no cells in the channel mouths
or the edge strips. Trial J is the floorplan of release 1.1.

Two trees were tried with a trunk of seven clkbuf_16, fixed about every 300 um from the mux
east along the clock channel and north through the channel between partitions 1 and 2 to
a root in the middle of the mask band. The builder's tree below that root was no shorter:
5.329 ns at a 0.4 ns bound and 5.731 ns at 0.2 ns (partition pins over 3.8 ns), against
4.845 ns from the root at the keep-out, whose own trunk the builder laid along the same
path (section Clock tree in the specification). The trunk was not kept.

Not checked at this stage: timing beyond the flow's estimates, and any trial's detailed
routing in the flow itself. The final layout's figures are in run 15.
