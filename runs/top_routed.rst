.. ============================================================================
.. top_routed.rst
.. First routed top: global and detailed route, final views, shift check
.. ============================================================================

=====================
Run: top routed
=====================

The top of commit 694bd5e's RTL was taken from its clock stage (trial 4 of
the clock-tree record) through global routing, detailed routing, the final
database and the GDS, on the views of the first routed tile, whose LEF is
identical to the signed-off tile's. Timing repair was left out at the top,
and repair_design alone ran after the tree and after global routing.

Global routing ended with overflow after ten rounds, almost all of it on
M6 over the tile array::

    M6   2566966   361359   14.08%   20 / 0 / 128431
    Total                    8.10%   18 / 9 / 133042

The overflow lies in single GCell columns where the capacity is zero, on
nets that cross the array. Its cause has not been found yet. The detailed
router was stopped after its second iteration to bound the run, with
157,324 markers after the first and 8,295 after the second.

.. table:: Table 1 Top timing by stage, ps

   ==========================  ========  ========  ========  ========
   Stage                       Setup SS  Hold SS   Setup FF  Hold FF
   ==========================  ========  ========  ========  ========
   clock tree, before repair   -182.3    -95.3     +100.4    -102.8
   global route                -639.3    -309.2    -416.7    -287.2
   global route, repaired      -358.2    -180.4    -43.0     -199.6
   routed, extracted           -494.1    -238.6    -126.5    -250.1
   ==========================  ========  ========  ========  ========

The worst setup path at global route runs from the core registers in the
north band (clock at 665 ps) to a column foot's step register in the south
band (clock at 371 ps), so the register tree's spread sets most of it.

``scripts/scan_shift.sh top`` on the final netlists passed: chains 0 to 15
hold 2,228 or 2,232 flip-flops through their four tiles, chain 16 holds
3,110 on ``clk`` and chain 17 holds 187 on ``ctrl_clk``, and the eight
reset-synchronizer flip-flops are on no chain.

The full ``signoff run signoff/ffe_top.toml`` was started on this database
and GDS at the end of the session; its results are in signoff/pending as
far as they were reached.

=========================================
Run: top global route on the built tree
=========================================

The top of commit 694bd5e's RTL was rebuilt from its power grid (commit
cd7b8fa: M8 and M9 straps 2.0 um at 6 um, M7 at 5.4 um) through the clock
distribution of trial 5 (runs/top_clock_tree.rst) and global routing, on
the run-1 tile views. Figures are OpenROAD's at the two corners, on
placement estimates and then on global-route parasitics.

.. table:: Table 2 Top timing by stage on the built tree, ps

   ===============================  ========  ========  ========  ========
   Stage                            Setup SS  Hold SS   Setup FF  Hold FF
   ===============================  ========  ========  ========  ========
   clock tree, before repair        -85.4     -52.1     +59.3     -46.7
   clock tree, repaired             -73.7     +10.2     +58.2     +0.5
   global route                     -265.3    -0.3      +10.5     -19.1
   global route, repaired           -210.0    +7.7      +8.4      -20.9
   ===============================  ========  ========  ========  ========

The clock stage's repair inserted 1,998 hold buffers; its last setup miss
is ``dec_valid``, gated by the core reset synchronizer in the south band
across about 350 um to the east edge. With the stock 25% adjustment on M6
the global route overflowed by 131,098 on M6 in the south band, where the
FIFO macros block M1 to M4 under the running sum from C2 to C1 (430 bits),
the sample rows and the FIFO cascade, and it put long segments on M2
(one 480 um net at 947 ps), reading -615 ps of setup. With M6 at full
capacity and M4 at 10% it finished with no overflow on any layer. After
repair, 120 pins stay over the 320 ps slew limit on wires that climb the
column channels, where no buffer can stand (worst 715 ps), and the worst
setup paths run from a tile's ``tap_data`` pins up a channel to the search
controller in the north band.

The detailed route of this database was started and stopped unfinished
at the end of the session, so the top's routed figures in Table 1 and in
signoff/pending are still those of the first routed top.
