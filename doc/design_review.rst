Design review
=============

The plan of the track core was reviewed twice against the requirements before design work,
each time by working concrete cases through it, a third time after the layout had
changed its floorplan, a fourth time for the compact outline of release 1.1, a fifth
time for the changes of release 1.4, and a sixth time on release 1.4 as built. Every fault
below held for the plan or the build as it then stood.
The fixes are part of the specification and the interface specification, and each row
names the test or run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 10 28 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The token was issued at E3, after row 0's SRAM address was needed at E1. Rows met
       the wrong history, a resynchronization could read rows 0, 0, 1, 2, and a late
       ``CONTROL`` change mixed two mask sets or minimums in one crossing.
     - serious
     - Token at E0, every later stage from its delay line, ``ACTIVE_SET`` and
       ``MIN_LAYERS`` sampled with it, ``min_layers`` registered in the partition at E5.
     - bench runs test=control and test=resync
   * - 2
     - At full rate stage B of the next crossing overwrote the best road and count while
       the candidate encoder was still reading them, so words carried the wrong road.
     - serious
     - Peak register takes flag, best road and count at E10, and the encoder reads only it.
     - bench run test=workload
   * - 3
     - Seeds beyond the sector counted as 0, so a straight track through cell 31 of sector 1
       gave a word in sector 1 and another in sector 2.
     - serious
     - A guard seed at each end for the peak test, with the one remaining duplicate case
       specified.
     - bench run test=boundary
   * - 4
     - Port delays counted from the PLL output took in the whole tree delay, so the link
       outputs missed by about 2 ns and the track words by about 0.9 ns.
     - serious
     - Port delays at both levels against the mean arrival at the port registers, which the
       PLL gives on silicon by aligning ``FB``.
     - signoff run (timing: sdc, slack) at both levels, feedback-tap script. Run 10:
       sdc holds at both levels; worst port slack at the top +0.584 ns output setup (ss)
       and +0.069 ns input hold (ff), in the partition +0.574 ns input setup (ss) and
       +0.143 ns input hold (ff); feedback tap +70 ps (ss), +26 ps (ff)
   * - 5
     - A reset just after ``reg_ack`` rose gave a short acknowledge, and a master that
       caught it read ``reg_rdata`` already cleared.
     - moderate
     - ``reg_rdata`` is not reset, and a reset ends the handshake early by specification.
     - bench run test=resets
   * - 6
     - In test mode the PLL loses lock, so a reset synchronizer cleared by ``rst_n`` AND
       ``LOCK`` would hold its flip-flops at 0 and break their chain.
     - moderate
     - The synchronizer is cleared by ``rst_n`` AND (``LOCK`` OR ``test_mode``).
     - scan shift simulation (run 10: 8 chains, 0 bits wrong)
   * - 7
     - A 200 um mask band had about 352 horizontal tracks on met3 and met5 for about 370
       east-west nets.
     - moderate
     - Mask band widened to 300 um (529 tracks).
     - global route of the top with its congestion map (run 4: worst mask-band cut 329
       east-west nets on 899 free tracks; the overflow lay between the SRAM rows and
       was removed there)
   * - 8
     - The SRAM's data comes half a cycle after its clock in a typical-only view, and a
       1.1 mm route from the upper row left little margin.
     - moderate
     - The top's mask registers stand beside each row's read port. Every figure on the path
       is an estimate.
     - signoff run (timing: sdc, slack) at the top, ss and ff. Run 10, estimates: port 1
       read (``dout1`` to the mask registers) +3.469 ns at ss and +4.784 ns at ff; port 0
       read (``dout0`` to ``reg_rdata``) +1.092 ns at ss, the top's worst register path,
       and +3.957 ns at ff
   * - 9
     - Partition budgets summed to 11.4 ns of 11.442 ns, with nothing left for clock
       spread and derate between the levels.
     - moderate
     - The partition's constraints take the top's share plus a 0.4 ns reserve.
     - flat timing script (run 10: setup +0.626 ns, hold +0.041 ns worst over both
       modes at ss and ff)
   * - 10
     - The SRAM's Liberty limits the slew at its address and write-mask pins to 0.04 ns,
       which no cell meets.
     - moderate
     - A buffer beside every SRAM data, address, write-enable and chip-select pin, and a
       0.09 ns limit on those pins in a run-time Liberty copy, in place of the kit's 0.04 ns
       (specification, section Memories), which sign-off's electrical check and the SRAM
       slew report hold at every pin. The pins still see about twice the tables' last point
       at ss.
     - signoff run (electrical) at the top and the SRAM slew report (run 13: no pin over
       its slew, capacitance or fanout limit at ss, tt or ff in either mode; SRAM inputs at
       most 0.088 ns at ss and 0.040 ns at ff, against 1.109 and 0.478 ns in run 10)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 10 28 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Values that fall in steps (8, 7, 7, 0) made both the top and the east end of the
       lower step peaks, so one track gave two words, also across a sector boundary.
     - serious
     - Fixed. A descending seed is never a candidate (prefix over the seed row). The case
       left at the west guard is specified.
     - bench run test=boundary, reference model tests
   * - 2
     - An asynchronous reset during a mask write cleared the SRAM address bits at different
       times, so the macro could write a word of another set.
     - serious
     - Fixed. The SRAM pin registers have no reset, and reset deselects only the chip
       selects. Only the word being written may be left undefined.
     - SRAM register check on the synthesized top (``make check-sram-registers``); bench
       run test=resets for the words not being written
   * - 3
     - After a short reset the core repeated a request whose ``reg_req`` was still high,
       and its acknowledge could be taken for the master's next request, losing a write.
     - serious
     - Fixed in the specification. The master keeps ``reg_req`` low and the bundle
       unchanged for 16 core cycles before it looks for ``reg_ack`` low.
     - bench run test=resets
   * - 4
     - In shift mode no PLL cancels the tree's insertion delay, so a scan input that changes
       early in the period is sampled after the change although timing passes.
     - moderate
     - Fixed in the layout. Every top scan input feeds a falling-edge register
       (``scan_head_j``) placed at its port buffer, ahead of the chain.
     - scan shift simulation, with ``scan_in`` changing 1 ns after the test clock's edge
   * - 5
     - After a resynchronization the history kept hits of any age, which combined with
       new hits into false tracks.
     - serious
     - Fixed. ``win_first`` with the first load after each alignment zeros the three older
       crossings.
     - bench run test=resync
   * - 6
     - The PLL aligns ``FB``, which may sit 250 ps from the mean arrival at the port
       registers, so real hold slack at the ports can be 0.25 ns less than reported.
     - moderate
     - Fixed in the constraints. Every synchronous top port window is widened by 0.25 ns
       on both sides, and the tap check is kept.
     - signoff run (timing: sdc, slack), feedback-tap script

Third review: the floorplan as built
------------------------------------

The layout widened the SRAM column channels to 120 um and the row gap to 95 um (run 4),
and the partition came out 587.52 um square (run 8). The plan with these changes was
reviewed against the requirements in the same way. The review recomputed the bands,
channels, track counts, wire lengths across the larger die, the clock branches, the
feedback tap and the supply figures, and found no broken budget. Its faults were in the
plan's text.

.. list-table::
   :header-rows: 1
   :widths: 4 36 10 28 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The SRAM columns were said to stand at the partition pitch, which with 587.52 um
       partitions gives 147.7 um channels, while the layout has 120 um channels and
       columns up to 41 um off their partitions. The minimum side of 520 um still allowed
       the 80 um channels that overflowed, and the row gap had no track count.
     - moderate
     - The specification states the centered array with 120 um channels, the 559.78 um
       minimum side, and track counts for the channels (1,174) and the gap (168, 62%
       taken).
     - global route of the top (run 4), floorplan check on the final layout (run 9)
   * - 2
     - The band table still gave 550 um partitions and a 60 um gap, and the listed sizes
       did not add up to the 2,851.08 x 2,146.08 um die.
     - minor
     - Bands given with their minimum and placed heights, and the snapping to sites, rows
       and SRAM edges that makes up the difference.
     - floorplan check (run 9)
   * - 3
     - The tree budget added 3.8 ns and 1.8 ns to 6.0 ns, which is 5.6 ns.
     - minor
     - The 0.4 ns left under the 6.0 ns limit is stated as reserve.
     - flat timing script (insertion 4.554 ns, run 9)
   * - 4
     - The clock branch lengths (2.1 and 4.3 mm) were those of the first die.
     - minor
     - 2.2 mm to sector 3's clock pin and 4.5 mm to the northeast corner.
     - flat timing script (insertion and skew, run 9)

Fourth review: the compact outline
----------------------------------

Release 1.1 moved the partition row over the PLL keep-out, narrowed the side columns to
60 um and the mask band to 233 um, and changed the SRAM column pitch, the keep-out's edges
and the clock tree (runs 14 and 15). The requirements, the original plan, the new Floorplan
section, the clock and grid figures and the layout and congestion pictures of run 15 were
reviewed in the same way. The review recomputed the bands, the die, the halo on each
side, the pin density on every edge, the track counts of the mask band, the row gap, the
column channels and the clock channel, the clock budgets, the IR shares and the latency,
and these held. It saw the Floorplan section while its text was still being brought to
the new layout, so three of its faults were in text that still gave release 1.0's
figures.

.. list-table::
   :header-rows: 1
   :widths: 4 36 10 28 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The pin table still put ``scan_in[2s]`` and ``scan_in[2s + 1]`` just west of
       partition s. With partition 0 at x 60.72 um that is under the keep-out, where only
       the PLL's own nets may enter, and no check looked at pins there.
     - serious
     - The layout already placed them at x 292 and 296 um, west of sector 0's hits and
       east of the keep-out; the table now says so, and the floorplan check fails on any
       core pin under the keep-out (seen to fail with the keep-out widened over them).
     - floorplan check on every layout (run 15)
   * - 2
     - The clock channel's net count left out partition 0's window pins, a third of whose
       south edge lies over the channel: 131 nets would cross it if their registers stood
       east of the keep-out.
     - minor
     - The specification counts what global routing found: 128 window register bits stand
       in the channel under their pins, and 54 to 65 nets cross it on met1 and met3
       against about 60 met3 and 90 met1 tracks.
     - global route with no overflow (run 15)
   * - 3
     - The keep-out contents and the IR drops were cited from run 13, the old outline.
     - minor
     - Both are cited from run 15.
     - floorplan check and sign-off IR check (run 15)
   * - 4
     - The SRAM column figures (120.06 um channels, 599.84 um pitch, 2,279.30 um array,
       1,174 tracks, 559.78 um minimum side) were release 1.0's.
     - minor
     - 127.42 um, 607.2 um, 2,301.38 um, 1,246 tracks and 567.2 um, as built.
     - floorplan check (run 15)
   * - 5
     - The keep-out was given as 260.02 x 240.12 um in one place and 262.2 x 241.5 um in
       another.
     - minor
     - One box, 262.2 x 241.5 um, with the reason for the routing cell edges.
     - floorplan check (run 15)
   * - 6
     - The PLL supply's west feed straps run on met3, while the requirements put power on
       met4 and met5.
     - minor
     - None. Each strap keeps the layer of the PLL abstract's own west supply pin, and the
       analysis feeds the met4 pins on the south edge, which alone leave 0.4 of the
       14.4 ohm.
     - sign-off IR check of the PLL supply (run 15)
   * - 7
     - The feedback tap offset was given for one corner only.
     - minor
     - The specification gives it at ss and ff from the flow's report and from flat timing.
     - flat timing script (run 15)
   * - 8
     - The original plan's port table has no ``win_first``, which the floorplan puts on the
       partition's south edge.
     - minor
     - None needed: the interface specification lists ``win_first`` with its timing.
     - bench runs test=resync (run 15)

Fifth review: release 1.4
-------------------------

The review took the specification's sections on ``SECTOR_OFF``, the clock tree and the
spare cells, and the interface specification, as they stood before run 22.

.. list-table::
   :header-rows: 1
   :widths: 4 36 10 28 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A ``RESYNC`` write landing at E0 of crossing c with a ``hit_start`` captured at the
       same edge: the interface let that start align (order free), which would issue the
       next token three edges after c's and overwrite c's settings before its partitions
       take them.
     - serious
     - The interface now says that a start captured at the landing edge does not align,
       which is what the RTL does. The bench still accepts both outcomes there.
     - bench run test=resync; listed as a weakness in run 22
   * - 2
     - The partition's own tree, built of clock cells, reaches its registers in 1.8 to
       2.0 ns at ss in the trials, over its 1.8 ns budget.
     - serious
     - None found within the budget before run 22, where flat timing read 2.025 ns.
       From run 23 a script rebuilds the top of the builder's tree: the history gates
       hang on the clock pin's net beside the pin, and one trunk inverter drives the
       ungated tree's lower levels (Track core specification, section Clock tree). Flat
       timing reads 1.573 ns (run 23).
     - flat timing and the exit summary (runs 22 and 23)
   * - 3
     - Rise against fall at ss: the mux2_4 (+0.219 ns), the clkbuf_16 root and a
       clkbuf_8 at an SRAM pin alone add up to +0.26 to +0.28 ns on Liberty's tables,
       over the 0.25 ns budget, before any trunk stage.
     - serious
     - The top's tree is built of clock inverters, each of whose rise against fall the next
       one turns over, and the check judges the budget on the extracted layout: the worst
       SRAM clock pin reads +0.203 ns at ss (run 22). A tree of clock buffers read up to
       +0.297 ns in the trials.
     - ``make clock-cells`` (run 22)
   * - 4
     - The specification put the per-sector minimum's load at E5. Loaded there from the
       token's copy, back-to-back crossings would give crossing c the next crossing's
       ``SECTOR_OFF``.
     - minor
     - The top loads each sector's copy at E4, from the token's copy as it stood before
       that edge, and the partition takes it at E5; the specification says so.
     - bench run test=control,sector_timing
   * - 5
     - ``ENABLE`` written 0 landing at a token edge: one row of the interface issued the
       token, another stopped tokens from the landing edge.
     - minor
     - The interface says the token at the landing edge is still issued.
     - bench run test=control
   * - 6
     - The partition's group table gave 16 and 14 spares per group where its rows add up
       to 15 and 13.
     - minor
     - Corrected to 15 and 13.
     - spare check (run 22)
   * - 7
     - The top's ``_1`` gate spares reach 200 to 225 um of wire before a 1.3 ns edge at
       ss, while the plan's reach is 780 um for every type.
     - minor
     - None in the plan: the reach is a distance to the nearest spare, and a net longer
       than a cell's drive takes a ``buf_8`` relay from the same group, as the drive table
       shows.
     - spare check (run 22)
   * - 8
     - A spare flip-flop up to 222 um from its leaf adds up to 46 fF to that leaf, which
       slows its registers and its edge.
     - minor
     - None in the plan: the clock-path slew check reads every leaf with its spares.
     - ``make clock-slew`` (run 22)
   * - 9
     - A switched-off sector's hits still reach its neighbors' windows, so a noisy cell
       near its edge can still raise tracks in the sector beside it.
     - minor
     - The interface says so, and names masks without those roads as the remedy.
     - none; documented limit

Sixth review: release 1.4 as built
-----------------------------------

The sixth review read release 1.4's layouts, sign-off reports and documents before the
power recovery of release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 4 36 10 28 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Shift-mode hold at the register port rested on a 0.12 ns margin by which the routed
       session read above flat timing, measured on one path.
     - moderate
     - The cause is extraction: the router's own gave single clock nets up to 28% less
       capacitance than sign-off's. The routed repairs now read OpenROAD's extraction of
       the repaired layout's DEF, and both modes' hold margin is 0.05 ns.
     - flat timing and the repair logs (run 24): hold at ff +0.085 ns (func) and +0.106 ns (shift) in flat timing, where the repair sessions read +0.078 (func, every path) and +0.031 ns (shift, ports) before they repaired
   * - 2
     - The worst clock-path slew was 0.485 ns against 0.5 ns, after a step that moved a
       tree cell whose input wire ran 1,948 um.
     - moderate
     - The top's tree builder keeps tree cells at most 600 um apart, and the move step is
       gone. The clock slew check holds every tree pin to 90% of the limit.
     - ``make clock-slew`` (run 24): worst 0.394 ns at ss
   * - 3
     - 1,101 hold buffers at the top, and a 30% routed slew and capacitance margin that
       changed 613 cells.
     - minor
     - Margins set from the extraction that the routed repairs now read: 10% on slew and
       capacitance, 0.05 ns on hold. Hold buffers are counted by stage and path class.
     - run 24's record: 866 hold buffers at the top, 129 in the partition
   * - 4
     - Partition setup fell from +1.239 to +0.551 ns on a history-to-fabric path when the
       history gates moved to the clock pin.
     - minor
     - Recorded with its clock arrivals (run 24's record). Setup repair with a 1 ns margin
       gave +0.743 ns on the partition alone, but the top's tree builder then reached the
       partitions 0.35 ns apart and flat skew failed, so it was not kept.
     - partition sign-off (run 24): +0.414 ns at ss, launch clock 1.773 ns at a history register, capture clock 1.491 ns at a fabric counter; open
   * - 5
     - The top's spares reach 780 um for every type, because register port registers
       stand in an SRAM column channel with no group.
     - minor
     - Not changed in release 1.5: moving the registers out of the channels changes the
       top's placement, and the top's tree builder answers every placement change with
       another tree. The reach stays 780 um.
     - spare check (run 24): top farthest 619 um (574 um in run 23) against 780 um; open
   * - 6
     - The documents gave each SRAM at 7.2 mW, where sign-off adds that to Liberty's
       3.28 mW, 10.48 mW or about 5.8 mA at 1.8 V.
     - minor
     - Specification (Power) and integration notes corrected.
     - this document set
   * - 7
     - Release 1.4's release history described the clean run's result before that run.
     - minor
     - A release's history states only runs that have been made; the clean run's result
       is added by the commit that records it.
     - release history of release 1.5
