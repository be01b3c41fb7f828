.. ============================================================================
.. top_west_fifos.rst
.. Top rebuilt with the FIFO macros in the west region
.. ============================================================================

============================
Run: top west FIFOs
============================

The top was rebuilt from its floorplan stage on the netlist of the rerouted
top (RTL of commit 591fe4f, unchanged since) and the tile's run 3 views,
with the floorplan of commit 002716b and the route stages of the commit
that adds this record. The stages ran in the build folder
``build/ffe_top_b`` with ``make top-grt NUM_CORES=7`` up to the clock
stage, then ``NUM_CORES=14``.

Cause
-----

On the rerouted top (runs/top_rerouted.rst) the nine FIFO macros stood in
the south band under columns C3 to C1, three to a column at its quarter
points. Each macro has all 208 signal pins on its west edge on M4, at a
0.096 um pitch, and blocks M1 to M4, so over the macros M6 was the south
band's only horizontal layer. The band also carried the live row and the
cascade eastward, the cascade's rows westward from FIFO1 to FIFO3 and the
432 running-sum bits from C2 to C1. All 331 router markers and the 46 LVS
shorts sat at the pin edges of FIFO2 and FIFO3.

The power grid's cut at the tiles' sum pins had taken the M5 VDD stripes
back to an M6 stripe at least 1 um from the tiles, which left the four rows
under the array without a VDD stripe (30.6% drop).

Fix
---

The macros stand in the west region as three stacks of three, FIFO1
west-most, each facing west into a 54 to 60 um channel of its own FIFO's
logic, over a 43.2 um corridor that leads the eastbound rows into the
south band (specification, section 9.4). The south band now carries only
rows travelling east and the sum. The stripe cut ends at 0.2 um past the
last row beside the array, 1.96 um from the pins.

Two placement faults came to light on the new floorplan and were fixed in
the placement stage. Global placement had left 390 port buffers more than
30 um from their pins (``scan_out[4]``'s 524 um away, -295.8 ps), so every
port buffer goes 4 um inside its pin. Each column foot's configuration
registers and their input cones go to the head of the column, next to the
register file, since ``cfg_step`` at the foot missed by 48.8 ps with 188
ps on one channel wire.

.. table:: Table 1 Top timing by stage, ps

   ==========================================  ========  ========  ========  ========
   Stage                                       Setup SS  TNS SS    Hold SS   Hold FF
   ==========================================  ========  ========  ========  ========
   placement, macros in the south band         -133.0    -16,952   +7.7      \-
   placement, macros west                      -48.8     -1,885    +38.5     \-
   same, registers at column heads             -55.9     -7,933    +38.7     \-
   clock tree, before repair                   -105.0    \-        -25.2     -65.8
   clock tree, repaired                        -40.5     \-        +4.3      +4.2
   global route                                -29.9     \-        -9.6      -5.3
   global route, repaired and routed again     -10.3     \-        +6.5      +4.5
   ==========================================  ========  ========  ========  ========

The first placement row is the rerouted top's. The clock stage balanced
the top's registers and FIFO pins to 383.4 to 420.6 ps at SS with 295
delay buffers, and ``ctrl_clk`` to within 6.9 ps of ``clk`` with 10; its
repair inserted 145 buffers and 1,578 hold buffers. The global route
ended without overflow on any layer (1,245,023 um); repair on its
parasitics inserted 471 buffers for slew and 84 hold buffers.

Global route trials
-------------------

Two trials at the global route failed and were dropped.

On the first placement of this floorplan, repair after the global route
with the resizer's incremental reroute took setup at SS from -33.4 to
-239.4 ps. The incremental reroute is not resistance-aware, and it put
``tap_data``'s channel segments back on M3 and M5: 385 ps on one wire from
``u_tile_15`` to the search controller. The stage now repairs on the first
route's parasitics and then routes the whole design again.

Halving M3 and M5 over the tile array, to push nets that cross it onto M7,
left 86,527 overflows (80,823 on M6) at the tiles' west pin edges, where
the column's own nets reach their pins, and read -122.3 ps before repair.

The remaining slew misses at the global route lie on nets that cross the
array in a channel: ``tap_data`` of the lower tiles to the search
controller (674 ps at a repeater's input against 320), the scan outputs
of C1's top tile to the south edge, and configuration strobes from a
column head to the column's lower tiles.

Power grid
----------

Sign-off's ``ir`` check needs a routed database. The diagnostic route
below (two passes, 24,524 markers) gave one: its final database
(``final.tcl`` with ``FINAL_SOURCE=5_2_route``) was judged by ``signoff run
--only power,ir`` through a copy of the top's configuration that names
that build folder's files. IR passes on both rails, worst 1.30% (9.1 mV)
against 2%, with 382.5 mW in all (342.1 mW of it in the tiles and
macros). The row of ``signoff/pending`` for IR is removed. Before the
route, the revised grid was judged by ``scripts/grid_drop.sh``. It estimates power with
the timer's default activity on placement parasitics at SS and feeds each
rail over its top straps, so it ranks grids rather than standing in for
sign-off's figure on the bump plan. The same estimate on the rerouted top
reproduces the failure that sign-off found there.

.. table:: Table 2 Static drop before routing, grid_drop method

   ================================  =================  =================
   Database                          VDD                VSS
   ================================  =================  =================
   rerouted top, routed (old cut)    32.22% (203.0 mV)  0.74% (4.7 mV)
   revised top, global route         0.71% (4.5 mV)     0.70% (4.4 mV)
   ================================  =================  =================

The script fails on the rerouted top's database (GRID DROP FAIL, VDD) and
passes on the revised one. Each run took about 15 minutes and 6 GB on one
thread.

Detailed route
--------------

The detailed route of the repaired global route, bounded at 24 passes on
14 threads, did not converge. Its first four passes took 29, 28, 12 and 23
minutes at a peak of 35.8 GB, against 21 and 25 minutes for the rerouted
top's first two.

.. table:: Table 3 Router markers by pass

   ====  =============  ================
   Pass  Rerouted top   Revised floorplan
   ====  =============  ================
   0     26,618         53,730
   1     6,687          26,517
   2     5,475          24,524
   3     1,218          13,695
   ====  =============  ================

After the fourth pass the markers were spread over M2 (9,000), M3
(5,900), M4 (6,700) and the cuts between them, mostly end-of-line
keep-outs, shorts and metal spacing, with 36 M1 spacing markers that had
not moved since the second pass. The route was stopped in its fifth pass:
at about 12 to 23 minutes a pass it could not end within the session, and
a route killed before its end writes neither a database nor its markers. A
diagnostic route bounded at two passes, which writes its markers after
each pass, was then started. A first start of it was
killed by the kernel's out-of-memory handler at 33 GB, while two drop
analyses of 6 GB each ran beside it on the 47 GB machine; the second start
had one drop analysis beside it, marked to be killed first.

Marker map
----------

The diagnostic route wrote its markers after its second pass (pass 1,
``scripts/marker_map.py`` on ``route_drc.rpt-1.rpt``). Of the 25,014
markers, 13,885 lie in the north band and 7,770 in the east region, on M2
to M4, mostly end-of-line keep-outs, shorts and metal spacing among the
nets of the slicer, the search controller and the core register file.

.. table:: Table 4 Densest 20 um bins of markers after pass 1

   ===================  ===========  =======  ==========================================
   x (um)               y (um)       Markers  What stands there
   ===================  ===========  =======  ==========================================
   660 to 680           20 to 40     3,219    slicer, beside C0's sum output
   420 to 440           260 to 280   2,921    C1's column head, core register file
   360 to 380           260 to 280   2,534    core register file, search controller
   320 to 340           260 to 280   2,148    C2's column head
   660 to 680           40 to 60     2,042    slicer
   380 to 400           260 to 280   2,010    search controller
   340 to 360           260 to 280   1,878    core register file
   ===================  ===========  =======  ==========================================

The same bins are the densest in the placement: 5 um bins of the global
route's database at 90 to 100% cell area in the north band between x 320
and 460 um and in the east region between x 660 and 710 um, y 15 to 60 um.
The column heads put about 260 cells of each column's configuration
registers and their input cones into the north band at the columns' west
edges, two of them (C2 at 322 um, C1 at 435 um) into its densest part,
and the placement read worse with them (-55.9 ps and -7,933 ps TNS at SS)
than without (-48.8 ps and -1,885 ps). The rerouted top, with the same
north band and east region but no heads, ended its route with no marker
there. The next route therefore leaves the configuration registers at the
column feet, where finding F1 of the floorplan review also puts their
reset, and spreads the slicer's corner before routing.

The layout of the diagnostic route is in ``ffe_top_west_routed.png``
(``flow/ffe_top/image.tcl`` with ``IMAGE_STAGE=5_2_route`` in the build
folder above, reduced to 16 colours), with the FIFO stacks and their
channels at the left.

Not run
-------

The ECO stage, the final database of a converged route, and sign-off's
other layout checks (routing, DRC, LVS, slack, clocks, electrical) have
not run on the revised floorplan. The clock-tree and flat timing scripts
were not run on it either. A placement without the column heads (the
first row of table 1) was taken through its clock stage again (-62.5 ps
at SS, +1.6 ps at FF) and was in its repair on the global route (-31.3 ps
before repair) when the session's runs ended.
