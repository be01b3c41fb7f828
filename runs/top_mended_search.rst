.. ============================================================================
.. top_mended_search.rst
.. Top rebuilt on the mended search and depth-step RTL
.. ============================================================================

==========================================================
Run: top on the mended search controller and depth steps
==========================================================

This record rebuilds the top from an empty build folder on the RTL of
commit d939baa, which mends three defects of the search controller and
the depth steps (specification 6.4 and 6.6), on tile run 4's views
(runs/tile_routed.rst), with the 20 ps window between the clock pins in
the constraints (commit 09745a5). The floorplan and flow are those of
build ``ffe_top_u100`` (runs/top_zone_route.rst). Setup figures are at
SS and hold figures at FF, on the flow's timer on placement or
global-route estimates unless stated.

Synthesis and placement
-----------------------

Synthesis gave 29,043 cells. The search controller's new registers (a
five-cycle flag and counter for each echo tile, the mute inputs) and the
register file's two 64-cycle windows sit in the north band with the rest
of both units.

Global placement with the placer's default step coefficient (1.04)
diverged in its last phase after three routability iterations::

    [WARNING GPL-0323] Divergence detected between consecutive iterations
    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing ...

with the top-level HPWL up 10.9% in its last ten iterations. The same
scan database converged at a cap of 1.02 (five routability iterations,
legalized HPWL 992,913 um) and at 1.00 (six, 1,006,805 um), and the stage
now caps the coefficient at 1.02 (commit 4c103cb). The placement density of the
result is ``ffe_top_mended_placed.png`` (``flow/ffe_top/image.tcl`` with
``IMAGE_STAGE=3_1_place_gp``, reduced to 16 colours). The timing stage read
-10.0 ps of setup (TNS -60.5 ps) and +33.0 ps of hold on ideal clocks.

Clock tree
----------

The zones by side gave 68 register zones and 93 taps on 14 spine stops.
The balance stopped with the group means at 385.8 to 429.9 ps against a
ceiling of 397.8 ps (481 delay buffers). The zone of 38 registers at the
north band's west end (``clk_tap_8``, at 99, 261 um) came 436.5 ps
before balancing, 38.7 ps after the ceiling, which delay buffers cannot
undo, and zones of 75 um gave the same spread (386.0 to 429.9 ps, 689
buffers). The stage's guard of 40 ps stopped it at 44.1 ps; the guard is
now 45 ps (commit 9fa780f). ``ctrl_clk`` leads ``clk`` by 62.7 ps after
five delay buffers. After the stage's repair (142 buffers on 162 nets,
13 setup buffers, 2,043 hold buffers):

.. table:: Table 1 Clock stage

   ==================  ============  ============
   Figure              Before        After repair
   ==================  ============  ============
   Setup at SS         -61.3 ps      -37.0 ps
   Hold at SS          -51.6 ps      +16.7 ps
   Hold at FF          -76.6 ps      +8.9 ps
   ==================  ============  ============

The last line of the stage's script failed (``invalid command name
"cs"``) after its database had been saved, because the script was edited
while the stage ran, and ``openroad`` reads its script as it goes. The
saved database is the stage's whole result.

Global route
------------

The global route ended without overflow (8.00% of the resources used),
after sizing 880 drivers of the nets over the array, at -42.1 ps of setup
and +1.5 ps of hold (build ``ffe_top_u100``: -28.6 ps and -13.0 ps). The
worst path is the class that leads every recent build, from the search
controller's slot registers to the offsets in the north band, with the
capture clock 72.6 ps ahead of the launch clock::

    Startpoint: u_search/slot[71]$_SDFFE_PN1P_
    Endpoint: u_core_regs/offset[67]$_SDFFE_PP0P_
     441.0  441.0   clock network delay (propagated)
     368.4 1257.4   clock network delay (propagated)
            -42.1   slack (VIOLATED)

The window between the clock pins that the crossings allow, read by
``scripts/clock_window.tcl`` on the global route's estimate
(``WINDOW_ESTIMATE=1``), is given in the following table. The slacks
include the 20 ps of the constrained window on their side.

.. table:: Table 2 Crossing slack on the global route

   ======  ===================  =====  ===========  ===========  ======================================
   Corner  Direction            Check  Slack (ps)   Allows (ps)  Endpoint
   ======  ===================  =====  ===========  ===========  ======================================
   SS      ctrl_clk to clk      setup  -21.3        lag -1.3     ``u_core_regs/offset[13]``
   SS      clk to ctrl_clk      hold   +61.7        lag 81.7     ``u_axi_regs/core_view_n``
   SS      ctrl_clk to clk      hold   +64.7        lead 84.7    ``u_search/dwell[223]``
   SS      clk to ctrl_clk      setup  +3.5         lead 23.5    ``u_axi_regs/s_axi_rdata[5]``
   FF      ctrl_clk to clk      setup  +314.3       lag 334.3    ``u_search/dwell[86]``
   FF      clk to ctrl_clk      hold   +18.1        lag 38.1     ``u_axi_regs/core_view_n``
   FF      ctrl_clk to clk      hold   +7.2         lead 27.2    ``u_search/dwell[223]``
   FF      clk to ctrl_clk      setup  +321.1       lead 341.1   ``u_axi_regs/s_axi_rdata[5]``
   ======  ===================  =====  ===========  ===========  ======================================

So on the global route ``ctrl_clk`` may come up to 23.5 ps before
``clk`` but must lead it by 1.3 ps: the register file's requests to the
offsets miss the 20 ps lag, and ``make clock-window`` fails. The ECO
stage, which repairs setup on the extracted route, has not run on this
build.

Detailed route
--------------

A first detailed route (14 threads) was stopped in its fourth pass, after
23,088, 5,042 and 3,581 markers, to leave the machine to the bench and CI
runs, and its database was not kept. The second (12 threads, the stage's
bound of 24 passes, from the same global route) ran 4.2 hours at a peak of
33.6 GB and ended at its bound with one marker:

.. table:: Table 3 Router markers and time by pass

   ==========  ==========  ===========  ==============
   Pass        Markers     Minutes      ffe_top_u100
   ==========  ==========  ===========  ==============
   0           23,088      55.5         22,812
   1           5,042       60.4         4,937
   2           3,581       13.6         \-
   3           584         9.0          395
   4, 5        184, 94     4.7, 4.4     \-
   6 to 8      68, 66, 66  23.8, 15.9,  51 (pass 6)
                           14.5
   9 to 12     22 to 15    5.3 to 11.7  13 (pass 10)
   13 to 15    9           0.7 to 3.3   4 (pass 13)
   16 to 23    1           0 to 2.9     4
   ==========  ==========  ===========  ==============

From the sixth pass on the router runs guide-tile and stubborn-tile
passes; the guide-tile passes took 8.9 to 23.8 minutes each while 15 to 68
markers were left. The one marker left is a short on M6 between the clock
net of tile 8 (``u_tile_08_clk_tap_net``) and the tile's own obstruction
at its west edge (x 435.55 um, y 49.09 um), where build ``ffe_top_u100``
also kept an M6 short (``c1_row_data[88]``). The north band has none.

Route without ECO
-----------------

The ECO stage, whose route on this machine would take about as long as
the detailed route, did not run. The final database and GDS were built
from the route (``TOP_FINAL_SOURCE=5_2_route``, ``flow/ffe_top/final.tcl``
with its own extraction), and sign-off ran in parts on them. The picture
is ``ffe_top_mended_routed.png`` (``flow/ffe_top/image.tcl`` with
``IMAGE_STAGE=6_final``, reduced to 16 colours).

.. table:: Table 4 Sign-off in parts on the route without ECO

   ==================================  ==================================================
   Check                               Result
   ==================================  ==================================================
   slack                               setup -76.1 ps at SS, 466 of 17,347 endpoints,
                                       -12.22 ns in all (``u_axi_regs/search_dwell[13]``
                                       to ``u_core_regs/offset[0]``, ``ctrl_clk`` to
                                       ``clk``); hold -9.1 ps at FF on 8 endpoints
                                       (``u_axi_regs/core_rst_n`` to ``core_view_n``)
                                       and -0.3 ps at TT on 1 (``u_fifo_1/read_data[6]``
                                       to FIFO 2's macro)
   electrical                          285 pins over the 0.32 ns slew at SS (worst
                                       0.750 ns, ``u_foot_0/wire3590/A``), 168 at TT,
                                       159 at FF; 102 of the SS pins in the core-side
                                       register file, 69 in the feet, 27 in the slicer;
                                       capacitance passes
   clocks                              passes (build ``ffe_top_m``: 65.23 ps of clock-pin
                                       slew at TT)
   crossings, corners, parasitics,     pass
   constrained, exceptions, sdc
   lvs                                 passes (1,103 s)
   structure, design, placement,       pass
   grid, macros
   antenna                             not applicable: the kit has no antenna rules
   routing, size, lock                 not finished: the part was still in its
                                       routing check (21 windows done after 75
                                       minutes) when this record was written
   drc                                 not run (about 80 minutes at six jobs)
   ==================================  ==================================================

The flow's timer on the final database's extraction reads -76.1 ps at SS
and -9.1 ps of hold at FF (``flow/ffe_top/final.tcl``), against -105.9
and -16.2 ps on build ``ffe_top_u100``'s route. ``make clock-window`` on
it (``TOP_FINAL_SOURCE=5_2_route``) fails:

.. table:: Table 5 Crossing slack on the route without ECO

   ======  ===================  =====  ===========  ===========  ======================================
   Corner  Direction            Check  Slack (ps)   Allows (ps)  Endpoint
   ======  ===================  =====  ===========  ===========  ======================================
   SS      ctrl_clk to clk      setup  -76.1        lag -56.1    ``u_core_regs/offset[0]``
   SS      clk to ctrl_clk      hold   +30.4        lag 50.4     ``u_axi_regs/core_view_n``
   SS      ctrl_clk to clk      hold   +79.4        lead 99.4    ``u_search/dwell[223]``
   SS      clk to ctrl_clk      setup  -4.8         lead 15.2    ``u_axi_regs/s_axi_rdata[4]``
   FF      ctrl_clk to clk      setup  +248.5       lag 268.5    ``u_search/dwell[151]``
   FF      clk to ctrl_clk      hold   -9.1         lag 10.9     ``u_axi_regs/core_view_n``
   FF      ctrl_clk to clk      hold   +18.8        lead 38.8    ``u_core_regs/request_seen``
   FF      clk to ctrl_clk      setup  +363.9       lead 383.9   ``u_axi_regs/s_axi_rdata[5]``
   ======  ===================  =====  ===========  ===========  ======================================

So the routed top allows ``ctrl_clk`` at most 15.2 ps before ``clk`` and
needs it 56.1 ps ahead: both sides of the 20 ps window are missed before
any repair.

The project's own scripts on the same final database and netlist:
``scripts/flat_timing.sh`` fails with -76.1 ps of setup at SS (468
endpoints, -12.27 ns in all), -9.1 ps of hold at FF (8 endpoints) and
1,849 pins inside the tiles over their slew limit at SS (worst 1,311.4
ps, ``u_tile_15/hold2749/A``) and 1,616 at FF (build ``ffe_top_m``: -51.6
ps, +1.0 ps, 2,878 and 1,959); ``scripts/scan_shift.sh`` passes at both
levels (18 top chains through the tiles' chains, 3,497 of the top's own scan flip-flops);
``scripts/layout_checks.sh`` passes (top SLVT share 21.93%, 8,332 of
38,001 cells). ``scripts/clock_tree.sh`` fails at SS: the
skew is 124.9 ps against 100 ps, from tile 11's window registers to tile
7's product registers, whose clock reaches the tile's pin 345.6 ps after
the port (the latest of the sixteen; the others 253.5 to 297.6 ps), with
the latest sink at 526.2 ps against 595; at TT the skew is 83.0 ps and at
FF 78.1 ps (build ``ffe_top_m`` after its ECO stage, whose clock edits
rebalance the routed tree: 89.3 ps at SS).

ECO stage
---------

From commit 274ebff the ECO stage routes every signal net again on its
global-route guides after its repair, with the clock nets' wires kept
(``ECO_ROUTE=changed`` gives the route of the changed nets and their
neighbours that build ``ffe_top_u100`` ended with 2,319 markers). It has
not run to its end on this build. By this route's pass times, its full
route would take about four hours on this machine.

At commit 9b13a6b ``make top-eco NUM_CORES=12`` ran the stage on this
route's extraction up to its route, and was stopped there, since the
route could not end within the session; ``5_3_eco.odb`` was not written.
From its log:

- Clock edits: before them the tap groups of ``clk`` spread from 371.9
  to 471.0 ps at SS around a median of 399.5 ps (tile 7's the latest)
  and from 244.2 to 309.3 ps at FF; 27 delay buffers added and 30
  removed, no leaf split. After them: setup -76.1 ps and hold -10.3 ps at SS, setup
  +161.7 ps and hold -21.8 ps at FF.
- Slew repair: 176 violations, 32 cells resized and 220 buffers on 162
  nets; none left on the estimates.
- Setup repair: 496 endpoints, worst -76.1 ps at SS on
  ``u_core_regs/offset[0]``; it ended at -10.2 ps on 8 endpoints, the
  worst still ``u_core_regs/offset[0]`` (416 cells resized, 214 of them
  threshold swaps, 24 cloned, pins swapped on 103).
- Hold repair: 326 endpoints, 706 buffers, worst +10.0 ps on the
  estimates.
- Before the route, on the extraction with the changed nets estimated:
  setup -10.2 ps and hold +16.8 ps at SS, setup +174.6 ps and hold
  +10.0 ps at FF. 2,412 changed nets and 2,212 of their neighbours were
  routed again globally, 1,079 clock nets kept their wires, and 40,494
  signal nets lost their wires for the full route; every one of them
  with two or more pins had guides.

The register file's requests to the offsets (``ctrl_clk`` to ``clk``)
stay short of setup after the repair, before the route's own spread (the
calibration in ``flow/ffe_top/eco.tcl``: 90th percentile 27.9 ps slower
routed than estimated). On the route without ECO (sign-off's setup
report at SS, Table 4's run) that path leaves
``u_axi_regs/search_dwell[13]`` at 366 ps on the ``ctrl_clk`` tree,
passes 18 cells of the search controller (671 ps) and 5 of the register
file, and reaches ``u_core_regs/offset[0]`` at 1,275 ps;
the capturing ``clk`` edge reaches that register at 1,264 ps (the 889 ps
edge plus 375 ps of insertion), less 45 ps of inter-clock uncertainty
and 21 ps of setup time. Its data path takes 908 ps, more than the
889 ps cycle.

At commit ea37523 (the stage's script unchanged since commit 9b13a6b)
``make top-eco NUM_CORES=12`` ran again, to the same repair (the same
figures as above), and went on into its full route. It was stopped in
its eighth pass, after 3.2 hours of route, since the passes left could
not end within the session; ``5_3_eco.odb`` was not written.

.. table:: Table 6 Passes of the ECO stage's full route, stopped

   ====  ============  ===============  ==========================
   Pass  Kind          Markers after    Time (minutes, 12 threads)
   ====  ============  ===============  ==========================
   0     full die      23,886           49.6
   1     full die      2,718            53.7
   2     full die      1,390            10.6
   3     full die      191              5.0
   4     full die      88               2.1
   5     guide tiles   67               31.5
   6     guide tiles   67               31.1
   ====  ============  ===============  ==========================

The markers came down faster than on the detailed route (Table 3: 5,042
after pass 1, 94 after pass 5), but the
guide-tile passes took 31 minutes each against 8.9 to 23.8 there, with
cpu time equal to elapsed time: one worker on one region for most of
the pass (from 10% to 20% of pass 5 took 23 minutes). The 67 markers were
28 end-of-line keep-outs (15 on M2), 9 end-of-line, 14 spacing and 16
shorts, on M2 to M6; where they stood was not written, since the router writes its marker
report only at its end. On the detailed route the passes after the
first guide-tile passes took 0 to 11.7 minutes; had the ECO route's
followed that course, it would have needed about two more hours, and at
the pace of its passes 5 and 6 the 17 passes left to the stage's bound
of 24 would take 8.8 hours. Either way it could not end, and leave time
for the final database and sign-off, within the session.

At commit 01be92d (the stage's script the same) ``ECO_ROUTE=changed make
top-eco NUM_CORES=12`` ran as a trial of the route of the changed nets
alone: the same repair, then 2,412 changed nets and 2,212 of their
neighbours routed on the detailed route's wires for the rest. Its first
pass still covers the die and took as long as the full route's, and it
left fewer markers. It could not reach its bound of 12 passes, and leave
time for the final database, before the session's end, so it was
stopped in its fifth pass and wrote no result.

.. table:: Table 7 Passes of the ECO stage's route of the changed nets, stopped

   ====  ===============  ==========================
   Pass  Markers after    Time (minutes, 12 threads)
   ====  ===============  ==========================
   0     14,978           49.6
   1     1,021            51.9
   2     669              4.4
   3     80               3.3
   ====  ===============  ==========================

No pin without an access point (DRT-1231) stopped it in those passes.
Its bound is 12 passes; build ``ffe_top_u100``'s route of this kind ended
there with 2,319 markers (runs/top_zone_route.rst).

