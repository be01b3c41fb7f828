.. ============================================================================
.. top_retimed_route.rst
.. Top on the retimed RTL, routed, with two ECO runs
.. ============================================================================

==================================
Run: top on the retimed RTL
==================================

The top was built from synthesis on the retimed RTL (commits e4e42c3 and
b8d6e50, merged at e7cac8a) in ``build/ffe_top_h``, with the floorplan and
placement settings of commit 75d8b1b and the tile's views of tile run 3.
The route was then taken through the ECO stage twice: the first run
(``build/ffe_top_h``) with the flow of commit e81a21c, and the second
(``build/ffe_top_h2``) on the same route with the control clock's lead
and the kept clock nets. Setup
figures are at SS and hold figures at FF unless stated.

Stages to the route
-------------------

Synthesis, floorplan and placement took under seven minutes on 12
threads, the clock stage 7 minutes and the global route 25 minutes. The
scripts of these stages and of the route are those of commit e81a21c.

.. table:: Table 1 Flow timer by stage, retimed RTL against the earlier RTL

   ==================  =====================  =====================
   Stage               Retimed (this run)     RTL 591fe4f (run f)
   ==================  =====================  =====================
   Clock tree          -148.9 / -0.2 ps       \-
   Global route        -9.0 / +3.7 ps         -11.0 / +3.2 ps
   Route, extracted    -193.7 / -26.5 ps      -167.5 / -20.2 ps
   ==================  =====================  =====================

The retiming took the search controller's strength test off the channel
wires: no ``tap_data`` path is among the 400 worst on the route. The worst
path is now a register-file request, ``u_axi_regs/write_word_2`` on
``ctrl_clk`` through the delay-change checks of ``u_core_regs`` and 61.5
fF of channel wire (203 ps on one repeater) to ``u_foot_2/cfg_step``:
-193.7 ps, with ``ctrl_clk`` 66 ps after ``clk`` at its two ends. 185 of
the 678 ``ctrl_clk`` to ``clk`` endpoints within 150 ps were negative,
while the paths the other way had 80 ps or more to spare.

Detailed route
--------------

The route ran thirteen passes (``ROUTE_END_ITER=12``) on 14 threads in
100.8 minutes at a peak of 37.5 GB: 29,845, 9,465, 7,490, 2,727, 1,954,
1,500, 1,079, 989, 802, 790, 553, 360 and 303 markers, against 462 after
thirteen passes on run f. It did not end on its own.

228 of the 303 markers lie in one box of 5 by 7 um (x 206.0 to 211.1 um, y
32.3 to 39.5 um) at the lower left corner of tile 0 (208.75, 38.88 um).
They are shorts (80), end-of-line keep-outs (137) and spacing on M2 to M4.
Three things meet there. The clock tree's second west spine stop
(``clk_south_west_2`` and its local buffer) stands at 209.1, 36.2 um, and
the clock stage moves the taps it drives beside it: three zone taps and
the six taps of FIFOs 2 and 3, with their delay buffers, 49 clock cells in
the 12 by 12 um box around the corner on the final database. Tile 0's
row-data pins start 1.2 um above the corner on its west edge and its sum
inputs 1.2 um right of it on its south edge. And the west FIFOs' row data
(``c3_row_data``, ``fifo_3_data``) turn east there past the feet's cells.
The second spot is the foot of the channel between columns C1 and C2 (39),
and the north band holds 31.

ECO stage, first run
--------------------

This run carries four fixes from run g:

- A threshold-flavour swap no longer reroutes a net (commit 5e65de3).
  Snapshots name each kit master by its footprint, since all 212 cells
  have the same size and pins in L, SL and R, and a swapped cell keeps its
  place.
- The port budgets are measured again after the extraction and the clock
  edits (commit 5e65de3). Read at load, the SDC had measured the mean
  clock arrival on bare wires, so the stage repaired the sample bus's
  input hold to +10 ps while sign-off read -12.9 ps.
- A clock leaf of one to three registers moves to a buffer at their
  centre, and leaves are split again until none is slow (commit fca85cd).
  On run g the one-register zone of ``u_foot_2/cfg_step`` drove 94 um of
  wire from its tap (77.8 ps at TT in sign-off).
- The clock balance counts both corners (commit e81a21c). A delay buffer
  adds 17.4 ps at SS but only 7.8 ps at FF, while a branch's wires and
  large buffers keep about three quarters of their SS delay at FF, so run
  g's groups, balanced at SS to 417 to 456 ps, spread over 247 to 336 ps at
  FF. Each group now takes the count that brings its FF mean nearest the
  FF median while its SS mean stays within 20 ps of the SS target.

Its steps read: group means 367.1 to 489.6 ps at SS and 243.7 to 336.8 ps
at FF before the balance, 387.0 to 447.9 ps and 256.3 to 329.9 ps after
(58 delay buffers added, 38 removed, seven leaves split), then 130 slew
buffers, 480 hold buffers and -107.4 ps and +10.0 ps before its route. The
route (1,916 changed nets and 2,761 beside them) went 21,911, 2,736, 2,038,
919, 550, 404, 336, 300 and 257 markers over nine passes, 220 of them in
the corner box above. The stage took 68.0 minutes at a peak of 41.8 GB.

Sign-off in parts on its final database (``--only
slack,clocks,electrical``), both modes alike, against run g:

.. table:: Table 2 Sign-off checks, first ECO run on the retimed RTL

   ==============  ===============================================  ============================================
   Check           Retimed RTL, first ECO run (h)                   Run g (RTL 591fe4f)
   ==============  ===============================================  ============================================
   setup, SS       -152.0 ps, 190 of 17,216 endpoints (7.24 ns)     -227.9 ps, 144 endpoints (4.42 ns)
   setup, TT       +44.0 ps                                         -43.2 ps (1 endpoint)
   hold, FF        -39.9 ps, 128 endpoints (FIFO 2 write data)      -12.9 ps, 7 endpoints (sample bus inputs)
   port skew       passes: 34.7 ps at FF against 44.5 (clk)         46.2 ps at FF on 6 of 341
   clock-pin slew  66.5 ps at TT on 4 of 3,438 pins                 77.8 ps at TT on 9 of 3,305
   slew            330 pins at SS (worst 873.9 ps), 182 TT, 172 FF  356 at SS (worst 988.0 ps), 169 TT, 159 FF
   markers         257                                              473
   ==============  ===============================================  ============================================

The worst setup path is the request to ``u_foot_2/cfg_step`` above, and
the next are ``u_axi_regs/search_dwell`` to ``u_core_regs/offset``, both
``ctrl_clk`` to ``clk``.

The hold misses come from the clock nets of the FIFO macros. Their taps
stand at the spine stop beside tile 0 and drive about 80 um of wire to the
macros in the west region. The stage added delay buffers at the taps, and
the tap nets, untouched themselves, lost their wires as neighbours of the
new buffers. Rerouted in the congested corner, they made the macros'
clocks 72 to 127 ps later at SS than the route had them (FIFO 2's RAM 1
from 443.2 to 515.2 ps at SS and from 306.7 to 349.7 ps at FF), after the
hold repair had run.

ECO stage, second run
---------------------

The second run (``build/ffe_top_h2``) starts from the same route with two
more fixes:

- ``ctrl_clk`` leads ``clk`` by 60 ps at SS (commits 29d642f and cf3f1a4,
  the latter in the specification's clocking section). The stage takes delay buffers out of
  the control tree's root chain at 15.8 ps each. On this route three out
  gave a lead of 46.7 ps and took the stage's setup after its clock edits
  from -178.1 to -132.7 ps.
- Clock nets whose pins did not change keep their wires beside changed
  cells, as the nets over the array already did (commit 6ac8e28).

Its steps read: the same balance as the first run, then four delay
buffers out of the control tree's root chain, -132.7 ps of setup after
the clock edits and -43.3 ps and +10.0 ps before its route (against
-107.4 ps and +10.0 ps in the first run); 634 clock nets kept their
wires beside changed cells. Its route stopped in the first pass with
DRT-1231, a pin without an access point (``u_search/dwell[48]``'s SI),
and again after the fallback had unrouted the nets of every cell within 3
um of a changed cell (2,565 nets), so the stage ended without a
database after 40.4 minutes. The fallback now also unroutes the nets
within 3 um of the cell the router names, up to three attempts (commit
3f41734). Started again on the same route with that version, the stage
reached the same figures before its route, stopped once more on the
same pin, unrouted the 234 nets within 3 um of it and routed on: its
second attempt finished its first pass with 45,589 markers. The run was
then in its second pass and was stopped unfinished at the end of the
working session, so the second ECO run has no final database and no
sign-off figures.

.. table:: Table 3 Flow timer before the ECO stage's route

   ===================  ===============  ===============
   Run                  Setup at SS      Hold at FF
   ===================  ===============  ===============
   first (h)            -107.4 ps        +10.0 ps
   second (h2)          -43.3 ps         +10.0 ps
   ===================  ===============  ===============

What was not run
----------------

Sign-off's routing, DRC and LVS checks were not run on either final
database, whose routes end with markers. The layout, floorplan and
scan-shift checks were run on the first ECO run's database only:
``scripts/layout_checks.sh top`` passes (SLVT 21.37% of the top's own
cells), the floorplan check passes, and ``scripts/scan_shift.sh`` passes
on all 18 chains. ``scripts/clock_tree.sh`` fails there at SS (skew 111.3
ps against 100, top share 359.1 ps against 350 at tiles 7 and 8), and
passes at TT (85.9 ps) and FF (96.5 ps, from 107.4 on run f);
``scripts/flat_timing.sh`` reads -152.0 ps and -39.9 ps.
