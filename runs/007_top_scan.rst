Run 7: scan chains at the top
=============================

``track_core`` was taken again from synthesis to a routed GDS with its eight scan chains,
on 8 threads, with the partition views and final netlist of run 3. The first pass below was
made on a branch; the rerun at the end is the layout that the project keeps. The top's 2,516 flops
were swapped for scan flops after the floorplan. After global placement each chain was
stitched by location as below, and the RTL's constant drivers of ``scan_out`` were removed.

.. list-table::
   :header-rows: 1

   * - Part of chain j
     - Contents
   * - Head register
     - ``scan_head_j``, a ``dfrtn_1`` (the kit's plain falling-edge flop, reset tied off) beside the ``scan_in[j]`` buffer
   * - Top segment
     - 315 or 316 scan flops from the j-th west-to-east slice, visited nearest first within 150 um bands from north to south
   * - Partition
     - chain j mod 2 of ``u_sector`` j div 2 (1,382 or 1,383 flops)
   * - Output
     - ``scan_out[j]`` through the former constant's port buffer

The synchronizers' second stages follow their first stages on the chain, so a first stage
feeds only its own second stage. The flow's repair built the ``scan_en`` tree: 193 buffers
and inverters, 7 to 13 levels deep, before all 2,524 scan enable pins.

Figures
-------

From the flow's reports after detailed routing, extracted (``build/track_core/timing/final_*.txt``):

.. list-table::
   :header-rows: 1

   * - Corner
     - func WNS / TNS (ns)
     - func hold
     - shift WNS / TNS
     - shift hold
   * - ss
     - +0.500 / 0
     - +0.370
     - +3.312 / 0
     - +0.466
   * - ff
     - +3.696 / 0
     - +0.083
     - +4.121 / 0
     - +0.097

Setup at ss is 0.72 ns worse than the +1.221 ns of run 4. Clock (``build/track_core/clock/final_*.txt``): FB offset +0.023 ns at ss and +0.005 ns at
ff, insertion 4.371 and 1.573 ns, skew 0.346 and 0.119 ns. The router left 0 violations,
the antenna check found 12 nets, then 1, and 0 after the repair rounds. The top has 9,645
cells without taps, fill and diodes (9,112 in run 4).

Global routing ends 2 tracks over the adjusted capacity on 2 gcell edges ("all have free
tracks"), against 0 in run 4, so the flow's global routing gate fails. The run was taken
past it by hand to get the routed layout.

Scan shift
----------

``make scan-shift`` traced the chains through both final netlists and shifted all eight at
once with ``scan_in`` changing 1 ns after the rising edge, in a zero-delay simulation. All
13,584 scan registers lie on the chains. Every ``scan_out`` returned its chain's own stream
after exactly the traced length (1698, 1696, 1697, 1697, 1698, 1696, 1697 and 1697 cycles
for chains 0 to 7). A copy of the top netlist with the heads of chains 2 and 3 swapped
failed the trace and, against the good lengths, the shift (140 bits wrong). Because the
simulation has no delays, it does not exercise the race that the head registers remove;
the shift-mode hold at the ports rests on the timing figures above.

Sign-off
--------

``signoff run signoff/track_core.toml --only
structure,crossings,equiv,rtl,slack,clocks,electrical,sdc,constrained,exceptions``, run with
``-j 6`` beside the simulation:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - structure, crossings, slack, clocks, electrical, constrained, exceptions
     - pass (setup slack +0.719 ns, hold slack +0.048 ns)
   * - equiv, rtl
     - fail: the 8 partition ``scan_in`` pins, now driven by the top's segments, differ from the RTL
   * - sdc
     - fail: ``scan_out`` in func has an output delay, but no limit gives its output budget

Holding ``u_sector*/scan_in*`` at 0 under ``[[inserted]]`` beside ``scan_en`` made equiv and
rtl pass in a trial run; that entry is not in the configuration yet. ``scan_out`` needs
either a func budget in the limits or no output delay in the func constraints.

Rerun with the fixes
--------------------

Two changes followed from the items above. The global-routing reserve on met2, 5%, was
set to zero, because the two edges over capacity were met2 edges in the SRAM column
channels with free tracks left; the top then routed with no overflow. The sign-off
configuration now holds ``u_sector*/scan_in*`` at 0 in functional equivalence, where
``scan_en = 0`` closes their muxes, and gives ``scan_out`` the track words' budget in func.

The rerun of the whole top flow took 5 minutes on 8 threads. From the flow's reports after
detailed routing, extracted:

.. list-table::
   :header-rows: 1

   * - Corner
     - func WNS / TNS (ns)
     - func hold
     - shift WNS / TNS
     - shift hold
   * - ss
     - +0.450 / 0
     - +0.369
     - +3.332 / 0
     - +0.531
   * - ff
     - +3.680 / 0
     - +0.052
     - +4.133 / 0
     - +0.103

Clock report: FB offset +0.032 ns at ss and +0.010 ns at ff, insertion 4.358 and 1.574 ns,
skew 0.374 and 0.134 ns. The keep-out check passed on the final DEF, with channels of
39.92 um between the partitions. ``make scan-shift`` on these netlists passed again with
the same chain lengths (1698, 1696, 1697, 1697, 1698, 1696, 1697, 1697), 0 bits wrong.
