Run 1: first synthesis and placement, and the choice of SEEDS
=============================================================

The whole design was synthesized and placed at its planned size, with the partition at 32
seeds, and the partition again at 40 and 48 seeds, each from the same commit with only
``SEEDS`` changed. Placement here is global placement, resizing and legalization at the
slow corner with ideal clocks and placement parasitics; the top used a stand-in partition
abstract of the planned 550 um side. Placed cells are the DEF's components without taps,
fill and macros (port buffers included).

.. list-table::
   :header-rows: 1

   * - Level
     - SEEDS
     - Synthesized cells
     - Synthesized area (um2)
     - Die (um)
     - Placed cells
     - Setup WNS, ss (ns)
     - Hold WNS, ff (ns)
   * - sector_finder
     - 32
     - 12,869
     - 126,419
     - 533.12 square
     - 14,394
     - +1.417
     - -0.234
   * - sector_finder
     - 40
     - 14,089
     - 137,573
     - 554.88 square
     - 15,778
     - +1.308
     - -0.272
   * - sector_finder
     - 48
     - 14,799
     - 146,656
     - 573.92 square
     - 16,406
     - +2.104
     - -0.297
   * - track_core (own cells)
     - any
     - 3,488
     - 
     - 2700.20 x 2075.36
     - 6,796
     - +0.936
     - -0.230

Hold is not repaired before the clock tree, so the negative hold figures are expected here.

Whole design as placed, four partitions and the top's own cells:

.. list-table::
   :header-rows: 1

   * - SEEDS
     - Placed cells
     - Against 69,000
   * - 32
     - 64,372
     - -4,628
   * - 40
     - 69,908
     - +908
   * - 48
     - 72,420
     - +3,420

We set ``SEEDS`` to 40. At 48 seeds the even-layer roads of neighboring seed pairs coincide,
synthesis shares their AND-OR terms, and the count grows less than in proportion.

The top's own logic is far below the planned 13,000 cells: 3,488 synthesized and 6,796
placed. It is mostly registers (2,516 of the synthesized cells): hit port, delay and window
registers, mask registers and the register port. The plan's estimate has no further
function behind it, so nothing was added. The difference is reported here and in the
README, and the partitions' share of the total is correspondingly larger.
