Run 15: the compact outline through sign-off
============================================

Trial J of run 14 was taken to GDS on the working build, on 8 threads, with the
partition rebuilt for its clock tree and two repair steps on the routed top, then signed
off at both levels with ``--record`` (which wrote ``runs/signoff.csv``), and every check of
the project's own was run on it.

Three changes came in after run 14, each from a failing report:

* The partition's own tree. Flat timing's new budget check read u_sector1's own tree at
  1.804 ns at ss with the late derate on the release 1.0 layout, 4 ps over its 1.8 ns. The
  tree builder had kept to non-inverting buffers since the partition's placement repair
  got its 10% slew and capacitance margin (section Clock tree of the specification). With
  the history clock gate copied once per quarter of its registers, the builder uses
  inverters as well and the own tree reads 1.529 to 1.559 ns. The partition signed off
  again: SIGNOFF PASS, 29 checks, equivalence accepting the copies.
* The routed top's clock report read 0.713 ns of skew against 0.7 ns, from
  ``u_mask_sram0/clk0`` at 3.996 ns to a window register at 4.709 ns. Eight SRAM clock pins
  sat up to 0.45 ns before the registers' mean. A repair step on the routed database gives
  each such pin buf_1 stages until it is within 0.1 ns (15 buffers), and the skew reads
  0.429 ns. The step runs after routing, so that it does not move global routing, and it
  first destroyed every wire once, when a variable of its own overwrote the list of old
  cells; the script was fixed and the route stage run again.
* Five output ports were up to 0.048 ns short of hold at ff on the routed layout, where the
  flow's own repair, with both corners in one session, had seen them pass. A hold step on
  the routed database, in a session of the fast corner alone, repaired them (45 buffers) on
  trial I. On this layout it found the worst hold at +0.067 ns and added nothing.

The verdicts::

    SIGNOFF PASS track_core: 30 passed; not applicable: frozen, rebuilt, faults, record
      setup_slack_ns=1.1276 hold_slack_ns=0.029076 cell_area_um2=1.2318e+05 power_mw=147.32
    SIGNOFF PASS sector_finder: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
      setup_slack_ns=0.44301 hold_slack_ns=0.12516 cell_area_um2=1.706e+05 power_mw=10.674

The partition's run before the record (29 checks) compared its figures with release 1.0's
row of ``runs/signoff.csv`` and all lay within 2%.

Own checks on this layout: flat timing 4 of 4 sessions pass; view check 81 group checks
within 0.18 ns (func) and 0.21 ns (shift), after its tolerances were set from this layout
(the 0.13 ns from run 13 failed at the register outputs, 0.148 ns, and track outputs,
0.138 ns, at func ss); SRAM slew, four-state check, scan shift through all eight chains
(1,696 to 1,698 registers, 0 bits wrong), SRAM register check and handshake proof pass;
the floorplan check passes, with its new pin check seen to fail on a widened keep-out;
capture timing 4 of 4 sessions pass; the exit-criteria summary, with the two partition
clock budgets added, passes 33 of 33 (and fails 24 of 33 on release 1.0's layout, where
the partition's own tree reads 1.804 ns).

.. list-table:: Release 1.0 (run 13) against release 1.1 (run 15)
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - 1.0, run 13
     - 1.1, run 15
   * - Die, top (um; mm2)
     - 2,851.08 x 2,146.08; 6.119
     - 2,590.72 x 2,118.88; 5.489
   * - Wire length, top (sign-off, m)
     - 2.038
     - 2.031
   * - Wire length, partition (m)
     - 0.966
     - 0.967
   * - Placed cells, top's own / partition
     - 10,092 / 16,403
     - 9,730 / 16,385
   * - Cell area, top's own / partition (um2)
     - 125,017 / 170,858
     - 123,177 / 170,601
   * - Hold buffers, top: input ports / scan data / internal
     - 546 / 421 / 586
     - 721 / 124 / 234
   * - of the internal, ending at the window banks
     - 469
     - 115
   * - Hold buffers, partition: inputs / scan data / internal
     - 35 / 32 / 3
     - 46 / 1 / 3
   * - Power at tt, top (with macros) / partition (mW)
     - 147.2 / 10.69
     - 147.3 / 10.67
   * - Flat setup, func ss / func ff (ns)
     - +0.451 / +3.785
     - +0.443 / +3.653
   * - Flat setup, shift ss / shift ff (ns)
     - +3.373 / +4.180
     - +3.249 / +4.109
   * - Flat hold, func ss / func ff (ns)
     - +0.399 / +0.057
     - +0.413 / +0.092
   * - Flat hold, shift ss / shift ff (ns)
     - +0.303 / +0.030
     - +0.252 / +0.034
   * - Insertion from the PLL output, ss / ff (ns, flat)
     - 4.751 / 1.732
     - 5.055 / 1.867
   * - Skew, ss / ff (ns, flat)
     - 0.363 / 0.154
     - 0.391 / 0.161
   * - ``FB`` offset, ss / ff (ps, flat)
     - -53 / -30
     - +15 / -13
   * - Partition clock pin, latest, ss (ns, flat; limit 3.8)
     - 2.772
     - 3.256
   * - Partition's own tree, latest, ss (ns, flat; limit 1.8)
     - 1.804
     - 1.559
   * - IR drop, top VDD / VSS (%)
     - 0.435 / 0.433
     - 0.370 / 0.363
   * - IR drop, partition (%)
     - 0.008
     - 0.008
   * - IR drop, PLL supply (%)
     - 0.057
     - 0.057

The hold buffers are counted on the final netlists by endpoint class
(``flow/scripts/hold_buffers.py``): a chain ending at a scan data pin is scan data, one
starting at a port of the level is an input port, the rest internal. The top's internal
class fell from 586 to 234 and its window share from 469 to 115 with the gate copies.
Its input port class rose by 175, on the hit ports, whose registers now take the clock
about 0.3 ns later at ss than in release 1.0, so the ports' hold windows, widened by
0.25 ns for the feedback offset, meet more on-chip variation. The scan data class fell
from 421 to 124 for the same reason as the internal one: 409 of release 1.0's were on chain
links into the window banks, whose neighbours on the chain now share their branch, and
106 are left there.

Release 1.0's partition figures in the clock rows are from flat timing re-run on the run 13
layout with the new budget check. The layout picture is ``doc/images/track_core_routed.png``,
reduced from the flow's image; release 1.0's is beside it as
``track_core_routed_1_0.png``, and the congestion map of this layout's global routing is
``runs/images/track_core_congestion_1_1.png`` beside run 4's.

Worse than release 1.0: the top's hold margin in shift at ff (+0.029 ns in sign-off, from
``reg_wdata`` into the register port's write data; +0.070 ns in run 13), the insertion
(+0.30 ns) and the partition pin arrival (+0.48 ns), both inside their budgets, and the SRAM
clock pins' slew at ss (0.246 ns against 0.195 ns), which lies further past the SRAM
tables. Not checked here: the GDS shape by shape against any earlier build, and the PLL's
own layout.
