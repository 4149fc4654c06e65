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

What is seen at the ports and registers is in the interface specification. The figures
below are calculated from the planned sizes, not measured, and those that rest on the
SRAM's typical-only timing model are marked as estimates. Measured figures are kept with
the runs.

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

The macro's Liberty limits the slew at its address and write-mask pins to 0.04 ns, which no
cell meets. The flow reads a run-time copy of the Liberty without that limit, the
constraints set a maximum transition on those pins instead, and the pins are listed as
macro pins with that reason.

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

Both pins are set by case analysis in each mode's constraints.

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

Floorplan
---------

Partition
~~~~~~~~~

The partition is square at 50% utilization. The plan assumed 14,000 cells of about
10.8 um2 (the sky130hd mix), which gives 151,200 um2 of cells, 302,400 um2 of area and a
side of about 550 um. The first synthesis with 40 seeds and scan counted more (run 1), and
the outline fixed at RTL freeze is 587.52 um square (run 8). Window pins stand on the south
edge and mask, control and candidate pins on the north edge, with clock and scan pins in
the middle of the south edge. The fabric is placed in seed order between the history
(south) and the mask register (north). The partition routes on met1 to met4 with its
supply straps on met4.

Top
~~~

The four partitions stand in one row in sector order, 39.92 um apart (40 um snapped down
to the 0.92 um track pitch), which makes the row 4 x 587.52 + 3 x 39.92 = 2,469.84 um wide
at a pitch of 627.44 um. The top is built in bands, south to north. Each band has a
minimum, and the floorplan script moves every edge up to the next site, row or SRAM edge
position, so that the bands come out slightly larger.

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
       partition, PLL with its halo in the southwest corner, clock mux and root buffer at
       the keep-out's northeast corner
   * - Partitions
     - 587.52 um
     - 587.52 um
     - the four partitions, west link registers in the west column, east link registers in
       the east column
   * - Mask band
     - 300 um
     - 305.50 um
     - the lower row's mask registers, mask reader, port 0 logic and merger
   * - SRAMs
     - 885 um
     - 890 um
     - two rows of four SRAMs, 397.5 um each, with a gap of at least 90 um (95 um placed)
   * - North
     - 120 um
     - 120.98 um
     - the upper row's mask registers, register port, track output registers

The sizes follow from the contents.

* South band: the PLL keep-out is 180 + 2 x 40 = 260 um wide and 160 + 2 x 40 = 240 um
  high, which sets the band's height. Its registers need far less. The partitions start
  on the first row above it, at 242.08 um.
* West column: the keep-out's 260 um and a 40 um channel put partition 0 at 300.84 um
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
  the met5 straps. A 200 um band gave only 294 + 58 = 352 tracks.

The top's own 13,000 cells take about 0.14 mm2 at the same mean area, a few percent of the
free area between macros and partitions, so the bands are sized by macros and wiring and
not by cell area. The top's own logic placed 6,796 cells in run 1 and 9,112 after the
clock tree and hold repair in run 4 (taps, fill and antenna diodes not counted).

The first plan had 550 um partitions, 80 um SRAM column channels and a 60 um row gap, for
a die of about 2.7 x 2.1 mm. Global routing of that floorplan overflowed by 1,745 tracks in
the row gap and at the column mouths, where the register-port read logic and the port 0
nets meet the column channels (run 4). The wider channels and gap below fixed it, and the
floorplan as it stands was reviewed again (see the design review).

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

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Pins
   * - South
     - ``hit_data`` in sector order (bits 64s to 64s + 63 under partition s),
       ``hit_valid``, ``hit_start``, ``scan_in``, and by the PLL ``clk_ref``, ``pll_cfg``
       and ``pll_lock``
   * - West
     - west link, and south of it ``test_clk``, ``test_mode``, ``scan_en`` and ``rst_n``
   * - East
     - east link
   * - North
     - track outputs, register port, ``scan_out``

PLL keep-out
~~~~~~~~~~~~

The PLL (180 x 160 um) sits in the southwest corner by the reference and analog-supply
pads, with a 40 um halo. No cell, no core signal and no core grid lies over the PLL or its
halo, and only the PLL's own nets enter the halo.

Layers
~~~~~~

The partitions use met1 to met4 with supply straps on met4. The top uses met1 to met5,
with its grid on met4 and met5. The top's met5 straps cross the partitions and join their
met4 straps, and top signals cross the partitions and SRAMs on met5 only.

Power
-----

VDD and VSS are fed at the die edge, where the supply pads will connect. The static IR drop
limit of 3% is shared between the levels, because their drops add: at most 2% at the top
and 1% in a partition. At the slow corner's 1.60 V that is 32 mV and 16 mV, 48 mV in all.

The PLL's pair ``vdda_pll`` and ``vssa_pll`` (1.8 V, 2.5 mA) has its own feed points by
the analog-supply pads. Its drop limit of 2% is 36 mV, so the feed may have at most
36 mV / 2.5 mA = 14.4 ohm.

Each SRAM is analyzed at 7.2 mW, which is 4 mA at 1.8 V and 4.5 mA at 1.60 V, so the
analysis covers the required 4 mA per SRAM. The eight SRAMs take 57.6 mW. This current is
an assumed figure and the macro's model is typical-only, so the IR drop near the SRAMs is
an estimate.

Clock tree
----------

The tree is budgeted at the slow corner. The PLL output reaches a partition clock pin in at
most 3.8 ns and the partition's own tree reaches its registers in at most 1.8 ns, which is
5.6 ns. The limit on the insertion from the PLL output is 6.0 ns, so 0.4 ns stays in
reserve. The top's own registers and
the SRAM clock pins are balanced to the partitions' registers, so the top reaches the
partition pins earlier than its own registers by the partitions' insertion. Skew is at
most 0.7 ns over the flat design.

The root stands at the keep-out's northeast corner, at (260, 240) um. The longest branches
run about 2.2 mm east to sector 3's clock pin and about 4.5 mm (Manhattan) to the
northeast corner of the north band. ``FB`` is tapped from a leaf at the west end of the hit port register
row, close to the PLL, and must lie within 250 ps of the mean arrival at the hit port
registers at ss and at ff. The port windows are widened by that amount, as given under
Timing constraints.
