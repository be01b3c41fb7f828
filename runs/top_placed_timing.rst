.. ============================================================================
.. top_placed_timing.rst
.. First placed timing of ffe_top on the tile's own views
.. ============================================================================

===============================
Run: top placed timing
===============================

``make top-timing`` took the top from its RTL (T = 1) through ORFS synthesis
and the project's floorplan, pin, macro, grid, scan, placement and timing
stages, on the tile's placed abstract (102.6 x 51.3 um) and its slow-corner
model. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates, 10%
on the FIFO macros, 25 ps of setup uncertainty and ideal clocks. The tile
model carries the tile's 270 ps insertion budget in its arcs, and the FIFO
macros have only a typical view, so every figure here is an estimate.

1. Outline
==========

The outline follows from the tile, as shown in the following table.

.. table:: Table 1.1 Outline

   ==========================  ===================================================
   Item                        Value
   ==========================  ===================================================
   Tile array                  4 x 102.6 + 3 x 10.8 = 442.8 um wide,
                               4 x 51.3 + 3 x 5.4 = 221.4 um high
   Core height                 36.72 (south band) + 221.4 + 24.3 (north band),
                               rounded up to 1,046 rows = 282.42 um
   Die                         860.22 x 286.74 um, 3.000:1, core margin 2.16 um
   Tiles in the die            84,214 of 246,659 um2, 34.1%
   Widest channel              10.82 um (columns), 5.40 um (stacked tiles)
   Top cells after synthesis   27,595 (slicer 11,585, search controller 7,465),
                               against 16,000 planned and a ceiling of 32,000
   Instances after placement   47,713, of which 15,549 taps and endcaps, 3,038
                               scan flip-flops and 25 macros
   ==========================  ===================================================

2. Timing
=========

After placement the worst setup slack is -66.4 ps (TNS -13,568 ps, 435
failing endpoints) and the worst hold slack +8.3 ps on ideal clocks. The
remaining misses are set by the RTL rather than by the floorplan. Three path
classes account for them::

    core_rst_n$_DFF_P_ -> u_search/dwell[139]$_SDFF_PP0_
        20 stages, 7 repair buffers (439 ps), arrival 908 ps, slack -66 ps
    u_axi_regs/write_word_2[1]$_DFFE_PP_ -> u_foot_1/cfg_step$_SDFF_PN0_
        23 stages, 7 repair buffers (337 ps), arrival 905 ps, slack -63 ps
    smp_data[143] -> sample_data[143]$_SDFF_PN0_
        6 stages, 4 repair buffers (291 ps), arrival 860 ps, slack -35 ps

The single register ``core_rst_n`` gates the synchronous reset of every top
register, in the north band, the east region and the four column feet, so
about 400 ps of each cycle goes to distributing it. A control-side write
reaches a column foot's strobe register through the core-side decode in one
core cycle, from the north band to the south band. Both need a register
stage in the RTL (a reset register for each unit, and the request registered
in the north band), which the specification's cycle counts (section 6.7)
must then allow. The sample register is pulled toward FIFO1 and the C0
launch, away from its pins.

Two placement changes were tried against this run, and both were undone.
The runs compare as follows.

.. table:: Table 2.1 Placement variants

   ===========================  ==========  ===========  ============
   Item                         Kept        Sample and   Reset
                                            decision     register in
                                            pins low     north band
   ===========================  ==========  ===========  ============
   Worst setup slack, ps        -66.4       -163.6       -207.5
   Total negative slack, ps     -13,568     -76,752      -139,936
   Failing endpoints            435         683          1,406
   Worst class                  reset to    reset to     reset to
                                search      search       search
   ===========================  ==========  ===========  ============

Moving the sample and decision pins to the lower half of their edges met the
sample path, but the reset register moved away from the north band and every
reset path lost about 100 ps. Holding the reset register in the north band
took the reset too far from the slicer and the column feet. Either way the
single reset register decides the result. The kept variant was run twice and
gave the same figures both times.

3. Checks
=========

The timing stage fails as it must, on 16 unconstrained endpoints: the tile's
model gives ``scan_out`` no arc, because the tile's chains are not stitched
when its views are written. ``signoff run --early`` lists the same pins as
having no driver yet, which only an early run allows.

Each gate of the timing stage was seen to fail on a bad input, and each
message names its cause:

- a ``set_load`` on a port that does not exist: ``1 constraint(s) match
  nothing``,
- the decision output delays removed: ``There are 211 unconstrained
  endpoints``,
- tile 6 moved onto tile 5: ``macros u_tile_05 and u_tile_06 overlap`` and
  ``supply pin u_tile_06/VDD not reached by the grid``,
- one flop's VDD pin disconnected: ``supply pin core_reset_stage$_DFF_P_/VDD
  not on VDD``.

The results of the checks are listed in the following table.

.. table:: Table 3.1 Checks

   ============================  ================================================
   Check                         Result
   ============================  ================================================
   Floorplan check               PASS, 3,038 scan flip-flops on chains 16 and 17
   Floorplan check, bad input    FAIL on a C2 tile in R0, a buffer moved into a
                                 channel and a FIFO macro in MY
   ``--early``, placed database  PARTIAL (lock, placement, sdc, constrained,
                                 exceptions passed), 38 s
   ``--early``, synthesized      PARTIAL (lock, sdc, constrained, exceptions
   netlist                       passed), 30 s
   ============================  ================================================

The early runs used a typical tile view written in a scratch folder by the
tile's own view script, since the tile flow writes only the slow and fast
views.

4. Stage times
==============

Each stage took the time shown below, on 4 threads.

.. table:: Table 4.1 Stage times, s

   =========  =========  ====  ======  ===  ====  =====  ======  =====
   Synthesis  Floorplan  Pins  Macros  PDN  Scan  Place  Timing  Check
   =========  =========  ====  ======  ===  ====  =====  ======  =====
   62         5          0.5   1.5     9    2     350    17      5
   =========  =========  ====  ======  ===  ====  =====  ======  =====

5. Not checked
==============

Grid connectivity was not checked in the flow: ``check_power_grid`` ran for
more than ten minutes on one net of this grid and was stopped. The timing
stage checks instead that every supply pin is on its net and that a via of
the top grid lands on every macro supply pin. Static IR drop was not
analysed, so the bump pitch rests on the derivation in the sign-off notes.
Crossings, hold after the clock tree and routing were not run.

6. Rerun with the tile scan outputs held
========================================

The timing stage then stopped on sixteen unconstrained endpoints,
``scan_out[0]`` to ``scan_out[15]``, because the tile's view has no arc to
its scan outputs while its chains are unstitched. The top's SDC now holds
the tiles' ``scan_out`` pins at 0 by case analysis, with its reason. The
whole top was placed again from the floorplan on 8 threads (the SDC is an
input of every stage), with the RTL of commit 89cfd3d, which registers the
slicer's level constants and the tap strobes. The figures compare as follows.

.. table:: Table 6.1 Before and after

   ============================  ==============  ==============
   Item                          Section 2       Rerun
   ============================  ==============  ==============
   Worst setup slack             -66.4 ps        -34.0 ps
   Total negative slack          -13,568 ps      -6,561 ps
   Worst hold slack              +8.3 ps         +7.8 ps
   Timing stage                  failed          passed
   Floorplan check               PASS            PASS
   ``--early`` on the placed db  PARTIAL         PARTIAL (lock, placement,
                                                 sdc, constrained, exceptions)
   ============================  ==============  ==============

The worst paths are still the reset register ``core_rst_n`` to the search
controller's dwell counters (-34.0 ps) and to the core registers' tap strobe
stage (-33.8 ps). They are within the placement target of -45 ps, and the
reset register for each unit remains the fix for them.
