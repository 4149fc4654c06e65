Run 4: the top from placement to a routed GDS
=============================================

``track_core`` with the partition views of run 3 went through the clock tree, repair at
both corners, global routing with its congestion report, antenna repair, detailed routing
and the GDS merge (four partition copies, eight SRAMs, the PLL as an empty black box), on 4
threads. Scan is not yet inserted at the top.

.. list-table::
   :header-rows: 1

   * - Stage
     - func ss WNS / TNS (ns)
     - func ss hold
     - func ff WNS
     - func ff hold
     - shift hold ss / ff
     - Other
   * - placement (ideal clocks)
     - +0.419 / 0
     - -0.078
     - +3.530
     - -0.231
     - +0.172 / +0.019
     - 
   * - clock tree
     - +1.080 / 0
     - +0.470
     - +3.785
     - +0.090
     - +0.461 / +0.065
     - 
   * - global route
     - +1.065 / 0
     - +0.370
     - +3.394
     - +0.033
     - +0.370 / -0.036
     - overflow 0
   * - detailed route, extracted
     - +1.221 / 0
     - +0.455
     - +3.591
     - +0.078
     - +0.455 / +0.068
     - 0 router violations; 14 antenna nets repaired with 55 diodes

Clock, from the flow's own report (``build/track_core/clock/final_*.txt``), with each
partition's registers taken as its pin arrival plus the tree delay of its Liberty view:

.. list-table::
   :header-rows: 1

   * - Corner
     - FB offset (limit 0.25 ns)
     - Insertion (limit 6.0 ns at ss)
     - Skew (limit 0.7 ns)
   * - ss, after the tree
     - +0.004
     - 5.073
     - 0.142
   * - ss, routed
     - -0.142
     - 5.125
     - 0.448
   * - ff, routed
     - -0.049
     - 1.825
     - 0.172

The feedback leaf was sized on estimated wires, which read clock nets 0.2 to 0.33 ns slow,
so the offset drifted by 0.15 ns once the layout was extracted. It stays within the limit;
a trim of the leaf after routing is left open.

Global routing first overflowed by 1,745 tracks. The congestion map
(``runs/images/track_core_congestion.png``) and the router's report put the overflow in the
60 um gap between the SRAM rows and at the mouths of the 80 um column channels, where the
register-port read logic had been placed and the port 0 nets of both rows meet the upper
row's registered read bits. The mask band itself was not the limit: its worst cut carries
329 east-west nets against 899 free horizontal tracks (0.37), most cuts about 285
(review finding 7). The fix widened the column channels to 120 um and the row gap to
95 um, with a soft placement blockage over the gap, and aligned the upper row to the
routing grid; global routing then had no overflow. An SRAM ``dout0`` capacitance miss (249
pins over 27.6 fF) that came with an empty gap went away once rows were kept in it. The
die grew to 2,851.08 x 2,146.08 um.

Two misses of the flow were mended on the way: the shift-mode hold of the ``reg_*`` inputs
(0.276 ns at ss), which the functional constraints exempt from hold, now has its own
repair pass after the tree; and the open-tool antenna check found 14 to 19 nets at the
partition pins that the router's own check did not, so a scripted antenna ECO on the
routed database adds diodes by those pins and routes again.

The placed and routed pictures are ``runs/images/track_core_placed.png`` and
``doc/images/track_core_routed.png``.
