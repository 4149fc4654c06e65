Run 12: SRAM pin slew, partition hold repair, and sign-off again at both levels
===============================================================================

This run closed the design again at the frozen outline after four changes, each judged on
the flow's own reports and then in whole sign-off runs of both levels, in build folders
carried from stage to stage. The layout it ended with is the one that run 13 rebuilt from
a clean checkout.

Slew at the SRAM pins
---------------------

On the run 10 layout the eight SRAMs' inputs saw up to 1.109 ns at ss (``din0[22]`` of
SRAM 2) and 0.478 ns at ff, 28 and 12 times the tables' last point of 0.04 ns. Each SRAM
bus was one net from one register to eight macros across the SRAM band, repaired only to
the design-wide 1.5 ns. A floorplan script now puts one ``sky130_fd_sc_hd__buf_8`` in front
of every data, address, write-enable and chip-select pin, 408 in all, fixed in the first
free sites outside the macro. The run-time SRAM Liberty holds those inputs to 0.09 ns, the
figure that the ``buf_8`` meets at ss for any input slew up to 1.5 ns (the derivation is in
the specification, section Memories). The timer refused the same limit in the SDC
(``set_max_transition`` on pins: "unsupported object type Pin"), so it stands in the view.

``make sram-slew``, worst slew per pin group in ns (func and shift alike)::

    group   pins   run 10 ss  run 10 ff   run 12 ss  run 12 ff
    addr0     64     1.047      0.443       0.083      0.038
    din0     256     1.109      0.478       0.086      0.040
    web0       8     1.081      0.466       0.082      0.038
    csb0       8     0.871      0.376       0.085      0.039
    addr1     64     0.897      0.382       0.088      0.040
    csb1       8     0.783      0.360       0.083      0.039
    wmask0    32     0.001      0.001       0.001      0.001   (tied)
    clk0       8     0.204      0.084       0.177      0.073   (clock tree)
    clk1       8     0.172      0.079       0.195      0.084   (clock tree)

At ss the pins still see about twice the tables' last point (0.043 to 0.048 ns past it);
at ff they reach it at most. Every figure on the SRAM paths stays an estimate.

With the buffers 2.5 um from the macros, global routing first left no overflow, and then,
after the Liberty limit changed the synthesized netlist by four cells, one met3 track over
at the north mouth of the channel between SRAM columns 2 and 3. Keeping 5% of met3 in
reserve instead of 10% (met3 reaches no cell pin) moved the overflow to met1 in the same
routing cell beside the macro, where the buffers' pins and the wires into the side pins
met. With the buffers 8 um out, one routing cell from the macro, global routing had no
overflow; the farthest buffer stands 15.2 um from its pin.

Hold repair
-----------

The partition's functional constraints carried the top ports' -0.25 ns widening, which
exists for the feedback tap, onto their own inputs. Counted with ``hold_buffers.py`` on
the run 10 netlist, 1,109 of the partition's 1,138 hold buffers sat on paths from its
inputs (``win_hits`` and ``mask_row``), 24 on scan data pins and 5 on internal paths. Flat
timing on the run 10 layout gave 0.191 ns as the earliest change at any partition input
after the mean clock arrival at its port registers (at ff). The partition now takes every
port's earliest change at that edge (``-min 0.0``, the edge of the locked input window),
and flat timing fails if any input changes earlier. The figure on the new layout is
0.235 ns at ff.

.. list-table:: Hold repair by level (hold buffers at ff by endpoint class)
   :header-rows: 1

   * - Level, run
     - Hold buffers (inputs / scan data / internal)
     - Placed cells
     - Cell area (um2)
     - Power (mW)
     - Worst hold (ns)
   * - sector_finder, run 10
     - 1,138 (1,109 / 24 / 5)
     - 17,491
     - 177,181
     - 10.557
     - +0.143, func ff, ``win_hits[158]`` to ``u_history.slot[158]``
   * - sector_finder, run 12
     - 70 (35 / 32 / 3)
     - 16,403
     - 170,858
     - 10.690
     - +0.125, shift ff, ``min_layers[1]`` to ``min_layers_q[1]``
   * - track_core, run 10
     - 1,288 (618 / 61 / 609)
     - 9,617
     - 117,630
     - 146.8
     - +0.059, shift ff, ``reg_wdata[9]`` to ``write_data[9]``
   * - track_core, run 12
     - 1,553 (546 / 421 / 586)
     - 10,092
     - 125,017
     - 147.2
     - +0.070, shift ff, ``reg_wdata[3]`` to ``write_data[3]``

Across the design the hold buffers fell from 5,840 to 1,833. The top's "inputs" are its
chip ports, where the 0.25 ns widening belongs. Its internal class is mostly the direct
copies from the hit port registers into the window registers, whose clock arrives later by
up to the top's skew; that cause was not changed. The top's scan class grew with the shift
margin below. The top's cell area includes the 408 SRAM pin buffers (6,125 um2). Power
is the sign-off command's figure at tt; the partition's rose by 0.13 mW with the slew and
capacitance margin below, although it lost 1,068 buffers.

Other misses on the way
-----------------------

* Partition sign-off, electrical: without hold buffers on the mask rows, eight fabric pins
  came out at 1.513 ns against 1.5 and ``mask_q[44]`` at 103.5 fF against 102.5. The
  partition's slew and capacitance repair now aims 10% inside the limits.
* Top sign-off, electrical: the PLL's ``LOCK`` pin saw 58.63 fF against 50, because the
  placer had drawn the lock-status buffer 60 um north, over the keep-out's corner. It is now
  fixed at the keep-out's edge, level with the pin.
* Global routing then left one met1 track over in the south band under partition 1. The
  top's placement now swells cells where routes would fill more than 80% of a region, as
  the partition's does, and routing had no overflow again.
* Flat timing, shift at ff: ``reg_addr[6]`` to ``u_mask_reader.address[3]`` ended at
  -0.3 ps, which flat timing printed as -0.000 and passed. The check now judges the
  unrounded slack, and fails on that layout ("hold slack -0.0003 ns"). The top's
  shift-mode hold repair, done once on placement estimates, now keeps 0.1 ns instead of
  0.05; the worst flat hold is +0.030 ns, on ``reg_wdata[3]`` in shift at ff.
* Scan shift: the chain tracer stopped at a ``bufinv_16`` that routing repair put on a
  partition's scan output. It now counts the kit's inverting buffers as inverters, and all
  eight chains shift.
* Scan capture: timed with ``rst_n`` in the tester's window, the reset's release failed
  removal by 0.522 ns (ss) at the reset synchronizer's flip-flops (run 11 layout). The
  specification now requires ``rst_n`` to change only while ``test_clk`` is stopped in test
  mode, and the capture constraints hold it inactive.

Checks seen to fail
-------------------

* ``make sram-slew`` with a missing layout: "func ss_100C_1v60 FAIL missing or empty
  input", make exits 2. ``hold_buffers.py`` on a netlist without the named module exits 1.
* ``make flat-timing FLAT_PARTITION_INPUT_MIN=0.5`` on the run 10 layout: "a partition
  input changes 0.191 ns after the mean port-register clock, its constraints assume 0.5".
* The view check (one arc removed, and ss and ff swapped), the capture check (a missing
  partition layout, and the wrong corner's arrivals as reference) and the exit summary (the
  PLL supply item removed from the report, a flat session rewritten to fail, a stale input)
  were each seen to fail on the run 10 and 11 build.

Sign-off on the final layout of this run: sector_finder SIGNOFF PASS (28 checks),
track_core SIGNOFF PASS (30 checks). ``runs/signoff.csv`` was recorded from these runs.
