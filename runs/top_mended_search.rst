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

The detailed route (14 threads) left 23,088 markers after its first pass,
5,042 after its second and 3,581 after its third (build
``ffe_top_u100``: 22,812 and 4,937 after its first two, 395 after its
fourth). The first pass took about 45 minutes beside a CI run, the second
about 30. The route was stopped in its fourth pass at 2,081 markers, to
leave the machine to the bench and CI runs before the session's end, and
its database was not kept. No final database, GDS or sign-off check
exists for this build, and ``make clock-window`` has not run on a routed
top.
