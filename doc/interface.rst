Track core interface
====================

The track core takes one crossing of hits every four core cycles, exchanges edge cells
with its two neighbor chips on a 16-bit link per direction, and sends up to four track
words per cycle to the north. A slow asynchronous register port controls it and loads
its mask sets. This document gives what is seen at the ports and in the registers.
How the core computes its result is in the specification, Function.

All synchronous ports run on the core clock (84.8 MHz, period 11.792 ns). The PLL aligns
the core clock at the hit port registers to ``clk_ref``, so every fourth core edge at the
ports falls on a rising edge of the reference. Times below are given from a core edge in
that frame.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 16 5 6 10 26 37

   * - Port
     - Dir
     - Width
     - Edge
     - Timing
     - Function
   * - ``clk_ref``
     - in
     - 1
     - south, by the PLL
     - 21.2 MHz
     - PLL reference.
   * - ``pll_cfg``
     - in
     - 6
     - south, by the PLL
     - static
     - PLL configuration straps, wired to ``u_pll`` only.
   * - ``pll_lock``
     - out
     - 1
     - south, by the PLL
     - asynchronous
     - PLL lock, wired straight from the PLL's ``LOCK`` pin. The core's reset logic takes it
       through a buffer of its own, so the pin drives the port's wire and that buffer only.
   * - ``test_clk``
     - in
     - 1
     - west
     - 20 MHz
     - Scan clock, used when ``test_mode`` is 1.
   * - ``test_mode``
     - in
     - 1
     - west
     - static
     - 1 selects ``test_clk``, bypasses the reset synchronizer and ignores lock.
   * - ``scan_en``
     - in
     - 1
     - west
     - static in each mode
     - Scan shift enable, also the test enable of every clock gate.
   * - ``rst_n``
     - in
     - 1
     - west
     - asynchronous
     - Reset, active low.
   * - ``hit_data``
     - in
     - 256
     - south, sector order
     - changes 0 to 4.7 ns after a core edge
     - One hit quarter. Bit 64s + 32m + c is sector s, layer 2k + m, cell c in quarter k.
   * - ``hit_valid``
     - in
     - 1
     - south
     - as ``hit_data``
     - Quarter valid. With ``hit_valid`` low the quarter's ``hit_data`` is taken as all
       zero, and the link words of that quarter are used as received.
   * - ``hit_start``
     - in
     - 1
     - south
     - as ``hit_data``
     - Marks quarter 0. It is ignored while ``hit_valid`` is low.
   * - ``west_rx_data``
     - in
     - 16
     - west
     - changes 0 to 6.4 ns after a core edge
     - Link word from the western neighbor.
   * - ``east_rx_data``
     - in
     - 16
     - east
     - as ``west_rx_data``
     - Link word from the eastern neighbor.
   * - ``west_tx_data``
     - out
     - 16
     - west
     - changes 0 to 5.392 ns after a core edge
     - Link word to the western neighbor.
   * - ``east_tx_data``
     - out
     - 16
     - east
     - as ``west_tx_data``
     - Link word to the eastern neighbor.
   * - ``trk_data``
     - out
     - 64
     - north
     - changes 0 to 6.492 ns after a core edge
     - Four track word lanes, lane n in bits 16n + 15 to 16n.
   * - ``trk_valid``
     - out
     - 4
     - north
     - as ``trk_data``
     - Lane valid.
   * - ``trk_start``
     - out
     - 1
     - north
     - as ``trk_data``
     - First output cycle of every evaluated crossing.
   * - ``reg_req``
     - in
     - 1
     - north
     - asynchronous
     - Four-phase request.
   * - ``reg_write``
     - in
     - 1
     - north
     - held with ``reg_req``
     - 1 for a write.
   * - ``reg_addr``
     - in
     - 16
     - north
     - held with ``reg_req``
     - Word address.
   * - ``reg_wdata``
     - in
     - 32
     - north
     - held with ``reg_req``
     - Write data.
   * - ``reg_ack``
     - out
     - 1
     - north
     - registered
     - Four-phase acknowledge.
   * - ``reg_rdata``
     - out
     - 32
     - north
     - registered, valid while ``reg_ack`` is high
     - Read data. It is not reset.
   * - ``scan_in``
     - in
     - 8
     - south
     - shift mode, see Scan ports
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 8
     - north
     - shift mode, see Scan ports
     - Scan chain outputs.

Port timing is that of the specification's targets. Inputs may change from 0 ns to the
stated delay after a core edge and are captured at the next core edge. An output changes
no earlier than the core edge and is valid 6.4 ns (links) or 5.3 ns (track words) before
the next one, which gives the windows in the table. The module header lists the ports in
the order of this table.

Hit input and framing
---------------------

A crossing is four quarters on four consecutive cycles, quarter 0 first with
``hit_start``. Quarter k holds layers 2k and 2k + 1 of all four sectors, so each sector's
64 bits of a quarter stand together on the south edge under its partition. For example,
sector 2, layer 5, cell 9 arrives in quarter 2 at bit 64 x 2 + 32 x 1 + 9 = 169.

The core keeps a phase counter on the quarters in its hit port registers. After reset, and
after a write of 1 to ``CONTROL.RESYNC``, the core is unaligned. The first quarter captured
with ``hit_start`` and ``hit_valid`` both 1 is taken as quarter 0, and the phase then runs
0, 1, 2, 3, 0 freely (``STATUS.ALIGNED`` is 1). While aligned, ``hit_start`` with
``hit_valid`` in phase 0 is expected, and in phases 1 to 3 it increments ``FRAME_ERRORS``
and is otherwise ignored. Framing runs whatever the value of ``CONTROL.ENABLE``.

A crossing is evaluated when it gets a token. The token is issued at the edge that
captures phase 3 (E0) while the core is aligned and ``CONTROL.ENABLE`` is 1. Every
evaluated crossing gives exactly four output cycles, the first with ``trk_start``, also
when it holds no track and also when some of its quarters were not valid. A crossing
without a token gives no output cycles. Tokens are at least four cycles apart, so output
cycles of two crossings never overlap.

Neighbor links
--------------

Each link carries one word per cycle. Link word k belongs to quarter k and holds layer 2k
in bits 7:0 and layer 2k + 1 in bits 15:8.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Port
     - Contents of bit i (i = 0 to 7 in each byte)
     - Use
   * - ``west_tx_data``
     - our sector 0, cell i
     - the western neighbor's window cells 40 to 47 of its sector 3
   * - ``east_tx_data``
     - our sector 3, cell 24 + i
     - the eastern neighbor's window cells 0 to 7 of its sector 0
   * - ``west_rx_data``
     - the western neighbor's sector 3, cell 24 + i
     - our sector 0, window cell i
   * - ``east_rx_data``
     - the eastern neighbor's sector 0, cell i
     - our sector 3, window cell 40 + i

The transmit registers load one edge after the hit port registers, so the quarter captured
at edge t is on the transmit ports after edge t + 1. They run whenever the core is out of
reset, aligned or not and enabled or not, and a quarter with ``hit_valid`` low sends zeros.
The receive registers capture every edge, and the word captured at edge t belongs to the
quarter that the hit port registers captured at edge t - 2. All chips share the reference,
so this holds without framing. A testbench that plays both neighbors presents the link
word of quarter k so that it is captured at edge n + k + 2, where quarter 0 is captured at
edge n.

Track output
------------

An evaluated crossing has four output cycles. In output cycle k the core takes candidate k
of each sector and packs the valid ones into lanes 0 upward in sector order, so
``trk_valid`` is always 0, 0b0001, 0b0011, 0b0111 or 0b1111. Empty lanes carry zeros.
Outside the output cycles ``trk_valid``, ``trk_data`` and ``trk_start`` are 0.

.. list-table:: Track word
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 15:14
     - sector
     - 0 (west) to 3 (east)
   * - 13:8
     - seed
     - seed index 0 to SEEDS - 1
   * - 7:5
     - road
     - r = 2t + q for momentum threshold t and charge q
   * - 4:1
     - count
     - hit layers, 0 to 8
   * - 0
     - overflow
     - the sector had more than four candidates in this crossing

For example, a track in sector 2 at seed 17, road 5, with 7 hit layers and no overflow is
encoded as (2 << 14) + (17 << 8) + (5 << 5) + (7 << 1) = 0x91AE. If in one crossing
sector 0 has one candidate, sector 1 none, sector 2 two and sector 3 one, the four output
cycles are as follows.

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Cycle
     - ``trk_start``
     - ``trk_valid``
     - Lanes
   * - 0
     - 1
     - 0b0111
     - sector 0 word 0, sector 2 word 0, sector 3 word 0
   * - 1
     - 0
     - 0b0001
     - sector 2 word 1
   * - 2
     - 0
     - 0
     -
   * - 3
     - 0
     - 0
     -

Timing of one crossing
----------------------

Take quarter 0 captured at edge n. E0 is edge n + 3. The table gives what happens at each
edge and what is on the ports after it. The next crossing's quarter 0 is captured at
n + 4, and its row follows the same pattern four edges later.

.. list-table::
   :header-rows: 1
   :widths: 12 10 38 40

   * - Edge
     - Name
     - Ports
     - Inside
   * - n
     -
     - quarter 0 captured (``hit_start``)
     -
   * - n + 1
     -
     - quarter 1 captured, link word 0 on the transmit ports
     -
   * - n + 2
     -
     - quarter 2 captured, link word 1 sent, received link word 0 captured
     -
   * - n + 3
     - E0
     - quarter 3 captured, link word 2 sent, received word 1 captured
     - token issued, ``ACTIVE_SET``, ``MIN_LAYERS`` and ``SECTOR_OFF`` sampled, window layer pair 0
   * - n + 4
     - E1
     - link word 3 sent, received word 2 captured
     - mask row 0 address, window pair 1
   * - n + 5
     - E2
     - received word 3 captured
     - SRAM reads row 0, window pair 2
   * - n + 6
     - E3
     -
     - window pair 3, row 0 in the top's mask register
   * - n + 7
     - E4
     -
     - window enters the history, row 0 in the partition's mask register
   * - n + 8 to n + 12
     - E5 to E9
     -
     - layer counts (rows 0 to 3) and best road per seed
   * - n + 13
     - E10
     -
     - peak test registered
   * - n + 14
     - E11
     -
     - candidate 0 in the partition's output register
   * - n + 15
     - E12
     - output cycle 0, ``trk_start`` = 1
     -
   * - n + 16 to n + 18
     - E13 to E15
     - output cycles 1 to 3
     -

The last track word is on the ports after edge n + 18, 15 cycles after the last quarter.

Register port
-------------

The port is a four-phase handshake that needs no common clock.

.. list-table::
   :header-rows: 1
   :widths: 8 12 50 30

   * - Step
     - Side
     - Action
     - Bound
   * - 1
     - master
     - sets ``reg_addr``, ``reg_write`` and ``reg_wdata``
     - before step 2
   * - 2
     - master
     - raises ``reg_req`` and holds it and the bundle
     -
   * - 3
     - core
     - performs the access, loads ``reg_rdata`` on a read, then raises ``reg_ack``
     - at most 11 core cycles after step 2
   * - 4
     - master
     - sees ``reg_ack`` high, takes ``reg_rdata`` and drops ``reg_req``
     -
   * - 5
     - core
     - drops ``reg_ack``
     - at most 4 core cycles after step 4
   * - 6
     - master
     - keeps ``reg_req`` low and the bundle unchanged for 16 core cycles, then waits for
       ``reg_ack`` low
     - at least 16 core cycles (189 ns) after step 4

Cycles here are those of the clock that the core runs on, which is ``test_clk`` in test
mode. The 189 ns of step 6 holds in func only.

The core passes ``reg_req`` through a two-flip-flop synchronizer, so it sees a change
within three core edges. It takes the bundle once the synchronized request is high and the
port is idle, finishes the access and raises ``reg_ack`` within 8 core cycles of that,
including a mask write held for one cycle. It drops ``reg_ack`` at the edge after the
synchronized request is seen low. ``reg_rdata`` is loaded no later than the edge before
``reg_ack`` rises, and it changes only on a later read. A write leaves it unchanged.

Step 6 is needed because of resets. A request whose ``reg_req`` is still high when a reset
ends is executed again. If the master drops ``reg_req`` just then, the repeated access can
still raise ``reg_ack`` up to 12 core cycles later (3 to synchronize, 8 for the access, 1
to drop the acknowledge). A master that started the next request earlier could take that
acknowledge for its own and lose the request. After 16 cycles ``reg_ack`` is low unless a
new request raises it.

Register map
------------

Addresses are word addresses. Every access is acknowledged.

.. list-table::
   :header-rows: 1
   :widths: 18 18 22 20 22

   * - Address
     - Name
     - Access
     - Reset value
     - Contents
   * - 0x0000
     - ``ID``
     - read only
     - 0x5443_03xx
     - identification
   * - 0x0001
     - ``CONTROL``
     - read, write
     - 0x0000_0800
     - enable, resynchronization, mask set, minimum layers, sectors switched off
   * - 0x0002
     - ``STATUS``
     - read only
     - 0x0000_0000
     - framing state
   * - 0x0003
     - ``FRAME_ERRORS``
     - read, write clears
     - 0
     - misplaced ``hit_start``
   * - 0x0004
     - ``OVERFLOWS``
     - read, write clears
     - 0
     - sectors that overflowed
   * - 0x0005
     - ``CROSSINGS``
     - read, write clears
     - 0
     - tokens issued
   * - 0x1000 to 0x17FF
     - ``MASK``
     - read, write
     - not reset
     - mask memory words
   * - all others
     -
     - reads 0, writes ignored
     -
     -

Writes to ``ID`` and ``STATUS`` are ignored. A write to a counter clears it whatever the
write data. Unlisted bits read 0 and ignore writes.

.. list-table:: ``ID``
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Value
   * - 31:16
     - design
     - 0x5443
   * - 15:8
     - revision
     - 0x03 (release 1.4), 0x02 (release 1.3), 0x01 (releases 1.0 to 1.2)
   * - 7:0
     - seeds
     - SEEDS of this build (0x28 for 40 seeds, so ``ID`` reads 0x5443_0328)

.. list-table:: ``CONTROL``
   :header-rows: 1
   :widths: 10 18 12 60

   * - Bits
     - Field
     - Reset
     - Function
   * - 0
     - ``ENABLE``
     - 0
     - 1 lets aligned crossings get tokens.
   * - 1
     - ``RESYNC``
     - 0
     - Writing 1 makes the core unaligned. It reads 0.
   * - 7:2
     - ``ACTIVE_SET``
     - 0
     - Mask set (0 to 63) used by crossings whose token is issued from now on.
   * - 11:8
     - ``MIN_LAYERS``
     - 8
     - Minimum count of hit layers for a road to pass.
   * - 15:12
     - ``SECTOR_OFF``
     - 0
     - Bit s set: sector s offers no candidates to the merger (from release 1.3).

A write to ``CONTROL`` replaces ``ENABLE``, ``ACTIVE_SET``, ``MIN_LAYERS`` and
``SECTOR_OFF`` with the write data and, if bit 1 is set, also resynchronizes. A value of ``MIN_LAYERS`` from 9 to
15 lets no road pass. With 0 every road passes, but a seed whose best count is 0 is never a
candidate.

.. list-table:: ``STATUS``
   :header-rows: 1
   :widths: 10 18 72

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``ALIGNED``
     - 1 while the phase counter runs, from the first quarter 0 after reset or
       resynchronization.

.. list-table:: Counters
   :header-rows: 1
   :widths: 18 8 32 22 20

   * - Register
     - Bits
     - Counts
     - Counts at
     - At the limit
   * - ``FRAME_ERRORS``
     - 7:0
     - ``hit_start`` with ``hit_valid`` in phases 1 to 3 while aligned
     - the edge after the one that captures the start
     - stays at 255
   * - ``OVERFLOWS``
     - 7:0
     - sectors with more than four candidates, once per sector and crossing
     - E13 of the crossing (output cycle 1)
     - stays at 255
   * - ``CROSSINGS``
     - 31:0
     - tokens issued
     - E1 of the crossing
     - wraps from 0xFFFF_FFFF to 0

Up to four sectors can overflow in one crossing, and ``OVERFLOWS`` then rises by that
number, stopping at 255.

With a bit of ``SECTOR_OFF`` set, none of that sector's track words leaves. The other
sectors' words pack into lanes 0 upward as if the sector had no candidates, and the
sector's overflow is not counted in ``OVERFLOWS``. With all four bits 0 the core behaves as
release 1.2, whose ``CONTROL`` reads 0 in bits 15:12 and ignores them.

Each crossing takes ``SECTOR_OFF`` with its token, as it takes ``ACTIVE_SET`` and
``MIN_LAYERS``: all four output cycles and the crossing's count in ``OVERFLOWS`` use the
value that ``CONTROL`` holds just before the token edge E0, so a crossing is never split.
Inside the core a switched-off sector gets a minimum count of 15 for the crossing, which
no road reaches, so it finds no candidate. The register port is asynchronous, so software
cannot choose the crossing, and the setting is meant for a sector that stays noisy or dead
for many crossings. A switched-off sector's hits still reach its neighbors' windows as
shared edge cells, so a sector with noisy cells near its edges can still raise tracks in
the sectors beside it; masks without those roads are the remedy there. The table of
requests that meet gives the outcome for each landing edge.

Release 1.3 made the setting in metal, with spare cells that could hold no copy for the
crossing in flight. There ``SECTOR_OFF`` acted in each output cycle: output cycle k, on
the ports after edge E12 + k, left out the sectors whose bits ``CONTROL`` held before that
edge, and ``OVERFLOWS`` counted with the value of output cycle 0. A write landing while a
crossing's words left split that crossing.

Mask memory
-----------

The mask memory holds 64 sets of eight roads. A road is 128 bits, in which bit 16l + o
marks offset o (0 to 15) of layer l as part of the road. Set s is stored as four 256-bit
rows at SRAM address 4s + j (j = 0 to 3). Row j holds road 2j in bits 127:0 and road
2j + 1 in bits 255:128, and SRAM m holds row bits 32m + 31 to 32m. The register address of
the word of SRAM m in row j of set s is 0x1000 + (s << 5) + (j << 3) + m. A read returns
that word and a write replaces it whole.

For example, offset 5 of layer 2 in road 5 of set 3 is row 2, row bit 128 + 16 x 2 + 5 =
165, which is bit 5 of SRAM 5 at SRAM address 14. Its register address is 0x1075, and a
mask with only this bit set reads 0x0000_0020 there.

Scan ports
----------

In shift mode (``test_mode`` and ``scan_en`` at 1) ``test_clk`` runs at 20 MHz and the
eight chains shift. A tester may change ``scan_in`` anywhere from 0 to 20 ns after a rising
edge of ``test_clk`` at its pin, because every chain starts with a register clocked on the
falling edge. ``scan_out`` changes after the clock tree's insertion delay and the last
register's clock-to-output delay, and is strobed in the last 20 ns of the period. In
functional mode ``scan_out`` carries the last register of each chain and has no meaning.

Reset at the ports
------------------

``rst_n`` is asynchronous and active low, and must stay low for at least two reference
periods (94.3 ns). The core is also held in reset while the PLL is not locked, except in
test mode. Reset takes effect at once and ends two core edges after ``rst_n`` (and lock)
are high. While the core is in reset, ``reg_ack``, ``trk_valid``, ``trk_data``,
``trk_start``, ``west_tx_data`` and ``east_tx_data`` are 0, the core captures no
request, hits or link words, and ``reg_rdata`` keeps its value. After reset ``CONTROL``,
``STATUS`` and the counters hold their reset values, the core is unaligned, and the mask
memory keeps its contents, except as stated for a write in progress below. A quarter or
request that arrives at the first edge after reset ends is handled normally.

Where requests meet
-------------------

The table gives the outcome wherever two requests meet on one address or resource. Where
it says the order is free, the testbench must accept either outcome and nothing else.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Register write to the mask word that the stream reads at the same SRAM edge
     - The write is held one cycle and performed at the next edge. The stream read gets
       the old word, and the next read of that row (the next crossing) gets the new one.
       Other words and SRAMs are not affected, and the acknowledge comes one cycle later.
   * - Register write into the active set at any other time
     - A stream read after the write's SRAM edge gets the new word. Which crossing that is
       cannot be chosen through the asynchronous port, so the order is free, and a
       crossing can see some words of the set old and some new. Software writes an idle
       set and then selects it with ``ACTIVE_SET``.
   * - Register read of a mask word that the stream reads at the same edge
     - Both reads return the stored word.
   * - ``CONTROL`` written during a crossing
     - Each crossing uses the ``ACTIVE_SET``, ``MIN_LAYERS`` and ``SECTOR_OFF`` held by
       ``CONTROL`` just before its token edge E0, never a mix. This holds for all four
       output cycles and for the crossing's count in ``OVERFLOWS``. The write lands at one
       core edge that the port does not fix, so the order against a crossing in flight is
       free. The table below gives the result for each landing edge.
   * - ``RESYNC`` written during traffic
     - The core becomes unaligned at the edge where the write lands. A crossing whose
       token was issued at or before that edge completes with its four output cycles. A
       crossing in progress without a token gets none. The next quarter captured with
       ``hit_start`` and ``hit_valid`` aligns the core, and its crossing is evaluated with
       the older history cleared. A ``hit_start`` captured at the landing edge itself does
       not align, so tokens stay at least four edges apart. If the core was aligned and
       that start falls in phase 1 to 3, it is counted in ``FRAME_ERRORS``.
   * - ``ENABLE`` written 0 during traffic
     - Tokens stop after the landing edge: a token due at the landing edge itself is still
       issued, as ``CONTROL`` held 1 just before it. Crossings with a token complete. The
       first token after ``ENABLE`` returns to 1 clears the older history.
   * - Register request across a reset
     - A request raised before or during reset and still high when reset ends is executed
       after reset, again if it had been performed. Writes repeat to the same value, a
       repeated ``RESYNC`` or counter clear leaves the same state, and reads have no side
       effect. A reset while ``reg_ack`` is high drops ``reg_ack`` with ``reg_req`` still
       high, and a master that has seen the acknowledge keeps its ``reg_rdata``.
   * - Reset during a register write to the mask memory
     - Only the word being written may be left undefined. No other word changes. The
       request is still high, so it is repeated after reset and writes the word again.
   * - Access to an undefined address
     - Acknowledged like any access. A read returns 0 and a write changes nothing.
   * - More than four candidates in a sector
     - The first four in seed order are sent, all four with overflow set, and the rest are
       dropped. ``OVERFLOWS`` counts the sector once for the crossing. Other sectors'
       words are not marked.
   * - Counter at its limit
     - ``FRAME_ERRORS`` and ``OVERFLOWS`` stay at 255. ``CROSSINGS`` wraps to 0.
   * - Counter written in the cycle of an increment
     - The write wins and the counter becomes 0. The increment is lost, and later ones
       count.
   * - Counter read while it increments
     - The read returns the value at one core edge of the access, before or after the
       increment (order free).
   * - ``hit_start`` in phase 1, 2 or 3 while aligned
     - Counted in ``FRAME_ERRORS``. Framing, tokens and the crossing in progress go on
       unchanged.

``CONTROL`` written during a crossing, with the write landing at edge E0 + d of a
crossing c. Tokens follow every four edges, so crossing c + 1 has its token at E0 + 4 and
c + 4 at E0 + 16. The four output cycles of crossing c are on the ports after edges E12 to
E15. A write is used by the first crossing whose token edge comes after the landing edge.
The last column gives release 1.3's outcome for ``SECTOR_OFF``, where it differs.

.. list-table::
   :header-rows: 1
   :widths: 16 20 24 40

   * - Write lands at
     - Crossing c uses
     - First crossing with the new value
     - Release 1.3, ``SECTOR_OFF``
   * - E0 - 3 to E0 - 1
     - new value
     - c
     - same
   * - E0
     - old value
     - c + 1
     - c uses the new value in all output cycles and in ``OVERFLOWS``
   * - E0 + 1 to E0 + 3
     - old value
     - c + 1
     - as for E0
   * - E0 + 4 (token of c + 1)
     - old value
     - c + 2
     - c and c + 1 use the new value
   * - E0 + 12 (output cycle 0 of c)
     - old value
     - c + 4
     - c: output cycles 1 to 3 with the new value, ``OVERFLOWS`` with the old
   * - E0 + 13 (output cycle 1)
     - old value
     - c + 4
     - c: output cycles 2 and 3 with the new value
   * - E0 + 14 (output cycle 2)
     - old value
     - c + 4
     - c: output cycle 3 with the new value
   * - E0 + 15 (output cycle 3)
     - old value
     - c + 4
     - c unchanged, c + 1 new from its first output cycle

Partition ports
---------------

Each ``sector_finder`` instance sees only the top. Every output comes straight from a
partition register. Every input is taken into one, except ``win_load``, which enables the
history clock gate. ``mask_first`` also enables the mask register's clock gate. Delays are
those of the partition's constraints, against the mean clock arrival at the partition's
port registers.

.. list-table::
   :header-rows: 1
   :widths: 16 5 6 10 25 38

   * - Port
     - Dir
     - Width
     - Edge
     - Timing
     - Function
   * - ``clk``
     - in
     - 1
     - south, middle
     -
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - south, middle
     - asynchronous assertion
     - Core reset, already synchronized.
   * - ``scan_en``
     - in
     - 1
     - south, middle
     - static in each mode
     - Clock gate test enable and scan shift enable.
   * - ``scan_in``
     - in
     - 2
     - south, middle
     - 20 ns in shift mode
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 2
     - south, middle
     - 20 ns in shift mode
     - Scan chain outputs.
   * - ``win_load``
     - in
     - 1
     - south
     - input 6.2 ns
     - High in the cycle before E4. Enables the history load at E4.
   * - ``win_first``
     - in
     - 1
     - south
     - input 6.2 ns
     - With ``win_load``, loads zeros into the three older crossings.
   * - ``win_hits``
     - in
     - 384
     - south
     - input 6.2 ns
     - Window, bit 48l + w for layer l and window cell w.
   * - ``mask_first``
     - in
     - 1
     - north
     - input 8.2 ns
     - High in the cycle before E4, with row 0 on ``mask_row``.
   * - ``mask_row``
     - in
     - 256
     - north
     - input 8.2 ns
     - One mask row per cycle, rows 0 to 3 taken at E4 to E7.
   * - ``min_layers``
     - in
     - 4
     - north
     - input 6.2 ns
     - Valid in the cycle before E5 and registered at E5. Each partition has its own copy,
       15 for a sector that ``SECTOR_OFF`` switches off for the crossing.
   * - ``cand_valid``
     - out
     - 1
     - north
     - output 6.2 ns
     - Candidate k of the crossing after E11 + k.
   * - ``cand_seed``
     - out
     - 6
     - north
     - output 6.2 ns
     - Seed index.
   * - ``cand_road``
     - out
     - 3
     - north
     - output 6.2 ns
     - Best road.
   * - ``cand_count``
     - out
     - 4
     - north
     - output 6.2 ns
     - Count of the best road.
   * - ``cand_overflow``
     - out
     - 1
     - north
     - output 6.2 ns
     - More than four candidates in this crossing.

Window cell w of sector s is cell w + 24 of sector s - 1 for w below 8, own cell w - 8 for
w from 8 to 39, and cell w - 40 of sector s + 1 from 40 up. Sector 0 takes its cells 0 to
7 from ``west_rx_data`` and sector 3 its cells 40 to 47 from ``east_rx_data``. For example,
``win_hits`` bit 48 x 3 + 20 of sector 1 is layer 3, own cell 12.

Hand-off views
--------------

``make track_core`` writes the top's views into ``build/track_core/views``, and ``make
sector_finder`` the partition's into ``build/sector_finder/views``. Every timing view and
every SPEF is written in a session with only its own corner loaded, because with several
corners loaded the fast view gets the slow corner's clock-to-output and hides hold misses.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Contents
   * - ``track_core.gds``, ``track_core.v``
     - Layout with the partitions' GDS inside it (the PLL is an abstract), and the final netlist.
   * - ``track_core.lef``
     - Abstract with the pins and every routing layer blocked.
   * - ``track_core_MODE_CORNER.lib``
     - Timing view of mode ``func`` or ``shift`` at ss, tt and ff, from constraints without
       driving cells.
   * - ``track_core_CORNER.spef``
     - Parasitics of the top's own nets at ss, tt and ff, extracted from the final DEF as
       the sign-off extracts them. The timing views are timed on them and on the
       partition's, with the partitions inside.
   * - ``track_core_func.sdc``, ``track_core_shift.sdc``
     - Each mode's constraints as the layout resolves them, with every port delay's
       reference register written out.
   * - ``track_core_feedback.txt``
     - Per corner, the mean, early and late clock arrival at ``u_pll/FB`` from the PLL
       output (``func``) and at the shift budgets' reference register (``shift``), the
       mean over the registers of both levels.
   * - ``track_core_port_clocks.txt``
     - Per mode, corner, port and edge, the clock arrival that the port's arcs fold in:
       the early arrival at the capturing register of an input, the late arrival at the
       launching register of an output.
   * - ``clock_pll/``
     - The PLL's abstract, timing views and model.

Every timing view is applied with the clock arrival that ``track_core_feedback.txt``
gives for its corner and mode: in ``func`` the arrival at ``u_pll/FB`` from the PLL output,
and in ``shift`` the arrival at the shift budgets' reference register, each as a mean with
its early and late values. A timing view can only count from a clock pin, and the PLL has
no arc from ``REF`` to ``CLK``, so every arc of the ``func`` view counts from the core
clock's edge at the PLL output and names ``clk_ref`` as its clock pin. On silicon the PLL
puts that edge ahead of the reference edge by the arrival at ``u_pll/FB``.

* Give the view's clock pin an ideal edge, the clock's period (11.792 ns for ``clk_ref`` in
  ``func``, 50 ns for ``test_clk`` in ``shift``) and a source latency of minus the mean
  arrival of the same corner (for example, -3.718 ns at ss in ``func`` for the release 1.2
  layout, run 20), and mark every port delay as including that latency
  (``-source_latency_included``), because the port budgets already count from the
  registers' mean clock arrival, which the PLL aligns to the reference.
* The block's sign-off counts each budget from the reference register's late arrival on
  setup paths and its early arrival on hold paths. Every port delay that names a reference
  register therefore moves by half the early-to-late spread (0.186 ns at ss in ``func`` for
  the release 1.2 layout, run 20): input maximum delays and output minimum delays move
  later, and input minimum delays and output maximum delays move earlier.
* The view's setup and hold arcs carry the block's derates, but its clock-to-output arcs
  are nominal, so the chip applies the derates (0.95 early, 1.05 late) to delays and not to
  timing checks.

The timing views hold no timing exceptions. The register port's maximum delays and the
false hold paths of the asynchronous ports must be taken from the constraints at the chip
level. A maximum delay with ``-ignore_clock_latency`` moves, port by port and edge by edge,
by the clock arrival that ``track_core_port_clocks.txt`` gives, because the view folds the
clock insertion of the port's own register into its arcs: from an input the bound becomes
the maximum delay minus that arrival, and to an output the maximum delay plus it (at ss in
``func`` for the release 1.2 layout, run 20, 11.792 ns minus 3.732 ns for ``reg_wdata[1]``). The project's view
check (``make view-check``) applies the views this way at ss, tt and ff and compares the
setup and hold slack of every port with flat timing of the same corner.
