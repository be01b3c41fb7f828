.. ============================================================================
.. top_zone_route.rst
.. Top: padded placement, clock zones by side, sample registers, ECO wire
.. ============================================================================

=====================================================================
Run: top route of the padded placement with clock zones kept by side
=====================================================================

This record takes the top from its scan database (build ``ffe_top_m``'s,
the RTL of commit 132bddc and the floorplan of commits f28a3fc and
d48124a) through placement with global placement padded by three sites a
side (commit 8f41656), and follows what the clock stage then showed: a
clock zone that straddled two regions, the sample registers far from their
pins, and zones too long for their trees. It then routes the result and
runs the ECO stage with a wire calibrated on the last routed top. Setup
figures are at SS and hold figures at FF; figures before the detailed
route are the flow's timer on placement or global-route estimates.

Padded placement (build ffe_top_s)
----------------------------------

Placement with the padding (flow of commit 4c9c889) read -20.9 ps, on one
endpoint, the sample port ``smp_data[142]``, as the padding trial had. The
clock stage then read -119.6 ps before its repair and -63.8 ps after it
(build ffe_top_m: -73.6 and -14.2 ps), and its top registers and FIFO
clock pins spread over 311.7 to 436.8 ps after balancing (ffe_top_m:
366.1 to 435.5 ps). Its global route ended without overflow at -31.0 ps
and -1.7 ps of hold.

The worst path after the repair ended at ``u_core_regs/tap_clear[1]``, in
the north band at (206.8, 264.3 um), whose clock came from
``clone_1_clk_tap_7``, a copy of zone 7's tap that the clock tree builder
had made beside it and fed over 250 um of wire (three repeaters) from the
south spine. Zone 7 held eight of FIFO 2's read registers in the west
region at y 124 to 132 um, two of FIFO 3's, and three of the register
file's at (206, 262 um): the zones were cut by span alone (at most 150 um
a side), and with the padding three of the register file's registers had
moved west to within 140 um of FIFO 2's. Their capture clock came 130 ps
before the launch clock of ``u_core_regs/pairing_flag``.

Zones by side (commit 58abfdf)
------------------------------

``flow/ffe_top/cts.tcl`` now sorts the top's registers by the side of the
tile array they stand on (north band, south band, west region, east
region) before cutting zones. On the same placement (build ffe_top_t) the
clock stage made 33 zones (1,088 registers in the north, 990 in the south,
602 in the west and 570 in the east), its registers and FIFO pins spread
over 382.2 to 430.5 ps, and it read -55.6 ps after its repair, on the
sample port ``smp_data[142]``.

Sample registers beside their pins (commit 58abfdf)
---------------------------------------------------

The sample ports carry 320 ps of input delay in the 889 ps cycle, so about
520 ps at SS remain from the pin to the sample register, while the
register's outputs (FIFO 1's write data and the cursor cluster's rows)
have the whole cycle. Global placement put the registers where their
outputs pulled them within FIFO 1's channel: with the padding,
``sample_data[142]`` stood at y 82 um, 195 um below its pin at y 277 um,
and the path ran through five repeaters. ``flow/ffe_top/place.tcl`` now
moves each sample port's register, with the single-fanout gates between it
and its port buffer (the reset gate), 8 um inside its pin, for
legalization to place: 145 ports, 290 cells. Placement then read +0.4 ps
(build ffe_top_u) against -20.9 ps.

Zone span (commit 58abfdf)
--------------------------

With the sample registers in a strip along the west edge, the 150 um zones
made two strips 137 um long there, whose trees came 48 and 52 ps after
the target of 397.8 ps; balancing only adds delay, and the clock stage
stopped on its own check at 58.5 ps of group spread (build ffe_top_u).
Zones of at most 75 and 100 um were tried on that placement:

.. table:: Table 1 Zone span at the clock stage

   ======  =====  ====  =======  ================  ============  =======
   Span    Zones  Taps  Delay    Registers and     Setup after   Hold
                        buffers  FIFO pins (ps)    repair (ps)   buffers
   ======  =====  ====  =======  ================  ============  =======
   150 um  45     70    \-       stopped: groups   \-            \-
                                 spread 58.5 ps
   100 um  69     94    463      382.5 to 417.7    -8.1          1,814
   75 um   89     114   678      384.5 to 417.7    -8.7          1,943
   ======  =====  ====  =======  ================  ============  =======

100 um is the default now (``ZONE_SPAN`` sets another). On build
ffe_top_m the stage had read -14.2 ps with 1,133 hold buffers.

Global route (build ffe_top_u100)
---------------------------------

The global route stage sized 885 drivers of nets over the array and
buffered 13, and ended without overflow (8.38% usage) at -28.6 ps at SS
and -13.0 ps of hold at FF. Its worst paths run from the search
controller's slot and dwell registers through 20 levels of logic to the
register file's offsets, with the capture clock 63 ps before the launch
clock (376.7 against 439.9 ps): the class that ended build ffe_top_m at
-51.6 ps.

Detailed route (build ffe_top_u100)
-----------------------------------

The detailed route (14 threads, the stage's bound of 24 passes) ran 76
minutes at a peak of 35.7 GB, and ended at the bound with 4 markers:

.. table:: Table 2 Router markers by pass

   ====  ============  ===========
   Pass  ffe_top_u100  ffe_top_m
   ====  ============  ===========
   0     22,812        28,701
   1     4,937         8,787
   3     395           2,224
   6     51            800
   10    13            206
   13    4             24
   16    4             1
   23    4             1
   ====  ============  ===========

None stands in the north band. All four are at tiles' west edges, between
a top-level wire and the tile's own obstruction, which covers the whole
tile on M1 to M6 from its west edge: ``c2_row_data[95]`` on M4 and
``c2_row_data[72]`` on M2 at tile 7 (x 322.1 um), ``offset[28]`` on M2
at tile 4 (x 322.1 um) and a short of ``c1_row_data[88]`` on M6 at tile 8
(x 435.55 um). The tile's west edge holds 235 M4 pins at a pitch of 0.19
to 0.24 um. The route's picture is ``ffe_top_zone_routed.png``
(``flow/ffe_top/image.tcl`` with ``IMAGE_STAGE=5_2_route``, reduced to 16
colours).

ECO wire (commit 58d533d)
-------------------------

On build ffe_top_m the ECO stage repaired setup to +5.2 ps before its
route, on the extraction for unchanged nets and placement estimates for
the nets it changed, and read -51.6 ps after its route.
``scripts/wire_rc_calibration.tcl`` times the worst setup paths of a
routed top on its extraction and again on placement estimates. On build
ffe_top_m's final database (736 paths starting in the top's units):

.. table:: Table 3 Routed less estimated data delay (ffe_top_m)

   =========================  =====  ======  =====  =====  =====  =====
   Signal wire                Mean   Median  p10    p25    p75    p90
   =========================  =====  ======  =====  =====  =====  =====
   kit average, 0.0323        32.6   34.9    0.1    0.5    48.6   67.2
   kohm/um, 0.173 fF/um
   0.0485, 0.190              7.1    3.1     -10.5  \-     \-     34.7
   0.055, 0.190               1.0    0.0     -19.3  -4.9   9.5    27.9
   0.0485, 0.208              -6.3   -4.1    -28.9  \-     \-     17.1
   0.060, 0.200               -11.0  -5.3    -37.2  \-     \-     13.2
   M2's layer values          12.7   8.9     -3.7   \-     \-     42.0
   =========================  =====  ======  =====  =====  =====  =====

(ps; the rows without quartiles came from the trial script that preceded
it, on the same paths.) The ECO stage now estimates with 0.055 kohm/um
and 0.190 fF/um, and repairs setup to a margin of 10 ps (was 5), which
three paths in four stayed within.

ECO stage (build ffe_top_u100)
------------------------------

On the route's extraction the ECO stage (commit 58d533d, 14 threads) read
-105.9 ps at SS and -16.2 ps of hold at FF (build ffe_top_m: -173.2 and
-25.4 ps). Its clock edits added 61 delay buffers and removed 27 over two
balancing rounds and split no leaf; the group means went from 361.3 to
455.8 ps at SS against a target of 397.8 ps to an expected 381.0 to 421.7
ps. Its slew repair inserted 245 buffers on 182 nets and resized 37 cells;
its setup repair, on the calibrated wire, resized 439 cells (209 up, 230
threshold swaps), swapped pins on 72 and cloned 11, and stopped at +6.2
ps against its margin of 10 ps; its hold repair inserted 721 buffers. It
read +6.2 ps at SS and +10.0 ps at FF before its route (598 cells
changed, 2,405 nets and 2,352 beside them rerouted), against +5.2 and
+10.0 ps on build ffe_top_m.

Its route stopped twice at the start of its third pass with DRT-1231, a
pin without an access point: ``u_core_regs/tap_clear[8]``'s SE pin after
16,159 and 1,144 markers, and, after the stage had unrouted the nets of
every cell within 3 um of the changed cells and of that cell and routed
again from the first pass (26 minutes a pass over the die at this count),
``u_foot_3/launch_data[59]``'s SI pin after 22,990 and 2,316. The router's
pin access had found an access point for every pin before each attempt
(``#stdCellPinNoAp = 0``); both pins are scan inputs of flip-flops. The
third and last attempt passed its third pass, and ended at the stage's
bound of 12 passes with 2,319 markers (24,676, 3,730, 3,102 and 2,362 in
its first four passes, 2,321 in the fifth and sixth, and 2,320 to 2,319
from the seventh on). The stage ran 3.0 hours in
all at a peak of 40.1 GB.

.. table:: Table 4 Markers of the ECO route (``scripts/marker_map.py``)

   ====================================  =======
   Where                                 Markers
   ====================================  =======
   north band                            1,535
   south band                            316
   east region                           260
   west region                           107
   over the array                        101
   ====================================  =======

By net, 1,232 are on the core-side register file's and 604 on the search
controller's; by type, end-of-line keep-outs 699, shorts 692, spacing
331, unfinished checks 258. The densest 10 um bins are in the north band
at x 310 to 380 um, y 260 to 280 um (232 in x 320 to 330 um, y 260 to 270
um), and one at tile 8's lower left corner (x 430 to 440 um, y 30 to 40
um, 103). The detailed route before the stage had left none in the north
band. Between them stand the stage's 721 hold buffers, 245 slew buffers
and 439 resized cells, and the two retries, which unrouted the nets of
every cell within 3 um of a changed cell (3,789 cells, 2,159 nets) and
routed the die again; which of them filled the north band was not
traced.

The final database was built from it (``flow/ffe_top/final.tcl``, its own
extraction): the flow's timer reads -42.0 ps at SS (``u_core_regs/
pairing_flag`` to ``u_search/dwell[129]``) and +1.3 ps of hold at FF,
against -51.6 and +1.0 ps on build ffe_top_m, on wires that still hold
2,319 router markers. The result is not usable for sign-off, and no
sign-off check has run on this build.
