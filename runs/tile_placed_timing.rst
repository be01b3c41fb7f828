.. ============================================================================
.. tile_placed_timing.rst
.. First placed timing of ffe_tile and the running-sum block
.. ============================================================================

===============================
Run: tile placed timing
===============================

``make tile-ci`` took the tile from the RTL of commit e91a45a (T = 1) through
synthesis, the project's floorplan, pin, grid, scan, slice, placement and
timing stages, the floorplan check and ``signoff run --early``. Timing is at
the slow corner (SS, 0.63 V, 100 C) with scan flops, the four clock gates,
5% derates and 25 ps of setup uncertainty, on ideal clocks with no latency,
so that port delays count from the clock edge at the registers.

In the first placement both register blocks of each slice sat across the
middle of the core. The worst path was a running-sum register to its north
pin, where the scan flop's QN needs an inverter ahead of the port buffer::

    adder/slice[7].running_sum[10]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)  63.1
    adder/_05572_/Y (INVx1_ASAP7_75t_L)                                  32.7
    output683/Y (BUFx2_ASAP7_75t_L)                                      42.7
    sum_out_data[136] (out)                         139.1 of 150.0      10.9 slack

The adder ahead of the register had 75 ps to spare, so the running-sum block
was moved up to 85% of the core height, close to the pins that it drives.
The window block stays across the middle. The paths compare as follows.

.. table:: Table 1 Worst slack by path class, ps

   ====================================  =================  =================
   Path                                  Sum block at 50%   Sum block at 85%
   ====================================  =================  =================
   running-sum register to sum_out       10.9               33.8
   tap accumulator to tap_data           26.0               23.9
   sum_in through the adder              75.3               57.0
   coefficient to product register       66.2               28.1
   row pin to window register 23         403.0              404.1
   worst setup slack of the tile         10.9               23.9
   ====================================  =================  =================

The coefficient path moved with the placement of the multipliers rather than
with the sum block. It is now the worst register-to-register path: the
register ``accumulator/tap[0].coefficient[0]`` drives all 24 multipliers
through two inverters and two buffers (317 ps) before 14 stages of the
multiply, and reaches ``multiply/symbol[0].tap[0].product[10]`` at 807.6 ps
against 835.7 ps.

The results of the run are listed in the following table.

.. table:: Table 2 Results

   ===========================  ===========================================
   Item                         Result
   ===========================  ===========================================
   Die                          102.600 x 51.300 um, core 100.440 x 49.140
   Start utilization            57.52% (2,839.2 um2, flops at scan size)
   Cells after repair           22,418, of which 11.9% SLVT
   Worst setup slack            +23.9 ps, TNS 0, no failing endpoint
   Floorplan check              PASS, 1,152 slice registers in place
   ``signoff run --early``      PARTIAL, lock, placement, sdc, constrained
                                and exceptions passed
   Time, synthesis to timing    2 min 22 s on 8 threads, early run included
   ===========================  ===========================================

Each stage took the time shown below.

.. table:: Table 3 Stage times, s

   =========  ==========  ====  ===  ====  ======  =====  ======
   Synthesis  Floorplan   Pins  PDN  Scan  Slices  Place  Timing
   =========  ==========  ====  ===  ====  ======  =====  ======
   37         4           4     4    4     4       36     22
   =========  ==========  ====  ===  ====  ======  =====  ======

The checks were each seen to fail. The timing stage stopped on a name that
matches nothing (STA-0366 turned into an error), on an SDC without output
delays (check_setup), on a scan flop moved half a site (DPL-0033) and on a
VDD pin tied to VSS. The floorplan check failed on the grid database, before
the scan swap (3 failures), and on a copy with one north pin moved west and
one window register moved out of its slice (2 failures).

Not checked here: hold, which waits for the clock tree, routing congestion
around the register blocks, and the scan path timing once the chains are
stitched.
