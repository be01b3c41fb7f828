.. ============================================================================
.. top_corner_route.rst
.. Top route: the router markers at tile 0's corner and the two sum turns
.. ============================================================================

==========================================
Run: top route, markers at the array edge
==========================================

The route of the retimed RTL (``build/ffe_top_h``, runs/top_retimed_route.rst)
ended its thirteenth pass with 303 markers in three places: 228 in 5 by 7
um at tile 0's lower left corner, 39 at the foot of the channel between
columns C1 and C2, and 31 in the north band over tile 4. This record
follows two fixes, each on the same synthesis and floorplan as run h
(retimed RTL, flow of commit 75d8b1b up to the placement), in build
folders of their own. Setup figures are at SS and hold figures at FF.

Clock spine and FIFO taps (build ffe_top_i)
-------------------------------------------

Cause, as read from run h's clock-stage database: the south clock spine ran one
row below the tile array, with its stops at x = 209.1, 319.1, 429.1, 539.1
and 649.1 um, that is at the array's corners and the channels' feet. The
second west stop stood at tile 0's corner, and the clock stage moved the
taps it drives beside it: three zone taps and the six taps of FIFOs 2 and
3, whose macros stand 80 um away, with their delay buffers.

Fix (commit 45d82fe): the south spine runs 18 um below the array, in the
south band's empty lower half (the feet fill its upper 12 um), and each
FIFO macro's tap stands 2 um out from its clock pins and hangs on a local
buffer, so that its delay buffers stand at the macro too. The placement is
run h's, hard-linked.

.. table:: Table 1 Clock stage and global route, flow timer

   ==================  ========================  ========================
   Stage               ffe_top_i                 ffe_top_h
   ==================  ========================  ========================
   Clock, delay bufs   347                       291
   Clock, repaired     -100.3 / -0.2 ps          -148.9 / -0.2 ps
   Global route        -11.0 / +3.2 ps, no       -9.0 / +3.7 ps, no
                       overflow                  overflow
   ==================  ========================  ========================

Run h's clock stage predates the 60 ps lead of ``ctrl_clk`` (commit
29d642f), which accounts for most of the difference at the clock stage.

The detailed route (``ROUTE_END_ITER=18``, 12 threads) ran 13 passes in
112 minutes, at a peak of 36.1 GB, beside other jobs, and was then stopped
to give the machine to the next build:

.. table:: Table 2 Router markers by pass

   ====  ===========  ===========
   Pass  ffe_top_i    ffe_top_h
   ====  ===========  ===========
   0     29,347       29,845
   1     9,631        9,465
   3     2,981        2,727
   6     1,358        1,079
   9     725          790
   12    265          303
   ====  ===========  ===========

After pass 12 the markers stand in the same three places, in 20 um bins:

.. table:: Table 3 Markers after pass 12 by place

   ====================================  ===========  ===========
   Place                                 ffe_top_i    ffe_top_h
   ====================================  ===========  ===========
   Tile 0's lower left corner            138          228
   Foot of the channel C1 to C2 (south)  56           39
   North band over tile 4                64           31
   Elsewhere                             7            5
   ====================================  ===========  ===========

So the clock cells were one part of the corner's crowd but not the
largest. The markers left at the corner (x 204.5 to 209.7 um, y 31.6 to
38.9 um, 52 on M4, 44 on M2, 24 on M3) name tile 0's row data and error
signs, which enter tile 0's west edge from 1.2 um above the corner, the
scan-enable net of foot 3's registers (``net4810``, 62 pins) and tie
nets.

Tie cells at tile 0's corner
----------------------------

Tile 0's 432 sum inputs are tied low, since the column cascade starts
there (``.sum_in_data(432'd0)``). On the clock stage's database of
ffe_top_i, 313 of those ties stood more than 30 um from their pins and 112
between 5 and 30 um: global placement had left them around tile 0's
origin, its lower left corner, and the 432 nets ran from there along the
tile's south edge.

Fix (commit 23adee8): after global placement, each tie whose one load is a
tile pin on the array's outer edge goes just outside that edge, level with
its pin (452 ties, the 432 sum inputs and 20 history-depth bits of tiles 0
to 3). Ties of pins that face a channel stay where they are, since the
channels have no rows. The floorplan check passes on the placed database.
The build ``ffe_top_j`` runs the placement again from run h's scan
database, with both fixes.

.. table:: Table 4 ffe_top_j against ffe_top_i, flow timer

   ==================  ========================  ========================
   Stage               ffe_top_j                 ffe_top_i
   ==================  ========================  ========================
   Clock, repaired     -100.3 / -0.2 ps          -100.3 / -0.2 ps
   Global route        -8.0 / +3.1 ps, no        -11.0 / +3.2 ps, no
                       overflow, 8.28% usage     overflow, 8.51% usage
   ==================  ========================  ========================

The detailed route of ffe_top_j (``ROUTE_END_ITER=24``, the stage's own
bound, 14 threads) ran its 24 passes in 126.4 minutes at a peak of 36.5
GB and ended at that bound with 11 markers:

.. table:: Table 5 Router markers by pass, ffe_top_j

   ====  ===========  ===========  ===========
   Pass  ffe_top_j    ffe_top_i    ffe_top_h
   ====  ===========  ===========  ===========
   0     28,897       29,347       29,845
   1     8,698        9,631        9,465
   3     2,528        2,981        2,727
   6     1,017        1,358        1,079
   9     543          725          790
   10    372          467          553
   12    141          265          303
   15    82           \-           \-
   18    29           \-           \-
   19    13           \-           \-
   21    11           \-           \-
   23    11           \-           \-
   ====  ===========  ===========  ===========

At pass 10 the corner held 51 markers (ffe_top_i 152, ffe_top_h 420), the
north band over tile 4 203 and the south turn 112; by pass 15 these were
35, 15 and 30. All 11 markers of the last pass stand on tile 0's west edge
(x 208.2 to 208.8 um): eight shorts on M2 to M4 within 0.6 um of its lower
left corner (y 38.3 to 38.8 um), between C3's row data
(``c3_row_data[60]``, ``[70]``, ``[106]``, ``[116]``, ``[143]``) and nets of
the feet and of FIFO 1, and three M6 spacing markers between
``c3_err_sign[17]`` or ``net2635`` and tile 0's own shapes at y 41.7 and
73.7 um. C3's 144 row-data and 24 error-sign wires leave foot 3 at the
corner and run up the 6.4 um between FIFO 3's stack (east edge at 200.17
um) and the tile array (206.59 um with its keep-out) to the west-edge pins
of tiles 0 to 3. The layout picture is ``runs/ffe_top_corner_routed.png``
(``flow/ffe_top/image.tcl`` at stage ``5_2_route``, reduced to 16
colours).

On the route's extraction the flow timer reads -155.8 ps of setup at SS
(``u_foot_2/cfg_step``, then ``u_foot_0/cfg_tap_data[14]`` at -96.3 ps and
``u_foot_1/cfg_step`` at -86.6 ps) and -16.4 ps of hold at FF
(``sample_data[101]``), against -193.7 ps and -26.5 ps on run h's route.

ECO stage on ffe_top_j
----------------------

The ECO stage (flow of commit c52cd71, 14 threads) was started on this
route late in the working session. Its steps before its own route read:

- Clock balance at both corners: group means 375.3 to 478.2 ps at SS and
  238.1 to 331.0 ps at FF before, 366.2 to 446.0 ps and 247.0 to 331.0
  ps after two rounds (37 delay buffers added, 31 removed), nine clock
  leaves split.
- ``ctrl_clk`` led ``clk`` by 41.9 ps at SS; one delay buffer came out of
  its root chain, against 60 ps.
- -138.1 ps of setup at SS and -28.9 ps of hold at FF after the clock
  edits; then 121 slew buffers, setup repair and 557 hold buffers, and
  -62.6 ps at SS and +10.0 ps at FF before its route (run h's first ECO
  run: -107.4 and +10.0 ps).
- 1,828 changed nets and 2,652 beside changed cells to route again, with
  698 clock nets kept routed.

Its route went from 18,297 markers after pass 0 to 2,519 after pass 1
(run h's first ECO run: 21,911 and 2,736) and was then stopped at the end
of the working session, at 39 minutes into the stage. No ECO database,
final database, GDS or sign-off figure exists for this route.

The two sum turns
-----------------

The other two places lie where the sum cascade turns between columns. The
columns run up and down in turn (tiles 0 to 3 up, 4 to 7 down, 8 to 11 up,
12 to 15 down), so 432 sum wires turn in the north band from tile 3 to
tile 4 and from tile 11 to tile 12, and in the south band from tile 7 to
tile 8. Each turn's pins are M5 along the tiles' facing edges, and its
432 horizontal runs over the turn's 214 um need 54% of the M4 and M6
tracks of the north band's 22 um (802 tracks at the platform's pitches of
48 and 64 nm) and 34% of the south band's 34.5 um (1,258).

- South, 431.3 to 437.9 um, 31.3 to 38.9 um: the turn from tile 7 to tile
  8 crosses the channel's foot, where foot 1's cells stand (679 of them
  between x 420 and 460 um) with their scan-enable buffers (``net4818``,
  ``net4787``) and the row data of column C2 going up the channel.
- North, 336.2 to 345.4 um, 265.0 to 270.0 um: the turn from tile 3 to
  tile 4 passes over the core-side register file's densest cells (61 to
  70% cell area in the 6 um above the array at x 320 to 380 um, on run h's
  clock-stage database); the markers name that file's own nets.

The turn from tile 11 to tile 12 passes over a lighter part of the north
band and has no markers. On ffe_top_j the router had cleared both turns
by pass 19 without a fix of their own.

One more site of padding on the feet's cells (two a side, as the register
files have) was tried at placement in a build of its own: the feet's
densest 20 um bins in the 6 um under the array went from 57, 83, 63 and
70% cell area to 56, 79, 62 and 66%, since padding acts in legalization
only, so it was not routed and is not in the flow.

What was not checked
--------------------

- No ECO stage ran on ffe_top_i, and ffe_top_j's was stopped in its
  route's second pass; no final database, GDS or sign-off check exists
  for either. The sign-off figures in the README are still those of run
  h after its first ECO run.
- ffe_top_i's route was stopped after 13 passes; its figures are those of
  its per-pass reports.
- The route of ffe_top_j did not end on its own: it stopped at its bound
  with 11 markers.
- The counts by place come from the router's per-pass reports, binned by
  20 um; the names of nets come from the same reports.
