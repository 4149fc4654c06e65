Track core specification
========================

The track core finds track candidates in four adjacent sectors of the drift chamber of a
trigger ASIC. It is built in sky130 (sky130hd cells) and runs at 84.8 MHz from the analog
team's PLL. Eight chips cover the chamber's 32 sectors as a ring, so every chip has a west
and an east neighbor and exchanges edge cells with both. A crossing of the 21.2 MHz
accelerator reference arrives every four core cycles, and every crossing is processed.

The top level ``track_core`` registers the hits, builds each sector's window from its own
cells and those of its neighbors, streams the mask sets from eight SRAMs, merges the
results and serves the register port. The sector partition ``sector_finder`` is hardened
once and placed four times, as ``u_sector0`` (west) to ``u_sector3`` (east). Each holds a
four-crossing history of its window and an AND-OR fabric that tests every seed position
against eight roads. The whole design is planned at about 69,000 placed cells, with the
eight SRAMs and the PLL macro.

What is seen at the ports and registers is in the interface specification. Sizes and
budgets below are derived from the planned design. Figures measured on the layout name the
run that made them, and those that rest on the SRAM's typical-only timing model are marked
as estimates.

Function
--------

Hits and window
~~~~~~~~~~~~~~~

A crossing's hit map (4 sectors, 8 layers, 32 cells) arrives as four 256-bit quarters.
Quarter k holds layers 2k and 2k + 1. Each sector is evaluated on a window of 48 cells per
layer: cells 24 to 31 of the western sector, its own 32 cells and cells 0 to 7 of the
eastern sector. Own cell c is window cell w = c + 8. Sectors 1 to 3 take their western
cells from the sector beside them on this chip, and sectors 0 to 2 their eastern cells
likewise. Sector 0's western cells and sector 3's eastern cells come over the links, one
word per quarter in each direction. A quarter with ``hit_valid`` low is taken as empty.

History
~~~~~~~

The partition keeps the windows of the last four evaluated crossings, a shift register of
4 x 48 x 8 = 1,536 flip-flops that moves once per crossing (``win_load``). A cell counts as
hit if it was hit in any of the four, because drift times reach four crossings. The
history is not reset. Instead, the first crossing after reset, after a resynchronization
and after ``ENABLE`` was 0 is loaded with ``win_first``, which writes the new window into
the newest slot and zeros into the three older ones. Without it, a restart after a long
pause would combine hits of any age with new ones into false tracks.

Roads and masks
~~~~~~~~~~~~~~~

A road is a 16 x 8 bit mask that says, for each layer, which of 16 consecutive window cells
belong to it. Road bit 16l + o is layer l, offset o. A mask set holds eight roads, four
momentum thresholds t by two charges q, with road index r = 2t + q. The eight SRAMs hold 64
sets of four 256-bit rows, 64 x 4 x 256 = 8 x 256 x 32 bits. Row j of set s lies at SRAM
address 4s + j and holds road 2j in bits 127:0 and road 2j + 1 in bits 255:128. SRAM m
holds row bits 32m + 31 to 32m. The four rows of the active set are read in the four
cycles of each crossing, so each cycle one row of two roads goes to all four sectors.

Seeds and guard seeds
~~~~~~~~~~~~~~~~~~~~~

A sector has ``SEEDS`` seed positions, a package parameter. The plan started at 32, and any
value from 16 to 48 is allowed. It was set after the first synthesis to bring the whole
design nearest 69,000 placed cells, and ``ID`` reports it. The build uses 40 seeds; the
counts behind that choice are in the run records (run 1). Seed i has the half-cell position
h = floor(64i / SEEDS). In layer l its road covers window cells start to start + 15, with
start = (h + (l mod 2)) >> 1 (arithmetic shift), because odd layers are staggered by half a
cell. With 32 seeds, start = i in every layer, so seed i is centered on own cell i.

The partition also evaluates a guard seed beyond each end. Guards are never candidates and
only feed the peak test, so that a track on a sector boundary gives one word and not two.

* The east guard has h = 64. Its road covers window cells 32 to 47, which is exactly the
  eastern sector's seed 0 for every value of ``SEEDS``.
* The west guard has h = floor(-64 / SEEDS). Since floor(64(SEEDS - 1) / SEEDS) =
  64 + floor(-64 / SEEDS), this is exactly the western sector's last seed. Its road starts
  west of window cell 0, and offsets that fall there count as not hit. It misses window
  cells -2 and -1 for 16 to 21 seeds, cells -2 and -1 in even layers and -1 in odd layers
  for 22 to 31 seeds, and cell -1 from 32 seeds up.

Fabric and road selection
~~~~~~~~~~~~~~~~~~~~~~~~~

For a seed, a road and a layer, the layer is hit if any of the road's 16 cells is set in
both the history and the mask. The count of hit layers (0 to 8) passes if it is at least
``MIN_LAYERS``. Each cycle the fabric tests two roads at every seed and both guards, which
is 2 x 8 x (SEEDS + 2) sixteen-input AND-OR terms and 2 x (SEEDS + 2) layer counts (544
terms and 68 counts at 32 seeds).

Over the four rows a seed keeps its best passing road. Its value val is the highest
passing count, or 0 if no road passes, and its road is the lowest road index with that
count. A seed whose value is 0 is never a candidate, which also holds for
``MIN_LAYERS`` = 0.

Peak test
~~~~~~~~~

Order the seeds west guard, 0 to SEEDS - 1, east guard. A seed is descending if its
western neighbor's value is higher, or equal and that neighbor is itself descending. The
west guard is taken as not descending. Seed i (0 to SEEDS - 1) is a candidate if

* val(i) > 0,
* val(i) > val(i + 1), and
* seed i is not descending.

So a plateau of equal values gives one word at its east end, and a track whose values fall
in steps gives only its top. The example below has 32 seeds, ``MIN_LAYERS`` 6 and one road
in which layers 0 to 6 take offsets 5 to 7 and layer 7 only offset 7. A track hits window
cell 20 in every layer.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12

   * - Seed
     - 12
     - 13
     - 14
     - 15
     - 16
   * - val
     - 0
     - 8
     - 7
     - 7
     - 0
   * - descending
     - no
     - no
     - yes
     - yes
     - yes
   * - candidate
     - no
     - yes
     - no
     - no
     - no

A rule that only asked for a value at least the western one and above the eastern one
would also report seed 15 here, and such extra words use up the four slots of a sector.

In the RTL, descending is a prefix over the seed row with generate val(i - 1) > val(i) and
propagate val(i - 1) = val(i), like a carry-lookahead. It must be built as a log-depth
prefix (about six levels for 50 positions), not as a ripple across the row.

Remaining duplicate at the west guard
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A partition does not see the values west of its window, so one track can still give a
word in two neighboring sectors. This happens in two cases, and the design accepts them.

* A run of equal values that the western sector entered by falling from a higher value,
  at or before its last seed, and that goes on into this sector. The western sector
  reports the higher seed, and this sector reports the east end of the run, because its
  west guard is taken as not descending. With the example road above and the track at own
  cell 29 of sector 1, sector 1 reports seed 30 (value 8), and sector 2 sees guard 7,
  seed 0 7, seed 1 0 and reports seed 0 (value 7).
* A layer of the western sector's last seed that is hit only in the window cells that the
  west guard misses. The guard's value is then lower than that seed's, and both sectors
  can report.

Either case gives at most one extra word per track, on a boundary inside the chip or over
the west link.

Candidates, overflow and merger
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The candidate seeds are offered in increasing seed order, at most four per crossing and
one per cycle. If a sector has more than four, the rest are dropped, and all four offered
words of that sector in that crossing carry the overflow bit. In each of a crossing's four
output cycles the top takes one candidate from each sector and packs the valid ones into
lanes 0 upward in sector order. ``trk_start`` marks the first output cycle of every
evaluated crossing, also when no track was found. The word format and an example are in
the interface specification, Track output.

The reference model in model/ computes this section crossing by crossing, including the
history, guards, peak test, overflow and lane packing, for any ``SEEDS`` from 16 to 48.

Pipeline and latency
--------------------

Edges count from E0, the core edge that captures quarter 3 of a crossing in the hit port
registers. The crossing token is issued at E0, and every later stage runs from its delay
line.

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - Edge
     - Stage
     - Level
   * - E0
     - quarter 3 in the hit port registers, token issued, ``ACTIVE_SET`` and
       ``MIN_LAYERS`` sampled, window layer pair 0 written
     - top, south band
   * - E1, E2
     - own-hit delay stages 1 and 2, link word 3 in the transmit (E1) and receive (E2)
       registers
     - top
   * - E1 to E4
     - SRAM port 1 address of rows 0 to 3 registered
     - top, mask reader
   * - E2 to E5
     - SRAM port 1 clocked, rows 0 to 3
     - SRAMs
   * - E3
     - window layer pair 3 written (pair k at Ek)
     - top, south band
   * - E3 to E6
     - rows 0 to 3 in the top's mask registers
     - top, beside the SRAMs
   * - E4
     - window enters the history (``win_load``, ``win_first``), row 0 in the partition's
       mask register (``mask_first``)
     - partition
   * - E5
     - ``min_layers`` registered, held to E9
     - partition
   * - E5 to E8
     - stage A, AND-OR and layer counts of rows 0 to 3
     - partition
   * - E6 to E9
     - stage B, pass test and best road per seed
     - partition
   * - E10
     - peak test, flag, best road and value registered per seed
     - partition
   * - E11 to E14
     - candidate register, one per cycle
     - partition
   * - E12 to E15
     - track word output registers
     - top, north band

The last track word leaves at E15, 15 cycles after the last quarter against the limit of
18. Stages may be added in the three spare cycles, but none between E0 and E4, because own
and shared cells must enter the history in the same cycle.

The window register holds each sector's own 256 cells and the 64 cells of each link, which
is 4 x 256 + 2 x 64 = 1,152 flip-flops. With the two delay stages of 256 own cells each,
the top holds 1,664 flip-flops on the hit path. A sector's shared cells are driven from
the neighboring sector's window register, 40 um away, so no register is duplicated. Own
cells of layer pair k wait two cycles, so that they are written together with link word k.
Layer pair 0 of the next crossing is written at E4, the edge that loads the history, and
the history takes the old value, so the window needs no second bank.

The peak register at E10 takes each seed's flag, best road and value together, because
stage B of the next crossing starts in the same cycle and would otherwise overwrite the
best road before the candidate register reads it.

Mask stream
~~~~~~~~~~~

The address of row j (4 x ``ACTIVE_SET`` + j) is registered at E1 + j and port 1 is
clocked at E2 + j. The macro drives its data after the falling edge, 0.34 to 0.48 ns after
it in its typical 25 C view (estimate). The top's mask register takes it at E3 + j, so the
read has half a cycle, 5.896 ns, of which about 5.4 ns remain for the route from ``dout1``
to the register, its setup and the 0.35 ns uncertainty (estimate, no slow-corner view of
the macro exists). The top's mask registers therefore stand beside each SRAM row's read
port. The partition's mask register takes the row at E4 + j, so the broadcast to 1,024
partition pins has a full cycle.

Framing, tokens and resynchronization
-------------------------------------

The core frames crossings with a phase counter on its hit port registers. After reset and
after a write of 1 to ``CONTROL.RESYNC`` it is unaligned. The first quarter with
``hit_start`` and ``hit_valid`` is quarter 0, and the phase then runs freely. A
``hit_start`` with ``hit_valid`` in any other phase is counted in ``FRAME_ERRORS`` and
otherwise ignored. No link framing is needed, because all chips take the same reference
and the PLL aligns every chip's port registers to it.

The token is issued at E0 of every aligned crossing while ``ENABLE`` is 1. It samples
``ACTIVE_SET`` and ``MIN_LAYERS``, which travel with it through its delay line, so a
crossing never mixes two mask sets or two minimums. The mask addresses, ``mask_first``,
``win_load``, ``win_first``, ``min_layers``, the merger and ``trk_start`` all run from that
delay line, and the window's layer pair index travels with the hits. A resynchronization
can therefore drop the crossing in progress, which gets no token, but never cuts an
evaluation short, and tokens are at least four cycles apart.

A flag is set by reset, by a ``RESYNC`` write and while ``ENABLE`` is 0. The next token
carries ``win_first`` and clears the flag. The interface specification, Where requests
meet, gives the outcome of ``CONTROL`` and ``RESYNC`` writes in each cycle of a crossing.

Memories
--------

The eight SRAMs are ``sky130_sram_1kbyte_1rw1r_32x256_8`` (479.78 x 397.5 um, typical
Liberty only), each behind the wrapper ``mask_sram``, as ``u_mask_sram0`` to
``u_mask_sram7``. Port 1 (read only, ``dout1`` on the macro's top edge) streams the active
set. Port 0 (read and write, pins on the bottom and west edges) serves the register port,
and a register write replaces a whole word.

A port 0 write to the address that port 1 reads at the same edge is held for one cycle,
because the macro leaves that read undefined. One cycle always suffices, because the next
port 1 read is of another row. A write into the active set takes effect from the next read
of that row, so software writes an idle set and then selects it.

The registers that drive the SRAM address, data, write-enable and write-mask pins have no
reset. Reset acts only on the chip selects, which it deselects at once. An asynchronous
reset that cleared the address registers would reach the macro's pins at different times,
and the macro could latch an active write at a half-cleared address in another set. With
this rule, a reset during a port 0 write can leave only the word being written undefined.

The macro's timing tables end at an input slew of 0.04 ns, and its Liberty limits the
address and write-mask pins to that value. No kit cell reaches it at ss: at the pin's
6.9 fF and a few um of wire the fastest buffer (``sky130_fd_sc_hd__buf_12``) gives about
0.05 ns, and only with a sharp input. We therefore drive every data, address,
write-enable and chip-select pin of both ports from its own ``sky130_fd_sc_hd__buf_8``,
fixed before placement in the first free sites 8 um out from the macro's edge, so that the
pin sees one short wire from a strong driver. The ``buf_8`` has the pin's own 6.9 fF at
its input, so the nets from the registers keep the load they had. Its output transition at
ss, from the kit's tables at 12 fF (the pin and up to 20 um of wire), is:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Slew at the buffer's input
     - Rise
     - Fall
   * - 0.3 ns
     - 0.059 ns
     - 0.046 ns
   * - 1.5 ns (the design-wide limit)
     - 0.085 ns
     - 0.077 ns

The pins are held to 0.09 ns, which the buffer meets for any input within the design-wide
limit. A tighter limit would need the buffers' inputs held near 0.3 ns as well. The
write-mask pins are tied and never switch. The timer takes no pin in
``set_max_transition``, so the 0.09 ns limit stands in the run-time copy of the macro's
Liberty that the flow and the sign-off read in both modes, in place of the kit's 0.04 ns,
and the sign-off configuration lists the kit-limited pins as macro pins with that reason.

At ss the pins still see about twice the tables' last point, so the setup and hold figures
at the SRAM inputs rest on extrapolated tables and stay estimates. At ff they reach the
tables' last point at most. The clock pins belong to the tree and its slew target, and at
ss they lie past the tables too, by up to 0.155 ns. The worst slew per pin group on the
signed-off layout (``make sram-slew``):

.. list-table:: Worst slew at the SRAM pins in ns, either mode (run 13; before the buffers, run 10)
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Pins
     - Count
     - ss
     - ff
     - ss, run 10
   * - ``addr0`` (port 0 address)
     - 64
     - 0.083
     - 0.038
     - 1.047
   * - ``din0`` (port 0 data)
     - 256
     - 0.086
     - 0.040
     - 1.109
   * - ``wmask0`` (tied)
     - 32
     - 0.001
     - 0.001
     - 0.001
   * - ``web0``
     - 8
     - 0.082
     - 0.038
     - 1.081
   * - ``csb0``
     - 8
     - 0.085
     - 0.039
     - 0.871
   * - ``addr1`` (port 1 address)
     - 64
     - 0.088
     - 0.040
     - 0.897
   * - ``csb1``
     - 8
     - 0.083
     - 0.039
     - 0.783
   * - ``clk0`` (clock tree)
     - 8
     - 0.177
     - 0.073
     - 0.204
   * - ``clk1`` (clock tree)
     - 8
     - 0.195
     - 0.084
     - 0.172

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 28 14 12 32

   * - Clock
     - Source
     - Period
     - Mode
     - Use
   * - ``clk_core``
     - PLL output pin ``u_pll/CLK``
     - 11.792 ns
     - func
     - every register of both levels and both SRAM ports
   * - ``clk_ref``
     - port ``clk_ref``
     - 47.169 ns
     - func
     - PLL reference only
   * - ``test_clk``
     - port ``test_clk``
     - 50.0 ns
     - shift
     - scan shift, PLL bypassed

The PLL (``clock_pll``) multiplies ``clk_ref`` by four. A ``clock_mux`` wrapper beside it
selects ``test_clk`` when ``test_mode`` is 1. One tree from the mux clocks the top's
registers, both clock pins of every SRAM, the four partition clock pins and the PLL's
feedback pin ``FB``. The PLL aligns ``FB`` with ``REF``. ``FB`` is driven by a leaf at the
west end of the hit port register row and balanced to the mean arrival at the hit port
registers, so those registers sample in phase with the reference. The register port is
asynchronous and crosses into the core through a synchronizer.

Clock gates use the wrapper ``clock_gate`` (a sky130_fd_sc_hd__sdlclkp cell, test enable
from ``scan_en``). There are two kinds: the history shift register, enabled by
``win_load``, and the window register, one gate per layer pair.

Reset
-----

``rst_n`` is asynchronous and active low. The core reset is ``rst_n`` AND (``LOCK`` OR
``test_mode``). It is asserted at once and released after two core edges by
``reset_sync``, so the core never runs on an unlocked clock. In test mode the PLL is
bypassed and loses lock, so ``LOCK`` is ignored and the synchronizer's output is bypassed,
and ``rst_n`` drives the reset directly. The synchronizer's own flip-flops stay free to
shift.

``rst_n`` must stay low for at least two reference periods (94.3 ns, eight core cycles).
Every register that reset clears is cleared asynchronously, so a pulse that reaches all of
them clears the core at once, whatever the state of the clock. The pulse must only outlast
the spread of the reset network across the die and the flip-flops' minimum pulse width,
both well under one core period, so the minimum leaves a wide margin. The register-port
handshake needs no length of its own, because a request still high at the end of reset is
repeated and the master's rule in the interface specification, Register port, covers the
repeat.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Cleared by reset
     - Not reset
   * - phase counter (unaligned), tokens and their delay lines, ``win_load``,
       ``win_first`` and ``mask_first`` drivers
     - history (cleared by ``win_first`` instead)
   * - ``CONTROL`` (reset values), ``STATUS``, the three counters, the resynchronization
       flag (set)
     - window register, own-hit delay registers, hit port data and link receive registers
   * - ``hit_valid`` and ``hit_start`` port registers, link transmit registers
     - top and partition mask registers
   * - register port synchronizer, ``reg_ack`` and the access state
     - ``reg_rdata``
   * - partition control, stage B, peak and candidate registers
     - SRAM contents and the SRAM address, data, write-enable and write-mask registers
   * - SRAM chip selects (deselected), track output registers
     -

While the core is in reset, no port accepts a transfer. ``reg_ack``, the track outputs and
the link outputs are 0, and hits, link words and register requests are ignored. The data
registers that are not reset hold old values, which nothing uses until a token has run
through them.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 56

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Operation
   * - func
     - 0
     - 0
     - ``clk_core`` from the PLL, normal function
   * - shift
     - 1
     - 1
     - ``test_clk`` through the mux, PLL bypassed, reset synchronizer bypassed, all chains
       shifting
   * - capture
     - 1
     - 0
     - ``test_clk`` through the mux, PLL bypassed, reset synchronizer bypassed, flip-flops
       take functional data

func and shift are the sign-off modes, and both pins are set by case analysis in each
mode's constraints. Capture is the state between two shifts and is described under Scan
capture.

Scan
~~~~

There are eight chains. Each partition has two, and top chain j runs through the top's own
segment j and then chain j mod 2 of partition j div 2. Scan is inserted in the layout, so
the RTL ties ``scan_out`` low and leaves ``scan_in`` unused.

Every top ``scan_in`` port feeds a register clocked on the falling edge of the scan clock
first. In shift mode no PLL removes the tree's insertion delay, which may be up to 6 ns
(the insertion limit). The tester may change ``scan_in`` from 0 to 20 ns after
the ``test_clk`` edge at its pin, so the data is stable from 20 ns to 50 ns. A rising-edge
head register would sample at about 6 ns, inside the changing window. The falling-edge
register samples at 25 ns plus the insertion, which lies in the stable window for any
insertion from 0 to about 20 ns and leaves about 5 ns of setup even at zero insertion. It
passes the bit to the first rising-edge register half a period later.

Scan capture
~~~~~~~~~~~~

Between two shifts the tester holds ``scan_en`` low for one or more ``test_clk`` cycles,
so that every flip-flop loads its functional data, and the next shift unloads the result.
In this state the core runs its normal function at the tester's rate.

* ``test_clk`` drives the whole tree through the clock mux, as in shift. ``FB`` then
  carries ``test_clk``, so the PLL loses lock, and test mode ignores ``LOCK``.
* The reset synchronizer is bypassed, so ``rst_n`` asserts and releases the core reset
  directly, without waiting two edges. The synchronizer's own two flip-flops are clocked
  and load their functional data, which nothing reads in test mode.
* The clock gates see ``scan_en`` low at their test enable, so the history gates follow
  ``win_load`` and each window gate follows its layer pair's write, as in func.
* Every scan flip-flop of both levels takes its functional input, and both ports of every
  SRAM are clocked from the same tree.

The testbench uses this state for a whole run of its boundary test on ``test_clk`` and for
the stopped-clock case of its reset test.

Capture is not a sign-off mode. A separate check (``make capture-timing``) times it flat on
the routed top and its partitions at ss and ff, with ``test_clk`` at 50 ns, ``test_mode``
1, ``scan_en`` 0, ``rst_n`` held inactive and every data and scan port in the tester's
window of 0 to 20 ns. It times func on the same layout in the same way. The table gives
the worst slack of each kind of path (run 13).

.. list-table:: Worst slack in ns, ss / ff (run 13)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Paths
     - Setup, func
     - Setup, capture
     - Hold, func
     - Hold, capture
   * - between registers and SRAMs
     - 0.451 / 4.023
     - 20.553 / 23.145
     - 0.399 / 0.093
     - 0.399 / 0.093
   * - from inputs
     - 2.048 / 3.913
     - 3.373 / 4.180
     - 0.772 / 0.057
     - 0.303 / 0.030
   * - to outputs
     - 1.300 / 3.785
     - 25.058 / 28.103
     - 1.498 / 0.279
     - 1.527 / 0.459
   * - reset pins (recovery, removal)
     - 3.745 / 8.699
     - held inactive
     - 0.408 / 0.108
     - held inactive

Paths between registers are the paths of func on the same tree after the mux. The check
measures the clock arrival after the mux at all 13,601 clock pins (registers of both
levels, the SRAMs' clock pins and ``FB``) under both sets of constraints and finds them
equal to within 0.1 ps at both corners (run 13). Only the part before the mux differs (at
ss 0.292 ns from the PLL pin, 0.514 ns from the ``test_clk`` pin, run 13), and that part
is common to launch and capture. Hold is therefore func's, and setup gains
50 - 11.792 = 38.208 ns, or half of it on the SRAM read paths that launch on the falling
edge. Shift times the same data paths at 50 ns as well, because the cells' Liberty checks
the data and gate-enable pins whatever the test enable holds. Capture's worst setup and
hold outside the reset pins equal shift's flat timing (3.373 and 0.303 ns at ss, 4.180 and
0.030 ns at ff, run 13). The register port, which func treats as asynchronous, is
synchronous to the tester here and meets hold by the 0.303 ns and 0.030 ns above.

In test mode ``rst_n`` reaches the reset pins directly, through the synchronizer's bypass,
and neither sign-off mode times it: func does not select the bypass and shift holds
``rst_n`` at 1. Timed against a running ``test_clk`` with the tester's 0 ns edge, its
release failed removal by 0.431 ns at ss and 0.167 ns at ff at the synchronizer's own two
flip-flops, and the next worst reset pins, on the west link transmit registers, kept only
0.116 ns at ss and 0.013 ns at ff (run 13). In test mode ``rst_n`` must therefore change
only while ``test_clk`` is stopped, as it does in the testbench's stopped-clock case, and
the capture constraints hold it inactive like the shift constraints.

Timing constraints and port budgets
-----------------------------------

Constraints are written per mode (func and shift) at both levels, with setup uncertainty
0.35 ns and hold uncertainty 50 ps, at ss 1.60 V 100 C with 5% OCV (hold also at ff).

Top ports
~~~~~~~~~

Port delays are stated against the mean clock arrival at the port registers, not against
the PLL output. On silicon the PLL achieves that by aligning ``FB``, which the feedback-tap
script checks. ``FB`` may sit up to 250 ps from that mean, so the real clock at the port
registers can be up to 250 ps early or late against the reference. The functional
constraints therefore widen every synchronous port window by 0.25 ns on both sides. This
is stricter than the targets, so they still hold.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - Target
     - Constraint min
     - Constraint max
   * - ``hit_*`` (input)
     - 0 to 4.7 ns
     - -0.25 ns
     - 4.95 ns
   * - ``*_rx_data`` (input)
     - 0 to 6.4 ns
     - -0.25 ns
     - 6.65 ns
   * - ``*_tx_data`` (output)
     - 0 to 6.4 ns
     - -0.25 ns
     - 6.65 ns
   * - ``trk_*`` (output)
     - 0 to 5.3 ns
     - -0.25 ns
     - 5.55 ns
   * - scan ports in shift
     - 40% of 50 ns
     - 0 ns
     - 20 ns

The register port is asynchronous. Its paths are bounded by a maximum delay of one core
period and have no hold check. The bundle is held stable while the request passes its
synchronizer, so one period of skew between bundle and request is safe. The reset and lock
inputs of ``reset_sync`` are listed as asynchronous crossings.

Partition budgets
~~~~~~~~~~~~~~~~~

Every partition port is registered on the partition side. A path between the levels has
the period less the setup uncertainty, 11.792 - 0.35 = 11.442 ns, which is split into the
top's share, a reserve of 0.4 ns and what is left inside. The reserve covers the spread of
clock arrivals and the early derate between the levels. The partition's constraints take
the top's share plus the reserve, and flat timing holds the top to its share.

.. list-table::
   :header-rows: 1
   :widths: 28 18 26 28

   * - Ports
     - Top's share
     - Partition constraint
     - Left inside
   * - ``win_*``, ``min_layers``
     - 5.8 ns
     - input 6.2 ns
     - 5.24 ns to the first register
   * - ``mask_*``
     - 7.8 ns
     - input 8.2 ns
     - 3.24 ns
   * - ``cand_*``
     - 5.8 ns
     - output 6.2 ns
     - 5.24 ns from the register
   * - scan ports in shift
     -
     - 20 ns
     -

The mask ports get the larger share because the top drives the 256-bit row from the
mask band to all four partitions.

For hold, the partition takes the earliest change at every functional port at the mean
clock edge of its port registers (``-min 0.0``, the edge of the input window). Each of
these ports faces a top register on the same clock tree, so the fastest change is the
top's clock-to-output at ff plus its wire, less the skew between the levels, and flat
timing measures it. Flat timing fails if any partition input changes earlier than that
edge. The top's own ports are widened by 0.25 ns for the feedback tap, and that widening
does not apply between the levels. When the partition carried it, hold repair put 1,138
buffers into each partition, 1,109 of them on the ``win_hits`` and ``mask_row`` paths,
where the top already delivered 0.191 ns or more after the edge (run 10). With the edge
taken as it is, hold repair puts 70 buffers into each partition, 35 of them on inputs and
32 on scan data pins (run 12).

Floorplan
---------

Partition
~~~~~~~~~

The partition is square at 50% utilization. The plan assumed 14,000 cells of about
10.8 um2 (the sky130hd mix), which gives 151,200 um2 of cells, 302,400 um2 of area and a
side of about 550 um. The first synthesis with 40 seeds and scan counted more (run 1), and
the outline fixed at RTL freeze is 587.52 um square (run 8). All pins are on met2. The
window pins stand on the south edge with ``win_load`` and ``win_first``, and the mask,
``min_layers`` and candidate pins on the north edge. Clock, reset and scan pins stand
together in the middle of the south edge. The fabric is placed in seed order between the
history (south) and the mask register (north). The partition routes on met1 to met4 with
its supply straps on met4, and its abstract closes met1 to met4 over the whole outline, so
the top crosses it on met5 only.

Top
~~~

.. image:: images/track_core_routed.png
   :width: 100%
   :alt: track_core after routing, PLL in the southwest corner, four partitions in a row,
         two rows of four SRAMs above them

The routed top as released (run 13). The PLL stands in the southwest corner, the four
partitions in one row above the south band, and the two SRAM rows above the mask band,
with the row gap between them.

The four partitions stand in one row in sector order, 39.92 um apart (40 um snapped down
to the 0.92 um track pitch), which makes the row 4 x 587.52 + 3 x 39.92 = 2,469.84 um wide
at a pitch of 627.44 um. The top is built in bands, south to north. Each band has a
minimum, and the floorplan script moves every edge up to the next site, row or SRAM edge
position, so that the bands come out slightly larger. The table gives the contents as
placed in the signed-off layout (run 13).

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 60

   * - Band
     - Minimum
     - As placed
     - Contents
   * - South
     - 240 um
     - 242.08 um
     - hit pins in sector order, hit port, delay and window registers under each
       partition, the eight scan head registers, PLL with its halo in the southwest
       corner
   * - Partitions
     - 587.52 um
     - 587.52 um
     - the four partitions. West column: west link registers, reset synchronizer, clock
       mux and root buffer just north of the keep-out. East column: east link registers
   * - Mask band
     - 300 um
     - 305.50 um
     - the lower row's mask registers, the phase counter and the registers that drive the
       partitions' ``win_load``, ``win_first``, ``mask_first`` and ``min_layers``
   * - SRAMs
     - 885 um
     - 890 um
     - two rows of four SRAMs, 397.5 um each, with a gap of at least 90 um (95 um placed)
   * - North
     - 120 um
     - 120.98 um
     - the upper row's mask registers, register port, SRAM address and select registers of
       both ports, most of the token delay line, merger and track output registers

The plan put the mask reader's port 0 logic and the merger in the mask band. The placer
works without regions and put them in the north band instead, beside the register port
and track pins that they serve, and some of the register port's read logic went into the
SRAM row gap (see SRAM placement). Two registers also stand away from their band: the
``hit_start`` port register sits in the mask band beside the framing logic that it feeds,
about 970 um north of its pin, and 21 of the 1,152 window register bits stand in the
partition band, all in the channels between partitions (run 13). Timing passes with them.

The sizes follow from the contents.

* South band: the PLL keep-out is 180 + 2 x 40 = 260 um wide and 160 + 2 x 40 = 240 um
  high, which sets the band's height. It comes out 260.02 x 240.12 um, because the PLL's
  origin is moved up to the next met2 and met3 track, to (40.02, 40.12) um. The band's
  registers need far less. The partitions start on the first row above it, at 242.08 um.
* West column: the keep-out's 260.02 um and a 40 um channel put partition 0 at 300.84 um
  from the west edge (the next track).
* East column: at least 80 um for the east link registers.
* Width: 300.84 + 2,469.84 + 80.40 = 2,851.08 um, where the east column takes the last
  0.40 um to reach a whole site.
* Height: 242.08 + 587.52 + 305.50 + 890 + 120.98 = 2,146.08 um. The mask band and the
  row gap grow by 5.5 um and 5 um because each SRAM row's port 0 edge must stand 0.8 um
  off a multiple of 6.9 um (see SRAM placement), and the north band by 0.98 um to end on a
  whole row.
* The die is therefore 2,851.08 x 2,146.08 um.
* Mask band: the 256-bit broadcast and about 120 other nets run east and west here, about
  370 nets. Partitions and SRAMs block met1 to met4, so these nets use met3 (0.68 um
  pitch) and met5 (3.4 um pitch) in the band. A height of 300 um gives 441 + 88 = 529
  tracks, of which the long nets take 70%, and leaves the rest to the band's own cells and
  the met5 straps. A 200 um band gave only 294 + 58 = 352 tracks. Global routing counted
  at most 329 east-west nets across the band against 899 free horizontal tracks (run 4).
  The band was not the limit.

The top's own 13,000 cells take about 0.14 mm2 at the same mean area, a few percent of the
free area between macros and partitions, so the bands are sized by macros and wiring and
not by cell area. The top's own logic placed 6,796 cells in run 1, 9,112 after the
clock tree and hold repair in run 4, and 10,092 with scan and the SRAM pin buffers in the
signed-off layout (run 13), taps, fill and antenna diodes not counted.

The first plan had 550 um partitions, 80 um SRAM column channels and a 60 um row gap, for
a die of about 2.7 x 2.1 mm. Global routing of that floorplan overflowed by 1,745 tracks in
the row gap and at the column mouths, where the register-port read logic and the port 0
nets meet the column channels (run 4). The wider channels and gap below fixed it, and the
floorplan as it stands was reviewed again (Design review, section Third review: the
floorplan as built).

SRAM placement
~~~~~~~~~~~~~~

The SRAMs stand in two rows of four columns, one column over each partition. The columns
are 120 um apart (120.06 um at a column pitch of 599.84 um, a whole number of tracks), and
the array of 4 x 479.78 + 3 x 120.06 = 2,279.30 um is centered over the partition row.
The column pitch is therefore 27.6 um less than the partition pitch, and the outer columns'
centers stand about 41 um off their partitions' centers, toward the middle. Which SRAM
stands in which slot is free, because every row bit goes to all four partitions, so the
offset costs nothing. The partition side must stay at 559.78 um or more (479.78 + 120 -
40), or the array no longer fits over the row.

The three column channels give 3 x (120 / 0.46 + 120 / 0.92) = 1,174 vertical tracks on
met2 and met4, less the grid's met4 straps. Each channel carries about 154 nets: the upper
row's 32 registered read bits of the column, about 112 port 0 nets and about 10 port 1
address and control nets.

The lower row is mirrored (MX), so that ``dout1`` faces the mask band. The upper row is
not mirrored, so that its ``dout1`` faces the north band, where its mask registers stand.
Its registered bits then reach the mask band through the column channels in a full cycle.
Both rows have their port 0 pins on the row gap between them and on their west edges. A
row's port 0 edge stands 0.8 um off a multiple of 6.9 um, where the channel mouths routed;
2.5 and 3.6 um overflowed. Across the gap, each column's share of the port 0 buses is about
104 nets (a shared ``din0`` of 32, two ``dout0`` of 32 and two ``wmask0`` of 4). A 95 um gap
gives 95 / 0.68 + 95 / 3.4 = 168 horizontal tracks on met3 and met5, 62% taken. The first
plan's 60 um gave 106, 98% taken, which is where it overflowed.

Soft placement blockages cover the row gap and each column channel with a 20 um mouth at
either end, because logic placed there left global routing short of tracks (run 4). They
do not keep the gap empty. The signed-off layout has 296 of the SRAM pin buffers in it,
about 150 cells of the register port's read logic, 467 buffers from the repair passes,
25 clock buffers and the SRAMs' 32 tie cells (run 13). The column channels hold mostly
buffers, among them 78 SRAM pin buffers and the clock branches to the SRAM rows (run 13).
Global routing keeps no reserve on met2 and met4, so that every channel track counts.
With a 5% reserve on met2, two channel edges came out 2 tracks over (run 7), and without
it the layout routes with no overflow (run 7).

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Pins
   * - South (met2)
     - ``hit_data`` in sector order (bits 64s to 64s + 63 under partition s),
       ``hit_valid`` and ``hit_start`` in the channel between partitions 1 and 2,
       ``scan_in[2s]`` and ``scan_in[2s + 1]`` just west of partition s, ``clk_ref``
       straight under the PLL's ``REF`` pin, and ``pll_cfg`` and ``pll_lock`` just east of
       the keep-out
   * - West (met3)
     - west link, and south of it ``test_clk``, ``test_mode``, ``scan_en`` and ``rst_n``,
       all beside the partition row
   * - East (met3)
     - east link, at the same heights as the west link
   * - North (met2)
     - ``scan_out`` at the west end, then the track outputs, then the register port from
       the middle of the edge to the east

The positions follow from the partitions, so a pin stands beside the logic that it
serves. ``clk_ref`` is the one pin inside the keep-out. It is placed on the die edge under
``REF`` and runs straight up to it, with no buffer, like ``pll_cfg`` and ``pll_lock``.

PLL keep-out
~~~~~~~~~~~~

The PLL (180 x 160 um) sits in the southwest corner by the reference and analog-supply
pads, with a 40 um halo. No cell, no core signal and no core grid lies over the PLL or its
halo, and only the PLL's own nets enter the halo.

As built, the keep-out runs from the die corner to (260.02, 240.12) um, so the halo's
south and west parts are the 40 um between the PLL and the die edges. A hard placement
blockage covers it, and the rows are cut back to its edge, so no followpin rail crosses
it. Routing obstructions close met4 and met5 over the whole keep-out, and met1 to met3
over the halo except for a corridor from each signal pin to the halo's edge, 3 um wider
than the pin on either side. The corridors lead south from ``REF``, north from ``CLK``, and
east from ``FB``, ``LOCK`` and ``CFG``. The supply pins ``VDDA`` and ``VSSA`` are strapped
out at their own 5 um width to feed points on the die edge, on met4 to the south edge and
on met3 to the west edge (see Power). The flow checks the keep-out on every layout. The
signed-off layout has no cell, row, core wire or core supply shape in it, and the only
nets that enter are ``clk_ref``, ``pll_cfg``, ``pll_lock``, the PLL's clock output and the
feedback tap (run 13).

Layers
~~~~~~

The partitions use met1 to met4 with supply straps on met4. The top uses met1 to met5,
with its grid on met4 and met5. The top's met5 straps cross the partitions and join their
met4 straps, and top signals cross the partitions and SRAMs on met5 only.

In the signed-off layout two ``scan_out`` nets cross partition 0 on met5, 1.2 mm of wire
together, and 30 nets cross the SRAMs on met5, about 14.4 mm of wire (run 13). The top's
own abstract closes met1 to met5 over its whole outline, so the chip routes nothing over
it.

Power
-----

VDD and VSS are fed at the die edge, where the supply pads will connect. The static IR drop
limit of 3% is shared between the levels, because their drops add: at most 2% at the top
and 1% in a partition. At the slow corner's 1.60 V that is 32 mV and 16 mV, 48 mV in all.

The top's grid has followpin rails on met1 (0.48 um) and straps 1.6 um wide on met4, at a
pitch of 27.14 um, and on met5, at 27.2 um, joined met1 to met4 and met4 to met5. The met5
straps run over the partitions and SRAMs and join the partitions' met4 straps and the
SRAMs' met3 and met4 rings. Each strap ends on the die edge in a feed pin 5 um long, the
met5 straps on the west and east edges and the met4 straps on the south and north edges.
No strap crosses the PLL keep-out, so the edges beside it have no feed pins. The sign-off
IR analysis holds VDD and VSS at their met5 pins and counts the SRAMs at the figure
below. It found a drop of 0.435% on VDD and 0.433% on VSS at the top, 7.8 mV of 1.8 V,
worst at the SRAM of the upper row's second column, and 0.008% in a partition (run 13).

The PLL's pair ``vdda_pll`` and ``vssa_pll`` (1.8 V, 2.5 mA) has its own feed points by
the analog-supply pads. Its drop limit of 2% is 36 mV, so the feed may have at most
36 mV / 2.5 mA = 14.4 ohm.

As built, each PLL supply pin is strapped out at its own 5 um width to two feed points of
its own, on met4 to the south edge (x 50.02 to 55.02 um for ``vdda_pll``, 60.02 to
65.02 um for ``vssa_pll``) and on met3 to the west edge (y 50.12 to 55.12 um and 60.12 to
65.12 um). The PLL is analyzed at 4.5 mW, 2.5 mA at 1.8 V, fed at its south pin. The drop
inside the block is 0.057%, 1.03 mV (run 13), about 0.4 ohm, so nearly all of the
14.4 ohm is left for the chip's route from the pads.

Each SRAM is analyzed at 7.2 mW, which is 4 mA at 1.8 V and 4.5 mA at 1.60 V, so the
analysis covers the required 4 mA per SRAM. The eight SRAMs take 57.6 mW. This current is
an assumed figure and the macro's model is typical-only, so the IR drop near the SRAMs is
an estimate. The whole block takes 147.2 mW at tt on the workload test, with every macro at
its analysis figure and each partition at that of its own run (run 13).

Clock tree
----------

The tree is budgeted at the slow corner. The PLL output reaches a partition clock pin in at
most 3.8 ns and the partition's own tree reaches its registers in at most 1.8 ns, which is
5.6 ns. The limit on the insertion from the PLL output is 6.0 ns, so 0.4 ns stays in
reserve. The top's own registers and the SRAM clock pins are balanced to the partitions'
registers, so the top reaches the partition pins earlier than its own registers by the
partitions' insertion. Skew is at most 0.7 ns over the flat design. The rest of this
section gives the tree as built, and every measured figure names its run.

The PLL's output ``CLK`` leaves the keep-out on met2 through its corridor and drives only
the clock mux (``u_clock_mux``, one mux2 cell), which selects ``test_clk`` in test mode.
The root buffer ``clock_root`` (clkbuf_16) stands beside the mux, and the tree is built
from its output, so both modes use the same tree. The plan put the root at the keep-out's
northeast corner, (260, 240) um. The mux and the root stand one routing cell clear of it,
at (261.28, 247.52) and (265.42, 247.52) um, because beside the keep-out's edge the PLL's
clock output found too few tracks to turn east out of its corridor. Both are fixed before
placement.

From the root the trunk runs east along the south band to the middle of the die. Its
branches serve the south band's registers and the four partition clock pins, and climb
north through the channels between the partitions and the SRAM column channels to the
mask band, the SRAM rows and the north band. The longest branches run about 2.2 mm east
to sector 3's clock pin and about 4.5 mm (Manhattan) to the northeast corner of the north
band. The tree has about 390 buffers and inverters (run 13).

The tree builder counts each partition's own tree from its timing view. It reaches the
partition clock pins 6 levels below the root, and the top's registers and the SRAM clock
pins 11 to 14 levels below it (run 13). At ss the partition pins see the clock at 2.37 to
2.66 ns, inside their 3.8 ns budget, the partitions' own trees add 1.58 to 1.70 ns, and
the top's registers see it at 4.12 to 4.40 ns (run 13). Both clock pins of every SRAM are
leaves of the tree. ``clk0``, on the port 0 edge, faces the row gap in both rows, and
``clk1``, on the read edge, faces the mask band in the lower row and the north band in the
upper row. The 16 pins see the clock at 4.02 to 4.25 ns at ss (run 13), among the registers.

``FB`` is taken off the clock net before the tree is built and gets a leaf of its own
afterwards. The leaf (``feedback_leaf``) stands beside the westernmost hit port register,
at (328.90, 193.12) um, is fed by the same net as that register's leaf and drives only
``FB``, which it reaches through the halo's corridor on the PLL's east edge. Its size is
chosen from buf_1 to buf_16 to bring ``FB`` nearest the mean arrival at the 258 hit port
registers at the worse of ss and ff, on placement estimates of the wires, and buf_4 was
kept (run 13). The offset is the arrival at ``FB`` less that mean, each taken midway
between early and late arrival. ``FB`` must lie within 250 ps of the mean at ss and at ff.
The port windows are widened by that amount, as given under Timing constraints and port
budgets, Top ports.

.. list-table::
   :header-rows: 1
   :widths: 31 17 26 26

   * - Figure
     - Limit
     - Flow report, routed (run 13), ss / ff
     - Flat timing (run 13), ss / ff
   * - ``FB`` offset
     - 250 ps
     - -56 / -32 ps
     - -53 / -30 ps
   * - Insertion from the PLL output
     - 6.0 ns at ss
     - 4.617 / 1.649 ns
     - 4.751 / 1.732 ns
   * - Skew
     - 0.7 ns
     - 0.382 / 0.122 ns
     - 0.363 / 0.154 ns

The flow's report takes a partition's registers as its pin arrival plus the tree delay of
its timing view and counts the SRAM clock pins in the skew. Flat timing joins both levels'
sign-off netlists and parasitics and measures every register of both levels. The leaf was
sized at an offset of +10 ps at ss (run 13), and extraction moved it to the figures above.
They stay inside the limit, and the leaf is not trimmed again after routing. The
sign-off's own clock checks give a port skew of 0.113 ns at ss against 0.5 ns and a clock
slew of 111.0 ps at tt against 150 ps (run 13).

The arrival at ``FB`` from the PLL output, which timing at the chip level needs, is
4.164 ns at ss, 2.249 ns at tt and 1.480 ns at ff with the flow's extraction (run 13).
The interface specification, Hand-off views, gives its use.
