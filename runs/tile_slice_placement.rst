.. ============================================================================
.. tile_slice_placement.rst
.. Slice registers by region fences or by fixed placement
.. ============================================================================

=============================
Run: tile slice placement
=============================

The slice stage must keep the 30 window registers and the 18 running-sum
registers of symbol j inside slice j from global placement to the end of the
flow. The first attempts gave each slice an odb region (``dbRegion_create``,
``dbGroup_create``) and let the global placer keep the members inside. They
ran on the first tile netlist (T = 3, 41,357 cells) with ``global_placement
-density 0.7``.

Regions spanning the full core height leave no room outside them, and the
global placer treats a region of either type as a fence for every other
cell, so it stopped at once::

    [INFO GPL-0017] Fixed instances area:         8894.529 um^2
    [ERROR GPL-0301] Utilization inf % exceeds 100%.

Regions cut down to a band across the middle of the core (18 and then 36
rows high) were accepted, but the 24 region solvers converged long before the
top level and then diverged. Without the revert, and with a smaller step
coefficient, the result was the same::

    [WARNING GPL-0323] Divergence detected between consecutive iterations
    Divergence occured in 1 regions.
    [WARNING GPL-0999] Revert to iter:  219 overflow: 0.245 HPWL: 90566668
    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing ...

After each revert, ``detailed_placement`` gave no result within the
20 minutes that the runs were allowed.

The slice stage now places the registers itself. Each slice gets a window
block across the middle of the core and a running-sum block near the north
edge, three registers to a row, on free legal sites, and every register is
set FIRM. The global placer and the legalizer leave FIRM cells where they
are, and repair may not resize a scan flop, so the registers keep their
places while the rest of the logic is placed around them in one
timing-driven pass. The floorplan check repeats the count on every database
that it is given, the routed one included.

The attempts are compared in the following table.

.. table:: Table 1 Slice placement attempts

   ===============================  ======================  ====================  ========================
   Method                           Global placement        Detailed placement    Registers in their slice
   ===============================  ======================  ====================  ========================
   Regions, full core height        GPL-0301                not reached           \-
   Regions, band of 18 rows         diverged, reverted      no result in 20 min   \-
   Regions, band of 36 rows         diverged, reverted      no result in 20 min   \-
   Band of 36 rows, no revert       GPL-0307                not reached           \-
   Band of 36 rows, max phi 1.0     diverged, reverted      not completed         \-
   FIRM placement by the stage      converged in 36 s       legal                 1,152 of 1,152
   ===============================  ======================  ====================  ========================

The FIRM figures are from ``make tile-ci`` on the T = 1 netlist (22,440
cells), where ``check_floorplan.tcl`` finds 30 window and 18 running-sum
registers in each of the 24 slices.

Not checked here: whether a later OpenROAD release places region fences
without diverging, and how the dense register blocks route, since the flow
stops before global routing.
