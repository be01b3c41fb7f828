.. ============================================================================
.. top_clock_tree.rst
.. Top clock trees: builder trials and the tiles' own tree
.. ============================================================================

===========================
Run: top clock trees
===========================

The top's clock stage was run on the placed top of commit 694bd5e with the
views of the first routed tile (clock pin insertion 106.7 ps early and
148.9 ps late at SS). Latencies below are the late arrival at SS,
estimated on placement, read from the snapshot that the stage writes
before repair (``4_1_tree.odb``).

Trial 1 used the tile's settings: SLVT BUFx4 to BUFx16f, clusters of 20
within 50 um. The register tree took ten or eleven buffers a path, the
builder put the sixteen tiles on a macro tree of their own, and ctrl_clk,
with 191 sinks, came out 368 ps earlier than clk. Before repair the slow
corner read -277 ps of setup and -277 ps of hold, and hold repair had not
ended after ten minutes.

Trial 2 added the ctrl_clk balance (delay buffers ahead of its root until
the mean arrivals agree within 10 ps, 18 to 20 BUFx2) and the FIFO clock
pins moved to the nearest register leaf after the tree. It still read
-282 ps of setup. The worst path showed the cause::

    wire4658/Y (BUFx16f_ASAP7_75t_SL)      201.2   471.0
    clkbuf_leaf_7_clk/Y (BUFx24_ASAP7_75t_SL) 76.5  547.5
    u_tile_15/clk (ffe_tile)                19.0   566.5
    u_tile_15/sum_out_data[51] (ffe_tile)  304.3   870.8

The macro tree reached the tile pins at 566 ps over segments of 200 ps,
four tiles to a leaf, so the tiles' registers ran 350 ps behind the top's
(352 to 674 ps). Stronger buffers 100 um apart (trial 3) took the register
tree from ten levels to six but changed little, and a macro cluster of one
tile stops the builder (signal 11 in writeClockNetsToDb).

Trial 4 builds the tiles' tree by hand: the tile clock pins are taken off
before the builder runs, and a root buffer beside the clk pin feeds a
buffer over each of the array's long edges, which feed a leaf in every
column channel for the two tiles on that side. Delay buffers then go ahead
of whichever root is early until the tiles' registers (pin plus the
model's mean insertion) meet the top's mean within 10 ps.

.. table:: Table 1 Late latency at SS before repair, ps

   ====================  ===========  ===========  ===========
   Group                 Trial 2      Trial 3      Trial 4
   ====================  ===========  ===========  ===========
   top registers         352 to 674   336 to 720   178 to 563
   core registers        535 to 674   520 to 720   427 to 563
   column feet           425 to 511   408 to 514   333 to 415
   slicer                456 to 603   419 to 586   348 to 497
   tile pin, worst       566          \-           \-
   setup WNS             -281.6       \-           -162.9
   hold WNS              -195.2       \-           -94.2
   ====================  ===========  ===========  ===========

Trial 4 left the register tree spread over 385 ps, mostly between the
north band (core registers, search) and the south band (feet, FIFOs),
which the builder's H-tree reaches around the array's blockage, and the
tile pins spread from 177 to 301 ps.

=====================================
Run: top clock distribution (trial 5)
=====================================

Trial 5 replaces the builder's trunk with one built from the floorplan
(``flow/ffe_top/clock_tree.tcl``), on the same placed top (commit 694bd5e's
RTL, run-1 tile views):

- Taps. The 3,114 registers of ``clk`` are split at the median of the
  longer side into 53 zones of at most 240 registers within 150 um, each
  with a tap; each tile's clock pin has a tap of its own beside the pin or
  at the end of its channel, and each FIFO macro one for its two clock
  pins (78 taps).
- Trunk. A root buffer at the port feeds a hub under the array and, up
  the middle channel, a hub over it. From each hub a spine runs east and
  west along the array's edge, a stop every 110 um (14 stops), each a
  through buffer and a local buffer. Zone taps hang on local buffers and
  sit beside them; tile taps hang on through buffers. A tap joins the stop
  with the least estimated arrival.
- Zones. The tree builder fills in each zone below its tap
  (``clock_tree_synthesis -clk_nets``), and ``ctrl_clk`` from its port.
- Balance. BUFx2 delay buffers go ahead of each early tap until every
  group's mean arrival (a tile's pin plus its model's 127.8 ps) meets the
  latest group's, but no later than a tile pin at 270 ps.

Two earlier forms were dropped on their figures: a bisection tree over the
taps' centres crossed the array back and forth (taps 192 to 538 ps), and
taps left at their zones loaded each spine stop with up to 230 fF (55 ps a
hop). A tap at a stop 200 um from its tile put 78 ps of wire and 235 ps of
slew ahead of the pin, so tile taps stay by their pins.

.. table:: Table 2 Trial 5 at SS on placement estimates, ps

   ======================================  ===================
   Figure                                  Trial 5
   ======================================  ===================
   group means before balancing            154.1 to 407.3
   tile pins before balancing              135.8 to 279.5
   delay buffers                           481
   group means after balancing             386.0 to 405.7
   top registers and FIFO pins, after      376.4 to 410.9
   ctrl_clk mean against clk, after        1.6 earlier
   ======================================  ===================

The C3 and north C0 tiles are the latest groups (tile pins 261 to 280 ps
before balancing) and take no delay: the 270 ps ceiling holds the rest of
the design at their level.
