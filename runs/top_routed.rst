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
