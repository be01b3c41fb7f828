.. ============================================================================
.. top_lane_route.rst
.. Top: ECO on build j, C3's foot and lane, flags RTL
.. ============================================================================

===========================================
Run: top ECO on build j, C3's foot and lane
===========================================

This record takes the route of build ``ffe_top_j`` (run record "top corner
route") through the ECO stage to GDS and its checks, and then follows the
three fixes that its results led to: C3's foot moved west of the array
beside a wider lane, the register-file nets from band to band routed on the
clock layers, and registered decode flags in the RTL. Setup figures are at
SS and hold figures at FF.

ECO stage on build ffe_top_j
----------------------------

The ECO stage (``flow/ffe_top/eco.tcl`` of commit 6bb758b,
``ECO_ROUTE_END_ITER=8``, 14 threads) ran 67 minutes at a peak of 41.9 GB.
Its clock edits took ``ctrl_clk`` from 41.9 to about 60 ps ahead of
``clk`` with one delay buffer; it inserted 121 slew buffers and 557 hold
buffers, and read -62.6 ps and +10.0 ps before its route. The route went
from 18,297 markers to 75 in its eight passes (2,519, 1,854, 555, 300,
239, 114, 75), 50 of them at tile 0's lower left corner (x 200 to 220 um,
y 20 to 40 um) and 22 in the north band over the core-side register file
(``scripts/marker_map.py``). The final database, its extraction and the
GDS were then built, and sign-off ran in parts (``--only
slack,clocks,electrical``, ``build/signoff/ffe_top_j_parts``):

.. table:: Table 1 Build ffe_top_j after its ECO stage

   ==========================  ================================  ================================
   Check                       ffe_top_j (this run)              ffe_top_h (first ECO run)
   ==========================  ================================  ================================
   Setup at SS                 -114.1 ps, 346 of 17,216          -152.0 ps, 190 endpoints
                               endpoints
   Hold                        +4.6 ps, passes at every corner   -39.9 ps at FF, 128 endpoints
   Clock-pin slew at TT        64.95 ps on 1 of 3,438 pins       66.5 ps on 4 pins
                               (``tap_snapshot[217]``)
   Slew (electrical)           302 pins at SS (worst 1.064 ns),  330 pins at SS (worst 0.874 ns)
                               167 at TT, 161 at FF
   Router markers              75 (ECO route at its bound)       257
   DRC (sign-off)              12 markers in 5 rules, all at     not run
                               tile 0's corner
   ``scripts/clock_tree.sh``   PASS: skew 92.9, 77.0 and 92.9    FAIL: skew 111.3 ps at SS
                               ps at SS, TT and FF, latest
                               500.1 ps, top share up to 321.2
                               ps (tile 3)
   ``scripts/flat_timing.sh``  FAIL: -114.1 ps (350 endpoints),  FAIL: -152.0 ps, hold -39.9 ps
                               hold -1.5 ps at FF (7 endpoints,
                               tile 2 to tile 3's running sum)
   Layout checks, scan shift   PASS (SLVT 21.31%), PASS          PASS, PASS
   ==========================  ================================  ================================

Sign-off's DRC ran on the GDS of this build (``--only drc``, six jobs,
66 minutes, on the 505 windows of the die's 2,523 that the command draws).
It judged 12 markers in five rules, all within 0.6 um of x 206.4 to 206.9
um and y 33.2 to 35.4 um, the corner of the array's keep-out by tile 0
where the route's markers stood: M4.S.1 (6), M4.S.2 (2), V3.S.1 (1),
V3.S.2 (2) and V5.S.1-2-3 (1). The other 915,896 markers lie in 18 rules
that the kit's stock blocks break too, which the command does not judge,
and the FIFO macros have no layout and are taken as their LEF pins. LVS was
not run.

The setup misses fall in four groups, read from sign-off's endpoints and an
STA session on the same database:

- 254 endpoints start at ``u_core_regs/pair_count``, whose decode
  (``pairing``, an AND4 and a NAND2 behind the register) heads the search
  controller's step decision: ``u_search/dwell`` (176 endpoints, -41.4 ps),
  ``visited`` (66), the offsets and the tap clears, and the three echo feet's
  ``cfg_step`` (-114.1, -57.7 and -22.1 ps), whose path adds a 67 fF wire
  across the array (209.6 ps) to the decision.
- ``u_core_regs/tap_value[14]`` to ``u_foot_0/cfg_tap_data[14]`` (-86.7 ps)
  ran 228 um of M3 (465.4 ps of wire) from the north band to C0's foot.
- 43 offset endpoints start at ``u_search/dwell`` (-33.2 ps).
- 40 launch registers of foot 3 end a path from ``mute_count`` in the
  register file (-8.3 ps).

Both the 43 offset endpoints and the north-band markers are within the
search controller and the register file, so they are left to the ECO
stage's repair on the next route.

C3's foot and lane (commit f28a3fc)
-----------------------------------

Cause, read from the routed database of ffe_top_j: global placement had
pulled C3's foot to the west end of its region under the column (419 of its
674 cells in the 20 um bin at x 200 to 220 um and y 20 to 40 um), so its
209 nets to the west-edge pins of tiles 0 to 3 left the south band,
turned tile 0's lower left corner inside the array's 2.16 um keep-out and
climbed the 6.4 um between FIFO3's stack and the keep-out, spilling over
the stack on M5 and M7 (``runs/ffe_top_j_corner.png``, x 150 to 260 um and
y 0 to 90 um of the routed database, made by ``flow/ffe_top/image.tcl``
with ``IMAGE_STAGE=5_2_route IMAGE_AREA="150 0 260 90"`` and reduced to 16
colours). The keep-out under the array also carried the rows
running east from the FIFO channels to the other feet on M2, M4 and M6 at
y 37.8 to 39.7 um, so all eleven markers of the detailed route and 50 of
the ECO route's stood where the two crossed, within 0.6 um of the corner.

Fix: C3's foot is placed under FIFO3's stack, west of the array at the
south end of the lane (region x 186.19 to 206.59 um, y 2.16 to 41.04 um),
and every FIFO stack stands 6 um further west, so the lane is 12.04 um to
the keep-out. The specification's floorplan section was revised with it,
and its review (design review, table 4.2) found nothing above low; its
text findings were fixed, and the floorplan check now fails FIFO3's stack
closer than 12 um to the keep-out and any register of C3's foot outside
the lane's south end (it fails on ffe_top_j's placement, with 3 macros and
161 registers, and passes on the revision's).

.. table:: Table 2 The revision (build ffe_top_l) against ffe_top_j, flow timer

   ==================  ========================  ========================
   Stage               ffe_top_l                 ffe_top_j
   ==================  ========================  ========================
   Placement           -47.1 ps                  -98.2 ps
   Clock, repaired     -47.0 / +10.0 ps          -100.3 / -0.2 ps
   Global route        -15.3 / +0.4 ps, no       -8.0 / +3.1 ps, no
                       overflow, 7.96% usage     overflow, 8.28% usage
   ==================  ========================  ========================

The detailed route of ffe_top_l (12 threads, the stage's bound of 24
passes) ran 114 minutes at a peak of 31.7 GB and ended at the bound with
4 markers, none at tile 0's corner:

.. table:: Table 3 Router markers by pass

   ====  ===========  ===========
   Pass  ffe_top_l    ffe_top_j
   ====  ===========  ===========
   0     29,232       28,897
   3     2,146        2,528
   6     606          1,017
   10    102          372
   12    28           141
   16    14           82
   21    5            11
   23    4            11
   ====  ===========  ===========

Three of the four stand in the north band over the core-side register file
(x 334 to 345 um, y 266 to 267 um): a short of ``offset[46]`` with one of
the file's nets on M2, and a short and a spacing marker of the file's nets
with the supply on M4 and M3. This is where the running sum turns from tile
3 to tile 4 over the file's densest cells (run record "top corner route").
The fourth is a spacing marker of ``c2_row_data[15]`` against tile 7's own
shapes at its west edge (x 322.07 um, y 63.36 um, M4). The pictures are
``runs/ffe_top_lane_routed.png`` (the whole route) and
``runs/ffe_top_l_corner.png`` (the same corner as ffe_top_j's picture),
both made by ``flow/ffe_top/image.tcl`` at stage ``5_2_route`` and reduced
to 16 colours. The ECO stage was
not run on this route, since the RTL had changed by then.

Nets from band to band on the clock layers (commit 1eed805)
-----------------------------------------------------------

The 157 nets that run from the north band to the south band without a tile
pin (the register file's tap data, strobes and steps to the feet) held 13.0
mm of M3 and 16.9 mm of M5 against 7.0 mm of M7 on ffe_top_j. The global
route stage now types them as clock nets for both of its full routes, so
that they take M5 to M7, and over the tiles, where the tiles' obstructions
reach M6, only M7. On ffe_top_l's clock-stage database (build
``ffe_top_lb``) their guides went from M3 14.7 mm, M5 15.3 mm and M7 6.7 mm
to M6 6.7 mm and M7 37.1 mm, and the stage ended at -9.5 ps and +6.3 ps
against -15.3 and +0.4 ps, without overflow. A first attempt to lift them
in the ECO stage, by reconnecting a pin of each net inside the incremental
global route, left their guides unchanged and was dropped.

Registered flags (commit 132bddc)
---------------------------------

The pending pairing and each cluster's mute are now registers of their own,
loaded so that they equal ``pair_count != 0`` and ``mute_count != 0`` at
every edge, and the three echo clusters' ``cfg_step`` registers stand in
the register file instead of the feet, reset two edges after the core
synchronizer as the feet's are. Yosys induction proves the top with the
feet, the search controller and the register file against commit f28a3fc
(``verify/retiming/run.sh flags``, 26,556 of 26,556 cells), and the proof
fails with the pairing flag cleared one count early (4 cells) or the step
register dropping a cycle early (15 cells). The model tests, the 13 bench
runs, the reset check and the update latency pass on it.

The first placement of this RTL (build ``ffe_top_m``) spread the 144
sample registers, which no region held, over x 2 to 316 um and y 2 to 217
um, and the clock stage read -136.2 ps from ``core_rst_n`` to
``sample_data[46]``. The sample register, the FIFO pointers and their reset
register now join FIFO1's channel (commit d48124a), and the floorplan check
fails a sample register east of FIFO1's stack (134 on that placement, none
on ffe_top_l's).

Placement of the flags RTL again (build ffe_top_m)
--------------------------------------------------

With the sample register in FIFO1's channel, the placement of the RTL of
commit 132bddc reads -4.3 ps at SS (TNS -13.6 ps) and the clock stage
-14.2 ps at SS (``dec_valid``) and +10.0 ps at FF with 1,133 hold buffers,
against -47.1, -47.0 and +10.0 ps on build ffe_top_l.

Its global route stage stopped three times in the repair between its two
full routes, with GRT-0183 (a heap underflow in the router's 3D maze
route) in the resizer's incremental reroute, each time on a net that the
repair had just made (``net7179``, ``net7135``, ``net7154``): with the
band-to-band nets lifted in the first route, with repair kept off them, and
with them lifted in the second route only. Two ways on were tried and
failed: repeating the repair on placement estimates, which need no reroute,
inserted 10,419 hold buffers against the tiles' sum inputs (-38.7 ps at
``u_tile_10/sum_in_data[262]``) and stopped at the resizer's buffer limit
(RSZ-0060), and going on after the error stopped the second full route with
GRT-0171. What in this netlist triggers the router's failure was not found.
The stage now makes one full route with the band-to-band nets lifted and no
repair (commit c119784, ``GRT_REPAIR=1`` restores the repair), and the ECO
stage repairs the routed top. Without the repair, which had legalized them,
2,901 of the clock stage's cells failed the padding check, so the stage
first legalizes (commit 45ba25e). On ffe_top_m it then ends without
overflow (8.26% usage) at -31.7 ps at SS (``u_search/strong_tile[4]`` to
``u_core_regs/tap_clear[2]``, within the north band) and -1.2 ps of hold at
FF. The detailed route of this build has not run.

A strip in the north band
-------------------------

Three of ffe_top_l's four markers stood where the running sum turns from
tile 3 to tile 4 over the register files. A trial (build ``ffe_top_n``, not
committed) kept the north band's lowest 10 um over C3 and C2 free of cells
(the north region without that strip during global placement, and a
placement blockage over it after), with the north clock spine one row above
it. Legalization then failed on 571 cells of the register files and the
search controller, which had to move more than the 27 um that it allows, so
the strip was dropped. A lower strip, or the turn's wires kept off M2 and
M3 there, are the next candidates.

