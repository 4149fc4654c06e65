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
word per quarter in each direction. The ``hit_data`` of a quarter with ``hit_valid`` low
is taken as all zero. The link words of that quarter are used as received, because a
neighbor sends zeros for a quarter that is not valid at its own port.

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

``CONTROL.SECTOR_OFF`` takes a sector out of a crossing: with its bit set, the sector
finds no candidate, so none of its words is offered, the other sectors' words move into the
free lanes, and ``OVERFLOWS`` does not count the sector. The top does this by handing the
sector a minimum count of 15 for the crossing, which no road reaches (a count has at most
eight layers), so the partition needs no new port. The interface specification gives the
register and its timing.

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
``ACTIVE_SET``, ``MIN_LAYERS`` and ``SECTOR_OFF``, which travel with it through its delay
line, so a crossing never mixes two mask sets, two minimums or two sets of silenced
sectors. The top sets each sector's copy of ``min_layers`` to 15 or to ``MIN_LAYERS`` at
E4, from the token's copy as it stood before that edge, and the partitions take it at E5.
The token's copy of ``SECTOR_OFF`` is therefore needed from E0 to E4 only, and the next
token, four edges later at the earliest, may replace it at E4 itself, so one copy per
token is enough, as for the other two. The mask addresses, ``mask_first``,
``win_load``, ``win_first``, ``min_layers``, the merger and ``trk_start`` all run from that
delay line, and the window's layer pair index travels with the hits. A resynchronization
can therefore drop the crossing in progress, which gets no token, but never cuts an
evaluation short, and tokens are at least four cycles apart.

A flag is set by reset, by a ``RESYNC`` write and while ``ENABLE`` is 0. The next token
carries ``win_first`` and clears the flag. A write sets the flag from the edge after it
lands, so a token issued at the landing edge itself carries ``win_first`` only if the flag
was already set. The interface specification, Where requests meet, gives the outcome of
``CONTROL`` and ``RESYNC`` writes in each cycle of a crossing.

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

The pins are held to 0.09 ns. The buffer alone meets that for any input within the
design-wide limit, but the 13 um of wire to the pin adds up to 0.024 ns in sign-off's
extraction. With 1.2 ns at the buffer's input, where one net carries the write data across
both SRAM columns, eight ``din0`` pins read up to 0.094 ns at ss (run 17). The routed-database
repair therefore gives every pin buffer whose pin is over its limit a ``buf_4`` of its own
beside it, which takes the long net and hands the pin buffer a sharp edge. The
write-mask pins are tied and never switch. The timer takes no pin in
``set_max_transition``, so the 0.09 ns limit stands in the run-time copy of the macro's
Liberty that the flow and the sign-off read in both modes, in place of the kit's 0.04 ns.
Sign-off's electrical check holds every one of these pins to it at each corner and mode,
and ``make sram-slew`` fails where any pin of a group, the clock pins included, is over
0.09 ns.

At ss the pins still see about twice the tables' last point, so the setup and hold figures
at the SRAM inputs rest on extrapolated tables and stay estimates. At ff they reach the
tables' last point at most. Each clock pin ends in a ``clkbuf_8`` of its own beside it (see
Clock tree), whose edge into the pin's 6.9 fF is under 0.07 ns for any input within the
clock-path limit of 0.5 ns. The clock pins thereby meet the data pins' 0.09 ns as well,
where release 1.1's buf_1 trim stages gave up to 0.246 ns. The worst slew per pin group on
the signed-off layout (``make sram-slew``):

.. list-table:: Worst slew at the SRAM pins in ns, either mode (run 27; release 1.1, run 15)
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Pins
     - Count
     - ss
     - ff
     - ss, release 1.1
   * - ``addr0`` (port 0 address)
     - 64
     - 0.085
     - 0.039
     - 0.087
   * - ``din0`` (port 0 data)
     - 256
     - 0.086
     - 0.040
     - 0.089
   * - ``wmask0`` (tied)
     - 32
     - 0.001
     - 0.001
     - 0.001
   * - ``web0``
     - 8
     - 0.084
     - 0.039
     - 0.081
   * - ``csb0``
     - 8
     - 0.085
     - 0.039
     - 0.082
   * - ``addr1`` (port 1 address)
     - 64
     - 0.088
     - 0.040
     - 0.086
   * - ``csb1``
     - 8
     - 0.074
     - 0.035
     - 0.074
   * - ``clk0`` (clock tree)
     - 8
     - 0.080
     - 0.033
     - 0.246
   * - ``clk1`` (clock tree)
     - 8
     - 0.080
     - 0.033
     - 0.232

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
from ``scan_en``). At the top, the window register has one gate per layer pair. In the
partition, the history shift register is enabled by ``win_load``, and from release 1.5
each stage of the seed pipeline has a gate of its own that opens only in the cycles
whose results the next stage reads (see Power).

.. list-table:: Partition clock gates
   :header-rows: 1
   :widths: 24 16 30 30

   * - Gate
     - Registers
     - Enable
     - Cycles clocked after ``mask_first`` in cycle c
   * - ``u_history.u_clock_gate``
     - 1,536
     - ``win_load``
     - once per crossing
   * - ``u_mask_gate``
     - 256
     - ``mask_first`` or ``strobe[2:0]``
     - c to c+3
   * - ``u_fabric_gate``
     - 336
     - any of ``strobe[3:0]``
     - c+1 to c+4
   * - ``u_select_gate``
     - 288
     - any of ``strobe[4:1]``
     - c+2 to c+5
   * - ``u_peak.u_load_gate``
     - 280
     - ``strobe[5]`` (the peak load)
     - c+6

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
     - top and partition mask registers, stage B, peak road and count registers
   * - register port synchronizer, ``reg_ack`` and the access state
     - ``reg_rdata``
   * - partition control (strobes and ``min_layers``), peak flags, candidate registers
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

The chains run through the SRAM select, write-enable, address and data registers, and
``test_clk`` clocks both ports of every SRAM, so test mode can change any mask word. The
mask sets are loaded again after test mode.

Every top ``scan_in`` port feeds a register clocked on the falling edge of the scan clock
first. In shift mode no PLL removes the tree's insertion delay, which may be up to 6 ns
(the insertion limit). The tester may change ``scan_in`` from 0 to 20 ns after
the ``test_clk`` edge at its pin, so the data is stable from 20 ns to 50 ns. A rising-edge
head register would sample at about 6 ns, inside the changing window. The falling-edge
register samples at 25 ns plus the insertion, which lies in the stable window for any
insertion from 0 to about 20 ns and leaves about 5 ns of setup even at zero insertion. It
passes the bit to the first rising-edge register half a period later.

Hold in shift at ff is the block's thinnest margin, +0.044 ns in flat timing and +0.057 ns
in the top's sign-off (run 18), on ``reg_wdata[27]`` into the mask reader's write data
register. In shift the register port's inputs are timed to ``test_clk`` with a minimum
delay of 0 ns from the reference register's early arrival (1.424 ns at ff), and the write
data registers stand in the mask band, where the tree reaches them 0.163 ns later. The
path is an input buffer and one hold buffer, 0.14 ns, so the slack is what that leaves after
the register's 0.113 ns hold time and the 50 ps uncertainty, which the figure already
counts. Shift hold is repaired after the tree, 0.1 ns above zero on placement
estimates, and routing takes part of that. Release 1.1 had +0.034 ns flat (run 16). From
run 23 the routed layout's repairs also repair shift hold at ff on the paths from and to
the ports. In run 23 that session read the register port's inputs 0.12 ns above flat
timing (+0.123 against +0.002 ns from ``reg_wdata[15]``), because the router's own
extraction gave some clock nets far less capacitance than sign-off's, and it repaired to
0.2 ns. From release 1.5 the routed repairs read sign-off's extraction of the layout and
repair to 0.05 ns; flat timing gives +0.106 ns of shift hold at ff (run 24).

Scan capture
~~~~~~~~~~~~

Between two shifts the tester holds ``scan_en`` low for one or more ``test_clk`` cycles,
so that every flip-flop loads its functional data, and the next shift unloads the result.
In this state the core runs its normal function at the tester's rate.

* ``test_clk`` drives the whole tree through the clock mux, as in shift. ``FB`` then
  carries ``test_clk``, so the PLL loses lock, and test mode ignores ``LOCK``. ``clk_ref``
  reaches only the PLL and may run or be held.
* The reset synchronizer is bypassed, so ``rst_n`` asserts and releases the core reset
  directly, without waiting two edges. The synchronizer's own two flip-flops are clocked
  and load their functional data, which nothing reads in test mode.
* The clock gates see ``scan_en`` low at their test enable, so each gate follows its
  enable as in func: the history gates ``win_load``, the seed pipeline's gates the
  crossing strobes and each window gate its layer pair's write.
* Every scan flip-flop of both levels takes its functional input, and both ports of every
  SRAM are clocked from the same tree.

The testbench uses this state for a whole run of its boundary test on ``test_clk`` and for
the stopped-clock case of its reset test.

Capture is not a sign-off mode. A separate check (``make capture-timing``) times it flat on
the routed top and its partitions at ss and ff, with ``test_clk`` at 50 ns, ``test_mode``
1, ``scan_en`` 0, ``rst_n`` held inactive and every data and scan port in the tester's
window of 0 to 20 ns. It times func on the same layout in the same way. The table gives
the worst slack of each kind of path (run 18).

.. list-table:: Worst slack in ns, ss / ff (run 18)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Paths
     - Setup, func
     - Setup, capture
     - Hold, func
     - Hold, capture
   * - between registers and SRAMs
     - 0.535 / 4.154
     - 20.709 / 23.291
     - 0.472 / 0.120
     - 0.472 / 0.120
   * - from inputs
     - 2.069 / 3.922
     - 3.366 / 4.116
     - 0.823 / 0.075
     - 0.339 / 0.044
   * - to outputs
     - 1.687 / 3.809
     - 25.445 / 28.219
     - 1.484 / 0.297
     - 1.502 / 0.462
   * - reset pins (recovery, removal)
     - 3.981 / 8.795
     - held inactive
     - 0.654 / 0.226
     - held inactive

Paths between registers are the paths of func on the same tree after the mux. The check
measures the clock arrival after the mux at all 13,711 clock pins (registers of both
levels, the SRAMs' clock pins and ``FB``) under both sets of constraints and finds them
equal to within 0.1 ps at both corners (run 18). Only the part before the mux differs (at
ss 0.279 ns from the PLL pin, 0.618 ns from the ``test_clk`` pin, run 18), and that part
is common to launch and capture. Hold is therefore func's, and setup gains
50 - 11.792 = 38.208 ns, or half of it on the SRAM read paths that launch on the falling
edge. Shift times the same data paths at 50 ns as well, because the cells' Liberty checks
the data and gate-enable pins whatever the test enable holds. Capture's worst setup and
hold outside the reset pins equal shift's flat timing (3.366 and 0.339 ns at ss, 4.116 and
0.044 ns at ff, run 18). The register port, which func treats as asynchronous, is
synchronous to the tester here and meets hold by the 0.339 ns and 0.044 ns above.

In test mode ``rst_n`` reaches the reset pins directly, through the synchronizer's bypass,
and neither sign-off mode times it: func does not select the bypass and shift holds
``rst_n`` at 1. Timed against a running ``test_clk`` in the tester's window of 0 to 20 ns
(the capture constraints with ``rst_n`` left free and given that window, run 18), its
release fails removal by 0.419 ns at ss and 0.144 ns at ff at the synchronizer's own two
flip-flops, and the next worst reset pins, on the west link transmit registers, keep
0.392 ns at ss and 0.158 ns at ff. Release 1.0's layout gave 0.431 and 0.167 ns of
failure and kept 0.116 and 0.013 ns (run 13). In test mode ``rst_n`` must therefore
change only while ``test_clk`` is stopped (low or high), as it does in the testbench's
stopped-clock case, and the capture constraints hold it inactive like the shift
constraints.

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

Every partition port is registered on the partition side, except ``win_load``, which
enables the history clock gate and enters no register. ``mask_first`` also enables the
mask register's clock gate, beside its strobe register. Both enables are timed as
clock-gating checks. A path between the levels has the period less the setup uncertainty,
11.792 - 0.35 = 11.442 ns, which is split into the top's share, a reserve of 0.4 ns and
what is left inside. The reserve covers the spread of clock arrivals and the early derate
between the levels. The partition's constraints take the top's share plus the reserve,
and flat timing holds the top to its share.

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
   :alt: track_core after routing, PLL in the southwest corner under partition 0, four
         partitions in a row, two rows of four SRAMs above them

The routed top of release 1.2 (run 18). The PLL stands in the southwest corner, under the
west end of the partition row, the four partitions in one row above the south band, and
the two SRAM rows above the mask band, with the row gap between them.

The four partitions stand in one row in sector order, 39.92 um apart (40 um snapped down
to the 0.92 um track pitch), which makes the row 4 x 587.52 + 3 x 39.92 = 2,469.84 um wide
at a pitch of 627.44 um. The top is built in bands, south to north. Each band has a
minimum, and the floorplan script moves every edge up to the next site, row, routing cell
or SRAM edge position, so that the bands come out slightly larger. The table gives the
contents as placed in the signed-off layout (run 15).

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 60

   * - Band
     - Minimum
     - As placed
     - Contents
   * - South
     - 241.5 + 40 um
     - 282.88 um
     - PLL with its halo in the southwest corner, the clock channel over it, hit pins in
       sector order, hit port, delay and window registers under each partition, the
       eight scan head registers
   * - Partitions
     - 587.52 um
     - 587.52 um
     - the four partitions. West column: west link registers, reset synchronizer and
       test ports. East column: east link registers
   * - Mask band
     - 233 um
     - 237.10 um
     - the lower row's mask registers, the phase counter and the registers that drive the
       partitions' ``win_load``, ``win_first``, ``mask_first`` and ``min_layers``
   * - SRAMs
     - 885 um
     - 890 um
     - two rows of four SRAMs, 397.5 um each, with a gap of at least 90 um (95 um placed)
   * - North
     - 120 um
     - 121.38 um
     - the upper row's mask registers, register port, SRAM address and select registers of
       both ports, most of the token delay line, merger and track output registers

The sizes follow from the contents and from global routing, which judged each step
(run 14).

* PLL keep-out: the PLL (180 x 160 um) with its 40 um halo needs 260.02 x 240.12 um once
  its origin is moved up to the next met2 and met3 track, (40.02, 40.12) um. Its north and
  east edges go out to the next routing cell edge (multiples of 6.9 um), so the keep-out
  is 262.2 x 241.5 um. With the edge 5.5 um into a routing cell, global routing counted
  only 3 tracks over the sliver above it and sent 5 nets west through it (run 14).
* South band: the partition row stands over the keep-out, so the band is as high as the
  keep-out and a clock channel of at least 40 um, the space in which the PLL's clock
  output turns east to the clock mux and root and the west column's link, test and reset
  nets reach the band. About a third of partition 0's south edge lies over the channel,
  and the placer put 128 window register bits in the channel under those pins (run 15),
  so that their nets need not cross it. Global routing counted 54 nets across the channel
  west of the root and 65 beside it, on met1 and met3, against about 60 met3 and 90 met1
  tracks in its 41.38 um (run 15). A 27.6 um channel left 27 tracks over on 24 routing
  cell edges above the keep-out (run 14). The partitions then start on the first row whose height is
  within 0.1 um of a routing cell edge, 282.88 um, because a partition edge 4.2 um into a
  routing cell left that cell 60% of its tracks under the window pins (run 14). The
  band's registers need far less than its area.
* West column: the partition row no longer has to clear the keep-out, so the column holds
  only the west link registers, the reset synchronizer and the test ports' buffers, 60 um
  (60.72 um on the track grid). The congestion map of release 1.0 showed both side columns
  nearly empty above the south band.
* East column: 60 um for the east link registers.
* Width: 60.72 + 2,469.84 + 60.16 = 2,590.72 um, where the east column takes what is
  needed to reach a whole site.
* Mask band: the 256-bit broadcast and about 120 other nets run east and west here.
  Global routing counted at most 340 of them across any vertical cut, against about 550
  free tracks at 185 um and 700 at 237 um (runs 4 and 14). At 182 um and 223 um single
  routing cells inside the band ran a track over, above partitions 1 and 2 where the
  broadcast drops into the mask pins, and at 237 um none did, so the band keeps 233 um,
  with 46% of its tracks in use at the busiest cut (run 15).
* Height: 282.88 + 587.52 + 237.10 + 890 + 121.38 = 2,118.88 um. The mask band and the
  row gap grow by 4.1 um and 5 um because each SRAM row's port 0 edge must stand 0.8 um
  off a multiple of 6.9 um (see SRAM placement), and the north band by 1.38 um to end on a
  whole row.
* The die is therefore 2,590.72 x 2,118.88 um, 5.489 mm2, against 2,851.08 x 2,146.08 um
  (6.119 mm2) in release 1.0.

Soft placement blockages keep the placer's cells out of the channels between partitions,
with a 20 um mouth into each band, and out of one routing cell along the partitions'
south and north edges. Those strips carry the wires into the window and mask pins, and
with cells in them single routing cells next to a channel mouth ran a track over (run
14). The hardest spot left is 103% of what detailed routing can fill, just above
partition 2, and no edge is over (run 15).

The plan put the mask reader's port 0 logic and the merger in the mask band. The placer
works without regions and put them in the north band instead, beside the register port
and track pins that they serve, and some of the register port's read logic went into the
SRAM row gap (see SRAM placement). Timing passes with them.

The top's own 13,000 cells take about 0.14 mm2 at the same mean area, a few percent of the
free area between macros and partitions, so the bands are sized by macros and wiring and
not by cell area. The top's own logic placed 6,796 cells in run 1 and 10,092 with scan,
clock tree, hold repair and the SRAM pin buffers in release 1.0 (run 13), taps, fill and
antenna diodes not counted. Release 1.1's count is in run 15's record.

The first plan had 550 um partitions, 80 um SRAM column channels and a 60 um row gap, for
a die of about 2.7 x 2.1 mm. Global routing of that floorplan overflowed by 1,745 tracks in
the row gap and at the column mouths (run 4), which set the channels and the gap below.
Release 1.0 kept a 300 um west column and a 300 um mask band (Design review, section Third
review: the floorplan as built), and release 1.1 recovered that area (Design review,
section Fourth review: the compact outline).

SRAM placement
~~~~~~~~~~~~~~

The SRAMs stand in two rows of four columns, one column over each partition. The columns
are 127.42 um apart, at a column pitch of 607.2 um, which is a whole number of met2
tracks and of routing cells, so that every column's west edge, which holds port 0 pins
too, sits 0.92 um into its routing cell, like the rows' port 0 edges (see below). The
array of 4 x 479.78 + 3 x 127.42 = 2,301.38 um stands over the partition row, 78.2 um
from its west end and 90.3 um from its east end, the middle position on that grid.
Release 1.0 had 120.06 um channels at a pitch of 599.84 um, which put the west edges 2.3
to 3.7 um into their cells in the compact outline, and one of them left a track over at
the middle channel's crossing with the row gap (run 14). Which SRAM stands in which slot is
free, because every row bit goes to all four partitions. The partition side must stay at
567.2 um or more (479.78 + 127.42 - 40), or the array no longer fits over the row.

The three column channels give 3 x (127.42 / 0.46 + 127.42 / 0.92) = 1,246 vertical tracks on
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
do not keep the gap empty: the SRAM pin buffers, some of the register port's read logic,
repair buffers, clock buffers and the SRAMs' tie cells stand in it. Global routing keeps
no reserve on met2 and met4, so that every channel track counts. With a 5% reserve on
met2, two channel edges came out 2 tracks over (run 7), and without it the layout routes
with no overflow (runs 7 and 15).

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Pins
   * - South (met2)
     - ``hit_data`` in sector order (bits 64s to 64s + 63 under partition s, sector 0's
       from 50 um east of the keep-out), ``hit_valid`` and ``hit_start`` in the channel
       between partitions 1 and 2, ``scan_in[2s]`` and ``scan_in[2s + 1]`` just west of
       sector s's hits, ``clk_ref`` straight under the PLL's ``REF`` pin, and ``pll_cfg``
       and ``pll_lock`` in the first 20 um east of the keep-out
   * - West (met3)
     - west link, and south of it ``test_clk``, ``test_mode``, ``scan_en`` and ``rst_n``,
       all beside the partition row
   * - East (met3)
     - east link, at the same heights as the west link
   * - North (met2)
     - ``scan_out`` over the west column, then the track outputs, then the register port
       from the middle of the edge to the east

The positions follow from the partitions, so a pin stands beside the logic that it
serves. ``clk_ref`` is the one pin inside the keep-out. It is placed on the die edge under
``REF`` and runs straight up to it, with no buffer, like ``pll_cfg`` and ``pll_lock``.

PLL keep-out
~~~~~~~~~~~~

The PLL (180 x 160 um) sits in the southwest corner by the reference and analog-supply
pads, with a 40 um halo. No cell, no core signal and no core grid lies over the PLL or its
halo, and only the PLL's own nets enter the halo.

As built, the keep-out runs from the die corner to (262.2, 241.5) um, so the halo's
south and west parts are the 40 um between the PLL and the die edges, and its north and
east parts 41.38 and 42.18 um, out to the next routing cell edge. Partition 0 stands above
it, beyond the 41.38 um clock channel. A hard placement blockage covers the keep-out, and
the rows are cut back to a site beyond its edge, so no followpin rail crosses it and no
cell abuts its met1 obstruction. Routing obstructions close met4 and met5 over the whole keep-out, and met1 to met3
over the halo except for a corridor from each signal pin to the halo's edge, 3 um wider
than the pin on either side. The corridors lead south from ``REF``, north from ``CLK``, and
east from ``FB``, ``LOCK`` and ``CFG``. The supply pins ``VDDA`` and ``VSSA`` are strapped
out at their own 5 um width to feed points on the die edge, on met4 to the south edge and
on met3 to the west edge (see Power). The flow checks the keep-out on every layout. The
signed-off layout has no cell, row, core wire or core supply shape in it, and the only
nets that enter are ``clk_ref``, ``pll_cfg``, ``pll_lock``, the PLL's clock output and the
feedback tap (run 15).

Layers
~~~~~~

The partitions use met1 to met4 with supply straps on met4. The top uses met1 to met5,
with its grid on met4 and met5. The top's met5 straps cross the partitions and join their
met4 straps, and top signals cross the partitions and SRAMs on met5 only.

In the signed-off layout four nets cross the partitions on met5, 2.4 mm of wire together,
and 24 nets cross the SRAMs on met5, about 12.0 mm of wire (run 15). The top's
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
below. It found a drop of 0.369% on VDD and 0.362% on VSS at the top, 6.6 mV of 1.8 V,
worst at the SRAM of the upper row's third column, and 0.005% in a partition (run 18).
Release 1.0's larger die dropped 0.435% (run 13); the compact outline puts the SRAMs
nearer the west and east feed pins.

The PLL's pair ``vdda_pll`` and ``vssa_pll`` (1.8 V, 2.5 mA) has its own feed points by
the analog-supply pads. Its drop limit of 2% is 36 mV, so the feed may have at most
36 mV / 2.5 mA = 14.4 ohm.

As built, each PLL supply pin is strapped out at its own 5 um width to two feed points of
its own, on met4 to the south edge (x 50.02 to 55.02 um for ``vdda_pll``, 60.02 to
65.02 um for ``vssa_pll``) and on met3 to the west edge (y 50.12 to 55.12 um and 60.12 to
65.12 um). The PLL is analyzed at 4.5 mW, 2.5 mA at 1.8 V, fed at its south pin. The drop
inside the block is 0.057%, 1.03 mV (run 18), about 0.4 ohm, so nearly all of the
14.4 ohm is left for the chip's route from the pads. The straps keep the layers of the
PLL abstract's own supply pins, met4 on its south edge and met3 on its west edge.

Each SRAM is analyzed at its Liberty power on the workload plus 7.2 mW that the
specification's limits add, about 10.5 mW (3.28 mW of Liberty power in run 23), which is
5.8 mA at 1.8 V and covers the required 4 mA per SRAM. The eight SRAMs take 83.8 mW and
the PLL 4.5 mW in every run since run 18, and IR drop counts them so. This current is an
assumed figure and the macro's model is typical-only, so the IR drop near the SRAMs is an
estimate.

Power budget
~~~~~~~~~~~~

The block's power at tt on the workload test, at the signed-off period, is the SRAMs' and
the PLL's figures above plus the standard cells: the top's own cells and each partition at
its own run's power. The standard cells have a budget of 50.5 mW, 15% below release 1.4's
59.4 mW (run 23). ``make power-budget`` sums them from both levels' sign-off reports, and
the exit summary judges the sum.

.. list-table:: Standard-cell power at tt on the workload, mW
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Part
     - Release 1.4 (run 23)
     - Release 1.5 (run 24)
     - Clock network
     - Registers
   * - Top's own cells
     - 17.13
     - 17.18
     - 6.28
     - 6.67
   * - Each partition
     - 10.56
     - 7.94
     - 1.96
     - 3.90
   * - Standard cells, top and four partitions
     - 59.37
     - 48.93
     -
     -

In release 1.4 the seed pipeline's registers were clocked in every cycle: the 504
``sdfxtp`` and 120 ``sedfxtp`` of the fabric and the select stage took 2.49 mW of each
partition, the peak register's 280 ``sedfxtp`` 1.22 mW and the 256 mask register bits
1.14 mW. The workload sends a crossing every 6.4 cycles on average (``mask_first`` high
in 15.7% of the cycles), and each stage's results are read in four cycles of a crossing,
the peak register's in one. A register behind a gate saves its clock pin's power in the
cycles that the gate holds it off, about 1.7 uW at full rate for a ``sdfxtp``, and an
enable flip-flop (``sedfxtp``, 4.3 uW while it holds) becomes a plain one. A
``sdlclkp_4`` gate takes 7 uW on the workload where it opens in 63% of the cycles and 4 uW
where it opens in 16% (run 24). A group pays for its gate when N x 1.7 uW x (1 - duty)
exceeds that, from about 11 registers at the pipeline's duty and from 3 at the peak
load's, and the gate's own branch of the tree costs more wire. The smallest group that gets a gate is therefore 16 registers: every
gated group has 256 or more, and the select stage's road register, enabled per seed by a
better count (3 registers a seed), keeps its ``sedfxtp``.

.. list-table:: Clock gating on the workload (run 24)
   :header-rows: 1
   :widths: 28 14 18 20 20

   * - Group
     - Registers
     - Enable
     - Cycles clocked
     - Cycles held off
   * - History
     - 1,536
     - ``win_load``
     - 15.7%
     - 84.3%
   * - Mask register
     - 256
     - ``mask_first``, ``strobe[2:0]``
     - 62.7%
     - 37.3%
   * - Fabric
     - 336
     - ``strobe[3:0]``
     - 62.7%
     - 37.3%
   * - Select stage
     - 288
     - ``strobe[4:1]``
     - 62.7%
     - 37.3%
   * - Peak road and count
     - 280
     - ``strobe[5]``
     - 15.6%
     - 84.4%

Of a partition's 2,765 registers, 2,696 are gated; the 69 ungated ones are the crossing
strobes, the peak flags, the candidate register and ``min_layers``. Flat timing times
each gate's enable against its clock (clock-gating setup and hold) in both modes at ss and
ff. The top's 16 window gates were in release 1.4 already. The top's own registers were
not gated in release 1.5: its hit port registers are timed against the feedback tap, and
its mask reader registers sit on the SRAMs' half-cycle read paths.

Clock tree
----------

The tree is budgeted at the slow corner. The PLL output reaches a partition clock pin in at
most 3.8 ns and the partition's own tree reaches its registers in at most 1.8 ns, which is
5.6 ns. The limit on the insertion from the PLL output is 6.0 ns, so 0.4 ns stays in
reserve. The top's own registers and the SRAM clock pins are balanced to the partitions'
registers, so the top reaches the partition pins earlier than its own registers by the
partitions' insertion. Skew is at most 0.7 ns over the flat design. Flat timing judges
both partition budgets for every partition instance, each against the late arrival at ss,
and the flow's clock report judges the pin's and gives the own tree's figure. The rest of
this section gives the tree of release 1.4 as built, and every measured figure names its
run.

Clock edges. The constraints of both levels hold every clock path to 0.5 ns of slew in
every mode (``set_max_transition -clock_path``). A register's clock-to-output at ss grows
by about 0.04 ns for each 0.1 ns of slew at its clock pin (``sdfxtp_1`` at 4 fF, from its
Liberty), and unequal edges at two registers become skew that the tree builder does not
see on estimated wires. The limit bounds that to about 0.12 ns above the leaves' aim of
about 0.2 ns, and it binds the trunk nets, which only Liberty's 1.5 ns held before. Release
1.1 read 0.384 ns at the top and 0.317 ns in the partition at worst at ss. The tree builder
aims the leaves of the partition at 0.18 ns and those of the top at 0.14 ns. Both trees'
lengths jump between neighboring aims, and the aims are those that gave the shortest trees
on the final placements (runs 17 and 22). ``make clock-slew`` reads the slew at every pin of the
clock network (tree cells' inputs and outputs, clock gates, the clock mux, register and
macro clock pins) flat and on the partition alone, in both modes at ss and ff, and fails
where one is within 10% of the limit, so every pin keeps 0.05 ns in hand for what
sign-off's extraction and the routed repairs move. The worst at ss is 0.391 ns at the
top and 0.394 ns in the partition (run 24; 0.485 ns in run 23, 0.344 ns in run 18).
In release 1.4 the top's tree builder let one ``clkinv_16`` drive a trunk branch of
2,083 um to two ``clkinv_8`` 615 and 954 um away (1,948 um in run 23), whose inputs read
0.50 ns, and the flow moved such a cell to the middle of its path on the routed layout.
The builder now keeps tree cells at most 600 um apart, and the move is gone. The sign-off
also holds register clock pins to 150 ps at tt. On release 1.5's first recorded layout 79
pins under three ``clkinv_8`` leaves of the top, with up to 39 registers over up to
469 um, read up to 156.8 ps there, so the first repair on the routed top takes a leaf
whose register clock pins read over 0.135 ns at tt to the next larger size (12 leaves in
run 24). The timer's own ``report_check_types
-max_slew`` leaves ``-clock_path`` out, so the check reads the pins itself.

Clock cells. From release 1.4 every clock network of both levels, from the PLL output,
``test_clk`` and ``clk_ref`` to every clock pin, holds only clock buffers (``clkbuf``),
clock inverters (``clkinv``), clock delay cells (``clkdlybuf4s``), the clock gates and
the one clock mux. Their rising and falling delays are close to equal, so the high and
low phases reach the pins nearly as the PLL gives them. Release 1.3's trees, built from
the library's data buffers and inverters, held 273 of them at the top beside 122 clock
cells, and 172 in the partition, whose only clock cells were its four clock gates (run
21). The tree builder now takes a list of clock cells at both levels: clock inverters
of sizes 8 and 16 under a ``clkbuf_16`` root. A ``clkbuf_16`` stage costs about 0.45 ns
at ss where a ``clkinv_16`` stage costs 0.2 to 0.3 ns, and each inverter's rise against
fall is turned over by the next one, where clock buffers' add up (see Rise against fall).
Sizes 1 and 2 became delay stages with edges of up to 0.74 ns in the trials. The feedback
leaf and the SRAM clock leaves are clock cells.
``make clock-cells`` fails where a clock network carries any other cell. On release
1.3's layout it fails with 962 such cells over both levels and the four partitions.

Clock mux. sky130hd has no clock mux cell, so the mux is chosen from the data muxes by
their rising and falling delays from ``A0`` (the PLL output, 0.002 ns of slew in its
view) into the root buffer's input and wire (8.9 fF at ss, 8.8 fF at ff), as
Liberty gives them. The figure is the fall less the rise delay, the time by which the
cell lengthens the high phase.

.. list-table:: Candidate clock muxes, A0 to the root buffer, delays in ns
   :header-rows: 1
   :widths: 28 24 24 12 12

   * - Cell
     - Rise / fall at ss
     - Rise / fall at ff
     - Fall less rise, ss
     - Fall less rise, ff
   * - ``mux2_1`` (release 1.3)
     - 0.264 / 0.687
     - 0.092 / 0.163
     - +0.422
     - +0.071
   * - ``mux2_2``
     - 0.289 / 0.558
     - 0.095 / 0.147
     - +0.269
     - +0.052
   * - ``mux2_4``
     - 0.272 / 0.491
     - 0.088 / 0.152
     - +0.219
     - +0.064
   * - ``mux2_8``
     - 0.243 / 0.547
     - 0.090 / 0.156
     - +0.304
     - +0.066
   * - ``mux2i_1`` and ``clkinv_1``
     - 0.225 / 0.422
     - 0.070 / 0.138
     - +0.197
     - +0.068
   * - ``mux2i_2`` and ``clkinv_2``
     - 0.206 / 0.424
     - 0.064 / 0.140
     - +0.218
     - +0.076
   * - ``mux2i_4`` and ``clkinv_2``
     - 0.170 / 0.361
     - 0.055 / 0.119
     - +0.190
     - +0.063

Every candidate lengthens the high phase, and the inverting muxes with a clock inverter
behind them gain at most 0.03 ns at ss over ``mux2_4``. The mux is ``mux2_4``: it halves
``mux2_1``'s figure at ss, is as good at ff, and keeps the mux one cell, which the
constraints, the capture check and the clock-cells check name (``u_clock_mux.u_cell``).
A trial layout with ``mux2i_4`` and a ``clkinv_2`` took the mux's share at the measured
pins from 0.210 to 0.116 ns, but the tree of clock buffers then built behind it added
+0.088 ns, and its worst SRAM clock pin read 0.297 ns (run 22), so the tree's cells, not
the mux, decided the figure.
From ``A1`` (``test_clk``, 0.274 ns of slew at ss) it gives +0.198 ns at ss against
``mux2_1``'s +0.430 ns. Larger inverters behind ``mux2i`` give larger figures, because
the mux then drives a heavier load with its weaker rising edge.

Rise against fall. A pin's figure is its high time less the PLL output's, midway between
early and late arrival, and ``make clock-cells`` measures it at the 16 SRAM clock pins
and at the 288 registers that take the SRAMs' half-cycle read, at ss and ff. The macro
drives its read data after the falling edge of its clock and the register takes it at
the next rising edge, so a positive figure at an SRAM clock pin takes time from that half
cycle, and a negative one from the phase in which the macro reads (its minimum pulse
width is 0.896 ns in either phase). At the capture registers the figure shows what the
tree's last stages add on the same branches. The budget follows from the read at ss. On
release 1.3's layout (run 21) the worst half-cycle read has 1.49 ns of slack at ss (port 0 into
``reg_rdata``, with the 10% derate on the macro) and port 1 into the mask registers has
2.99 ns. The macro's clock to output at ss is not known; taken at twice its typical
0.42 ns, it takes another 0.42 ns, and 1.07 ns remain. A quarter of that, 0.25 ns, is
the budget for rise against fall at every measured pin, at ss and ff, and the rest stays
for crosstalk and for the macro's setup and output tables, which ss extrapolates. The
read has more slack at ff, so the same budget holds there.

.. list-table:: Rise against fall, worst and mean over each group, ns
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Group
     - Release 1.3, ss (run 21)
     - Release 1.3, ff (run 21)
     - Release 1.4, ss (run 23)
     - Release 1.4, ff (run 23)
   * - SRAM clock pins
     - +0.099 / +0.025
     - -0.098 / -0.066
     - +0.174 / +0.097
     - +0.046 / +0.015
   * - Capture registers
     - +0.181 / +0.015
     - -0.109 / -0.070
     - +0.149 / +0.080
     - +0.035 / +0.005

Release 1.3 stayed within the budget because its data inverters, whose own parts are
negative, made up for most of the mux's +0.412 ns at ss. In release 1.4 the mux gives
+0.210 ns at ss and the clock inverters of the tree take back 0.125 ns (0.068 ns in
run 22's tree), because each inverter's part is turned over by the next one.

Root and trunk. The PLL's output ``CLK`` leaves the keep-out on met2 through its corridor
and drives only the clock mux (``u_clock_mux``, one ``mux2_4``), which selects ``test_clk``
in test mode. The root buffer ``clock_root`` (clkbuf_16) stands beside the mux, and the
tree is built from its output, so both modes use the same tree. Both are fixed one routing
cell clear of the keep-out's northeast corner, at (263.58, 247.52) and (267.72,
247.52) um, in the clock channel under partition 0. The builder, bounded at 0.3 ns of
skew, lays its own trunk. In release 1.1 it ran east through the south band and north
through the channel between partitions 1 and 2 to the mask band (run 15). A trunk of our
own along that path, fixed buffers to a root in the middle of the mask band, made the
builder's tree below it no shorter (5.33 against 4.85 ns, run 14) and was not kept.

Data flow. The hits enter in the south band and the partitions take their windows there,
so the tree is shaped around the hit port, delay and window registers:

* ``FB`` is taken off the clock net before the tree is built and gets a leaf of its own
  afterwards. The leaf (``feedback_leaf``) stands beside the westernmost hit port
  register, is fed by the same net as that register's leaf and drives only ``FB``, which
  it reaches through the halo's corridor on the PLL's east edge. It has the sense of the
  register's leaf, a clock buffer or a clock inverter, and its size is chosen from 1 to 16
  to bring ``FB`` nearest the mean arrival at the 258 hit port registers
  at the worse of ss and ff, on placement estimates of the wires.
* Each of the window's four layer-pair banks sits behind one clock gate, and each bank
  spans all four sectors. The flow copies each window gate once per sector before the tree
  is built, among that sector's registers, so that the delay registers and the bank they
  load share most of their path. With one gate a bank, on-chip variation on the separate
  branches took 445 hold buffers on these copies (run 13). 116 are left (run 18).
* The partition clock pins are reached that much earlier than the top's registers as the
  partitions' timing views give for their own tree.
* Each SRAM clock pin ends in a ``clkbuf_8`` of its own, placed 4 um outside the macro's
  edge at the pin, which drives that pin alone. The builder gives each SRAM clock pin a
  leaf of its own, and in release 1.1 it reached eight of the 16 up to 0.45 ns before the
  registers' mean at ss; buf_1 stages after routing then balanced them at the cost of
  0.246 ns edges (run 15). In release 1.2's tree the builder's own leaves reach the pins
  near the mean: a ``clkbuf_8`` on a pin's own leaf brings it 0.10 to 0.24 ns late (run
  18), about the buffer's own delay. The early pins thus came with release 1.1's tree,
  not with the SRAM as a sink or its 6.9 fF pin, and why that tree put them early was not
  found. Now, once the tree is built, each pin leaves its leaf, and the script tries the
  buffer on the pin's own leaf, on earlier nets of the ungated tree within 400 um where
  the pin comes late, and behind a clock delay cell (``clkbuf_1``, ``clkbuf_2`` or
  ``clkdlybuf4s15_1`` to ``s25_1``) where it is still early, and keeps the trial nearest
  the registers' mean at ss on placement estimates. Leaves left without a load are
  removed. The pins then stand 0.063 ns before to 0.044 ns after that mean (run 18), and
  their edges are at most 0.081 ns at ss (see Memories).
* The spare flip-flops join the nearest leaf of the ungated tree once it is built (see
  Spare cells), at most 73 um from it at the top and 93 um in the partition (run 18).

Tree plan. The tree is planned from the placement, and the builder fills in what the
plan leaves open:

* Root: the mux and the root buffer are fixed by script at the keep-out's northeast
  corner, where the PLL's output leaves its corridor.
* Trunks: the builder lays the trunk from the root, bounded at 0.3 ns of skew. The
  partition row is reached earlier than the top's registers by the partitions' own tree,
  which their timing views give, and the two SRAM rows are reached through the leaves of
  the ungated tree near them.
* SRAM clock pins: each gets a clock buffer of its own beside the pin, fed by script from
  the leaf that brings it nearest the registers' mean (below).
* Feedback leaf: placed by script beside the westernmost hit port register (below).
* Partition: the history gate copies are placed by script among their registers before
  the tree is built; the builder builds the tree of inverters, and a script then moves
  the root and every gate to a spot 100 um in from the clock pin and cuts the builder's
  delay chain back (below).

Partition's own tree. The partition clock pin drives the root of the ungated registers
(the crossing strobes, the peak flags, the candidate register and ``min_layers``, 69 in
all) and six clock gates: the history gate, copied into two columns of the 1,536 history
registers by x before the tree is built, and the gates of the mask register, the fabric,
the select stage and the peak register. The builder balances each gated branch against
the others by hanging its gate deeper or shallower below its root, and with six gates it
built every branch about 2.2 ns long at ss on placement estimates (release 1.5's first
trials), over the 1.8 ns budget. So once the builder has built the tree, a script of the
tree stage (``partition_tree_trim.tcl``) rebuilds its top:

* The root and every gate, a ``sdlclkp_4``, move to a spot 100 um in from the clock pin
  towards the partition's middle, and each gated tree's own root (a ``clkbuf_16`` or a
  clock inverter) moves beside its gate. Each gate takes its clock from the clock pin's
  own net, and the tree cells that only fed gates go, so a gated branch is the gate, its
  root and two or three inverter stages. The builder had put its root at the partition's middle, 280 um
  from the pin, where the pin's net loaded the top's tree with 0.087 pF (0.037 pF in
  release 1.4) and the top's builder laid a tree of 21 to 35 levels to the partition pins.
* The builder padded the ungated registers to the gated branches with a chain of
  inverters that each drive one inverter. Pairs of them go, one at a time, as long as the
  ungated registers' latest clock stays no more than 0.3 ns before the gated registers'
  earliest. With the whole chain gone they came 0.86 ns before the hit port registers in
  flat timing, over the 0.7 ns skew limit; cut back to the gated registers' earliest, the
  top's builder laid a tree that reached the partition pins 3.82 ns after the PLL, over
  their 3.8 ns. The timer on placement estimates decides each pair.

The script stops the flow where a gate does not drive a single tree cell. Flat timing
reads 1.556 ns at ss for the whole tree (run 24). Release
1.4's trim put its two history gates beside the pin and replaced the upper levels of an
ungated tree of 1,229 registers by one trunk inverter; release 1.5 has no such tree.

Release 1.3's tree of data inverters reached the registers in 1.591 ns: an ``inv_12``
stage took 0.21 ns at 0.18 pF in release 1.3's tree, a ``clkinv_16`` stage 0.33 ns at
0.22 pF in the builder's tree of release 1.4. The partitions now reach their registers
sooner, so the top's tree reaches their clock pins later, by the partitions' own tree as
their timing views give it. The chip-level limit on insertion, 6.0 ns, holds at 4.749 ns
(run 24; 4.132 ns in run 23).

The tree has 398 clock cells at the top and 131 in each partition,
with the roots, the clock gates, the feedback leaf, the 16 SRAM clock leaves and the
partition's spare clock leaves (run 24; 388 and 104 in run 23).

.. list-table::
   :header-rows: 1
   :widths: 31 17 26 26

   * - Figure
     - Limit
     - Flow report, routed (run 24), ss / ff
     - Flat timing (run 24), ss / ff
   * - ``FB`` offset
     - 250 ps
     - -1 / -2 ps
     - -9 / -6 ps
   * - Insertion from the PLL output
     - 6.0 ns at ss
     - 4.694 / 1.747 ns
     - 4.749 / 1.804 ns
   * - Skew
     - 0.7 ns
     - 0.471 / 0.164 ns
     - 0.584 / 0.218 ns
   * - Partition clock pin, latest
     - 3.8 ns at ss
     - 2.991 ns
     - 3.091 ns
   * - Partition's own tree, latest
     - 1.8 ns at ss
     - 1.467 ns
     - 1.556 ns
   * - Worst clock-path slew
     - 0.45 ns at ss (0.5 ns less 10%)
     -
     - 0.394 / 0.191 ns

The flow's report takes a partition's registers as its pin arrival plus the tree delay of
its timing view, whose tables leave out the late derate, and counts the SRAM clock pins and
the spare flip-flops in the skew. Flat timing joins both levels' sign-off netlists and
parasitics and measures every register of both levels with the derates. The sign-off's own
clock checks give a port skew of 0.209 ns at ss against 0.5 ns and a clock
slew of 99.6 ps at tt against 150 ps (run 23).

The arrival at ``FB`` from the PLL output, which timing at the chip level needs, is
4.216 ns at ss, 2.385 ns at tt and 1.627 ns at ff on the sign-off extraction (run 24).
The interface specification, Hand-off views, gives its use.

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a later functional fix can be
made in metal alone. Release 1.3's change (see Sector switch-off in metal) was the first
real use of them, and it showed where release 1.2's plan fell short. All of its 32 spares
came from the top's four north groups, which stand about 470 to 620 um apart with the
register port and the merger between them. Nine of the 32 were relays that only carried a
signal from one group to the next, and a ``nand2_1`` in ``north_2`` drove 325 um into
``reg_rdata[13]``, which became the slowest path of the changed top (+0.194 ns against
+0.535 ns, flat setup in func at ss, run 20). The register port's own nets are driven by
small cells, so every gate that reads them must stand beside the port. The change used
every flip-flop with reset, ``buf_4``, ``a22o_1`` and ``mux2_1`` of the north band, and a
second change at the register port or the merger would have had to reach 1,454 um, to the
mask band (run 21). Release 1.4 therefore puts groups at the logic that a change is most
likely to touch, sizes them for a change of release 1.3's kind with room for another, and
gives every cell type a reach that the spare check judges.

What a fix needs
~~~~~~~~~~~~~~~~

A fix on this design is most likely small and local:

* In the register port (``core_registers``), register bits with their write mux and their
  read-back: per bit a flip-flop with reset, a 2:1 mux or an AND-OR cell for the write and
  an AND-OR cell for the read-back, with a few NAND, NOR or inverter cells for the decode.
  Release 1.3's change needed four such bits.
* In the merger (``core_merger``), a gate on each sector's candidate valid, and for a value
  that is taken once per crossing a held copy of each bit with its load mux. That is four
  more flip-flops with reset and four muxes, the version that release 1.3 could not build.
* In the mask reader, a gate or a stage on a row's path in the mask or north band.
* In the hit port, a gate on ``hit_valid`` or ``hit_start`` and perhaps a flip-flop to retime
  it.
* In the partition's fabric, a gate in a layer's count or in the compare with the minimum
  (XOR, NAND, NOR and the fabric's own AND-OR-invert forms), and in the seed logic or the
  history a mux or an AND-OR cell and a flip-flop for a stage.

Signals between groups travel on relay drivers. From the kit's tables at ss, with the
0.2 fF/um that extraction gives the top's wires, an output reaches the following wire
length before its slew passes 1.3 ns. The figures count the load alone, so wire resistance
makes the longest ones shorter in practice.

.. list-table:: Wire that one output drives before its slew passes 1.3 ns at ss
   :header-rows: 1
   :widths: 50 50

   * - Cell
     - Wire
   * - ``nand2_1``, ``nand2_2``
     - 410, 800 um
   * - ``a22o_1``, ``a22o_2``
     - 430, 810 um
   * - ``mux2_1``, ``mux2_2``
     - 470, 810 um
   * - ``dfrtp_1``
     - 480 um
   * - ``inv_2``
     - 910 um
   * - ``buf_4``, ``buf_8``
     - 1,520, 2,690 um

A relay between neighboring groups at the top therefore takes a ``buf_4`` or a ``buf_8``,
never a logic spare, and the top's complex gates and muxes are ``_2`` cells, because at
the top a gate's output often runs a few hundred um to the register it feeds. Each top
group also holds one ``nand2_2`` beside its ``nand2_1``. The partition's groups are 145 um
apart, so ``_1`` gates and a ``buf_2`` serve there.

Groups
~~~~~~

Every group holds one tie cell (``conb_1``) and the cells of its kind.

.. list-table:: Cells of one group by kind
   :header-rows: 1
   :widths: 22 20 18 20 20

   * - Cell
     - Partition ``fabric``
     - Partition ``edge``
     - Top ``band``
     - Top ``logic``
   * - ``inv_2``
     - 2
     - 2
     - 2
     - 3
   * - ``nand2_1``, ``nand2_2``
     - 2, none
     - 2, none
     - 1, 1
     - 2, 1
   * - ``nor2_1``
     - 2
     - 2
     - 1
     - 2
   * - ``a21oi_1``, ``o21ai_1``
     - 1, 1
     - 1, 1
     - 1, 1
     - 1, 2
   * - ``a22oi_1``, ``o22ai_1``
     - 1, 1
     - 1, 1
     - none
     - none
   * - ``a22o_2``
     - none
     - none
     - 1
     - 2
   * - ``xor2_1``
     - 1
     - 1
     - 1
     - 1
   * - ``mux2_1``, ``mux2_2``
     - 1, none
     - 1, none
     - none, 1
     - none, 4
   * - ``buf_2``, ``buf_4``, ``buf_8``
     - 1, none, none
     - 1, none, none
     - none, 1, 1
     - none, 2, 1
   * - ``dfxtp_1``, ``dfrtp_1``
     - 1, 1
     - none
     - 1, 1
     - 2, 4
   * - Spares
     - 15
     - 13
     - 14
     - 27

The partition has 20 groups: a 4 x 4 grid of ``fabric`` groups over the core, which the
fabric and the history fill, two ``fabric`` groups along the north pin edge (mask rows) and
two ``edge`` groups along the south pin edge (window hits), each at the middle of one half
of that edge's pins. That is 296 spares and 20 tie cells, 1.9% of the partition's 16,825
placed cells (run 23; release 1.3 had 280 spares and 16,711 cells).

The top has 18 groups. The 14 ``band`` groups stand as before: one in the south band at the
middle of each sector's hit port and window registers, one by the link registers in each of
the west and east columns, one in the mask band over each sector's mask registers, and one
in the north band at the middle of each sector's mask reader registers there. The four
``logic`` groups stand at the register port's and the merger's logic, which the script
finds from the placement: it takes the cells of ``u_registers`` and of ``u_merger`` in the
north band, splits each unit's cells by x into two halves of equal count, and puts one group
at the mean of each half (``port_0``, ``port_1``, ``merger_0``, ``merger_1``). In the
final layout of run 23 they stand at (1329, 2062), (1538, 2050), (688, 2055) and (869,
2066) um. The top thus holds 304 spares and 18 tie cells, 3.0% of its own 10,673 placed
cells (run 23), against
182 and 14 in release 1.3. By count the four
``logic`` groups hold a change of release 1.3's size twice over (16 flip-flops with reset,
16 muxes, 8 AND-OR cells and 12 relay drivers), so such a change leaves the ``band``
groups whole.

Each group stands at its anchor, moved to the nearest spot clear of the PLL keep-out and
its halo, every soft or hard blockage (the partition channels' mouths and the strip along
the partition row), the macros with a 2 um halo, every group placed before it, the corner
of the south band where the clock root and the tree's first levels leave the PLL, and at
the top the 60 um strips of the south and mask bands along the partition row, where the
window and mask wires enter the partitions. A mask group 30 um
above the partitions left global routing one track over there (run 17). The groups are
created after global placement and before the clock tree and timing repair, the
``logic`` groups first, and the placer's legalization then puts their cells onto sites
around the anchor. Gate inputs are tied to their group's tie cell, flip-flop data to its
low output and ``RESET_B`` to its high output. Outputs drive nothing. Gates and tie cells
are ``dont_touch``, so repair neither sizes nor removes them.

Spare flip-flops
~~~~~~~~~~~~~~~~

The spare flip-flops' clock pins join the tree in the base. A later change then only
rewires D, Q and reset, and the flip-flop is clocked with its neighbors. A tied clock pin
would make the flip-flop an unclocked register, which the flow's constraint check and the
sign-off reject, and the change would have to add a pin to a leaf that was balanced
without it. The flip-flops stay off the clock net while the tree builder runs and each
then joins the nearest leaf of the ungated tree, a net reached from the clock root through
buffers and inverters alone that clocks flip-flops. With 40 spare flip-flops among its
sinks the builder made the partition's tree 0.4 ns longer (1.57 to 1.97 ns, run 17).

In the partition every grid group holds flip-flops. From release 1.5 nearly all of the
partition's registers are gated, and a spare cannot join a gated leaf, because a fix
that uses it would then be clocked only with that stage. The ungated tree has four or five
leaves near the crossing strobes and the candidate register, up to 621 um from a grid
group, and spare flip-flops hung on them read 0.59 ns edges at ss. So a group whose flip-flops lie
more than 150 um from every ungated leaf gets a leaf of its own: a clock cell beside them,
fed from the root buffer's output through a ``clkbuf_16`` for each of four bands of
groups by y, and chosen from ``clkbuf_2``, ``clkbuf_4`` and ``clkbuf_8`` to come nearest
the other leaves' mean on placement estimates. In run 24, 14 of the 20 groups have a leaf
of their own, each a ``clkbuf_4`` 0.10 to 0.20 ns before that mean, and 8 spare
flip-flops joined ungated leaves within 89 um. Clock delay cells as leaves came 0.4 ns
later on the routed partition than on estimates, and one buffer for all 14 groups drove
0.67 ns edges. At the top the spare flip-flops lie within 72 um of their
leaf, between 66 ps before and 52 ps after the leaves' mean (run 23). The spare flip-flops stay out of the scan chains. A chain through a spare would
hold a bit of no function and change the chain lengths that the test patterns assume. A
fix that uses a spare as a register leaves it unscanned unless the same metal change
stitches it in through a spare mux.

Reach and the spare check
~~~~~~~~~~~~~~~~~~~~~~~~~

The reach of a type is the largest distance allowed from any register of the level to the
nearest spare of that type, Manhattan between cell centers. The plan gives it for every
type, and the spare check judges each type on the level's final layout.

.. list-table:: Reach per type
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Types
     - Partition reach
     - Partition, run 23 (1.3, run 21)
     - Top reach
     - Top, run 23 (1.3, run 21)
   * - every gate type
     - 160 um
     - 152 um (156 um)
     - 780 um
     - 574 um (605 um)
   * - ``dfxtp_1``, ``dfrtp_1``
     - 160 um
     - 148 um (432 um)
     - 780 um
     - 559 um (600 um)

In the partition the reach is about the grid's half pitch in each direction. At the top the
farthest registers are the register port's own registers that the placer puts in the SRAM
column channel between SRAMs 1 and 2 (in run 23 the ``CROSSINGS`` counter's bit 17, in
run 22 ``reg_rdata[29]``). With release 1.4's netlist they stand
further into the channel than in 1.3, and the reach grows from 650 to 780 um to cover
them. No group is put
in the channel, because the channel holds the top's most crowded routing. A change at the
register port or the merger finds a spare of every type within 309 um of each of the
port's registers in the north band and within 212 um of each of the merger's (release 1.4
trial layout after global routing), where after release 1.3's change it would have had
to reach 1,454 um.

Spare instances are named ``spare_<group>_<type>_<n>``, for example
``spare_port_0_dfrtp_1_3``, with ``n`` counting from 0 in the group. Each group's tie cell is
``spare_<group>_tie`` with nets ``spare_<group>_lo`` and ``spare_<group>_hi``. The
integration notes list the cells by type.

``make check-spares`` reads each level's final DEF and netlist and fails unless every
planned spare is there, placed and of its planned type, every input is on its group's tie
nets (flip-flop clocks on a net of the tree), no output drives a net, and every register of
the level lies within each type's reach. After a change has used spares, the check leaves
those spares out and gives the reach of the rest as a figure without judging it, and says
so. The exit summary then reads that line as not judged, never as a pass. The plan stands
in ``flow/sector_finder/spares.json`` and ``flow/track_core/spares.json``.

Changes after RTL freeze
------------------------

The RTL was frozen in run 8, before release 1.0. Release 1.3 added ``CONTROL.SECTOR_OFF``
as a change in metal on the routed release 1.2 layout, with the spare cells, and could not
build a copy of the setting for each crossing, so a write that landed while a crossing's
words left split that crossing. Release 1.4 is an all-layer revision, and takes the setting into the RTL
with the crossing rule of ``ACTIVE_SET`` and ``MIN_LAYERS``. The release history gives the
metal change in full.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Release
     - Change
     - Reason
   * - 1.4
     - ``CONTROL.SECTOR_OFF`` (bits 15:12) in the RTL, taken with the token. ``ID``
       revision 0x03.
     - The metal change of release 1.3 taken into the base, with the crossing rule that
       its spare cells could not hold.
   * - 1.5
     - Clock gates on the partition's mask register, fabric, select stage and peak road
       and count registers. The peak road and count registers lose their load enable.
       ``ID`` stays 0x5443_0328.
     - The power report of release 1.4 (run 23): the seed pipeline's registers were
       clocked in every cycle, 4.85 mW of each partition's 10.56 mW.

The change of release 1.4 adds 20 flip-flops with reset to the top, all in the scan chains: the four
``CONTROL`` bits in the register port, the token's copy of the four bits, and three more
bits in each of the four per-sector copies of ``min_layers`` that replace the single
shared one. The partition, its ports and its pins are unchanged. The merger is release
1.2's again, without the gates on the sectors' valid inputs that release 1.3 added.

The change of release 1.5 keeps every register and its function: a gated stage still
computes the same results in the cycles that the next stage reads, and holds them
otherwise, where the ungated stage took rows that no later stage used. It adds four
clock gates and their enables to each partition and turns 280 flip-flops with a load
enable (``sedfxtp``) into plain scan flip-flops. The top, the partition's ports and its
pins are unchanged. The locked testbench passes unchanged. The mutation test leaves one
new survivor, the mask register gate's test enable stuck at 1, which clocks that register
in every cycle. ``make mask-gate-proof`` proves by k-induction that it changes no
partition output in any cycle, from reset with ``scan_en`` low.
