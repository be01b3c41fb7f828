.. ============================================================================
.. top_routability_route.rst
.. Top on the routability-driven placement, routed, with two ECO runs
.. ============================================================================

=================================================
Run: top on the routability-driven placement
=================================================

The routability-driven placement of commit 75d8b1b (run record "top with
padded units, route and first ECO", placement trials) was routed in detail
and taken through the ECO stage twice, in the build folders
``build/ffe_top_f`` (route and first ECO run) and ``build/ffe_top_g``
(second ECO run on the same route). Floorplan, pins, macros, grid and scan
are those of that record, the netlist is that of RTL commit 591fe4f and the
tile's views are those of tile run 3. All figures below are at the SS
corner for setup and at the FF corner for hold unless stated.

Detailed route
--------------

The route ran on 14 threads with ``ROUTE_END_ITER=12`` (thirteen passes) in
102.1 minutes, at a peak of 34.2 GB, against 159.8 minutes for twelve
passes of the padded placement.

.. table:: Table 1 Router markers by pass

   =====  ==================  ======================  =======
   Pass   Padded placement    Routability-driven      Minutes
   =====  ==================  ======================  =======
   0      48,490              31,314                  18
   1      23,516              9,982                   20
   2      21,398              8,284                   7
   3      10,269              3,387                   9
   4      7,651               2,295                   6
   5      6,392               1,868                   5
   6      5,761               1,544                   5
   7      5,159               1,408                   4
   8      4,783               1,217                   6
   9      4,300               1,077                   5
   10     3,141               745                     4
   11     2,381               550                     7
   12     \-                  462                     5
   =====  ==================  ======================  =======

The north band, which held 1,995 of the padded route's 2,381 markers, now
holds 27. Of the 462 markers, 384 lie in two 20 um bins of the south band,
both at the foot of a column channel: x 200 to 220 um and y 20 to 40 um
(239, at the lower left corner of tile 0, where the row data of the west
FIFOs, ``c3_row_data`` and ``fifo_3_data``, come down between the stacks
and the array and turn east), and x 420 to 440 um at the same height (145,
where the channel between columns C1 and C2 meets the band). They are
shorts (156), end-of-line keep-outs (148) and spacing on M2 to M4. The
route was bounded, so it did not end on its own.

Setup and hold on the route alone, in the flow's timer on its own
extraction: -167.5 ps and -20.2 ps. The worst setup path is the one of
the earlier records: tile 6's ``tap_data[8]`` (668.9 ps at the tile's pin)
drives 74.4 fF of channel wire (270.2 ps) to the search controller's
threshold test (about 290 ps) at ``strong_tile[6]``. The second is
``u_core_regs/depth[14]`` through the step-refused test and the step
logic (1,111.6 ps) and 68.5 fF of channel wire (212.8 ps) to
``u_foot_2/cfg_step``, -160.1 ps.

ECO stage, first run
--------------------

The first run used the flow of commit 96fd7cd on 14 threads
(``ECO_ROUTE_END_ITER=8``) and took 72.7 minutes at a peak of 38.5 GB. It
had three fixes from the padded record:

- Tie cells whose load is a tile or a FIFO macro stay where placement put
  them (commit 3d25bf8). All 1,228 ties that the earlier stage moved were
  such loads, sent to the block's corner; none moved in this run.
- The nets over the array (1,650 here) are kept from repair (commit
  11ddcab).
- Nets created or changed by the clock edits and by the slew repair get
  the placement estimate, the extraction staying on all others (commit
  96fd7cd). The stage had timed them bare (EST-0027). Making the estimate
  the session's parasitics source stopped the repair in three trials
  (EST-0104 in ``insert_buffer``, GRT-0703 and RSZ-0074 in
  ``repair_timing``), so only those nets are estimated.

Its steps read: clock balance over group means of 383.0 to 511.1 ps
against 434.7 ps (30 delay buffers added, 26 removed), two leaves split,
71 nets estimated, then -145.7 ps, with hold at -26.4 ps; 135 slew
violations and 102 buffers; 632 setup endpoints repaired to -99.5 ps with
5 left (578 cells resized, 29 cloned); 455 hold buffers; -99.5 ps and
+10.0 ps before its route. Its route (3,102 nets beside 576 changed cells
unrouted with the changed nets) went 27,224, 3,302, 2,459, 1,282, 969,
812, 694, 652 and 575 markers over nine passes.

The final database read -220.0 ps and -17.0 ps in the flow. The worst path
is tile 7's ``tap_data[11]`` channel net: the stage had unrouted it as a
neighbour of a changed cell, and the incremental global route gave it
lower layers. Its extracted resistance rose from 3.6 kohm on the route to
8.4 kohm (61.9 fF), and its delay from about 270 ps to 430.3 ps.

Sign-off in parts on the first run's final database (a copy of the top's
configuration naming ``build/ffe_top_f``), both modes alike:

.. table:: Table 2 Sign-off checks, first ECO run

   ==========  ====================================================================
   Check       Result
   ==========  ====================================================================
   slack       setup -220.0 ps at SS (157 of 16,950 endpoints, 4.895 ns in all),
               -35.2 ps at TT (1 endpoint); hold -15.1 ps at FF (20 endpoints,
               ``smp_data[82]`` to its port register)
   electrical  361 pins over 320 ps of slew at SS (worst 955.7 ps, wire4489/A),
               169 at TT, 160 at FF; capacitance passes
   clocks      13 of 16 items; clock-pin slew 78.1 ps at TT on 9 of 3,305 pins
               (``u_foot_2/cfg_step``); port skew at FF 48.8 ps against 44.5 on
               22 of 341 port registers (``sample_data[84]``, 336.7 ps against a
               mean of 287.9 ps)
   routing     stopped by hand after its first window, no verdict
   drc         stopped by hand after 20 of about 499 windows
   lvs         not reached
   antenna     N/A, the kit has no antenna rules
   ==========  ====================================================================

The DRC ran at four windows a minute on four jobs, so the top's whole
deck takes about two hours, and its run held 18 GB. It and the routing
check were stopped to free the machine for the second ECO run, since
the route carries 575 markers, shorts among them.

The port skew and the input hold misses have one cause: the input port
registers of the sample bus hang on the tree's south-west branch, which
arrives about 49 ps after the mean of the port registers at FF and has no
delay buffers for the balance to take out.

The flat scripts on the first run's final database: ``scripts/clock_tree.sh``
read a skew of 98.2 ps at SS, 97.4 ps at TT and 107.4 ps at FF against 100
(CLOCK TREE FAIL at FF, from ``u_foot_2/cfg_enable[1]`` to tile 3's latest
flip-flop), a latest insertion of 521.2 ps against 595, the top's share up
to 341.8 ps against 350 and the tile's up to 155.7 ps against 200.
``scripts/flat_timing.sh`` read -226.0 ps of setup at SS over 158
endpoints and +3.8 ps of hold at FF (FLAT TIMING FAIL). The flat timing
holds no port budgets, so it does not see the input hold misses that
sign-off reads.

RTL retimings
-------------

The two worst setup paths of the route alone both end on a channel wire
that crosses the array, behind logic in the north band. Both are retimed
in the RTL, with the report lines above as the reason (README, RTL
freeze):

- Commit e4e42c3 registers the step-refused conditions (depth_k = 63,
  depth_k = 1) beside the depths, so that the step logic behind
  ``cfg_step`` starts at a register. Same function, proven by Yosys
  induction on the top with every other unit cut out (``make
  retiming-proof``, 25,701 of 25,701 cells); a variant with a wrong
  decode was seen to fail the proof.
- Commit b8d6e50 registers the upper byte of each tap of ``tap_data`` in
  the search controller as it arrives and judges strength from that
  register one cycle later (specification, section 6.6). It is proven
  equal to the previous controller behind one register stage on
  ``tap_data``, and the model, the bench cases ``search_restart`` and
  ``search_residue`` and the vectors were updated. The top's bench,
  coverage and mutants pass on it (``signoff run --only
  lock,design,bench``, ``coverage`` and ``mutants``, 29 of 30 and 20 of 20
  in control).

Neither has been synthesized, placed or routed. A rough estimate from the
path above puts the tap byte register at about 1,133 ps against about
1,255 ps required, before the channel wire's share that the first ECO
run showed can grow.

ECO stage, second run
---------------------

The second run (build folder ``build/ffe_top_g``, flow of commit 35847f8,
11 threads, ``ECO_ROUTE_END_ITER=8``, 79.8 minutes at a peak of 38.1 GB)
started from the same route and kept the nets over the array routed
beside changed cells (commit 32c8334). A first attempt of it with a hold
margin of 30 ps inserted 6,467 hold buffers against 455 and would have
unrouted 12,907 nets; it was stopped before its route and the margin
went back to 10 ps (commit 35847f8). Its repair read the same figures
before its route as the first run (-99.5 ps, +10.0 ps). Its route went
21,860, 3,028, 2,131, 918, 708, 653, 578, 537 and 473 markers over nine
passes.

Sign-off in parts on its final database (``--only
slack,clocks,electrical``, both modes alike), against the first run:

.. table:: Table 3 Sign-off checks, second ECO run

   ==========  =========================================  =========================================
   Check       Second run                                 First run
   ==========  =========================================  =========================================
   slack       setup -227.9 ps at SS (144 endpoints,      setup -220.0 ps at SS (157 endpoints,
               4.42 ns in all), -43.2 ps at TT (1);       4.895 ns in all), -35.2 ps at TT (1);
               hold -12.9 ps at FF (7 endpoints)          hold -15.1 ps at FF (20 endpoints)
   electrical  356 pins over at SS (worst 988.0 ps), 169  361 pins over at SS (worst 955.7 ps), 169
               at TT, 159 at FF                           at TT, 160 at FF
   clocks      clock-pin slew 77.8 ps at TT on 9 pins;    clock-pin slew 78.1 ps at TT on 9 pins;
               port skew 46.2 ps at FF on 6 of 341        port skew 48.8 ps at FF on 22 of 341
   markers     473                                        575
   ==========  =========================================  =========================================

The worst path is unchanged: tile 7's ``tap_data[11]`` channel net still
takes 444.2 ps. The net was not unrouted as a neighbour this time but as a
changed net, because the setup repair swapped its driver ``wire8021``
from BUFx24 of the L flavour to the SL flavour, and the stage reroutes
every net whose cells changed master. The kit's threshold flavours share
one layout, so a flavour swap could keep the net's wires; that is not yet
in the flow. The flat scripts on this database had not finished when this
record was written.

Not run
-------

DRC and LVS to their end, sign-off's routing check, the layout, scan and
floorplan checks and the scan-shift simulation on either final database.
The top on the retimed RTL has not been synthesized, placed or routed.
The layout picture, ``ffe_top_routability_routed.png``, is the first ECO
run's final database (``flow/ffe_top/image.tcl``, reduced to 16 colours).
