.. ============================================================================
.. first_synthesis.rst
.. Tile size at the first synthesis and the choice of T
.. ============================================================================

=========================
Run: first synthesis
=========================

The tile was synthesized by ``make tile-sizes`` at commit 4d1850d, once for
each allowed tap-group size, with the flow's synthesis settings (SS corner,
LVT and SLVT, ``-noabc``, hierarchical). Each count is the synthesized cell
count of one ``ffe_tile``, clock gates included.

.. table:: Table 1 Tile cells by TAPS_PER_TILE

   ===  ======  ========  =======  ======  ========  =========
   T    Cells   Multiply  Adder    Window  Rotator   Area um2
   ===  ======  ========  =======  ======  ========  =========
   1    22,440  7,842     5,850    2,256   3,946     2,677
   2    31,642  15,951    6,139    2,256   4,159     3,777
   3    41,696  23,058    8,254    2,256   4,409     4,974
   ===  ======  ========  =======  ======  ========  =========

The target is 27,000 placed cells per tile. Synthesized, T = 1 is 4,560
below it and T = 2 is 4,642 above it. Placement adds buffers and repair
cells to both (8 to 24% on this kit), which moves T = 2 further away and
T = 1 closer, so T is set to 1.

The multipliers dominate. Each 6 x 7 product maps to about 320 cells with
``-noabc``. A trial with ABC mapping at T = 3 gave 39,587 cells, 5% fewer,
which does not change the choice.

With T = 1 the block holds 16 taps: four in the cursor cluster and four in
each echo cluster, and the search has 24 slots per cluster row.

Not checked here: timing of the T = 1 tile, which the placement runs give.
